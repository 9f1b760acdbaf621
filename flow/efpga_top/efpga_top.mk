# included ahead of the project's own rules, so the default goal is left to them
TOP_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# The level is the 2 x 4 top, or a derivative of it (TOP_LEVEL=efpga_top_4x4), which runs the same
# rules and scripts into a build folder of its own. A run repeats exactly only at one thread count, so
# each level keeps its own: 4 for the 2 x 4, whose released stages were built at that count, and 8 for
# the 4 x 4.
TOP_LEVEL ?= efpga_top
TOP_BUILD = build/$(TOP_LEVEL)
TOP_CPUS ?= $(if $(filter efpga_top,$(TOP_LEVEL)),8-11,0-7)
TOP_THREADS = $(if $(filter efpga_top,$(TOP_LEVEL)),4,8)
TOP_CONFIG = flow/$(TOP_LEVEL)/config.mk
TOP_DESIGN_FILE = $(firstword $(wildcard designs/$(TOP_LEVEL).json) design.json)
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=base NUM_CORES=$(TOP_THREADS) 'DONT_USE_CELLS=$(TOP_DONT_USE)'
TOP_RESULTS = $(TOP_BUILD)/results/asap7/$(TOP_LEVEL)/base
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/$(TOP_LEVEL)/base
TOP_RTL = $(TOP_DESIGN_FILE) $(shell python3 flow/common/design_files.py $(TOP_DESIGN_FILE))
TOP_SETTINGS = $(sort $(TOP_CONFIG) flow/efpga_top/config.mk)

# stages run again when the content of their inputs or their command changes
TOP_STAGE = BUILD=$(TOP_BUILD) flow/common/stage.sh
TOP_SDC = $(firstword $(wildcard constraints/efpga_top/func.sdc) $(TOP_BUILD)/scratch.sdc)

# views of the routed tile, one Liberty file a corner
TOP_TILE_LEF = build/efpga_tile/views/efpga_tile.lef
TOP_TILE_LIB_SS = build/efpga_tile/views/efpga_tile_SS.lib
TOP_TILE_LIB_TT = build/efpga_tile/views/efpga_tile_TT.lib
TOP_TILE_LIB_FF = build/efpga_tile/views/efpga_tile_FF.lib
TOP_TILE_GDS = build/efpga_tile/final/efpga_tile.gds
TOP_TILE_ODB = build/efpga_tile/final/efpga_tile.odb
TOP_TILE_SPEF_SS = build/efpga_tile/views/efpga_tile_SS.spef
TOP_OPENROAD = env DESIGN=$(TOP_LEVEL) ASAP7_USE_VT='RVT LVT' SDC=$(TOP_SDC) TILE_LEF=$(TOP_TILE_LEF) \
	TILE_LIB_SS=$(TOP_TILE_LIB_SS) TILE_LIB_TT=$(TOP_TILE_LIB_TT) TILE_LIB_FF=$(TOP_TILE_LIB_FF) \
	taskset -c $(TOP_CPUS) openroad -threads $(TOP_THREADS) -exit -no_init
