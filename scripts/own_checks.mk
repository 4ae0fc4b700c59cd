# SETTINGS
# The rules use the Makefile's kit paths, LEVELS, the levels' RTL and MODES, and the commands
# of tools/tools.mk, so this file is included after them.

OWN_DIR       := $(BUILD)/own_checks
OWN_PYTHON    ?= python3
OWN_VERILATOR ?= verilator
CELL_MODELS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                 $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODEL    := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
SRAM_LIB      := $(SRAM_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# PIXEL PERIOD
# The capture and protocol checks run at the grade's pixel period unless CHECK_PERIOD_NS names
# another period, whose reports then go to folders of their own.
CHECK_PERIOD_NS   ?= $(PIX_PERIOD_NS)
own_period_suffix  = $(if $(filter $(PIX_PERIOD_NS),$(CHECK_PERIOD_NS)),,_$(CHECK_PERIOD_NS)ns)

# CORNERS
# One session per corner. The SRAM has a typical view only, which every corner reads.
OWN_SLOW    := ss_100C_1v60
OWN_FAST    := ff_n40C_1v95
OWN_CORNERS := $(OWN_SLOW) $(OWN_FAST)
own_cell_lib = $(KIT_LIB_DIR)/sky130_fd_sc_hd__$(1).lib
own_libs_layer_engine = $(call own_cell_lib,$(1))
own_libs_brassica_car = $(call own_cell_lib,$(1)) $(SRAM_LIB) $(BUILD)/layer_engine/layer_engine_$(1).lib

# VIEWS
# The finished netlist and layout of a level when they exist, else the placed ones. A finished
# layout is timed with sign-off's extracted SPEF when that is newer than the layout, else with
# the flow's own. Flat timing always takes sign-off's, and fails where it is missing or stale.
own_netlist = $(or $(wildcard $(BUILD)/$(1)/final.v),$(BUILD)/$(1)/place.v)
own_layout  = $(or $(wildcard $(BUILD)/$(1)/final.odb),$(BUILD)/$(1)/cts.odb)
own_signoff_spef = $(BUILD)/signoff/$(1)/parasitics/$(2).spef
own_spef    = $(if $(wildcard $(BUILD)/$(1)/final.odb),$(shell \
    if [ $(call own_signoff_spef,$(1),$(2)) -nt $(BUILD)/$(1)/final.odb ]; then \
        echo $(call own_signoff_spef,$(1),$(2)); else echo $(BUILD)/$(1)/final.$(2).spef; fi))

# SCAN AND RESET INPUTS
# The partitions' chains take scan ports 0 to 15 in the order of the engines, and the top's
# own four take ports 16 to 19, whether its chain file numbers them from 0 or from 16.
OWN_TOP_CHAIN_OFFSET ?= 16
own_scan_layer_engine = --netlist $(call own_netlist,layer_engine) --chains $(BUILD)/layer_engine/scan_chains.txt \
    --cell-models $(CELL_MODELS)
own_scan_brassica_car = --netlist $(call own_netlist,brassica_car) --netlist $(call own_netlist,layer_engine) \
    --chains $(BUILD)/brassica_car/scan_chains.txt --chain-offset $(OWN_TOP_CHAIN_OFFSET) \
    $(foreach first,0 4 8 12,--partition-chains $(first):$(BUILD)/layer_engine/scan_chains.txt) \
    --cell-models $(CELL_MODELS) $(SRAM_MODEL)
own_reset_netlist_layer_engine = $(call own_netlist,layer_engine)
own_reset_netlist_brassica_car = $(call own_netlist,brassica_car) $(call own_netlist,layer_engine)
own_reset_models_layer_engine  = $(CELL_MODELS)
own_reset_models_brassica_car  = $(CELL_MODELS) $(SRAM_MODEL)

# One session of a layout script: report folder, level, mode, corner, SDC files, script,
# settings and, where it is not the layout tool, the command. A failure sets the shell's failed
# flag, and the script's own lines are printed.
own_layout_run = log=$(OWN_DIR)/$(2)/$(1)/$(3).$(4).txt; \
    MODE=$(3) CORNER=$(4) MODE_SDC="$(5)" CORNER_LIBS="$(call own_libs_$(2),$(4))" \
    PLATFORM_DIR=$(PLATFORM_DIR) $(7) $(or $(8),$(PNR_CMD)) $(6) > $$log 2>&1 || failed=1; \
    grep '^[a-z_]*: ' $$log | grep -v '^[a-z_]*: FAIL' ; grep -m 10 '^[a-z_]*: FAIL' $$log;

.PHONY: own-checks own-check-sram-pins own-check-sram-pins-fixture own-check-flat own-check-flat-partition \
        own-check-flat-one-engine own-check-fail-cases own-check-capture own-check-capture-partition \
        own-check-capture-fail-case-layer_engine own-check-capture-fail-case-brassica_car

# SCAN SHIFT
own-check-scan-%:
	@mkdir -p $(BUILD)/$*/scan_sim
	@$(OWN_PYTHON) scripts/scan_shift_sim.py --level $* $(own_scan_$*) --sim "$(SIM_CMD)" \
	    $(if $(OWN_VERILATOR),--verilator "$(OWN_VERILATOR)") --work $(BUILD)/$*/scan_sim \
	    | tee $(BUILD)/$*/scan_sim/report.txt

# SCAN CAPTURE
# Loads random states, pulses pix_clk or hclk once with scan_en low, and unloads. Every flop
# on the pulsed clock must return the value its D pin had before the edge, and every other
# flop its loaded value.
own-check-capture-%:
	@mkdir -p $(BUILD)/$*/scan_capture$(own_period_suffix)
	@$(OWN_PYTHON) scripts/scan_capture_sim.py --level $* $(own_scan_$*) --sim "$(SIM_CMD)" \
	    $(if $(OWN_VERILATOR),--verilator "$(OWN_VERILATOR)") --work $(BUILD)/$*/scan_capture$(own_period_suffix) \
	    --pix-period-ns $(CHECK_PERIOD_NS) | tee $(BUILD)/$*/scan_capture$(own_period_suffix)/report.txt

# RESET
own-check-reset-rtl-%:
	@mkdir -p $(OWN_DIR)/$*/reset_rtl
	@$(OWN_PYTHON) scripts/reset_x_check.py --level $* --rtl $($*_RTL) --models $(own_reset_models_$*) \
	    --sim "$(SIM_CMD)" --work $(OWN_DIR)/$*/reset_rtl --pix-period-ns $(PIX_PERIOD_NS) | tee $(OWN_DIR)/$*/reset_rtl/report.txt

own-check-reset-%:
	@mkdir -p $(OWN_DIR)/$*/reset
	@$(OWN_PYTHON) scripts/reset_x_check.py --level $* --rtl $($*_RTL) --netlist $(own_reset_netlist_$*) \
	    --models $(own_reset_models_$*) --sim "$(SIM_CMD)" --work $(OWN_DIR)/$*/reset --pix-period-ns $(PIX_PERIOD_NS) \
	    | tee $(OWN_DIR)/$*/reset/report.txt

# SPARE CELLS
# The level's final layout against the spare plan of its settings and grade.
own-check-spares-%:
	@mkdir -p $(OWN_DIR)/$*/spares
	@$($*_ENV) STAGE=final $(PNR_CMD) scripts/check_spares.tcl > $(OWN_DIR)/$*/spares/report.txt 2>&1; status=$$?; \
	    grep '^check_spares:' $(OWN_DIR)/$*/spares/report.txt; exit $$status

# CLOCKS
own-check-clocks-%:
	@mkdir -p $(OWN_DIR)/$*/clocks
	@failed=0; \
	$(foreach mode,$($*_MODES),$(foreach corner,$(OWN_CORNERS),$(call own_layout_run,clocks,$*,$(mode),$(corner),constraints/$*.$(mode).sdc,scripts/clock_report.tcl,CLOCK_DB=$(call own_layout,$*) SPEF="$(call own_spef,$*,$(corner))"))) \
	exit $$failed

# SRAM PINS
# Functional and BIST modes at the slow corner, on the top's latest layout. Port 0 runs on hclk
# in the first and on pix_clk in the second.
OWN_SRAM_MODES := func bist

own-check-sram-pins:
	@mkdir -p $(OWN_DIR)/brassica_car/sram_pins
	@failed=0; \
	$(foreach mode,$(OWN_SRAM_MODES),$(call own_layout_run,sram_pins,brassica_car,$(mode),$(OWN_SLOW),constraints/brassica_car.$(mode).sdc,scripts/sram_pin_slack.tcl,SRAM_DB=$(call own_layout,brassica_car) SPEF="$(call own_spef,brassica_car,$(OWN_SLOW))")) \
	exit $$failed

# The same check on one synthesized collar and SRAM, which needs no layout of the top.
OWN_FIXTURE_DIR := $(OWN_DIR)/sram_collar_pair
OWN_FIXTURE_RTL := rtl/sync_cell.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/sram_512x32.sv rtl/mem_collar.sv \
                   tests/cases/sram_collar_pair.sv
own_libs_sram_collar_pair = $(call own_cell_lib,$(1)) $(SRAM_LIB)

$(OWN_FIXTURE_DIR)/synth.v: $(OWN_FIXTURE_RTL) tests/cases/sram_collar_pair.sdc tools/synth.tcl
	@mkdir -p $(@D)
	@printf '%s\n' $(OWN_FIXTURE_RTL) > $(@D)/rtl.f
	@DESIGN_TOP=sram_collar_pair RTL_FILE_LIST=$(@D)/rtl.f SYNTH_SDC=tests/cases/sram_collar_pair.sdc \
	    SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports THREADS=2 LIB_SLOW=$(LIB_SLOW) MACRO_LIBS=$(SRAM_LIB) \
	    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) BLACK_BOXES= RESET_PORTS="pix_rst_n h_rst_n" KEEP_MODULES= \
	    SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) $(SYNTH_CMD) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

