# Release 1.2.1 ECO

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

# ECO stage on the routed partition of release 1.2: the netlist edit on the spares, the
# tie nets trimmed, the new connections routed in a scratch database and spliced into the
# release's DEF, then the database written and timed with the slow and fast corners
ECO2_STAGE_INPUTS = flow/common.tcl flow/ctp_port/settings.tcl $(PNR_OPTIONS) $(FUNC_SDC_ctp_port) $(DONT_USE_LIST) \
	flow/eco_length_check.tcl flow/eco_splice.py flow/eco_route.tcl flow/eco_final.tcl $(ECO_OPTIONS) \
	scripts/utilization.tcl scripts/clock_report.tcl \
	$(BUILD)/ctp_port/flow/6_final.odb $(BUILD)/ctp_port/flow/6_final.spef
ECO2_ENV = DESIGN_NAME=ctp_port PLATFORM_DIR=$(PLATFORM_DIR) PNR_OPTIONS=$(PNR_OPTIONS) RESULTS_DIR=$(ECO2_PORT) \
	REPORTS_DIR=$(ECO2_PORT)/reports SDC_FILE=$(FUNC_SDC_ctp_port) DONT_USE_LIST=$(DONT_USE_LIST) ECO_OPTIONS=$(ECO_OPTIONS)

.PHONY: eco2 eco2-layout-ctp_port eco2-layout-cymbal_ctp views-eco2 checks-eco2

$(ECO2_PORT)/7_eco.sha256: $(BUILD)/ctp_port/flow/6_final.odb FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO2_STAGE_INPUTS); $(PNR_TOOL) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco2: ctp_port 7_eco inputs changed"; fi

$(ECO2_PORT)/7_eco.odb: $(ECO2_PORT)/7_eco.sha256
	@rm -f $@
	@echo "eco2: ctp_port netlist edit on the spares, log in $(@D)/7_eco_edit.log"
	@$(ECO2_ENV) LIB_CORNERS="SS FF" ECO_BASE_DIR=$(BUILD)/ctp_port/flow $(PNR) flow/eco_length_check.tcl \
	  > $(@D)/7_eco_edit.log 2>&1 || { tail -25 $(@D)/7_eco_edit.log; echo "eco2: FAIL ctp_port netlist edit"; exit 1; }
	@grep -h '^ECO:' $(@D)/7_eco_edit.log | sed 's/^/eco2: /'
	@echo "eco2: ctp_port tie nets trimmed to their remaining pins"
	@python3 flow/eco_splice.py trim $(@D)/7_eco_edit.def $(@D)/eco_nets.txt $(@D)/7_eco_trim.def
	@echo "eco2: ctp_port new connections routed in a scratch database, log in $(@D)/7_eco_route.log"
	@$(ECO2_ENV) ECO_TRIM_DEF=$(@D)/7_eco_trim.def ECO_NETS=$(@D)/eco_nets.txt ECO_ROUTED_DEF=$(@D)/7_eco_scratch.def \
	  $(PNR) flow/eco_route.tcl > $(@D)/7_eco_route.log 2>&1 || \
	  { tail -25 $(@D)/7_eco_route.log; echo "eco2: FAIL ctp_port routing"; exit 1; }
	@grep -h '^Routing:' $(@D)/7_eco_route.log | grep -v 'branches from' | sed 's/^/eco2: /'
	@python3 flow/eco_splice.py splice $(@D)/7_eco_trim.def $(@D)/7_eco_scratch.def $(@D)/eco_nets.txt \
	  $(@D)/7_eco_routed.def > $(@D)/7_eco_splice.log || { cat $(@D)/7_eco_splice.log; exit 1; }
	@grep -v ') [0-9]* wiring elements before' $(@D)/7_eco_splice.log
	@echo "eco2: ctp_port 7_eco, log in $(@D)/7_eco.log"
	@$(ECO2_ENV) LIB_CORNERS="SS FF" ECO_ROUTED_DEF=$(@D)/7_eco_routed.def $(PNR) flow/eco_final.tcl \
	  > $(@D)/7_eco.log 2>&1 || { tail -25 $(@D)/7_eco.log; echo "eco2: FAIL ctp_port 7_eco"; rm -f $@; exit 1; }
	@test -s $@ || { echo "eco2: FAIL ctp_port 7_eco wrote no database"; exit 1; }
	@grep -hE '^(Timing|Utilization|Routing|Spares|Macros|Supplies):' $(@D)/7_eco.log | sed 's/^/eco2: ctp_port 7_eco /'

