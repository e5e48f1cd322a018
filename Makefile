# eddy_dfs build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 8
# Detailed routing is most of the run and scales further.
ROUTE_THREADS ?= 12
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/eddy_dfs
REPORTS_DIR := $(BUILD_DIR)/reports
LOG_DIR := $(BUILD_DIR)/logs

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
CONSTRAINTS := constraints/func.sdc constraints/clocks.sdc
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(CONSTRAINTS)

export NUM_THREADS
export RTL_FILES
export RESULTS_DIR := $(BUILD_DIR)
export REPORTS_DIR
export SDC_FILE := constraints/func.sdc
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)
TIMED = /usr/bin/time -f "$(1): %e s elapsed, %M kB peak" -a -o $(REPORTS_DIR)/runtime.txt

.PHONY: signoff-verdict test-signoff-verdict congestion-map synth floorplan pdn scan place cts shift-hold route eco final signoff signoff-steps flow-ci check-floorplan test-check-floorplan ci handoff formal crossing-test clean FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
scan: $(BUILD_DIR)/4_scan.odb
place: $(BUILD_DIR)/5_place.odb
cts: $(BUILD_DIR)/6_cts.odb
shift-hold: $(BUILD_DIR)/6_1_shift_hold.odb
route: $(BUILD_DIR)/7_route.odb
eco: $(BUILD_DIR)/7_9_eco.odb
final: $(BUILD_DIR)/6_final.odb

# Input stamps
# A stage reruns when the content of its inputs or the thread count changes,
# not their dates, so a fresh checkout reuses a build folder that still holds
# the same stages. The stamp is rewritten only when its hash list changes.
STAMP_DIR := $(BUILD_DIR)/stamps
define stamp
	@mkdir -p $(STAMP_DIR)
	@{ echo "threads $(or $(2),$(NUM_THREADS))"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMP_DIR)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(DESIGN_JSON) flow/synth.tcl flow/settings.tcl)
$(STAMP_DIR)/floorplan: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$(BUILD_DIR)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON))
$(STAMP_DIR)/pdn: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON))
$(STAMP_DIR)/scan: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call stamp,$(BUILD_DIR)/3_pdn.odb flow/scan.tcl $(FLOW_COMMON))
$(STAMP_DIR)/place: $(BUILD_DIR)/4_scan.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_scan.odb flow/place.tcl $(FLOW_COMMON))
$(STAMP_DIR)/cts: $(BUILD_DIR)/5_place.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_place.odb flow/cts.tcl flow/reports.tcl $(FLOW_COMMON))
$(STAMP_DIR)/shift_hold: $(BUILD_DIR)/6_cts.odb FORCE
	$(call stamp,$(BUILD_DIR)/6_cts.odb flow/shift_hold.tcl flow/reports.tcl constraints/shift.sdc $(FLOW_COMMON))
$(STAMP_DIR)/route: $(BUILD_DIR)/6_1_shift_hold.odb FORCE
	$(call stamp,$(BUILD_DIR)/6_1_shift_hold.odb flow/route.tcl flow/reports.tcl $(FLOW_COMMON),$(ROUTE_THREADS))
$(STAMP_DIR)/eco_repair: $(BUILD_DIR)/7_route.odb FORCE
	$(call stamp,$(BUILD_DIR)/7_route.odb flow/eco.tcl flow/reports.tcl $(FLOW_COMMON))
$(STAMP_DIR)/eco: $(BUILD_DIR)/7_3_repaired.odb FORCE
	$(call stamp,$(BUILD_DIR)/7_3_repaired.odb flow/eco_route.tcl flow/reports.tcl $(FLOW_COMMON),$(ROUTE_THREADS))
$(STAMP_DIR)/eco2_repair: $(BUILD_DIR)/7_3_eco.odb FORCE
	$(call stamp,$(BUILD_DIR)/7_3_eco.odb flow/eco.tcl flow/reports.tcl $(FLOW_COMMON))
$(STAMP_DIR)/eco2: $(BUILD_DIR)/7_4_repaired.odb FORCE
	$(call stamp,$(BUILD_DIR)/7_4_repaired.odb flow/eco_route.tcl flow/reports.tcl $(FLOW_COMMON),$(ROUTE_THREADS))
$(STAMP_DIR)/eco3_repair: $(BUILD_DIR)/7_4_eco.odb FORCE
	$(call stamp,$(BUILD_DIR)/7_4_eco.odb $(BUILD_DIR)/7_4_eco.spef flow/eco_skew.tcl flow/reports.tcl $(FLOW_COMMON))