own-check-sram-pins-fixture: $(OWN_FIXTURE_DIR)/synth.v
	@mkdir -p $(OWN_DIR)/sram_collar_pair/sram_pins
	@failed=0; \
	$(call own_layout_run,sram_pins,sram_collar_pair,func,$(OWN_SLOW),tests/cases/sram_collar_pair.sdc,scripts/sram_pin_slack.tcl,SRAM_NETLIST=$< SRAM_TOP=sram_collar_pair) \
	exit $$failed

# FLAT TIMING
# The top with the four partitions' own netlists and parasitics, in every mode at both corners.
own_flat_top = FLAT_TOP=brassica_car \
    FLAT_NETLISTS="$(BUILD)/brassica_car/final.v $(BUILD)/layer_engine/final.v" \
    FLAT_SPEF=$(call own_signoff_spef,brassica_car,$(1)) \
    FLAT_PARTITION_SPEF="$(foreach engine,0 1 2 3,u_engine$(engine)=$(call own_signoff_spef,layer_engine,$(1)))"
own_libs_flat = $(call own_cell_lib,$(1)) $(SRAM_LIB)
own_libs_flat_one_engine = $(call own_cell_lib,$(1))

own-check-flat:
	@mkdir -p $(OWN_DIR)/flat/flat
	@failed=0; \
	$(foreach mode,$(brassica_car_MODES),$(foreach corner,$(OWN_CORNERS),$(call own_layout_run,flat,flat,$(mode),$(corner),constraints/brassica_car.$(mode).sdc,scripts/flat_timing.tcl,$(call own_flat_top,$(corner))))) \
	exit $$failed

