SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:

include flow/config.mk

TOP      = pucch_rx
L       ?= 1
# the recorded runs use eight threads; the detailed router's memory does not depend on the count (runs/027)
THREADS  = 8
OUT     ?= build/flow$(if $(filter-out 1,$(L)),/L$(L))
REPORTS  = $(OUT)/reports
LOGS     = $(OUT)/logs
STAMPS   = $(OUT)/stamps
SDC      = flow/constraints/pucch_rx.sdc
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

RESOURCES = /usr/bin/time -a -o $(LOGS)/resources.txt -f "%C: peak %M kB, %e s"
YOSYS    = TMPDIR=/tmp $(RESOURCES) yosys
OPENROAD = $(RESOURCES) openroad -no_init -no_splash -exit -threads $(THREADS)

export TOP OUT REPORTS SDC DESIGN_FILES THREADS
export MASKS_PER_CYCLE = $(L)
export FLOW_HOME PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACROS
export SLOW_LIBS FAST_LIBS TYPICAL_LIBS MACRO_LIBS FLOP_LIB DONT_USE
export SYNTH_UNITS SYNTH_DELAY_PS TIE_HIGH TIE_LOW PASS_BUFFER
export CORE_UTILIZATION DIE_ASPECT DIE_WIDTH DIE_HEIGHT CORE_MARGIN MACRO_HALO PIN_CHANNEL EAST_BAND TAP_CELL TAP_DISTANCE
export POWER_PIN_LAYER PLACE_DENSITY PLACE_TIMING_DRIVEN CLOCK_LATENCY_PS CLOCK_SKEW_PS SIGNAL_LAYERS CLOCK_LAYERS
export SCAN_CHAINS SCAN_BAND SCAN_OUT_GATE CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_LEAF_SLEW_PS MEMORY_CLOCK_LEAD_PS PORT_CLOCK_LIMIT_PS
export SETUP_MARGIN_PS HOLD_MARGIN_PS MAX_UTILIZATION SLEW_MARGIN_PCT ROUTE_ADJUSTMENT ROUTE_ITERATIONS ECO_REPAIR ECO_HOLD_MARGIN_PS ECO_SWAP_SETUP_GUARD_PS ECO_CAPTURE_MARGIN_PS ECO_SWAP_ROUNDS ECO_SLEW_TARGET_PS FILL_CELLS PHYSICAL_CELLS

.PHONY: all synth floorplan pdn global_place place cts scan repair groute route eco final views image final-image ci-flow check-floorplan check-final scan-shift xprop power clock-insertion own-cases ci signoff clean-flow FORCE
all: place

