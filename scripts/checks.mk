# Project checks beside sign-off

include tools/sim.mk

CHECKS_DIR ?= $(BUILD)/checks
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_LEVELS := ctp_port cymbal_ctp

.PHONY: checks test-checks report-levels check-flat-timing
.PHONY: $(foreach level,$(CHECK_LEVELS),check-scan-$(level) check-reset-$(level) report-$(level))
.PHONY: test-scan-shift test-reset-xcheck test-flat-timing

# Cell models at every threshold. The kit models RVT alone, and the LVT and SLVT cells
# behave the same, so they get renamed copies. dff.v is left out because it redefines
# the flops without their unknown-state tables.
CHECK_KIT_MODELS := $(filter-out %/dff.v,$(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v)))
CHECK_CELL_MODELS := $(foreach flavor,R L SL,$(CHECKS_DIR)/cells/asap7_$(flavor).v)

$(CHECKS_DIR)/cells/asap7_%.v: $(CHECK_KIT_MODELS)
	@test -n "$(CHECK_KIT_MODELS)" || { echo "checks: FAIL no cell models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	@cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.new && mv $@.new $@

# Latest layout stage of a level: the routed one once it is newer than the placed one
check_stage = $(shell test $(BUILD)/$(1)/flow/$(FINAL_STAGE_$(1)).v -nt $(BUILD)/$(1)/flow/4_place.v && echo $(FINAL_STAGE_$(1)) || echo 4_place)
CHECK_NETLIST_ctp_port ?= $(BUILD)/ctp_port/flow/$(call check_stage,ctp_port).v
CHECK_NETLIST_cymbal_ctp ?= $(BUILD)/cymbal_ctp/flow/$(call check_stage,cymbal_ctp).v
SCAN_LOG_ctp_port ?= $(BUILD)/ctp_port/flow/3_gpl.log
SCAN_LOG_cymbal_ctp ?= $(BUILD)/cymbal_ctp/flow/3_gpl.log

# Shift a pattern through every chain
check-scan-ctp_port: $(CHECK_CELL_MODELS)
	@NETLIST_SIM=$(NETLIST_SIM) tclsh scripts/scan_shift.tcl -level ctp_port \
	  -netlist $(CHECK_NETLIST_ctp_port) -log $(SCAN_LOG_ctp_port) \
	  -work $(CHECKS_DIR)/scan_ctp_port -cells "$(CHECK_CELL_MODELS)"

check-scan-cymbal_ctp: $(CHECK_CELL_MODELS)
	@NETLIST_SIM=$(NETLIST_SIM) tclsh scripts/scan_shift.tcl -level cymbal_ctp \
	  -netlist $(CHECK_NETLIST_cymbal_ctp) -log $(SCAN_LOG_cymbal_ctp) \
	  -port-netlist $(CHECK_NETLIST_ctp_port) -port-log $(SCAN_LOG_ctp_port) \
	  -work $(CHECKS_DIR)/scan_cymbal_ctp -cells "$(CHECK_CELL_MODELS)"

# Reset the synthesized netlists from unknown state
RESET_NETLIST_ctp_port ?= $(BUILD)/ctp_port/synth/ctp_port.v
RESET_NETLIST_cymbal_ctp ?= $(BUILD)/cymbal_ctp/synth/cymbal_ctp.v

check-reset-ctp_port: $(CHECK_CELL_MODELS)
	@NETLIST_SIM=$(NETLIST_SIM) tclsh scripts/reset_xcheck.tcl -level ctp_port \
	  -netlist $(RESET_NETLIST_ctp_port) -work $(CHECKS_DIR)/reset_ctp_port -cells "$(CHECK_CELL_MODELS)"

check-reset-cymbal_ctp: $(CHECK_CELL_MODELS)
	@NETLIST_SIM=$(NETLIST_SIM) tclsh scripts/reset_xcheck.tcl -level cymbal_ctp \
	  -netlist $(RESET_NETLIST_cymbal_ctp) -port-netlist $(RESET_NETLIST_ctp_port) \
	  -work $(CHECKS_DIR)/reset_cymbal_ctp -cells "$(CHECK_CELL_MODELS)"

# Time the top with all eight partitions flat, one corner and mode per session. Both levels
# come from the same stage, the routed one once both are routed. Routed netlists must come
# with their parasitics, so the paths are set even before the files exist.
FLAT_TIMING_TOOL ?= $(PNR)
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_GRADES ?= 853 960
FLAT_ROUTED = $(if $(filter 4_place,$(call check_stage,ctp_port) $(call check_stage,cymbal_ctp)),,routed)
FLAT_TOP_NETLIST ?= $(BUILD)/cymbal_ctp/flow/$(if $(FLAT_ROUTED),$(FINAL_STAGE_cymbal_ctp),4_place).v
FLAT_PORT_NETLIST ?= $(BUILD)/ctp_port/flow/$(if $(FLAT_ROUTED),$(FINAL_STAGE_ctp_port),4_place).v
FLAT_TOP_SPEF ?= $(if $(FLAT_ROUTED),$(FLAT_TOP_NETLIST:.v=.spef))
FLAT_PORT_SPEF ?= $(if $(FLAT_ROUTED),$(FLAT_PORT_NETLIST:.v=.spef))
FLAT_DIR ?= $(CHECKS_DIR)/flat_timing

flat_timing_env = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PORT_SPEF=$(FLAT_PORT_SPEF)

check-flat-timing:
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	for grade in $(FLAT_GRADES); do \
	  for corner in $(FLAT_CORNERS); do \
	    for mode in $(FLAT_MODES); do \
	      log=$(FLAT_DIR)/$${grade}_$${corner}_$$mode.log; \
	      echo "check-flat-timing: $$grade ps, $$corner $$mode, log in $$log"; \
	      $(flat_timing_env) FLAT_GRADE=$$grade FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	        FLAT_REPORT=$(FLAT_DIR)/$${grade}_$${corner}_$$mode.rpt \
	        $(FLAT_TIMING_TOOL) scripts/flat_timing.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
	      grep '^flat_timing:' $$log | tail -n +2 | grep -v 'worst paths'; \
	      grep -q '^flat_timing: \(PASS\|FAIL\) [a-z]* corner' $$log || \
	        { echo "flat_timing: FAIL no verdict in $$log"; tail -5 $$log; failed=$$((failed + 1)); }; \
	    done; \
	  done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "check-flat-timing: PASS every grade, corner and mode"; \
	else echo "check-flat-timing: FAIL $$failed of the sessions"; exit 1; fi

# Utilization, clock insertion delay and skew of each level, from the latest stage that logged
# them. A stage counts only while its log is newer than the one before it.
define level_report_rules
report-$(1):
	@stages=""; previous=""; \
	for stage in 4_place 5_cts 6_final 7_eco; do \
	  log=$(BUILD)/$(1)/flow/$$$$stage.log; \
	  if [ -s $$$$log ] && { [ -z "$$$$previous" ] || [ $$$$log -nt $$$$previous ]; }; then \
	    stages="$$$$stage $$$$stages"; previous=$$$$log; else break; fi; \
	done; \
	for section in 'Utilization:' 'Clock tree: .*, [0-9]* registers' 'Clock tree: .* from the mean'; do \
	  found=0; \
	  for stage in $$$$stages; do \
	    log=$(BUILD)/$(1)/flow/$$$$stage.log; \
	    if [ -s $$$$log ] && grep -q "^$$$$section" $$$$log; then \
	      grep -h "^$$$$section" $$$$log | sed "s/^/report-$(1): $$$$stage /"; found=1; break; \
	    fi; \
	  done; \
	  [ $$$$found -eq 1 ] || { echo "report-$(1): FAIL no stage of $(1) logged '$$$$section'"; exit 1; }; \
	done
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call level_report_rules,$(level))))

