# Release 1.2.1: the IPv4 total-length check as a metal-only ECO on the spare cells of the
# routed partition of release 1.2. The RTL, model and bench changes are patches, applied to
# a copy of the sources; the release's sources and layout scripts stay as they are.

ECO2 := $(BUILD)/eco2
ECO2_SOURCE_DIRS := rtl model tb macros
ECO2_PATCHES := $(wildcard eco/eco2_length_check.patch eco/eco2_model.patch eco/eco2_bench.patch)
ECO2_PORT := $(ECO2)/ctp_port/flow
ECO2_TOP := $(ECO2)/cymbal_ctp/flow

.PHONY: eco2-sources

# Copy the sources and apply the patches, whenever a source or a patch changes
$(ECO2)/src/sources.sha256: FORCE
	@mkdir -p $(@D)
	@{ find $(ECO2_SOURCE_DIRS) -type f | sort | xargs sha256sum; sha256sum $(ECO2_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2)/src/patched: $(ECO2)/src/sources.sha256
	@echo "eco2: patching a copy of $(ECO2_SOURCE_DIRS) in $(@D)"
	@rm -rf $(addprefix $(@D)/,$(ECO2_SOURCE_DIRS) cells sdc) $@
	@cp -r $(ECO2_SOURCE_DIRS) $(@D)/
	@ln -s $(CURDIR)/cells $(CURDIR)/sdc $(@D)/
	@for patch in $(ECO2_PATCHES); do \
	  echo "eco2: applying $$patch"; \
	  patch -s -p1 -d $(@D) < $$patch || { echo "eco2: FAIL $$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco2-sources: $(ECO2)/src/patched
