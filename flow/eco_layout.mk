# Rounding ECO: synthesis of the patched copy, the edit of the base database, GDS

ECO_BUILD      ?= build/eco
ECO_SRC        ?= $(ECO_BUILD)/src
ECO_SRC_TARGET ?= eco-src

.PHONY: eco-synth eco eco-gds eco-checks eco-signoff

eco-synth: $(ECO_BUILD)/synth/$(DESIGN).v
eco: $(ECO_BUILD)/final/$(DESIGN).odb
eco-gds: $(ECO_BUILD)/final/$(DESIGN).gds

# The patched copy is made by its own target, so its files are hashed when the recipe runs.
$(ECO_BUILD)/synth/inputs.sha256: $(ECO_SRC_TARGET) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum flow/config.tcl flow/synth.tcl $(ECO_SRC)/design.json $(ECO_SRC)/rtl/*.v | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "eco-synth: inputs changed"; fi

# The copy's design.json names its files from the project root.
$(ECO_BUILD)/synth/$(DESIGN).v: $(ECO_BUILD)/synth/inputs.sha256
	@echo "eco-synth: yosys on $(ECO_SRC), log in $(@D)/synth.log"
	@RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json)" \
	  STAGE_DIR=$(@D) $(YOSYS) -c flow/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -A2 "Chip area" $(@D)/stat.txt

eco_final_INPUTS := $(FLOW_COMMON) flow/eco.tcl scripts/eco_cones.py $(wildcard constraints/*.sdc) \
                    $(BUILD)/synth/$(DESIGN).v $(BUILD)/final/$(DESIGN).odb $(ECO_BUILD)/synth/$(DESIGN).v

$(ECO_BUILD)/final/inputs.sha256: $(BUILD)/final/$(DESIGN).odb $(ECO_BUILD)/synth/$(DESIGN).v FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(eco_final_INPUTS) | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "eco: inputs changed"; fi

# The base database's SPEF files are written beside it by the final stage. The edit session edits, places, repairs and
# routes the base database and writes the routed edit, and the repair session repairs that on its extracted parasitics
# where the first route misses, routes what it changed, and fills and extracts it. Where the repaired edit comes out
# with less setup slack than the first route, the stage keeps the first route, filled, as its result.
eco_ENV = STAGE_DIR=$(@D) ECO_BASE_DIR=$(BUILD) ECO_BASE_NETLIST=$(BUILD)/synth/$(DESIGN).v ECO_NETLIST=$(ECO_BUILD)/synth/$(DESIGN).v

$(ECO_BUILD)/final/$(DESIGN).odb: $(ECO_BUILD)/final/inputs.sha256
	@echo "eco: openroad on $(BUILD)/final/$(DESIGN).odb, logs in $(@D)/eco.log and $(@D)/repair.log"
	@$(eco_ENV) ECO_SESSION=edit $(OPENROAD) -no_init -exit flow/eco.tcl 2>&1 | tee $(@D)/eco.log | grep --line-buffered "^eco\|^check:\|^\[INFO DRT-0199\]\|^Error\|ERROR"
	@$(eco_ENV) ECO_SESSION=repair $(OPENROAD) -no_init -exit flow/eco.tcl 2>&1 | tee $(@D)/repair.log | grep --line-buffered "^eco\|^check:\|^\[INFO DRT-0199\]\|^Error\|ERROR"

$(ECO_BUILD)/final/$(DESIGN).gds: $(ECO_BUILD)/final/$(DESIGN).odb scripts/stream_gds.py
	@echo "eco-gds: klayout, log in $(@D)/gds.log"
	@$(KLAYOUT) -b -r scripts/stream_gds.py -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd def=$(@D)/$(DESIGN).def \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_FILES)" -rd top=$(DESIGN) -rd out=$@ 2>&1 | tee $(@D)/gds.log | grep --line-buffered "^stream_gds:"

# the project's own checks on the ECO revision: the patched RTL with rounding on, and the edited database
eco-checks: $(ECO_BUILD)/final/$(DESIGN).gds
	python3 scripts/four_state.py --design $(ECO_SRC)/design.json --stim $(ECO_SRC)/tests/cases/rounding.stim \
	  --build $(ECO_BUILD)/checks/four_state
	python3 scripts/scan_shift.py $(ECO_BUILD)/final/$(DESIGN).v --build $(ECO_BUILD)/checks/scan
	CLOCK_DB=$(ECO_BUILD)/final/$(DESIGN).odb CLOCK_REPORT_DIR=$(ECO_BUILD)/checks/clock \
	  $(OPENROAD) -no_init -exit scripts/clock_report.tcl | tee $(ECO_BUILD)/clock_report.log
	@mkdir -p $(ECO_BUILD)/checks/capture
	STAGE_DIR=$(ECO_BUILD)/checks/capture CAPTURE_DB=$(ECO_BUILD)/final/$(DESIGN).odb \
	  $(OPENROAD) -no_init -exit scripts/capture_report.tcl

# The frozen except list of signoff/gmap_eco.toml is committed, and sign-off reads it as committed. eco-frozen
# lists the clock network cells of the base and the ECO database and checks the ECO stage's change list against them
# and against the committed list: it fails on a change to a macro, a clock network cell or a register other than the
# one new register, and on a committed list other than the one that the change list calls for, and writes nothing.
# eco-frozen-write runs the same checks and then writes the list that the change list calls for into the
# configuration, to be read against the table's reason and committed by hand; no other target runs it.
ECO_FROZEN = $(ECO_BUILD)/frozen
define eco_frozen
	@mkdir -p $(ECO_FROZEN)
	@for side in base:$(BUILD) eco:$(ECO_BUILD); do \
	  CLOCK_CELLS_DB=$${side#*:}/final/$(DESIGN).odb CLOCK_CELLS_OUT=$(ECO_FROZEN)/$${side%%:*}_clock_cells.txt \
	    $(OPENROAD) -no_init -exit scripts/clock_cells.tcl > $(ECO_FROZEN)/$${side%%:*}_clock_cells.log 2>&1; \
	  status=$$?; grep "^clock_cells:" $(ECO_FROZEN)/$${side%%:*}_clock_cells.log; test $$status -eq 0 || exit 1; \
	done
	python3 scripts/eco_frozen.py $(1) $(ECO_BUILD)/final/eco_changes.txt $(ECO_FROZEN)/base_clock_cells.txt \
	  $(ECO_FROZEN)/eco_clock_cells.txt signoff/gmap_eco.toml
endef

.PHONY: eco-frozen eco-frozen-write
eco-frozen: $(ECO_BUILD)/final/$(DESIGN).odb
	$(call eco_frozen)
eco-frozen-write: $(ECO_BUILD)/final/$(DESIGN).odb
	$(call eco_frozen,--write)

# sign-off of the ECO revision, with its own checks run whatever sign-off finds. It fails when the frozen except list
# fails its check, and sign-off then judges the committed list all the same.
eco-signoff: $(ECO_BUILD)/final/$(DESIGN).gds
	@status=0; $(MAKE) eco-frozen || status=1; $(SIGNOFF) run -j $(THREADS) signoff/gmap_eco.toml 2>&1 | tee $(ECO_BUILD)/signoff.log || status=$$?; \
	  $(MAKE) eco-checks || status=1; exit $$status

# the same, then the release run, with the result in a status file for make signoff
.PHONY: eco-release
eco-release:
	@mkdir -p $(ECO_BUILD); status=0; $(MAKE) eco-signoff || status=1; \
	  if [ -f $(ECO_BUILD)/final/$(DESIGN).gds ]; then \
	    $(SIGNOFF) run -j $(THREADS) signoff/gmap_eco.toml --release 2>&1 | tee $(ECO_BUILD)/release.log || status=1; \
	  else status=1; fi; \
	  echo $$status > $(ECO_BUILD)/signoff.status

# Picture of the area that the ECO changes, with its added cells in yellow and its resized cells in cyan
ECO_IMAGE_AREA ?= 1160 660 1760 1060

.PHONY: eco-image
eco-image: $(ECO_BUILD)/final/$(DESIGN).odb
	@mkdir -p $(ECO_BUILD)/images
	@STAGE_DIR=$(ECO_BUILD)/images IMAGE_DB=$< IMAGE_PNG=$(ECO_BUILD)/images/area.png IMAGE_SIGNALS=0 IMAGE_WIDTH=1200 \
	  IMAGE_AREA="$(ECO_IMAGE_AREA)" $(OPENROAD) -no_init -exit scripts/layout_image.tcl > $(ECO_BUILD)/images/layout.log 2>&1
	python3 scripts/mark_cells.py $(ECO_BUILD)/images/area.png $(ECO_IMAGE_AREA) $(ECO_BUILD)/final/eco_changes.txt \
	  $(ECO_BUILD)/final/$(DESIGN).def $(ECO_BUILD)/images/eco.png

# The router retry of the ECO stage on a small routed block, in a few seconds
.PHONY: eco-route-retry
eco-route-retry:
	@mkdir -p $(ECO_BUILD)/route_retry
	@STAGE_DIR=$(ECO_BUILD)/route_retry $(OPENROAD) -no_init -exit tests/cases/eco_route_retry.tcl 2>&1 | \
	  tee $(ECO_BUILD)/route_retry/route_retry.log | grep --line-buffered "^route_retry\|^eco\|^Error\|ERROR"
