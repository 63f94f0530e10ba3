# trig_top make rules

# Leave the lane's RTL out, so that trig_lane is the black box of its Liberty view
RTL_FILES := $(filter-out rtl/lane/%,$(RTL_FILES))

# Build the lane's views with the lane's own flow
LANE_VIEWS := $(BUILD_ROOT)/trig_lane/views
LANE_VIEW_FILES := $(LANE_VIEWS)/trig_lane.lef $(foreach corner,ss ff tt,$(LANE_VIEWS)/trig_lane_$(corner).lib)

$(LANE_VIEW_FILES):
	$(MAKE) LEVEL=trig_lane THREADS=8 views

# Redo every stage when a view changes
$(foreach stage,$(STAGES),$(eval $(stage)_inputs += $(LANE_VIEW_FILES) flow/trig_top/pin_order.txt))
$(foreach stage,$(STAGES),$(eval $(BUILD)/$(stage).inputs: $(LANE_VIEW_FILES)))

# Bump feed points for the IR drop analysis, from the built grid
.PHONY: top-bumps check-top-lists check-top-selftest
top-bumps: $(BUILD)/3_pdn.odb
	$(OPENROAD_PYTHON) scripts/top_bumps.py $< flow/trig_top/power_sources.toml

# Compare the committed pin order and bump list with their generators
check-top-lists: $(BUILD)/3_pdn.odb
	python3 scripts/top_pin_order.py --check flow/trig_top/pin_order.txt
	$(OPENROAD_PYTHON) scripts/top_bumps.py --check $< flow/trig_top/power_sources.toml

# Show that each check fails on a bad input
SELFTEST := $(BUILD_ROOT)/trig_top_selftest
check-top-selftest: $(BUILD)/1_synth.v $(BUILD)/3_pdn.odb
	mkdir -p $(SELFTEST)/reports $(SELFTEST)/logs
	cp $(BUILD)/1_synth.v $(SELFTEST)/
	@echo "selftest: pin order generator against a bad list"
	if python3 scripts/top_pin_order.py --check tests/cases/top_pin_order_bad.txt > $(SELFTEST)/logs/order.log 2>&1; \
	  then echo "selftest: a bad pin order passed"; exit 1; fi
	grep -q "differs from its generator" $(SELFTEST)/logs/order.log
	@echo "selftest: floorplan against a pin order that misses a port"
	if BUILD=$(SELFTEST) TOP_PIN_ORDER=tests/cases/top_pin_order_bad.txt $(OPENROAD) flow/scripts/floorplan.tcl \
	  > $(SELFTEST)/logs/floorplan.log 2>&1; then echo "selftest: a bad pin order was placed"; exit 1; fi
	grep -q "pin order and ports differ" $(SELFTEST)/logs/floorplan.log
	@echo "selftest: bump list against a bad list"
	if $(OPENROAD_PYTHON) scripts/top_bumps.py --check $(BUILD)/3_pdn.odb tests/cases/top_power_sources_bad.toml \
	  > $(SELFTEST)/logs/bumps.log 2>&1; then echo "selftest: a bad bump list passed"; exit 1; fi
	grep -q "differs from the grid" $(SELFTEST)/logs/bumps.log
	@echo "selftest: power grid against a lane view without obstructions"
	if $(OPENROAD) tests/cases/top_lane_bare.tcl > $(SELFTEST)/logs/lane_bare.log 2>&1; \
	  then echo "selftest: a bare lane view passed"; exit 1; fi
	grep -q "trig_lane view has no M5 obstruction" $(SELFTEST)/logs/lane_bare.log
	@echo "selftest: every check failed on its bad input"

# Build the clock tree with the top's own stage, which gives the lanes an early branch
# The generic stage hangs every macro's clock pin on a register leaf, which suits the SRAMs only.
cts_command = $(OPENROAD) flow/trig_top/clock_tree.tcl
cts_inputs += flow/trig_top/clock_tree.tcl flow/trig_top/lane_hold.tcl flow/trig_top/hold_sides.tcl scripts/top_clock_latency.tcl \
  $(BUILD_ROOT)/trig_lane/9_eco.odb $(BUILD_ROOT)/trig_lane/9_eco.spef

