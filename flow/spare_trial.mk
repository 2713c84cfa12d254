# Spare cluster trial on the routed partition of release 1.0

# The base must be the released partition, copied from a release build, because the flow
# itself now places spares before the first global placement
SPARE_TRIAL_BASE ?= $(BUILD)/ctp_port/flow
SPARE_TRIAL := $(BUILD)/spare_trial/ctp_port/flow
SPARE_TRIAL_INPUTS = flow/common.tcl flow/ctp_port/settings.tcl $(PNR_OPTIONS) $(FUNC_SDC_ctp_port) $(DONT_USE_LIST) \
	flow/spare_trial.tcl scripts/utilization.tcl scripts/clock_report.tcl \
	$(SPARE_TRIAL_BASE)/6_final.odb $(SPARE_TRIAL_BASE)/6_final.spef

.PHONY: spare-trial
spare-trial: $(SPARE_TRIAL)/7_spare_trial.gds

$(SPARE_TRIAL)/7_spare_trial.sha256: FORCE
	@test -s $(SPARE_TRIAL_BASE)/6_final.odb -a -s $(SPARE_TRIAL_BASE)/6_final.spef || \
	  { echo "spare-trial: FAIL no routed partition of release 1.0 in $(SPARE_TRIAL_BASE)"; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(SPARE_TRIAL_INPUTS); $(PNR_TOOL) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "spare-trial: inputs changed"; fi

$(SPARE_TRIAL)/7_spare_trial.odb: $(SPARE_TRIAL)/7_spare_trial.sha256
	@echo "spare-trial: ctp_port, log in $(@D)/7_spare_trial.log"
	@rm -f $@
	@DESIGN_NAME=ctp_port PLATFORM_DIR=$(PLATFORM_DIR) PNR_OPTIONS=$(PNR_OPTIONS) RESULTS_DIR=$(@D) \
	  REPORTS_DIR=$(@D)/reports SDC_FILE=$(FUNC_SDC_ctp_port) DONT_USE_LIST=$(DONT_USE_LIST) \
	  LIB_CORNERS="SS FF" SPARE_TRIAL_BASE=$(SPARE_TRIAL_BASE) \
	  $(PNR) flow/spare_trial.tcl > $(@D)/7_spare_trial.log 2>&1 || \
	  { tail -25 $(@D)/7_spare_trial.log; echo "spare-trial: FAIL ctp_port"; rm -f $@; exit 1; }
	@test -s $@ || { echo "spare-trial: FAIL wrote no database"; exit 1; }
	@grep -hE '^(Spares|Timing|Utilization|Clock tree|Routing|Placement|Macros|Supplies|Constraints):' $(@D)/7_spare_trial.log | \
	  grep -v '^Placement: spare_' | sed 's/^/spare-trial: /' || true

# Merge the GDS as the partition's own is merged
$(SPARE_TRIAL)/7_spare_trial.gds: $(SPARE_TRIAL)/7_spare_trial.odb
	@echo "spare-trial: GDS, log in $(@D)/6_gds.log"
	@sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(realpath $(call gds_lefs,ctp_port)),<lef-files>$(lef)</lef-files>)|' \
	  $(GDS_TEMPLATE) > $(@D)/klayout.lyt
	@rm -f $@
	@GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=ctp_port -rd in_def=$(@D)/7_spare_trial.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(@D)/klayout.lyt -rd out_file=$@ -r $(GDS_MERGE) > $(@D)/6_gds.log 2>&1 || \
	  { tail -20 $(@D)/6_gds.log; echo "spare-trial: FAIL GDS"; rm -f $@; exit 1; }
	@test -s $@ || { echo "spare-trial: FAIL GDS was not written"; exit 1; }
	@grep -h '^\[ERROR\]' $(@D)/6_gds.log && { echo "spare-trial: FAIL GDS has cells without layout"; rm -f $@; exit 1; } || true
	@echo "spare-trial: GDS $@, $$(stat -c %s $@) bytes"
