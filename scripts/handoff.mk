# HAND-OFF
# GDS, abstracts, timing views, netlists with scan and BIST, parasitics and constraints of both
# levels, gathered in one folder for chip integration.
HANDOFF_DIR := $(BUILD)/handoff

.PHONY: handoff
handoff: gds-layer_engine views-layer_engine gds-brassica_car views-brassica_car
	@mkdir -p $(HANDOFF_DIR)
	@for level in $(LEVELS); do \
	    cp $(BUILD)/$$level/final.gds $(HANDOFF_DIR)/$$level.gds; \
	    cp $(BUILD)/$$level/final.v $(HANDOFF_DIR)/$$level.v; \
	    cp $(BUILD)/$$level/$$level.lef $(HANDOFF_DIR)/; \
	    for corner in $(VIEW_CORNERS); do cp $(BUILD)/$$level/$${level}_$$corner.lib $(HANDOFF_DIR)/; done; \
	    for spef in $(BUILD)/$$level/final.*.spef; do cp $$spef $(HANDOFF_DIR)/$$level.$${spef#*/final.}; done; \
	    cp $(BUILD)/$$level/scan_chains.txt $(HANDOFF_DIR)/$$level.scan_chains.txt; \
	done
	@cp constraints/*.sdc $(HANDOFF_DIR)/
	@ls $(HANDOFF_DIR)
