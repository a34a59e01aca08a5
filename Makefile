SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:

include flow/config.mk

TOP      = pucch_rx
L       ?= 1
THREADS ?= 4
OUT     ?= build/flow$(if $(filter-out 1,$(L)),/L$(L))
REPORTS  = $(OUT)/reports
LOGS     = $(OUT)/logs
STAMPS   = $(OUT)/stamps
SDC      = flow/constraints/pucch_rx.sdc
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

YOSYS    = TMPDIR=/tmp yosys
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

export TOP OUT REPORTS SDC DESIGN_FILES THREADS
export MASKS_PER_CYCLE = $(L)
export FLOW_HOME PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACROS
export SLOW_LIBS FAST_LIBS MACRO_LIBS FLOP_LIB DONT_USE
export SYNTH_UNITS SYNTH_DELAY_PS TIE_HIGH TIE_LOW PASS_BUFFER
export CORE_UTILIZATION DIE_ASPECT CORE_MARGIN MACRO_HALO PIN_CHANNEL EAST_BAND TAP_CELL TAP_DISTANCE
export POWER_PIN_LAYER PLACE_DENSITY PLACE_TIMING_DRIVEN CLOCK_LATENCY_PS CLOCK_SKEW_PS SIGNAL_LAYERS CLOCK_LAYERS

.PHONY: all synth floorplan pdn global_place place groute image ci-flow check-floorplan ci clean-flow FORCE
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
	$(call inputs,$< $(SDC) flow/scripts/libraries.tcl flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/pins.tcl,\
	  $(shell openroad -version) $(CORE_UTILIZATION) $(DIE_ASPECT) $(CORE_MARGIN) $(MACRO_HALO) $(PIN_CHANNEL) $(TAP_DISTANCE))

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

$(STAMPS)/groute: $(OUT)/4_place.odb FORCE
	$(call inputs,$< $(SDC) flow/scripts/libraries.tcl flow/scripts/parasitics.tcl flow/scripts/flow_constraints.tcl flow/scripts/groute.tcl,$(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(OUT)/5_groute.odb: $(STAMPS)/groute
	$(OPENROAD) -log $(LOGS)/5_groute.log flow/scripts/groute.tcl

$(REPORTS)/4_place.png: $(OUT)/4_place.odb flow/scripts/image.py
	IMAGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" IMAGE_DEF=$(OUT)/4_place.def IMAGE_PNG=$@ \
	  klayout -zz -r flow/scripts/image.py

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
global_place: $(OUT)/4_1_global_place.odb
place: $(OUT)/4_place.odb
groute: $(OUT)/5_groute.odb
image: $(REPORTS)/4_place.png

# checks
check-floorplan: $(OUT)/4_1_global_place.odb
	FLOORPLAN_DB=$(OUT)/2_floorplan.odb PLACED_DB=$< openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

ci-flow: $(OUT)/4_1_global_place.odb
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode CHECK_DB=$< $(OPENROAD) -log $(LOGS)/ci_flow_$$mode.log flow/scripts/ci_checks.tcl; \
	done

ci:
	signoff run signoff/pucch_rx.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/ci
	$(MAKE) ci-flow
	signoff run signoff/pucch_rx.toml --early $(OUT)/4_1_global_place.odb
	$(MAKE) check-floorplan

clean-flow:
	rm -rf $(OUT)

# cases and simulation
.PHONY: cases sim
cases:
	python3 model/gen_cases.py

sim:
	tb/run.sh
