# The top that is handed off and judged, LEVEL=efpga_top or LEVEL=efpga_top_4x4. The 2 x 4 keeps the
# folders that it had, and the derivative's outputs go to folders of its own under the same parents
# (LEVEL_DIR).
LEVEL ?= efpga_top
LEVELS = efpga_top efpga_top_4x4
ifeq ($(LEVEL),efpga_top)
TOP_FINAL ?= build/efpga_top/final
LEVEL_DESIGN = design.json
LEVEL_DIR =
else ifneq ($(filter $(LEVEL),$(LEVELS)),)
TOP_FINAL ?= build/$(LEVEL)/final
LEVEL_DESIGN = designs/$(LEVEL).json
LEVEL_DIR = /$(LEVEL)
else
$(error LEVEL=$(LEVEL) is none of $(LEVELS))
endif
LEVEL_SIGNOFF = build/signoff/$(LEVEL)
LEVEL_VIEWS = views$(LEVEL_DIR)

-include flow/efpga_top/efpga_top.mk
-include scripts/checks_sim.mk scripts/timing/checks_timing.mk scripts/power/checks_power.mk
-include flow/handoff/handoff.mk scripts/views/integration.mk scripts/views/checks_views.mk

NUM_CORES ?= 8
TILE_BUILD := build/efpga_tile
TILE_VT := RVT LVT
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TILE_ENV := env BUILD=$(TILE_BUILD) DESIGN=efpga_tile SDC=constraints/efpga_tile/func.sdc \
	ASAP7_USE_VT='$(TILE_VT)' NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(TILE_DONT_USE)'
