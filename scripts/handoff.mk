# HAND-OFF
# GDS, abstracts, timing views, netlists with scan and BIST, parasitics and constraints of both
# levels, gathered in one folder for chip integration. The parasitics are sign-off's own
# extraction, which its slack figures rest on, so a hand-off follows a sign-off run of the same
# layouts. The constraints are written for each level, mode and corner with the final layout's
# clock arrival in the port delays, so that they read nothing outside the folder.
HANDOFF_DIR  := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/handoff_logs

.PHONY: handoff handoff-grade handoff-gather handoff-sdc handoff-sdc-check handoff-sdc-compare handoff-files \
        handoff-sdc-fail-case

# Each grade has a folder of its own under its build folder, with that grade's partition budgets
# in the constraints.
handoff:
	$(MAKE) --no-print-directory GRADE=80mhz handoff-grade
	$(MAKE) --no-print-directory GRADE=100mhz handoff-grade

handoff-grade: gds-layer_engine views-layer_engine gds-brassica_car views-brassica_car
	@$(MAKE) --no-print-directory handoff-gather
	@$(MAKE) --no-print-directory handoff-sdc
	@$(MAKE) --no-print-directory handoff-sdc-check
	@$(MAKE) --no-print-directory handoff-sdc-fail-case
	@$(MAKE) --no-print-directory handoff-sdc-compare
	@$(MAKE) --no-print-directory handoff-files

# LAYOUT VIEWS
# Sign-off's parasitics are taken only where its run read this very final.def.
handoff-gather:
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	@set -e; for level in $(LEVELS); do \
	    signed=$$(grep -o "\"[^\"]*/$$level/final\.def\": \"[0-9a-f]*\"" $(BUILD)/signoff/$$level/report.json | cut -d'"' -f4) \
	        || signed=none; \
	    if [ "$$signed" != "$$(sha256sum < $(BUILD)/$$level/final.def | cut -c1-64)" ]; then \
	        echo "handoff: sign-off's run of $$level read another final.def, so its parasitics do not fit; run make signoff-$$level"; \
	        exit 1; \
	    fi; \
	    cp $(BUILD)/$$level/final.gds $(HANDOFF_DIR)/$$level.gds; \
	    cp $(BUILD)/$$level/final.v $(HANDOFF_DIR)/$$level.v; \
	    cp $(BUILD)/$$level/$$level.lef $(HANDOFF_DIR)/; \
	    cp $(BUILD)/$$level/scan_chains.txt $(HANDOFF_DIR)/$$level.scan_chains.txt; \
	    for corner in $(VIEW_CORNERS); do \
	        cp $(BUILD)/$$level/$${level}_$$corner.lib $(HANDOFF_DIR)/; \
	        cp $(BUILD)/signoff/$$level/parasitics/$$corner.spef $(HANDOFF_DIR)/$$level.$$corner.spef; \
	    done; \
	done
	@echo "handoff: layout views of $(LEVELS) gathered in $(HANDOFF_DIR)"

