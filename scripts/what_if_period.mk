# SETTINGS
# The rules use the Makefile's levels and kit paths and the macros of scripts/own_checks.mk, so
# this file is included after it. Nothing here builds or changes a layout: the sessions read the
# release layouts, sign-off's extracted SPEF and the partition's timing views as they are.
WHAT_IF_DIR     := $(BUILD)/what_if_10ns
WHAT_IF_SDC_DIR := $(WHAT_IF_DIR)/constraints
WHAT_IF_TARGETS := what-if-10ns what-if-10ns-inputs what-if-10ns-constraints what-if-10ns-timing \
                   what-if-10ns-paths what-if-10ns-clocks what-if-10ns-sram what-if-10ns-locations \
                   what-if-10ns-classes what-if-10ns-fail-cases

# Sessions log under the study's folder, since own_layout_run writes below OWN_DIR. The release
# constraints are timed again beside the study, for the figures at 12.5 ns.
$(WHAT_IF_TARGETS): OWN_DIR := $(WHAT_IF_DIR)
what-if-10ns-baseline: OWN_DIR := $(WHAT_IF_DIR)/baseline

what_if_levels       := $(LEVELS) flat
what_if_modes_flat   := $(brassica_car_MODES)
what_if_modes         = $(or $(what_if_modes_$(1)),$($(1)_MODES))
what_if_sdc           = $(WHAT_IF_SDC_DIR)/$(if $(filter flat,$(1)),brassica_car,$(1)).$(2).sdc
what_if_design        = $(if $(filter flat,$(1)),$(call own_flat_top,$(2)),$(call own_paths_level,$(1),$(2)))
what_if_sessions      = $(foreach level,$(1),$(foreach mode,$(call what_if_modes,$(level)),$(foreach corner,$(OWN_CORNERS),$(level)/$(mode)/$(corner))))
what_if_commit        = `git rev-parse --short HEAD`

.PHONY: $(WHAT_IF_TARGETS) what-if-10ns-baseline

# INPUTS
# Every SPEF, view, netlist and database must exist, and each level's final DEF must be the one
# that its sign-off run read, so that the SPEF belongs to the layout.
what_if_inputs = $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb $(BUILD)/$(level)/final.v \
    $(foreach corner,$(OWN_CORNERS),$(call own_signoff_spef,$(level),$(corner)))) \
    $(foreach corner,$(OWN_CORNERS),$(BUILD)/layer_engine/layer_engine_$(corner).lib) $(SRAM_LIB) \
    $(foreach corner,$(OWN_CORNERS),$(call own_cell_lib,$(corner)))

what-if-10ns-inputs:
	@mkdir -p $(WHAT_IF_DIR)
	@date +%s > $(WHAT_IF_DIR)/started
	@$(OWN_PYTHON) scripts/what_if_inputs.py --files $(what_if_inputs) \
	    $(foreach level,$(LEVELS),--layout $(BUILD)/$(level)/final.def=$(BUILD)/signoff/$(level)/report.json)

# CONSTRAINTS
# Generated from the committed constraints by a rule table that counts its matches in every file.
what-if-10ns-constraints: what-if-10ns-inputs
	@rm -rf $(WHAT_IF_SDC_DIR)
	@$(OWN_PYTHON) scripts/what_if_sdc.py --constraints constraints --output $(WHAT_IF_SDC_DIR)

# TIMING
# One session per level, mode and corner: the partition alone, the top with the partition's
# timing views (written at 12.5 ns), and the flat run with both levels' netlists and SPEF.
what-if-10ns-timing: what-if-10ns-constraints
	@rm -rf $(foreach level,$(what_if_levels),$(OWN_DIR)/$(level)/timing)
	@mkdir -p $(foreach level,$(what_if_levels),$(OWN_DIR)/$(level)/timing)
	@failed=0; \
	$(foreach session,$(call what_if_sessions,$(what_if_levels)),$(call what_if_timing_run,$(subst /, ,$(session)))) \
	exit $$failed

