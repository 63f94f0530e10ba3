# Boracite-TRIG physical design flow

LEVEL ?= trig_lane
# Threads per level, pinned so that a rerun repeats the routed result; a level's make file may pin a stage's own
# count as STAGE_threads. The lane built on 8 threads gave the same netlist, routed DEF, ECO DEF and SPEF byte for byte
# as on 4, in 47 minutes against 75 (runs lane8-1 and empty-lane-1).
THREADS ?= 8
BUILD_ROOT ?= build
ABSTRACT_SOURCE ?= 4_place

.DEFAULT_GOAL := place
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := $(BUILD_ROOT)/$(LEVEL)
SETTINGS := flow/$(LEVEL)
SDC := flow/sdc/$(LEVEL).sdc
KIT := $(BUILD_ROOT)/kit

KIT_LIB_DIR := $(KIT)/lib
export LEVEL THREADS BUILD KIT_LIB_DIR

# RTL list, read only when synthesis needs it
RTL_FILES ?= $(shell python3 scripts/design_files.py $(LEVEL) || echo missing-rtl)
export RTL_FILES

# Tool versions count as stage inputs
TOOL_VERSIONS = $(eval TOOL_VERSIONS := $$(shell yosys -V 2>&1 | head -1) openroad $$(shell openroad -version 2>&1 | head -1))$(TOOL_VERSIONS)

YOSYS := yosys -c
OPENROAD := openroad -no_init -no_splash -exit
OPENROAD_PYTHON := openroad -python -no_splash -exit
PYTHON_EXE ?= python3

# Run-time copies of the kit's Liberty
KIT_SOURCE := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_GZ := $(foreach group,AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120,\
  $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,$(subst %,$(vt)_$(corner),asap7sc7p5t_$(group)))))
KIT_PLAIN := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123))
KIT_LIBS := $(addprefix $(KIT)/lib/,$(addsuffix .lib,$(KIT_GZ) $(KIT_PLAIN)))

$(KIT)/lib/%.lib: | $(KIT)/lib
	@if [ -f $(KIT_SOURCE)/$*.lib.gz ]; then gunzip -c $(KIT_SOURCE)/$*.lib.gz > $@; else cp $(KIT_SOURCE)/$*.lib $@; fi

$(KIT)/lib $(BUILD)/logs $(BUILD)/reports $(BUILD)/views:
	mkdir -p $@

# Stages, their outputs and inputs
STAGES := synth floorplan pdn place cts grt route finish

synth_output := 1_synth.v
floorplan_output := 2_floorplan.odb
pdn_output := 3_pdn.odb
place_output := 4_place.odb
cts_output := 5_cts.odb
grt_output := 6_grt.odb
route_output := 7_route.odb
finish_output := 8_final.odb

floorplan_previous := 1_synth.v
pdn_previous := 2_floorplan.odb
place_previous := 3_pdn.odb
cts_previous := 4_place.odb
grt_previous := 5_cts.odb
route_previous := 6_grt.odb
finish_previous := 7_route.odb

FLOW_TCL := flow/scripts/asap7.tcl flow/scripts/load.tcl
hook = $(wildcard $(SETTINGS)/$(1).tcl)

synth_inputs = $(RTL_FILES) flow/scripts/asap7.tcl flow/scripts/synth.tcl $(call hook,synth)
floorplan_inputs = $(FLOW_TCL) flow/scripts/floorplan.tcl flow/scripts/scan.tcl $(SDC) $(call hook,floorplan)
pdn_inputs = $(FLOW_TCL) flow/scripts/pdn.tcl $(call hook,pdn)
place_inputs = $(FLOW_TCL) flow/scripts/place.tcl flow/scripts/scan.tcl $(SDC) $(call hook,place)
cts_inputs = $(FLOW_TCL) flow/scripts/cts.tcl flow/scripts/sram_clock.tcl $(SDC) $(call hook,cts)
grt_inputs = $(FLOW_TCL) flow/scripts/grt.tcl $(SDC) $(call hook,grt)
route_inputs = $(FLOW_TCL) flow/scripts/route.tcl $(SDC) $(call hook,route)
finish_inputs = $(FLOW_TCL) flow/scripts/finish.tcl $(SDC) $(call hook,finish)