report-levels: $(foreach level,$(CHECK_LEVELS),report-$(level))

# Show that each check fails on a bad input
test-scan-shift: $(CHECK_CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/cases
	@tclsh tests/cases/scan_shift_broken.tcl $(CHECK_NETLIST_ctp_port) $(CHECKS_DIR)/cases/ctp_port_broken_chain.v
	@if NETLIST_SIM=$(NETLIST_SIM) tclsh scripts/scan_shift.tcl -level ctp_port \
	  -netlist $(CHECKS_DIR)/cases/ctp_port_broken_chain.v -log $(SCAN_LOG_ctp_port) \
	  -work $(CHECKS_DIR)/cases/scan_broken -cells "$(CHECK_CELL_MODELS)" > $(CHECKS_DIR)/cases/scan_broken.log 2>&1; then \
	  echo "test-scan-shift: FAIL the broken chain passed"; exit 1; fi
	@grep -q '^scan_shift: chain [01] FAIL' $(CHECKS_DIR)/cases/scan_broken.log || \
	  { echo "test-scan-shift: FAIL the check stopped for another reason"; tail -5 $(CHECKS_DIR)/cases/scan_broken.log; exit 1; }
	@grep -h '^scan_shift: chain [01] FAIL\|^scan_shift: FAIL ctp_port' $(CHECKS_DIR)/cases/scan_broken.log
	@echo "test-scan-shift: PASS the broken chain failed"

test-reset-xcheck: $(CHECK_CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/cases
	@tclsh tests/cases/reset_xcheck_lost_reset.tcl $(RESET_NETLIST_ctp_port) $(CHECKS_DIR)/cases/ctp_port_lost_reset.v tx_valid
	@if NETLIST_SIM=$(NETLIST_SIM) tclsh scripts/reset_xcheck.tcl -level ctp_port \
	  -netlist $(CHECKS_DIR)/cases/ctp_port_lost_reset.v -work $(CHECKS_DIR)/cases/reset_lost \
	  -cells "$(CHECK_CELL_MODELS)" > $(CHECKS_DIR)/cases/reset_lost.log 2>&1; then \
	  echo "test-reset-xcheck: FAIL the register without reset passed"; exit 1; fi
	@grep -q '^reset_xcheck: output tx_valid unknown' $(CHECKS_DIR)/cases/reset_lost.log || \
	  { echo "test-reset-xcheck: FAIL the check stopped for another reason"; tail -5 $(CHECKS_DIR)/cases/reset_lost.log; exit 1; }
	@grep -h '^reset_xcheck: output tx_valid unknown\|^reset_xcheck: FAIL ctp_port' $(CHECKS_DIR)/cases/reset_lost.log
	@echo "test-reset-xcheck: PASS the register without reset failed"

test-flat-timing:
	@mkdir -p $(CHECKS_DIR)/cases
	@if $(flat_timing_env) FLAT_TOP_SPEF=$(CHECKS_DIR)/cases/absent/cymbal_ctp.spef \
	  FLAT_PORT_SPEF=$(CHECKS_DIR)/cases/absent/ctp_port.spef FLAT_CORNER=SS FLAT_MODE=func \
	  $(FLAT_TIMING_TOOL) scripts/flat_timing.tcl > $(CHECKS_DIR)/cases/flat_absent.log 2>&1; then \
	  echo "test-flat-timing: FAIL the session passed without its parasitics"; exit 1; fi
	@grep -q '^flat_timing: FAIL missing parasitics' $(CHECKS_DIR)/cases/flat_absent.log || \
	  { echo "test-flat-timing: FAIL the session stopped for another reason"; tail -5 $(CHECKS_DIR)/cases/flat_absent.log; exit 1; }
	@grep -h '^flat_timing: FAIL' $(CHECKS_DIR)/cases/flat_absent.log | head -2
	@echo "test-flat-timing: PASS the session failed without its parasitics"

test-checks: test-scan-shift test-reset-xcheck test-flat-timing

checks: check-scan-ctp_port check-scan-cymbal_ctp check-reset-ctp_port check-reset-cymbal_ctp check-flat-timing check-views \
	check-lef-gds check-floorplan-ctp_port check-floorplan-cymbal_ctp check-spares-ctp_port check-spares-cymbal_ctp report-levels

# Static IR drop of the routed top, fed at the bump feed points of its sign-off configuration.
# Sign-off judges the top's drop only at the power of a workload run on the final netlist, so
# this check takes the partitions' sign-off power instead. IR_TREE names the build folder
# that holds the routed top and the partition's views.
IR_TREE ?= $(BUILD)
IR_DIR ?= $(BUILD)/ir_top
IR_TOOL ?= $(PNR)
IR_TIMEOUT ?= 1800
ir_top_env = PLATFORM_DIR=$(PLATFORM_DIR) IR_TREE=$(IR_TREE)

.PHONY: check-ir-top test-ir-top

check-ir-top:
	@mkdir -p $(IR_DIR)
	@echo "check-ir-top: routed top in $(IR_TREE), log in $(IR_DIR)/ir_bumps.log"
	@set -o pipefail; status=0; \
	$(ir_top_env) IR_DIR=$(IR_DIR) timeout $(IR_TIMEOUT) $(IR_TOOL) scripts/ir_bumps.tcl 2>&1 | \
	  tee $(IR_DIR)/ir_bumps.log | grep --line-buffered '^ir_bumps:' || status=$$?; \
	if ! grep -q '^ir_bumps: \(PASS\|FAIL\) ' $(IR_DIR)/ir_bumps.log; then \
	  echo "check-ir-top: FAIL no verdict, exit $$status"; tail -5 $(IR_DIR)/ir_bumps.log; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q '^ir_bumps: PASS ' $(IR_DIR)/ir_bumps.log; then \
	  echo "check-ir-top: FAIL"; exit 1; fi
	@echo "check-ir-top: PASS"

# Feed each net at its first bump alone, which must fail on the drop
test-ir-top:
	@mkdir -p $(IR_DIR)/cases
	@tclsh tests/cases/ir_single_bump.tcl signoff/cymbal_ctp_fast.toml $(IR_DIR)/cases/single_bump.toml
	@echo "test-ir-top: check running, log in $(IR_DIR)/cases/single_bump.log"
	@if $(ir_top_env) IR_DIR=$(IR_DIR)/cases/single_bump IR_CONFIG=$(IR_DIR)/cases/single_bump.toml \
	  timeout $(IR_TIMEOUT) $(IR_TOOL) scripts/ir_bumps.tcl > $(IR_DIR)/cases/single_bump.log 2>&1; then \
	  echo "test-ir-top: FAIL the check passed with one bump a net"; exit 1; fi
	@grep -q '^ir_bumps: FAIL V\(DD\|SS\) drop .* over the limit' $(IR_DIR)/cases/single_bump.log || \
	  { echo "test-ir-top: FAIL the check stopped for another reason"; tail -5 $(IR_DIR)/cases/single_bump.log; exit 1; }
	@grep -h '^ir_bumps: V\(DD\|SS\): \|^ir_bumps: FAIL' $(IR_DIR)/cases/single_bump.log
	@echo "test-ir-top: PASS one bump a net failed"

# Time each level's Liberty views against its own routed netlist and parasitics at the ports,
# setup at SS and hold at FF, under one small set of constraints, and compare the worst slack
# at each port. The top's netlist session links all eight partitions. A third session times
# the top's netlist with the partitions as their views, which splits a difference at the top
# into the partitions' share and the top view's own.
VIEW_TOOL ?= $(PNR)
VIEW_DIR ?= $(CHECKS_DIR)/view_timing
VIEW_LEVELS ?= ctp_port cymbal_ctp
VIEW_CORNERS ?= SS FF
# Hold the difference under half the 8 ps hold uncertainty, the only margin that the top keeps
# against an error in a partition's view.
VIEW_TOLERANCE ?= 3.0
VIEW_SUFFIX_SS :=
VIEW_SUFFIX_FF := _fast
view_netlist = $(BUILD)/$(1)/flow/$(FINAL_STAGE_$(1)).v
view_env = PLATFORM_DIR=$(PLATFORM_DIR) VIEW_LEVEL=$(1) VIEW_CORNER=$(2) VIEW_WORK=$(VIEW_DIR) \
	VIEW_NETLIST=$(call view_netlist,$(1)) VIEW_SPEF=$(basename $(call view_netlist,$(1))).spef \
	VIEW_PORT_NETLIST=$(call view_netlist,ctp_port) VIEW_PORT_SPEF=$(basename $(call view_netlist,ctp_port)).spef \
	VIEW_PORT_LIB=$(BUILD)/ctp_port/flow/ctp_port$(VIEW_SUFFIX_$(2)).lib VIEW_PORT_LEF=$(BUILD)/ctp_port/flow/ctp_port.lef \
	VIEW_LIB=$(BUILD)/$(1)/flow/$(1)$(VIEW_SUFFIX_$(2)).lib VIEW_LEF=$(BUILD)/$(1)/flow/$(1).lef

# view_stamp(level): the views must come from the level's routed database as it stands
define view_stamp
grep -s ' $(BUILD)/$(1)/flow/$(FINAL_STAGE_$(1)).odb$$' $(BUILD)/$(1)/flow/$(1).sha256 | sha256sum --check --status - 2>/dev/null || \
  { echo "check-views: FAIL the views of $(1) were not written from $(BUILD)/$(1)/flow/$(FINAL_STAGE_$(1)).odb as it stands"; \
    failed=$$((failed + 1)); };
endef

# view_session(level, corner, source): one timing session, its verdict echoed
define view_session
echo "check-views: $(1) $(3) at $(2), log in $(VIEW_DIR)/$(1)_$(2).$(3).log"; \
$(call view_env,$(1),$(2)) VIEW_SOURCE=$(3) VIEW_TABLE=$(VIEW_DIR)/$(1)_$(2).$(3) \
  $(VIEW_TOOL) scripts/view_timing.tcl > $(VIEW_DIR)/$(1)_$(2).$(3).log 2>&1 || failed=$$((failed + 1)); \
grep -h '^view_timing: \(PASS\|FAIL\)' $(VIEW_DIR)/$(1)_$(2).$(3).log || \
  { echo "view_timing: FAIL no verdict in $(VIEW_DIR)/$(1)_$(2).$(3).log"; failed=$$((failed + 1)); };
endef

# view_compare(level, corner, reference, compared, label, judged): two tables of one level and
# corner, the judged comparison counting towards the verdict
define view_compare
VIEW_LEVEL=$(1) VIEW_CORNER=$(2) VIEW_SOURCE=compare VIEW_TOLERANCE=$(VIEW_TOLERANCE) VIEW_LABEL="$(5)" \
  VIEW_LAYOUT_TABLE=$(VIEW_DIR)/$(1)_$(2).$(3) VIEW_VIEW_TABLE=$(VIEW_DIR)/$(1)_$(2).$(4) \
  VIEW_REPORT=$(VIEW_DIR)/$(1)_$(2).$(4)_$(3).rpt \
  tclsh scripts/view_timing.tcl > $(VIEW_DIR)/$(1)_$(2).$(4)_$(3).log 2>&1 \
  $(if $(6),|| failed=$$((failed + 1)),|| true); \
grep -h '^view_timing: ' $(VIEW_DIR)/$(1)_$(2).$(4)_$(3).log | tail -n +4 $(if $(6),,| grep -v '^view_timing: \(PASS\|FAIL\)');
endef

# view_level(level, corner): the sessions and comparisons of one level and corner
define view_level
rm -f $(VIEW_DIR)/$(1)_$(2).*; \
$(call view_session,$(1),$(2),layout) \
$(call view_session,$(1),$(2),view) \
$(call view_compare,$(1),$(2),layout,view,view against layout,judged) \
$(if $(filter cymbal_ctp,$(1)),\
  $(call view_session,$(1),$(2),blocks) \
  $(call view_compare,$(1),$(2),layout,blocks,partition views in the top against layout) \
  $(call view_compare,$(1),$(2),blocks,view,top view against partition views in the top))
endef

.PHONY: check-views test-views
check-views:
	@mkdir -p $(VIEW_DIR)
	@failed=0; \
	$(foreach level,$(VIEW_LEVELS),$(call view_stamp,$(level))) \
	$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(call view_level,$(level),$(corner)))) \
	if [ $$failed -eq 0 ]; then echo "check-views: PASS every level and corner within $(VIEW_TOLERANCE) ps"; \
	else echo "check-views: FAIL $$failed of the stamps, sessions and comparisons"; exit 1; fi

