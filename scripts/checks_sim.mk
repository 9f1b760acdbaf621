# scan shift and four-state simulations
PYTHON ?= python3
SCAN_TILE_NETLIST ?= build/efpga_tile/final/efpga_tile.v
SCAN_TOP_NETLIST ?= $(TOP_FINAL)/efpga_top.v
SIM_CHECKS_BUILD ?= build/checks_sim

# LOCK of release 1.3 is a spare flop of the base top, held to its place in the base netlist's chain;
# SCAN_LOCK= checks a top without it
SCAN_LOCK ?= spare_west_1_sdfhx1_0
SCAN_BASE_NETLIST ?= $(TOP_BUILD)/final/efpga_top.v

.PHONY: scan-sim four-state

scan-sim:
	@status=0; \
	$(PYTHON) scripts/scan/scan_sim.py --level efpga_tile --netlist $(SCAN_TILE_NETLIST) \
	  --work $(SIM_CHECKS_BUILD)/scan_tile || status=1; \
	$(PYTHON) scripts/scan/scan_sim.py --level efpga_top --netlist $(SCAN_TOP_NETLIST) \
	  --tile-netlist $(SCAN_TILE_NETLIST) $(if $(SCAN_LOCK),--lock $(SCAN_LOCK) --base-netlist $(SCAN_BASE_NETLIST)) \
	  --work $(SIM_CHECKS_BUILD)/scan_top || status=1; \
	exit $$status

four-state:
	$(PYTHON) scripts/four_state/four_state.py --work $(SIM_CHECKS_BUILD)/four_state
