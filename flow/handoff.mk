# Hand-off views for SoC integration, included by the Makefile
# The views are read from the final database, which must exist (make final).

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_REPORTS := $(REPORTS_DIR)/handoff
HANDOFF_CASES := $(HANDOFF_REPORTS)/cases
# The run that made the database, named in the manifest
HANDOFF_RUN ?= $(BUILD_DIR)

corner_ss := slow
corner_ff := fast
corner_tt := typical
HANDOFF_CORNERS := ss ff tt
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/eddy_dfs_$(corner).lib)
HANDOFF_SDCS := $(HANDOFF_DIR)/eddy_dfs_func.sdc $(HANDOFF_DIR)/eddy_dfs_shift.sdc
HANDOFF_TEXT := $(HANDOFF_DIR)/eddy_dfs.lef $(HANDOFF_LIBS) $(HANDOFF_SDCS)
HANDOFF_NETLISTS := $(HANDOFF_DIR)/eddy_dfs.v $(HANDOFF_DIR)/eddy_dfs_physical.v
HANDOFF_VIEWS := $(HANDOFF_TEXT) $(HANDOFF_NETLISTS) $(HANDOFF_DIR)/eddy_dfs.gds $(HANDOFF_DIR)/eddy_dfs.spef
HANDOFF_MARGINS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_REPORTS)/block_margins_$(corner).txt)
HANDOFF_SOURCE := $(STAMP_DIR)/handoff
STA := sta -no_init -no_splash -exit

.PHONY: handoff handoff-documents check-handoff check-abstract check-models test-handoff-checks handoff-update

handoff: $(HANDOFF_VIEWS) handoff-documents check-handoff test-handoff-checks
	{ echo "# eddy_dfs hand-off views, written by flow/handoff.mk"; \
	  echo "# from $(HANDOFF_RUN), repository at $$(git describe --always --dirty --abbrev=12)"; \
	  sed -n 's|^\([0-9a-f]*\)  .*/\(.*\)$$|# source \2 sha256 \1|p' $(HANDOFF_SOURCE); \
	  cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST.sha256 -printf '%P\n' | LC_ALL=C sort | xargs sha256sum; \
	} > $(HANDOFF_DIR)/MANIFEST.sha256
	@echo "hand-off views in $(HANDOFF_DIR)"

# Source database
# The views follow the content of the final database, parasitics and GDS.
$(HANDOFF_SOURCE): FORCE
	$(call stamp,$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef $(BUILD_DIR)/6_final.gds)

# Views
$(HANDOFF_DIR)/eddy_dfs.gds: $(HANDOFF_SOURCE)
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/6_final.gds $@

$(HANDOFF_DIR)/eddy_dfs.spef: $(HANDOFF_SOURCE)
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/6_final.spef $@

$(HANDOFF_DIR)/eddy_dfs.lef $(HANDOFF_NETLISTS) &: $(HANDOFF_SOURCE) flow/handoff_views.tcl flow/settings.tcl
	@mkdir -p $(@D) $(LOG_DIR) $(REPORTS_DIR)
	$(call TIMED,handoff_views) env HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) flow/handoff_views.tcl \
	  > $(LOG_DIR)/handoff_views.log 2>&1

$(HANDOFF_DIR)/eddy_dfs_%.sdc: $(HANDOFF_SOURCE) flow/handoff_sdc.tcl constraints/%.sdc $(FLOW_COMMON)
	@mkdir -p $(@D) $(LOG_DIR) $(REPORTS_DIR)
	$(call TIMED,handoff_$*_sdc) env SDC_FILE=constraints/$*.sdc HANDOFF_MODE=$* HANDOFF_SDC=$@ \
	  $(OPENROAD) flow/handoff_sdc.tcl > $(LOG_DIR)/handoff_$*_sdc.log 2>&1

# Each corner in a session of its own
$(HANDOFF_DIR)/eddy_dfs_%.lib: $(HANDOFF_SOURCE) flow/handoff_model.tcl constraints/soc_model.sdc flow/settings.tcl flow/common.tcl
	@mkdir -p $(@D) $(LOG_DIR) $(REPORTS_DIR)
	$(call TIMED,handoff_$*_model) env HANDOFF_CORNER=$(corner_$*) HANDOFF_MODEL=$@ \
	  $(OPENROAD) flow/handoff_model.tcl > $(LOG_DIR)/handoff_$*_model.log 2>&1

# The specification, the interface specification, the integration notes and
# the model go as committed, never from the work tree.
handoff-documents:
	rm -rf $(HANDOFF_DIR)/doc $(HANDOFF_DIR)/model
	@mkdir -p $(HANDOFF_DIR)
	git archive HEAD doc/spec.rst doc/interface.rst doc/integration.rst model | tar -x -C $(HANDOFF_DIR)

# Checks
check-handoff: check-abstract check-models