eco2-layout-ctp_port: $(ECO2_PORT)/7_eco.odb

# Views of the ECO'd partition, one session a corner, as the release writes them
$(ECO2_PORT)/ctp_port.sha256: $(ECO2_PORT)/7_eco.odb flow/abstract.tcl $(BUILD)/ctp_port/flow/ctp_port_views.sdc FORCE
	@{ sha256sum $(filter-out FORCE,$^); $(PNR_TOOL) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ECO2_PORT_VIEWS = $(addprefix $(ECO2_PORT)/,ctp_port.lef ctp_port.lib ctp_port_typical.lib ctp_port_fast.lib \
	ctp_port_insertion.txt ctp_port_typical_insertion.txt ctp_port_fast_insertion.txt)
$(ECO2_PORT_VIEWS) &: $(ECO2_PORT)/ctp_port.sha256
	@for corner in SS TT FF; do \
	  echo "eco2: ctp_port views at $$corner from 7_eco, log in $(ECO2_PORT)/abstract_$$corner.log"; \
	  DESIGN_NAME=ctp_port PLATFORM_DIR=$(PLATFORM_DIR) PNR_OPTIONS=$(PNR_OPTIONS) RESULTS_DIR=$(ECO2_PORT) \
	    REPORTS_DIR=$(ECO2_PORT)/reports SDC_FILE=$(BUILD)/ctp_port/flow/ctp_port_views.sdc DONT_USE_LIST=$(DONT_USE_LIST) \
	    LIB_CORNER=$$corner ABSTRACT_STAGE=7_eco $(PNR) flow/abstract.tcl > $(ECO2_PORT)/abstract_$$corner.log 2>&1 || \
	    { tail -25 $(ECO2_PORT)/abstract_$$corner.log; echo "eco2: FAIL ctp_port views at $$corner"; exit 1; }; \
	  grep -h '^Views:' $(ECO2_PORT)/abstract_$$corner.log | sed 's/^/eco2: ctp_port /' || true; \
	done

# GDS of a level: the DEF merged with the kit's cells and the blocks' GDS, as in the release
# eco2_gds(level, flow folder, DEF, blocks' GDS, LEFs beside the technology's and the cells')
define eco2_gds
	@echo "eco2: $(1) GDS, log in $(2)/6_gds.log"
	@sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(realpath $(call gds_lefs,none) $(5)),<lef-files>$(lef)</lef-files>)|' \
	  $(GDS_TEMPLATE) > $(2)/klayout.lyt
	@rm -f $@
	@GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(1) -rd in_def=$(3) \
	  -rd in_files="$(GDS_CELLS) $(4)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(2)/klayout.lyt -rd out_file=$@ -r $(GDS_MERGE) > $(2)/6_gds.log 2>&1 || \
	  { tail -20 $(2)/6_gds.log; echo "eco2: FAIL $(1) GDS"; rm -f $@; exit 1; }
	@test -s $@ || { echo "eco2: FAIL $(1) GDS was not written"; exit 1; }
	@grep -h '^\[ERROR\]' $(2)/6_gds.log && { echo "eco2: FAIL $(1) GDS has cells without layout"; rm -f $@; exit 1; } || true
	@echo "eco2: $(1) GDS $@, $$(stat -c %s $@) bytes"
endef

