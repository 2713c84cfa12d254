# Synthesis and equivalence of the ECO

# Router commands that the ECO stage calls
ECO_OPTIONS := tools/eco_options.tcl

# Synthesize each level again from the patched copy, with the release's script and settings
ECO2_RTL = $(ECO2)/src/rtl/ctp_pkg.sv $(filter-out %/ctp_pkg.sv,$(sort $(wildcard $(ECO2)/src/rtl/*.sv)))

define eco2_synth_rules
$(ECO2)/$(1)/synth/inputs.sha256: $(ECO2)/src/patched FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(ECO2_RTL) tools/synth.tcl cells/dont_use.txt sdc/$(1)_func.sdc; gatesyn --version; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco2: synth $(1) inputs changed"; fi

$(ECO2)/$(1)/synth/$(1).v: $(ECO2)/$(1)/synth/inputs.sha256
	@echo "eco2: synth $(1) from the patched copy, log in $$(@D)/synth.log"
	@rm -f $$@
	@cd $(ECO2)/src && SYNTH_THREADS=$(TOOL_THREADS) gatesyn --run-record ../$(1)/synth/run.json \
	  $(CURDIR)/tools/synth.tcl $(1) ../$(1)/synth > ../$(1)/synth/synth.log 2>&1 || true
	@test -s $$@ || { echo "eco2: FAIL synth $(1), no netlist"; tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h '^cells\|^area\|^worst slack' $$(@D)/results.txt | sed 's/^/eco2: synth $(1) /'

eco2-synth-$(1): $(ECO2)/$(1)/synth/$(1).v
endef
$(foreach level,ctp_port cymbal_ctp,$(eval $(call eco2_synth_rules,$(level))))

# Prove the ECO's netlist equal to the patched RTL. The release's job is reused with the
# patched sources and the patched synthesis's hints, set for this target alone, which has
# no prerequisites for them to reach.
.PHONY: eco2-synth-ctp_port eco2-synth-cymbal_ctp eco2-equiv-ctp_port
eco2-equiv-ctp_port: RTL_SOURCES = $(ECO2_RTL)
eco2-equiv-ctp_port: BUILD = $(ECO2)
eco2-equiv-ctp_port:
	@test -s $(ECO2_PORT)/7_eco.v || { echo "equiv: FAIL no ECO netlist at $(ECO2_PORT)/7_eco.v"; exit 1; }
	@test -d $(ECO2)/ctp_port/synth/stages || { echo "equiv: FAIL no patched synthesis in $(ECO2)/ctp_port/synth"; exit 1; }
	@mkdir -p $(ECO2)/eqcheck
	awk -v top=ctp_port -v port=scan_out -f tools/remove_output.awk $(ECO2_PORT)/7_eco.v | \
	  awk -v prefix=$(SPARE_PREFIX) -f tools/remove_spares.awk > $(ECO2)/eqcheck/ctp_port_eco.net.v
	$(call equiv_job,ctp_port,$(realpath $(ECO2))/eqcheck/ctp_port_eco,$(ECO2)/eqcheck/ctp_port_eco.net.v,--remove-port scan_out,$(EQUIV_FLOW_LINES))

# Bench of the top on its routed netlist with port 0 as the ECO's routed netlist and the other
# partitions as the patched RTL, from three random starts and all ones, as in release 1.1
GATESIM_ECO2_DIR = $(ECO2)/gatesim
.PHONY: check-gatesim-eco2
check-gatesim-eco2: $(GATESIM_CELL_MODELS)
	@GATESIM_TOP_DESIGN=designs/cymbal_ctp_eco2.json GATESIM_PORT_DESIGN=designs/ctp_port_eco2.json \
	  GATESIM_PORT_NETLIST=$(ECO2_PORT)/7_eco.v GATESIM_PORT_INSTANCE=u_port0 \
	  $(GATESIM_TOP_RUN) $(GATESIM_ECO2_DIR) "$(GATESIM_CELL_MODELS)" final=$(ECO2_TOP)/7_eco.v
