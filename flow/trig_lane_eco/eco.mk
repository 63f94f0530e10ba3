# trig_lane_eco make rules

# The closed lane's constraints, and its thread count, at which its database was routed
SDC := flow/sdc/trig_lane.sdc
THREADS := 4

# The closed lane, read and never written
CLOSED_LANE ?= $(BUILD_ROOT)/trig_lane
export CLOSED_LANE

# Synthesis of the patched RTL with the lane's settings
synth_inputs += flow/trig_lane/config.tcl
$(BUILD)/synth.inputs: $(BUILD_ROOT)/eco_source/applied

# Copy the changed cones into the closed database, place and route them
ECO_TCL := $(FLOW_TCL) flow/trig_lane_eco/common.tcl flow/trig_top/reroute.tcl flow/trig_lane/config.tcl $(SDC)
patch_output := 9_patch.odb
patch_previous := 1_synth.v
patch_inputs = $(ECO_TCL) flow/trig_lane_eco/patch.tcl scripts/eco_cones.py $(CLOSED_LANE)/9_eco.odb \
  $(CLOSED_LANE)/9_eco.spef
patch_settings := $(grt_settings) macro_halo screen_width eco_select_registers eco_inserted_ports
patch_command = $(OPENROAD) flow/trig_lane_eco/patch.tcl
STAGES += patch

# Repair the patch on its extracted wires, in two rounds
# Each round times the wires that the round before routed: one round left the
# select stage at -23.3 ps (run lane-late-repair-1).
ROUND_INPUTS = $(ECO_TCL) flow/trig_lane_eco/timing.tcl
ROUND_SETTINGS := $(grt_settings) eco_select_registers eco_cell_limit eco_setup_margin eco_hold_margin
repair_output := 9_repair.odb
repair_previous := 9_patch.odb
repair_inputs = $(ROUND_INPUTS) $(BUILD)/9_patch.spef
repair_settings := $(ROUND_SETTINGS)
repair_command = ECO_INPUT=9_patch ECO_OUTPUT=9_repair $(OPENROAD) flow/trig_lane_eco/timing.tcl
STAGES += repair

eco_previous := 9_repair.odb
eco_inputs = $(ROUND_INPUTS) $(BUILD)/9_repair.spef
eco_settings := $(ROUND_SETTINGS)
eco_command = ECO_INPUT=9_repair ECO_OUTPUT=9_eco $(OPENROAD) flow/trig_lane_eco/timing.tcl

# The stream rule names the design after the level, and this level's design is trig_lane
$(BUILD)/9_eco.gds: private override LEVEL := trig_lane

# Timing and physical views for the top, one session a corner, named as the closed lane's
ECO_VIEWS := $(BUILD)/views/trig_lane.lef $(foreach corner,ss ff tt,$(BUILD)/views/trig_lane_$(corner).lib)

$(BUILD)/eco_views.inputs: $(BUILD)/9_eco.odb FORCE | $(BUILD)/views
	@python3 scripts/stamp.py $@ $(FLOW_TCL) flow/scripts/abstract.tcl flow/scripts/view_constraints.tcl scripts/view_merge.py $(SDC) $< \
	  $(BUILD)/9_eco.spef \
	  --config $(SETTINGS)/config.tcl --names "$(COMMON_SETTINGS) clock_rc_layer" --setting "tools $(TOOL_VERSIONS)"

$(BUILD)/views/trig_lane_%.lib: $(BUILD)/eco_views.inputs | $(KIT_LIBS)
	@echo "$(LEVEL): view $*"
	CORNER=$* SOURCE=9_eco $(OPENROAD) flow/scripts/abstract.tcl > $(BUILD)/logs/view_$*.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/view_$*.log; exit 1; }

$(BUILD)/views/trig_lane.lef: $(BUILD)/views/trig_lane_tt.lib
	@test -f $@

.PHONY: eco-views
eco-views: $(ECO_VIEWS)

# Show the patch check failing on the closed lane, which lacks the patch
ECO_LIBERTY = $(filter %_SS_nldm_211120.lib %_SS_nldm_220122.lib %_SS_nldm_220123.lib,$(KIT_LIBS)) \
  $(foreach master,fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(master).lib)

.PHONY: check-eco-cones-selftest
check-eco-cones-selftest: $(BUILD)/9_patch.odb | $(KIT_LIBS)
	@echo "selftest: patch check against the closed lane, which lacks the patch"
	python3 scripts/expect_failure.py --says flow/trig_lane_eco/unpatched.says -- \
	  python3 scripts/eco_cones.py --check --closed $(BUILD)/eco_closed.tsv --synth $(BUILD)/1_synth.v \
	  --liberty $(ECO_LIBERTY) --inserted 'scan_out*' > $(BUILD)/logs/unpatched.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/unpatched.log; exit 1; }
	grep -E "FAIL|^expect_failure" $(BUILD)/logs/unpatched.log

# Show the wire check failing on the placed patch, whose new nets have no wires yet
.PHONY: check-eco-wires-selftest check-eco-selftest
check-eco-wires-selftest: $(BUILD)/9_patch.odb | $(KIT_LIBS)
	@echo "selftest: wire check against the placed patch before routing"
	python3 scripts/expect_failure.py --says flow/trig_lane_eco/unrouted.says -- \
	  $(OPENROAD) flow/trig_lane_eco/unrouted.tcl > $(BUILD)/logs/unrouted.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/unrouted.log; exit 1; }
	grep -E "no wires|^expect_failure" $(BUILD)/logs/unrouted.log

check-eco-selftest: check-eco-cones-selftest check-eco-wires-selftest

# Hand-off budgets at the closed top's clock tree, which the top ECO level keeps unchanged
CLOSED_TOP ?= $(BUILD_ROOT)/trig_top
HANDOFF_CLOCK_REPORT ?= $(CLOSED_TOP)/reports/cts_clock.rpt