$(STAMP_DIR)/eco3: $(BUILD_DIR)/7_5_repaired.odb FORCE
	$(call stamp,$(BUILD_DIR)/7_5_repaired.odb flow/eco_route.tcl flow/reports.tcl $(FLOW_COMMON),$(ROUTE_THREADS))
$(STAMP_DIR)/eco4_repair: $(BUILD_DIR)/7_5_eco.odb FORCE
	$(call stamp,$(BUILD_DIR)/7_5_eco.odb flow/pin_clearance.tcl $(FLOW_COMMON))
$(STAMP_DIR)/eco4: $(BUILD_DIR)/7_6_repaired.odb FORCE
	$(call stamp,$(BUILD_DIR)/7_6_repaired.odb flow/eco_route.tcl flow/reports.tcl $(FLOW_COMMON),$(ROUTE_THREADS))
$(STAMP_DIR)/eco_slew_repair: $(BUILD_DIR)/7_8_eco.odb FORCE
	$(call stamp,$(BUILD_DIR)/7_8_eco.odb $(BUILD_DIR)/7_8_eco.spef flow/clock_slew.tcl $(FLOW_COMMON))
$(STAMP_DIR)/eco_slew: $(BUILD_DIR)/7_9_repaired.odb FORCE
	$(call stamp,$(BUILD_DIR)/7_9_repaired.odb $(BUILD_DIR)/7_9_action.txt flow/eco_route.tcl flow/reports.tcl $(FLOW_COMMON),$(ROUTE_THREADS))
$(STAMP_DIR)/final: $(BUILD_DIR)/7_9_eco.odb FORCE
	$(call stamp,$(BUILD_DIR)/7_9_eco.odb flow/final.tcl flow/gds.py $(FLOW_COMMON))

# Stages

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	$(call TIMED,synth) yosys -c flow/synth.tcl -l $(LOG_DIR)/1_synth.log > /dev/null

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan
	$(call TIMED,floorplan) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log

$(BUILD_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn
	$(call TIMED,pdn) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/3_pdn.log

$(BUILD_DIR)/4_scan.odb: $(STAMP_DIR)/scan
	$(call TIMED,scan) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOG_DIR)/4_scan.log

$(BUILD_DIR)/5_place.odb: $(STAMP_DIR)/place
	$(call TIMED,place) $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOG_DIR)/5_place.log

$(BUILD_DIR)/6_cts.odb: $(STAMP_DIR)/cts
	$(call TIMED,cts) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/6_cts.log

# Shift-mode hold repair reads the shift constraints in a session of its own.
$(BUILD_DIR)/6_1_shift_hold.odb: $(STAMP_DIR)/shift_hold
	$(call TIMED,shift_hold) env SDC_FILE=constraints/shift.sdc $(OPENROAD) flow/shift_hold.tcl 2>&1 \
	  | tee $(LOG_DIR)/6_1_shift_hold.log

$(BUILD_DIR)/7_route.odb: $(STAMP_DIR)/route
	$(call TIMED,route) env NUM_THREADS=$(ROUTE_THREADS) openroad -no_init -exit -threads $(ROUTE_THREADS) \
	  flow/route.tcl 2>&1 | tee $(LOG_DIR)/7_route.log

# The repair on extracted parasitics and the routing of what it touched run
# in two sessions (see flow/eco.tcl), in two rounds: the second takes the
# few paths that the first round's routing moved.
$(BUILD_DIR)/7_3_repaired.odb: $(STAMP_DIR)/eco_repair
	$(call TIMED,eco_repair) env ECO_FROM=7_route ECO_STAGE=7_3 $(OPENROAD) flow/eco.tcl 2>&1 \
	  | tee $(LOG_DIR)/7_3_repaired.log

$(BUILD_DIR)/7_3_eco.odb: $(STAMP_DIR)/eco
	$(call TIMED,eco_route) env ECO_STAGE=7_3 NUM_THREADS=$(ROUTE_THREADS) openroad -no_init -exit \
	  -threads $(ROUTE_THREADS) flow/eco_route.tcl 2>&1 | tee $(LOG_DIR)/7_3_eco.log

$(BUILD_DIR)/7_4_repaired.odb: $(STAMP_DIR)/eco2_repair
	$(call TIMED,eco2_repair) env ECO_FROM=7_3_eco ECO_STAGE=7_4 ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=12 \
	  ECO_SLEW_MARGIN=20 $(OPENROAD) flow/eco.tcl 2>&1 \
	  | tee $(LOG_DIR)/7_4_repaired.log

