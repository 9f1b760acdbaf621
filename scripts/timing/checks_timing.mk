# flat timing, clock skew, pulse width and tile input slews on the sign-off layouts
TIMING_TOP_LAYOUT ?= $(LEVEL_SIGNOFF)
TIMING_TILE_LAYOUT ?= build/signoff/efpga_tile
TIMING_TOP_NETLIST ?= $(TIMING_TOP_LAYOUT)/layout/final.v
TIMING_TILE_NETLIST ?= $(TIMING_TILE_LAYOUT)/layout/final.v
TIMING_TOP_SPEF_DIR ?= $(TIMING_TOP_LAYOUT)/parasitics
TIMING_TILE_SPEF_DIR ?= $(TIMING_TILE_LAYOUT)/parasitics
TIMING_PULSE_CONSTRAINTS ?= constraints/efpga_tile/fabric.tcl
TIMING_TILE_VIEWS ?= build/efpga_tile/views
TIMING_OUT ?= build/checks_timing$(LEVEL_DIR)
TIMING_THREADS ?= 4
TIMING_TIMEOUT ?= 5400

TIMING_ENV = env ASAP7_USE_VT='RVT LVT' CHECK_THREADS=$(TIMING_THREADS) CHECK_TIMEOUT=$(TIMING_TIMEOUT) TOP_DESIGN=$(LEVEL) \
	TOP_NETLIST=$(TIMING_TOP_NETLIST) TILE_NETLIST=$(TIMING_TILE_NETLIST) \
	TOP_SPEF_DIR=$(TIMING_TOP_SPEF_DIR) TILE_SPEF_DIR=$(TIMING_TILE_SPEF_DIR) \
	PULSE_CONSTRAINTS=$(TIMING_PULSE_CONSTRAINTS) TILE_VIEWS=$(TIMING_TILE_VIEWS)

.PHONY: flat-timing skew pulse-width tile-slews path-classes

flat-timing:
	$(TIMING_ENV) CHECK_OUT=$(TIMING_OUT)/flat scripts/timing/check.sh flat

skew:
	$(TIMING_ENV) CHECK_OUT=$(TIMING_OUT)/skew scripts/timing/check.sh skew

pulse-width:
	$(TIMING_ENV) CHECK_OUT=$(TIMING_OUT)/pulse scripts/timing/check.sh pulse

# slew at every tile input pin of the final top against the kit's limit, every mode and corner
tile-slews:
	$(TIMING_ENV) CHECK_OUT=$(TIMING_OUT)/tile_slews scripts/timing/check.sh tile-slews

# worst path of each class at both levels, setup at SS and hold at FF in every mode
CLASSES_OUT ?= $(TIMING_OUT)/classes
CLASSES_THREADS ?= 2
CLASSES_TIMEOUT ?= 1800
CLASSES_TILE_VIEWS ?= build/efpga_tile/views
CLASSES_LEVELS ?= efpga_tile efpga_top
CLASSES_SESSIONS ?= func_SS load_SS shift_SS func_FF load_FF shift_FF
CLASSES_COLUMNS = level class mode corner check slack_ps startpoint endpoint launch_clock capture_clock \
	arrival_ps cells cell_delay_ps net_delay_ps launch_latency_ps capture_latency_ps latency_difference_ps \
	crpr_ps borrow_ps port_delay_ps bound

path-classes:
	@failed=0; \
	for level in $(CLASSES_LEVELS); do \
	  case $$level in efpga_tile) layout=$(TIMING_TILE_LAYOUT) ;; *) layout=$(TIMING_TOP_LAYOUT) ;; esac; \
	  out=$(CLASSES_OUT)/$$level; \
	  rm -rf $$out; mkdir -p $$out; \
	  echo "$(CLASSES_COLUMNS)" | tr ' ' '\t' > $(CLASSES_OUT)/$$level.tsv; \
	  for session in $(CLASSES_SESSIONS); do \
	    start=$$(date +%s); \
	    env CLASSES_LEVEL=$$level CLASSES_MODE=$${session%_*} CLASSES_CORNER=$${session#*_} \
	      CLASSES_LAYOUT=$$layout CLASSES_TILE_VIEWS=$(CLASSES_TILE_VIEWS) CLASSES_OUT=$$out \
	      timeout $(CLASSES_TIMEOUT) openroad -threads $(CLASSES_THREADS) -no_init -exit scripts/timing/classes.tcl \
	      > $$out/$$session.log 2>&1; \
	    status=$$?; \
	    echo "path-classes: $$level $$session exit $$status, $$(( $$(date +%s) - start )) s"; \
	    if [ $$status != 0 ] || ! grep -q "^classes: done $$level $$session$$" $$out/$$session.log \
	        || [ ! -s $$out/$$session.tsv ]; then \
	      grep -h '^classes: FAIL\|^Error' $$out/$$session.log; \
	      failed=1; \
	      continue; \
	    fi; \
	    cat $$out/$$session.tsv >> $(CLASSES_OUT)/$$level.tsv; \
	  done; \
	done; \
	if [ $$failed = 0 ]; then echo "path-classes PASS"; else echo "path-classes FAIL"; fi; \
	exit $$failed
