# Gate-level simulation

# Run a testbench on netlists: $(NETLIST_SIM) TOP FILE_LIST, exit 1 on an error
NETLIST_SIM := tools/netlist_sim.sh
SIM_THREADS ?= 1
export SIM_THREADS

# Bench of the top on its synthesized and routed netlists, with the partitions as RTL.
# Every run of the design description starts from three random states and from all ones.
GATESIM_TOP_DIR ?= $(BUILD)/gatesim_poppy
GATESIM_TOP_SYNTH ?= $(BUILD)/cymbal_ctp/synth/cymbal_ctp.v
GATESIM_TOP_FINAL ?= $(BUILD)/cymbal_ctp/flow/$(FINAL_STAGE_cymbal_ctp).v
GATESIM_TOP_JOBS ?= 4
GATESIM_TOP_RUN = GATESIM_JOBS=$(GATESIM_TOP_JOBS) tools/gatesim_top.sh

# Cell models at every threshold, renamed from the kit's RVT models as in the project checks
GATESIM_KIT_MODELS := $(filter-out %/dff.v,$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v)))
GATESIM_CELL_MODELS := $(foreach flavor,R L SL,$(GATESIM_TOP_DIR)/cells/asap7_$(flavor).v)

$(GATESIM_TOP_DIR)/cells/asap7_%.v: $(GATESIM_KIT_MODELS)
	@test -n "$(GATESIM_KIT_MODELS)" || { echo "gatesim-top: FAIL no cell models in the kit"; exit 1; }
	@mkdir -p $(@D)
	@cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.new && mv $@.new $@

.PHONY: check-gatesim-top test-gatesim-top

check-gatesim-top: $(GATESIM_CELL_MODELS)
	@$(GATESIM_TOP_RUN) $(GATESIM_TOP_DIR)/runs "$(GATESIM_CELL_MODELS)" \
	  synth=$(GATESIM_TOP_SYNTH) final=$(GATESIM_TOP_FINAL)

# Change one gate of the response router's port decode and expect bench failures
GATESIM_BROKEN_TESTS ?= test=verdicts

test-gatesim-top: $(GATESIM_CELL_MODELS)
	@mkdir -p $(GATESIM_TOP_DIR)/cases
	@python3 tests/cases/gatesim_broken_decode.py $(GATESIM_TOP_SYNTH) $(GATESIM_TOP_DIR)/cases/broken_decode.v \
	  $(GATESIM_CELL_MODELS)
	@if GATESIM_TESTS='$(GATESIM_BROKEN_TESTS)' $(GATESIM_TOP_RUN) $(GATESIM_TOP_DIR)/cases "$(GATESIM_CELL_MODELS)" \
	  broken=$(GATESIM_TOP_DIR)/cases/broken_decode.v > $(GATESIM_TOP_DIR)/cases/broken.log 2>&1; then \
	  cat $(GATESIM_TOP_DIR)/cases/broken.log; echo "test-gatesim-top: FAIL the broken decode passed"; exit 1; fi
	@cat $(GATESIM_TOP_DIR)/cases/broken.log
	@grep -q 'FAIL BENCH FAIL' $(GATESIM_TOP_DIR)/cases/broken.log || \
	  { echo "test-gatesim-top: FAIL the check stopped for another reason"; exit 1; }
	@echo "test-gatesim-top: PASS the broken decode failed"
