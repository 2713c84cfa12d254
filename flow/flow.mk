# Layout flow through placement

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR ?= $(error PNR, the place-and-route command line, must be set before flow/flow.mk is read)
PNR_TOOL ?= $(error PNR_TOOL, the place-and-route program, must be set before flow/flow.mk is read)
OPENROAD ?= openroad
DONT_USE_LIST ?= cells/dont_use.txt
FLOW_STAGES := 1_floorplan 2_pdn 3_gpl 4_place
FLOORPLAN_CHECK_STAGE ?= 3_gpl

# Netlists and constraints by level. Placement repairs setup in the functional
# mode, which sign-off judges; the stages before it take the layout mode.
FLOW_NETLIST_ctp_port ?= $(BUILD)/ctp_port/synth/ctp_port.v
FLOW_NETLIST_cymbal_ctp ?= $(BUILD)/cymbal_ctp/synth/cymbal_ctp.v
LAYOUT_SDC_ctp_port ?= sdc/ctp_port_flow.sdc
LAYOUT_SDC_cymbal_ctp ?= sdc/cymbal_ctp_flow.sdc
FUNC_SDC_ctp_port ?= sdc/ctp_port_func.sdc
FUNC_SDC_cymbal_ctp ?= sdc/cymbal_ctp_func.sdc
STAGE_MODE_1_floorplan := LAYOUT
STAGE_MODE_2_pdn := LAYOUT
STAGE_MODE_3_gpl := LAYOUT
STAGE_MODE_4_place := FUNC

# The top reads the placed partition as a block
PORT_ABSTRACT := $(BUILD)/ctp_port/flow/ctp_port.lef $(BUILD)/ctp_port/flow/ctp_port.lib \
	$(BUILD)/ctp_port/flow/ctp_port_typical.lib $(BUILD)/ctp_port/flow/ctp_port_fast.lib
FLOW_BLOCK_LEFS_cymbal_ctp := $(BUILD)/ctp_port/flow/ctp_port.lef
FLOW_BLOCK_LIBS_cymbal_ctp := $(BUILD)/ctp_port/flow/ctp_port.lib

# Scripts and settings that each stage reads
STAGE_SCRIPT_1_floorplan := flow/floorplan.tcl
STAGE_SCRIPT_2_pdn := flow/pdn.tcl
STAGE_SCRIPT_3_gpl := flow/scan.tcl
STAGE_SCRIPT_4_place := flow/place.tcl
STAGE_FILES_1_floorplan = flow/$(1)/floorplan.tcl
STAGE_FILES_2_pdn = flow/$(1)/grid.tcl
STAGE_FILES_3_gpl = flow/scan_chains.tcl scripts/utilization.tcl
STAGE_FILES_4_place = scripts/utilization.tcl
STAGE_BEFORE_2_pdn := 1_floorplan
STAGE_BEFORE_3_gpl := 2_pdn
STAGE_BEFORE_4_place := 3_gpl

flow_env = DESIGN_NAME=$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	RESULTS_DIR=$(BUILD)/$(1)/flow REPORTS_DIR=$(BUILD)/$(1)/flow/reports \
	SYNTH_NETLIST_FILES=$(FLOW_NETLIST_$(1)) SDC_FILE=$($(or $(2),LAYOUT)_SDC_$(1)) DONT_USE_LIST=$(DONT_USE_LIST) \
	BLOCK_LEFS="$(FLOW_BLOCK_LEFS_$(1))" BLOCK_LIBS="$(FLOW_BLOCK_LIBS_$(1))"

# stage_inputs(level, stage): what the stage's content stamp covers
stage_inputs = flow/common.tcl flow/$(1)/settings.tcl $($(STAGE_MODE_$(2))_SDC_$(1)) $(DONT_USE_LIST) \
	$(STAGE_SCRIPT_$(2)) $(call STAGE_FILES_$(2),$(1)) \
	$(if $(STAGE_BEFORE_$(2)),$(BUILD)/$(1)/flow/$(STAGE_BEFORE_$(2)).odb,$(FLOW_NETLIST_$(1)) $(FLOW_BLOCK_LEFS_$(1)) $(FLOW_BLOCK_LIBS_$(1)))