$(BUILD_DIR)/7_4_eco.odb: $(STAMP_DIR)/eco2
	$(call TIMED,eco2_route) env ECO_STAGE=7_4 NUM_THREADS=$(ROUTE_THREADS) openroad -no_init -exit \
	  -threads $(ROUTE_THREADS) flow/eco_route.tcl 2>&1 | tee $(LOG_DIR)/7_4_eco.log

# A third round gives the setup endpoints that repair could not mend a later
# capture clock (flow/eco_skew.tcl).
$(BUILD_DIR)/7_5_repaired.odb: $(STAMP_DIR)/eco3_repair
	$(call TIMED,eco3_repair) env ECO_FROM=7_4_eco ECO_STAGE=7_5 $(OPENROAD) flow/eco_skew.tcl 2>&1 \
	  | tee $(LOG_DIR)/7_5_repaired.log

$(BUILD_DIR)/7_5_eco.odb: $(STAMP_DIR)/eco3
	$(call TIMED,eco3_route) env ECO_STAGE=7_5 NUM_THREADS=$(ROUTE_THREADS) openroad -no_init -exit \
	  -threads $(ROUTE_THREADS) flow/eco_route.tcl 2>&1 | tee $(LOG_DIR)/7_5_eco.log

# A fourth round keeps the layer above each boundary pin free of wires
# (flow/pin_clearance.tcl), so that the abstract leaves a way into each pin.
$(BUILD_DIR)/7_6_repaired.odb: $(STAMP_DIR)/eco4_repair
	$(call TIMED,eco4_repair) env ECO_FROM=7_5_eco ECO_STAGE=7_6 $(OPENROAD) flow/pin_clearance.tcl 2>&1 \
	  | tee $(LOG_DIR)/7_6_repaired.log

$(BUILD_DIR)/7_6_eco.odb: $(STAMP_DIR)/eco4
	$(call TIMED,eco4_route) env ECO_STAGE=7_6 NUM_THREADS=$(ROUTE_THREADS) openroad -no_init -exit \
	  -threads $(ROUTE_THREADS) flow/eco_route.tcl 2>&1 | tee $(LOG_DIR)/7_6_eco.log

# Closing rounds
# Rounds five and six act only where the database before them misses setup
# at SS or hold at FF on its own extracted parasitics, since the detailed
# router does not repeat exactly (flow/eco_close.tcl decides and says why):
# a setup miss gets round three's useful skew and setup repair, a hold miss
# round two's repair, and a database that meets both passes on unchanged.
# The pin clearances of round four stay in place until the final stage.
# close_round: stage, round, database before it
define close_round
$$(STAMP_DIR)/eco$(2)_repair: $$(BUILD_DIR)/$(3).odb FORCE
	$$(call stamp,$$(BUILD_DIR)/$(3).odb $$(BUILD_DIR)/$(3).spef flow/eco_close.tcl flow/eco_skew.tcl flow/eco.tcl flow/reports.tcl $$(FLOW_COMMON))
$$(STAMP_DIR)/eco$(2): $$(BUILD_DIR)/$(1)_repaired.odb FORCE
	$$(call stamp,$$(BUILD_DIR)/$(1)_repaired.odb $$(BUILD_DIR)/$(1)_action.txt flow/eco_route.tcl flow/reports.tcl $$(FLOW_COMMON),$$(ROUTE_THREADS))

$$(BUILD_DIR)/$(1)_repaired.odb: $$(STAMP_DIR)/eco$(2)_repair
	@mkdir -p $$(LOG_DIR) $$(REPORTS_DIR)
	$$(call TIMED,eco$(2)_decision) env ECO_FROM=$(3) ECO_STAGE=$(1) $$(OPENROAD) flow/eco_close.tcl 2>&1 \
	  | tee $$(LOG_DIR)/$(1)_decision.log
	read action rest < $$(BUILD_DIR)/$(1)_action.txt; \
	case "$$$$action" in \
	  unchanged) cp $$(BUILD_DIR)/$(3).odb $$@ ;; \
	  setup) $$(TIMED_eco$(2)_repair) env ECO_FROM=$(3) ECO_STAGE=$(1) $$(OPENROAD) flow/eco_skew.tcl 2>&1 \
	    | tee $$(LOG_DIR)/$(1)_repaired.log ;; \
	  hold) $$(TIMED_eco$(2)_repair) env ECO_FROM=$(3) ECO_STAGE=$(1) ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=12 \
	    ECO_SLEW_MARGIN=20 $$(OPENROAD) flow/eco.tcl 2>&1 | tee $$(LOG_DIR)/$(1)_repaired.log ;; \
	  *) echo "$(1)_action.txt names no action: $$$$action"; exit 1 ;; \
	esac

