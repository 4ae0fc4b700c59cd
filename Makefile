include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# KIT
# The kit's root goes to every recipe, since the test scripts read it from the environment.
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR  := $(FLOW_HOME)/platforms/sky130hd
KIT_LIB_DIR   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR      := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
LIB_SLOW      := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_TYPICAL   := $(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
LIB_FAST      := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
RC_RULES_DIR  := $(PDK_ROOT)/sky130A/libs.tech/openlane
TECH_LEF      := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF      := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_GDS      := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
KLAYOUT_TECH  := $(PLATFORM_DIR)/sky130hd.lyt
SIGNOFF_SDC_DIR := /opt/signoff

# SPEED GRADES
# Both grades build the same RTL with the same constraint files. The 80 MHz grade of release 1.0
# builds in build/ and is judged by signoff/LEVEL.toml. The 100 MHz grade (GRADE=100mhz) builds
# in build/100mhz/, is judged by signoff/LEVEL_100mhz.toml and adds the layout settings of
# flow/settings/LEVEL_100mhz.tcl to the level's own. The pixel period comes from the modes of the
# grade's sign-off configurations, which pass it to the constraints there, and every tool run of
# this Makefile gets it in the environment.
GRADE  ?= 80mhz
GRADES := 80mhz 100mhz
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is not one of $(GRADES))
endif
grade_suffix_80mhz  :=
grade_suffix_100mhz := _100mhz
GRADE_SUFFIX := $(grade_suffix_$(GRADE))
GRADE_CONFIGS := signoff/layer_engine$(GRADE_SUFFIX).toml signoff/brassica_car$(GRADE_SUFFIX).toml
GRADE_PERIOD_NS := $(shell python3 scripts/grade_period.py $(GRADE_CONFIGS))
ifeq ($(GRADE_PERIOD_NS),)
$(error no pixel period could be read from $(GRADE_CONFIGS))
endif
override export PIX_PERIOD_NS := $(GRADE_PERIOD_NS)

# RUN
# The thread count is fixed so that runs repeat exactly.
THREADS := 4
BUILD   := build$(if $(GRADE_SUFFIX),/$(GRADE))
# The layout's metal hole check runs this Python from the finish stage, so it is exported.
export PYTHON_EXE ?= python3
SIGNOFF_JOBS := 6

# VIEWS
# Each timing view is written in a session of its own, with its corner alone.
VIEW_CORNERS     := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
PIN_GDS_LAYERS   := 68 69 70 71   # met1 to met4
IMAGE_RESOLUTION := 0.5           # um per pixel
EQUIV_STAGE      ?= place
# release 1.1
# release 1.2, the last with free-running engine clocks
EQUIV_R12_COMMIT ?= 46b3cb0228d65113dbcc7bb8dcb4e0ee9cfd87d6

# LEVELS
LEVELS := layer_engine brassica_car

layer_engine_RTL := rtl/car_pkg.sv rtl/clock_gate.sv rtl/engine_entry.sv rtl/engine_group.sv \
                    rtl/engine_merge.sv rtl/layer_engine.sv
layer_engine_KEEP_MODULES := engine_group engine_merge
layer_engine_RESETS       := pix_rst_n
layer_engine_BLACK_BOXES  :=
layer_engine_MACRO_LEFS   :=
layer_engine_MACRO_LIBS   :=
layer_engine_MODES        := func shift capture
layer_engine_MACRO_GDS    :=
layer_engine_CLOCKS       := pix_clk
layer_engine_EQUIV_CONSTANTS := scan_en=0 test_mode=0   # scan held off
layer_engine_EQUIV_REMOVED   := scan_out                # driven only once the chains are stitched

# The top takes the hardened partition as a macro from the layer_engine finish and views stages,
# which are run before it (a changed view reruns the top's stages but never rebuilds the
# partition), and the SRAM from run-time copies of the kit's views (MACRO COPIES below). Collars,
# loaders and the west strip's units keep their hierarchy so that the floorplan finds their cells
# by name.
SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_COPY := $(BUILD)/macros/$(SRAM_NAME)

