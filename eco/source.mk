# Late change sources

ECO_SOURCE := $(BUILD_ROOT)/eco_source
ECO_TREES := rtl model tb tests doc designs
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_FILES = $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)

# Stamp the sources and the patches by content
$(ECO_SOURCE).inputs: FORCE
	@python3 scripts/stamp.py $@ $(ECO_FILES) $(ECO_PATCHES) eco/source.mk

# Copy the sources and apply every patch in name order
# A hunk that does not apply exactly stops the rule, so no patch lands on a moved line.
$(ECO_SOURCE)/applied: $(ECO_SOURCE).inputs
	@echo "eco-source: copy $(ECO_TREES)"
	@rm -rf $(ECO_SOURCE) $(ECO_SOURCE).new
	@mkdir -p $(ECO_SOURCE).new
	@cp -R $(ECO_TREES) $(ECO_SOURCE).new/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-source: apply $$patch"; \
	  patch -d $(ECO_SOURCE).new -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch < $$patch \
	    || { echo "eco-source: $$patch does not apply, see $(ECO_SOURCE).new" >&2; exit 1; }; \
	done
	@cp $< $(ECO_SOURCE).new/applied
	@mv $(ECO_SOURCE).new $(ECO_SOURCE)

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied
