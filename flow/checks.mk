# Project checks beyond sign-off

FLAT_ESTIMATE ?= 0
CHECKS := $(BUILD)/checks
TOP_CHECKS := $(BUILD_ROOT)/trig_top/checks
SCAN_SHIFT = python3 scripts/scan_shift.py --build-root $(BUILD_ROOT) --kit-lib-dir $(KIT_LIB_DIR) --threads $(THREADS)
NCO_CHECK = python3 scripts/nco_register_check.py --build-root $(BUILD_ROOT)
LANE_CHECKS := $(BUILD_ROOT)/trig_lane/checks
FLAT_TIMING = BUILD_ROOT=$(BUILD_ROOT) THREADS=$(THREADS) FLAT_ESTIMATE=$(FLAT_ESTIMATE) \
  $(OPENROAD) scripts/flat_timing.tcl

.PHONY: check-scan check-xprop check-slvt check-flat check-nco
.PHONY: check-scan-selftest check-xprop-selftest check-slvt-selftest check-flat-selftest check-nco-selftest
.PHONY: checks-selftest check-budgets check-budgets-cases check-budgets-selftest

# Scan shift; at the top, the lane's own chains first
check-scan: | $(KIT_LIBS)
	$(if $(filter trig_top,$(LEVEL)),$(SCAN_SHIFT) --level trig_lane)
	$(SCAN_SHIFT) --level $(LEVEL)

# Four-state reset of the top RTL
check-xprop:
	python3 scripts/xprop_reset.py --work $(TOP_CHECKS)/xprop

# SLVT share of the level's latest database
check-slvt:
	python3 scripts/slvt_share.py --level $(LEVEL) --build-root $(BUILD_ROOT)

# NCO registers of the lane's synthesis netlist, each bit once
check-nco:
	$(NCO_CHECK)

# Flat timing of both levels; FLAT_ESTIMATE=1 takes unfinished databases with estimated wires
check-flat: | $(KIT_LIBS)
	$(FLAT_TIMING)

# The lane budget split against what each level takes at SS: the lane's ports on its database, the lanes' pins on
# the top's; BUDGET_LANE and BUDGET_TOP name the levels (trig_lane_eco and trig_top_eco for the late change)
BUDGET_LANE ?= trig_lane
BUDGET_TOP ?= trig_top
BUDGET_WORK = $(BUILD_ROOT)/$(BUDGET_TOP)/checks/budgets
port_sides = LEVEL=$(1) BUILD=$(BUILD_ROOT)/$(1) LANE_ECO=$(BUILD_ROOT)/trig_lane_eco CORNER=ss \
  SIDES_ODB=$(BUILD_ROOT)/$(1)/9_eco.odb SIDES_SPEF=$(BUILD_ROOT)/$(1)/9_eco.spef SIDES_OUTPUT=$(BUDGET_WORK)/$(1)_ss.txt \
  $(OPENROAD) scripts/port_sides.tcl > $(BUDGET_WORK)/$(1).log 2>&1 || { tail -20 $(BUDGET_WORK)/$(1).log; exit 1; }
check-budgets: | $(KIT_LIBS)
	mkdir -p $(BUDGET_WORK)
	$(call port_sides,$(BUDGET_LANE))
	$(call port_sides,$(BUDGET_TOP))
	python3 scripts/budget_split.py --sdc flow/sdc/trig_lane.sdc --lane $(BUDGET_WORK)/$(BUDGET_LANE)_ss.txt \
	  --top $(BUDGET_WORK)/$(BUDGET_TOP)_ss.txt

# The same split against the released databases' tables in tests/cases, written by scripts/port_sides.tcl
check-budgets-cases:
	python3 scripts/budget_split.py --sdc flow/sdc/trig_lane.sdc --lane tests/cases/port_sides_trig_lane_ss.txt \
	  --top tests/cases/port_sides_trig_top_ss.txt

# Show each check failing on its bad input
check-budgets-selftest:
	@echo "selftest: the plan's even split against the released tables"
	python3 scripts/expect_failure.py --says tests/cases/budget_split_even.says -- \
	  python3 scripts/budget_split.py --sdc tests/cases/budget_split_even.sdc \
	  --lane tests/cases/port_sides_trig_lane_ss.txt --top tests/cases/port_sides_trig_top_ss.txt

