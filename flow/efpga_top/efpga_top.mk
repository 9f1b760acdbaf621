# included ahead of the project's own rules, so the default goal is left to them
TOP_DEFAULT_GOAL := $(.DEFAULT_GOAL)

TOP_BUILD = build/efpga_top
TOP_CPUS = 8-11
TOP_CONFIG = flow/efpga_top/config.mk
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=base NUM_CORES=4 'DONT_USE_CELLS=$(TOP_DONT_USE)'
TOP_RESULTS = $(TOP_BUILD)/results/asap7/efpga_top/base
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/efpga_top/base
TOP_RTL = $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/tile/*.sv)

# stages run again when the content of their inputs or their command changes
TOP_STAGE = BUILD=$(TOP_BUILD) flow/common/stage.sh
TOP_SDC = $(firstword $(wildcard constraints/efpga_top/func.sdc) $(TOP_BUILD)/scratch.sdc)
TOP_TILE_LEF = build/efpga_tile/abstract/efpga_tile.lef
TOP_TILE_LIB = build/efpga_tile/abstract/efpga_tile_SS.lib
TOP_OPENROAD = env ASAP7_USE_VT='RVT LVT' SDC=$(TOP_SDC) TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) \
	taskset -c $(TOP_CPUS) openroad -threads 4 -exit -no_init
TOP_COMMON = flow/efpga_top/open.tcl flow/efpga_top/settings.tcl $(TOP_SDC) $(TOP_TILE_LEF) \
	$(wildcard $(TOP_TILE_LIB) constraints/efpga_top/*.tcl)

.PHONY: top-synth top-floorplan top-place top-timing top-picture

# The front end copies generate-block constants of the black box into its instances as
# parameters, which the netlist readers refuse, so they are dropped from the tile instances.
top-synth:
	$(TOP_STAGE) top_synth $(TOP_RESULTS)/1_2_yosys.v "$(TOP_RTL) $(TOP_CONFIG)" \
		sh -c "rm -f $(TOP_RESULTS)/1_*yosys* && TMPDIR=/tmp taskset -c $(TOP_CPUS) $(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v"
	mkdir -p $(TOP_BUILD)/synth
	perl -0pe 's/\befpga_tile #\(.*?\n  \) /efpga_tile /gs' $(TOP_RESULTS)/1_2_yosys.v > $(TOP_BUILD)/synth/efpga_top.v
	cp $(TOP_REPORTS)/synth_stat.txt $(TOP_BUILD)/synth/synth_stat.txt

top-floorplan: top-synth
	$(TOP_STAGE) top_floorplan $(TOP_BUILD)/2_floorplan.odb \
		"$(TOP_BUILD)/synth/efpga_top.v flow/efpga_top/floorplan.tcl $(TOP_COMMON)" \
		env INPUT=$(TOP_BUILD)/synth/efpga_top.v OUTPUT=$(TOP_BUILD)/2_floorplan.odb \
		$(TOP_OPENROAD) flow/efpga_top/floorplan.tcl
	$(TOP_STAGE) top_pdn $(TOP_BUILD)/3_pdn.odb \
		"$(TOP_BUILD)/2_floorplan.odb flow/efpga_top/pdn.tcl $(TOP_COMMON)" \
		env INPUT=$(TOP_BUILD)/2_floorplan.odb OUTPUT=$(TOP_BUILD)/3_pdn.odb \
		$(TOP_OPENROAD) flow/efpga_top/pdn.tcl

top-place: top-floorplan
	$(TOP_STAGE) top_place $(TOP_BUILD)/4_place.odb \
		"$(TOP_BUILD)/3_pdn.odb flow/efpga_top/place.tcl flow/efpga_top/scan_stitch.tcl flow/efpga_top/report.tcl flow/common/scan_swap.tcl $(TOP_COMMON)" \
		env INPUT=$(TOP_BUILD)/3_pdn.odb OUTPUT=$(TOP_BUILD)/4_place.odb \
		$(TOP_OPENROAD) flow/efpga_top/place.tcl

# the placed top at each corner, with the tile's view of the same corner
top-timing: top-place
	for corner in SS FF; do \
		env LIB_CORNER=$$corner INPUT=$(TOP_BUILD)/4_place.odb $(TOP_OPENROAD) flow/efpga_top/corner.tcl \
			> $(TOP_BUILD)/logs/top_timing_$$corner.log || exit 1; \
		grep -E '^(report|tns|wns|worst)|[0-9]\.[0-9]+$$' $(TOP_BUILD)/logs/top_timing_$$corner.log; \
	done

# picture of the placed top: tiles, cells by unit and pins
top-picture: top-place
	env INPUT=$(TOP_BUILD)/4_place.odb OUTPUT=$(TOP_BUILD)/picture.txt STRAP_LAYERS=M9 taskset -c $(TOP_CPUS) openroad -exit -no_init flow/efpga_top/picture.tcl > $(TOP_BUILD)/logs/top_picture.log
	$(PYTHON_EXE) flow/efpga_top/picture.py $(TOP_BUILD)/picture.txt doc/floorplan_top.png

.DEFAULT_GOAL := $(TOP_DEFAULT_GOAL)