$$(BUILD_DIR)/$(1)_eco.odb: $$(STAMP_DIR)/eco$(2)
	read action rest < $$(BUILD_DIR)/$(1)_action.txt; \
	if [ "$$$$action" = unchanged ]; then \
	  cp $$(BUILD_DIR)/$(3).odb $$@ && cp $$(BUILD_DIR)/$(3).spef $$(BUILD_DIR)/$(1)_eco.spef; \
	else \
	  $$(TIMED_eco$(2)_route) env ECO_STAGE=$(1) NUM_THREADS=$$(ROUTE_THREADS) openroad -no_init -exit \
	    -threads $$(ROUTE_THREADS) flow/eco_route.tcl 2>&1 | tee $$(LOG_DIR)/$(1)_eco.log; \
	fi
endef
TIMED_eco5_repair = $(call TIMED,eco5_repair)
TIMED_eco5_route = $(call TIMED,eco5_route)
TIMED_eco6_repair = $(call TIMED,eco6_repair)
TIMED_eco6_route = $(call TIMED,eco6_route)
$(eval $(call close_round,7_7,5,7_6_eco))
$(eval $(call close_round,7_8,6,7_7_eco))

# Clock slew at the register clock pins (flow/clock_slew.tcl): a leaf net
# with a register over the slew target at TT gets a buffer beside it, and
# the touched nets are rerouted; a database without one passes on unchanged.
$(BUILD_DIR)/7_9_repaired.odb: $(STAMP_DIR)/eco_slew_repair
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	rm -f $(BUILD_DIR)/7_9_action.txt
	$(call TIMED,eco_slew_repair) env ECO_FROM=7_8_eco ECO_STAGE=7_9 $(OPENROAD) flow/clock_slew.tcl 2>&1 \
	  | tee $(LOG_DIR)/7_9_repaired.log
	read action rest < $(BUILD_DIR)/7_9_action.txt; \
	if [ "$$action" = unchanged ]; then cp $(BUILD_DIR)/7_8_eco.odb $@; fi

$(BUILD_DIR)/7_9_eco.odb: $(STAMP_DIR)/eco_slew
	read action rest < $(BUILD_DIR)/7_9_action.txt; \
	if [ "$$action" = unchanged ]; then \
	  cp $(BUILD_DIR)/7_8_eco.odb $@ && cp $(BUILD_DIR)/7_8_eco.spef $(BUILD_DIR)/7_9_eco.spef; \
	else \
	  $(call TIMED,eco_slew_route) env ECO_STAGE=7_9 NUM_THREADS=$(ROUTE_THREADS) openroad -no_init -exit \
	    -threads $(ROUTE_THREADS) flow/eco_route.tcl 2>&1 | tee $(LOG_DIR)/7_9_eco.log; \
	fi

# The final database, DEF, netlist and GDS come from one stage.
$(BUILD_DIR)/6_final.odb: $(STAMP_DIR)/final
	$(call TIMED,final) $(OPENROAD) flow/final.tcl 2>&1 | tee $(LOG_DIR)/8_final.log
	$(call TIMED,gds) $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(LOG_DIR)/8_gds.log

# Checks

check-floorplan: $(BUILD_DIR)/5_place.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

# The check must fail on a database with a turned macro and on a settings
# value that the design was not built for.
test-check-floorplan: $(BUILD_DIR)/5_place.odb
	$(OPENROAD) tests/cases/rotate_macro.tcl > $(LOG_DIR)/rotate_macro.log
	if CHECK_DB=$(BUILD_DIR)/tests/rotated_macro.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(LOG_DIR)/check_rotated_macro.log; then echo "check_floorplan passed a turned macro"; exit 1; fi
	grep '^FAIL macros' $(LOG_DIR)/check_rotated_macro.log
	if CHECK_DB=$(BUILD_DIR)/5_place.odb CHECK_SETTINGS=tests/cases/utilization_70.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_utilization_70.log; then \
	  echo "check_floorplan passed a wrong utilization target"; exit 1; fi
	grep '^FAIL utilization' $(LOG_DIR)/check_utilization_70.log

flow-ci: place check-floorplan test-check-floorplan