# A view's merge against a slow model whose clock-to-output differs, after it passes the same pair without the change
.PHONY: check-view-merge-selftest
check-view-merge-selftest:
	@echo "selftest: view merge of a good pair, then of a pair that differs outside setup and hold"
	mkdir -p $(BUILD_ROOT)/view_merge_selftest
	python3 scripts/view_merge.py --sharp tests/cases/view_merge_sharp.lib --slow tests/cases/view_merge_slow.lib \
	  --max-transition 80 --out $(BUILD_ROOT)/view_merge_selftest/good.lib
	grep -q "max_transition : 80.0000;" $(BUILD_ROOT)/view_merge_selftest/good.lib
	python3 scripts/expect_failure.py --says tests/cases/view_merge_bad.says -- \
	  python3 scripts/view_merge.py --sharp tests/cases/view_merge_sharp.lib --slow tests/cases/view_merge_slow_bad.lib \
	  --max-transition 80 --out $(BUILD_ROOT)/view_merge_selftest/bad.lib

check-scan-selftest: | $(KIT_LIBS)
	@echo "selftest: scan shift through a netlist with one chain link cut"
	$(SCAN_SHIFT) --level $(LEVEL) --netlist-only
	python3 tests/cases/scan_cut_link.py $(CHECKS)/scan_netlist.v $(BUILD)/reports/scan_chains.txt \
	  $(CHECKS)/scan_cut_netlist.v
	python3 scripts/expect_failure.py --says tests/cases/scan_cut_link.says -- \
	  $(SCAN_SHIFT) --level $(LEVEL) --netlist $(CHECKS)/scan_cut_netlist.v > $(CHECKS)/scan_cut.log 2>&1 \
	  || { tail -20 $(CHECKS)/scan_cut.log; exit 1; }
	grep -E "^scan_shift: FAIL|^expect_failure" $(CHECKS)/scan_cut.log

check-xprop-selftest:
	@echo "selftest: four-state reset with the lane register bank's reset removed"
	mkdir -p $(TOP_CHECKS)
	python3 scripts/expect_failure.py --says tests/cases/xprop_bank_reset.says -- \
	  python3 scripts/xprop_reset.py --work $(TOP_CHECKS)/xprop_bad --patch tests/cases/xprop_bank_reset.patch \
	  > $(TOP_CHECKS)/xprop_bad.log 2>&1 || { tail -20 $(TOP_CHECKS)/xprop_bad.log; exit 1; }
	grep -E "^xprop_reset: FAIL|^expect_failure" $(TOP_CHECKS)/xprop_bad.log

check-slvt-selftest:
	@echo "selftest: SLVT share of a netlist with 30% SLVT"
	python3 scripts/expect_failure.py --says tests/cases/slvt_thirty.says -- \
	  python3 scripts/slvt_share.py --level $(LEVEL) --netlist tests/cases/slvt_thirty.v

check-flat-selftest: | $(KIT_LIBS)
	@echo "selftest: flat timing with a lane instance renamed in the top netlist"
	mkdir -p $(TOP_CHECKS)
	FLAT_WRITE_ONLY=1 $(FLAT_TIMING)
	sed -f tests/cases/flat_lane_rename.sed $(TOP_CHECKS)/flat_netlist.v > $(TOP_CHECKS)/flat_renamed_netlist.v
	python3 scripts/expect_failure.py --says tests/cases/flat_lane_rename.says -- \
	  env FLAT_TOP_NETLIST=$(TOP_CHECKS)/flat_renamed_netlist.v FLAT_CORNERS=ss FLAT_MODES=func $(FLAT_TIMING) \
	  > $(TOP_CHECKS)/flat_renamed.log 2>&1 || { tail -20 $(TOP_CHECKS)/flat_renamed.log; exit 1; }
	grep -E "^flat_timing: FAIL|^expect_failure" $(TOP_CHECKS)/flat_renamed.log
	@echo "selftest: flat timing with one boundary net left out of the stitched parasitics"
	test -f $(TOP_CHECKS)/flat_ss.spef || FLAT_CORNERS=ss FLAT_MODES=func $(FLAT_TIMING) > $(TOP_CHECKS)/flat_stitch.log 2>&1 || true
	python3 tests/cases/flat_boundary_cut.py $(TOP_CHECKS)/flat_ss.spef $(TOP_CHECKS)/flat_cut.spef
	python3 scripts/expect_failure.py --says tests/cases/flat_boundary_cut.says -- \
	  env FLAT_SPEF=$(TOP_CHECKS)/flat_cut.spef FLAT_CORNERS=ss FLAT_MODES=func $(FLAT_TIMING) \
	  > $(TOP_CHECKS)/flat_cut.log 2>&1 || { tail -20 $(TOP_CHECKS)/flat_cut.log; exit 1; }
	grep -E "^flat_timing: FAIL|^expect_failure" $(TOP_CHECKS)/flat_cut.log

