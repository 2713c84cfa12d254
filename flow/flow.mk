# Layout flow

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR ?= $(error PNR, the place-and-route command line, must be set before flow/flow.mk is read)
PNR_TOOL ?= $(error PNR_TOOL, the place-and-route program, must be set before flow/flow.mk is read)
OPENROAD ?= openroad
PNR_OPTIONS ?=
DONT_USE_LIST ?= cells/dont_use.txt
FLOW_STAGES := 1_floorplan 2_pdn 2_spares 3_gpl 4_place 5_cts 6_final
# The top ends in an ECO on its routed layout, the partition at routing
FINAL_STAGE_ctp_port := 6_final
FINAL_STAGE_cymbal_ctp := 7_eco
FLOORPLAN_CHECK_STAGE ?= 3_gpl
# The top's check reads the legal placement, since it also finds cells that stray below the band
FLOORPLAN_CHECK_STAGE_cymbal_ctp ?= 4_place
FLOORPLAN_CHECK_STAGE_ctp_port ?= $(FLOORPLAN_CHECK_STAGE)

# Netlists and constraints by level. Placement repairs setup in the functional
# mode, which sign-off judges; the stages before it take the layout mode.
FLOW_NETLIST_ctp_port ?= $(BUILD)/ctp_port/synth/ctp_port.v
FLOW_NETLIST_cymbal_ctp ?= $(BUILD)/cymbal_ctp/synth/cymbal_ctp.v
LAYOUT_SDC_ctp_port ?= sdc/ctp_port_fast_flow.sdc
LAYOUT_SDC_cymbal_ctp ?= sdc/cymbal_ctp_fast_flow.sdc
FUNC_SDC_ctp_port ?= sdc/ctp_port_fast_func.sdc
FUNC_SDC_cymbal_ctp ?= sdc/cymbal_ctp_fast_func.sdc
STAGE_MODE_1_floorplan := LAYOUT
STAGE_MODE_2_pdn := LAYOUT
STAGE_MODE_2_spares := LAYOUT
STAGE_MODE_3_gpl := LAYOUT
STAGE_MODE_4_place := FUNC
STAGE_MODE_5_cts := FUNC
STAGE_MODE_6_final := FUNC
STAGE_MODE_7_eco := FUNC

# The tree and routing stages repair setup and hold at the slow and fast corners together
STAGE_CORNERS_5_cts := SS FF
STAGE_CORNERS_6_final := SS FF
STAGE_CORNERS_7_eco := SS FF

# The top reads the partition as a block, through views of the routed partition. CI asks
# for views of the placed partition, so that it stops at placement. The list of views comes
# ahead of the stage rules, which expand it when they are read.
level_views = $(BUILD)/$(1)/flow/$(1).lef $(BUILD)/$(1)/flow/$(1).lib \
	$(BUILD)/$(1)/flow/$(1)_typical.lib $(BUILD)/$(1)/flow/$(1)_fast.lib \
	$(BUILD)/$(1)/flow/$(1)_insertion.txt $(BUILD)/$(1)/flow/$(1)_typical_insertion.txt \
	$(BUILD)/$(1)/flow/$(1)_fast_insertion.txt
PORT_ABSTRACT_STAGE ?= 6_final
PORT_ABSTRACT = $(call level_views,ctp_port)
FLOW_BLOCK_LEFS_cymbal_ctp := $(BUILD)/ctp_port/flow/ctp_port.lef
FLOW_BLOCK_LIBS_cymbal_ctp := $(BUILD)/ctp_port/flow/ctp_port.lib
FLOW_BLOCK_VIEWS_cymbal_ctp = $(PORT_ABSTRACT) $(BUILD)/ctp_port/flow/scan_chains.txt
FLOW_BLOCK_CHAINS_cymbal_ctp := $(BUILD)/ctp_port/flow/scan_chains.txt

# The scan stage writes the level's chains beside its database
$(BUILD)/ctp_port/flow/scan_chains.txt: $(BUILD)/ctp_port/flow/3_gpl.odb
	@test -s $@ || { echo "flow: FAIL $@ was not written"; exit 1; }