# The partition alone, with its own SPEF at the top of the hierarchy.
own_flat_partition = FLAT_TOP=layer_engine FLAT_NETLISTS=$(BUILD)/layer_engine/final.v \
    FLAT_SPEF=$(call own_signoff_spef,layer_engine,$(1))

own-check-flat-partition:
	@mkdir -p $(OWN_DIR)/layer_engine/flat
	@failed=0; \
	$(foreach mode,$(layer_engine_MODES),$(foreach corner,$(OWN_CORNERS),$(call own_layout_run,flat,layer_engine,$(mode),$(corner),constraints/layer_engine.$(mode).sdc,scripts/flat_timing.tcl,$(call own_flat_partition,$(corner))))) \
	exit $$failed

# One partition under a fixture top, its parasitics read by instance path as at the top.
own_flat_one_engine = FLAT_TOP=flat_one_engine \
    FLAT_NETLISTS="tests/cases/flat_one_engine.v $(BUILD)/layer_engine/final.v" \
    FLAT_PARTITION_SPEF=u_engine0=$(call own_signoff_spef,layer_engine,$(1))

own-check-flat-one-engine:
	@mkdir -p $(OWN_DIR)/flat_one_engine/flat
	@failed=0; \
	$(foreach mode,$(layer_engine_MODES),$(foreach corner,$(OWN_CORNERS),$(call own_layout_run,flat,flat_one_engine,$(mode),$(corner),constraints/layer_engine.$(mode).sdc,scripts/flat_timing.tcl,$(call own_flat_one_engine,$(corner))))) \
	exit $$failed

