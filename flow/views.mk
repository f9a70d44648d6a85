# Hand-off views of the base and ECO revisions

# SPEF corners of the final stage, each with the kit corner that names its views
VIEW_CORNERS      := slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95
VIEW_CORNER_NAMES := $(foreach pair,$(VIEW_CORNERS),$(lastword $(subst :, ,$(pair))))
VIEW_MODEL_MODE   := func
PIN_ORDER         := constraints/$(DESIGN)_pins.csv

# modes of a sign-off configuration, as name=file,file
view_modes = $(shell python3 -c 'import sys, tomllib; print(" ".join(m["name"] + "=" + ",".join(m["sdc"]) for m in tomllib.load(open(sys.argv[1], "rb")).get("mode", [])))' $(1))

view_sources = flow/config.tcl flow/views.tcl $(PIN_ORDER) $(wildcard constraints/*.sdc) $(2) \
               $(addprefix $(1)/$(DESIGN),.odb .gds _slow.spef _typical.spef _fast.spef)
views_INPUTS := $(call view_sources,$(BUILD)/final,signoff/$(DESIGN).toml)
eco_views_INPUTS := $(call view_sources,$(ECO_BUILD)/final,signoff/$(DESIGN)_eco.toml)

.PHONY: views eco-views views-check eco-views-check

# The views read a final folder as it stands and never build one, so that they can be written from a copy.
views: $(BUILD)/views/manifest.sha256
eco-views: $(ECO_BUILD)/views/manifest.sha256
views-check:
	$(call check_views,$(BUILD)/views,signoff/$(DESIGN).toml)
eco-views-check:
	$(call check_views,$(ECO_BUILD)/views,signoff/$(DESIGN)_eco.toml)

$(ECO_BUILD)/views/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(eco_views_INPUTS) | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "eco-views: inputs changed"; fi

$(BUILD)/views/manifest.sha256: $(BUILD)/views/inputs.sha256
	$(call write_views,$(BUILD)/final,$(@D),signoff/$(DESIGN).toml)

$(ECO_BUILD)/views/manifest.sha256: $(ECO_BUILD)/views/inputs.sha256
	$(call write_views,$(ECO_BUILD)/final,$(@D),signoff/$(DESIGN)_eco.toml)

# Write the views from final folder $(1) into $(2), with the modes of sign-off configuration $(3). The Liberty models
# come from the SDC that the views hold, each corner in a session of its own.
define write_views
	@echo "views: $(1) into $(2), log in $(2)/views.log"
	@rm -rf $(2)/work $(2)/$(DESIGN)* $(2)/views.log
	@cp $(1)/$(DESIGN).gds $(PIN_ORDER) $(2)/
	@for pair in $(VIEW_CORNERS); do cp $(1)/$(DESIGN)_$${pair%%:*}.spef $(2)/$(DESIGN)_$${pair#*:}.spef || exit 1; done
	@VIEW_STEP=abstract VIEW_SOURCE=$(1) VIEW_DIR=$(2) $(OPENROAD) -no_init -exit flow/views.tcl 2>&1 | tee -a $(2)/views.log | grep --line-buffered "^views:\|^Error\|ERROR"
	@modes="$(call view_modes,$(3))"; test -n "$$modes" || { echo "views: no mode in $(3)"; exit 1; }; \
	for mode in $$modes; do \
	  VIEW_STEP=constraints VIEW_MODE=$${mode%%=*} VIEW_SDC=$${mode#*=} VIEW_CORNERS="$(VIEW_CORNER_NAMES)" VIEW_SOURCE=$(1) VIEW_DIR=$(2) \
	    $(OPENROAD) -no_init -exit flow/views.tcl 2>&1 | tee -a $(2)/views.log | grep --line-buffered "^views:\|^Error\|ERROR" || exit 1; \
	done
	@for corner in $(VIEW_CORNER_NAMES); do \
	  VIEW_STEP=model VIEW_MODE=$(VIEW_MODEL_MODE) VIEW_CORNER=$$corner VIEW_SOURCE=$(1) VIEW_DIR=$(2) \
	    $(OPENROAD) -no_init -exit flow/views.tcl 2>&1 | tee -a $(2)/views.log | grep --line-buffered "^views:\|^Error\|ERROR" || exit 1; \
	done
	@cd $(2) && sha256sum $(DESIGN)* > manifest.sha256
	@echo "views: $$(wc -l < $(2)/manifest.sha256) files in $(2), listed in manifest.sha256"
endef

# Read back the views in $(1): OpenROAD reads the abstract, the models, the netlists with their SPEF and the SDC of
# each mode of $(2), and KLayout reads the GDS. Every part runs, and the target fails if one of them does.
define check_views
	@test -d $(1) || { echo "views-check: FAIL (no folder $(1))"; exit 1; }
	@echo "views-check: $(1), log in $(1)/check.log"
	@status=0; : > $(1)/check.log; \
	for check in abstract liberty power; do \
	  VIEW_CHECK=$$check VIEW_DIR=$(1) VIEW_CORNERS="$(VIEW_CORNER_NAMES)" $(OPENROAD) -no_init -exit scripts/check_views.tcl 2>&1 \
	    | tee -a $(1)/check.log | grep --line-buffered "^views-check:\|^Error" || status=1; \
	done; \
	modes="$(call view_modes,$(2))"; test -n "$$modes" || { echo "views-check: no mode in $(2)"; status=1; }; \
	for mode in $$modes; do \
	  VIEW_CHECK=timing VIEW_MODE=$${mode%%=*} VIEW_DIR=$(1) VIEW_CORNERS="$(VIEW_CORNER_NAMES)" $(OPENROAD) -no_init -exit scripts/check_views.tcl 2>&1 \
	    | tee -a $(1)/check.log | grep --line-buffered "^views-check:\|^Error" || status=1; \
	done; \
	$(KLAYOUT) -b -r scripts/check_gds.py -rd gds=$(1)/$(DESIGN).gds -rd top=$(DESIGN) -rd lef=$(1)/$(DESIGN).lef 2>&1 \
	  | tee -a $(1)/check.log | grep --line-buffered "^check_gds:" || status=1; \
	if [ $$status -eq 0 ]; then echo "views-check: PASS"; else echo "views-check: FAIL"; fi; exit $$status
endef