# Scripts and settings that each stage reads
STAGE_SCRIPT_1_floorplan := flow/floorplan.tcl
STAGE_SCRIPT_2_pdn := flow/pdn.tcl
STAGE_SCRIPT_2_spares := flow/spares.tcl
STAGE_SCRIPT_3_gpl := flow/scan.tcl
STAGE_SCRIPT_4_place := flow/place.tcl
STAGE_SCRIPT_5_cts := flow/cts.tcl
STAGE_SCRIPT_6_final := flow/route.tcl
STAGE_SCRIPT_7_eco := flow/eco.tcl
STAGE_FILES_1_floorplan = flow/$(1)/floorplan.tcl
STAGE_FILES_2_pdn = flow/$(1)/grid.tcl
STAGE_FILES_3_gpl = flow/scan_chains.tcl scripts/utilization.tcl
STAGE_FILES_4_place = scripts/utilization.tcl
STAGE_FILES_5_cts = scripts/utilization.tcl scripts/clock_report.tcl
STAGE_FILES_6_final = scripts/utilization.tcl scripts/clock_report.tcl
STAGE_FILES_7_eco = scripts/utilization.tcl scripts/clock_report.tcl
STAGE_BEFORE_2_pdn := 1_floorplan
STAGE_BEFORE_2_spares := 2_pdn
STAGE_BEFORE_3_gpl := 2_spares
STAGE_BEFORE_4_place := 3_gpl
STAGE_BEFORE_5_cts := 4_place
STAGE_BEFORE_6_final := 5_cts
STAGE_BEFORE_7_eco := 6_final

flow_env = DESIGN_NAME=$(1) PLATFORM_DIR=$(PLATFORM_DIR) PNR_OPTIONS=$(PNR_OPTIONS) \
	RESULTS_DIR=$(BUILD)/$(1)/flow REPORTS_DIR=$(BUILD)/$(1)/flow/reports \
	SYNTH_NETLIST_FILES=$(FLOW_NETLIST_$(1)) SDC_FILE=$($(or $(2),LAYOUT)_SDC_$(1)) DONT_USE_LIST=$(DONT_USE_LIST) \
	BLOCK_LEFS="$(FLOW_BLOCK_LEFS_$(1))" BLOCK_LIBS="$(FLOW_BLOCK_LIBS_$(1))" BLOCK_SCAN_CHAINS="$(FLOW_BLOCK_CHAINS_$(1))"

# stage_inputs(level, stage): what the stage's content stamp covers. Every stage of the top
# reads the partition's views, which the databases do not hold.
stage_inputs = flow/common.tcl flow/$(1)/settings.tcl $(PNR_OPTIONS) $($(STAGE_MODE_$(2))_SDC_$(1)) $(DONT_USE_LIST) \
	$(STAGE_SCRIPT_$(2)) $(call STAGE_FILES_$(2),$(1)) $(FLOW_BLOCK_VIEWS_$(1)) \
	$(if $(STAGE_BEFORE_$(2)),$(BUILD)/$(1)/flow/$(STAGE_BEFORE_$(2)).odb,$(FLOW_NETLIST_$(1)))

# stage_rules(level, stage): the stamp follows the inputs' content, and the database follows the stamp
define stage_rules
$(BUILD)/$(1)/flow/$(2).sha256: $(call stage_inputs,$(1),$(2)) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(call stage_inputs,$(1),$(2)); $(PNR_TOOL) --version; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) $(2) inputs changed"; fi

$(BUILD)/$(1)/flow/$(2).odb: $(BUILD)/$(1)/flow/$(2).sha256
	@echo "flow: $(1) $(2), log in $$(@D)/$(2).log"
	@rm -f $$@
	@$(call flow_env,$(1),$(STAGE_MODE_$(2))) $(if $(STAGE_CORNERS_$(2)),LIB_CORNERS="$(STAGE_CORNERS_$(2))") \
	  $(PNR) $(STAGE_SCRIPT_$(2)) > $$(@D)/$(2).log 2>&1 || \
	  { tail -25 $$(@D)/$(2).log; echo "flow: FAIL $(1) $(2)"; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "flow: FAIL $(1) $(2) wrote no database"; exit 1; }
	@grep -hE '^(Floorplan|Spares|Macros|Supplies|Constraints|Scan|Timing|Utilization|Power grid|Clock tree|Routing|Placement):' $$(@D)/$(2).log | sed 's/^/flow: $(1) $(2) /' || true
endef
$(foreach level,ctp_port cymbal_ctp,$(foreach stage,$(FLOW_STAGES),$(eval $(call stage_rules,$(level),$(stage)))))
$(eval $(call stage_rules,cymbal_ctp,7_eco))
.PHONY: eco-cymbal_ctp
eco-cymbal_ctp: $(BUILD)/cymbal_ctp/flow/7_eco.odb

# Table of both levels' spare clusters for the floorplan document, from the spare stage's lists
.PHONY: doc-spares
doc-spares: $(BUILD)/ctp_port/flow/2_spares.odb $(BUILD)/cymbal_ctp/flow/2_spares.odb
	@python3 scripts/spare_table.py --out doc/spare_clusters.rst \
	  ctp_port=$(BUILD)/ctp_port/flow/spares.txt cymbal_ctp=$(BUILD)/cymbal_ctp/flow/spares.txt

# Margin round each spare cluster in its picture, so that the mark is a few pixels wide
IMAGE_MARK_MARGIN_ctp_port := 6.0
IMAGE_MARK_MARGIN_cymbal_ctp := 3.0

# level_rules(level): stage targets, the floorplan check and the picture
define level_rules
.PHONY: floorplan-$(1) pdn-$(1) spares-$(1) gpl-$(1) place-$(1) cts-$(1) route-$(1) gds-$(1) check-floorplan-$(1) check-spares-$(1) image-spares-$(1) image-$(1) image-routed-$(1)
floorplan-$(1): $(BUILD)/$(1)/flow/1_floorplan.odb
pdn-$(1): $(BUILD)/$(1)/flow/2_pdn.odb
spares-$(1): $(BUILD)/$(1)/flow/2_spares.odb
gpl-$(1): $(BUILD)/$(1)/flow/3_gpl.odb
place-$(1): $(BUILD)/$(1)/flow/4_place.odb
cts-$(1): $(BUILD)/$(1)/flow/5_cts.odb
route-$(1): $(BUILD)/$(1)/flow/6_final.odb
gds-$(1): $(BUILD)/$(1)/flow/$(FINAL_STAGE_$(1)).gds


check-floorplan-$(1): $(BUILD)/$(1)/flow/$(FLOORPLAN_CHECK_STAGE_$(1)).odb
	@set -o pipefail; $(call flow_env,$(1)) CHECK_DEF=$(BUILD)/$(1)/flow/$(FLOORPLAN_CHECK_STAGE_$(1)).def \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO ODB'

check-spares-$(1): $(BUILD)/$(1)/flow/$(FINAL_STAGE_$(1)).odb
	@set -o pipefail; $(call flow_env,$(1)) CHECK_DEF=$(BUILD)/$(1)/flow/$(FINAL_STAGE_$(1)).def CHECK_SCOPE=spares \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO ODB'

image-routed-$(1): $(BUILD)/$(1)/flow/$(FINAL_STAGE_$(1)).odb
	@mkdir -p doc/images
	@$(call flow_env,$(1)) IMAGE_DEF=$(BUILD)/$(1)/flow/$(FINAL_STAGE_$(1)).def IMAGE_FILE=doc/images/$(1)_routed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash flow/image.tcl > $(BUILD)/$(1)/flow/image_routed.log 2>&1
	@size=$$$$(stat -c %s doc/images/$(1)_routed.png); echo "flow: $(1) picture in doc/images/$(1)_routed.png, $$$$size bytes"; \
	  test $$$$size -le 300000 || { echo "flow: FAIL the picture is over 300 KB"; exit 1; }

