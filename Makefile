# Baboon-GMAP build

DESIGN    := gmap
THREADS   ?= 8
BUILD     ?= build/$(DESIGN)
YOSYS     ?= yosys
OPENROAD  ?= openroad
SIGNOFF   ?= signoff
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export THREADS RTL_FILES
export BUILD_DIR := $(BUILD)
export QT_QPA_PLATFORM := offscreen

FLOW_COMMON      := flow/config.tcl flow/setup.tcl
synth_INPUTS     := flow/config.tcl flow/synth.tcl $(RTL_FILES)
floorplan_INPUTS := $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl constraints/gmap_pins.csv $(BUILD)/synth/$(DESIGN).v
place_INPUTS     := $(FLOW_COMMON) flow/place.tcl $(wildcard constraints/*.sdc) $(BUILD)/floorplan/$(DESIGN).odb

.PHONY: all synth floorplan place early check-floorplan cases bench ci checks signoff clean FORCE

all: place

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb

# A stage reruns only when the content of its inputs changes. Its stamp holds their hash and is rewritten only when that
# hash differs, so file dates alone never start a stage.
$(BUILD)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $($*_INPUTS) | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$*: inputs changed"; fi

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(DESIGN).v
$(BUILD)/place/inputs.sha256: $(BUILD)/floorplan/$(DESIGN).odb

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256
	@echo "synth: yosys, log in $(@D)/synth.log"
	@STAGE_DIR=$(@D) $(YOSYS) -c flow/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -A2 "Chip area" $(@D)/stat.txt

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha256
	@echo "floorplan: openroad, log in $(@D)/floorplan.log"
	@STAGE_DIR=$(@D) $(OPENROAD) -no_init -exit flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log | grep --line-buffered "^floorplan:\|^pdn:\|^Error\|ERROR"

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha256
	@echo "place: openroad, log in $(@D)/place.log"
	@STAGE_DIR=$(@D) $(OPENROAD) -no_init -exit flow/place.tcl 2>&1 | tee $(@D)/place.log | grep --line-buffered "^place:\|^check:\|^worst\|^tns\|^Design area\|^Error\|ERROR"

# Stitch the chains on a copy of the placed database, so that the floorplan check can count them.
$(BUILD)/scan_check/$(DESIGN).odb: $(BUILD)/place/$(DESIGN).odb flow/scan.tcl flow/scan_check.tcl
	@mkdir -p $(@D)
	@STAGE_DIR=$(@D) $(OPENROAD) -no_init -exit flow/scan_check.tcl 2>&1 | tee $(@D)/scan_check.log | grep --line-buffered "^scan\|ERROR"

# checks on the placed design
check-floorplan: $(BUILD)/scan_check/$(DESIGN).odb
	@PLACED_DB=$< $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log | grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components"

early: $(BUILD)/place/$(DESIGN).odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $< 2>&1 | tee $(BUILD)/early.log

# clock tree, routing, final database and GDS
include flow/backend.mk
include flow/eco.mk
include flow/eco_layout.mk
include flow/views.mk

# reference model and testbench
cases:
	python3 -m model.cases

bench:
	@mkdir -p $(BUILD)
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants 2>&1 | tee $(BUILD)/bench.log

# the test command of the README
ci: bench place early check-floorplan

# the project's own checks on the final database
checks: $(BUILD)/final/$(DESIGN).gds
	python3 scripts/four_state.py
	python3 scripts/scan_shift.py $(BUILD)/final/$(DESIGN).v
	CLOCK_DB=$(BUILD)/final/$(DESIGN).odb $(OPENROAD) -no_init -exit scripts/clock_report.tcl | tee $(BUILD)/clock_report.log
	@mkdir -p $(BUILD)/checks
	STAGE_DIR=$(BUILD)/checks CAPTURE_DB=$(BUILD)/final/$(DESIGN).odb $(OPENROAD) -no_init -exit scripts/capture_report.tcl
	python3 scripts/measure.py
	ROOM_DB=$(BUILD)/final/$(DESIGN).odb $(OPENROAD) -no_init -exit scripts/eco_room.tcl | tee $(BUILD)/eco_room.log

# Full sign-off of both revisions from a clean checkout, outside CI. Once the base GDS stands, two parts run side by
# side: the base's sign-off, own checks and release run, and the ECO's layout on the base database (synthesis of the
# patched copy, the edit, GDS) with its sign-off, own checks and release run. Each sign-off item and own check runs
# whatever the others find, and the target fails when either revision fails.
signoff: $(BUILD)/final/$(DESIGN).gds
	@rm -f $(BUILD)/signoff.status $(ECO_BUILD)/signoff.status
	@$(MAKE) -j2 base-release eco-release; \
	  status=$$(cat $(BUILD)/signoff.status $(ECO_BUILD)/signoff.status 2>/dev/null | sort -n | tail -1); \
	  echo "signoff: base $$(cat $(BUILD)/signoff.status 2>/dev/null || echo missing), ECO $$(cat $(ECO_BUILD)/signoff.status 2>/dev/null || echo missing)"; \
	  test -s $(BUILD)/signoff.status && test -s $(ECO_BUILD)/signoff.status && exit $$status; exit 1

.PHONY: base-release
base-release: $(BUILD)/final/$(DESIGN).gds
	@status=0; $(SIGNOFF) run -j $(THREADS) signoff/$(DESIGN).toml 2>&1 | tee $(BUILD)/signoff.log || status=$$?; \
	  $(MAKE) checks || status=1; \
	  $(SIGNOFF) run -j $(THREADS) signoff/$(DESIGN).toml --release 2>&1 | tee $(BUILD)/release.log || status=1; \
	  echo $$status > $(BUILD)/signoff.status

clean:
	rm -rf $(BUILD)