# Settings each stage reads from the level's config.tcl
COMMON_SETTINGS := design vts macro_masters
synth_settings := $(COMMON_SETTINGS) clock_period
floorplan_settings := $(COMMON_SETTINGS) sdc die_size core_utilization core_aspect core_margin place_growth \
  macro_halo sram_channel pin_layer scan_enable
pdn_settings := $(COMMON_SETTINGS) macro_halo clock_rc_layer
place_settings := $(COMMON_SETTINGS) sdc slew_margin clock_rc_layer min_routing_layer max_routing_layer place_density \
  screen_width screen_density macro_halo setup_margin scan_group_gates scan_chains scan_in scan_out scan_sync_pattern
cts_settings := $(COMMON_SETTINGS) sdc clock_port clock_rc_layer min_routing_layer min_clock_layer \
  max_routing_layer macro_clock_pin clock_buffers setup_margin hold_margin
grt_settings := $(COMMON_SETTINGS) sdc slew_margin clock_rc_layer min_routing_layer min_clock_layer max_routing_layer \
  routing_adjustment setup_margin hold_margin
route_settings := $(grt_settings)
finish_settings := $(grt_settings)

# ECO on the routed database: the generic stage buffers SRAM clock pins, and a level may replace it
eco_output := 9_eco.odb
eco_previous := 8_final.odb
eco_inputs = $(FLOW_TCL) flow/scripts/eco.tcl flow/scripts/sram_clock.tcl $(SDC) $(BUILD)/8_final.spef $(call hook,eco)
eco_settings := $(grt_settings) macro_clock_pin clock_slew_limit

synth_command = $(YOSYS) flow/scripts/synth.tcl
stage_command = $(OPENROAD) flow/scripts/$(1).tcl