# FAIL CASES
# Each bad input of tests/cases must make its check report the planted miss: exit status 1
# and a FAIL line that matches the case's pattern. An error, a pass or any other status fails
# the target. The flat timing case reads the flow's own SPEF, which is written with the
# netlist, so that a sign-off run older than the layout cannot decide it.
own_expect_miss = log=$(OWN_DIR)/cases/$(1).log; status=0; \
    { $(3); } > $$log 2>&1 || status=$$?; \
    if [ $$status -eq 1 ] && grep -q '^[a-z_]*: FAIL.*$(2)' $$log; then \
        echo "own-check-fail-cases: $(1) fails as it should"; \
    else \
        echo "own-check-fail-cases: $(1) did not report the planted miss, exit status $$status (see $$log)"; \
        tail -5 $$log; wrong=1; \
    fi;

OWN_CASE_DIR := $(OWN_DIR)/cases
comma := ,

# Only the 100 MHz grade plans spares in the partition, so the spare case reads the placed
# partition of that grade, which a build of the 80 MHz grade finds in its 100mhz folder.
OWN_SPARE_CASE_BUILD ?= $(if $(GRADE_SUFFIX),$(BUILD),$(BUILD)/100mhz)

own-check-fail-cases: $(OWN_FIXTURE_DIR)/synth.v
	@rm -rf $(OWN_CASE_DIR) && mkdir -p $(OWN_CASE_DIR)/rtl
	@wrong=0; \
	$(call own_expect_miss,scan_swapped_inputs,chain 1: length [0-9]*$(comma) measured, \
	    $(OWN_PYTHON) tests/cases/scan_swapped_inputs.py --netlist $(call own_netlist,layer_engine) \
	        --chains $(BUILD)/layer_engine/scan_chains.txt --output $(OWN_CASE_DIR)/scan_swapped.v && \
	    $(OWN_PYTHON) scripts/scan_shift_sim.py --level layer_engine --netlist $(OWN_CASE_DIR)/scan_swapped.v \
	        --chains $(BUILD)/layer_engine/scan_chains.txt --cell-models $(CELL_MODELS) --sim "$(SIM_CMD)" \
	        $(if $(OWN_VERILATOR),--verilator "$(OWN_VERILATOR)") --work $(OWN_CASE_DIR)/scan_swapped) \
	$(call own_expect_miss,reset_x_span_active,status_busy is X, \
	    cp $(layer_engine_RTL) $(OWN_CASE_DIR)/rtl/ && \
	    patch -s -t -d $(OWN_CASE_DIR) -p1 --no-backup-if-mismatch \
	        -i $(CURDIR)/tests/cases/reset_x_span_active.patch && \
	    $(OWN_PYTHON) scripts/reset_x_check.py --level layer_engine \
	        --rtl $(addprefix $(OWN_CASE_DIR)/rtl/,$(notdir $(layer_engine_RTL))) \
	        --models $(own_reset_models_layer_engine) --sim "$(SIM_CMD)" --work $(OWN_CASE_DIR)/reset_x) \
	$(call own_expect_miss,clock_no_tree,no clock tree is built, \
	    CLOCK_DB=$(BUILD)/layer_engine/place.odb MODE=func CORNER=$(OWN_SLOW) \
	    MODE_SDC=constraints/layer_engine.func.sdc CORNER_LIBS="$(call own_cell_lib,$(OWN_SLOW))" \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_CMD) scripts/clock_report.tcl) \
	$(call own_expect_miss,clock_path_slew_tight,is over the limit, \
	    CLOCK_DB=$(BUILD)/layer_engine/cts.odb MODE=func CORNER=$(OWN_SLOW) \
	    MODE_SDC="constraints/layer_engine.func.sdc tests/cases/clock_path_slew_tight.sdc" \
	    CORNER_LIBS="$(call own_cell_lib,$(OWN_SLOW))" PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_CMD) scripts/clock_report.tcl) \
	$(call own_expect_miss,clock_held_in_mode,clock pix_clk reaches no register in this mode, \
	    CLOCK_DB=$(BUILD)/layer_engine/cts.odb MODE=func CORNER=$(OWN_SLOW) \
	    MODE_SDC="constraints/layer_engine.func.sdc tests/cases/clock_held_in_mode.sdc" \
	    CORNER_LIBS="$(call own_cell_lib,$(OWN_SLOW))" PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_CMD) scripts/clock_report.tcl) \
	$(call own_expect_miss,sram_late_inputs,csb0 setup slack, \
	    SRAM_NETLIST=$(OWN_FIXTURE_DIR)/synth.v SRAM_TOP=sram_collar_pair MODE=func CORNER=$(OWN_SLOW) \
	    MODE_SDC=tests/cases/sram_collar_pair_late_inputs.sdc CORNER_LIBS="$(call own_libs_sram_collar_pair,$(OWN_SLOW))" \
	    $(PNR_CMD) scripts/sram_pin_slack.tcl) \
	$(call own_expect_miss,sram_untimed_pin,u_sram.u_macro/addr0.0. is not timed, \
	    SRAM_NETLIST=$(OWN_FIXTURE_DIR)/synth.v SRAM_TOP=sram_collar_pair MODE=func CORNER=$(OWN_SLOW) \
	    MODE_SDC=tests/cases/sram_collar_pair_untimed_pin.sdc CORNER_LIBS="$(call own_libs_sram_collar_pair,$(OWN_SLOW))" \
	    $(PNR_CMD) scripts/sram_pin_slack.tcl) \
	$(call own_expect_miss,check_place_unmatched_query,constraint query matches nothing: get_ports -quiet status_overflw, \
	    $(layer_engine_ENV) MODE=func CHECK_EXTRA_SDC=tests/cases/check_place_unmatched_query.sdc \
	    CHECK_REPORT_DIR=$(OWN_CASE_DIR)/check_place_query $(PNR_CMD) flow/check_place.tcl) \
	$(call own_expect_miss,check_place_unclocked,register pin [^ ]* has no clock, \
	    $(layer_engine_ENV) MODE=func CHECK_EXTRA_SDC=tests/cases/check_place_unclocked.sdc \
	    CHECK_REPORT_DIR=$(OWN_CASE_DIR)/check_place_unclocked $(PNR_CMD) flow/check_place.tcl) \
	$(call own_expect_miss,check_place_unbounded_port,status_busy (no output delay) is not bounded, \
	    $(layer_engine_ENV) MODE=func CHECK_EXTRA_SDC=tests/cases/check_place_unbounded_port.sdc \
	    CHECK_REPORT_DIR=$(OWN_CASE_DIR)/check_place_port $(PNR_CMD) flow/check_place.tcl) \
	$(call own_expect_miss,flat_timing_tight,setup WNS -, \
	    FLAT_TOP=layer_engine FLAT_NETLISTS=$(BUILD)/layer_engine/final.v \
	    FLAT_SPEF=$(BUILD)/layer_engine/final.$(OWN_SLOW).spef MODE=func CORNER=$(OWN_SLOW) \
	    MODE_SDC="constraints/layer_engine.func.sdc tests/cases/flat_timing_tight.sdc" \
	    CORNER_LIBS="$(call own_cell_lib,$(OWN_SLOW))" $(PNR_CMD) scripts/flat_timing.tcl) \
	$(call own_expect_miss,spares_moved,cluster group0: spare_group0_[a-z0-9_]* is [0-9.]* um from its planned point, \
	    $(layer_engine_ENV) GRADE_SETTINGS=flow/settings/layer_engine_100mhz.tcl \
	    LAYOUT=$(OWN_SPARE_CASE_BUILD)/layer_engine/place.odb \
	    SETTINGS_OVERRIDE=tests/cases/layer_engine_spares_moved.tcl $(PNR_CMD) scripts/check_spares.tcl) \
	$(call own_expect_miss,worst_paths_no_clock,no hold path is timed, \
	    $(call own_paths_layout,layer_engine) SPEF=$(BUILD)/layer_engine/final.$(OWN_SLOW).spef \
	    PATHS_EXCERPT=$(OWN_CASE_DIR)/worst_paths_no_clock.txt MODE=func CORNER=$(OWN_SLOW) \
	    MODE_SDC=tests/cases/worst_paths_no_clock.sdc CORNER_LIBS="$(call own_cell_lib,$(OWN_SLOW))" \
	    $(OWN_PATHS_TIMER) scripts/worst_paths.tcl) \
	exit $$wrong