# Clock skew and insertion delay of the top and its lanes
.PHONY: check-top-clock check-top-clock-selftest
check-top-clock: | $(KIT_LIBS)
	python3 scripts/top_clock_check.py --build-root $(BUILD_ROOT) --threads $(THREADS)

check-top-clock-selftest: $(BUILD)/5_cts.odb | $(KIT_LIBS)
	mkdir -p $(SELFTEST)/logs
	@echo "selftest: clock check against a lane hung on a register leaf"
	GOOD_ODB=$(BUILD)/5_cts.odb BAD_ODB=$(SELFTEST)/clock_late_lane.odb $(OPENROAD) tests/cases/top_clock_late_lane.tcl \
	  > $(SELFTEST)/logs/clock_late_lane.log 2>&1
	python3 scripts/expect_failure.py --says tests/cases/top_clock_late_lane.says -- \
	  python3 scripts/top_clock_check.py --build-root $(BUILD_ROOT) --threads $(THREADS) \
	  --top-odb $(SELFTEST)/clock_late_lane.odb --work $(SELFTEST)/clock > $(SELFTEST)/logs/clock_check.log 2>&1 \
	  || { tail -20 $(SELFTEST)/logs/clock_check.log; exit 1; }
	grep -E "FAIL|^expect_failure" $(SELFTEST)/logs/clock_check.log
# The placer's density penalty, capped in the top's place hook
place_settings += place_max_phi_coef

# Route the top globally with its own stage, which times but doesn't repair
grt_command = $(OPENROAD) flow/trig_top/global_route.tcl
grt_inputs += flow/trig_top/global_route.tcl flow/trig_top/lane_hold.tcl flow/trig_top/lane_view.tcl flow/trig_top/hold_sides.tcl \
  flow/trig_top/layer_rc.tcl flow/trig_top/net_names.tcl scripts/merge_spef.py
finish_inputs += flow/trig_top/lane_hold.tcl flow/trig_top/net_names.tcl
cts_settings += hold_uncertainty lane_hold_margin lane_final hold_buffer_percent leaf_rounds leaf_trim_sizes \
  early_input_ports early_input_offset
grt_settings += hold_uncertainty lane_hold_margin hold_buffer_percent dont_use grt_repair_rounds grt_hold_margin \
  critical_nets_percentage lane_band_cell pin_edge_layers strap_spacing_layers
finish_settings += hold_uncertainty lane_hold_margin finish_hold_repair

# Stream the lanes from their routed layout
# The DEF reader takes a relative LEF path from the DEF's own folder, and would place the lanes as empty dummies.
STREAM_BLOCK_LEFS := $(abspath $(LANE_VIEWS)/trig_lane.lef)
STREAM_BLOCK_GDS := $(abspath $(BUILD_ROOT)/trig_lane/9_eco.gds)

# Repair the routed top on its extracted wires with the top's own ECO, in two stages of one round each
# The finish stage leaves hold to it (finish_hold_repair), and it repairs slew and setup as well. Each round routes
# the whole top again in detail, about three hours on this machine's cores in r13, so each is a stage of its own,
# which a later run takes as built. The first round (eco1) writes 9_eco1, the second repairs that round's extracted
# wires (timing_eco.tcl) and writes 9_eco. A detailed route that ends on violations is resumed twice at most, each
# time in a fresh session from 9_eco_failed.odb, which reroutes the violations' nets (eco_route.tcl). The second
# stage ends with the Vt swaps that mend slew at SS and hold at FF, each corner timed alone as sign-off times it
# (slew_swap.tcl, hold_swap.tcl), and a check of slew after the hold swaps.
ECO_STAGES := eco1
eco_resume_command = ECO_RESUME=1 $(OPENROAD) flow/trig_top/timing_eco.tcl
eco_round_command = { $(OPENROAD) flow/trig_top/timing_eco.tcl || $(eco_resume_command) || $(eco_resume_command); }
eco1_output := 9_eco1.odb
eco1_previous := 8_final.odb
eco1_command = { export ECO_ROUND=1; $(eco_round_command); }
eco_previous := 9_eco1.odb
eco_command = { export ECO_ROUND=2; $(eco_round_command) && $(OPENROAD) flow/trig_top/slew_swap.tcl \
  && SWAP_CORNER=ff $(OPENROAD) flow/trig_top/hold_swap.tcl && SWAP_CORNER=ss $(OPENROAD) flow/trig_top/hold_swap.tcl \
  && SLEW_CHECK=1 $(OPENROAD) flow/trig_top/slew_swap.tcl; }