check-nco-selftest:
	@echo "selftest: NCO registers of a lane netlist with one phase_sum flop duplicated"
	mkdir -p $(LANE_CHECKS)
	python3 tests/cases/nco_duplicate.py $(BUILD_ROOT)/trig_lane/1_synth.v $(LANE_CHECKS)/nco_duplicate_netlist.v
	python3 scripts/expect_failure.py --says tests/cases/nco_duplicate.says -- \
	  $(NCO_CHECK) --netlist $(LANE_CHECKS)/nco_duplicate_netlist.v > $(LANE_CHECKS)/nco_duplicate.log 2>&1 \
	  || { tail -20 $(LANE_CHECKS)/nco_duplicate.log; exit 1; }
	grep -E "^nco_register_check: FAIL|^expect_failure" $(LANE_CHECKS)/nco_duplicate.log

checks-selftest: check-scan-selftest check-xprop-selftest check-slvt-selftest check-flat-selftest check-nco-selftest \
  check-budgets-selftest

# Slew at every lane input pin at SS against the lane view's max_transition, at a top level (trig_top or trig_top_eco)
# The level's 9_eco database is read with its extraction. STAGE names another database, such as 4_place, whose wires
# are estimated as the flow estimates them until 8_final, from which the SPEF is read.
LANE_PIN_SLEW = python3 scripts/lane_pin_slew.py --level $(LEVEL) --build-root $(BUILD_ROOT) --threads $(THREADS)
.PHONY: check-lane-pin-slew check-lane-pin-slew-selftest
check-lane-pin-slew: | $(KIT_LIBS)
	$(LANE_PIN_SLEW) --stage $(or $(STAGE),9_eco)

# The same check on the top's placed database against a copy of the lane's SS view with every limit cut to 1 ps
PIN_SLEW_SELFTEST := $(BUILD_ROOT)/trig_top_selftest/lane_pin_slew
check-lane-pin-slew-selftest: | $(KIT_LIBS)
	mkdir -p $(PIN_SLEW_SELFTEST)
	@echo "selftest: lane pin slew against a lane view whose max_transition is cut to 1 ps"
	sed -f tests/cases/lane_pin_slew_cut.sed $(BUILD_ROOT)/trig_lane/views/trig_lane_ss.lib > $(PIN_SLEW_SELFTEST)/trig_lane_ss.lib
	! cmp -s $(PIN_SLEW_SELFTEST)/trig_lane_ss.lib $(BUILD_ROOT)/trig_lane/views/trig_lane_ss.lib
	python3 scripts/expect_failure.py --says tests/cases/lane_pin_slew_cut.says -- \
	  python3 scripts/lane_pin_slew.py --level trig_top --build-root $(BUILD_ROOT) --threads $(THREADS) --stage 4_place \
	  --view $(PIN_SLEW_SELFTEST)/trig_lane_ss.lib --report $(PIN_SLEW_SELFTEST)/lane_pin_slew.rpt \
	  > $(PIN_SLEW_SELFTEST)/check.log 2>&1 || { tail -20 $(PIN_SLEW_SELFTEST)/check.log; exit 1; }
	grep -E "FAIL|^expect_failure" $(PIN_SLEW_SELFTEST)/check.log