# stages
# a stage reruns when the hash of its inputs changes, and its stamp keeps its date otherwise
define inputs
	@mkdir -p $(STAMPS) $(REPORTS) $(LOGS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth: FORCE
	$(call inputs,$(wildcard design.json) $(DESIGN_FILES) flow/scripts/synth.tcl flow/scripts/unit_cells.py,\
	  $(shell yosys -V) L=$(L) $(SLOW_LIBS) $(DONT_USE) $(SYNTH_UNITS) $(SYNTH_DELAY_PS))

$(OUT)/1_synth.v: $(STAMPS)/synth
	$(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/scripts/synth.tcl
	python3 flow/scripts/unit_cells.py $(REPORTS) $(OUT)/1_synth.units $(TOP) > $(REPORTS)/synth_cells.txt
	cat $(REPORTS)/synth_cells.txt

$(STAMPS)/floorplan: $(OUT)/1_synth.v FORCE
	$(call inputs,$< $(SDC) flow/scripts/libraries.tcl flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/port_reset.tcl flow/scripts/pins.tcl,\
	  $(shell openroad -version) $(CORE_UTILIZATION) $(DIE_ASPECT) $(DIE_WIDTH) $(DIE_HEIGHT) $(CORE_MARGIN) $(MACRO_HALO) $(PIN_CHANNEL) $(TAP_DISTANCE))

$(OUT)/2_floorplan.odb: $(STAMPS)/floorplan
	$(OPENROAD) -log $(LOGS)/2_floorplan.log flow/scripts/floorplan.tcl

$(STAMPS)/pdn: $(OUT)/2_floorplan.odb FORCE
	$(call inputs,$< flow/scripts/libraries.tcl flow/scripts/pdn.tcl,$(POWER_PIN_LAYER))

$(OUT)/3_pdn.odb: $(STAMPS)/pdn
	$(OPENROAD) -log $(LOGS)/3_pdn.log flow/scripts/pdn.tcl

$(STAMPS)/global_place: $(OUT)/3_pdn.odb FORCE
	$(call inputs,$< $(SDC) $(OUT)/1_synth.units flow/scripts/libraries.tcl flow/scripts/parasitics.tcl \
	  flow/scripts/flow_constraints.tcl flow/scripts/padding.tcl flow/scripts/pins.tcl flow/scripts/global_place.tcl,\
	  $(PLACE_DENSITY) $(PLACE_TIMING_DRIVEN) $(CLOCK_LATENCY_PS) $(CLOCK_SKEW_PS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(DONT_USE))

$(OUT)/4_1_global_place.odb: $(STAMPS)/global_place
	$(OPENROAD) -log $(LOGS)/4_1_global_place.log flow/scripts/global_place.tcl

$(STAMPS)/place: $(OUT)/4_1_global_place.odb FORCE
	$(call inputs,$< $(SDC) $(OUT)/1_synth.units flow/scripts/libraries.tcl flow/scripts/parasitics.tcl \
	  flow/scripts/flow_constraints.tcl flow/scripts/padding.tcl flow/scripts/place.tcl,\
	  $(CLOCK_LATENCY_PS) $(CLOCK_SKEW_PS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(DONT_USE) $(EAST_BAND))

$(OUT)/4_place.odb: $(STAMPS)/place
	$(OPENROAD) -log $(LOGS)/4_place.log flow/scripts/place.tcl

$(STAMPS)/cts: $(OUT)/4_place.odb FORCE
	$(call inputs,$< $(SDC) flow/scripts/corners.tcl flow/scripts/parasitics.tcl flow/scripts/propagated.tcl flow/scripts/cts.tcl flow/scripts/clock_groups.tcl flow/scripts/port_registers.tcl,\
	  $(FAST_LIBS) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_LEAF_SLEW_PS) $(MEMORY_CLOCK_LEAD_PS) $(PORT_CLOCK_LIMIT_PS) \
	  $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(DONT_USE))

$(OUT)/4_cts.odb: $(STAMPS)/cts
	$(OPENROAD) -log $(LOGS)/4_cts.log flow/scripts/cts.tcl
	CLOCK_DB=$@ CLOCK_REPORT=$(REPORTS)/4_cts_clock_groups.txt \
	  $(OPENROAD) -log $(LOGS)/4_cts_clock_groups.log flow/scripts/clock_groups.tcl
	cat $(REPORTS)/4_cts_clock_groups.txt

$(STAMPS)/scan: $(OUT)/4_cts.odb FORCE
	$(call inputs,$< $(SDC) flow/scripts/corners.tcl flow/scripts/parasitics.tcl flow/scripts/propagated.tcl flow/scripts/scan_shares.tcl flow/scripts/scan.tcl,\
	  $(SCAN_CHAINS) $(SCAN_BAND) $(SCAN_OUT_GATE) $(PASS_BUFFER) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(DONT_USE))

$(OUT)/4_scan.odb: $(STAMPS)/scan
	$(OPENROAD) -log $(LOGS)/4_scan.log flow/scripts/scan.tcl

$(STAMPS)/repair: $(OUT)/4_scan.odb FORCE
	$(call inputs,$< $(SDC) flow/scripts/corners.tcl flow/scripts/parasitics.tcl flow/scripts/propagated.tcl flow/scripts/stage_report.tcl flow/scripts/repair.tcl,\
	  $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(MAX_UTILIZATION) $(SLEW_MARGIN_PCT) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(DONT_USE))

$(OUT)/4_repair.odb: $(STAMPS)/repair
	$(OPENROAD) -log $(LOGS)/4_repair.log flow/scripts/repair.tcl

$(STAMPS)/groute: $(OUT)/4_repair.odb FORCE
	$(call inputs,$< $(SDC) flow/scripts/corners.tcl flow/scripts/parasitics.tcl flow/scripts/propagated.tcl flow/scripts/stage_report.tcl flow/scripts/groute.tcl,\
	  $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ROUTE_ADJUSTMENT) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(MAX_UTILIZATION) \
	  $(SLEW_MARGIN_PCT) $(DONT_USE))

$(OUT)/5_groute.odb: $(STAMPS)/groute
	$(OPENROAD) -log $(LOGS)/5_groute.log flow/scripts/groute.tcl

$(STAMPS)/route: $(OUT)/5_groute.odb FORCE
	$(call inputs,$< flow/scripts/corners.tcl flow/scripts/route.tcl,$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ROUTE_ITERATIONS) $(ROUTE_MALLOC) $(ROUTE_MALLOC_CONF))

# the detailed router keeps every worker of a batch until the batch ends, at any thread count, and glibc
# kept the freed blocks of each batch in its arenas, so the process grew to 48.9 GB (run 025) where at most
# 42 GB were live. jemalloc hands them back within seconds (runs/027)
ROUTE_MALLOC = /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_MALLOC_CONF = background_thread:true
$(OUT)/5_route.odb: $(STAMPS)/route
	@test -f $(ROUTE_MALLOC) || { echo "$(ROUTE_MALLOC) is missing (Debian package libjemalloc2)" >&2; exit 1; }
	LD_PRELOAD=$(ROUTE_MALLOC) MALLOC_CONF=$(ROUTE_MALLOC_CONF) $(OPENROAD) -log $(LOGS)/5_route.log flow/scripts/route.tcl

$(STAMPS)/eco: $(OUT)/5_route.odb FORCE
	$(call inputs,$< $(SDC) flow/scripts/corners.tcl flow/scripts/parasitics.tcl flow/scripts/propagated.tcl flow/scripts/routed_session.tcl flow/scripts/eco.tcl flow/scripts/eco_repair.tcl flow/scripts/eco_swap.tcl flow/scripts/eco_slew.tcl flow/scripts/port_registers.tcl,\
	  $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ECO_REPAIR) $(ECO_HOLD_MARGIN_PS) $(PORT_CLOCK_LIMIT_PS) $(ECO_SLEW_TARGET_PS) $(TYPICAL_LIBS) $(ECO_SWAP_SETUP_GUARD_PS) $(ECO_CAPTURE_MARGIN_PS) $(ECO_SWAP_ROUNDS) $(MAX_UTILIZATION) $(SLEW_MARGIN_PCT) \
	  $(ROUTE_ITERATIONS) $(DONT_USE))