image-spares-$(1): $(BUILD)/$(1)/flow/4_place.odb
	@mkdir -p doc/images
	@$(call flow_env,$(1)) IMAGE_DEF=$(BUILD)/$(1)/flow/4_place.def IMAGE_FILE=doc/images/$(1)_spares.png \
	  IMAGE_MARK=spare_ IMAGE_MARK_MARGIN=$(IMAGE_MARK_MARGIN_$(1)) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash flow/image.tcl > $(BUILD)/$(1)/flow/image_spares.log 2>&1
	@size=$$$$(stat -c %s doc/images/$(1)_spares.png); echo "flow: $(1) picture in doc/images/$(1)_spares.png, $$$$size bytes"; \
	  test $$$$size -le 300000 || { echo "flow: FAIL the picture is over 300 KB"; exit 1; }

image-$(1): $(BUILD)/$(1)/flow/4_place.odb
	@mkdir -p doc/images
	@$(call flow_env,$(1)) IMAGE_DEF=$(BUILD)/$(1)/flow/4_place.def IMAGE_FILE=doc/images/$(1)_placed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash flow/image.tcl > $(BUILD)/$(1)/flow/image.log 2>&1
	@size=$$$$(stat -c %s doc/images/$(1)_placed.png); echo "flow: $(1) picture in doc/images/$(1)_placed.png, $$$$size bytes"; \
	  test $$$$size -le 300000 || { echo "flow: FAIL the picture is over 300 KB"; exit 1; }
endef
$(foreach level,ctp_port cymbal_ctp,$(eval $(call level_rules,$(level))))

# Views of a level, one session a corner. They are timed from the layout constraints, which
# leave scan_en free, so that the views carry its checks for the level above. The input
# drivers are left out, because the model would else count the clock port's driver into
# every arc.
VIEWS_STAGE_ctp_port = $(PORT_ABSTRACT_STAGE)
VIEWS_STAGE_cymbal_ctp := $(FINAL_STAGE_cymbal_ctp)

define views_rules
$(BUILD)/$(1)/flow/$(1)_views.sdc: $(LAYOUT_SDC_$(1)) FORCE
	@mkdir -p $$(@D)
	@grep -v '^set_driving_cell' $$< > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/flow/$(1).sha256: $(BUILD)/$(1)/flow/$(VIEWS_STAGE_$(1)).odb flow/abstract.tcl \
	$(BUILD)/$(1)/flow/$(1)_views.sdc FORCE
	@{ sha256sum $$(filter-out FORCE,$$^); $(PNR_TOOL) --version; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call level_views,$(1)) &: $(BUILD)/$(1)/flow/$(1).sha256
	@for corner in SS TT FF; do \
	  echo "flow: $(1) views at $$$$corner from $(VIEWS_STAGE_$(1)), log in $$(@D)/abstract_$$$$corner.log"; \
	  $(call flow_env,$(1),FUNC) SDC_FILE=$(BUILD)/$(1)/flow/$(1)_views.sdc LIB_CORNER=$$$$corner \
	    ABSTRACT_STAGE=$(VIEWS_STAGE_$(1)) $(PNR) flow/abstract.tcl > $$(@D)/abstract_$$$$corner.log 2>&1 || \
	    { tail -25 $$(@D)/abstract_$$$$corner.log; echo "flow: FAIL $(1) views at $$$$corner"; exit 1; }; \
	  grep -h '^Views:' $$(@D)/abstract_$$$$corner.log | sed 's/^/flow: $(1) /' || true; \
	done
endef
$(foreach level,ctp_port cymbal_ctp,$(eval $(call views_rules,$(level))))

# GDS of a routed level: KLayout merges the kit's cells and, at the top, the partition's
# own GDS into the DEF. The macros have no layout and stay empty.
GDS_TEMPLATE := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_MERGE := $(FLOW_HOME)/util/def2stream.py
GDS_CELLS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS_ALLOW_EMPTY := fakeregfile_.*
GDS_LEFS_ctp_port := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
GDS_BLOCKS_cymbal_ctp := $(BUILD)/ctp_port/flow/6_final.gds
gds_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(GDS_LEFS_$(1)) $(FLOW_BLOCK_LEFS_$(1))