# stage_rules(level, stage): the stamp follows the inputs' content, and the database follows the stamp
define stage_rules
$(BUILD)/$(1)/flow/$(2).sha256: $(call stage_inputs,$(1),$(2)) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(call stage_inputs,$(1),$(2)); $(PNR_TOOL) --version; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) $(2) inputs changed"; fi

$(BUILD)/$(1)/flow/$(2).odb: $(BUILD)/$(1)/flow/$(2).sha256
	@echo "flow: $(1) $(2), log in $$(@D)/$(2).log"
	@rm -f $$@
	@$(call flow_env,$(1),$(STAGE_MODE_$(2))) $(PNR) $(STAGE_SCRIPT_$(2)) > $$(@D)/$(2).log 2>&1 || \
	  { tail -25 $$(@D)/$(2).log; echo "flow: FAIL $(1) $(2)"; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "flow: FAIL $(1) $(2) wrote no database"; exit 1; }
	@grep -hE '^(Floorplan|Macros|Supplies|Constraints|Scan|Timing|Utilization|Power grid):' $$(@D)/$(2).log | sed 's/^/flow: $(1) $(2) /' || true
endef
$(foreach level,ctp_port cymbal_ctp,$(foreach stage,$(FLOW_STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# level_rules(level): stage targets, the floorplan check and the picture
define level_rules
.PHONY: floorplan-$(1) pdn-$(1) gpl-$(1) place-$(1) check-floorplan-$(1) image-$(1)
floorplan-$(1): $(BUILD)/$(1)/flow/1_floorplan.odb
pdn-$(1): $(BUILD)/$(1)/flow/2_pdn.odb
gpl-$(1): $(BUILD)/$(1)/flow/3_gpl.odb
place-$(1): $(BUILD)/$(1)/flow/4_place.odb


check-floorplan-$(1): $(BUILD)/$(1)/flow/$(FLOORPLAN_CHECK_STAGE).odb
	@set -o pipefail; $(call flow_env,$(1)) CHECK_DEF=$(BUILD)/$(1)/flow/$(FLOORPLAN_CHECK_STAGE).def \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO ODB'

image-$(1): $(BUILD)/$(1)/flow/4_place.odb
	@mkdir -p doc/images
	@$(call flow_env,$(1)) IMAGE_DEF=$(BUILD)/$(1)/flow/4_place.def IMAGE_FILE=doc/images/$(1)_placed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash flow/image.tcl > $(BUILD)/$(1)/flow/image.log 2>&1
	@size=$$$$(stat -c %s doc/images/$(1)_placed.png); echo "flow: $(1) picture in doc/images/$(1)_placed.png, $$$$size bytes"; \
	  test $$$$size -le 300000 || { echo "flow: FAIL the picture is over 300 KB"; exit 1; }
endef
$(foreach level,ctp_port cymbal_ctp,$(eval $(call level_rules,$(level))))

# Partition abstract for the top
$(BUILD)/ctp_port/flow/ctp_port.sha256: $(BUILD)/ctp_port/flow/4_place.odb flow/abstract.tcl $(FUNC_SDC_ctp_port) FORCE
	@{ sha256sum $(filter-out FORCE,$^); $(PNR_TOOL) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PORT_ABSTRACT) &: $(BUILD)/ctp_port/flow/ctp_port.sha256
	@for corner in SS TT FF; do \
	  echo "flow: ctp_port abstract at $$corner, log in $(@D)/abstract_$$corner.log"; \
	  $(call flow_env,ctp_port,FUNC) LIB_CORNER=$$corner $(PNR) flow/abstract.tcl > $(@D)/abstract_$$corner.log 2>&1 || \
	    { tail -25 $(@D)/abstract_$$corner.log; echo "flow: FAIL ctp_port abstract at $$corner"; exit 1; }; \
	done

.PHONY: abstract-ctp_port
abstract-ctp_port: $(PORT_ABSTRACT)

# Show that the floorplan check fails on a partition with known faults
FLOORPLAN_FAULTS := orientation pin.sides chain.0 pins.face.the.logic
.PHONY: check-floorplan-faults
check-floorplan-faults: $(BUILD)/ctp_port/flow/$(FLOORPLAN_CHECK_STAGE).odb
	@echo "check-floorplan-faults: unmirrored macro, MAC pin on the north edge, broken chain"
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