# A level's own make file may add inputs or override the settings above
-include $(wildcard $(SETTINGS)/*.mk)

define stage_rules
$(BUILD)/$(1).inputs: $(if $($(1)_previous),$(BUILD)/$($(1)_previous)) FORCE | $(BUILD)/logs $(BUILD)/reports
	@python3 scripts/stamp.py $$@ $$($(1)_inputs) $(if $($(1)_previous),$(BUILD)/$($(1)_previous)) \
	  --config $(SETTINGS)/config.tcl --names "$$($(1)_settings)" \
	  --setting "threads $$(or $$($(1)_threads),$(THREADS))" --setting "tools $$(TOOL_VERSIONS)"

$(BUILD)/$($(1)_output): $(BUILD)/$(1).inputs | $(KIT_LIBS)
	@echo "$(LEVEL): $(1) on $$(or $$($(1)_threads),$(THREADS)) threads"
	@start=$$$$(date +%s); export THREADS=$$(or $$($(1)_threads),$(THREADS)); \
	$$(or $$($(1)_command),$$(call stage_command,$(1))) > $(BUILD)/logs/$(1).log 2>&1 \
	  || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(LEVEL): $(1) took $$$$(( $$$$(date +%s) - start )) s"
	@test -f $$@ && touch $$@

.PHONY: $(1)
$(1): $(BUILD)/$($(1)_output)
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

# Timing and physical views for the level above, one session a corner
VIEWS := $(BUILD)/views/$(LEVEL).lef $(foreach corner,ss ff tt,$(BUILD)/views/$(LEVEL)_$(corner).lib)

$(BUILD)/views.inputs: $(BUILD)/$(ABSTRACT_SOURCE).odb FORCE | $(BUILD)/views
	@python3 scripts/stamp.py $@ $(FLOW_TCL) flow/scripts/abstract.tcl flow/scripts/view_constraints.tcl scripts/view_merge.py $(SDC) $< \
	  $(if $(filter 8_% 9_%,$(ABSTRACT_SOURCE)),$(BUILD)/$(ABSTRACT_SOURCE).spef) \
	  --config $(SETTINGS)/config.tcl --names "$(COMMON_SETTINGS) clock_rc_layer" --setting "tools $(TOOL_VERSIONS)"

$(BUILD)/views/$(LEVEL)_%.lib: $(BUILD)/views.inputs | $(KIT_LIBS)
	@echo "$(LEVEL): view $*"
	CORNER=$* SOURCE=$(ABSTRACT_SOURCE) $(OPENROAD) flow/scripts/abstract.tcl > $(BUILD)/logs/view_$*.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/view_$*.log; exit 1; }

$(BUILD)/views/$(LEVEL).lef: $(BUILD)/views/$(LEVEL)_tt.lib
	@test -f $@

.PHONY: views
views: $(VIEWS)

# Layout stream and picture
# The SRAMs have no layout in the kit and stay black boxes.
KLAYOUT_DIR := $(FLOW_HOME)/platforms/asap7/KLayout
STREAM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach master,fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)
STREAM_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# A level's own make file may add hardened blocks: STREAM_BLOCK_LEFS and STREAM_BLOCK_GDS
$(BUILD)/final.gds: $(BUILD)/8_final.odb flow/scripts/stream.py $(STREAM_BLOCK_LEFS) $(STREAM_BLOCK_GDS)
	@echo "$(LEVEL): gds"
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/scripts/stream.py --def $(BUILD)/8_final.def --design $(LEVEL) \
	  --tech $(KLAYOUT_DIR)/asap7.lyt --lef $(STREAM_LEFS) $(STREAM_BLOCK_LEFS) --gds $(STREAM_GDS) $(STREAM_BLOCK_GDS) \
	  --black-box fakeram_256x128 fakeram_256x64 --output $@.tmp > $(BUILD)/logs/gds.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/gds.log; exit 1; }; \
	mv $@.tmp $@; tail -1 $(BUILD)/logs/gds.log; \
	echo "$(LEVEL): gds took $$(( $$(date +%s) - start )) s"

$(BUILD)/reports/$(LEVEL).png: $(BUILD)/final.gds flow/scripts/picture.py | $(BUILD)/reports
	$(PYTHON_EXE) flow/scripts/picture.py --gds $< --layers $(KLAYOUT_DIR)/asap7.lyp --width 800 \
	  --show 30/0 40/0 50/0 60/0 235/0 --output $@

# The picture of a given GDS, such as a released database's, read as a plain file so that no flow stage runs
PICTURE_GDS ?= $(BUILD)/9_eco.gds
PICTURE ?= $(BUILD)/reports/$(LEVEL)_eco.png
.PHONY: picture-of
picture-of:
	test -s $(PICTURE_GDS)
	$(PYTHON_EXE) flow/scripts/picture.py --gds $(PICTURE_GDS) --layers $(KLAYOUT_DIR)/asap7.lyp --width 800 \
	  --show 30/0 40/0 50/0 60/0 235/0 --output $(PICTURE)

.PHONY: gds picture
gds: $(BUILD)/final.gds
picture: $(BUILD)/reports/$(LEVEL).png

# ECO on the routed database, outside the stage chain, after any ECO stages of the level's own (ECO_STAGES)
$(foreach stage,$(ECO_STAGES),$(eval $(call stage_rules,$(stage))))
$(eval $(call stage_rules,eco))

$(BUILD)/9_eco.gds: $(BUILD)/9_eco.odb flow/scripts/stream.py $(STREAM_BLOCK_LEFS) $(STREAM_BLOCK_GDS)
	@echo "$(LEVEL): eco gds"
	$(PYTHON_EXE) flow/scripts/stream.py --def $(BUILD)/9_eco.def --design $(LEVEL) \
	  --tech $(KLAYOUT_DIR)/asap7.lyt --lef $(STREAM_LEFS) $(STREAM_BLOCK_LEFS) --gds $(STREAM_GDS) $(STREAM_BLOCK_GDS) \
	  --black-box fakeram_256x128 fakeram_256x64 --output $@.tmp > $(BUILD)/logs/eco_gds.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/eco_gds.log; exit 1; }
	mv $@.tmp $@; tail -1 $(BUILD)/logs/eco_gds.log

eco: $(BUILD)/9_eco.gds

# Floorplan and power checks
.PHONY: check-floorplan check-floorplan-selftest check-sram-vias check-sram-vias-selftest

check-floorplan: $(BUILD)/4_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --level $(LEVEL) --odb $<

check-floorplan-selftest: $(BUILD)/4_place.odb
	$(OPENROAD) tests/cases/floorplan_bad.tcl > $(BUILD)/logs/floorplan_bad.log 2>&1
	python3 scripts/expect_failure.py --says tests/cases/floorplan_bad.says -- \
	  $(OPENROAD_PYTHON) scripts/check_floorplan.py --level $(LEVEL) --odb $(BUILD)/floorplan_bad.odb \
	  --settings tests/cases/floorplan_bad_config.tcl

check-sram-vias: $(BUILD)/3_pdn.odb
	ODB=$< $(OPENROAD) flow/scripts/check_sram_vias.tcl

check-sram-vias-selftest: $(BUILD)/3_pdn.odb
	$(OPENROAD) tests/cases/sram_vias_bad.tcl > $(BUILD)/logs/sram_vias_bad.log 2>&1
	python3 scripts/expect_failure.py --says tests/cases/sram_vias_bad.says -- \
	  env ODB=$(BUILD)/sram_vias_bad.odb $(OPENROAD) flow/scripts/check_sram_vias.tcl

# Flow checks against bad inputs: an unmatched SDC pattern, an unconstrained
# endpoint, a macro off its grid or outside the core, and an open supply pin
FLOW_BAD_CASES := unmatched unconstrained macro supply

.PHONY: check-flow-selftest
check-flow-selftest: $(BUILD)/4_place.odb | $(KIT_LIBS)
	@for case in $(FLOW_BAD_CASES); do \
	  echo "selftest: flow against the bad $$case case"; \
	  CASE=$$case python3 scripts/expect_failure.py --says tests/cases/flow_bad_$$case.says -- \
	    $(OPENROAD) tests/cases/flow_bad.tcl > $(BUILD)/logs/flow_bad_$$case.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/flow_bad_$$case.log; exit 1; }; \
	  tail -1 $(BUILD)/logs/flow_bad_$$case.log; \
	done

.PHONY: clean FORCE
clean:
	rm -rf $(BUILD)
FORCE:

# Project checks
-include flow/checks.mk

# Continuous integration, the README's test command
.PHONY: ci
ci:
	bash scripts/ci.sh

# Picture of the placed level, before any routing exists
$(BUILD)/reports/$(LEVEL)_placed.png: $(BUILD)/4_place.odb flow/scripts/placed_picture.tcl | $(BUILD)/reports
	DB=$< WIDTH=1200 OUT=$(abspath $@) QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/scripts/placed_picture.tcl > $(BUILD)/logs/placed_picture.log 2>&1

.PHONY: picture-placed
picture-placed: $(BUILD)/reports/$(LEVEL)_placed.png

# Full rebuild and sign-off of every level, outside CI
.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh

# Hand-off views
-include flow/handoff.mk

# Equivalence of the lane mutants that the bench cannot reach
-include flow/mutants.mk

# Late change, applied as patches to a copy of the sources
-include $(wildcard eco/*.mk)
