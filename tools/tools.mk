# Tool invocations

BUILD ?= build
# Layouts repeat exactly only at one thread count, and release 1.3 was laid out with eight
TOOL_THREADS ?= 8
TOOLS_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Place and route, simulation and their versions, for the other fragments
PNR_TOOL := laypnr
PNR := $(PNR_TOOL) -exit -no_init -no_splash -threads $(TOOL_THREADS)
PNR_OPTIONS := tools/pnr_options.tcl
SIM_TOOL := poppy
SIM := $(SIM_TOOL) sim
TOOL_VERSIONS = gatesyn --version; $(PNR_TOOL) --version; $(SIM_TOOL) --version; eqcheck --version

.PHONY: synth synth-counts equiv-synth equiv-flow test-equiv tool-versions
.PHONY: $(addprefix synth-,ctp_port cymbal_ctp) $(addprefix equiv-synth-,ctp_port cymbal_ctp)
.PHONY: FORCE
FORCE:

tool-versions:
	@$(TOOL_VERSIONS)

# Synthesis inputs: the content stamp changes only when one of them does
RTL_SOURCES = rtl/ctp_pkg.sv $(filter-out rtl/ctp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_INPUTS = $(RTL_SOURCES) tools/synth.tcl tools/tools.mk cells/dont_use.txt

define synth_rules
$(BUILD)/$(1)/synth/inputs.sha256: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(SYNTH_INPUTS) sdc/$(1)_fast_func.sdc; gatesyn --version; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "synth: $(1) inputs changed"; fi

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha256
	@echo "synth: $(1) with $(TOOL_THREADS) threads, log in $$(@D)/synth.log"
	@rm -f $$@
	SYNTH_THREADS=$(TOOL_THREADS) gatesyn --run-record $$(@D)/run.json tools/synth.tcl $(1) $$(@D) \
	  2>&1 | tee $$(@D)/synth.log | grep -E '^(synth:|Note: \[FLOW-04|ERROR)' || true
	@test -s $$@ || { echo "synth: FAIL $(1), no netlist"; tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h '^cells\|^area\|^worst slack' $$(@D)/results.txt | sed 's/^/synth: $(1) /'
	python3 scripts/check_cells.py --units $$@ | tee $$(@D)/unit_counts.txt

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef
$(foreach level,ctp_port cymbal_ctp,$(eval $(call synth_rules,$(level))))

synth: synth-ctp_port synth-cymbal_ctp

# Print cells by level and by unit of the last synthesis
synth-counts: synth
	@for level in ctp_port cymbal_ctp ; do \
	  echo "synth-counts: $$level" ; cat $(BUILD)/$$level/synth/unit_counts.txt ; \
	done

# Equivalence jobs run in the real build folder, with their inputs one folder below
EQUIV_LIBS = $(foreach flavor,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
	$(firstword $(sort $(wildcard $(TOOLS_LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*)))))
EQUIV_MACRO_LIBS = $(TOOLS_LIB_DIR)/fakeregfile_128x64.lib $(TOOLS_LIB_DIR)/fakeregfile_32x46.lib
EQUIV_CLOCKS_ctp_port := clk_core
EQUIV_CLOCKS_cymbal_ctp := clk_core clk_fabric
EQUIV_BOXES_ctp_port :=
EQUIV_BOXES_cymbal_ctp := --blackbox ctp_port
EQUIV_WALL_S ?= 3600

# equiv_job(level, run folder, netlist, extra ref options, extra job lines, expected exit status)
define equiv_job
	@echo "equiv: $(1) against $(3) in $(2)"
	@rm -rf $(2) && mkdir -p $(2)/in
	@echo "equiv: writing the reference of $(1) from the RTL"
	@gatesyn ref --top $(1) $(EQUIV_BOXES_$(1)) $(4) --findings $(2)/in/findings.txt -o $(2)/in/ref.v \
	  $(foreach lib,$(EQUIV_LIBS) $(if $(filter ctp_port,$(1)),$(EQUIV_MACRO_LIBS)),--lib $(lib)) \
	  $(RTL_SOURCES) > $(2)/ref.log 2>&1 || { cat $(2)/ref.log; exit 1; }
	@cp $(3) $(2)/in/net.v
	@cp -r $(BUILD)/$(1)/synth/stages $(2)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$(foreach lib,$(EQUIV_LIBS) $(if $(filter ctp_port,$(1)),$(EQUIV_MACRO_LIBS)),'$(lib)',)]" | sed 's/,]/]/'; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(foreach clock,$(EQUIV_CLOCKS_$(1)),'$(clock)',)]" | sed 's/,]/]/'; \
	   $(if $(filter cymbal_ctp,$(1)),echo "control_rule: off";) \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(TOOL_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; \
	   $(5) } > $(2)/job.yaml
	@echo "equiv: eqcheck running, log in $(2)/console.log"
	@# Pin the job to the thread budget, since its search was seen to keep six cores busy
	@# with threads set to 4.
	@if (cd $(2) && taskset -c 0-$$(($(TOOL_THREADS) - 1)) eqcheck --config job.yaml > console.log 2>&1) ; \
	  then status=0 ; else status=$$? ; fi ; \
	  grep -E 'Verdict|diagnosis' $(2)/console.log || tail -5 $(2)/console.log ; \
	  if [ $$status -eq $(or $(6),0) ] ; then echo "equiv: PASS $(1) $(3), eqcheck exit $$status as expected" ; \
	  else echo "equiv: FAIL $(1) $(3), eqcheck exit $$status where $(or $(6),0) was expected" ; exit 1 ; fi
endef

# Prove each synthesized netlist against the RTL
define equiv_synth_rules
equiv-synth-$(1): $(BUILD)/$(1)/synth/$(1).v
	$$(call equiv_job,$(1),$$(realpath $(BUILD))/eqcheck/$(1)_synth,$$<,,)
endef
$(foreach level,ctp_port cymbal_ctp,$(eval $(call equiv_synth_rules,$(level))))

equiv-synth: equiv-synth-ctp_port equiv-synth-cymbal_ctp

# Prove a netlist of the layout flow, scan stitched, against the RTL.
# Scan shift is held off and the scan outputs are left out on both sides.
# Unused spare cells are left out of the netlist's copy.
SPARE_PREFIX ?= spare_
FLOW_LEVEL ?= ctp_port
FLOW_NETLIST ?= $(BUILD)/$(FLOW_LEVEL)/flow/4_place.v
EQUIV_FLOW_DIR = $(realpath $(BUILD))/eqcheck/$(FLOW_LEVEL)_flow
EQUIV_FLOW_LINES = echo "constants: {scan_en: 0}"; echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']";

equiv-flow: $(BUILD)/$(FLOW_LEVEL)/synth/$(FLOW_LEVEL).v
	@test -s $(FLOW_NETLIST) || { echo "equiv: FAIL no netlist at $(FLOW_NETLIST)"; exit 1; }
	@mkdir -p $(EQUIV_FLOW_DIR)
	awk -v top=$(FLOW_LEVEL) -v port=scan_out -f tools/remove_output.awk $(FLOW_NETLIST) | \
	  awk -v prefix=$(SPARE_PREFIX) -f tools/remove_spares.awk > $(EQUIV_FLOW_DIR).net.v
	$(call equiv_job,$(FLOW_LEVEL),$(EQUIV_FLOW_DIR),$(EQUIV_FLOW_DIR).net.v,--remove-port scan_out,$(EQUIV_FLOW_LINES))

# Show that the job finds one inverted gate in a copy of the partition's netlist
EQUIV_BROKEN_DIR = $(realpath $(BUILD))/eqcheck/ctp_port_broken

test-equiv: $(BUILD)/ctp_port/synth/ctp_port.v
	@mkdir -p $(dir $(EQUIV_BROKEN_DIR))
	@grep -q 'XOR2x2_ASAP7_75t_' $< || { echo "test-equiv: FAIL no XOR2x2 to invert"; exit 1; }
	sed '0,/XOR2x2_ASAP7_75t_/s//XNOR2x2_ASAP7_75t_/' $< > $(EQUIV_BROKEN_DIR).net.v
	$(call equiv_job,ctp_port,$(EQUIV_BROKEN_DIR),$(EQUIV_BROKEN_DIR).net.v,,,1)