# CAPTURE FAIL CASES
# Two bad netlists that shift correctly and must fail the capture check in both simulators. On
# the top, every 16th flop of chain 16 takes its clock from the hclk tree. On the partition,
# every 16th flop of chain 2 takes its clock through an AND with scan_en, and so misses the
# capture pulse. Two more partition netlists defeat one entry's clock gate, by tying its GATE
# pin high or by moving x_q[10] in front of it. The simulation agrees with either netlist, so
# the check must find them in the clock paths, and the event-driven run is enough.
own_capture_case = $(OWN_CASE_DIR)/$(1)
own_capture_gate_miss_tied = clock gate u_group.0..u_slice.g_entry.0..u_entry.u_entry_gate.u_cell has GATE tied to 1
own_capture_gate_miss_bypassed = 1 flops of the engine entry group take their clock past their gate$(comma) such as: u_group.0..u_slice.g_entry.0..u_entry.x_q.10.

# After own_expect_miss, the same log must show the miss in the Verilator run as well.
own_capture_verilator_miss = $(if $(OWN_VERILATOR),grep -q '^scan_capture_sim: FAIL Verilator: .*$(2)' $$log || { \
    echo "own-check-fail-cases: $(1) did not report the planted miss in Verilator (see $$log)"; wrong=1; };)

