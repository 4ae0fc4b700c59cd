# TEST PROTOCOL
# The BIST procedure and the recovery after scan, run on the top's and the partition's final
# netlists exactly as the test protocol gives them. The rules take the kit models, the SRAM model,
# OWN_DIR, OWN_PYTHON, OWN_VERILATOR and own_expect_miss of scripts/own_checks.mk, and the
# simulator's command of tools/tools.mk.
PROTOCOL_DIR   = $(OWN_DIR)/brassica_car/protocol$(own_period_suffix)
PROTOCOL_FAULT = u_sram_l1_b0:137:21:0   # SRAM:address:bit:stuck value of the fault run
protocol_inputs = --netlist $(1) --netlist $(BUILD)/layer_engine/final.v --cell-models $(CELL_MODELS) \
    --sram-model $(SRAM_MODEL) --fault $(strip $(PROTOCOL_FAULT)) --sim "$(SIM_CMD)" --period-ns $(CHECK_PERIOD_NS)

.PHONY: own-check-protocol-brassica_car own-check-protocol-fail-case

own-check-protocol-brassica_car:
	@mkdir -p $(PROTOCOL_DIR)
	@$(OWN_PYTHON) scripts/protocol_sim.py $(call protocol_inputs,$(BUILD)/brassica_car/final.v) \
	    $(if $(OWN_VERILATOR),--verilator "$(OWN_VERILATOR)") --work $(PROTOCOL_DIR) \
	    | tee $(PROTOCOL_DIR)/report.txt

# The faulty SRAM's macro trades names with its bank partner, so the stuck bit shows under the
# partner's fail bit. Only the fault run in the event-driven simulator is needed.
protocol_case = $(OWN_DIR)/cases/protocol_swapped_sram

own-check-protocol-fail-case:
	@rm -rf $(protocol_case) && mkdir -p $(protocol_case)
	@wrong=0; \
	$(call own_expect_miss,protocol_swapped_sram,event-driven fault: fault c5:, \
	    $(OWN_PYTHON) tests/cases/protocol_swapped_sram.py --netlist $(BUILD)/brassica_car/final.v \
	        --sram $(firstword $(subst :, ,$(PROTOCOL_FAULT))) --output $(protocol_case)/brassica_car.v && \
	    $(OWN_PYTHON) scripts/protocol_sim.py $(call protocol_inputs,$(protocol_case)/brassica_car.v) \
	        --runs fault --work $(protocol_case)) \
	exit $$wrong