$(OUT)/5_eco.odb: $(STAMPS)/eco
	$(OPENROAD) -log $(LOGS)/5_eco.log flow/scripts/eco.tcl

$(STAMPS)/final: $(OUT)/5_eco.odb FORCE
	$(call inputs,$< $(SDC) flow/scripts/corners.tcl flow/scripts/parasitics.tcl flow/scripts/final.tcl flow/scripts/stream.py flow/scripts/clock_groups.tcl flow/scripts/port_registers.tcl,\
	  $(FILL_CELLS) $(PHYSICAL_CELLS) $(CELL_GDS) $(KLAYOUT_TECH))

$(OUT)/6_final.odb: $(STAMPS)/final
	$(OPENROAD) -log $(LOGS)/6_final.log flow/scripts/final.tcl
	KLAYOUT_TECH=$(KLAYOUT_TECH) STREAM_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" STREAM_DEF=$(OUT)/6_final.def \
	  STREAM_GDS="$(CELL_GDS)" STREAM_ABSTRACT='^fakeram' STREAM_GDS_OUT=$(OUT)/6_final.gds \
	  $(PYTHON_EXE) flow/scripts/stream.py 2>&1 | tee $(LOGS)/6_stream.log
	CLOCK_DB=$@ CLOCK_SPEF=$(OUT)/6_final.spef CLOCK_REPORT=$(REPORTS)/6_final_clock_groups.txt \
	  $(OPENROAD) -log $(LOGS)/6_final_clock_groups.log flow/scripts/clock_groups.tcl

# hand-off views
# ASAP7 has one set of extraction rules, so one SPEF serves the models of both corners
VIEWS      = $(OUT)/views
VIEW_SDCS  = $(foreach mode,func shift,$(VIEWS)/$(TOP)_$(mode).sdc)
VIEW_LIBS  = $(foreach mode,func shift,$(foreach corner,ss ff,$(VIEWS)/$(TOP)_$(mode)_$(corner).lib))
VIEW_FILES = $(VIEWS)/$(TOP).odb $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).lef $(VIEW_LIBS) $(VIEWS)/$(TOP).spef $(VIEW_SDCS) $(VIEWS)/$(TOP).gds

$(VIEWS)/$(TOP).odb: $(OUT)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(OUT)/6_final.odb $@

$(VIEWS)/$(TOP).v: $(OUT)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(OUT)/6_final.v $@

$(VIEWS)/$(TOP).spef: $(OUT)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(OUT)/6_final.spef $@

$(VIEWS)/$(TOP).gds: $(OUT)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(OUT)/6_final.gds $@