own-check-capture-fail-case-brassica_car:
	@rm -rf $(call own_capture_case,scan_capture_wrong_clock) && mkdir -p $(call own_capture_case,scan_capture_wrong_clock)
	@wrong=0; \
	$(call own_expect_miss,scan_capture_wrong_clock,event-driven: [a-z_]* capture$(comma) chain 16 ., \
	    $(OWN_PYTHON) tests/cases/scan_capture_wrong_clock.py --netlist $(call own_netlist,brassica_car) \
	        --chains $(BUILD)/brassica_car/scan_chains.txt --stride 16 \
	        --output $(call own_capture_case,scan_capture_wrong_clock)/brassica_car.v && \
	    $(OWN_PYTHON) scripts/scan_capture_sim.py --level brassica_car \
	        $(patsubst $(call own_netlist,brassica_car),$(call own_capture_case,scan_capture_wrong_clock)/brassica_car.v,$(own_scan_brassica_car)) \
	        --sim "$(SIM_CMD)" $(if $(OWN_VERILATOR),--verilator "$(OWN_VERILATOR)") \
	        --work $(call own_capture_case,scan_capture_wrong_clock)) \
	$(call own_capture_verilator_miss,scan_capture_wrong_clock,capture$(comma) chain 16 .) \
	exit $$wrong