# The global-route congestion map of the route stage's input, for the runs
# record (scripts/congestion_map.tcl)
congestion-map: $(BUILD_DIR)/6_1_shift_hold.odb
	openroad -gui -no_init -threads $(NUM_THREADS) scripts/congestion_map.tcl 2>&1 | tee $(LOG_DIR)/congestion_map.log
	python3 scripts/congestion_png.py $(REPORTS_DIR)/congestion_map.csv $(REPORTS_DIR)/congestion_map_outlines.txt \
	  $(REPORTS_DIR)/congestion.png

# Tests
# The model's own tests, the sign-off tool on the RTL and bench, the flow
# through placement with its checks, and the tool's early run on the placed
# database. Each step stops the run on its first failure.
SIGNOFF_JOBS ?= 8
SIGNOFF_DIR := build/signoff
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run, for a change
# that moves the main figures; the file is then committed.
SIGNOFF_FLAGS ?=

# Formal checks that stand for the mutant survivors' tests, each with a task
# that must fail
formal:
	@mkdir -p build/formal
	cd tb/formal && sby -f --prefix ../../build/formal/estimate_read estimate_read.sby
	cd tb/formal && sby -f --prefix ../../build/formal/handshake handshake_sync_equiv.sby
	cd tb/formal && sby -f --prefix ../../build/formal/settle handshake_settle_equiv.sby
	cd tb/formal && sby -f --prefix ../../build/formal/timer_read timer_read.sby
	tb/formal/push_symbol_equiv.sh build/formal/push_symbol tests/cases/mutant_push_symbol.patch
	if tb/formal/push_symbol_equiv.sh build/formal/push_symbol_broken tests/cases/push_symbol_active_zero.patch; then \
	  echo "equivalence passed a phase stream pushed with symbol 0"; exit 1; fi
	grep -q "ERROR: Found [0-9]* unproven" build/formal/push_symbol_broken/equiv.log

# Source resets of the two crossings around a held-word load, then the same
# testbench on three copies that must fail: one whose load enable takes the
# asynchronous source reset, one that resends its held word after a reset, as
# release-10 did, whose destination must show a torn word, and one that loads
# while a cut request can still be taken
CROSSING_DIR := build/crossing_test
CROSSING_SOURCES := rtl/reset_sync.sv rtl/sync_2ff.sv tb/handshake_reset_tb.sv

crossing-test:
	@mkdir -p $(CROSSING_DIR)/async_load $(CROSSING_DIR)/torn_source $(CROSSING_DIR)/unsettled_load
	iverilog -g2012 -o $(CROSSING_DIR)/crossing.vvp rtl/handshake_sync.sv $(CROSSING_SOURCES)
	timeout 120 vvp -n $(CROSSING_DIR)/crossing.vvp > $(CROSSING_DIR)/crossing.log
	tail -n 1 $(CROSSING_DIR)/crossing.log | grep -x 'CROSSING PASS'
	sed -f tests/cases/crossing_async_load.sed rtl/handshake_sync.sv > $(CROSSING_DIR)/async_load/handshake_sync.sv
	grep -qxF '  assign load = source_rst_n & ~request & ~acknowledge_seen & settled;' $(CROSSING_DIR)/async_load/handshake_sync.sv
	iverilog -g2012 -o $(CROSSING_DIR)/async_load/crossing.vvp $(CROSSING_DIR)/async_load/handshake_sync.sv $(CROSSING_SOURCES)
	timeout 120 vvp -n $(CROSSING_DIR)/async_load/crossing.vvp > $(CROSSING_DIR)/async_load/crossing.log
	tail -n 1 $(CROSSING_DIR)/async_load/crossing.log | grep '^CROSSING FAIL: load changed between source clock edges ('
	sed -f tests/cases/crossing_torn_source.sed rtl/handshake_sync.sv > $(CROSSING_DIR)/torn_source/handshake_sync.sv
	grep -qF "if (request) resend <= 1'b0;" $(CROSSING_DIR)/torn_source/handshake_sync.sv
	iverilog -g2012 -o $(CROSSING_DIR)/torn_source/crossing.vvp $(CROSSING_DIR)/torn_source/handshake_sync.sv $(CROSSING_SOURCES)
	timeout 120 vvp -n $(CROSSING_DIR)/torn_source/crossing.vvp > $(CROSSING_DIR)/torn_source/crossing.log
	tail -n 1 $(CROSSING_DIR)/torn_source/crossing.log | grep '^CROSSING FAIL: request broke the settling rule ('
	grep '^destination showed a word never written [1-9][0-9]* times' $(CROSSING_DIR)/torn_source/crossing.log
	sed -f tests/cases/crossing_unsettled_load.sed rtl/handshake_sync.sv > $(CROSSING_DIR)/unsettled_load/handshake_sync.sv
	grep -qxF '  assign load = ~request & ~acknowledge_seen;' $(CROSSING_DIR)/unsettled_load/handshake_sync.sv
	iverilog -g2012 -o $(CROSSING_DIR)/unsettled_load/crossing.vvp $(CROSSING_DIR)/unsettled_load/handshake_sync.sv $(CROSSING_SOURCES)
	timeout 120 vvp -n $(CROSSING_DIR)/unsettled_load/crossing.vvp > $(CROSSING_DIR)/unsettled_load/crossing.log
	tail -n 1 $(CROSSING_DIR)/unsettled_load/crossing.log | grep '^CROSSING FAIL: held word changed while the destination could sample it ('

