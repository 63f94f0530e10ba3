# Hand-off views

# Take the level's final database from its build folder
HANDOFF_BUILD ?= $(BUILD)
HANDOFF_SOURCE ?= 9_eco
HANDOFF ?= $(HANDOFF_BUILD)/handoff
HANDOFF_DESIGN ?= $(patsubst %_eco,%,$(LEVEL))
HANDOFF_GDS ?= $(HANDOFF_BUILD)/$(if $(filter 8_final,$(HANDOFF_SOURCE)),final,$(HANDOFF_SOURCE)).gds
HANDOFF_SPEF ?= $(HANDOFF_BUILD)/$(HANDOFF_SOURCE).spef
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
SDC_PROCEDURES := /opt/signoff/sdc.tcl

# Carry the lane views into a top's folder, and flat timing into the closed top's
# A top ECO level names its own lane views, flat timing and level folders in its .mk.
HANDOFF_BLOCK_VIEWS ?= $(LANE_VIEW_FILES)
HANDOFF_FLAT ?= $(filter trig_top,$(LEVEL))
FLAT_LANE_LEVEL ?= trig_lane
FLAT_TOP_LEVEL ?= trig_top
FLAT_CASES := $(foreach corner,ss ff,$(foreach mode,func shift,$(corner)_$(mode)))

# Carry the port budgets into a lane's folder, at the latency that the top's tree gives its clk pin
HANDOFF_BUDGETS ?= $(filter trig_lane%,$(LEVEL))
HANDOFF_SIGNOFF ?= signoff/$(LEVEL).toml
HANDOFF_CLOCK_REPORT ?= $(BUILD_ROOT)/$(subst lane,top,$(LEVEL))/reports/cts_clock.rpt

handoff_name := $(HANDOFF_DESIGN)
handoff_libs := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(handoff_name)_$(corner).lib)
handoff_mode_corners := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
handoff_sdcs := $(foreach case,$(handoff_mode_corners),$(HANDOFF)/$(handoff_name)_$(case).sdc)
handoff_clock_reports := $(foreach case,$(handoff_mode_corners),$(HANDOFF)/$(handoff_name)_$(case)_clock.rpt)
handoff_budgets := $(if $(HANDOFF_BUDGETS),$(HANDOFF)/$(handoff_name)_budgets.sdc $(HANDOFF)/$(handoff_name)_budgets_shift.sdc)
handoff_blocks := $(addprefix $(HANDOFF)/,$(notdir $(HANDOFF_BLOCK_VIEWS)))
handoff_flat := $(if $(HANDOFF_FLAT),$(HANDOFF)/flat_timing.txt $(foreach case,$(FLAT_CASES),$(HANDOFF)/flat_$(case).rpt))
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(handoff_name),.gds .lef .v _power.v .spef) $(handoff_libs) $(handoff_sdcs) \
  $(handoff_clock_reports) $(handoff_budgets) $(handoff_blocks) $(handoff_flat)

