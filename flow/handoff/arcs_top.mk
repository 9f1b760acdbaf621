ARCS_TOP_OUT ?= build/handoff
ARCS_TOP_ODB ?= build/efpga_top/final/efpga_top.odb
ARCS_TOP_PARASITICS ?= build/handoff
ARCS_TOP_TILE_VIEWS ?= build/efpga_tile/views
ARCS_TOP_CORNERS = SS TT FF
ARCS_TOP_TABLES = $(ARCS_TOP_CORNERS:%=$(ARCS_TOP_OUT)/efpga_top_arcs_%.csv)
ARCS_TOP_CPUS ?= $(HANDOFF_CPUS)
ARCS_TOP_PYTHON ?= python3 -B
ARCS_TOP_RUN = $(if $(ARCS_TOP_CPUS),taskset -c $(ARCS_TOP_CPUS)) $(ARCS_TOP_PYTHON)
ARCS_TOP_SCRIPTS = scripts/arcs/top_arcs.py scripts/arcs/arc_table.py flow/handoff/arcs_top.tcl \
	flow/efpga_top/open.tcl rtl/common/efpga_pkg.sv rtl/top/efpga_top.sv \
	$(wildcard constraints/efpga_top/*.sdc constraints/efpga_top/*.tcl)

.PHONY: top-arc-table top-arc-check top-arc-path top-arc-fault

# Repeater hops and the fabric I/O registers' paths to and from the south tile pins, for the fabric's
# place-and-route tool, one session a corner on the final top with its extracted parasitics and the
# tile's view of that corner
$(ARCS_TOP_OUT)/efpga_top_arcs_%.csv: $(ARCS_TOP_ODB) $(ARCS_TOP_PARASITICS)/efpga_top_%.spef \
		$(ARCS_TOP_TILE_VIEWS)/efpga_tile_%.lib $(ARCS_TOP_TILE_VIEWS)/efpga_tile.lef $(ARCS_TOP_SCRIPTS)
	@mkdir -p $(@D)
	$(ARCS_TOP_RUN) scripts/arcs/top_arcs.py --odb $(ARCS_TOP_ODB) --parasitics $(ARCS_TOP_PARASITICS) \
	  --tile-views $(ARCS_TOP_TILE_VIEWS) --out $(@D) --corners $*

# the three tables, then the check of all three together
top-arc-table: $(ARCS_TOP_TABLES)
	$(ARCS_TOP_PYTHON) scripts/arcs/top_arcs.py --out $(ARCS_TOP_OUT)

# the committed tables
top-arc-check:
	$(ARCS_TOP_PYTHON) scripts/arcs/top_arcs.py --out views

# The hand-off builds the tables with its other views, and handoff-commit copies them into views/.
handoff: $(ARCS_TOP_TABLES)
handoff-commit: $(ARCS_TOP_TABLES)
HANDOFF_TEXT += $(ARCS_TOP_TABLES)

# The tables summed along one route from a fabric input register east across the channel between tiles
# (0, 0) and (1, 0) and out to a fabric output register, and every tile's exit rows, against flat timing
# of both levels on the hand-off netlists with their parasitics joined at the tile pins
ARCS_TOP_PATH_OUT ?= build/checks_top_arcs
ARCS_TOP_PATH_CORNERS ?= SS FF
ARCS_TOP_PATH_TRACK ?= 5
top-arc-path: $(ARCS_TOP_TABLES) build/handoff/efpga_top.v build/handoff/efpga_tile.v
	$(ARCS_TOP_RUN) scripts/arcs/top_path.py --corners $(ARCS_TOP_PATH_CORNERS) --track $(ARCS_TOP_PATH_TRACK) \
	  --tile-tables $(ARCS_TOP_TILE_VIEWS) --top-tables $(ARCS_TOP_OUT) \
	  --top-netlist build/handoff/efpga_top.v --tile-netlist build/handoff/efpga_tile.v \
	  --top-parasitics $(ARCS_TOP_PARASITICS) --tile-parasitics $(ARCS_TOP_TILE_VIEWS) --out $(ARCS_TOP_PATH_OUT)

# The check must refuse the tables with one row left out, with one row unparsed and with one corner
# missing, each on a copy of the committed tables.
ARCS_TOP_FAULT_OUT ?= build/faults/top_arcs
ARCS_TOP_FAULT_TABLES ?= views
ARCS_TOP_FAULT_ROW ?= link,5,s,17
ARCS_TOP_FAULTS = drop:TT:missing garble:FF:unparsed remove:SS:missing.table
top-arc-fault:
	@failed=0; \
	for fault in $(ARCS_TOP_FAULTS); do \
	  mode=$${fault%%:*}; rest=$${fault#*:}; corner=$${rest%%:*}; says=$$(echo $${rest#*:} | tr . ' '); \
	  out=$(ARCS_TOP_FAULT_OUT)/$$mode; rm -rf $$out; \
	  $(ARCS_TOP_PYTHON) tests/faults/top_arcs_doctor.py $(ARCS_TOP_FAULT_TABLES) $$out $$mode $$corner $(ARCS_TOP_FAULT_ROW) || exit 1; \
	  $(ARCS_TOP_PYTHON) scripts/arcs/top_arcs.py --out $$out > $$out/check.txt; status=$$?; \
	  line=$$(grep '^TOP ARC TABLE' $$out/check.txt | tail -n 1); \
	  echo "$$mode $$corner: exit $$status: $$line"; \
	  case "$$status $$line" in \
	    "1 TOP ARC TABLE FAIL: "*"$$says"*) ;; \
	    *) echo "top-arc-fault: $$mode of $$corner not refused as expected"; failed=1 ;; \
	  esac; \
	done; \
	if [ $$failed = 0 ]; then echo "top-arc-fault PASS: every spoiled table refused"; else echo "top-arc-fault FAIL"; fi; \
	exit $$failed