what_if_timing_run = $(call what_if_timing_session,$(word 1,$(1)),$(word 2,$(1)),$(word 3,$(1)),$(call what_if_sdc,$(word 1,$(1)),$(word 2,$(1))))
what_if_timing_session = $(call own_layout_run,timing,$(1),$(2),$(3),$(4),scripts/what_if_timing.tcl,$(call what_if_design,$(1),$(3)) WHAT_IF_REPORTS=$(OWN_DIR)/$(1)/timing/$(2).$(3) THREADS=1)

what_if_release_sdc = constraints/$(if $(filter flat,$(1)),brassica_car,$(1)).$(2).sdc
what_if_baseline_run = $(call what_if_timing_session,$(word 1,$(1)),$(word 2,$(1)),$(word 3,$(1)),$(call what_if_release_sdc,$(word 1,$(1)),$(word 2,$(1))))

what-if-10ns-baseline: what-if-10ns-inputs
	@rm -rf $(foreach level,$(what_if_levels),$(OWN_DIR)/$(level)/timing)
	@mkdir -p $(foreach level,$(what_if_levels),$(OWN_DIR)/$(level)/timing)
	@failed=0; \
	$(foreach session,$(call what_if_sessions,$(what_if_levels)),$(call what_if_baseline_run,$(subst /, ,$(session)))) \
	exit $$failed

# WORST PATHS
# The worst paths script on the same sessions, three endpoints a side, one file per level.
what_if_paths_title_layer_engine = the partition alone, routed layout, sign-off's extracted SPEF
what_if_paths_title_brassica_car = the top, routed layout, sign-off's extracted SPEF, the partition's timing views
what_if_paths_title_flat = the flat run, both levels' netlists and sign-off's extracted SPEF