# Slow one output arc of the partition's slow view by 20 ps, which must fail at that port
VIEW_CASE_PIN ?= tx_valid
VIEW_CASE_DIR = $(VIEW_DIR)/cases
test-views:
	@mkdir -p $(VIEW_CASE_DIR)
	@tclsh tests/cases/view_slow_arc.tcl $(BUILD)/ctp_port/flow/ctp_port.lib $(VIEW_CASE_DIR)/ctp_port_slow.lib $(VIEW_CASE_PIN) 20
	@failed=0; \
	$(call view_session,ctp_port,SS,layout) \
	echo "test-views: ctp_port view with the slow arc at SS, log in $(VIEW_CASE_DIR)/slow.view.log"; \
	$(call view_env,ctp_port,SS) VIEW_LIB=$(VIEW_CASE_DIR)/ctp_port_slow.lib VIEW_SOURCE=view \
	  VIEW_TABLE=$(VIEW_CASE_DIR)/slow.view $(VIEW_TOOL) scripts/view_timing.tcl > $(VIEW_CASE_DIR)/slow.view.log 2>&1 || failed=1; \
	grep -h '^view_timing: \(PASS\|FAIL\)' $(VIEW_CASE_DIR)/slow.view.log; \
	[ $$failed -eq 0 ] || { echo "test-views: FAIL a session could not run"; exit 1; }; \
	if VIEW_LEVEL=ctp_port VIEW_CORNER=SS VIEW_SOURCE=compare VIEW_TOLERANCE=$(VIEW_TOLERANCE) \
	  VIEW_LAYOUT_TABLE=$(VIEW_DIR)/ctp_port_SS.layout VIEW_VIEW_TABLE=$(VIEW_CASE_DIR)/slow.view \
	  tclsh scripts/view_timing.tcl > $(VIEW_CASE_DIR)/slow.log 2>&1; then \
	  echo "test-views: FAIL the slow arc passed"; exit 1; fi; \
	grep -h '^view_timing: worst port\|^view_timing: FAIL' $(VIEW_CASE_DIR)/slow.log | head -3; \
	grep -m1 '^view_timing: worst port' $(VIEW_CASE_DIR)/slow.log | grep -q 'worst port $(VIEW_CASE_PIN): .* difference -2[0-9]\.' || \
	  { echo "test-views: FAIL the check failed, but not first at $(VIEW_CASE_PIN) by 20 ps or more"; exit 1; }
	@echo "test-views: PASS the slow arc at $(VIEW_CASE_PIN) failed"

