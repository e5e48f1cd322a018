# Own checks on the final database and netlist, included by the Makefile

OWN_DB ?= $(BUILD_DIR)/6_final.odb
OWN_NETLIST ?= $(BUILD_DIR)/6_final.v
OWN_REPORTS := $(REPORTS_DIR)/own
OWN_CASES := $(REPORTS_DIR)/own/cases
OWN_WORK := $(BUILD_DIR)/own
CELL_MODELS := $(OWN_WORK)/asap7_cells.v
CHECK_TIMEOUT := timeout 1800

.PHONY: own-checks check-scan-shift check-reset-x check-layout-figures test-own-checks

own-checks: check-scan-shift check-reset-x check-layout-figures

$(CELL_MODELS): scripts/cell_models.tcl
	@mkdir -p $(@D)
	tclsh scripts/cell_models.tcl $@

check-scan-shift: $(CELL_MODELS)
	tclsh scripts/netlist_sim.tcl scan_shift $(OWN_NETLIST) $(CELL_MODELS) $(OWN_REPORTS)/scan_shift.txt

check-reset-x: $(CELL_MODELS)
	tclsh scripts/netlist_sim.tcl reset_x $(OWN_NETLIST) $(CELL_MODELS) $(OWN_REPORTS)/reset_x.txt

check-layout-figures:
	@mkdir -p $(OWN_REPORTS)
	CHECK_DB=$(OWN_DB) CHECK_REPORT=$(OWN_REPORTS)/layout_figures.txt \
	  $(CHECK_TIMEOUT) $(OPENROAD) scripts/layout_figures.tcl > $(OWN_REPORTS)/layout_figures.log 2>&1

# Failing inputs
# Each check must fail on its bad input with the expected line. The layout
# check also runs on the placed database, which has no clock tree yet.
test-own-checks: $(CELL_MODELS)
	@mkdir -p $(OWN_CASES)
	CASE_DB=$(OWN_DB) CASE_NETLIST=$(OWN_WORK)/broken_chain.v \
	  $(OPENROAD) tests/cases/break_scan_chain.tcl > $(OWN_CASES)/break_scan_chain.log
	if tclsh scripts/netlist_sim.tcl scan_shift $(OWN_WORK)/broken_chain.v $(CELL_MODELS) \
	  $(OWN_CASES)/scan_shift.txt > /dev/null; then echo "scan shift passed a broken chain"; exit 1; fi
	grep '^FAIL scan_chain_3 lost' $(OWN_CASES)/scan_shift.txt
	CASE_DB=$(OWN_DB) CASE_NETLIST=$(OWN_WORK)/unreset_valid.v \
	  $(OPENROAD) tests/cases/unreset_valid.tcl > $(OWN_CASES)/unreset_valid.log
	if tclsh scripts/netlist_sim.tcl reset_x $(OWN_WORK)/unreset_valid.v $(CELL_MODELS) \
	  $(OWN_CASES)/reset_x.txt > /dev/null; then echo "reset check passed an unknown rpt_valid"; exit 1; fi
	grep '^FAIL reset_x_control_outputs_unknown' $(OWN_CASES)/reset_x.txt
	if CHECK_DB=$(OWN_DB) CHECK_SETTINGS=tests/cases/tight_layout_limits.tcl CHECK_REPORT=$(OWN_CASES)/tight_limits.txt \
	  $(CHECK_TIMEOUT) $(OPENROAD) scripts/layout_figures.tcl > $(OWN_CASES)/tight_limits.log 2>&1; then \
	  echo "layout figures passed impossible limits"; exit 1; fi
	for figure in utilization_pct slvt_cells_pct clk_insertion_slow_ps clk_skew_slow_ps sram_clock_lead_fast_ps; do \
	  grep "^FAIL $$figure " $(OWN_CASES)/tight_limits.txt; done
	if CHECK_DB=$(BUILD_DIR)/5_place.odb CHECK_REPORT=$(OWN_CASES)/no_tree.txt \
	  $(CHECK_TIMEOUT) $(OPENROAD) scripts/layout_figures.tcl > $(OWN_CASES)/no_tree.log 2>&1; then \
	  echo "layout figures passed a database without a clock tree"; exit 1; fi
	grep '^FAIL clock_tree_clk ' $(OWN_CASES)/no_tree.txt