$(VIEWS)/$(TOP).lef: $(OUT)/6_final.odb flow/scripts/views_lef.tcl
	$(OPENROAD) -log $(LOGS)/6_views_lef.log flow/scripts/views_lef.tcl

$(VIEWS)/$(TOP)_%.sdc: $(OUT)/6_final.odb $(SDC) flow/scripts/corners.tcl flow/scripts/views_sdc.tcl
	VIEW_MODE=$* $(OPENROAD) -log $(LOGS)/6_views_$*_sdc.log flow/scripts/views_sdc.tcl

$(VIEWS)/$(TOP)_%.lib: $(OUT)/6_final.odb $(VIEW_SDCS) flow/config.mk flow/scripts/views.tcl
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) -log $(LOGS)/6_views_$*.log flow/scripts/views.tcl

$(REPORTS)/4_place.png: $(OUT)/4_place.odb flow/scripts/image.py
	IMAGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" IMAGE_DEF=$(OUT)/4_place.def IMAGE_PNG=$@ \
	  klayout -zz -r flow/scripts/image.py

$(REPORTS)/6_final.png: $(OUT)/6_final.odb flow/scripts/image.py
	IMAGE_SHOW="M2 M3 M4 M5 M6 M7" IMAGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" IMAGE_DEF=$(OUT)/6_final.def IMAGE_PNG=$@ \
	  klayout -zz -r flow/scripts/image.py

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
global_place: $(OUT)/4_1_global_place.odb
place: $(OUT)/4_place.odb
cts: $(OUT)/4_cts.odb
scan: $(OUT)/4_scan.odb
repair: $(OUT)/4_repair.odb
groute: $(OUT)/5_groute.odb
route: $(OUT)/5_route.odb
eco: $(OUT)/5_eco.odb
final: $(OUT)/6_final.odb
.PHONY: view-database view-netlist view-lef view-liberty view-spef view-sdc view-gds check-views
view-database: $(VIEWS)/$(TOP).odb
view-netlist: $(VIEWS)/$(TOP).v
view-lef: $(VIEWS)/$(TOP).lef
view-liberty: $(VIEW_LIBS)
view-spef: $(VIEWS)/$(TOP).spef
view-sdc: $(VIEW_SDCS)
view-gds: $(VIEWS)/$(TOP).gds
views: $(VIEW_FILES)
image: $(REPORTS)/4_place.png
final-image: $(REPORTS)/6_final.png

# checks
check-floorplan: $(OUT)/4_1_global_place.odb
	FLOORPLAN_DB=$(OUT)/2_floorplan.odb PLACED_DB=$< SCAN_STITCHED=0 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	BUILD=$(OWN)/floorplan_settings CASES=settings FLOORPLAN_DB=$(OUT)/2_floorplan.odb PLACED_DB=$< tests/cases/floorplan/run.sh

ci-flow: $(OUT)/4_1_global_place.odb
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode CHECK_DB=$< $(OPENROAD) -log $(LOGS)/ci_flow_$$mode.log flow/scripts/ci_checks.tcl; \
	done

ci:
	signoff run signoff/pucch_rx.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/ci
	$(MAKE) sim
	$(MAKE) faults
	$(MAKE) ci-flow
	signoff run signoff/pucch_rx.toml --early $(OUT)/4_1_global_place.odb
	$(MAKE) check-floorplan
	tests/cases/excerpt/run.sh

check-final: $(OUT)/6_final.odb
	FLOORPLAN_DB=$(OUT)/2_floorplan.odb PLACED_DB=$< openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  | tee $(REPORTS)/check_final.txt

# own checks of what signoff does not measure
OWN = build/own
scan-shift: $(OUT)/6_final.odb
	python3 scripts/scan_shift/scan_shift.py $(OUT)/6_final.v --build $(OWN)/scan/final | tee $(REPORTS)/scan_shift.txt

xprop: $(OUT)/1_synth.v
	python3 scripts/xprop/xprop.py $< --build $(OWN)/xprop/synth | tee $(REPORTS)/xprop.txt

power: $(OUT)/6_final.odb
	scripts/power/power.sh --netlist $(OUT)/6_final.v --spef $(OUT)/6_final.spef --out $(OWN)/power --threads $(THREADS) \
	  | tee $(REPORTS)/power.txt