brassica_car_RTL := rtl/car_pkg.sv $(filter-out rtl/car_pkg.sv,$(wildcard rtl/*.sv))
brassica_car_KEEP_MODULES := mem_collar edge_loader ahb_slave reg_file host_bridge_pix tile_sequencer tile_pin_select bist_ctrl
brassica_car_RESETS       := pix_rst_n hresetn
brassica_car_BLACK_BOXES  := layer_engine
brassica_car_MACRO_LEFS   := $(SRAM_COPY).lef $(BUILD)/layer_engine/layer_engine.lef
brassica_car_MACRO_LIBS   := $(SRAM_COPY)_TT_1p8V_25C.lib $(BUILD)/layer_engine/layer_engine_ss_100C_1v60.lib
brassica_car_MACRO_GDS    := $(SRAM_DIR)/gds/$(SRAM_NAME).gds $(BUILD)/layer_engine/final.gds
brassica_car_MODES        := func bist shift capture
brassica_car_CLOCKS       := pix_clk hclk
brassica_car_EQUIV_CONSTANTS := scan_en=0 test_mode=0   # scan held off
brassica_car_EQUIV_REMOVED   := scan_out                # driven only once the chains are stitched
brassica_car_THREADS      := 8
brassica_car_IMAGE_RESOLUTION := 2.5   # um per pixel, for a picture of about 1,000 pixels

# The clock tree and the repairs load every corner, each with its own view of the partition. The
# SRAM has a typical view only, which serves every corner.
brassica_car_CORNER_MACRO_LIBS := \
    MACRO_LIB_SLOW="$(SRAM_COPY)_TT_1p8V_25C.lib $(BUILD)/layer_engine/layer_engine_ss_100C_1v60.lib" \
    MACRO_LIB_TYPICAL="$(SRAM_COPY)_TT_1p8V_25C.lib $(BUILD)/layer_engine/layer_engine_tt_025C_1v80.lib" \
    MACRO_LIB_FAST="$(SRAM_COPY)_TT_1p8V_25C.lib $(BUILD)/layer_engine/layer_engine_ff_n40C_1v95.lib"
brassica_car_CORNER_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/layer_engine/layer_engine_$(corner).lib)

# MACRO COPIES
# The kit's SRAM LEF states no antenna gate area, so the router's antenna repair would never see
# the gates behind its inputs. The copy gives each input 0.06 um2. The kit's Liberty limits the
# transition at the address and mask pins to 0.04 ns, which no cell meets and which stops the
# repair of slew, so the copy leaves those limits out. Sign-off holds these pins to the SDC's limit.
$(SRAM_COPY).lef: $(SRAM_DIR)/lef/$(SRAM_NAME).lef
	@mkdir -p $(@D)
	sed -E 's/^( *)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@.new
	@test $$(grep -c 'ANTENNAGATEAREA' $@.new) -eq $$(grep -c 'DIRECTION INPUT' $<) || { echo "antenna values missing in $@"; exit 1; }
	@mv $@.new $@

$(SRAM_COPY)_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -E '/^ *max_transition *: *0\.04 *;/d' $< > $@.new
	@! grep -q 'max_transition *: *0\.04' $@.new || { echo "pin slew limits left in $@"; exit 1; }
	@mv $@.new $@

# Every layout stage takes the layout tool's own commands (net layer ranges, routed repair and
# the wiring check) as procedures from a hook in tools/.
ROUTE_TOOL_HOOK := tools/route_hook.tcl

# STAGES
# Each layout stage starts from the database of the one before and runs flow/STAGE.tcl.
PNR_STAGES := floorplan place cts route balance finish
previous_floorplan := synth.v
previous_place     := floorplan.odb
previous_cts       := place.odb
previous_route     := cts.odb
previous_balance   := route.odb
previous_finish    := balance.odb
# The finish stage writes the level's final database.
output_floorplan := floorplan
output_place     := place
output_cts       := cts
output_route     := route
output_balance   := balance
output_finish    := final

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and settings and is rewritten only when they
# change, so a stage reruns on a change of content and never on a date alone.
define write_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new && printf '%s\n' $(3) >> $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_GRADE_SETTINGS := $(if $(GRADE_SUFFIX),flow/settings/$(1)$(GRADE_SUFFIX).tcl)
$(1)_ENV := LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$$(or $$($(1)_THREADS),$(THREADS)) \
            PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
            LIB_SLOW=$(LIB_SLOW) LIB_TYPICAL=$(LIB_TYPICAL) LIB_FAST=$(LIB_FAST) \
            RC_RULES_DIR=$(RC_RULES_DIR) GRADE_SETTINGS="$$($(1)_GRADE_SETTINGS)" ROUTE_TOOL_HOOK=$(ROUTE_TOOL_HOOK) \
            MACRO_LEFS="$$($(1)_MACRO_LEFS)" MACRO_LIBS="$$($(1)_MACRO_LIBS)" $$($(1)_CORNER_MACRO_LIBS)
# The checks and reports after placement read the layout but shape none of it, and the ECO stage
# starts from the final layout.
$(1)_FLOW_INPUTS = $$(filter-out flow/check_place.tcl flow/report_place.tcl flow/eco.tcl,$$(wildcard flow/*.tcl)) flow/metal_holes.py \
                   flow/settings/$(1).tcl $$($(1)_GRADE_SETTINGS) $$(wildcard flow/settings/pins/$(1)*.tcl) \
                   $(SIGNOFF_SDC_DIR)/sdc.tcl \
                   constraints/speed_grade.sdc $$(wildcard constraints/$(1).*.sdc) tools/tools.mk $(ROUTE_TOOL_HOOK) \
                   $$($(1)_MACRO_LEFS) $$($(1)_MACRO_LIBS) $$($(1)_CORNER_VIEWS)

# SYNTHESIS
$(BUILD)/$(1)/rtl.f: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $$($(1)_RTL) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# Synthesis reads the level's synthesis constraints where it has them, else its functional mode.
$(1)_SYNTH_SDC := $$(or $$(wildcard constraints/$(1).synth.sdc),constraints/$(1).func.sdc)

$(BUILD)/$(1)/synth.stamp: $(BUILD)/$(1)/rtl.f $$(filter $(BUILD)/%,$$($(1)_MACRO_LIBS)) FORCE
	$$(call write_stamp,$$@,$$($(1)_RTL) tools/synth.tcl constraints/speed_grade.sdc $$(wildcard constraints/$(1).*.sdc) \
	    $(SIGNOFF_SDC_DIR)/sdc.tcl $(LIB_SLOW) $(TECH_LEF) $(CELL_LEF) $$($(1)_MACRO_LIBS),$(THREADS) \
	    $$($(1)_KEEP_MODULES) $$($(1)_RESETS) $$($(1)_BLACK_BOXES) PIX_PERIOD_NS=$(PIX_PERIOD_NS))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	@mkdir -p $$(@D)/logs
	@echo "synthesis of $(1)"
	@$$($(1)_ENV) DESIGN_TOP=$(1) RTL_FILE_LIST=$(BUILD)/$(1)/rtl.f \
	    SYNTH_SDC=$$($(1)_SYNTH_SDC) SYNTH_NETLIST=$$@ SYNTH_REPORTS=$$(@D)/reports \
	    SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) RESET_PORTS="$$($(1)_RESETS)" \
	    KEEP_MODULES="$$($(1)_KEEP_MODULES)" BLACK_BOXES="$$($(1)_BLACK_BOXES)" \
	    $(SYNTH_CMD) > $$(@D)/logs/synth.log 2>&1 || { tail -20 $$(@D)/logs/synth.log; exit 1; }

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
endef

define stage_rules
$(BUILD)/$(1)/$(2).stamp: $(BUILD)/$(1)/$$(previous_$(2)) $$(filter $(BUILD)/macros/%,$$($(1)_FLOW_INPUTS)) FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)/$$(previous_$(2)) $$($(1)_FLOW_INPUTS),$$(or $$($(1)_THREADS),$(THREADS)) \
	    PIX_PERIOD_NS=$(PIX_PERIOD_NS))

$(BUILD)/$(1)/$$(output_$(2)).odb: $(BUILD)/$(1)/$(2).stamp
	@test -f flow/$(2).tcl || { echo "flow/$(2).tcl is not written yet"; exit 1; }
	@test -f flow/settings/$(1).tcl || { echo "flow/settings/$(1).tcl is not written yet"; exit 1; }
	@test -z "$$($(1)_GRADE_SETTINGS)" -o -f "$$($(1)_GRADE_SETTINGS)" || { echo "$$($(1)_GRADE_SETTINGS) is not written yet"; exit 1; }
	@mkdir -p $$(@D)/logs
	@echo "$(2) of $(1)"
	@$$($(1)_ENV) $(PNR_CMD) flow/$(2).tcl > $$(@D)/logs/$(2).log 2>&1 \
	    || { tail -20 $$(@D)/logs/$(2).log; exit 1; }

.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/$$(output_$(2)).odb
endef

# CHECKS AFTER PLACEMENT
# The constraint check runs once for every mode. The floorplan check holds the placed design to
# the level's settings.
define check_rules
.PHONY: check-place-$(1) check-floorplan-$(1) report-place-$(1)
check-place-$(1): $(BUILD)/$(1)/place.odb
	@mkdir -p $(BUILD)/$(1)/logs
	@for mode in $$($(1)_MODES); do \
	    echo "constraint check of $(1) in $$$$mode"; \
	    $$($(1)_ENV) MODE=$$$$mode $(PNR_CMD) flow/check_place.tcl \
	        > $(BUILD)/$(1)/logs/check_place.$$$$mode.log 2>&1 \
	        || { tail -30 $(BUILD)/$(1)/logs/check_place.$$$$mode.log; exit 1; }; \
	    grep '^check_place:' $(BUILD)/$(1)/logs/check_place.$$$$mode.log; \
	done

check-floorplan-$(1): $(BUILD)/$(1)/place.odb
	@mkdir -p $(BUILD)/$(1)/logs
	@$$($(1)_ENV) STAGE=place SETTINGS_OVERRIDE=$(SETTINGS_OVERRIDE) $(PNR_CMD) scripts/check_floorplan.tcl \
	    > $(BUILD)/$(1)/logs/check_floorplan.log 2>&1; status=$$$$?; \
	    grep '^check_floorplan:\|rror' $(BUILD)/$(1)/logs/check_floorplan.log; exit $$$$status

report-place-$(1): $(BUILD)/$(1)/place.odb
	@mkdir -p $(BUILD)/$(1)/reports
	@for mode in $$($(1)_MODES); do \
	    echo "placement report of $(1) in $$$$mode"; \
	    $$($(1)_ENV) MODE=$$$$mode $(PNR_CMD) flow/report_place.tcl \
	        > $(BUILD)/$(1)/reports/place.$$$$mode.txt 2>&1 \
	        || { tail -30 $(BUILD)/$(1)/reports/place.$$$$mode.txt; exit 1; }; \
	    grep '^report_place:' $(BUILD)/$(1)/reports/place.$$$$mode.txt; \
	done
endef

# HAND-OFF
# Abstract, timing views, stream and picture of a finished level.
define handoff_rules
$(BUILD)/$(1)/views.stamp: $(BUILD)/$(1)/final.odb FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)/final.odb flow/views.tcl flow/common.tcl flow/settings/$(1).tcl \
	    $$($(1)_GRADE_SETTINGS) constraints/speed_grade.sdc $$(wildcard constraints/$(1).*.sdc) \
	    $(LIB_SLOW) $(LIB_TYPICAL) $(LIB_FAST),$(THREADS) PIX_PERIOD_NS=$(PIX_PERIOD_NS))

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/views.stamp
	@echo "abstract of $(1)"
	@$$($(1)_ENV) VIEW=abstract $(PNR_CMD) flow/views.tcl > $(BUILD)/$(1)/logs/views.abstract.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/views.abstract.log; exit 1; }
	@test -s $$@ || { echo "no abstract written, see $(BUILD)/$(1)/logs/views.abstract.log"; exit 1; }

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/views.stamp
	@echo "timing view of $(1) at $$*"
	@$$($(1)_ENV) VIEW=$$* $(PNR_CMD) flow/views.tcl > $(BUILD)/$(1)/logs/views.$$*.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/views.$$*.log; exit 1; }
	@test -s $$@ || { echo "no timing view written, see $(BUILD)/$(1)/logs/views.$$*.log"; exit 1; }

$(BUILD)/$(1)/gds.stamp: $(BUILD)/$(1)/final.odb FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)/final.def scripts/def_to_gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEF) \
	    $(CELL_GDS) $$($(1)_MACRO_LEFS) $$($(1)_MACRO_GDS),$(PIN_GDS_LAYERS))

# The stream is merged by KLayout from the DEF, never from the layout tool's database.
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.stamp
	@echo "stream of $(1)"
	@$(PYTHON_EXE) scripts/def_to_gds.py --tech $(KLAYOUT_TECH) --top $(1) --output $$@ \
	    $$(foreach lef,$(TECH_LEF) $(CELL_LEF) $$($(1)_MACRO_LEFS),--lef $$(lef)) \
	    $$(foreach gds,$(CELL_GDS) $$($(1)_MACRO_GDS),--cells $$(gds)) \
	    --pin-layers "$(PIN_GDS_LAYERS)" $(BUILD)/$(1)/final.def > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	    || { grep -v '^Warning' $(BUILD)/$(1)/logs/gds.log | tail -20; exit 1; }

$(BUILD)/$(1)/reports/$(1).png: $(BUILD)/$(1)/gds.stamp
	@mkdir -p $$(@D)
	@QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) LAYOUT_DEF=$(BUILD)/$(1)/final.def \
	    MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	    LAYOUT_IMAGE=$$@ IMAGE_RESOLUTION=$$(or $$($(1)_IMAGE_RESOLUTION),$(IMAGE_RESOLUTION)) openroad -no_init -exit scripts/layout_image.tcl \
	    > $(BUILD)/$(1)/logs/image.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/image.log; exit 1; }
	@test -s $$@ || { echo "no picture written, see $(BUILD)/$(1)/logs/image.log"; exit 1; }

# The clock nets alone, on the same scale.
$(BUILD)/$(1)/reports/$(1)_clock.png: $(BUILD)/$(1)/gds.stamp scripts/layout_image.tcl
	@mkdir -p $$(@D)
	@QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) LAYOUT_DEF=$(BUILD)/$(1)/final.def \
	    MACRO_LEFS="$$($(1)_MACRO_LEFS)" IMAGE_VIEW=clock \
	    LAYOUT_IMAGE=$$@ IMAGE_RESOLUTION=$$(or $$($(1)_IMAGE_RESOLUTION),$(IMAGE_RESOLUTION)) openroad -no_init -exit scripts/layout_image.tcl \
	    > $(BUILD)/$(1)/logs/image_clock.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/image_clock.log; exit 1; }
	@test -s $$@ || { echo "no picture written, see $(BUILD)/$(1)/logs/image_clock.log"; exit 1; }

.PHONY: views-$(1) gds-$(1) image-$(1) clock-image-$(1) signoff-$(1)
views-$(1): $(BUILD)/$(1)/$(1).lef $$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/$(1)_$$(corner).lib)
gds-$(1): $(BUILD)/$(1)/final.gds
image-$(1): $(BUILD)/$(1)/reports/$(1).png
clock-image-$(1): $(BUILD)/$(1)/reports/$(1)_clock.png

signoff-$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/synth.v
	signoff run signoff/$(1)$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(1)

# EQUIVALENCE
# The netlist of EQUIV_STAGE against the RTL, with the scan inputs held and the scan outputs
# taken off both sides. The log is kept only when the proof passes.
$(BUILD)/$(1)/equiv_$(EQUIV_STAGE).stamp: $(BUILD)/$(1)/$(EQUIV_STAGE).odb FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)/$(EQUIV_STAGE).v $$($(1)_RTL) $(LIB_SLOW) $$($(1)_MACRO_LIBS) tools/equiv.py tools/tools.mk,\
	    $$($(1)_CLOCKS) $$($(1)_EQUIV_CONSTANTS) $$($(1)_EQUIV_REMOVED) $(EQUIV_R12_COMMIT))

$(BUILD)/$(1)/equiv_$(EQUIV_STAGE).log: $(BUILD)/$(1)/equiv_$(EQUIV_STAGE).stamp $(BUILD)/$(1)/rtl.f
	@echo "equivalence of the $(EQUIV_STAGE) netlist of $(1)"
	@$(EQUIV_RUN) --top $(1) --rtl-list $(BUILD)/$(1)/rtl.f --netlist $(BUILD)/$(1)/$(EQUIV_STAGE).v \
	    --lib $(LIB_SLOW) $$(foreach lib,$$($(1)_MACRO_LIBS),--macro-lib $$(lib)) --work $(BUILD)/$(1)/equiv_$(EQUIV_STAGE) \
	    $$(foreach clock,$$($(1)_CLOCKS),--clock $$(clock)) \
	    $$(foreach constant,$$($(1)_EQUIV_CONSTANTS),--const $$(constant)) \
	    $$(foreach port,$$($(1)_EQUIV_REMOVED),--remove-port $$(port)) > $$@ 2>&1 \
	    || { tail -5 $$@; exit 1; }
	@tail -1 $$@

.PHONY: equiv-$(1)
equiv-$(1): $(BUILD)/$(1)/equiv_$(EQUIV_STAGE).log

endef

# GATED PARTITION AGAINST RELEASE 1.2
# The partition's netlist of EQUIV_STAGE against the RTL of release 1.2 (EQUIV_R12_COMMIT), where
# the entries and fill banks load by enables on the free-running clock. Each clock gate of the
# netlist is read as the enable of the flip-flops behind it and registers stay paired one to one,
# so a pass holds every register to its release 1.2 value in every cycle, with scan off. The
# partition's files are the same in release 1.1.
layer_engine_R12_DIR  := $(BUILD)/layer_engine/rtl_r12
layer_engine_R12_ARGS := --top layer_engine --lib $(LIB_SLOW) --gates-as-enables \
    $(foreach clock,$(layer_engine_CLOCKS),--clock $(clock)) \
    $(foreach constant,$(layer_engine_EQUIV_CONSTANTS),--const $(constant)) \
    $(foreach port,$(layer_engine_EQUIV_REMOVED),--remove-port $(port))

$(layer_engine_R12_DIR)/rtl.f: $(BUILD)/layer_engine/equiv_$(EQUIV_STAGE).stamp
	@rm -rf $(@D) && mkdir -p $(@D)
	@git archive $(EQUIV_R12_COMMIT) rtl | tar -x -C $(@D)
	@cd $(@D) && for file in $(layer_engine_RTL); do echo $$PWD/$$file; done > rtl.f

$(BUILD)/layer_engine/equiv_r12_$(EQUIV_STAGE).log: $(layer_engine_R12_DIR)/rtl.f
	@echo "equivalence of the $(EQUIV_STAGE) netlist of layer_engine to the RTL of $(EQUIV_R12_COMMIT)"
	@$(EQUIV_RUN) $(layer_engine_R12_ARGS) --rtl-list $< --netlist $(BUILD)/layer_engine/$(EQUIV_STAGE).v \
	    --work $(BUILD)/layer_engine/equiv_r12_$(EQUIV_STAGE) > $@ 2>&1 || { tail -5 $@; exit 1; }
	@tail -1 $@

.PHONY: equiv-r12-layer_engine
equiv-r12-layer_engine: $(BUILD)/layer_engine/equiv_r12_$(EQUIV_STAGE).log

# The same proof must fail on a release 1.2 reference whose entries count remaining_q down by two
# on a step. Only "NOT equivalent" (exit 1) passes this case.
R12_FAULT_DIR := $(BUILD)/layer_engine/rtl_r12_fault

.PHONY: equiv-r12-fail-case
equiv-r12-fail-case: $(BUILD)/layer_engine/equiv_r12_$(EQUIV_STAGE).log
	@echo "equivalence to a faulty copy of the RTL of $(EQUIV_R12_COMMIT)"
	@rm -rf $(R12_FAULT_DIR) && cp -r $(layer_engine_R12_DIR) $(R12_FAULT_DIR)
	@sed -i "s/remaining_q <= remaining_q - 9'd1;/remaining_q <= remaining_q - 9'd2;/" $(R12_FAULT_DIR)/rtl/engine_entry.sv
	@grep -q "remaining_q - 9'd2" $(R12_FAULT_DIR)/rtl/engine_entry.sv \
	    || { echo "equiv-r12-fail-case: the fault could not be planted"; exit 1; }
	@sed 's#/rtl_r12/#/rtl_r12_fault/#' $(layer_engine_R12_DIR)/rtl.f > $(R12_FAULT_DIR)/rtl.f
	@$(EQUIV_RUN) $(layer_engine_R12_ARGS) --rtl-list $(R12_FAULT_DIR)/rtl.f \
	    --netlist $(BUILD)/layer_engine/$(EQUIV_STAGE).v --work $(BUILD)/layer_engine/equiv_r12_fault \
	    > $(BUILD)/layer_engine/equiv_r12_fault.log 2>&1; \
	    status=$$?; tail -1 $(BUILD)/layer_engine/equiv_r12_fault.log; \
	    if [ $$status -eq 1 ]; then echo "equiv-r12-fail-case: the faulty reference was found different, as it must be"; \
	    else echo "equiv-r12-fail-case: FAILED, exit $$status where 1 (NOT equivalent) was due"; exit 1; fi

# It must also fail on a netlist whose entry gates open on a step alone, so that an insert is lost.
# The netlist is synthesized from a patched copy of the RTL with the partition's own settings.
GATE_FAULT_DIR := $(BUILD)/layer_engine/gate_fault

.PHONY: equiv-r12-gate-fail-case
equiv-r12-gate-fail-case: $(BUILD)/layer_engine/equiv_r12_$(EQUIV_STAGE).log
	@echo "equivalence of a netlist with the insert term off the entry gates to the RTL of $(EQUIV_R12_COMMIT)"
	@rm -rf $(GATE_FAULT_DIR) && mkdir -p $(GATE_FAULT_DIR)/logs && cp -r rtl $(GATE_FAULT_DIR)/rtl
	@sed -i 's/assign entry_load = step || insert;/assign entry_load = step;/' $(GATE_FAULT_DIR)/rtl/engine_entry.sv
	@grep -q 'assign entry_load = step;' $(GATE_FAULT_DIR)/rtl/engine_entry.sv \
	    || { echo "equiv-r12-gate-fail-case: the fault could not be planted"; exit 1; }
	@for file in $(layer_engine_RTL); do echo $(GATE_FAULT_DIR)/$$file; done > $(GATE_FAULT_DIR)/rtl.f
	@$(layer_engine_ENV) DESIGN_TOP=layer_engine RTL_FILE_LIST=$(GATE_FAULT_DIR)/rtl.f \
	    SYNTH_SDC=$(layer_engine_SYNTH_SDC) SYNTH_NETLIST=$(GATE_FAULT_DIR)/synth.v SYNTH_REPORTS=$(GATE_FAULT_DIR)/reports \
	    SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) RESET_PORTS="$(layer_engine_RESETS)" \
	    KEEP_MODULES="$(layer_engine_KEEP_MODULES)" BLACK_BOXES="$(layer_engine_BLACK_BOXES)" \
	    $(SYNTH_CMD) > $(GATE_FAULT_DIR)/logs/synth.log 2>&1 || { tail -20 $(GATE_FAULT_DIR)/logs/synth.log; exit 1; }
	@$(EQUIV_RUN) $(layer_engine_R12_ARGS) --rtl-list $(layer_engine_R12_DIR)/rtl.f \
	    --netlist $(GATE_FAULT_DIR)/synth.v --work $(BUILD)/layer_engine/equiv_r12_gate_fault \
	    > $(BUILD)/layer_engine/equiv_r12_gate_fault.log 2>&1; \
	    status=$$?; tail -1 $(BUILD)/layer_engine/equiv_r12_gate_fault.log; \
	    if [ $$status -eq 1 ]; then echo "equiv-r12-gate-fail-case: the faulty netlist was found different, as it must be"; \
	    else echo "equiv-r12-gate-fail-case: FAILED, exit $$status where 1 (NOT equivalent) was due"; exit 1; fi

# ECO
# The ECO stage takes a level's final layout through repair, incremental routing and fill, and
# writes eco.odb, eco.def and eco.v beside it. Where the level's sign-off run read that same
# final.def, its parasitics give the starting timing. Both levels close without the stage, so
# nothing else depends on it.
ECO_TOOL_HOOK := tools/eco_hook.tcl

define eco_rules
$(BUILD)/$(1)/eco.stamp: $(BUILD)/$(1)/final.odb $$(filter $(BUILD)/macros/%,$$($(1)_FLOW_INPUTS)) FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)/final.odb flow/eco.tcl $(ECO_TOOL_HOOK) $$($(1)_FLOW_INPUTS) \
	    $$(wildcard $(BUILD)/signoff/$(1)/report.json $(BUILD)/signoff/$(1)/parasitics/*.spef),$$(or $$($(1)_THREADS),$(THREADS)))

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.stamp
	@mkdir -p $$(@D)/logs
	@echo "eco of $(1)"
	@$$($(1)_ENV) SIGNOFF_DIR=$(BUILD)/signoff/$(1) ECO_TOOL_HOOK=$(ECO_TOOL_HOOK) $(PNR_CMD) flow/eco.tcl \
	    > $$(@D)/logs/eco.log 2>&1 || { tail -20 $$(@D)/logs/eco.log; exit 1; }
	@grep '^eco: ' $$(@D)/logs/eco.log

$(BUILD)/$(1)/eco_gds.stamp: $(BUILD)/$(1)/eco.odb FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)/eco.def scripts/def_to_gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEF) \
	    $(CELL_GDS) $$($(1)_MACRO_LEFS) $$($(1)_MACRO_GDS),$(PIN_GDS_LAYERS))

$(BUILD)/$(1)/eco.gds: $(BUILD)/$(1)/eco_gds.stamp
	@echo "stream of the ECO layout of $(1)"
	@$(PYTHON_EXE) scripts/def_to_gds.py --tech $(KLAYOUT_TECH) --top $(1) --output $$@ \
	    $$(foreach lef,$(TECH_LEF) $(CELL_LEF) $$($(1)_MACRO_LEFS),--lef $$(lef)) \
	    $$(foreach gds,$(CELL_GDS) $$($(1)_MACRO_GDS),--cells $$(gds)) \
	    --pin-layers "$(PIN_GDS_LAYERS)" $(BUILD)/$(1)/eco.def > $(BUILD)/$(1)/logs/gds_eco.log 2>&1 \
	    || { grep -v '^Warning' $(BUILD)/$(1)/logs/gds_eco.log | tail -20; exit 1; }

.PHONY: eco-$(1) gds-eco-$(1)
eco-$(1): $(BUILD)/$(1)/eco.odb
gds-eco-$(1): $(BUILD)/$(1)/eco.gds
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(PNR_STAGES),$(eval $(call stage_rules,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))

# CI
# The flow of the partition through global placement, then its constraint and floorplan checks.
.PHONY: ci-flow check-floorplan-fail-case
ci-flow: check-place-layer_engine check-floorplan-layer_engine check-floorplan-fail-case

# The floorplan check must fail on settings that put the pins on the wrong sides.
check-floorplan-fail-case: check-floorplan-layer_engine
	@if $(MAKE) --no-print-directory check-floorplan-layer_engine \
	        SETTINGS_OVERRIDE=tests/cases/layer_engine_wrong_sides.tcl > $(BUILD)/layer_engine/logs/check_floorplan_fail_case.log 2>&1; then \
	    echo "check_floorplan: the wrong-sides case passed, so the check is blind"; exit 1; \
	else \
	    echo "check_floorplan: the wrong-sides case fails as it must"; \
	fi

.PHONY: tool-versions clean-layer_engine clean-brassica_car
tool-versions:
	@$(TOOL_VERSIONS)

clean-%:
	rm -rf $(BUILD)/$*

# BENCHES
.PHONY: bench-layer_engine
bench-layer_engine:
	@SIM_CMD="$(SIM_CMD)" bash tests/run_engine_bench.sh

.PHONY: bench-brassica_car
bench-brassica_car:
	@SIM_CMD="$(SIM_CMD)" bash tests/run_top_bench.sh

# The top bench on the final netlists of both levels, in the event-driven simulator.
.PHONY: bench-brassica_car-netlist
bench-brassica_car-netlist:
	@NETLISTS="$(CURDIR)/$(BUILD)/brassica_car/final.v $(CURDIR)/$(BUILD)/layer_engine/final.v" \
	    PERIODS=$(PIX_PERIOD_NS) TOP_BENCH_OUT=$(CURDIR)/$(BUILD)/top_tb_netlist \
	    SIM_CMD="$(SIM_CMD)" bash tests/run_top_bench.sh

# Faults planted in copies of the RTL and of the bench that the top bench must catch.
.PHONY: bench-brassica_car-cases
bench-brassica_car-cases:
	@bash tests/run_top_bench_cases.sh

# The collar's SRAM clock gates: the proof of the closing edges and the directed collar test in
# both simulators at both pixel periods, on the collar and on a copy whose gates follow the chip
# select alone, which must fail them.
.PHONY: test-collar
test-collar:
	@SIM_CMD="$(SIM_CMD)" bash tests/run_collar_test.sh

# Directed tests of the host side at the top's ports (a second COMMIT while a bank is pending, a
# window write just before hresetn, BIST results through pix_rst_n) in both simulators at both
# pixel periods, on the RTL and on three copies that each put back one cause, which must fail.
.PHONY: test-host-cases
test-host-cases:
	@SIM_CMD="$(SIM_CMD)" bash tests/run_host_cases.sh

# The proof that the BIST controller's copies of its active flag stay equal, on the RTL and on a
# copy whose last collar's flag is not cleared, which must fail it.
.PHONY: test-bist-copies
test-bist-copies:
	@bash tests/run_bist_copies.sh

# Both benches at the pixel periods from 10.0 to 12.5 ns, with hclk at 20 ns. The workload run at
# 10.0 ns in Verilator runs in CI, so that a stimulus timed for one pixel period is seen there.
BENCH_PERIODS := 10.0 11.25 12.5

.PHONY: bench-periods bench-brassica_car-workload-10ns
bench-periods:
	@PERIODS="$(BENCH_PERIODS)" SIM_CMD="$(SIM_CMD)" bash tests/run_engine_bench.sh
	@PERIODS="$(BENCH_PERIODS)" SIM_CMD="$(SIM_CMD)" bash tests/run_top_bench.sh

bench-brassica_car-workload-10ns:
	@PERIODS=10.0 RUNS=workload SIMULATORS=verilator TOP_BENCH_OUT=$(CURDIR)/$(BUILD)/top_tb_workload_10ns \
	    SIM_CMD="$(SIM_CMD)" bash tests/run_top_bench.sh

# CONTINUOUS INTEGRATION
# Sign-off's function checks, the partition's flow through global placement with its checks and
# equivalence, the early constraint runs of both levels, both simulators on both benches, the
# faults that the top bench must catch, the top's workload at 10.0 ns, the collar test, the host
# case tests, the proof of the BIST flag's copies, the own checks' bad inputs, and the scan capture check of the partition with its bad
# netlist. A failing step stops the run.
CI_JOBS := 8

.PHONY: ci ci-function ci-early
ci: ci-function ci-flow equiv-layer_engine equiv-r12-layer_engine equiv-r12-fail-case equiv-r12-gate-fail-case ci-early bench-layer_engine bench-brassica_car bench-brassica_car-cases \
    bench-brassica_car-workload-10ns test-collar test-host-cases test-bist-copies own-check-fail-cases own-check-capture-partition test-power-timer
	@echo "ci: every step finished without an error: $^"

ci-function:
	signoff run signoff/layer_engine.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
	    --out $(BUILD)/signoff/ci-layer_engine
	signoff run signoff/brassica_car.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
	    --out $(BUILD)/signoff/ci-brassica_car

# The early runs cover both levels of both grades.
ci-early:
	$(MAKE) --no-print-directory GRADE=80mhz ci-early-grade
	$(MAKE) --no-print-directory GRADE=100mhz ci-early-grade

.PHONY: ci-early-grade
ci-early-grade: check-place-layer_engine views-layer_engine synth-brassica_car
	signoff run signoff/layer_engine$(GRADE_SUFFIX).toml --early $(BUILD)/layer_engine/place.def -j $(CI_JOBS) \
	    --out $(BUILD)/signoff/early-layer_engine
	signoff run signoff/brassica_car$(GRADE_SUFFIX).toml --early $(BUILD)/brassica_car/synth.v -j $(CI_JOBS) \
	    --out $(BUILD)/signoff/early-brassica_car

# SIGN-OFF
# Every level of both grades from the committed files to GDS, the sign-off command on each, and
# the project's own checks. A miss of any of them stops the run. signoff-grade runs one grade. The
# collar test and the host case tests run once, at both pixel periods, before the grades, and so
# does the proof of the BIST flag's copies.
.PHONY: signoff signoff-grade
signoff:
	$(MAKE) test-collar
	$(MAKE) test-host-cases
	$(MAKE) test-bist-copies
	$(MAKE) GRADE=80mhz signoff-grade
	$(MAKE) GRADE=100mhz signoff-grade

signoff-grade:
	$(MAKE) finish-layer_engine views-layer_engine gds-layer_engine
	$(MAKE) signoff-layer_engine
	$(MAKE) finish-brassica_car gds-brassica_car
	$(MAKE) signoff-brassica_car
	$(MAKE) equiv-brassica_car equiv-layer_engine equiv-r12-layer_engine equiv-r12-fail-case equiv-r12-gate-fail-case
	$(MAKE) check-floorplan-layer_engine check-floorplan-brassica_car
	$(MAKE) own-check-spares-layer_engine own-check-spares-brassica_car
	$(MAKE) own-check-scan-layer_engine own-check-scan-brassica_car
	$(MAKE) own-check-capture
	$(MAKE) own-check-reset-layer_engine own-check-reset-brassica_car
	$(MAKE) own-check-clocks-layer_engine own-check-clocks-brassica_car
	$(MAKE) own-check-sram-pins own-check-flat
	$(MAKE) own-check-protocol-brassica_car own-check-protocol-fail-case
	$(MAKE) bench-brassica_car-netlist
	$(MAKE) clock-figures own-power-split own-report-path-classes

# DOCUMENT PICTURES
# The layout pictures in doc/images are these rules' output, scaled down for the README.
.PHONY: doc-images
# The 80 MHz grade gives the partition and top pictures, and the 100 MHz grade a top picture of its own.
doc-images: image-layer_engine clock-image-layer_engine image-brassica_car clock-image-brassica_car
	$(MAKE) --no-print-directory GRADE=100mhz image-brassica_car clock-image-brassica_car
	convert $(BUILD)/layer_engine/reports/layer_engine.png -resize 600x doc/images/layer_engine.png
	convert $(BUILD)/layer_engine/reports/layer_engine_clock.png -resize 600x doc/images/layer_engine_clock.png
	convert $(BUILD)/brassica_car/reports/brassica_car.png -resize 450x doc/images/brassica_car.png
	convert build/100mhz/brassica_car/reports/brassica_car.png -resize 450x doc/images/brassica_car_100mhz.png
	convert $(BUILD)/brassica_car/reports/brassica_car_clock.png -resize 700x doc/images/brassica_car_clock.png
	convert build/100mhz/brassica_car/reports/brassica_car_clock.png -resize 700x doc/images/brassica_car_100mhz_clock.png

include scripts/own_checks.mk
include scripts/clock_figures.mk
include scripts/power_split.mk
include scripts/extraction.mk
include scripts/protocol_checks.mk
include scripts/handoff.mk