TOP_COMMON = flow/efpga_top/open.tcl flow/efpga_top/settings.tcl $(TOP_SDC) $(TOP_TILE_LEF) \
	$(wildcard $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_TT) $(TOP_TILE_LIB_FF) constraints/efpga_top/*.tcl)
TOP_SYNTH_NETLIST = $(TOP_BUILD)/synth/$(TOP_LEVEL).v
TOP_LAYOUT = $(TOP_BUILD)/final/$(TOP_LEVEL)

.PHONY: top-synth top-floorplan top-place top-timing top-picture top-cts top-route top-final \
	top-cts-timing top-final-timing top-tile-latency top-bumps

# the 4 x 4 derivative by the same rules: top-4x4-place runs top-place for it, and so on
top-4x4-%:
	$(MAKE) --no-print-directory top-$* TOP_LEVEL=efpga_top_4x4

# The front end copies generate-block constants of the black box into its instances as
# parameters, which the netlist readers refuse, so they are dropped from the tile instances.
top-synth:
	$(TOP_STAGE) top_synth $(TOP_RESULTS)/1_2_yosys.v "$(TOP_RTL) $(TOP_SETTINGS)" \
		sh -c "rm -f $(TOP_RESULTS)/1_*yosys* && TMPDIR=/tmp taskset -c $(TOP_CPUS) $(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v"
	mkdir -p $(TOP_BUILD)/synth
	perl -0pe 's/\befpga_tile #\(.*?\n  \) /efpga_tile /gs' $(TOP_RESULTS)/1_2_yosys.v > $(TOP_SYNTH_NETLIST)
	cp $(TOP_REPORTS)/synth_stat.txt $(TOP_BUILD)/synth/synth_stat.txt

top-floorplan: top-synth
	$(TOP_STAGE) top_floorplan $(TOP_BUILD)/2_floorplan.odb \
		"$(TOP_SYNTH_NETLIST) flow/efpga_top/floorplan.tcl $(TOP_COMMON)" \
		env INPUT=$(TOP_SYNTH_NETLIST) OUTPUT=$(TOP_BUILD)/2_floorplan.odb \
		$(TOP_OPENROAD) flow/efpga_top/floorplan.tcl
	$(TOP_STAGE) top_pdn $(TOP_BUILD)/3_pdn.odb \
		"$(TOP_BUILD)/2_floorplan.odb flow/efpga_top/pdn.tcl $(TOP_COMMON)" \
		env INPUT=$(TOP_BUILD)/2_floorplan.odb OUTPUT=$(TOP_BUILD)/3_pdn.odb \
		$(TOP_OPENROAD) flow/efpga_top/pdn.tcl

top-place: top-floorplan
	$(TOP_STAGE) top_place $(TOP_BUILD)/4_place.odb \
		"$(TOP_BUILD)/3_pdn.odb flow/efpga_top/place.tcl flow/efpga_top/scan_stitch.tcl flow/efpga_top/report.tcl flow/common/scan_swap.tcl flow/common/spares.tcl $(TOP_COMMON)" \
		env INPUT=$(TOP_BUILD)/3_pdn.odb OUTPUT=$(TOP_BUILD)/4_place.odb \
		$(TOP_OPENROAD) flow/efpga_top/place.tcl

# a database at each corner, with the tile's view of the same corner, one corner and mode a session:
# database, parasitics (placement or route), log name, modes
define top_corners
	for mode in $(4); do \
		for corner in SS FF; do \
			env LIB_CORNER=$$corner PARASITICS=$(2) INPUT=$(TOP_BUILD)/$(1).odb \
				$(subst SDC=$(TOP_SDC),SDC=constraints/efpga_top/$$mode.sdc,$(TOP_OPENROAD)) flow/efpga_top/corner.tcl \
				> $(TOP_BUILD)/logs/$(3)_$${mode}_$$corner.log || exit 1; \
			grep -E '^(report|tns|wns|worst)|[0-9]\.[0-9]+$$' $(TOP_BUILD)/logs/$(3)_$${mode}_$$corner.log; \
		done; \
	done
endef

top-timing: top-place
	$(call top_corners,4_place,placement,top_timing,func)

# the routed tile's fclk latency at SS, which its views leave out
top-tile-latency:
	$(TOP_STAGE) top_tile_latency $(TOP_BUILD)/tile_latency_SS.tcl \
		"$(TOP_TILE_ODB) $(TOP_TILE_SPEF_SS) flow/efpga_top/tile_latency.tcl $(wildcard constraints/efpga_tile/*)" \
		env LIB_CORNER=SS ASAP7_USE_VT='RVT LVT' SDC=constraints/efpga_tile/func.sdc INPUT=$(TOP_TILE_ODB) \
		SPEF=$(TOP_TILE_SPEF_SS) OUTPUT=$(TOP_BUILD)/tile_latency_SS.tcl \
		taskset -c $(TOP_CPUS) openroad -threads $(TOP_THREADS) -exit -no_init flow/efpga_top/tile_latency.tcl

# clock trees of fclk and cfgclk, then setup and hold repair
top-cts: top-place top-tile-latency
	$(TOP_STAGE) top_cts $(TOP_BUILD)/5_cts.odb \
		"$(TOP_BUILD)/4_place.odb $(TOP_BUILD)/tile_latency_SS.tcl flow/efpga_top/cts.tcl flow/efpga_top/lead_search.tcl flow/efpga_top/report.tcl $(TOP_COMMON)" \
		env INPUT=$(TOP_BUILD)/4_place.odb OUTPUT=$(TOP_BUILD)/5_cts.odb TILE_LATENCY=$(TOP_BUILD)/tile_latency_SS.tcl \
		TOP_CORNERS='SS FF' $(TOP_OPENROAD) flow/efpga_top/cts.tcl

top-cts-timing: top-cts
	$(call top_corners,5_cts,placement,top_cts_timing,func)

# routing, the clock trim on the routed wires at SS, then hold repair on the routed top with extracted
# parasitics at both corners
top-route: top-cts
	$(TOP_STAGE) top_groute $(TOP_BUILD)/6_groute.odb \
		"$(TOP_BUILD)/5_cts.odb flow/efpga_top/groute.tcl flow/efpga_top/report.tcl $(TOP_COMMON)" \
		env INPUT=$(TOP_BUILD)/5_cts.odb OUTPUT=$(TOP_BUILD)/6_groute.odb \
		TOP_CORNERS='SS FF' $(TOP_OPENROAD) flow/efpga_top/groute.tcl
	$(TOP_STAGE) top_route $(TOP_BUILD)/7_route.odb \
		"$(TOP_BUILD)/6_groute.odb flow/efpga_top/route.tcl $(TOP_COMMON)" \
		env INPUT=$(TOP_BUILD)/6_groute.odb OUTPUT=$(TOP_BUILD)/7_route.odb \
		$(TOP_OPENROAD) flow/efpga_top/route.tcl
	$(TOP_STAGE) top_trim $(TOP_BUILD)/7_trim.odb \
		"$(TOP_BUILD)/7_route.odb flow/efpga_top/clock_trim.tcl flow/efpga_top/lead_search.tcl $(TOP_BUILD)/tile_latency_SS.tcl $(TOP_COMMON)" \
		env INPUT=$(TOP_BUILD)/7_route.odb OUTPUT=$(TOP_BUILD)/7_trim.odb TILE_LATENCY=$(TOP_BUILD)/tile_latency_SS.tcl \
		$(TOP_OPENROAD) flow/efpga_top/clock_trim.tcl
	$(TOP_STAGE) top_eco $(TOP_BUILD)/8_eco.odb \
		"$(TOP_BUILD)/7_trim.odb flow/efpga_top/eco.tcl $(TOP_COMMON)" \
		env INPUT=$(TOP_BUILD)/7_trim.odb OUTPUT=$(TOP_BUILD)/8_eco.odb \
		TOP_CORNERS='SS FF' $(TOP_OPENROAD) flow/efpga_top/eco.tcl

# fill, final database, DEF and netlist, then the stream with the tile's layout merged
top-final: top-route
	$(TOP_STAGE) top_final $(TOP_LAYOUT).odb \
		"$(TOP_BUILD)/8_eco.odb flow/efpga_top/final.tcl $(TOP_COMMON)" \
		env INPUT=$(TOP_BUILD)/8_eco.odb OUTPUT=$(TOP_LAYOUT).odb \
		$(TOP_OPENROAD) flow/efpga_top/final.tcl
	$(TOP_STAGE) top_gds $(TOP_LAYOUT).gds \
		"$(TOP_LAYOUT).odb flow/common/gds.sh $(TOP_TILE_LEF) $(TOP_TILE_GDS)" \
		env ASAP7_USE_VT='RVT LVT' flow/common/gds.sh $(TOP_LEVEL) $(TOP_LAYOUT).def \
		$(TOP_LAYOUT).gds "$(abspath $(TOP_TILE_LEF))" "$(abspath $(TOP_TILE_GDS))"

# sign-off's supply sources at the bumps, from the final top's M9 straps
top-bumps: top-final
	$(TOP_STAGE) top_bumps $(TOP_LAYOUT).bumps.toml \
		"$(TOP_LAYOUT).odb flow/efpga_top/bumps.tcl flow/efpga_top/settings.tcl" \
		env ASAP7_USE_VT='RVT LVT' TILE_LEF=$(TOP_TILE_LEF) INPUT=$(TOP_LAYOUT).odb \
		OUTPUT=$(TOP_LAYOUT).bumps.toml taskset -c $(TOP_CPUS) openroad -exit -no_init flow/efpga_top/bumps.tcl

# shift mode as well, since the flow's repair times the scan paths only at functional speed and
# leaves scan_en untimed
top-final-timing: top-final
	$(call top_corners,final/$(TOP_LEVEL),route,top_final_timing,func shift)

# picture of the routed top: tiles, cells by unit, clock tree and pins
top-picture: top-final
	env INPUT=$(TOP_LAYOUT).odb OUTPUT=$(TOP_BUILD)/picture.txt STRAP_LAYERS=M9 taskset -c $(TOP_CPUS) openroad -exit -no_init flow/efpga_top/picture.tcl > $(TOP_BUILD)/logs/top_picture.log
	$(PYTHON_EXE) flow/efpga_top/picture.py $(TOP_BUILD)/picture.txt doc/floorplan_$(patsubst efpga_%,%,$(TOP_LEVEL)).png

.DEFAULT_GOAL := $(TOP_DEFAULT_GOAL)