own-check-capture-fail-case-layer_engine:
	@rm -rf $(call own_capture_case,scan_capture_gated_clock) && mkdir -p $(call own_capture_case,scan_capture_gated_clock)
	@wrong=0; \
	$(call own_expect_miss,scan_capture_gated_clock,event-driven: pix_clk capture$(comma) chain 2 .pulsed, \
	    $(OWN_PYTHON) tests/cases/scan_capture_gated_clock.py --netlist $(call own_netlist,layer_engine) \
	        --chains $(BUILD)/layer_engine/scan_chains.txt \
	        --output $(call own_capture_case,scan_capture_gated_clock)/layer_engine.v && \
	    $(OWN_PYTHON) scripts/scan_capture_sim.py --level layer_engine \
	        $(patsubst $(call own_netlist,layer_engine),$(call own_capture_case,scan_capture_gated_clock)/layer_engine.v,$(own_scan_layer_engine)) \
	        --sim "$(SIM_CMD)" $(if $(OWN_VERILATOR),--verilator "$(OWN_VERILATOR)") \
	        --work $(call own_capture_case,scan_capture_gated_clock)) \
	$(call own_capture_verilator_miss,scan_capture_gated_clock,pix_clk capture$(comma) chain 2 .pulsed) \
	$(call own_expect_miss,scan_capture_unchained_flop,1 flops of dut are in no chain, \
	    $(OWN_PYTHON) tests/cases/scan_capture_unchained_flop.py --netlist $(call own_netlist,layer_engine) \
	        --output $(call own_capture_case,scan_capture_gated_clock)/unchained.v && \
	    $(OWN_PYTHON) scripts/scan_capture_sim.py --level layer_engine \
	        $(patsubst $(call own_netlist,layer_engine),$(call own_capture_case,scan_capture_gated_clock)/unchained.v,$(own_scan_layer_engine)) \
	        --sim "$(SIM_CMD)" --work $(call own_capture_case,scan_capture_gated_clock)/unchained) \
	$(foreach fault,tied bypassed,$(call own_expect_miss,scan_capture_gate_$(fault),$(own_capture_gate_miss_$(fault)), \
	    $(OWN_PYTHON) tests/cases/scan_capture_gate_bypassed.py --netlist $(call own_netlist,layer_engine) \
	        --fault $(fault) --output $(call own_capture_case,scan_capture_gated_clock)/gate_$(fault).v && \
	    $(OWN_PYTHON) scripts/scan_capture_sim.py --level layer_engine \
	        $(patsubst $(call own_netlist,layer_engine),$(call own_capture_case,scan_capture_gated_clock)/gate_$(fault).v,$(own_scan_layer_engine)) \
	        --sim "$(SIM_CMD)" --work $(call own_capture_case,scan_capture_gated_clock)/gate_$(fault))) \
	exit $$wrong

# Sign-off runs the whole set, CI the partition alone.
own-check-capture: own-check-capture-layer_engine own-check-capture-brassica_car \
                   own-check-capture-fail-case-layer_engine own-check-capture-fail-case-brassica_car

own-check-capture-partition: own-check-capture-layer_engine own-check-capture-fail-case-layer_engine

# ALL
# The checks that the partition's flow through the finish stage allows, and the fixture.
own-checks: own-check-scan-layer_engine own-check-reset-layer_engine own-check-reset-rtl-brassica_car \
            own-check-clocks-layer_engine own-check-sram-pins-fixture own-check-flat-partition \
            own-check-flat-one-engine own-check-fail-cases

# WORST PATHS
# The three worst setup and hold endpoints of every mode at both corners, condensed into one
# file for each level and one for the flat run. The levels are timed on their routed layouts
# with sign-off's SPEF. The files are written only when every session has passed.
OWN_PATHS_DIR    := $(OWN_DIR)/paths
# The levels are timed in OpenROAD, as in sign-off, from the final DEF. For an output budget
# with a reference pin the layout tool takes the pin's early clock arrival in setup and its late
# one in hold, with reconvergence credit, where OpenSTA takes the other: the 100 MHz top's
# scan_out[4] read 0.284 ns under sign-off. The flat run stays in the layout tool, because
# OpenROAD leaves the top's nets into the partitions without parasitics.
OWN_PATHS_TIMER  ?= openroad -no_splash -no_init -threads $(THREADS) -exit
own_paths_layout  = PATHS_DEF=$(BUILD)/$(1)/final.def PATHS_LEFS="$(TECH_LEF) $(CELL_LEF) $($(1)_MACRO_LEFS)"
own_paths_levels := $(LEVELS) flat
own_paths_modes_flat = $(brassica_car_MODES)
own_paths_modes  = $(or $(own_paths_modes_$(1)),$($(1)_MODES))
own_paths_part   = $(OWN_DIR)/$(1)/paths/$(2).$(3).excerpt
own_paths_level  = $(call own_paths_layout,$(1)) SPEF=$(call own_signoff_spef,$(1),$(2)) PATHS_PORTS="$(own_paths_ports_$(1))"
# The top's ports that carry no data in some modes, shown in every mode.
own_paths_ports_brassica_car = ahb_hreadyout ahb_hresp scan_out[*]
own_paths_ports_flat = $(own_paths_ports_brassica_car)
own_paths_title_layer_engine = Worst paths of layer_engine: routed layout, sign-off's extracted SPEF.
own_paths_title_brassica_car = Worst paths of brassica_car: routed layout, sign-off's extracted SPEF, \
    the partition's timing views.