# Each level's LEF against its routed DEF (pins, directions, layers, shapes and sides), and its
# GDS against every cell master that the DEF and, at the top, the partition's DEF place. The
# macros have no layout in the kit.
LEF_GDS_DIR ?= $(CHECKS_DIR)/lef_gds
LEF_GDS_BLOCKS_cymbal_ctp = --block-def $(BUILD)/ctp_port/flow/$(FINAL_STAGE_ctp_port).def
lef_gds_run = $(PYTHON_EXE) scripts/lef_gds.py --level $(1) --lef $(2) --def $(BUILD)/$(1)/flow/$(FINAL_STAGE_$(1)).def \
	--gds $(3) $(LEF_GDS_BLOCKS_$(1)) --no-layout 'fakeregfile_*'

.PHONY: check-lef-gds test-lef-gds
check-lef-gds:
	@test -x "$(PYTHON_EXE)" || { echo "check-lef-gds: FAIL PYTHON_EXE, the Python with the klayout module, is not set"; exit 1; }
	@mkdir -p $(LEF_GDS_DIR)
	@failed=0; \
	$(foreach level,$(CHECK_LEVELS),\
	  echo "check-lef-gds: $(level), log in $(LEF_GDS_DIR)/$(level).log"; \
	  $(call lef_gds_run,$(level),$(BUILD)/$(level)/flow/$(level).lef,$(BUILD)/$(level)/flow/$(FINAL_STAGE_$(level)).gds) \
	    > $(LEF_GDS_DIR)/$(level).log 2>&1 || failed=$$((failed + 1)); \
	  cat $(LEF_GDS_DIR)/$(level).log; \
	  grep -q '^lef_gds: \(PASS\|FAIL\) ' $(LEF_GDS_DIR)/$(level).log || \
	    { echo "check-lef-gds: FAIL no verdict for $(level)"; failed=$$((failed + 1)); };) \
	if [ $$failed -eq 0 ]; then echo "check-lef-gds: PASS both levels"; \
	else echo "check-lef-gds: FAIL $$failed of the levels"; exit 1; fi

