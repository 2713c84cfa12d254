# Mutant 28 of the partition's draw: the locked bench's late short end case through every
# tracker entry, on the RTL, where it must pass, and on the RTL with the mutant, where the
# scoreboard must fail it. The mutant's run may end at one of the RTL's own assertions once the
# scoreboard has failed it; the scoreboard's errors decide.

FINAL_FLAG_DIR ?= $(or $(BUILD),build)/final_flag
FINAL_FLAG_PATCH ?= tests/cases/final_flag_mutant.patch
FINAL_FLAG_FLAGS = --binary --timing -Wno-fatal -j $(or $(BENCH_JOBS),4) --top-module final_flag_tb \
	-Itests/cases $(addprefix -I,$(BENCH_INC))
# The bench's own sources with its top replaced by the generated one, from rtl/ or the mutant's copy
final_flag_sources = $(patsubst rtl/%,$(1)/%,$(filter-out %/ctp_tb.sv,$(BENCH_SOURCES))) $(FINAL_FLAG_DIR)/final_flag_tb.sv

# Build and run one copy: $(1) name, $(2) RTL folder
define final_flag_run
	echo "test-final-flag: building the $(1) with Verilator"; \
	$(VERILATOR) $(FINAL_FLAG_FLAGS) -Mdir $(FINAL_FLAG_DIR)/$(1)/obj -o ../final_flag_tb $(call final_flag_sources,$(2)) \
	  > $(FINAL_FLAG_DIR)/$(1)/build.log 2>&1 || { tail -20 $(FINAL_FLAG_DIR)/$(1)/build.log; exit 1; }; \
	$(FINAL_FLAG_DIR)/$(1)/final_flag_tb +test=final_flag +period_ns=$(BENCH_PERIOD) > $(FINAL_FLAG_DIR)/$(1)/run.log 2>&1 || true; \
	echo "test-final-flag: $(1): $$(grep -c 'errors: bad FCS split' $(FINAL_FLAG_DIR)/$(1)/run.log) rounds started, \
	  $$(grep -c '^ERROR' $(FINAL_FLAG_DIR)/$(1)/run.log) scoreboard errors, $$(grep -E '^BENCH (PASS|FAIL)$$' $(FINAL_FLAG_DIR)/$(1)/run.log | tail -1 || echo 'no verdict line')"
endef

.PHONY: test-final-flag
test-final-flag:
	@rm -rf $(FINAL_FLAG_DIR) && mkdir -p $(FINAL_FLAG_DIR)/rtl $(FINAL_FLAG_DIR)/mutant
	@sed -e 's/^module ctp_tb;/module final_flag_tb;/' \
	  -e 's/^  import ctp_tb_pkg::\*;/&\n  `include "final_flag_tests.svh"/' \
	  -e 's/^    ctp_tests tests;/    final_flag_tests tests;/' tb/ctp_tb.sv > $(FINAL_FLAG_DIR)/final_flag_tb.sv
	@grep -q '^module final_flag_tb;' $(FINAL_FLAG_DIR)/final_flag_tb.sv && grep -q 'include "final_flag_tests.svh"' $(FINAL_FLAG_DIR)/final_flag_tb.sv \
	  && grep -q '^    final_flag_tests tests;' $(FINAL_FLAG_DIR)/final_flag_tb.sv \
	  || { echo "test-final-flag: FAIL the bench's top no longer takes the three edits"; exit 1; }
	@cp -r rtl $(FINAL_FLAG_DIR)/mutant/
	@patch -s -p1 -d $(FINAL_FLAG_DIR)/mutant < $(FINAL_FLAG_PATCH)
	@$(call final_flag_run,rtl,rtl)
	@$(call final_flag_run,mutant,$(FINAL_FLAG_DIR)/mutant/rtl)
	@rtl=$$(grep -E '^BENCH (PASS|FAIL)$$' $(FINAL_FLAG_DIR)/rtl/run.log | tail -1); \
	  if [ "$$rtl" != "BENCH PASS" ]; then echo "test-final-flag: FAIL the case fails the RTL"; grep -E '^ERROR' $(FINAL_FLAG_DIR)/rtl/run.log | head -3; exit 1; fi; \
	  if [ "$$(grep -c 'errors: bad FCS split' $(FINAL_FLAG_DIR)/rtl/run.log)" -ne 5 ]; then echo "test-final-flag: FAIL the RTL's run did not start five rounds"; exit 1; fi; \
	  if ! grep -q '^ERROR' $(FINAL_FLAG_DIR)/mutant/run.log; then echo "test-final-flag: FAIL mutant 28 survives the case"; exit 1; fi; \
	  echo "test-final-flag: PASS the case passes the RTL and its scoreboard catches mutant 28: $$(grep -m1 '^ERROR' $(FINAL_FLAG_DIR)/mutant/run.log)"
