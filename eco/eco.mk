# Release 1.3: configuration lock by a metal-only ECO on the spare cells of the routed top.
# The release 1.2 sources stay as they are and build the base; the change is a patch that make
# applies to a copy, and only the copy's RTL is synthesised for the proof.

ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCH = eco/release_1_3.patch
ECO_COPIED = design.json $(sort $(wildcard rtl/*/*.sv model/*.sv tb/*.sv tb/*.svh tb/cells/*.v))
ECO_STAGE = BUILD=$(ECO_BUILD) flow/common/stage.sh

.PHONY: eco-src eco-synth

# the patched copy, made again whenever a source or the patch changes
eco-src:
	$(ECO_STAGE) eco_src $(ECO_SRC)/design.json "$(ECO_COPIED) $(ECO_PATCH)" \
		sh -c "rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp --parents $(ECO_COPIED) $(ECO_SRC) && \
		patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH) && \
		sed -i 's#\"\\(rtl\\|model\\|tb\\)/#\"$(ECO_SRC)/\\1/#' $(ECO_SRC)/design.json"

# synthesis of the patched RTL with the top's own settings, for sign-off's equivalence check
ECO_RTL = $(ECO_SRC)/rtl/common/efpga_pkg.sv \
	$(filter-out $(ECO_SRC)/rtl/common/efpga_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv))) \
	$(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv)) $(sort $(wildcard $(ECO_SRC)/rtl/tile/*.sv))
ECO_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(ECO_BUILD)/orfs FLOW_VARIANT=base NUM_CORES=4 'DONT_USE_CELLS=$(TOP_DONT_USE)'
ECO_RESULTS = $(ECO_BUILD)/orfs/results/asap7/efpga_top/base

eco-synth: eco-src
	$(MAKE) --no-print-directory eco-synth-run

eco-synth-run:
	$(ECO_STAGE) eco_synth $(ECO_RESULTS)/1_2_yosys.v "$(ECO_RTL) $(TOP_CONFIG)" \
		sh -c "rm -f $(ECO_RESULTS)/1_*yosys* && TMPDIR=/tmp taskset -c $(TOP_CPUS) $(ECO_ORFS) 'VERILOG_FILES=$(ECO_RTL)' $(ECO_RESULTS)/1_2_yosys.v"
	mkdir -p $(ECO_BUILD)/synth
	perl -0pe 's/\befpga_tile #\(.*?\n  \) /efpga_tile /gs' $(ECO_RESULTS)/1_2_yosys.v > $(ECO_BUILD)/synth/efpga_top.v
