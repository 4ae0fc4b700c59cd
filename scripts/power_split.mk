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
