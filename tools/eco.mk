# Synthesis and equivalence of the first ECO

# Synthesize each level again from the patched copy, with the release's script and settings
ECO1_RTL = $(ECO1)/src/rtl/ctp_pkg.sv $(filter-out %/ctp_pkg.sv,$(sort $(wildcard $(ECO1)/src/rtl/*.sv)))

define eco1_synth_rules
$(ECO1)/$(1)/synth/inputs.sha256: $(ECO1)/src/patched FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(ECO1_RTL) tools/synth.tcl cells/dont_use.txt sdc/$(1)_func.sdc; gatesyn --version; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco: synth $(1) inputs changed"; fi

$(ECO1)/$(1)/synth/$(1).v: $(ECO1)/$(1)/synth/inputs.sha256
	@echo "eco: synth $(1) from the patched copy, log in $$(@D)/synth.log"
	@rm -f $$@
	@cd $(ECO1)/src && SYNTH_THREADS=$(TOOL_THREADS) gatesyn --run-record ../$(1)/synth/run.json \
	  $(CURDIR)/tools/synth.tcl $(1) ../$(1)/synth > ../$(1)/synth/synth.log 2>&1 || true
	@test -s $$@ || { echo "eco: FAIL synth $(1), no netlist"; tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h '^cells\|^area\|^worst slack' $$(@D)/results.txt | sed 's/^/eco: synth $(1) /'

eco-synth-$(1): $(ECO1)/$(1)/synth/$(1).v
endef
$(foreach level,ctp_port cymbal_ctp,$(eval $(call eco1_synth_rules,$(level))))

# Prove the ECO's netlist equal to the patched RTL. The release's job is reused with the
# patched sources and the patched synthesis's hints, set for this target alone, which has
# no prerequisites for them to reach.
.PHONY: eco-synth-ctp_port eco-synth-cymbal_ctp eco-equiv-ctp_port
eco-equiv-ctp_port: RTL_SOURCES = $(ECO1_RTL)
eco-equiv-ctp_port: BUILD = $(ECO1)
eco-equiv-ctp_port:
	@test -s $(ECO1_PORT)/7_eco.v || { echo "equiv: FAIL no ECO netlist at $(ECO1_PORT)/7_eco.v"; exit 1; }
	@test -d $(ECO1)/ctp_port/synth/stages || { echo "equiv: FAIL no patched synthesis in $(ECO1)/ctp_port/synth"; exit 1; }
	@mkdir -p $(ECO1)/eqcheck
	awk -v top=ctp_port -v port=scan_out -f tools/remove_output.awk $(ECO1_PORT)/7_eco.v > $(ECO1)/eqcheck/ctp_port_eco.net.v
	$(call equiv_job,ctp_port,$(realpath $(ECO1))/eqcheck/ctp_port_eco,$(ECO1)/eqcheck/ctp_port_eco.net.v,--remove-port scan_out,$(EQUIV_FLOW_LINES))

# Bench of the top on its routed netlist with port 0 as the ECO's routed netlist and the other
# partitions as the patched RTL, from three random starts and all ones. With all eight
# partitions as netlists, the single run had not ended after about six minutes.
GATESIM_ECO1_DIR = $(ECO1)/gatesim
.PHONY: check-gatesim-eco1
check-gatesim-eco1: $(GATESIM_CELL_MODELS)
	@GATESIM_TOP_DESIGN=designs/cymbal_ctp_eco1.json GATESIM_PORT_DESIGN=designs/ctp_port_eco1.json \
	  GATESIM_PORT_NETLIST=$(ECO1_PORT)/7_eco.v GATESIM_PORT_INSTANCE=u_port0 \
	  $(GATESIM_TOP_RUN) $(GATESIM_ECO1_DIR) "$(GATESIM_CELL_MODELS)" final=$(ECO1_TOP)/7_eco.v
