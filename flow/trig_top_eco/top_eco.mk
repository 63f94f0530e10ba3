# trig_top_eco make rules

# The closed top's constraints
SDC := flow/sdc/trig_top.sdc

# The closed top and lane, read and never written
# Set CLOSED_TOP to the build of the final closed top to take that one.
CLOSED_TOP ?= $(BUILD_ROOT)/trig_top
CLOSED_LANE ?= $(BUILD_ROOT)/trig_lane
export CLOSED_TOP CLOSED_LANE

# The ECO lane's views and layout, from its own level
LANE_ECO := $(BUILD_ROOT)/trig_lane_eco
export LANE_ECO
LANE_ECO_VIEWS := $(LANE_ECO)/views/trig_lane.lef $(foreach corner,ss ff tt,$(LANE_ECO)/views/trig_lane_$(corner).lib)

$(LANE_ECO_VIEWS):
	$(MAKE) LEVEL=trig_lane_eco THREADS=8 eco-views

$(abspath $(LANE_ECO)/9_eco.gds):
	$(MAKE) LEVEL=trig_lane_eco THREADS=8 eco

# Take the closed top with the ECO lane's views
eco_previous :=
eco_inputs = $(FLOW_TCL) flow/trig_top_eco/take_top.tcl flow/trig_top/config.tcl $(SDC) $(LANE_ECO_VIEWS) \
  $(CLOSED_LANE)/views/trig_lane.lef $(addprefix $(CLOSED_TOP)/,9_eco.odb 9_eco.def 9_eco.spef 1_synth.v)
eco_settings := $(COMMON_SETTINGS) lane_views
eco_command = $(OPENROAD) flow/trig_top_eco/take_top.tcl
$(BUILD)/eco.inputs: $(LANE_ECO_VIEWS)

# Stream the top with the ECO lane's layout
# The DEF reader takes a relative LEF path from the DEF's own folder, so the paths are absolute.
STREAM_BLOCK_LEFS := $(abspath $(LANE_ECO)/views/trig_lane.lef)
STREAM_BLOCK_GDS := $(abspath $(LANE_ECO)/9_eco.gds)

# The stream rule names the design after the level, and this level's design is trig_top
$(BUILD)/9_eco.gds: private override LEVEL := trig_top

# Show the stage failing on an ECO lane abstract that differs from the closed lane's
SELFTEST := $(BUILD)/selftest

.PHONY: check-top-eco-selftest
check-top-eco-selftest: $(CLOSED_LANE)/views/trig_lane.lef | $(KIT_LIBS)
	mkdir -p $(SELFTEST)/trig_lane_eco/views $(SELFTEST)/reports $(SELFTEST)/logs
	@echo "selftest: top ECO stage against a lane abstract of another size"
	sed 's/^\(  SIZE \)\([0-9.]*\)/\1999/' $(CLOSED_LANE)/views/trig_lane.lef > $(SELFTEST)/trig_lane_eco/views/trig_lane.lef
	! cmp -s $(SELFTEST)/trig_lane_eco/views/trig_lane.lef $(CLOSED_LANE)/views/trig_lane.lef
	python3 scripts/expect_failure.py --says flow/trig_top_eco/lane_abstract.says -- \
	  env BUILD=$(SELFTEST) LANE_ECO=$(SELFTEST)/trig_lane_eco $(OPENROAD) flow/trig_top_eco/take_top.tcl \
	  > $(SELFTEST)/logs/lane_abstract.log 2>&1 || { tail -20 $(SELFTEST)/logs/lane_abstract.log; exit 1; }
	grep -E "differs|^expect_failure" $(SELFTEST)/logs/lane_abstract.log

# Hand-off views with the ECO lane's views as block views, and flat timing of the ECO lane under this top
HANDOFF_BLOCK_VIEWS ?= $(LANE_ECO_VIEWS)
HANDOFF_FLAT ?= $(LEVEL)
FLAT_LANE_LEVEL ?= trig_lane_eco
FLAT_TOP_LEVEL ?= $(LEVEL)
