# included ahead of the project's own rules, so the default goal is left to them
HANDOFF_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# Every view is made from the final layouts and the tile's views as they stand, so the hand-off never
# runs a flow stage. A missing input stops it. Each top is handed off in a folder of its own, with the
# tile's views and the tile's arc tables taken with that top's pin loads.
HANDOFF = build/handoff$(LEVEL_DIR)
HANDOFF_TOP = $(TOP_FINAL)
HANDOFF_TILE = build/efpga_tile/final
HANDOFF_TILE_VIEWS = build/efpga_tile/views
HANDOFF_TILE_TABLES = $(ARC_OUT)
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func load shift
HANDOFF_CPUS ?= 13,14
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_OPENROAD = env ASAP7_USE_VT='RVT LVT' TOP_DESIGN=$(LEVEL) TILE_LEF=$(HANDOFF_TILE_VIEWS)/efpga_tile.lef \
	TILE_LIB_SS=$(HANDOFF_TILE_VIEWS)/efpga_tile_SS.lib TILE_LIB_TT=$(HANDOFF_TILE_VIEWS)/efpga_tile_TT.lib \
	TILE_LIB_FF=$(HANDOFF_TILE_VIEWS)/efpga_tile_FF.lib \
	taskset -c $(HANDOFF_CPUS) openroad -threads 2 -exit -no_init