own_paths_title_flat = Worst paths of the flat run: brassica_car linked with the four partitions' own \
    netlists, sign-off's extracted SPEF of both levels.
own_paths_key = "Times in ns. Cells are sky130_fd_sc_hd__ unless named in full. Launch and capture give" \
    "the clock edge and the clock's arrival at the register, or at the budget's reference pin for" \
    "a port. A bound that ignores clock latency shows none. Each stage is a cell's delay with the" \
    "wire into it, and the last one is the wire into the endpoint."

# PATH CLASSES
# The worst setup slack of each path class of the top at the slow corner in the modes that time
# the pixel paths, on sign-off's SPEF (scripts/path_classes.tcl). OWN_CLASSES_OUT names the file.
OWN_CLASSES_OUT ?= $(OWN_DIR)/brassica_car/path_classes.txt
.PHONY: own-report-path-classes
own-report-path-classes:
	@mkdir -p $(OWN_DIR)/brassica_car/classes $(dir $(OWN_CLASSES_OUT))
	@failed=0; \
	$(foreach mode,func bist capture,$(call own_layout_run,classes,brassica_car,$(mode),$(OWN_SLOW),constraints/brassica_car.$(mode).sdc,scripts/path_classes.tcl,$(call own_paths_level,brassica_car,$(OWN_SLOW)),$(OWN_PATHS_TIMER))) \
	if [ $$failed -ne 0 ]; then echo "own-report-path-classes: a session failed"; exit 1; fi; \
	cat $(foreach mode,func bist capture,$(OWN_DIR)/brassica_car/classes/$(mode).$(OWN_SLOW).txt) \
	    | grep '^path_classes: ' > $(OWN_CLASSES_OUT); \
	test `wc -l < $(OWN_CLASSES_OUT)` -eq 24 || { echo "own-report-path-classes: not 24 class lines"; exit 1; }

.PHONY: own-report-paths
own-report-paths:
	@mkdir -p $(OWN_PATHS_DIR) $(foreach level,$(own_paths_levels),$(OWN_DIR)/$(level)/paths)
	@rm -f $(foreach level,$(own_paths_levels),$(OWN_PATHS_DIR)/worst_paths_$(level).txt $(OWN_DIR)/$(level)/paths/*.excerpt)
	@failed=0; \
	$(foreach level,$(LEVELS),$(foreach mode,$($(level)_MODES),$(foreach corner,$(OWN_CORNERS),$(call own_layout_run,paths,$(level),$(mode),$(corner),constraints/$(level).$(mode).sdc,scripts/worst_paths.tcl,$(call own_paths_level,$(level),$(corner)) PATHS_EXCERPT=$(call own_paths_part,$(level),$(mode),$(corner)),$(OWN_PATHS_TIMER))))) \
	$(foreach mode,$(brassica_car_MODES),$(foreach corner,$(OWN_CORNERS),$(call own_layout_run,paths,flat,$(mode),$(corner),constraints/brassica_car.$(mode).sdc,scripts/worst_paths.tcl,$(call own_flat_top,$(corner)) PATHS_PORTS="$(own_paths_ports_flat)" PATHS_EXCERPT=$(call own_paths_part,flat,$(mode),$(corner))))) \
	if [ $$failed -ne 0 ]; then echo "own-report-paths: a session failed, so no excerpt is written"; exit 1; fi; \
	$(foreach level,$(own_paths_levels),file=$(OWN_PATHS_DIR)/worst_paths_$(level).txt; \
	    { echo "$(own_paths_title_$(level))"; printf '%s\n' $(own_paths_key); \
	      cat $(foreach mode,$(call own_paths_modes,$(level)),$(foreach corner,$(OWN_CORNERS),$(call own_paths_part,$(level),$(mode),$(corner)))); \
	    } > $$file || exit 1; echo "own-report-paths: wrote $$file, `wc -l < $$file` lines";)