check-abstract: $(HANDOFF_DIR)/eddy_dfs.lef $(HANDOFF_DIR)/eddy_dfs.v
	@mkdir -p $(HANDOFF_REPORTS)
	CHECK_LEF=$(HANDOFF_DIR)/eddy_dfs.lef CHECK_NETLIST=$(HANDOFF_DIR)/eddy_dfs.v CHECK_REPORT=$(HANDOFF_REPORTS)/abstract.txt \
	  $(OPENROAD) scripts/handoff_check_abstract.tcl > $(HANDOFF_REPORTS)/abstract.log 2>&1

# The block's own margins at a corner, the reference of the model check
$(HANDOFF_REPORTS)/block_margins_%.txt: $(HANDOFF_SOURCE) scripts/handoff_block_margins.tcl scripts/handoff_margins.tcl constraints/soc_model.sdc
	@mkdir -p $(@D)
	$(call TIMED,handoff_$*_margins) env CHECK_CORNER=$(corner_$*) CHECK_DB=$(BUILD_DIR)/6_final.odb \
	  CHECK_SPEF=$(BUILD_DIR)/6_final.spef CHECK_REFERENCE=$@ \
	  $(OPENROAD) scripts/handoff_block_margins.tcl > $(HANDOFF_REPORTS)/block_margins_$*.log 2>&1

# Every corner is compared before the target fails.
check-models: $(HANDOFF_LIBS) $(HANDOFF_MARGINS)
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  CHECK_CORNER=$$corner CHECK_MODEL=$(HANDOFF_DIR)/eddy_dfs_$$corner.lib \
	    CHECK_REFERENCE=$(HANDOFF_REPORTS)/block_margins_$$corner.txt CHECK_REPORT=$(HANDOFF_REPORTS)/model_$$corner.txt \
	    $(STA) scripts/handoff_check_model.tcl > $(HANDOFF_REPORTS)/model_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) model_.*_arcs ' $(HANDOFF_REPORTS)/model_$$corner.txt || status=1; \
	done; \
	exit $$status

# Failing inputs
# The abstract check must fail on a LEF without a pin and on one with a
# wider outline, and the model check on a fast model written with the slow
# corner loaded.
$(HANDOFF_CASES)/eddy_dfs_ff_two_corners.lib: $(HANDOFF_SOURCE) tests/cases/two_corner_model.tcl constraints/soc_model.sdc
	@mkdir -p $(@D)
	CASE_MODEL=$@ $(OPENROAD) tests/cases/two_corner_model.tcl > $(HANDOFF_CASES)/two_corner_model.log 2>&1

test-handoff-checks: $(HANDOFF_DIR)/eddy_dfs.lef $(HANDOFF_DIR)/eddy_dfs.v $(HANDOFF_REPORTS)/block_margins_ff.txt \
  $(HANDOFF_CASES)/eddy_dfs_ff_two_corners.lib
	@mkdir -p $(HANDOFF_CASES)
	tclsh tests/cases/break_abstract.tcl $(HANDOFF_DIR)/eddy_dfs.lef $(HANDOFF_CASES)
	if CHECK_LEF=$(HANDOFF_CASES)/no_rpt_valid.lef CHECK_NETLIST=$(HANDOFF_DIR)/eddy_dfs.v \
	  CHECK_REPORT=$(HANDOFF_CASES)/no_rpt_valid.txt $(OPENROAD) scripts/handoff_check_abstract.tcl \
	  > $(HANDOFF_CASES)/no_rpt_valid.log 2>&1; then echo "abstract check passed a LEF without rpt_valid"; exit 1; fi
	grep '^FAIL pins_missing 1 ' $(HANDOFF_CASES)/no_rpt_valid.txt
	if CHECK_LEF=$(HANDOFF_CASES)/wide_outline.lef CHECK_NETLIST=$(HANDOFF_DIR)/eddy_dfs.v \
	  CHECK_REPORT=$(HANDOFF_CASES)/wide_outline.txt $(OPENROAD) scripts/handoff_check_abstract.tcl \
	  > $(HANDOFF_CASES)/wide_outline.log 2>&1; then echo "abstract check passed a wider outline"; exit 1; fi
	grep '^FAIL outline_um ' $(HANDOFF_CASES)/wide_outline.txt
	if CHECK_CORNER=ff CHECK_MODEL=$(HANDOFF_CASES)/eddy_dfs_ff_two_corners.lib \
	  CHECK_REFERENCE=$(HANDOFF_REPORTS)/block_margins_ff.txt CHECK_REPORT=$(HANDOFF_CASES)/model_ff_two_corners.txt \
	  $(STA) scripts/handoff_check_model.tcl > $(HANDOFF_CASES)/model_ff_two_corners.log 2>&1; then \
	  echo "model check passed a fast model with the slow clock-to-output"; exit 1; fi
	grep '^FAIL model_ff_rpt_valid_clk_output ' $(HANDOFF_CASES)/model_ff_two_corners.txt

# Committed text views
# Copies the LEF, the Liberty and SDC views and the manifest into handoff/
# for a commit. The netlists, GDS and SPEF stay out of git, under their
# sha256 in the manifest.
handoff-update: handoff
	cp $(HANDOFF_TEXT) $(HANDOFF_DIR)/MANIFEST.sha256 handoff/
