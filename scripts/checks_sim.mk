# scan shift and four-state simulations
PYTHON ?= python3
SCAN_TILE_NETLIST ?= build/efpga_tile/final/efpga_tile.v
SCAN_TOP_NETLIST ?= $(TOP_FINAL)/$(LEVEL).v
SIM_CHECKS_BUILD ?= build/checks_sim$(LEVEL_DIR)

# LOCK is captured in its chain like any other flop; SCAN_LOCK= checks a top without it, and
# SCAN_BASE_NETLIST holds its chain position to another netlist's
SCAN_LOCK ?= u_regport/lock
SCAN_BASE_NETLIST ?=

.PHONY: scan-sim four-state

scan-sim:
	@status=0; \
	$(PYTHON) scripts/scan/scan_sim.py --level efpga_tile --netlist $(SCAN_TILE_NETLIST) \
	  --work $(SIM_CHECKS_BUILD)/scan_tile || status=1; \
	$(PYTHON) scripts/scan/scan_sim.py --level $(LEVEL) --netlist $(SCAN_TOP_NETLIST) \
	  --tile-netlist $(SCAN_TILE_NETLIST) $(if $(SCAN_LOCK),--lock $(SCAN_LOCK)) \
	  $(if $(SCAN_LOCK),$(if $(SCAN_BASE_NETLIST),--base-netlist $(SCAN_BASE_NETLIST))) \
	  --work $(SIM_CHECKS_BUILD)/scan_top || status=1; \
	exit $$status

# LOCK is checked beside the outputs
FOUR_STATE_DESIGN ?= $(LEVEL_DESIGN)
FOUR_STATE_REGISTERS ?= cfgclk:u_regport.lock

four-state:
	$(PYTHON) scripts/four_state/four_state.py --design $(FOUR_STATE_DESIGN) \
	  $(FOUR_STATE_REGISTERS:%=--register %) --work $(SIM_CHECKS_BUILD)/four_state
