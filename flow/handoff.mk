# Hand-off views

# Take the level's final database
HANDOFF_SOURCE ?= $(if $(filter trig_lane,$(LEVEL)),9_eco,8_final)
HANDOFF_GDS := $(if $(filter 9_eco,$(HANDOFF_SOURCE)),$(BUILD)/9_eco.gds,$(BUILD)/final.gds)

.PHONY: handoff
handoff: $(BUILD)/$(HANDOFF_SOURCE).odb | $(KIT_LIBS)
	mkdir -p $(BUILD)/handoff
	$(MAKE) views LEVEL=$(LEVEL) ABSTRACT_SOURCE=$(HANDOFF_SOURCE)
	HANDOFF=$(BUILD)/handoff SOURCE=$(HANDOFF_SOURCE) $(OPENROAD) flow/scripts/handoff.tcl > $(BUILD)/logs/handoff.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/handoff.log; exit 1; }
	cp $(HANDOFF_GDS) $(BUILD)/handoff/$(LEVEL).gds
	cp $(BUILD)/$(HANDOFF_SOURCE).spef $(BUILD)/handoff/$(LEVEL).spef
	cp $(VIEWS) $(BUILD)/handoff/
	@echo "$(LEVEL): hand-off views in $(BUILD)/handoff"