eco_inputs += flow/trig_top/timing_eco.tcl flow/trig_top/eco_route.tcl flow/trig_top/lane_view.tcl flow/trig_top/lane_hold.tcl \
  flow/trig_top/finish.tcl flow/trig_top/net_names.tcl flow/trig_top/hold_sides.tcl flow/trig_top/hold_swap.tcl \
  flow/trig_top/clock_sinks.tcl
eco_settings += hold_uncertainty lane_hold_margin hold_buffer_percent dont_use eco_setup_margin eco_hold_margin \
  eco_route_passes hold_swap_margin lane_band_cell pin_edge_layers strap_spacing_layers clock_pin_slew_eco \
  clock_sink_tolerance
eco1_inputs = $(eco_inputs)
eco1_settings = $(eco_settings)
eco1_threads = $(eco_threads)

# Lane rows, plain channels and aspect ratio of the floorplan
.PHONY: check-top-floorplan check-top-floorplan-selftest
check-top-floorplan: $(BUILD)/2_floorplan.odb
	$(OPENROAD_PYTHON) scripts/check_top_floorplan.py --odb $<

check-top-floorplan-selftest: $(BUILD)/2_floorplan.odb
	mkdir -p $(SELFTEST)/logs
	@echo "selftest: floorplan check against a wide channel and a turned lane"
	GOOD_ODB=$< BAD_ODB=$(SELFTEST)/floorplan_bad.odb $(OPENROAD) tests/cases/top_floorplan_bad.tcl \
	  > $(SELFTEST)/logs/floorplan_bad.log 2>&1
	python3 scripts/expect_failure.py --says tests/cases/top_floorplan_bad.says -- \
	  $(OPENROAD_PYTHON) scripts/check_top_floorplan.py --odb $(SELFTEST)/floorplan_bad.odb

# Mend slew at SS and hold misses at FF by Vt swaps on a finished ECO database, check setup and slew at SS, and
# stream the GDS again
# The ECO stage ends with the same swaps; this target serves a database that the resume below finished.
.PHONY: eco-hold-swap
eco-hold-swap: | $(KIT_LIBS)
	test -f $(BUILD)/9_eco.odb
	$(OPENROAD) flow/trig_top/slew_swap.tcl > $(BUILD)/logs/slew_swap.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/slew_swap.log; exit 1; }
	SWAP_CORNER=ff $(OPENROAD) flow/trig_top/hold_swap.tcl > $(BUILD)/logs/hold_swap_ff.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/hold_swap_ff.log; exit 1; }
	SWAP_CORNER=ss $(OPENROAD) flow/trig_top/hold_swap.tcl > $(BUILD)/logs/hold_swap_ss.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/hold_swap_ss.log; exit 1; }
	SLEW_CHECK=1 $(OPENROAD) flow/trig_top/slew_swap.tcl > $(BUILD)/logs/slew_check.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/slew_check.log; exit 1; }
	rm -f $(BUILD)/9_eco.gds
	$(MAKE) -o $(BUILD)/9_eco.odb $(BUILD)/9_eco.gds

# Resume the ECO's second round from a detailed route that stopped on violations, keeping its wires
# The layout is streamed from the resumed database alone, since the stage's own stamp still names the stopped run.
# A first round that stopped is taken again by make eco.
.PHONY: eco-resume
eco-resume: | $(KIT_LIBS)
	test -f $(BUILD)/9_eco_failed.odb
	ECO_RESUME=1 ECO_ROUND=2 $(OPENROAD) flow/trig_top/timing_eco.tcl > $(BUILD)/logs/eco_resume.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/eco_resume.log; exit 1; }
	rm -f $(BUILD)/9_eco.gds
	$(MAKE) -o $(BUILD)/9_eco.odb $(BUILD)/9_eco.gds