# Move one pin a layer down, leave another out and empty one cell of the partition's GDS
LEF_GDS_CASE = $(LEF_GDS_DIR)/cases
test-lef-gds:
	@test -x "$(PYTHON_EXE)" || { echo "test-lef-gds: FAIL PYTHON_EXE, the Python with the klayout module, is not set"; exit 1; }
	@mkdir -p $(LEF_GDS_CASE)
	@$(PYTHON_EXE) tests/cases/lef_gds_faults.py $(BUILD)/ctp_port/flow/ctp_port.lef $(LEF_GDS_CASE)/ctp_port.lef \
	  $(BUILD)/ctp_port/flow/$(FINAL_STAGE_ctp_port).gds $(LEF_GDS_CASE)/ctp_port.gds mac_valid tx_valid TAPCELL_ASAP7_75t_R
	@if $(call lef_gds_run,ctp_port,$(LEF_GDS_CASE)/ctp_port.lef,$(LEF_GDS_CASE)/ctp_port.gds) > $(LEF_GDS_CASE)/faults.log 2>&1; then \
	  cat $(LEF_GDS_CASE)/faults.log; echo "test-lef-gds: FAIL the faulty views passed"; exit 1; fi
	@grep '^lef_gds: FAIL' $(LEF_GDS_CASE)/faults.log
	@for fault in 'pin mac_valid shapes differ' 'in the DEF only: tx_valid' 'master TAPCELL_ASAP7_75t_R .* is empty'; do \
	  grep -q "^lef_gds: FAIL .*$$fault" $(LEF_GDS_CASE)/faults.log || \
	    { echo "test-lef-gds: FAIL missed '$$fault'"; exit 1; }; \
	done
	@echo "test-lef-gds: PASS the moved pin, the missing pin and the empty cell failed"
