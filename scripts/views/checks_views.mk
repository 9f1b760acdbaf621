# hand-off views of the top against its final layout
VIEW_DIR ?= build/handoff
VIEW_LEF ?= $(VIEW_DIR)/efpga_top.lef
VIEW_TOP_LAYOUT ?= build/signoff/efpga_top
VIEW_TILE_LAYOUT ?= build/signoff/efpga_tile
VIEW_TOP_DEF ?= $(VIEW_TOP_LAYOUT)/layout/final.def
VIEW_TOP_NETLIST ?= $(VIEW_TOP_LAYOUT)/layout/final.v
VIEW_TILE_NETLIST ?= $(VIEW_TILE_LAYOUT)/layout/final.v
VIEW_TOP_SPEF_DIR ?= $(VIEW_TOP_LAYOUT)/parasitics
VIEW_TILE_SPEF_DIR ?= $(VIEW_TILE_LAYOUT)/parasitics
VIEW_CORNERS ?= SS TT FF
VIEW_MODES ?= func load shift
VIEW_OUT ?= build/checks_views
VIEW_THREADS ?= 2
VIEW_TIMEOUT ?= 3600

.PHONY: view-check

view-check:
	env ASAP7_USE_VT='RVT LVT' CHECK_OUT=$(VIEW_OUT) CHECK_THREADS=$(VIEW_THREADS) CHECK_TIMEOUT=$(VIEW_TIMEOUT) \
	  VIEW_DIR=$(VIEW_DIR) VIEW_LEF=$(VIEW_LEF) VIEW_CORNERS='$(VIEW_CORNERS)' VIEW_MODES='$(VIEW_MODES)' \
	  TOP_DEF=$(VIEW_TOP_DEF) TOP_NETLIST=$(VIEW_TOP_NETLIST) TILE_NETLIST=$(VIEW_TILE_NETLIST) \
	  TOP_SPEF_DIR=$(VIEW_TOP_SPEF_DIR) TILE_SPEF_DIR=$(VIEW_TILE_SPEF_DIR) scripts/views/check.sh