HANDOFF_TOP_OPEN = flow/efpga_top/open.tcl $(wildcard constraints/efpga_top/*.sdc constraints/efpga_top/*.tcl)

# IR maps at the virus load, copied when present. Once they are committed, name them here, so that
# a missing map stops the hand-off.
HANDOFF_IR_MAPS ?=
HANDOFF_IR_FOUND = $(sort $(HANDOFF_IR_MAPS) $(wildcard $(IR_MAPS)/ir_*.png))

# timing views of the top, a late and an early one for every mode and corner
HANDOFF_VIEWS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(LEVEL)_$(mode)_%))

# text views that integration reads, each with a first line that names this target
HANDOFF_TEXT = $(HANDOFF)/$(LEVEL).lef \
	$(HANDOFF_VIEWS:%=$(HANDOFF)/%_late.lib) $(HANDOFF_VIEWS:%=$(HANDOFF)/%_early.lib) \
	$(HANDOFF_MODES:%=$(HANDOFF)/$(LEVEL)_%.sdc) \
	$(HANDOFF_CORNERS:%=$(HANDOFF)/efpga_tile_arcs_%.csv)
HANDOFF_FILES = $(HANDOFF_TEXT) \
	$(HANDOFF)/$(LEVEL).gds $(HANDOFF)/$(LEVEL).odb $(HANDOFF)/$(LEVEL).v \
	$(HANDOFF_CORNERS:%=$(HANDOFF)/$(LEVEL)_%.spef) \
	$(HANDOFF)/efpga_tile.lef $(HANDOFF)/efpga_tile.odb $(HANDOFF)/efpga_tile.v \
	$(HANDOFF_CORNERS:%=$(HANDOFF)/efpga_tile_%.lib) \
	$(HANDOFF_CORNERS:%=$(HANDOFF)/efpga_tile_%.spef) \
	$(HANDOFF_IR_FOUND:$(IR_MAPS)/%=$(HANDOFF)/%)

# The 2 x 4 is handed off; LEVEL on the command line hands off that top instead, and
# HANDOFF_LEVELS='$(LEVELS)' both, one make a top.
HANDOFF_LEVELS ?= $(if $(filter command line,$(origin LEVEL)),$(LEVEL),efpga_top)

.PHONY: handoff handoff-commit handoff-level handoff-commit-level

handoff:
	@for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory handoff-level LEVEL=$$level || exit 1; \
	done

handoff-level: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES) | awk '{ printf "%12d  %s\n", $$5, $$9 }'

# layout and databases
$(HANDOFF)/$(LEVEL).gds: $(HANDOFF_TOP)/$(LEVEL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(LEVEL).odb: $(HANDOFF_TOP)/$(LEVEL).odb
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/efpga_tile.odb: $(HANDOFF_TILE)/efpga_tile.odb
	@mkdir -p $(@D)
	cp $< $@

# netlists without fill and taps
$(HANDOFF)/$(LEVEL).v: $(HANDOFF_TOP)/$(LEVEL).v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/efpga_tile.v: $(HANDOFF_TILE)/efpga_tile.odb flow/handoff/netlist.tcl
	@mkdir -p $(HANDOFF_LOGS)
	env INPUT=$< OUTPUT=$@ $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl > $(HANDOFF_LOGS)/efpga_tile_netlist.log

# abstract of the top
$(HANDOFF)/$(LEVEL).lef: $(HANDOFF_TOP)/$(LEVEL).odb flow/handoff/abstract.tcl flow/handoff/lef_check.tcl \
		flow/efpga_top/settings.tcl
	@mkdir -p $(HANDOFF_LOGS)
	env INPUT=$< OUTPUT=$(HANDOFF)/$(LEVEL).tmp.lef $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl \
	  > $(HANDOFF_LOGS)/$(LEVEL)_abstract.log
	@grep '^abstract:' $(HANDOFF_LOGS)/$(LEVEL)_abstract.log
	env INPUT=$(HANDOFF)/$(LEVEL).tmp.lef $(HANDOFF_OPENROAD) flow/handoff/lef_check.tcl \
	  > $(HANDOFF_LOGS)/$(LEVEL)_lef_check.log 2>&1
	@grep '^lef:' $(HANDOFF_LOGS)/$(LEVEL)_lef_check.log
	@! grep -E 'WARNING|ERROR|Error' $(HANDOFF_LOGS)/$(LEVEL)_lef_check.log
	mv $(HANDOFF)/$(LEVEL).tmp.lef $@

# The top's parasitics, one corner a session, on the tile's view of the same corner
$(HANDOFF_CORNERS:%=$(HANDOFF)/$(LEVEL)_%.spef): $(HANDOFF)/$(LEVEL)_%.spef: $(HANDOFF_TOP)/$(LEVEL).odb \
		$(HANDOFF_TILE_VIEWS)/efpga_tile_%.lib $(HANDOFF_TILE_VIEWS)/efpga_tile.lef \
		flow/handoff/extract.tcl flow/handoff/spef.tcl $(HANDOFF_TOP_OPEN)
	@mkdir -p $(HANDOFF_LOGS)
	env LIB_CORNER=$* SDC=constraints/efpga_top/func.sdc INPUT=$< SPEF=$(HANDOFF)/$(LEVEL)_$*.raw.spef \
	  $(HANDOFF_OPENROAD) flow/handoff/extract.tcl > $(HANDOFF_LOGS)/$(LEVEL)_$*_extract.log
	@grep '^extract:' $(HANDOFF_LOGS)/$(LEVEL)_$*_extract.log
	tclsh flow/handoff/spef.tcl $(HANDOFF)/$(LEVEL)_$*.raw.spef $@
	rm $(HANDOFF)/$(LEVEL)_$*.raw.spef

# Timing views of the top, one mode and corner a session, from the flat design of both levels with
# their parasitics joined at the tile pins. The joined SPEF of a corner serves its three modes and is
# then removed. The top's netlist gives the number of tile copies.
$(HANDOFF)/joined_%.spef: $(HANDOFF)/$(LEVEL)_%.spef $(HANDOFF_TILE_VIEWS)/efpga_tile_%.spef $(HANDOFF)/$(LEVEL).v \
		scripts/timing/join_spef.py
	@mkdir -p $(HANDOFF_LOGS)
	python3 scripts/timing/join_spef.py --copies $$(grep -c '^ *efpga_tile ' $(HANDOFF)/$(LEVEL).v) $< \
	  $(HANDOFF_TILE_VIEWS)/efpga_tile_$*.spef $@.tmp > $(HANDOFF_LOGS)/$(LEVEL)_$*_join.log
	mv $@.tmp $@

.INTERMEDIATE: $(HANDOFF_CORNERS:%=$(HANDOFF)/joined_%.spef)

HANDOFF_FLAT = flow/handoff/liberty.tcl flow/handoff/early.tcl flow/handoff/arcs.tcl flow/common/annotation.tcl flow/common/slew_limit.tcl \
	scripts/timing/flat_clocks.tcl scripts/timing/flat_exceptions.tcl \
	$(wildcard constraints/efpga_top/*.sdc constraints/efpga_top/*.tcl) \
	$(wildcard constraints/efpga_tile/*.sdc constraints/efpga_tile/*.tcl)

# view MODE CORNER: both views of one mode and corner from one session
define HANDOFF_VIEW
$(HANDOFF)/$(LEVEL)_$(1)_$(2)_late.lib $(HANDOFF)/$(LEVEL)_$(1)_$(2)_early.lib &: $(HANDOFF)/joined_$(2).spef \
		$(HANDOFF_LOGS)/$(LEVEL)_$(2)_input_slews.tcl $(HANDOFF)/$(LEVEL).v $(HANDOFF)/efpga_tile.v $(HANDOFF_FLAT)
	@mkdir -p $(HANDOFF_LOGS)
	env LIB_CORNER=$(2) LIB_MODE=$(1) TOP_NETLIST=$(HANDOFF)/$(LEVEL).v TILE_NETLIST=$(HANDOFF)/efpga_tile.v \
	  INPUT_SLEWS=$(HANDOFF_LOGS)/$(LEVEL)_$(2)_input_slews.tcl \
	  JOINED_SPEF=$(HANDOFF)/joined_$(2).spef OUTPUT_LATE=$(HANDOFF)/$(LEVEL)_$(1)_$(2)_late.tmp.lib \
	  OUTPUT_EARLY=$(HANDOFF)/$(LEVEL)_$(1)_$(2)_early.tmp.lib \
	  $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl > $(HANDOFF_LOGS)/$(LEVEL)_$(1)_$(2)_liberty.log
	@grep '^liberty:' $(HANDOFF_LOGS)/$(LEVEL)_$(1)_$(2)_liberty.log
	for side in late early; do \
	  env TOP_DESIGN=$(LEVEL) LIBERTY=$(HANDOFF)/$(LEVEL)_$(1)_$(2)_$$$$side.tmp.lib sta -no_splash -exit flow/handoff/arcs.tcl \
	    > $(HANDOFF_LOGS)/$(LEVEL)_$(1)_$(2)_$$$${side}_arcs.log || exit 1; \
	  grep '^arcs: [0-9]' $(HANDOFF_LOGS)/$(LEVEL)_$(1)_$(2)_$$$${side}_arcs.log || exit 1; \
	done
	mv $(HANDOFF)/$(LEVEL)_$(1)_$(2)_late.tmp.lib $(HANDOFF)/$(LEVEL)_$(1)_$(2)_late.lib
	mv $(HANDOFF)/$(LEVEL)_$(1)_$(2)_early.tmp.lib $(HANDOFF)/$(LEVEL)_$(1)_$(2)_early.lib
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_VIEW,$(mode),$(corner)))))

# clock arrival at the port references of each mode, at every corner, on the top's parasitics
$(HANDOFF_MODES:%=$(HANDOFF_LOGS)/$(LEVEL)_%_references.txt): $(HANDOFF_LOGS)/$(LEVEL)_%_references.txt: \
		constraints/efpga_top/%.sdc $(HANDOFF_TOP)/$(LEVEL).odb \
		$(HANDOFF_CORNERS:%=$(HANDOFF)/$(LEVEL)_%.spef) flow/handoff/references.tcl $(HANDOFF_TOP_OPEN)
	@mkdir -p $(HANDOFF_LOGS)
	rm -f $@.tmp
	for corner in $(HANDOFF_CORNERS); do \
	  env LIB_CORNER=$$corner SDC=$< INPUT=$(HANDOFF_TOP)/$(LEVEL).odb SPEF=$(HANDOFF)/$(LEVEL)_$$corner.spef \
	    $(HANDOFF_OPENROAD) flow/handoff/references.tcl > $(HANDOFF_LOGS)/$(LEVEL)_$*_$${corner}_references.log \
	    || exit 1; \
	  grep '^references:' $(HANDOFF_LOGS)/$(LEVEL)_$*_$${corner}_references.log >> $@.tmp; \
	done
	@test $$(wc -l < $@.tmp) -eq 6
	mv $@.tmp $@

.PRECIOUS: $(HANDOFF_MODES:%=$(HANDOFF_LOGS)/$(LEVEL)_%_references.txt)

# slews at the data inputs under the integration constraints' driver, which the views are timed for
$(HANDOFF_CORNERS:%=$(HANDOFF_LOGS)/$(LEVEL)_%_input_slews.tcl): $(HANDOFF_LOGS)/$(LEVEL)_%_input_slews.tcl: \
		$(HANDOFF_TOP)/$(LEVEL).odb $(HANDOFF)/$(LEVEL)_%.spef flow/handoff/input_slews.tcl $(HANDOFF_TOP_OPEN)
	@mkdir -p $(HANDOFF_LOGS)
	env LIB_CORNER=$* SDC=constraints/efpga_top/func.sdc INPUT=$(HANDOFF_TOP)/$(LEVEL).odb SPEF=$(HANDOFF)/$(LEVEL)_$*.spef \
	  OUTPUT=$@.tmp $(HANDOFF_OPENROAD) flow/handoff/input_slews.tcl > $(HANDOFF_LOGS)/$(LEVEL)_$*_input_slews.log
	@grep '^input_slews:' $(HANDOFF_LOGS)/$(LEVEL)_$*_input_slews.log
	mv $@.tmp $@

.PRECIOUS: $(HANDOFF_CORNERS:%=$(HANDOFF_LOGS)/$(LEVEL)_%_input_slews.tcl)

# integration constraints, each read on the final top
$(HANDOFF_MODES:%=$(HANDOFF)/$(LEVEL)_%.sdc): $(HANDOFF)/$(LEVEL)_%.sdc: constraints/efpga_top/%.sdc \
		$(HANDOFF_LOGS)/$(LEVEL)_%_references.txt \
		$(HANDOFF_TOP)/$(LEVEL).odb flow/handoff/sdc.tcl flow/handoff/sdc_check.tcl $(HANDOFF_TOP_OPEN)
	@mkdir -p $(HANDOFF_LOGS)
	tclsh flow/handoff/sdc.tcl $< $(HANDOFF_LOGS)/$(LEVEL)_$*_references.txt $(HANDOFF)/$(LEVEL)_$*.tmp.sdc $(LEVEL)
	env LIB_CORNER=SS SDC=$(HANDOFF)/$(LEVEL)_$*.tmp.sdc INPUT=$(HANDOFF_TOP)/$(LEVEL).odb \
	  $(HANDOFF_OPENROAD) flow/handoff/sdc_check.tcl > $(HANDOFF_LOGS)/$(LEVEL)_$*_sdc.log 2>&1
	@! grep -E 'WARNING STA|Error' $(HANDOFF_LOGS)/$(LEVEL)_$*_sdc.log
	mv $(HANDOFF)/$(LEVEL)_$*.tmp.sdc $@

# the tile's abstract and timing views
$(HANDOFF)/efpga_tile.lef: $(HANDOFF_TILE_VIEWS)/efpga_tile.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/efpga_tile_%.lib: $(HANDOFF_TILE_VIEWS)/efpga_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/efpga_tile_%.spef: $(HANDOFF_TILE_VIEWS)/efpga_tile_%.spef flow/handoff/spef.tcl
	@mkdir -p $(@D)
	tclsh flow/handoff/spef.tcl $< $@

# arc-delay tables of make arc-table, which name their generator
$(HANDOFF)/efpga_tile_arcs_%.csv: $(HANDOFF_TILE_TABLES)/efpga_tile_arcs_%.csv
	@mkdir -p $(@D)
	cp $< $@

# IR maps
$(HANDOFF)/%.png: $(IR_MAPS)/%.png
	@mkdir -p $(@D)
	cp $< $@

# The text views are committed in views/, the derivative's in a folder of its own, where sign-off
# compares them with a fresh build.
HANDOFF_VIEW_LIMIT = 2097152
handoff-commit:
	@for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory handoff-commit-level LEVEL=$$level || exit 1; \
	done

handoff-commit-level: $(HANDOFF_TEXT)
	@mkdir -p $(LEVEL_VIEWS)
	cp $(HANDOFF_TEXT) $(LEVEL_VIEWS)/
	@for view in $(notdir $(HANDOFF_TEXT)); do \
	  size=$$(stat -c %s $(LEVEL_VIEWS)/$$view); \
	  if [ $$size -gt $(HANDOFF_VIEW_LIMIT) ]; then echo "$(LEVEL_VIEWS)/$$view: $$size bytes, over 2 MB"; exit 1; fi; \
	  printf "%10d  $(LEVEL_VIEWS)/%s\n" $$size $$view; \
	done

.DEFAULT_GOAL := $(HANDOFF_DEFAULT_GOAL)
