# POWER SPLIT
# Each level's power at the typical corner in the functional mode, with the workload activity
# that the level's sign-off run recorded. The top counts each partition at the partition's own
# total, so the partition is split first.
POWER_CORNER := tt_025C_1v80
POWER_GROUPS := scripts/power_groups.tsv
power_split_dir = $(OWN_DIR)/$(1)/power_split

# The sign-off configuration's assumed power of each SRAM, added to its Liberty view
POWER_ASSUMED_SRAM_MW := $(shell sed -n 's/^macro_mw\.$(SRAM_NAME) *= *//p' signoff/brassica_car$(GRADE_SUFFIX).limits.toml)
power_split_top_inputs_layer_engine =
power_split_top_inputs_brassica_car = PARTITION_TSV=$(call power_split_dir,layer_engine)/power_split.tsv \
    ASSUMED_SRAM_MW=$(POWER_ASSUMED_SRAM_MW)

.PHONY: own-power-split-layer_engine own-power-split-brassica_car own-power-split own-clock-power
own-power-split-brassica_car: own-power-split-layer_engine

$(addprefix own-power-split-,$(LEVELS)): own-power-split-%:
	@mkdir -p $(call power_split_dir,$*)
	@LEVEL=$* MODE=func CORNER=$(POWER_CORNER) MODE_SDC=constraints/$*.func.sdc CLOCKS="$($*_CLOCKS)" \
	    CORNER_LIBS="$(call own_libs_$*,$(POWER_CORNER))" POWER_GROUPS=$(POWER_GROUPS) \
	    POWER_DB=$(BUILD)/$*/final.odb SPEF=$(call own_signoff_spef,$*,$(POWER_CORNER)) \
	    POWER_ACTIVITY=$(BUILD)/signoff/$*/activity/activity.tcl $(power_split_top_inputs_$*) \
	    POWER_TSV=$(call power_split_dir,$*)/power_split.tsv THREADS=$(THREADS) \
	    $(PNR_CMD) scripts/power_split.tcl > $(call power_split_dir,$*)/report.txt 2>&1; status=$$?; \
	    grep '^power_split:' $(call power_split_dir,$*)/report.txt; exit $$status

own-power-split: own-power-split-brassica_car

# The name that make signoff runs
own-clock-power: own-power-split-brassica_car

# POWER TIMER CHECK
# One clock gate with four flops behind it, evaluated by the timer as sign-off's power run does
# (no clock, its command and thread count) and with the mode's clock, then split by the script
# above. The results must match the record, and each bad input must stop the split.
POWER_CASE_DIR   := tests/power_timer_case
POWER_CASE_WORK  := $(OWN_DIR)/power_timer_case
POWER_CASE_TIMER ?= openroad -no_splash -no_init -threads 1 -exit
POWER_CASE_RECORD ?=
power_case_env = CASE_DIR=$(POWER_CASE_DIR) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) CELL_LIB=$(LIB_TYPICAL) \
    ACTIVITY=$(POWER_CASE_WORK)/activity.tcl
power_case_split = LEVEL=power_timer_case MODE=func CORNER=$(POWER_CORNER) MODE_SDC=$(POWER_CASE_DIR)/case.sdc \
    CLOCKS=clk CORNER_LIBS=$(LIB_TYPICAL) POWER_GROUPS=$(POWER_CASE_DIR)/groups.tsv POWER_DB=$(POWER_CASE_WORK)/case.odb \
    SPEF=$(POWER_CASE_DIR)/case.spef POWER_ACTIVITY=$(POWER_CASE_WORK)/activity.tcl POWER_TSV=$(POWER_CASE_WORK)/split.tsv
# A bad input of the split: name, environment change, message it must stop with
power_case_bad = \
    missing_database POWER_DB=$(POWER_CASE_WORK)/none.odb 'missing input' \
    unparsed_activity POWER_ACTIVITY=$(POWER_CASE_WORK)/unparsed.tcl 'unparsed activity line' \
    register_in_no_group POWER_GROUPS=$(POWER_CASE_WORK)/no_group.tsv 'fall in no group' \
    register_in_two_groups POWER_GROUPS=$(POWER_CASE_WORK)/two_groups.tsv 'more than one group'

