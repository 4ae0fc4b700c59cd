# CLOCK FIGURES
# Nominal clock arrivals of the top, judged against the trunk's targets. The flat form links the
# four partitions' netlists under the top and reads sign-off's SPEF of both levels.
CLOCK_FIGURES_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
clock_figures_table    = CLOCK_FIGURES_TSV=$(OWN_DIR)/$(1)/$(2)/$(3).$(4).tsv

.PHONY: own-check-clock-figures clock-figures clock-figures-stage

# own-check-clock-figures judges the targets, clock-figures only reports the same figures.
CLOCK_FIGURES_JUDGE ?= 1
own-check-clock-figures:
	@mkdir -p $(OWN_DIR)/flat/clock_figures
	@failed=0; \
	$(foreach mode,$(brassica_car_MODES),$(foreach corner,$(CLOCK_FIGURES_CORNERS),$(call own_layout_run,clock_figures,flat,$(mode),$(corner),constraints/brassica_car.$(mode).sdc,scripts/clock_figures.tcl,$(call own_flat_top,$(corner)) CLOCK_TARGETS=$(CLOCK_FIGURES_JUDGE) $(call clock_figures_table,flat,clock_figures,$(mode),$(corner))))) \
	exit $$failed

clock-figures:
	@$(MAKE) --no-print-directory own-check-clock-figures CLOCK_FIGURES_JUDGE=0

# The same figures on a layout database of the top, with the partitions' timing views. The tree
# stage has no extraction, so its wires are estimated from placement. The routed stages read the
# flow's own SPEF, which is written at the slow and fast corners only.
CLOCK_FIGURES_STAGES := cts route balance final
clock_figures_spef_cts   =
clock_figures_spef_route = $(BUILD)/brassica_car/route.$(1).spef
clock_figures_spef_balance = $(BUILD)/brassica_car/balance.$(1).spef
clock_figures_spef_final = $(BUILD)/brassica_car/final.$(1).spef

clock-figures-stage:
	@if [ -z "$(filter $(CLOCK_FIGURES_STAGES),$(STAGE))" ] || [ $(words $(STAGE)) -ne 1 ]; then \
	    echo "clock-figures-stage: STAGE must be one of $(CLOCK_FIGURES_STAGES)"; exit 2; fi
	@mkdir -p $(OWN_DIR)/brassica_car/clock_figures_$(STAGE)
	@failed=0; \
	$(foreach mode,$(brassica_car_MODES),$(foreach corner,$(OWN_CORNERS),$(call own_layout_run,clock_figures_$(STAGE),brassica_car,$(mode),$(corner),constraints/brassica_car.$(mode).sdc,scripts/clock_figures.tcl,CLOCK_DB=$(BUILD)/brassica_car/$(STAGE).odb SPEF="$(call clock_figures_spef_$(STAGE),$(corner))" CLOCK_TARGETS=1 $(call clock_figures_table,brassica_car,clock_figures_$(STAGE),$(mode),$(corner))))) \
	exit $$failed

# One line per grade, mode and corner, and the trunk's arrivals, from both grades' flat tables
# (make clock-figures and make GRADE=100mhz clock-figures first). The record's excerpt is this
# output.
CLOCK_FIGURES_RUN ?= the working tree's layouts
.PHONY: clock-figures-table
clock-figures-table:
	@$(PYTHON_EXE) scripts/clock_figures_table.py \
	    --title "Clock figures of both tops ($(CLOCK_FIGURES_RUN)): flat form, sign-off's SPEF, nominal arrivals in ns; written by make clock-figures-table (scripts/clock_figures_table.py)." \
	    --grade 80MHz build/own_checks/flat/clock_figures --grade 100MHz build/100mhz/own_checks/flat/clock_figures