# LIBERTY
# The kit's cells at the corner, and the SRAM's typical view as sign-off reads it. The top also
# reads the partition's view of the corner from the folder.
handoff_kit_libs_layer_engine = $(KIT_LIB_DIR)/sky130_fd_sc_hd__$(1).lib
handoff_kit_libs_brassica_car = $(KIT_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
handoff_views_layer_engine    =
handoff_views_brassica_car    = layer_engine_$(1).lib

# CONSTRAINTS
# One session for each level, mode and corner: the final layout with the folder's parasitics,
# the mode's constraints with sign-off's port budget procedures, and the same constraints written
# again with the reference registers' clock arrival as plain numbers. Each session names its
# corner as sign-off does, so that the file takes that corner's SRAM factors.
handoff_sdc_run = log=$(HANDOFF_LOGS)/$(1).$(2).$(3).sdc.log; \
    LEVEL=$(1) MODE=$(2) CORNER=$(3) SIGNOFF_CORNER=$(3) HANDOFF_DB=$(BUILD)/$(1)/final.odb \
    CORNER_LIBS="$(call handoff_kit_libs_$(1),$(3)) $(addprefix $(HANDOFF_DIR)/,$(call handoff_views_$(1),$(3)))" \
    SPEF=$(HANDOFF_DIR)/$(1).$(3).spef MODE_SDC=constraints/$(1).$(2).sdc \
    HANDOFF_SDC=$(HANDOFF_DIR)/$(1).$(2).$(3).sdc PORT_BUDGET_PROCEDURES=$(SIGNOFF_SDC_DIR)/sdc.tcl \
    $(PNR_CMD) scripts/handoff_sdc.tcl > $$log 2>&1 || failed=1; \
    grep '^handoff_sdc: ' $$log;

handoff-sdc:
	@mkdir -p $(HANDOFF_LOGS)
	@failed=0; \
	$(foreach level,$(LEVELS),$(foreach mode,$($(level)_MODES),$(foreach corner,$(VIEW_CORNERS),$(call handoff_sdc_run,$(level),$(mode),$(corner))))) \
	exit $$failed

# CONSTRAINT CHECK
# Each hand-off SDC in a fresh timer session with the folder's netlist, views and parasitics
# and the kit's Liberty alone. The timer is OpenSTA, as in sign-off, because the layout tool's
# timer was seen 16 ps away from sign-off's on one cell arc at the fast corner.
HANDOFF_STA             ?= sta -no_splash -exit
HANDOFF_TCLSH           ?= tclsh
HANDOFF_SUMMARY         := $(HANDOFF_LOGS)/check_summary.txt
HANDOFF_SLACK_TOLERANCE := 0.005   # ns, between the check's and sign-off's worst slacks

handoff_check_run = log=$(HANDOFF_LOGS)/$(1).$(2).$(3).check.log; \
    LEVEL=$(1) MODE=$(2) CORNER=$(3) HANDOFF_DIR=$(HANDOFF_DIR) KIT_LIBS="$(call handoff_kit_libs_$(1),$(3))" \
    HANDOFF_VIEWS="$(call handoff_views_$(1),$(3))" $(HANDOFF_STA) scripts/handoff_sdc_check.tcl > $$log 2>&1 || failed=1; \
    grep '^handoff_sdc_check: ' $$log >> $(HANDOFF_SUMMARY);

handoff-sdc-check:
	@mkdir -p $(HANDOFF_LOGS)
	@: > $(HANDOFF_SUMMARY)
	@failed=0; \
	$(foreach level,$(LEVELS),$(foreach mode,$($(level)_MODES),$(foreach corner,$(VIEW_CORNERS),$(call handoff_check_run,$(level),$(mode),$(corner))))) \
	grep -v ' passed$$' $(HANDOFF_SUMMARY); \
	echo "handoff_sdc_check: $$(grep -c ' passed$$' $(HANDOFF_SUMMARY)) of $(words $(foreach level,$(LEVELS),$(foreach mode,$($(level)_MODES),$(VIEW_CORNERS)))) SDC files passed"; \
	exit $$failed

# The check's worst slacks against sign-off's figures of the same level, mode and corner.
handoff-sdc-compare:
	@HANDOFF_SUMMARY=$(HANDOFF_SUMMARY) SLACK_TOLERANCE=$(HANDOFF_SLACK_TOLERANCE) \
	    HANDOFF_EXPECTED="$(foreach level,$(LEVELS),$(foreach mode,$($(level)_MODES),$(addprefix $(level).$(mode).,$(VIEW_CORNERS))))" \
	    SIGNOFF_REPORTS="$(foreach level,$(LEVELS),$(level)=$(BUILD)/signoff/$(level)/report.json)" \
	    $(HANDOFF_TCLSH) scripts/handoff_sdc_compare.tcl

# The check must fail on an SDC that reads a repository file and names a port that the
# partition lacks, and on a missing SDC, each with its own finding.
HANDOFF_FAIL_DIR    := $(HANDOFF_LOGS)/fail_case
HANDOFF_FAIL_CORNER := ss_100C_1v60

handoff-sdc-fail-case:
	@rm -rf $(HANDOFF_FAIL_DIR)
	@mkdir -p $(HANDOFF_FAIL_DIR)
	@ln -s $(abspath $(HANDOFF_DIR)/layer_engine.v $(HANDOFF_DIR)/layer_engine.$(HANDOFF_FAIL_CORNER).spef) $(HANDOFF_FAIL_DIR)/
	@cp tests/cases/handoff_sdc_bad.sdc $(HANDOFF_FAIL_DIR)/layer_engine.bad.$(HANDOFF_FAIL_CORNER).sdc
	@for mode in bad missing; do \
	    LEVEL=layer_engine MODE=$$mode CORNER=$(HANDOFF_FAIL_CORNER) HANDOFF_DIR=$(HANDOFF_FAIL_DIR) \
	        KIT_LIBS="$(call handoff_kit_libs_layer_engine,$(HANDOFF_FAIL_CORNER))" \
	        $(HANDOFF_STA) scripts/handoff_sdc_check.tcl > $(HANDOFF_FAIL_DIR)/$$mode.log 2>&1; status=$$?; \
	    if [ $$status -ne 1 ]; then \
	        echo "handoff_sdc_check: the $$mode case ended with $$status, not as a failed check"; exit 1; \
	    fi; \
	done
	@for finding in "runs source" "'seq_tile_strt' not found" "has no layer_engine.missing"; do \
	    grep -q "$$finding" $(HANDOFF_FAIL_DIR)/*.log || { echo "handoff_sdc_check: no finding \"$$finding\" in the bad cases"; exit 1; }; \
	done
	@grep -h '^handoff_sdc_check: FAIL' $(HANDOFF_FAIL_DIR)/*.log
	@echo "handoff_sdc_check: the bad and the missing SDC fail as they must"

# FILE LIST
# Every file of the folder with its level, mode and corner, what it holds, the target that
# built it, its hash, and the commit that the hand-off was made from.
handoff_rows = $(foreach level,$(LEVELS), \
    $(level).gds:$(level):-:-:stream:gds-$(level) \
    $(level).lef:$(level):-:-:abstract:views-$(level) \
    $(level).v:$(level):-:-:netlist:finish-$(level) \
    $(level).scan_chains.txt:$(level):-:-:scan_chains:place-$(level) \
    $(foreach corner,$(VIEW_CORNERS), \
        $(level)_$(corner).lib:$(level):-:$(corner):timing_view:views-$(level) \
        $(level).$(corner).spef:$(level):-:$(corner):parasitics:signoff-$(level)) \
    $(foreach mode,$($(level)_MODES),$(foreach corner,$(VIEW_CORNERS), \
        $(level).$(mode).$(corner).sdc:$(level):$(mode):$(corner):constraints:handoff-sdc)))

handoff-files:
	@commit=$$(git rev-parse HEAD); \
	worktree=$$(if [ -z "$$(git status --porcelain)" ]; then echo clean; else echo dirty; fi); \
	list=$(HANDOFF_DIR)/MANIFEST.csv; \
	{ echo "file,level,mode,corner,content,target,sha256,commit,worktree"; \
	  for row in $(handoff_rows); do \
	      file=$${row%%:*}; \
	      test -f $(HANDOFF_DIR)/$$file || { echo "handoff: $$file is missing from the folder" >&2; exit 1; }; \
	      echo "$$(echo $$row | tr : ,),$$(sha256sum < $(HANDOFF_DIR)/$$file | cut -c1-64),$$commit,$$worktree"; \
	  done; } > $$list.new; \
	for file in $$(ls $(HANDOFF_DIR)); do \
	    case $$file in MANIFEST.csv*) continue ;; esac; \
	    cut -d, -f1 $$list.new | grep -qxF $$file || { echo "handoff: $$file is in the folder but not in the file list"; exit 1; }; \
	done; \
	mv $$list.new $$list; \
	echo "handoff: $$(( $$(wc -l < $$list) - 1 )) files listed in $$list, commit $$commit, worktree $$worktree"
