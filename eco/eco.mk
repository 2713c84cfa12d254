# First ECO: the IPv4 version check on the released partition

ECO1 := $(BUILD)/eco1
ECO1_SOURCE_DIRS := rtl model tb macros
ECO1_PATCHES := $(wildcard eco/eco1_parser.patch eco/eco1_model.patch eco/eco1_bench.patch)
ECO1_PORT := $(ECO1)/ctp_port/flow
ECO1_TOP := $(ECO1)/cymbal_ctp/flow

.PHONY: eco eco-sources eco-layout-ctp_port eco-layout-cymbal_ctp

# Copy the sources and apply the patches, whenever a source or a patch changes
$(ECO1)/src/sources.sha256: FORCE
	@mkdir -p $(@D)
	@{ find $(ECO1_SOURCE_DIRS) -type f | sort | xargs sha256sum; sha256sum $(ECO1_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1)/src/patched: $(ECO1)/src/sources.sha256
	@echo "eco: patching a copy of $(ECO1_SOURCE_DIRS) in $(@D)"
	@rm -rf $(addprefix $(@D)/,$(ECO1_SOURCE_DIRS) cells sdc) $@
	@cp -r $(ECO1_SOURCE_DIRS) $(@D)/
	@ln -s $(CURDIR)/cells $(CURDIR)/sdc $(@D)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -s -p1 -d $(@D) < $$patch || { echo "eco: FAIL $$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco-sources: $(ECO1)/src/patched

# ECO stage on the routed partition of release 1.0: the same settings and functional
# constraints as its routing stage, with the slow and fast corners loaded
ECO1_STAGE_INPUTS = flow/common.tcl flow/ctp_port/settings.tcl $(PNR_OPTIONS) $(FUNC_SDC_ctp_port) $(DONT_USE_LIST) \
	flow/eco_version_check.tcl scripts/utilization.tcl scripts/clock_report.tcl \
	$(BUILD)/ctp_port/flow/6_final.odb $(BUILD)/ctp_port/flow/6_final.spef

$(ECO1_PORT)/7_eco.sha256: $(BUILD)/ctp_port/flow/6_final.odb FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO1_STAGE_INPUTS); $(PNR_TOOL) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: ctp_port 7_eco inputs changed"; fi

$(ECO1_PORT)/7_eco.odb: $(ECO1_PORT)/7_eco.sha256
	@echo "eco: ctp_port 7_eco, log in $(@D)/7_eco.log"
	@rm -f $@
	@DESIGN_NAME=ctp_port PLATFORM_DIR=$(PLATFORM_DIR) PNR_OPTIONS=$(PNR_OPTIONS) RESULTS_DIR=$(@D) \
	  REPORTS_DIR=$(@D)/reports SDC_FILE=$(FUNC_SDC_ctp_port) DONT_USE_LIST=$(DONT_USE_LIST) \
	  LIB_CORNERS="SS FF" ECO_BASE_DIR=$(BUILD)/ctp_port/flow \
	  $(PNR) flow/eco_version_check.tcl > $(@D)/7_eco.log 2>&1 || \
	  { tail -25 $(@D)/7_eco.log; echo "eco: FAIL ctp_port 7_eco"; rm -f $@; exit 1; }
	@test -s $@ || { echo "eco: FAIL ctp_port 7_eco wrote no database"; exit 1; }
	@grep -hE '^(ECO|Timing|Utilization|Clock tree|Routing|Placement|Macros|Supplies):' $(@D)/7_eco.log | \
	  grep -v '^Placement: eco_' | sed 's/^/eco: ctp_port 7_eco /' || true

eco-layout-ctp_port: $(ECO1_PORT)/7_eco.odb

# Views of the ECO'd partition, one session a corner, as the release writes them
$(ECO1_PORT)/ctp_port.sha256: $(ECO1_PORT)/7_eco.odb flow/abstract.tcl $(BUILD)/ctp_port/flow/ctp_port_views.sdc FORCE
	@{ sha256sum $(filter-out FORCE,$^); $(PNR_TOOL) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ECO1_PORT_VIEWS = $(addprefix $(ECO1_PORT)/,ctp_port.lef ctp_port.lib ctp_port_typical.lib ctp_port_fast.lib \
	ctp_port_insertion.txt ctp_port_typical_insertion.txt ctp_port_fast_insertion.txt)
$(ECO1_PORT_VIEWS) &: $(ECO1_PORT)/ctp_port.sha256
	@for corner in SS TT FF; do \
	  echo "eco: ctp_port views at $$corner from 7_eco, log in $(ECO1_PORT)/abstract_$$corner.log"; \
	  DESIGN_NAME=ctp_port PLATFORM_DIR=$(PLATFORM_DIR) PNR_OPTIONS=$(PNR_OPTIONS) RESULTS_DIR=$(ECO1_PORT) \
	    REPORTS_DIR=$(ECO1_PORT)/reports SDC_FILE=$(BUILD)/ctp_port/flow/ctp_port_views.sdc DONT_USE_LIST=$(DONT_USE_LIST) \
	    LIB_CORNER=$$corner ABSTRACT_STAGE=7_eco $(PNR) flow/abstract.tcl > $(ECO1_PORT)/abstract_$$corner.log 2>&1 || \
	    { tail -25 $(ECO1_PORT)/abstract_$$corner.log; echo "eco: FAIL ctp_port views at $$corner"; exit 1; }; \
	  grep -h '^Views:' $(ECO1_PORT)/abstract_$$corner.log | sed 's/^/eco: ctp_port /' || true; \
	done

# GDS of a level: the DEF merged with the kit's cells and the blocks' GDS, as in the release
# eco_gds(level, flow folder, DEF, blocks' GDS, LEFs beside the technology's and the cells')
define eco_gds
	@echo "eco: $(1) GDS, log in $(2)/6_gds.log"
	@sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(realpath $(call gds_lefs,none) $(5)),<lef-files>$(lef)</lef-files>)|' \
	  $(GDS_TEMPLATE) > $(2)/klayout.lyt
	@rm -f $@
	@GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(1) -rd in_def=$(3) \
	  -rd in_files="$(GDS_CELLS) $(4)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(2)/klayout.lyt -rd out_file=$@ -r $(GDS_MERGE) > $(2)/6_gds.log 2>&1 || \
	  { tail -20 $(2)/6_gds.log; echo "eco: FAIL $(1) GDS"; rm -f $@; exit 1; }
	@test -s $@ || { echo "eco: FAIL $(1) GDS was not written"; exit 1; }
	@grep -h '^\[ERROR\]' $(2)/6_gds.log && { echo "eco: FAIL $(1) GDS has cells without layout"; rm -f $@; exit 1; } || true
	@echo "eco: $(1) GDS $@, $$(stat -c %s $@) bytes"
endef

$(ECO1_PORT)/7_eco.gds: $(ECO1_PORT)/7_eco.odb
	$(call eco_gds,ctp_port,$(ECO1_PORT),$(ECO1_PORT)/7_eco.def,,$(GDS_LEFS_ctp_port))

eco-layout-ctp_port: $(ECO1_PORT)/7_eco.gds $(ECO1_PORT_VIEWS)

# The top keeps the release's netlist, placement and routing. Its stage times the released
# top with the ECO'd partition's views and writes it again as the top of release 1.1, and
# stops if timing is missed. The top's folder links the release's earlier logs and scan
# chains, and holds its own GDS, merged with the ECO'd partition, and its own views.
ECO1_TOP_STAGE_INPUTS = flow/common.tcl flow/cymbal_ctp/settings.tcl $(PNR_OPTIONS) $(FUNC_SDC_cymbal_ctp) \
	$(DONT_USE_LIST) flow/eco_top.tcl scripts/utilization.tcl scripts/clock_report.tcl \
	$(BUILD)/cymbal_ctp/flow/7_eco.odb $(BUILD)/cymbal_ctp/flow/7_eco.spef $(ECO1_PORT)/ctp_port.lef \
	$(ECO1_PORT)/ctp_port.lib $(ECO1_PORT)/ctp_port_fast.lib $(ECO1_PORT)/ctp_port_insertion.txt

$(ECO1_TOP)/7_eco.sha256: $(BUILD)/cymbal_ctp/flow/7_eco.odb $(ECO1_PORT_VIEWS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO1_TOP_STAGE_INPUTS); $(PNR_TOOL) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: cymbal_ctp 7_eco inputs changed"; fi

$(ECO1_TOP)/7_eco.odb: $(ECO1_TOP)/7_eco.sha256
	@echo "eco: cymbal_ctp 7_eco, log in $(@D)/7_eco.log"
	@rm -f $@
	@DESIGN_NAME=cymbal_ctp PLATFORM_DIR=$(PLATFORM_DIR) PNR_OPTIONS=$(PNR_OPTIONS) RESULTS_DIR=$(@D) \
	  REPORTS_DIR=$(@D)/reports SDC_FILE=$(FUNC_SDC_cymbal_ctp) DONT_USE_LIST=$(DONT_USE_LIST) \
	  BLOCK_LEFS=$(ECO1_PORT)/ctp_port.lef BLOCK_LIBS=$(ECO1_PORT)/ctp_port.lib \
	  LIB_CORNERS="SS FF" ECO_BASE_DIR=$(BUILD)/cymbal_ctp/flow \
	  $(PNR) flow/eco_top.tcl > $(@D)/7_eco.log 2>&1 || \
	  { tail -25 $(@D)/7_eco.log; echo "eco: FAIL cymbal_ctp 7_eco"; rm -f $@; exit 1; }
	@test -s $@ || { echo "eco: FAIL cymbal_ctp 7_eco wrote no database"; exit 1; }
	@grep -hE '^(Timing|Utilization|Macros|Supplies):' $(@D)/7_eco.log | sed 's/^/eco: cymbal_ctp 7_eco /' || true

ECO1_TOP_LINKS := 3_gpl.log 4_place.log 4_place.v 5_cts.log 6_final.log scan_chains.txt cymbal_ctp_views.sdc
$(addprefix $(ECO1_TOP)/,$(ECO1_TOP_LINKS)): $(ECO1_TOP)/%: $(BUILD)/cymbal_ctp/flow/%
	@mkdir -p $(@D)
	@ln -sfn $(abspath $<) $@

$(ECO1_PORT)/3_gpl.log $(ECO1_PORT)/scan_chains.txt $(ECO1_PORT)/4_place.log $(ECO1_PORT)/5_cts.log \
	$(ECO1_PORT)/6_final.log: $(ECO1_PORT)/%: $(BUILD)/ctp_port/flow/%
	@mkdir -p $(@D)
	@ln -sfn $(abspath $<) $@

$(ECO1_TOP)/7_eco.gds: $(ECO1_TOP)/7_eco.odb $(ECO1_PORT)/7_eco.gds $(ECO1_PORT)/ctp_port.lef
	$(call eco_gds,cymbal_ctp,$(ECO1_TOP),$(ECO1_TOP)/7_eco.def,$(ECO1_PORT)/7_eco.gds,$(ECO1_PORT)/ctp_port.lef)

$(ECO1_TOP)/cymbal_ctp.sha256: $(ECO1_TOP)/7_eco.odb $(addprefix $(ECO1_TOP)/,$(ECO1_TOP_LINKS)) $(ECO1_PORT_VIEWS) \
	flow/abstract.tcl FORCE
	@{ sha256sum $(ECO1_TOP)/7_eco.odb $(ECO1_PORT_VIEWS) flow/abstract.tcl $(ECO1_TOP)/cymbal_ctp_views.sdc; \
	  $(PNR_TOOL) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ECO1_TOP_VIEWS = $(addprefix $(ECO1_TOP)/,cymbal_ctp.lef cymbal_ctp.lib cymbal_ctp_typical.lib cymbal_ctp_fast.lib)
$(ECO1_TOP_VIEWS) &: $(ECO1_TOP)/cymbal_ctp.sha256
	@for corner in SS TT FF; do \
	  echo "eco: cymbal_ctp views at $$corner from 7_eco, log in $(ECO1_TOP)/abstract_$$corner.log"; \
	  DESIGN_NAME=cymbal_ctp PLATFORM_DIR=$(PLATFORM_DIR) PNR_OPTIONS=$(PNR_OPTIONS) RESULTS_DIR=$(ECO1_TOP) \
	    REPORTS_DIR=$(ECO1_TOP)/reports SDC_FILE=$(ECO1_TOP)/cymbal_ctp_views.sdc DONT_USE_LIST=$(DONT_USE_LIST) \
	    BLOCK_LEFS=$(ECO1_PORT)/ctp_port.lef BLOCK_LIBS=$(ECO1_PORT)/ctp_port.lib \
	    LIB_CORNER=$$corner ABSTRACT_STAGE=7_eco $(PNR) flow/abstract.tcl > $(ECO1_TOP)/abstract_$$corner.log 2>&1 || \
	    { tail -25 $(ECO1_TOP)/abstract_$$corner.log; echo "eco: FAIL cymbal_ctp views at $$corner"; exit 1; }; \
	  grep -h '^Views:' $(ECO1_TOP)/abstract_$$corner.log | sed 's/^/eco: cymbal_ctp /' || true; \
	done

eco-layout-cymbal_ctp: eco-layout-ctp_port $(ECO1_TOP)/7_eco.gds $(ECO1_TOP_VIEWS) $(addprefix $(ECO1_TOP)/,$(ECO1_TOP_LINKS)) \
	$(addprefix $(ECO1_PORT)/,3_gpl.log scan_chains.txt 4_place.log 5_cts.log 6_final.log)

include tools/eco.mk

# Every ECO step: the patched copy, both levels synthesized again, the layouts, the
# partition's equivalence and the hand-off views
.PHONY: views-eco1 checks-eco1
eco:
	$(MAKE) eco-sources
	$(MAKE) eco-synth-ctp_port eco-synth-cymbal_ctp eco-layout-cymbal_ctp
	$(MAKE) eco-equiv-ctp_port
	$(MAKE) views-eco1

# Hand-off views of release 1.1, beside those of the release under the ECO's name
views-eco1: eco-layout-cymbal_ctp
	@mkdir -p $(HANDOFF)
	@for level in ctp_port cymbal_ctp; do \
	  flow=$(ECO1)/$$level/flow; \
	  cp $$flow/7_eco.gds $(HANDOFF)/$${level}_eco1.gds; \
	  cp $$flow/7_eco.v $(HANDOFF)/$${level}_eco1.v; \
	  cp $$flow/7_eco.spef $(HANDOFF)/$${level}_eco1.spef; \
	  cp $$flow/$$level.lef $(HANDOFF)/$${level}_eco1.lef; \
	  for view in "" _typical _fast; do cp $$flow/$$level$$view.lib $(HANDOFF)/$${level}_eco1$$view.lib; done; \
	  for mode in func shift; do cp sdc/$${level}_$$mode.sdc $(HANDOFF)/$${level}_eco1_$$mode.sdc; done; \
	done
	@ls -l $(HANDOFF)/*_eco1* | sed 's/^/views: /'

# The project's checks on the ECO's build: the same scripts with the build folder set to the
# ECO's tree, where the partition ends at 7_eco, and the drop taken at the ECO'd partition's
# sign-off power
checks-eco1:
	@status=0; \
	IR_PARTITION=ctp_port_eco1 $(MAKE) BUILD=$(ECO1) FINAL_STAGE_ctp_port=7_eco check-cells || status=1; \
	IR_PARTITION=ctp_port_eco1 $(MAKE) BUILD=$(ECO1) FINAL_STAGE_ctp_port=7_eco checks check-ir-top || status=1; \
	$(MAKE) check-top-unchanged || status=1; \
	$(MAKE) check-gatesim-eco1 || status=1; \
	exit $$status

# The top of release 1.1 must be the released top, its DEF and netlist equal byte for byte.
# Its sign-off configuration has no frozen table, because the top has no ECO of its own.
TOP_UNCHANGED_RELEASE ?= $(BUILD)/cymbal_ctp/flow
TOP_UNCHANGED_ECO ?= $(ECO1_TOP)
.PHONY: check-top-unchanged test-top-unchanged
check-top-unchanged:
	@status=0; \
	for file in 7_eco.def 7_eco.v; do \
	  if [ ! -s $(TOP_UNCHANGED_ECO)/$$file ] || [ ! -s $(TOP_UNCHANGED_RELEASE)/$$file ]; then \
	    echo "check-top-unchanged: FAIL $$file is missing"; status=1; \
	  elif cmp -s $(TOP_UNCHANGED_RELEASE)/$$file $(TOP_UNCHANGED_ECO)/$$file; then \
	    echo "check-top-unchanged: $(TOP_UNCHANGED_ECO)/$$file equals the release's"; \
	  else \
	    echo "check-top-unchanged: FAIL $(TOP_UNCHANGED_ECO)/$$file differs from the release's:"; \
	    cmp $(TOP_UNCHANGED_RELEASE)/$$file $(TOP_UNCHANGED_ECO)/$$file | head -1; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-top-unchanged: PASS the top of release 1.1 is the released top"; fi; \
	exit $$status

# Move one placed cell of the top by one site in a copy, which the check must fail
test-top-unchanged:
	@mkdir -p $(ECO1)/cases/top_moved
	@cp $(ECO1_TOP)/7_eco.v $(ECO1)/cases/top_moved/7_eco.v
	@awk '!moved && match($$0, / PLACED \( [0-9]+ /) { x = substr($$0, RSTART + 10, RLENGTH - 11) + 54; \
	  $$0 = substr($$0, 1, RSTART + 9) x " " substr($$0, RSTART + RLENGTH); moved = 1 } { print }' \
	  $(ECO1_TOP)/7_eco.def > $(ECO1)/cases/top_moved/7_eco.def
	@if $(MAKE) -s --no-print-directory check-top-unchanged TOP_UNCHANGED_ECO=$(ECO1)/cases/top_moved \
	  > $(ECO1)/cases/top_moved/check.log 2>&1; then \
	  cat $(ECO1)/cases/top_moved/check.log; echo "test-top-unchanged: FAIL the moved cell passed"; exit 1; fi
	@grep -q 'FAIL .*7_eco.def differs' $(ECO1)/cases/top_moved/check.log || \
	  { cat $(ECO1)/cases/top_moved/check.log; echo "test-top-unchanged: FAIL the check stopped for another reason"; exit 1; }
	@grep 'FAIL' $(ECO1)/cases/top_moved/check.log
	@echo "test-top-unchanged: PASS the moved cell failed"
