# flat timing, clock skew and pulse width on the sign-off layouts
TIMING_TOP_LAYOUT ?= build/signoff/efpga_top
TIMING_TILE_LAYOUT ?= build/signoff/efpga_tile
TIMING_TOP_NETLIST ?= $(TIMING_TOP_LAYOUT)/layout/final.v
TIMING_TILE_NETLIST ?= $(TIMING_TILE_LAYOUT)/layout/final.v
TIMING_TOP_SPEF_DIR ?= $(TIMING_TOP_LAYOUT)/parasitics
TIMING_TILE_SPEF_DIR ?= $(TIMING_TILE_LAYOUT)/parasitics
TIMING_PULSE_CONSTRAINTS ?= constraints/efpga_tile/fabric.tcl
TIMING_OUT ?= build/checks_timing
TIMING_THREADS ?= 4
TIMING_TIMEOUT ?= 5400

TIMING_ENV = env ASAP7_USE_VT='RVT LVT' CHECK_THREADS=$(TIMING_THREADS) CHECK_TIMEOUT=$(TIMING_TIMEOUT) \
	TOP_NETLIST=$(TIMING_TOP_NETLIST) TILE_NETLIST=$(TIMING_TILE_NETLIST) \
	TOP_SPEF_DIR=$(TIMING_TOP_SPEF_DIR) TILE_SPEF_DIR=$(TIMING_TILE_SPEF_DIR) \
	PULSE_CONSTRAINTS=$(TIMING_PULSE_CONSTRAINTS)

.PHONY: flat-timing skew pulse-width

flat-timing:
	$(TIMING_ENV) CHECK_OUT=$(TIMING_OUT)/flat scripts/timing/check.sh flat

skew:
	$(TIMING_ENV) CHECK_OUT=$(TIMING_OUT)/skew scripts/timing/check.sh skew

pulse-width:
	$(TIMING_ENV) CHECK_OUT=$(TIMING_OUT)/pulse scripts/timing/check.sh pulse
