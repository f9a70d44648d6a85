# Clock tree, routing and hand-off views

KLAYOUT ?= klayout

cts_INPUTS   := $(FLOW_COMMON) flow/scan.tcl flow/cts.tcl $(wildcard constraints/*.sdc) $(BUILD)/place/$(DESIGN).odb
route_INPUTS := $(FLOW_COMMON) flow/route.tcl $(wildcard constraints/*.sdc) $(BUILD)/cts/$(DESIGN).odb
final_INPUTS := $(FLOW_COMMON) flow/final.tcl $(wildcard constraints/*.sdc) $(BUILD)/route/$(DESIGN).odb

# GDS sources: the kit's cell and SRAM layouts, and the LEFs that the DEF was written with
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAM_NAME    := sky130_sram_1kbyte_1rw1r_32x256_8
GDS_LEFS     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
                $(BUILD)/lib/$(SRAM_NAME).lef
GDS_FILES    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
                $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_NAME).gds

.PHONY: cts route final gds

cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).odb
gds: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/cts/inputs.sha256: $(BUILD)/place/$(DESIGN).odb
$(BUILD)/route/inputs.sha256: $(BUILD)/cts/$(DESIGN).odb
$(BUILD)/final/inputs.sha256: $(BUILD)/route/$(DESIGN).odb

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha256
	@echo "cts: openroad, log in $(@D)/cts.log"
	@STAGE_DIR=$(@D) $(OPENROAD) -no_init -exit flow/cts.tcl 2>&1 | tee $(@D)/cts.log | grep --line-buffered "^scan:\|^cts:\|^check:\|^Error\|ERROR"

# The first session routes globally and repairs, the second routes the repaired placement globally again and in
# detail, and the last repairs what the extracted parasitics of the routed database still show, as an ECO would.
$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha256
	@echo "route: openroad, logs in $(@D)/global.log, $(@D)/route.log and $(@D)/repair.log"
	@STAGE_DIR=$(@D) ROUTE_ROUND=global $(OPENROAD) -no_init -exit flow/route.tcl 2>&1 | tee $(@D)/global.log | grep --line-buffered "^route:\|^\[INFO GRT-0096\]\|^Error\|ERROR"
	@STAGE_DIR=$(@D) ROUTE_ROUND=main $(OPENROAD) -no_init -exit flow/route.tcl 2>&1 | tee $(@D)/route.log | grep --line-buffered "^route:\|^\[INFO GRT-0096\]\|^\[INFO DRT-0199\]\|^Error\|ERROR"
	@STAGE_DIR=$(@D) ROUTE_ROUND=repair $(OPENROAD) -no_init -exit flow/route.tcl 2>&1 | tee $(@D)/repair.log | grep --line-buffered "^route:\|^\[INFO DRT-0199\]\|^Error\|ERROR"

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha256
	@echo "final: openroad, log in $(@D)/final.log"
	@STAGE_DIR=$(@D) $(OPENROAD) -no_init -exit flow/final.tcl 2>&1 | tee $(@D)/final.log | grep --line-buffered "^final:\|^Error\|ERROR"

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb scripts/stream_gds.py
	@echo "gds: klayout, log in $(@D)/gds.log"
	@$(KLAYOUT) -b -r scripts/stream_gds.py -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd def=$(@D)/$(DESIGN).def \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_FILES)" -rd top=$(DESIGN) -rd out=$@ 2>&1 | tee $(@D)/gds.log | grep --line-buffered "^stream_gds:"

# Pictures for the run records: the routed layout with its signal metal, and the static IR drop of both rails
IMAGE_WIDTH ?= 1280
SIGNOFF_OUT ?= build/signoff/$(DESIGN)

.PHONY: images

images: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(BUILD)/images
	@STAGE_DIR=$(BUILD)/images IMAGE_DB=$< IMAGE_PNG=$(BUILD)/images/layout_$(IMAGE_WIDTH).png IMAGE_SIGNALS=1 \
	  IMAGE_WIDTH=$(IMAGE_WIDTH) $(OPENROAD) -no_init -exit scripts/layout_image.tcl > $(BUILD)/images/layout.log 2>&1
	python3 scripts/drop_map.py $(SIGNOFF_OUT)/ir $(BUILD)/images/drop.png