$(ECO2_PORT)/7_eco.gds: $(ECO2_PORT)/7_eco.odb
	$(call eco2_gds,ctp_port,$(ECO2_PORT),$(ECO2_PORT)/7_eco.def,,$(GDS_LEFS_ctp_port))

$(ECO2_PORT)/3_gpl.log $(ECO2_PORT)/scan_chains.txt $(ECO2_PORT)/4_place.log $(ECO2_PORT)/5_cts.log \
	$(ECO2_PORT)/6_final.log $(ECO2_PORT)/spares.txt: $(ECO2_PORT)/%: $(BUILD)/ctp_port/flow/%
	@mkdir -p $(@D)
	@ln -sfn $(abspath $<) $@

eco2-layout-ctp_port: $(ECO2_PORT)/7_eco.gds $(ECO2_PORT_VIEWS) \
	$(addprefix $(ECO2_PORT)/,3_gpl.log scan_chains.txt 4_place.log 5_cts.log 6_final.log spares.txt)

# The top keeps the release's netlist, placement and routing. Its stage times the released
# top with the ECO'd partition's views and writes it again, and stops if timing is missed.
# The top's folder links the release's earlier logs and scan chains, and holds its own GDS,
# merged with the ECO'd partition, and its own views.
ECO2_TOP_STAGE_INPUTS = flow/common.tcl flow/cymbal_ctp/settings.tcl $(PNR_OPTIONS) $(FUNC_SDC_cymbal_ctp) \
	$(DONT_USE_LIST) flow/eco_top.tcl scripts/utilization.tcl scripts/clock_report.tcl \
	$(BUILD)/cymbal_ctp/flow/7_eco.odb $(BUILD)/cymbal_ctp/flow/7_eco.spef $(ECO2_PORT)/ctp_port.lef \
	$(ECO2_PORT)/ctp_port.lib $(ECO2_PORT)/ctp_port_fast.lib $(ECO2_PORT)/ctp_port_insertion.txt

$(ECO2_TOP)/7_eco.sha256: $(BUILD)/cymbal_ctp/flow/7_eco.odb $(ECO2_PORT_VIEWS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO2_TOP_STAGE_INPUTS); $(PNR_TOOL) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco2: cymbal_ctp 7_eco inputs changed"; fi

$(ECO2_TOP)/7_eco.odb: $(ECO2_TOP)/7_eco.sha256
	@echo "eco2: cymbal_ctp 7_eco, log in $(@D)/7_eco.log"
	@rm -f $@
	@DESIGN_NAME=cymbal_ctp PLATFORM_DIR=$(PLATFORM_DIR) PNR_OPTIONS=$(PNR_OPTIONS) RESULTS_DIR=$(@D) \
	  REPORTS_DIR=$(@D)/reports SDC_FILE=$(FUNC_SDC_cymbal_ctp) DONT_USE_LIST=$(DONT_USE_LIST) \
	  BLOCK_LEFS=$(ECO2_PORT)/ctp_port.lef BLOCK_LIBS=$(ECO2_PORT)/ctp_port.lib \
	  LIB_CORNERS="SS FF" ECO_BASE_DIR=$(BUILD)/cymbal_ctp/flow \
	  $(PNR) flow/eco_top.tcl > $(@D)/7_eco.log 2>&1 || \
	  { tail -25 $(@D)/7_eco.log; echo "eco2: FAIL cymbal_ctp 7_eco"; rm -f $@; exit 1; }
	@test -s $@ || { echo "eco2: FAIL cymbal_ctp 7_eco wrote no database"; exit 1; }
	@grep -hE '^(Timing|Utilization|Macros|Supplies):' $(@D)/7_eco.log | sed 's/^/eco2: cymbal_ctp 7_eco /' || true

ECO2_TOP_LINKS := 3_gpl.log 4_place.log 4_place.v 5_cts.log 6_final.log scan_chains.txt cymbal_ctp_views.sdc spares.txt
$(addprefix $(ECO2_TOP)/,$(ECO2_TOP_LINKS)): $(ECO2_TOP)/%: $(BUILD)/cymbal_ctp/flow/%
	@mkdir -p $(@D)
	@ln -sfn $(abspath $<) $@