define gds_rules
$(BUILD)/$(1)/flow/$(FINAL_STAGE_$(1)).gds: $(BUILD)/$(1)/flow/$(FINAL_STAGE_$(1)).odb $(GDS_BLOCKS_$(1))
	@echo "flow: $(1) GDS, log in $$(@D)/6_gds.log"
	@sed 's|<lef-files>.*</lef-files>|$$(foreach lef,$$(realpath $(call gds_lefs,$(1))),<lef-files>$$(lef)</lef-files>)|' \
	  $(GDS_TEMPLATE) > $$(@D)/klayout.lyt
	@rm -f $$@
	@GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(1) -rd in_def=$$(@D)/$(FINAL_STAGE_$(1)).def \
	  -rd in_files="$(GDS_CELLS) $(GDS_BLOCKS_$(1))" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$$(@D)/klayout.lyt -rd out_file=$$@ -r $(GDS_MERGE) > $$(@D)/6_gds.log 2>&1 || \
	  { tail -20 $$(@D)/6_gds.log; echo "flow: FAIL $(1) GDS"; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "flow: FAIL $(1) GDS was not written"; exit 1; }
	@grep -h '^\[ERROR\]' $$(@D)/6_gds.log && { echo "flow: FAIL $(1) GDS has cells without layout"; rm -f $$@; exit 1; } || true
	@echo "flow: $(1) GDS $$@, $$$$(stat -c %s $$@) bytes"
endef
$(foreach level,ctp_port cymbal_ctp,$(eval $(call gds_rules,$(level))))

.PHONY: abstract-ctp_port views-cymbal_ctp
abstract-ctp_port: $(PORT_ABSTRACT)
views-cymbal_ctp: $(call level_views,cymbal_ctp)

# Show that the floorplan check fails on a partition with known faults
FLOORPLAN_FAULTS := orientation pin.sides chain.0 pins.face.the.logic spares.in.place spare.flops.off.the.chains
.PHONY: check-floorplan-faults
check-floorplan-faults: $(BUILD)/ctp_port/flow/$(FLOORPLAN_CHECK_STAGE).odb
	@echo "check-floorplan-faults: unmirrored macro, MAC pin on the north edge, broken chain, moved spare, spare in a chain"
	@$(call flow_env,ctp_port) CHECK_DEF=$(BUILD)/ctp_port/flow/$(FLOORPLAN_CHECK_STAGE).def \
	  FAULT_DEF=$(BUILD)/ctp_port/flow/faults.def \
	  $(OPENROAD) -exit -no_init -no_splash tests/cases/floorplan_faults.tcl > $(BUILD)/ctp_port/flow/faults.log 2>&1
	@if $(call flow_env,ctp_port) CHECK_DEF=$(BUILD)/ctp_port/flow/faults.def \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl > $(BUILD)/ctp_port/flow/faults_check.log 2>&1; then \
	  echo "check-floorplan-faults: FAIL the check passed a faulty floorplan"; exit 1; fi
	@for fault in $(FLOORPLAN_FAULTS); do \
	  if grep -qE "^check_floorplan: FAIL $$fault" $(BUILD)/ctp_port/flow/faults_check.log; then \
	    echo "check-floorplan-faults: caught $$fault"; \
	  else echo "check-floorplan-faults: FAIL missed $$fault"; exit 1; fi; \
	done
	@echo "check-floorplan-faults: PASS the check failed as expected"

# Show that the stage checks stop on an unmatched query, untimed endpoints, an illegal macro
# and an unconnected supply pin
FLOW_FAULT_CASES := unmatched:tests/cases/flow_unmatched.sdc:matches.nothing \
	untimed:tests/cases/flow_untimed.sdc:registers.untimed \
	macro:$(LAYOUT_SDC_ctp_port):Illegal.macro \
	supply:$(LAYOUT_SDC_ctp_port):Unconnected.supply