# Threads of the top's detailed routes, pinned so that they repeat. The route takes the machine's 15 cores but the
# four of the lane's sign-off and late change, which run one at a time beside it (scripts/signoff_all.sh). The ECO
# stages leave one core: from an empty folder they begin after the lane's steps have ended, while a run that
# resumes at the ECO has the lane's steps beside it, and is best begun with make eco LEVEL=trig_top alone. The route's passes kept 9.6 threads of 10 busy in r13 (7 h 39 min of cpu in
# a first pass of 48 min).
route_threads := 11
eco_threads := 14

# Fit the global router's layer RC to the routed top's extraction (flow/trig_top/layer_rc.tcl is this target's
# output, committed with it; the clock nets' fit is only printed, as the stage estimates them at the kit's RC), and
# show that the fit fails on an estimate read as the extraction
.PHONY: top-layer-rc check-layer-rc-selftest
LAYER_RC_WORK := $(BUILD)/checks/layer_rc
top-layer-rc: $(BUILD)/8_final.spef | $(KIT_LIBS)
	RC_OUT=$(LAYER_RC_WORK) $(OPENROAD) scripts/layer_rc_estimates.tcl > $(BUILD)/logs/layer_rc.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/layer_rc.log; exit 1; }
	python3 scripts/layer_rc_fit.py --estimates $(LAYER_RC_WORK) --routed $(BUILD)/8_final.spef \
	  --kit $(FLOW_HOME)/platforms/asap7/setRC.tcl --run "$(LAYER_RC_RUN)" \
	  --write flow/trig_top/layer_rc.tcl

check-layer-rc-selftest:
	test -f $(LAYER_RC_WORK)/M7.spef
	@echo "selftest: layer RC fit against the M7-only estimate read as the extraction"
	python3 scripts/expect_failure.py --says tests/cases/layer_rc_bad.says -- \
	  python3 scripts/layer_rc_fit.py --estimates $(LAYER_RC_WORK) --routed $(LAYER_RC_WORK)/M7.spef \
	  --kit $(FLOW_HOME)/platforms/asap7/setRC.tcl

# Layer changes of the global route in the routing cells at the lanes' edges, and the check failing on a global route
# of the same tree without the lane edge bands
.PHONY: check-lane-edges check-lane-edges-selftest
check-lane-edges: $(BUILD)/6_grt.odb
	$(OPENROAD_PYTHON) scripts/lane_edge_vias.py --odb $< --report $(BUILD)/reports/lane_edge_vias.txt \
	  --pin-edge-layers $(shell tclsh <<< 'source flow/trig_top/config.tcl; puts $$pin_edge_layers')

check-lane-edges-selftest: $(BUILD)/5_cts.odb | $(KIT_LIBS)
	mkdir -p $(SELFTEST)/logs
	@echo "selftest: lane edge check against a global route without the lane edge bands"
	BAD_ODB=$(SELFTEST)/grt_no_bands.odb $(OPENROAD) tests/cases/top_grt_no_bands.tcl > $(SELFTEST)/logs/grt_no_bands.log 2>&1 \
	  || { tail -20 $(SELFTEST)/logs/grt_no_bands.log; exit 1; }
	python3 scripts/expect_failure.py --says tests/cases/top_grt_no_bands.says -- \
	  $(OPENROAD_PYTHON) scripts/lane_edge_vias.py --odb $(SELFTEST)/grt_no_bands.odb

# Cap the detailed route at route_passes and route the violations' nets again in a fresh session where it stops
route_command = { $(OPENROAD) flow/scripts/route.tcl || $(OPENROAD) flow/trig_top/route_resume.tcl; }
route_inputs += flow/trig_top/route_resume.tcl flow/trig_top/reroute.tcl flow/trig_top/lane_view.tcl
route_settings += route_passes lane_band_cell pin_edge_layers strap_spacing_layers
eco_inputs += flow/trig_top/reroute.tcl

# The first ECO stage takes the inputs named above; the Vt swaps for slew end the second stage alone
eco1_inputs := $(eco_inputs)
eco_inputs += flow/trig_top/slew_swap.tcl
