# Release 1.3: configuration lock by a metal-only ECO on the spare cells of the routed top. The
# Makefile no longer includes these rules, and the patch applies to the release 1.2 sources of the
# commit that the README names.

ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCH = eco/release_1_3.patch
ECO_COPIED = design.json $(sort $(wildcard rtl/*/*.sv model/*.sv tb/*.sv tb/*.svh tb/cells/*.v))
ECO_STAGE = BUILD=$(ECO_BUILD) flow/common/stage.sh

.PHONY: eco-src eco-synth

# the patched copy, made again whenever a source or the patch changes
eco-src:
	$(ECO_STAGE) eco_src $(ECO_SRC)/design.json "$(ECO_COPIED) $(ECO_PATCH) eco/design.py" \
		sh -c "rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp --parents $(ECO_COPIED) $(ECO_SRC) && \
		patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH) && python3 eco/design.py $(ECO_SRC)"

# synthesis of the patched RTL with the top's own settings, for sign-off's equivalence check; the
# source attributes name the copy as build/eco/src, since the synthesis resolves the build folder's
# link and would otherwise put the folder's own path into the netlist, which then differs between
# builds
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
	perl -0pe 's/\befpga_tile #\(.*?\n  \) /efpga_tile /gs; s{(?<=["|])[^"|]*/eco/src/}{$(ECO_SRC)/}g' \
		$(ECO_RESULTS)/1_2_yosys.v > $(ECO_BUILD)/synth/efpga_top.v

# the ECO on the routed, trimmed and filled release 1.2 top; then the route comparison with the
# base and the stream
ECO_FINAL = $(ECO_BUILD)/final

.PHONY: top-eco

ECO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(TOP_TILE_LEF)
ECO_BASE = $(TOP_BUILD)/final/efpga_top

top-eco: top-final eco-synth
	$(ECO_STAGE) eco_lock $(ECO_FINAL)/efpga_top.odb \
		"$(ECO_BASE).odb $(ECO_BASE).def eco/lock.sh eco/lock.py eco/check.tcl eco/markers.py eco/spares.txt \
		eco/lock_edits.txt eco/blockages.txt $(ECO_LEFS)" \
		env INPUT=$(ECO_BASE).odb INPUT_DEF=$(ECO_BASE).def 'LEFS=$(ECO_LEFS)' OUTPUT=$(ECO_FINAL)/efpga_top.odb \
		EDITS=eco/lock_edits.txt SPARES=eco/spares.txt TOP_LAYER=M4 DRC_REPORT=$(ECO_BUILD)/logs/eco_lock_drc.rpt \
		taskset -c $(TOP_CPUS) eco/lock.sh
	$(ECO_STAGE) eco_outputs $(ECO_FINAL)/efpga_top.def "$(ECO_FINAL)/efpga_top.odb eco/outputs.tcl" \
		env INPUT=$(ECO_FINAL)/efpga_top.odb taskset -c $(TOP_CPUS) openroad -exit -no_init eco/outputs.tcl
	$(ECO_STAGE) eco_routes $(ECO_BUILD)/routes.txt \
		"$(ECO_BASE).def $(ECO_FINAL)/efpga_top.def $(ECO_FINAL)/efpga_top.nets eco/routes.py" \
		python3 eco/routes.py $(ECO_BASE).def $(ECO_FINAL)/efpga_top.def $(ECO_FINAL)/efpga_top.nets M4 $(ECO_BUILD)/routes.txt
	$(ECO_STAGE) eco_gds $(ECO_FINAL)/efpga_top.gds \
		"$(ECO_FINAL)/efpga_top.odb flow/common/gds.sh $(TOP_TILE_LEF) $(TOP_TILE_GDS)" \
		env ASAP7_USE_VT='RVT LVT' flow/common/gds.sh efpga_top $(ECO_FINAL)/efpga_top.def \
		$(ECO_FINAL)/efpga_top.gds "$(abspath $(TOP_TILE_LEF))" "$(abspath $(TOP_TILE_GDS))"

# the new paths at SS and FF in every mode, read from the ECO's routed top with extracted parasitics
ECO_PATH_MODES = func load shift

.PHONY: eco-paths

eco-paths:
	mkdir -p $(ECO_BUILD)/paths
	for mode in $(ECO_PATH_MODES); do \
		for corner in SS FF; do \
			env LIB_CORNER=$$corner INPUT=$(ECO_FINAL)/efpga_top.odb OUTPUT=$(ECO_BUILD)/paths/$${mode}_$$corner.log \
				$(subst SDC=$(TOP_SDC),SDC=constraints/efpga_top/$$mode.sdc,$(TOP_OPENROAD)) eco/paths.tcl \
				> $(ECO_BUILD)/paths/$${mode}_$$corner.log 2>&1 || { tail -5 $(ECO_BUILD)/paths/$${mode}_$$corner.log; exit 1; }; \
			grep '^paths: ' $(ECO_BUILD)/paths/$${mode}_$$corner.log; \
		done; \
	done