.PHONY: check-flow-faults
check-flow-faults: $(BUILD)/ctp_port/flow/2_pdn.odb
	@for case in $(FLOW_FAULT_CASES); do \
	  fault=$${case%%:*}; rest=$${case#*:}; sdc=$${rest%%:*}; expected=$${rest#*:}; \
	  log=$(BUILD)/ctp_port/flow/fault_$$fault.log; \
	  echo "check-flow-faults: $$fault"; \
	  if $(call flow_env,ctp_port) SDC_FILE=$$sdc FLOW_FAULT=$$fault $(PNR) tests/cases/flow_faults.tcl > $$log 2>&1; then \
	    echo "check-flow-faults: FAIL $$fault passed, see $$log"; exit 1; fi; \
	  grep -qE "$$expected" $$log || { echo "check-flow-faults: FAIL $$fault stopped for another reason, see $$log"; exit 1; }; \
	  echo "check-flow-faults: caught $$fault: $$(grep -m1 -E "$$expected" $$log)"; \
	done
	@echo "check-flow-faults: PASS every fault stopped the flow"

# Both levels to GDS, the top on the routed partition's views
.PHONY: layout-ctp_port layout-cymbal_ctp layouts signoff views
layout-ctp_port:
	$(MAKE) PORT_ABSTRACT_STAGE=6_final gds-ctp_port abstract-ctp_port
layout-cymbal_ctp: layout-ctp_port
	$(MAKE) PORT_ABSTRACT_STAGE=6_final gds-cymbal_ctp views-cymbal_ctp
layouts: layout-ctp_port layout-cymbal_ctp

# Whole sign-off: both levels built to GDS for the 1.172 GHz grade, then the sign-off command
# on each configuration, one run at a time, beside the project's own checks. The same layout
# is signed off at both grades, the faster first. The top's drop check comes last, because it
# takes the partition's power from the record that a --record run writes.
SIGNOFF_CONFIGS := ctp_port_fast cymbal_ctp_fast ctp_port cymbal_ctp
SIGNOFF_FLAGS ?=
.PHONY: signoff-runs signoff-checks
signoff:
	@status=0; \
	$(MAKE) layouts || status=1; \
	$(MAKE) -j2 signoff-runs signoff-checks || status=1; \
	$(MAKE) check-ir-top >> $(BUILD)/checks.log 2>&1 || status=1; \
	grep -E '^(check-ir-top|ir_bumps): (PASS|FAIL)' $(BUILD)/checks.log; \
	exit $$status

signoff-runs:
	@mkdir -p $(BUILD)/signoff
	@status=0; for config in $(SIGNOFF_CONFIGS); do \
	  echo "signoff: $$config, report in $(BUILD)/signoff/$$config"; \
	  signoff run signoff/$$config.toml --out $(BUILD)/signoff/$$config $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$$config.log 2>&1 || status=1; \
	  tail -1 $(BUILD)/signoff/$$config.log; \
	done; \
	exit $$status

signoff-checks:
	@status=0; \
	$(MAKE) check-cells > $(BUILD)/checks.log 2>&1 || status=1; \
	$(MAKE) checks check-gatesim-top >> $(BUILD)/checks.log 2>&1 || status=1; \
	grep -E '^[a-z_0-9-]+: (PASS|FAIL)' $(BUILD)/checks.log; \
	exit $$status

# Hand-off views of each level: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC
HANDOFF := $(BUILD)/handoff
views: layouts
	@mkdir -p $(HANDOFF)
	@for level in $(LEVELS); do \
	  flow=$(BUILD)/$$level/flow; \
	  final=$$(case $$level in ctp_port) echo $(FINAL_STAGE_ctp_port);; *) echo $(FINAL_STAGE_cymbal_ctp);; esac); \
	  cp $$flow/$$final.gds $(HANDOFF)/$$level.gds; \
	  cp $$flow/$$final.v $(HANDOFF)/$$level.v; \
	  cp $$flow/$$final.spef $(HANDOFF)/$$level.spef; \
	  cp $$flow/$$level.lef $$flow/$$level.lib $$flow/$${level}_typical.lib $$flow/$${level}_fast.lib $(HANDOFF)/; \
	  for mode in func shift fast_func fast_shift; do cp sdc/$${level}_$$mode.sdc $(HANDOFF)/; done; \
	done
	@ls -l $(HANDOFF) | sed 's/^/views: /'

# Bump feed points of the top for the drop analysis, from its routed grid
.PHONY: bump-sources
bump-sources: $(BUILD)/cymbal_ctp/flow/$(FINAL_STAGE_cymbal_ctp).odb
	@python3 scripts/bump_sources.py $(BUILD)/cymbal_ctp/flow/$(FINAL_STAGE_cymbal_ctp).def signoff/cymbal_ctp.toml