# clock arrival at the registers, memories and port registers, one corner a session
clock-insertion: $(OUT)/6_final.odb
	for corner in SS TT FF; do \
	  libs=$$(case $$corner in SS) echo "$(SLOW_LIBS)";; TT) echo "$(TYPICAL_LIBS)";; FF) echo "$(FAST_LIBS)";; esac); \
	  CORNER=$$corner CORNER_LIBS="$$libs" CLOCK_DB=$< CLOCK_SPEF=$(OUT)/6_final.spef \
	    $(OPENROAD) -log $(LOGS)/6_clock_insertion_$$corner.log scripts/clock_insertion.tcl; \
	done | grep -E '^(SS|TT|FF):' | tee $(REPORTS)/clock_insertion.txt

# the views are read as they lie, and a missing one fails
check-views:
	@mkdir -p $(REPORTS)
	$(PYTHON_EXE) scripts/views/check_views.py $(VIEWS) --top $(TOP) --tech-lef $(TECH_LEF) \
	  --liberty $(SLOW_LIBS) $(MACRO_LIBS) --jobs $(THREADS) | tee $(REPORTS)/check_views.txt

# each own check against its failing inputs
own-cases:
	FLOORPLAN_DB=$(OUT)/2_floorplan.odb PLACED_DB=$(OUT)/6_final.odb tests/cases/floorplan/run.sh
	scripts/scan_shift/run_cases.sh
	scripts/xprop/run_cases.sh
	scripts/power/negative.sh
	PYTHON_EXE=$(PYTHON_EXE) scripts/views/run_cases.sh
	tests/cases/excerpt/run.sh
	BUILD=$(OWN)/faults tests/cases/faults/run.sh

# full sign-off
# every check runs even when an earlier one fails, and the target fails if any of them did
# the sign-off run goes on in the background while the own checks run, and its log is printed at the end
signoff: views
	status=0; \
	$(RESOURCES) signoff run signoff/pucch_rx.toml -j $(THREADS) --record > $(LOGS)/signoff.log 2>&1 & run=$$!; \
	for check in check-final scan-shift xprop power clock-insertion check-views own-cases; do \
	  $(MAKE) $$check || status=1; \
	done; \
	wait $$run || status=1; \
	cat $(LOGS)/signoff.log; \
	exit $$status

clean-flow:
	rm -rf $(OUT)

# detailed routing of a copy of the global-routed database, with a probe that samples the resident size
# and the live heap blocks by size (runs/027); MEMORY_MALLOC=glibc leaves jemalloc out, and then the
# arena probe also samples glibc's free blocks
MEMORY_OUT ?= build/memory/$(MEMORY_MALLOC)-$(MEMORY_THREADS)
MEMORY_MALLOC ?= jemalloc
MEMORY_THREADS ?= $(THREADS)
MEMORY_ITERATIONS ?= 1
.PHONY: route-memory
route-memory: $(OUT)/5_groute.odb
	rm -rf $(MEMORY_OUT)
	mkdir -p $(MEMORY_OUT)/reports $(MEMORY_OUT)/logs
	cp $< $(MEMORY_OUT)/5_groute.odb
	gcc -O2 -shared -fPIC -o $(MEMORY_OUT)/heap_classes.so scripts/memory/heap_classes.c -ldl -lpthread
	gcc -O2 -shared -fPIC -o $(MEMORY_OUT)/heap_arenas.so scripts/memory/heap_arenas.c -lpthread
	OUT=$(MEMORY_OUT) REPORTS=$(MEMORY_OUT)/reports ROUTE_ITERATIONS=$(MEMORY_ITERATIONS) \
	  HEAP_PROBE_DIR=$(MEMORY_OUT) HEAP_PROBE_EXE=openroad.bin HEAP_PROBE_INTERVAL=5 MALLOC_CONF=$(ROUTE_MALLOC_CONF) \
	  LD_PRELOAD="$(MEMORY_OUT)/heap_classes.so $(if $(filter glibc,$(MEMORY_MALLOC)),$(MEMORY_OUT)/heap_arenas.so,$(ROUTE_MALLOC))" \
	  /usr/bin/time -o $(MEMORY_OUT)/logs/resources.txt -f "peak %M kB, %e s" \
	  openroad -no_init -no_splash -exit -threads $(MEMORY_THREADS) -log $(MEMORY_OUT)/logs/5_route.log flow/scripts/route.tcl
	cat $(MEMORY_OUT)/logs/resources.txt

# cases and simulation
.PHONY: cases sim faults
cases:
	python3 model/gen_cases.py

sim:
	tb/run.sh

# one-line faults in a copy of the RTL, each failing the bench run written for it
faults:
	BUILD=$(OWN)/faults tests/cases/faults/run.sh