ci:
	python3 model/test_model.py
	$(MAKE) formal
	$(MAKE) test-signoff-verdict
	$(MAKE) crossing-test
	python3 model/eddy_dfs_model.py $(patsubst %/meta.hex,%,$(wildcard tests/cases/*/meta.hex))
	signoff run signoff/eddy_dfs.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/ci -j $(SIGNOFF_JOBS)
	$(MAKE) flow-ci
	signoff run signoff/eddy_dfs.toml --early $(BUILD_DIR)/5_place.odb

# Sign-off
# The whole flow to GDS, the sign-off command in full and the project's own
# checks with their failing inputs. Every step runs even when one before it
# fails, and the target fails unless the verdict is PASS or OPEN and every
# FAIL line of the own checks stands in signoff/pending under its figure's
# name. Wall time and the largest process's peak memory go to
# signoff_time.txt.
-include flow/own_checks.mk
-include flow/handoff.mk

signoff:
	@mkdir -p $(REPORTS_DIR)
	/usr/bin/time -f "make signoff: %e s elapsed, %M kB peak" -o $(REPORTS_DIR)/signoff_time.txt \
	  $(MAKE) signoff-steps
	cat $(REPORTS_DIR)/signoff_time.txt

# The hand-off views come first, since sign-off compares them with the
# committed ones. The failing-input runs of the own checks keep their exit
# status for the verdict.
signoff-steps: final
	-$(MAKE) handoff
	-signoff run signoff/eddy_dfs.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/eddy_dfs 2>&1 | tee $(REPORTS_DIR)/signoff.log
	-$(MAKE) own-checks
	status=0; $(MAKE) test-own-checks || status=$$?; echo $$status > $(REPORTS_DIR)/test_own_checks_status.txt
	$(MAKE) signoff-verdict

# Verdict
# The command's verdict, the own checks' reports, the exit status of their
# failing-input runs and every own miss standing in signoff/pending.
VERDICT_DIR ?= $(REPORTS_DIR)

signoff-verdict:
	tail -1 $(VERDICT_DIR)/signoff.log | grep -E '^SIGNOFF (PASS|OPEN)'
	for report in scan_shift reset_x layout_figures; do test -s $(VERDICT_DIR)/own/$$report.txt; done
	test "$$(cat $(VERDICT_DIR)/test_own_checks_status.txt)" = 0 || \
	  { echo "test-own-checks failed: an own check did not fail on its bad input"; exit 1; }
	open=$$(awk '$$1 == "FAIL" { print $$2 }' $(VERDICT_DIR)/own/*.txt); \
	for figure in $$open; do \
	  grep -q "^$$figure " signoff/pending || { echo "own check $$figure failed and is not pending"; exit 1; }; \
	done

# The verdict must fail on a run whose failing-input checks failed, and pass
# the same run otherwise.
test-signoff-verdict:
	rm -rf build/verdict && mkdir -p build/verdict && cp -r tests/cases/verdict_blind_checks build/verdict/good
	echo 0 > build/verdict/good/test_own_checks_status.txt
	$(MAKE) --no-print-directory signoff-verdict VERDICT_DIR=build/verdict/good > build/verdict/good.log
	if $(MAKE) --no-print-directory signoff-verdict VERDICT_DIR=tests/cases/verdict_blind_checks \
	  > build/verdict/blind.log 2>&1; then echo "the verdict passed a run whose own checks went blind"; exit 1; fi
	grep -q '^test-own-checks failed' build/verdict/blind.log

clean:
	rm -rf $(BUILD_DIR)