.PHONY: handoff check-handoff check-handoff-selftest
# Remove any file that the current views do not name, such as the views of an earlier flow
handoff: $(HANDOFF_VIEWS)
	@for file in $(HANDOFF)/*; do case " $(notdir $(HANDOFF_VIEWS)) logs " in *" $$(basename $$file) "*) ;; \
	  *) echo "$(LEVEL): removing $$file, which no current view names"; rm -rf "$$file" ;; esac; done
	@echo "$(LEVEL): hand-off views of $(HANDOFF_SOURCE) in $(HANDOFF)"

$(HANDOFF_LOGS):
	mkdir -p $@

# Stamp the database and the scripts
# Read the database as a plain file and never name it as a prerequisite, so that a hand-off reruns no flow stage.
$(HANDOFF_LOGS)/handoff.inputs: FORCE | $(HANDOFF_LOGS)
	@python3 scripts/stamp.py $@ $(HANDOFF_BUILD)/$(HANDOFF_SOURCE).odb $(HANDOFF_SPEF) $(HANDOFF_GDS) \
	  $(FLOW_TCL) flow/scripts/handoff.tcl flow/scripts/view_constraints.tcl scripts/view_merge.py $(SDC) $(SDC_PROCEDURES) $(HANDOFF_BLOCK_VIEWS) \
	  --config $(SETTINGS)/config.tcl --names "$(COMMON_SETTINGS) sdc" --setting "tools $(TOOL_VERSIONS)"

handoff_run = LEVEL=$(LEVEL) BUILD=$(HANDOFF_BUILD) HANDOFF=$(HANDOFF) SOURCE=$(HANDOFF_SOURCE) DESIGN=$(handoff_name) \
  SDC=$(SDC) $(1) $(OPENROAD) flow/scripts/handoff.tcl > $(HANDOFF_LOGS)/$(2).log 2>&1 \
  || { tail -30 $(HANDOFF_LOGS)/$(2).log; exit 1; }; \
  grep "^handoff:" $(HANDOFF_LOGS)/$(2).log

# Copy the layout, parasitics and block views
# Copy one SPEF for all corners, because the kit's extraction rules hold a single model.
define handoff_copy
$(2): $(HANDOFF_LOGS)/handoff.inputs
	cp $(1) $$@.tmp
	mv $$@.tmp $$@
endef
$(eval $(call handoff_copy,$(HANDOFF_GDS),$(HANDOFF)/$(handoff_name).gds))
$(eval $(call handoff_copy,$(HANDOFF_SPEF),$(HANDOFF)/$(handoff_name).spef))
$(foreach view,$(HANDOFF_BLOCK_VIEWS),$(eval $(call handoff_copy,$(view),$(HANDOFF)/$(notdir $(view)))))

# Write the netlists
$(HANDOFF)/$(handoff_name).v: $(HANDOFF_LOGS)/handoff.inputs
	@echo "$(LEVEL): hand-off netlists"
	@$(call handoff_run,STEP=netlist,netlist)

$(HANDOFF)/$(handoff_name)_power.v: $(HANDOFF)/$(handoff_name).v
	@test -s $@

# Write the timing models, one corner a session, and the abstract
$(handoff_libs): $(HANDOFF)/$(handoff_name)_%.lib: $(HANDOFF_LOGS)/handoff.inputs | $(KIT_LIBS)
	@echo "$(LEVEL): hand-off timing model $*"
	@$(call handoff_run,STEP=liberty CORNER=$*,liberty_$*)

$(HANDOFF)/$(handoff_name).lef: $(HANDOFF)/$(handoff_name)_tt.lib
	@test -s $@

# Resolve the constraints, one mode at one corner a session, as sign-off reads them
$(handoff_sdcs): $(HANDOFF)/$(handoff_name)_%.sdc: $(HANDOFF_LOGS)/handoff.inputs | $(KIT_LIBS)
	@echo "$(LEVEL): hand-off constraints $*"
	@$(call handoff_run,STEP=constraints MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)),constraints_$*)

$(handoff_clock_reports): $(HANDOFF)/$(handoff_name)_%_clock.rpt: $(HANDOFF)/$(handoff_name)_%.sdc
	@test -s $@

# Write the lane budgets
# They take the period, uncertainty and case analysis of each mode, which are the same at every corner, from SS.
$(firstword $(handoff_budgets)): $(HANDOFF_SIGNOFF) $(HANDOFF)/$(handoff_name).v $(handoff_sdcs) $(HANDOFF_CLOCK_REPORT) \
    scripts/lane_budgets.py
	python3 scripts/lane_budgets.py --signoff $(HANDOFF_SIGNOFF) --netlist $(HANDOFF)/$(handoff_name).v \
	  --design $(handoff_name) $(foreach mode,$(HANDOFF_MODES),--mode $(mode)=$(HANDOFF)/$(handoff_name)_$(mode)_ss.sdc) \
	  --clock-report $(HANDOFF_CLOCK_REPORT) --output $(HANDOFF)/$(handoff_name)_budgets

$(word 2,$(handoff_budgets)): $(firstword $(handoff_budgets))
	@test -s $@

# Time both levels flat with check-flat's script
# Keep negative slack in the hand-off with its verdict, as it is a result. Stop on a run that breaks off or
# that times estimated wires.
FLAT_DATABASES = $(strip $(foreach level,$(FLAT_LANE_LEVEL) $(FLAT_TOP_LEVEL),\
  $(firstword $(wildcard $(foreach stage,9_eco 8_final,$(BUILD_ROOT)/$(level)/$(stage).odb)) $(BUILD_ROOT)/$(level)/8_final.odb)))

$(HANDOFF_LOGS)/flat.inputs: FORCE | $(HANDOFF_LOGS)
	@python3 scripts/stamp.py $@ $(FLAT_DATABASES) $(FLAT_DATABASES:.odb=.spef) scripts/flat_timing.tcl \
	  flow/sdc/trig_top.sdc $(SDC_PROCEDURES) --setting "tools $(TOOL_VERSIONS)"

$(HANDOFF)/flat_timing.txt: $(HANDOFF_LOGS)/flat.inputs | $(KIT_LIBS)
	@echo "$(LEVEL): flat timing of $(FLAT_DATABASES)"
	@FLAT_LANE_LEVEL=$(FLAT_LANE_LEVEL) FLAT_TOP_LEVEL=$(FLAT_TOP_LEVEL) $(FLAT_TIMING) > $@.tmp \
	  2> $(HANDOFF_LOGS)/flat_timing_errors.log || true
	@if grep -q ESTIMATED $@.tmp || ! grep -Eq "^flat_timing: (PASS|FAIL, [0-9]+ of [0-9]+ checks have negative slack)" $@.tmp; \
	  then tail -20 $@.tmp $(HANDOFF_LOGS)/flat_timing_errors.log; echo "$(LEVEL): flat timing stopped"; exit 1; fi
	@tail -1 $@.tmp
	@mv $@.tmp $@

$(foreach case,$(FLAT_CASES),$(HANDOFF)/flat_$(case).rpt): $(HANDOFF)/flat_%.rpt: $(HANDOFF)/flat_timing.txt
	cp $(BUILD_ROOT)/$(FLAT_TOP_LEVEL)/checks/flat_$*.log $@

# Check the hand-off folder
HANDOFF_CHECK_LIBS = $(foreach lib,$(KIT_LIBS),$(if $(findstring _SS_,$(lib)),$(lib))) \
  $(foreach master,fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(master).lib)
handoff_block_ss_libs = $(filter %_ss.lib,$(notdir $(HANDOFF_BLOCK_VIEWS)))

check-handoff: | $(KIT_LIBS)
	python3 scripts/check_handoff.py --folder $(HANDOFF) --design $(handoff_name) --views $(notdir $(HANDOFF_VIEWS)) \
	  --libs $(HANDOFF_CHECK_LIBS) $(if $(handoff_block_ss_libs),--block-libs $(handoff_block_ss_libs))

# Show the check failing on a bad lane folder
HANDOFF_BAD := $(BUILD_ROOT)/handoff_bad
HANDOFF_BAD_VIEWS := $(addprefix trig_lane,.gds .lef .v _power.v .spef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc _$(mode)_clock.rpt) _budgets.sdc _budgets_shift.sdc)

check-handoff-selftest: | $(KIT_LIBS)
	@echo "selftest: hand-off check against a copy of tests/cases/handoff_bad"
	rm -rf $(HANDOFF_BAD) && mkdir -p $(BUILD_ROOT) && cp -r tests/cases/handoff_bad $(HANDOFF_BAD)
	echo "placeholder layout of a bad hand-off folder" > $(HANDOFF_BAD)/trig_lane.gds
	printf '*SPEF "ieee 1481-1999"\n*DESIGN "trig_lane"\n' > $(HANDOFF_BAD)/trig_lane.spef
	python3 scripts/expect_failure.py --says tests/cases/handoff_bad.says -- \
	  python3 scripts/check_handoff.py --folder $(HANDOFF_BAD) --design trig_lane --views $(HANDOFF_BAD_VIEWS) \
	  --libs $(HANDOFF_CHECK_LIBS)