what-if-10ns-paths: what-if-10ns-constraints
	@mkdir -p $(foreach level,$(what_if_levels),$(OWN_DIR)/$(level)/paths)
	@rm -f $(foreach level,$(what_if_levels),$(OWN_DIR)/$(level)/paths/*.excerpt $(OWN_DIR)/worst_paths_$(level).txt)
	@failed=0; \
	$(foreach session,$(call what_if_sessions,$(what_if_levels)),$(call what_if_paths_run,$(subst /, ,$(session)))) \
	if [ $$failed -ne 0 ]; then echo "what-if-10ns-paths: a session failed, so no file is written"; exit 1; fi; \
	$(foreach level,$(what_if_levels),file=$(OWN_DIR)/worst_paths_$(level).txt; \
	    { echo "Worst paths of $(level) at a 10.0 ns pixel period: $(what_if_paths_title_$(level))."; \
	      echo "Written by scripts/worst_paths.tcl in make what-if-10ns on main at $(what_if_commit)."; \
	      printf '%s\n' $(own_paths_key); \
	      cat $(foreach mode,$(call what_if_modes,$(level)),$(foreach corner,$(OWN_CORNERS),$(OWN_DIR)/$(level)/paths/$(mode).$(corner).excerpt)); \
	    } > $$file || exit 1; echo "what-if-10ns-paths: wrote $$file";)

what_if_paths_run = $(call what_if_paths_session,$(word 1,$(1)),$(word 2,$(1)),$(word 3,$(1)))
what_if_paths_session = $(call own_layout_run,paths,$(1),$(2),$(3),$(call what_if_sdc,$(1),$(2)),scripts/worst_paths.tcl,$(call what_if_design,$(1),$(3)) PATHS_EXCERPT=$(OWN_DIR)/$(1)/paths/$(2).$(3).excerpt)

# CLOCKS
# The clock report of each level on its routed database. The flat figures come from the timing
# sessions, which take the same late arrival at each register clock pin.
what-if-10ns-clocks: what-if-10ns-constraints
	@rm -rf $(foreach level,$(LEVELS),$(OWN_DIR)/$(level)/clocks)
	@mkdir -p $(foreach level,$(LEVELS),$(OWN_DIR)/$(level)/clocks)
	@failed=0; \
	$(foreach session,$(call what_if_sessions,$(LEVELS)),$(call what_if_clocks_run,$(subst /, ,$(session)))) \
	exit $$failed

what_if_clocks_run = $(call what_if_clocks_session,$(word 1,$(1)),$(word 2,$(1)),$(word 3,$(1)))
what_if_clocks_session = $(call own_layout_run,clocks,$(1),$(2),$(3),$(call what_if_sdc,$(1),$(2)),scripts/clock_report.tcl,CLOCK_DB=$(BUILD)/$(1)/final.odb SPEF=$(call own_signoff_spef,$(1),$(3)))

# SRAM PINS
# Port 1 runs on pix_clk in every mode, and port 0 joins it in BIST. The pin script ends with
# status 1 on a pin under the 0.5 ns margin, which here is a figure of the study, so such a
# session passes when every FAIL line matches the mode's pattern below. In BIST the collars drive
# wmask0 at 4'hf, which the case analysis holds constant, so those pins are not timed. Any other
# FAIL line or status fails the target.
WHAT_IF_SRAM_MODES := func bist
what_if_sram_figures_func := setup slack -?[0-9.]+ ns is under
what_if_sram_figures_bist := setup slack -?[0-9.]+ ns is under|u_sram_l[0-3]_b[01]\.u_macro/wmask0\[[0-3]\] is not timed

what_if_figure_run = log=$(OWN_DIR)/$(2)/$(1)/$(3).$(4).txt; status=0; \
    MODE=$(3) CORNER=$(4) MODE_SDC="$(5)" CORNER_LIBS="$(call own_libs_$(2),$(4))" \
    PLATFORM_DIR=$(PLATFORM_DIR) $(7) $(PNR_CMD) $(6) > $$log 2>&1 || status=$$?; \
    grep '^[a-z_]*: ' $$log | grep -v '^[a-z_]*: FAIL'; \
    findings=`grep -c '^[a-z_]*: FAIL' $$log`; \
    if [ $$status -eq 1 ] && [ $$findings -gt 0 ] && ! grep '^[a-z_]*: FAIL' $$log | grep -qvE '$(8)'; then \
        echo "what-if-10ns: $(2) $(3) $(4): $$findings FAIL lines, each a pin under the margin or held constant"; \
    elif [ $$status -ne 0 ]; then \
        failed=1; grep -m 10 '^[a-z_]*: FAIL' $$log; \
    fi;

what-if-10ns-sram: what-if-10ns-constraints
	@rm -rf $(OWN_DIR)/brassica_car/sram_pins
	@mkdir -p $(OWN_DIR)/brassica_car/sram_pins
	@failed=0; \
	$(foreach mode,$(WHAT_IF_SRAM_MODES),$(foreach corner,$(OWN_CORNERS),$(call what_if_figure_run,sram_pins,brassica_car,$(mode),$(corner),$(call what_if_sdc,brassica_car,$(mode)),scripts/sram_pin_slack.tcl,SRAM_DB=$(BUILD)/brassica_car/final.odb SPEF=$(call own_signoff_spef,brassica_car,$(corner)),$(what_if_sram_figures_$(mode))))) \
	exit $$failed

# LOCATIONS
what-if-10ns-locations: what-if-10ns-inputs
	@for level in $(LEVELS); do \
	    mkdir -p $(OWN_DIR)/$$level && rm -f $(OWN_DIR)/$$level/locations.txt; \
	    LOCATIONS_DB=$(BUILD)/$$level/final.odb LOCATIONS_FILE=$(OWN_DIR)/$$level/locations.txt \
	        $(PNR_CMD) scripts/what_if_locations.tcl > $(OWN_DIR)/$$level/locations.log 2>&1 \
	        || { tail -5 $(OWN_DIR)/$$level/locations.log; exit 1; }; \
	    grep '^what_if_locations: ' $(OWN_DIR)/$$level/locations.log; \
	done

# CLASSES
# Reads every session's reports, checks them against the timer's counts and sums, and writes
# the tables and the condensed paths of each class.
what-if-10ns-classes: what-if-10ns-timing what-if-10ns-baseline what-if-10ns-paths what-if-10ns-clocks \
                      what-if-10ns-sram what-if-10ns-locations
	@$(OWN_PYTHON) scripts/what_if_classes.py --root $(OWN_DIR) --baseline-root $(OWN_DIR)/baseline \
	    $(foreach session,$(call what_if_sessions,$(what_if_levels)),--session $(session)) \
	    $(foreach level,$(LEVELS),--locations $(level)=$(OWN_DIR)/$(level)/locations.txt) \
	    $(foreach session,$(call what_if_sessions,$(LEVELS)),--clock-report $(session)=$(OWN_DIR)/$(word 1,$(subst /, ,$(session)))/clocks/$(word 2,$(subst /, ,$(session))).$(word 3,$(subst /, ,$(session))).txt) \
	    $(foreach mode,$(WHAT_IF_SRAM_MODES),$(foreach corner,$(OWN_CORNERS),--sram-report $(mode)/$(corner)=$(OWN_DIR)/brassica_car/sram_pins/$(mode).$(corner).txt)) \
	    --title "Written by scripts/what_if_classes.py in make what-if-10ns on main at $(what_if_commit), pix_clk at 10.0 ns." \
	    --summary $(OWN_DIR)/what_if_10ns_summary.txt --excerpt $(OWN_DIR)/what_if_10ns_classes.txt \
	    > $(OWN_DIR)/classes.log 2>&1 || { cat $(OWN_DIR)/classes.log; exit 1; }
	@tail -1 $(OWN_DIR)/classes.log

# FAIL CASES
# Each bad input must stop its script with the expected message: a report cut inside a path for
# the grouping script, and a seventh bound in the functional constraints for the generator.
what_if_expect_error = log=$(OWN_DIR)/cases/$(1).log; status=0; \
    { $(4); } > $$log 2>&1 || status=$$?; \
    if [ $$status -eq $(2) ] && grep -q '$(3)' $$log; then \
        echo "what-if-10ns-fail-cases: $(1) is refused as it should be"; \
    else \
        echo "what-if-10ns-fail-cases: $(1) was not refused, exit status $$status (see $$log)"; \
        tail -5 $$log; wrong=1; \
    fi;

what-if-10ns-fail-cases:
	@rm -rf $(OWN_DIR)/cases && mkdir -p $(OWN_DIR)/cases/constraints
	@cp constraints/*.sdc $(OWN_DIR)/cases/constraints/
	@cat tests/cases/what_if_extra_bound.sdc >> $(OWN_DIR)/cases/constraints/brassica_car.func.sdc
	@wrong=0; \
	$(call what_if_expect_error,what_if_truncated_setup,2,ERROR .*the report ends inside a path, \
	    $(OWN_PYTHON) scripts/what_if_classes.py --parse-only tests/cases/what_if_truncated_setup.rpt) \
	$(call what_if_expect_error,what_if_extra_bound,1,FAIL rule .bounds of one pixel period. matches 7 lines of brassica_car.func.sdc, \
	    $(OWN_PYTHON) scripts/what_if_sdc.py --constraints $(OWN_DIR)/cases/constraints --output $(OWN_DIR)/cases/generated) \
	exit $$wrong

# ALL
what-if-10ns: what-if-10ns-classes what-if-10ns-fail-cases
	@echo "what-if-10ns: $(OWN_DIR)/what_if_10ns_summary.txt and $(OWN_DIR)/what_if_10ns_classes.txt written in `expr $$(date +%s) - $$(cat $(OWN_DIR)/started)` s"