STAGE := $(TILE_ENV) flow/common/stage.sh
OPENROAD := openroad -threads $(NUM_CORES) -exit -no_init
TILE_RTL := $(wildcard rtl/common/*.sv rtl/tile/*.sv)
TILE_SDC := $(wildcard constraints/efpga_tile/*.sdc constraints/efpga_tile/*.tcl)
TILE_COMMON := flow/common/kit.tcl flow/common/open.tcl flow/efpga_tile/settings.tcl $(TILE_SDC)
CI_MUTANTS ?= 1

.PHONY: all tile tile-synth tile-synth-levels tile-floorplan tile-pins tile-pdn tile-abstract tile-scan tile-global \
	tile-stitch tile-repair tile-place tile-views tile-check tile-image ci

.DEFAULT_GOAL := all
all: tile $(if $(wildcard flow/efpga_top/efpga_top.mk),top-final)

tile: tile-final tile-views tile-check tile-image

# synthesis
tile-synth:
	@$(STAGE) synth $(TILE_BUILD)/synth/efpga_tile.v "$(TILE_RTL) flow/efpga_tile/config.mk flow/efpga_tile/synth.sh" \
	  flow/efpga_tile/synth.sh

# counts by unit and at three and five clusters, outside the main flow
tile-synth-levels:
	$(TILE_ENV) flow/efpga_tile/synth_levels.sh

# floorplan, pins and power grid
tile-floorplan: tile-synth
	@$(STAGE) floorplan $(TILE_BUILD)/1_floorplan.odb "$(TILE_BUILD)/synth/efpga_tile.v flow/efpga_tile/floorplan.tcl $(TILE_COMMON)" \
	  env INPUT=$(TILE_BUILD)/synth/efpga_tile.v OUTPUT=$(TILE_BUILD)/1_floorplan.odb $(OPENROAD) flow/efpga_tile/floorplan.tcl

tile-pins: tile-floorplan
	@$(STAGE) pins $(TILE_BUILD)/2_pins.odb "$(TILE_BUILD)/1_floorplan.odb flow/efpga_tile/pins.tcl $(TILE_COMMON)" \
	  env INPUT=$(TILE_BUILD)/1_floorplan.odb OUTPUT=$(TILE_BUILD)/2_pins.odb $(OPENROAD) flow/efpga_tile/pins.tcl

tile-pdn: tile-pins
	@$(STAGE) pdn $(TILE_BUILD)/3_pdn.odb "$(TILE_BUILD)/2_pins.odb flow/efpga_tile/pdn.tcl $(TILE_COMMON)" \
	  env INPUT=$(TILE_BUILD)/2_pins.odb OUTPUT=$(TILE_BUILD)/3_pdn.odb $(OPENROAD) flow/efpga_tile/pdn.tcl

tile-abstract: tile-pdn
	@$(STAGE) abstract $(TILE_BUILD)/abstract/efpga_tile.lef "$(TILE_BUILD)/3_pdn.odb flow/efpga_tile/abstract.tcl" \
	  env INPUT=$(TILE_BUILD)/3_pdn.odb OUTPUT=$(TILE_BUILD)/abstract/efpga_tile.lef $(OPENROAD) flow/efpga_tile/abstract.tcl

# scan swap and global placement
tile-scan: tile-pdn tile-abstract
	@$(STAGE) scan $(TILE_BUILD)/4_scan.odb "$(TILE_BUILD)/3_pdn.odb flow/efpga_tile/scan.tcl flow/common/scan_swap.tcl $(TILE_COMMON)" \
	  env INPUT=$(TILE_BUILD)/3_pdn.odb OUTPUT=$(TILE_BUILD)/4_scan.odb $(OPENROAD) flow/efpga_tile/scan.tcl

tile-global: tile-scan
	@$(STAGE) global $(TILE_BUILD)/5_global.odb "$(TILE_BUILD)/4_scan.odb flow/efpga_tile/place.tcl $(TILE_COMMON)" \
	  env INPUT=$(TILE_BUILD)/4_scan.odb OUTPUT=$(TILE_BUILD)/5_global.odb $(OPENROAD) flow/efpga_tile/place.tcl

# chain, repair and detailed placement
tile-stitch: tile-global
	@$(STAGE) stitch $(TILE_BUILD)/6_stitch.odb "$(TILE_BUILD)/5_global.odb flow/efpga_tile/stitch.tcl flow/common/spares.tcl $(TILE_COMMON)" \
	  env INPUT=$(TILE_BUILD)/5_global.odb OUTPUT=$(TILE_BUILD)/6_stitch.odb $(OPENROAD) flow/efpga_tile/stitch.tcl

tile-repair: tile-stitch
	@$(STAGE) repair $(TILE_BUILD)/7_repair.odb "$(TILE_BUILD)/6_stitch.odb flow/efpga_tile/repair.tcl $(TILE_COMMON)" \
	  env INPUT=$(TILE_BUILD)/6_stitch.odb OUTPUT=$(TILE_BUILD)/7_repair.odb $(OPENROAD) flow/efpga_tile/repair.tcl

tile-place: tile-repair
	@$(STAGE) detail $(TILE_BUILD)/8_placed.odb "$(TILE_BUILD)/7_repair.odb flow/efpga_tile/detail.tcl $(TILE_COMMON)" \
	  env INPUT=$(TILE_BUILD)/7_repair.odb OUTPUT=$(TILE_BUILD)/8_placed.odb $(OPENROAD) flow/efpga_tile/detail.tcl

# floorplan and scan targets on the placed tile
tile-check: tile-place
	$(TILE_ENV) INPUT=$(TILE_BUILD)/8_placed.odb SYNTH_STAT=$(TILE_BUILD)/synth/efpga_tile.stat.txt $(OPENROAD) scripts/check_floorplan.tcl

tile-image: tile-final
	$(TILE_ENV) INPUT=$(TILE_BUILD)/final/efpga_tile.odb OUTPUT=doc/floorplan_tile.png flow/efpga_tile/image.sh

# continuous integration
ci:
	env CI_MUTANTS=$(CI_MUTANTS) NUM_CORES=$(NUM_CORES) ASAP7_USE_VT='$(TILE_VT)' \
	  TILE_PLACED=$(TILE_BUILD)/8_placed.odb flow/common/ci.sh

# clock tree, timing repair and routing
tile-cts: tile-place
	@$(STAGE) cts $(TILE_BUILD)/9_cts.odb "$(TILE_BUILD)/8_placed.odb flow/efpga_tile/cts.tcl $(TILE_COMMON)" \
	  env INPUT=$(TILE_BUILD)/8_placed.odb OUTPUT=$(TILE_BUILD)/9_cts.odb $(OPENROAD) flow/efpga_tile/cts.tcl

tile-route: tile-cts
	@$(STAGE) groute $(TILE_BUILD)/10_groute.odb "$(TILE_BUILD)/9_cts.odb flow/efpga_tile/groute.tcl $(TILE_COMMON)" \
	  env INPUT=$(TILE_BUILD)/9_cts.odb OUTPUT=$(TILE_BUILD)/10_groute.odb $(OPENROAD) flow/efpga_tile/groute.tcl
	@$(STAGE) route $(TILE_BUILD)/11_route.odb "$(TILE_BUILD)/10_groute.odb flow/efpga_tile/route.tcl $(TILE_COMMON)" \
	  env INPUT=$(TILE_BUILD)/10_groute.odb OUTPUT=$(TILE_BUILD)/11_route.odb $(OPENROAD) flow/efpga_tile/route.tcl

# last setup and hold repair on the routed tile, with extracted parasitics
tile-eco: tile-route
	@$(STAGE) eco $(TILE_BUILD)/12_eco.odb "$(TILE_BUILD)/11_route.odb flow/efpga_tile/eco.tcl $(TILE_COMMON)" \
	  env INPUT=$(TILE_BUILD)/11_route.odb OUTPUT=$(TILE_BUILD)/12_eco.odb $(OPENROAD) flow/efpga_tile/eco.tcl

# fill, final database and stream
tile-final: tile-eco
	@$(STAGE) final $(TILE_BUILD)/final/efpga_tile.odb "$(TILE_BUILD)/12_eco.odb flow/efpga_tile/final.tcl $(TILE_COMMON)" \
	  env INPUT=$(TILE_BUILD)/12_eco.odb OUTPUT=$(TILE_BUILD)/final/efpga_tile.odb $(OPENROAD) flow/efpga_tile/final.tcl
	@$(STAGE) gds $(TILE_BUILD)/final/efpga_tile.gds "$(TILE_BUILD)/final/efpga_tile.odb flow/common/gds.sh" \
	  flow/common/gds.sh efpga_tile $(TILE_BUILD)/final/efpga_tile.def $(TILE_BUILD)/final/efpga_tile.gds

# abstract and timing views of the routed tile, one corner a session
tile-views: tile-final
	@$(STAGE) final_abstract $(TILE_BUILD)/views/efpga_tile.lef "$(TILE_BUILD)/final/efpga_tile.odb flow/efpga_tile/abstract.tcl" \
	  env INPUT=$(TILE_BUILD)/final/efpga_tile.odb OUTPUT=$(TILE_BUILD)/views/efpga_tile.lef $(OPENROAD) flow/efpga_tile/abstract.tcl
	@for corner in SS TT FF; do \
	  $(STAGE) views_$$corner $(TILE_BUILD)/views/efpga_tile_$$corner.lib "$(TILE_BUILD)/final/efpga_tile.odb flow/efpga_tile/views.tcl flow/common/slew_limit.tcl $(TILE_COMMON)" \
	    env LIB_CORNER=$$corner PARASITICS=route INPUT=$(TILE_BUILD)/final/efpga_tile.odb OUTPUT=$(TILE_BUILD)/views/efpga_tile_$$corner.lib \
	    $(OPENROAD) flow/efpga_tile/views.tcl || exit 1; \
	done

# timing of the final tile with its extracted parasitics at SS and FF, in func mode and in shift
# mode, whose scan_en paths the flow's repair leaves untimed; one session each
tile-final-timing: tile-final
	@mkdir -p $(TILE_BUILD)/timing
	@for mode in func shift; do \
	  for corner in SS FF; do \
	    $(TILE_ENV) SDC=constraints/efpga_tile/$$mode.sdc LIB_CORNER=$$corner INPUT=$(TILE_BUILD)/final/efpga_tile.odb \
	      SPEF=$(TILE_BUILD)/timing/efpga_tile_$$corner.spef $(OPENROAD) flow/efpga_tile/corner.tcl \
	      > $(TILE_BUILD)/timing/$${mode}_$$corner.log || exit 1; \
	    grep -E '^(figure (corner|setup)|worst slack|tns)' $(TILE_BUILD)/timing/$${mode}_$$corner.log; \
	  done; \
	done

.PHONY: tile-cts tile-route tile-eco tile-final tile-views tile-final-timing

# the tile to its views, then the top's flow beside the tile's sign-off, the top's sign-off and the
# project's own checks; SIGNOFF_RECORD=1 renews runs/signoff.csv, SIGNOFF_RELEASE=1 applies the release bars
# against it instead; a later run on the same build skips each step that passed with the same inputs
# (SIGNOFF_FRESH=1 runs them all)
signoff: tile-views
	flow/common/signoff.sh

.PHONY: signoff

# a check or the hand-off of the derivative alone, for example make skew-4x4, as the sign-off steps of
# flow/common/signoff_4x4.sh name them
%-4x4:
	@$(MAKE) --no-print-directory $* LEVEL=efpga_top_4x4

# borrowed time carried over the tile's register paths, which the constraints leave out
borrow:
	scripts/borrow/borrow.sh build/signoff/efpga_tile/layout/final.odb build/signoff/efpga_tile/parasitics build/checks_borrow

.PHONY: borrow

# further rules of the hand-off and of the checks on its views, in files of their own
HANDOFF_INCLUDED = flow/handoff/handoff.mk scripts/views/integration.mk scripts/views/checks_views.mk
-include $(filter-out $(HANDOFF_INCLUDED),$(sort $(wildcard flow/handoff/*.mk scripts/views/*.mk)))
