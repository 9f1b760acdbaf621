# scan shift and four-state simulations
PYTHON ?= python3
SCAN_TILE_NETLIST ?= build/efpga_tile/final/efpga_tile.v
SCAN_TOP_NETLIST ?= $(TOP_FINAL)/efpga_top.v
SIM_CHECKS_BUILD ?= build/checks_sim

.PHONY: scan-sim four-state

scan-sim:
	@status=0; \
	$(PYTHON) scripts/scan/scan_sim.py --level efpga_tile --netlist $(SCAN_TILE_NETLIST) \
	  --work $(SIM_CHECKS_BUILD)/scan_tile || status=1; \
	$(PYTHON) scripts/scan/scan_sim.py --level efpga_top --netlist $(SCAN_TOP_NETLIST) \
	  --tile-netlist $(SCAN_TILE_NETLIST) --work $(SIM_CHECKS_BUILD)/scan_top || status=1; \
	exit $$status

four-state:
	$(PYTHON) scripts/four_state/four_state.py --work $(SIM_CHECKS_BUILD)/four_state