.PHONY: test-power-timer
test-power-timer:
	@rm -rf $(POWER_CASE_WORK); mkdir -p $(POWER_CASE_WORK)
	@python3 $(POWER_CASE_DIR)/activity.py $(POWER_CASE_WORK)/activity.tcl
	@$(power_case_env) CASE_DB=$(POWER_CASE_WORK)/case.odb $(PNR_CMD) $(POWER_CASE_DIR)/make_db.tcl \
	    > $(POWER_CASE_WORK)/make_db.log 2>&1 || { tail $(POWER_CASE_WORK)/make_db.log; exit 1; }
	@$(power_case_env) WAY=signoff $(POWER_CASE_TIMER) $(POWER_CASE_DIR)/timer_run.tcl > $(POWER_CASE_WORK)/signoff.txt 2>&1 \
	    || { tail $(POWER_CASE_WORK)/signoff.txt; exit 1; }
	@$(power_case_env) WAY=clocked $(PNR_CMD) $(POWER_CASE_DIR)/timer_run.tcl > $(POWER_CASE_WORK)/clocked.txt 2>&1 \
	    || { tail $(POWER_CASE_WORK)/clocked.txt; exit 1; }
	@grep -h '^timer_case: .* pin ' $(POWER_CASE_WORK)/signoff.txt $(POWER_CASE_WORK)/clocked.txt
	@$(power_case_split) $(PNR_CMD) scripts/power_split.tcl > $(POWER_CASE_WORK)/split.txt 2>&1; status=$$?; \
	    grep '^power_split:' $(POWER_CASE_WORK)/split.txt; exit $$status
	@python3 $(POWER_CASE_DIR)/compare.py --expected $(POWER_CASE_DIR)/expected.tsv $(if $(POWER_CASE_RECORD),--record) \
	    --timer $(POWER_CASE_WORK)/signoff.txt --timer $(POWER_CASE_WORK)/clocked.txt --split $(POWER_CASE_WORK)/split.tsv
	@sed -e 's/^\(clocked pin u_gate\/GCLK density\t\).*/\11.6e+08/' -e 's/^\(clocked pin u_gate\/GCLK origin\t\).*/\1clock/' \
	    $(POWER_CASE_DIR)/expected.tsv > $(POWER_CASE_WORK)/expected_clock_rate.tsv
	@! python3 $(POWER_CASE_DIR)/compare.py --expected $(POWER_CASE_WORK)/expected_clock_rate.tsv \
	    --timer $(POWER_CASE_WORK)/signoff.txt --timer $(POWER_CASE_WORK)/clocked.txt --split $(POWER_CASE_WORK)/split.tsv \
	    > $(POWER_CASE_WORK)/expected_clock_rate.txt 2>&1 \
	    || { echo "test-power-timer: a record that has the gated pins at the clock's rate passed"; exit 1; }
	@echo "test-power-timer: a record with the gated pins at the clock's rate fails: $$(tail -1 $(POWER_CASE_WORK)/expected_clock_rate.txt)"
	@sed 's/^\(set "::so::activity(u_gate.GCLK)"\)/garbage\n\1/' $(POWER_CASE_WORK)/activity.tcl > $(POWER_CASE_WORK)/unparsed.tcl
	@grep -v u_free_flop $(POWER_CASE_DIR)/groups.tsv > $(POWER_CASE_WORK)/no_group.tsv
	@{ cat $(POWER_CASE_DIR)/groups.tsv; echo "power_timer_case free u_*"; } > $(POWER_CASE_WORK)/two_groups.tsv
	@set -- $(power_case_bad); while [ $$# -gt 0 ]; do \
	    if env $(power_case_split) $$2 $(PNR_CMD) scripts/power_split.tcl > $(POWER_CASE_WORK)/bad_$$1.txt 2>&1; then \
	        echo "test-power-timer: FAIL the split passed with $$1"; exit 1; fi; \
	    grep -q "power_split: ERROR.*$$3" $(POWER_CASE_WORK)/bad_$$1.txt \
	        || { echo "test-power-timer: FAIL $$1 stopped without '$$3'"; tail -3 $(POWER_CASE_WORK)/bad_$$1.txt; exit 1; }; \
	    echo "test-power-timer: $$1 stops the split: $$(grep -m1 'power_split: ERROR' $(POWER_CASE_WORK)/bad_$$1.txt)"; \
	    shift 3; done