$(ECO2_TOP)/7_eco.gds: $(ECO2_TOP)/7_eco.odb $(ECO2_PORT)/7_eco.gds $(ECO2_PORT)/ctp_port.lef
	$(call eco2_gds,cymbal_ctp,$(ECO2_TOP),$(ECO2_TOP)/7_eco.def,$(ECO2_PORT)/7_eco.gds,$(ECO2_PORT)/ctp_port.lef)

$(ECO2_TOP)/cymbal_ctp.sha256: $(ECO2_TOP)/7_eco.odb $(addprefix $(ECO2_TOP)/,$(ECO2_TOP_LINKS)) $(ECO2_PORT_VIEWS) \
	flow/abstract.tcl FORCE
	@{ sha256sum $(ECO2_TOP)/7_eco.odb $(ECO2_PORT_VIEWS) flow/abstract.tcl $(ECO2_TOP)/cymbal_ctp_views.sdc; \
	  $(PNR_TOOL) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ECO2_TOP_VIEWS = $(addprefix $(ECO2_TOP)/,cymbal_ctp.lef cymbal_ctp.lib cymbal_ctp_typical.lib cymbal_ctp_fast.lib)
$(ECO2_TOP_VIEWS) &: $(ECO2_TOP)/cymbal_ctp.sha256
	@for corner in SS TT FF; do \
	  echo "eco2: cymbal_ctp views at $$corner from 7_eco, log in $(ECO2_TOP)/abstract_$$corner.log"; \
	  DESIGN_NAME=cymbal_ctp PLATFORM_DIR=$(PLATFORM_DIR) PNR_OPTIONS=$(PNR_OPTIONS) RESULTS_DIR=$(ECO2_TOP) \
	    REPORTS_DIR=$(ECO2_TOP)/reports SDC_FILE=$(ECO2_TOP)/cymbal_ctp_views.sdc DONT_USE_LIST=$(DONT_USE_LIST) \
	    BLOCK_LEFS=$(ECO2_PORT)/ctp_port.lef BLOCK_LIBS=$(ECO2_PORT)/ctp_port.lib \
	    LIB_CORNER=$$corner ABSTRACT_STAGE=7_eco $(PNR) flow/abstract.tcl > $(ECO2_TOP)/abstract_$$corner.log 2>&1 || \
	    { tail -25 $(ECO2_TOP)/abstract_$$corner.log; echo "eco2: FAIL cymbal_ctp views at $$corner"; exit 1; }; \
	  grep -h '^Views:' $(ECO2_TOP)/abstract_$$corner.log | sed 's/^/eco2: cymbal_ctp /' || true; \
	done

eco2-layout-cymbal_ctp: eco2-layout-ctp_port $(ECO2_TOP)/7_eco.gds $(ECO2_TOP_VIEWS) \
	$(addprefix $(ECO2_TOP)/,$(ECO2_TOP_LINKS))

include tools/eco.mk

# Every ECO step: the patched copy, both levels synthesized again, the layouts, the
# partition's equivalence and the hand-off views
eco2:
	$(MAKE) eco2-sources
	$(MAKE) eco2-synth-ctp_port eco2-synth-cymbal_ctp eco2-layout-cymbal_ctp
	$(MAKE) eco2-equiv-ctp_port
	$(MAKE) views-eco2

# Hand-off views of release 1.2.1, beside those of release 1.2 under the ECO's name
views-eco2: eco2-layout-cymbal_ctp
	@mkdir -p $(HANDOFF)
	@for level in ctp_port cymbal_ctp; do \
	  flow=$(ECO2)/$$level/flow; \
	  cp $$flow/7_eco.gds $(HANDOFF)/$${level}_eco2.gds; \
	  cp $$flow/7_eco.v $(HANDOFF)/$${level}_eco2.v; \
	  cp $$flow/7_eco.spef $(HANDOFF)/$${level}_eco2.spef; \
	  cp $$flow/$$level.lef $(HANDOFF)/$${level}_eco2.lef; \
	  for view in "" _typical _fast; do cp $$flow/$$level$$view.lib $(HANDOFF)/$${level}_eco2$$view.lib; done; \
	  for mode in func shift; do cp sdc/$${level}_$$mode.sdc $(HANDOFF)/$${level}_eco2_$$mode.sdc; done; \
	done
	@ls -l $(HANDOFF)/*_eco2* | sed 's/^/views: /'

# The project's checks on the ECO's build: the same scripts with the build folder set to the
# ECO's tree, where the partition ends at 7_eco, and the drop taken at the ECO'd partition's
# sign-off power. The floorplan checks and the top's spare check are left out, because their
# prerequisites would lay the levels out again in that tree. The placement is the release's:
# sign-off's frozen placement and base layers hold the partition to it, and
# check-top-unchanged the top. check-spares-eco2 checks the partition's spares.
ECO2_CHECKS := check-scan-ctp_port check-scan-cymbal_ctp check-reset-ctp_port check-reset-cymbal_ctp \
	check-flat-timing check-views check-lef-gds report-levels check-ir-top
checks-eco2:
	@status=0; \
	IR_PARTITION=ctp_port_eco2 $(MAKE) BUILD=$(ECO2) FINAL_STAGE_ctp_port=7_eco check-cells || status=1; \
	IR_PARTITION=ctp_port_eco2 $(MAKE) BUILD=$(ECO2) FINAL_STAGE_ctp_port=7_eco $(ECO2_CHECKS) || status=1; \
	$(MAKE) check-top-unchanged || status=1; \
	$(MAKE) check-spares-eco2 || status=1; \
	$(MAKE) check-gatesim-eco2 || status=1; \
	exit $$status

# The top of release 1.2.1 must be the released top, its DEF and netlist equal byte for byte.
# Its sign-off configuration has no frozen table, because the top has no ECO of its own.
TOP_UNCHANGED_RELEASE ?= $(BUILD)/cymbal_ctp/flow
TOP_UNCHANGED_ECO ?= $(ECO2_TOP)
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
	if [ $$status -eq 0 ]; then echo "check-top-unchanged: PASS the top of release 1.2.1 is the released top"; fi; \
	exit $$status

# Move one placed cell of the top by one site in a copy, which the check must fail
test-top-unchanged:
	@mkdir -p $(ECO2)/cases/top_moved
	@cp $(ECO2_TOP)/7_eco.v $(ECO2)/cases/top_moved/7_eco.v
	@awk '!moved && match($$0, / PLACED \( [0-9]+ /) { x = substr($$0, RSTART + 10, RLENGTH - 11) + 54; \
	  $$0 = substr($$0, 1, RSTART + 9) x " " substr($$0, RSTART + RLENGTH); moved = 1 } { print }' \
	  $(ECO2_TOP)/7_eco.def > $(ECO2)/cases/top_moved/7_eco.def
	@if $(MAKE) -s --no-print-directory check-top-unchanged TOP_UNCHANGED_ECO=$(ECO2)/cases/top_moved \
	  > $(ECO2)/cases/top_moved/check.log 2>&1; then \
	  cat $(ECO2)/cases/top_moved/check.log; echo "test-top-unchanged: FAIL the moved cell passed"; exit 1; fi
	@grep -q 'FAIL .*7_eco.def differs' $(ECO2)/cases/top_moved/check.log || \
	  { cat $(ECO2)/cases/top_moved/check.log; echo "test-top-unchanged: FAIL the check stopped for another reason"; exit 1; }
	@grep 'FAIL' $(ECO2)/cases/top_moved/check.log
	@echo "test-top-unchanged: PASS the moved cell failed"

# Show that dont_touch on a spare stops a rewire, which is why the stage clears it
.PHONY: test-eco2-dont-touch
test-eco2-dont-touch: $(BUILD)/ctp_port/flow/6_final.odb
	@mkdir -p $(ECO2)/cases
	@$(call flow_env,ctp_port) ECO_BASE_DIR=$(BUILD)/ctp_port/flow $(PNR) tests/cases/eco_dont_touch.tcl \
	  > $(ECO2)/cases/dont_touch.log 2>&1 || { grep '^test-eco2' $(ECO2)/cases/dont_touch.log; exit 1; }
	@grep '^test-eco2-dont-touch' $(ECO2)/cases/dont_touch.log

# Show that the splice fails when the router moved a branched net's old wiring: one old
# segment of the first tapped net is dropped from a copy of the scratch routing
.PHONY: test-eco2-splice
test-eco2-splice: $(ECO2_PORT)/7_eco.odb
	@mkdir -p $(ECO2)/cases
	@net=$$(awk '$$2 == "tapped" { print $$1; exit }' $(ECO2_PORT)/eco_nets.txt); \
	awk -v net="$$net" 'FNR == 1 { file++ } $$1 == "-" && $$2 == net { inside = 1 } \
	  inside && $$2 ~ /^M[0-9]$$/ && $$3 == "(" && $$7 == "(" { line = $$0; sub(/^ *(\+ ROUTED|NEW) */, "", line); sub(/ *;?$$/, "", line) } \
	  file == 1 && inside && line != "" { old[line] = 1 } \
	  file == 2 && inside && line != "" && !done && (line in old) { done = 1; line = ""; next } \
	  inside && /;$$/ { inside = 0 } { line = "" } file == 2 { print }' \
	  $(ECO2_PORT)/7_eco_trim.def $(ECO2_PORT)/7_eco_scratch.def > $(ECO2)/cases/scratch_moved.def; \
	if cmp -s $(ECO2_PORT)/7_eco_scratch.def $(ECO2)/cases/scratch_moved.def; then \
	  echo "test-eco2-splice: FAIL no segment of $$net was dropped"; exit 1; fi; \
	if python3 flow/eco_splice.py splice $(ECO2_PORT)/7_eco_trim.def $(ECO2)/cases/scratch_moved.def \
	  $(ECO2_PORT)/eco_nets.txt $(ECO2)/cases/routed_moved.def > $(ECO2)/cases/splice_moved.log; then \
	  echo "test-eco2-splice: FAIL the splice passed with a segment of $$net gone"; exit 1; fi; \
	grep "FAIL the router moved .* of $$net" $(ECO2)/cases/splice_moved.log || \
	  { tail -3 $(ECO2)/cases/splice_moved.log; echo "test-eco2-splice: FAIL the splice stopped for another reason"; exit 1; }; \
	echo "test-eco2-splice: PASS the splice failed on the moved wiring of $$net"

# Picture of the ECO on the partition: cells, spares, the taken spares in red, the frame and
# flags registers in blue, and the wire that the ECO added on M1 to M4
ECO2_IMAGE_AREA ?= 8 16 48 50
.PHONY: image-eco2
image-eco2: $(ECO2_PORT)/7_eco.odb
	@mkdir -p doc/images
	@$(PYTHON_EXE) flow/image_eco.py --def $(ECO2_PORT)/7_eco.def --base $(BUILD)/ctp_port/flow/6_final.def \
	  --nets $(ECO2_PORT)/eco_nets.txt --taken $(ECO2_PORT)/taken_spares.txt \
	  $(foreach flavor,R L,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	  --area $(ECO2_IMAGE_AREA) --out doc/images/ctp_port_eco2.png
	@size=$$(stat -c %s doc/images/ctp_port_eco2.png); echo "eco2: picture in doc/images/ctp_port_eco2.png, $$size bytes"; \
	  test $$size -le 300000 || { echo "eco2: FAIL the picture is over 300 KB"; exit 1; }
