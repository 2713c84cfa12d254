# Lookup arbiter against its release 1.2 reference

ARBITER_DIR ?= $(or $(BUILD),build)/arbiter
ARBITER_RTL ?= rtl
ARBITER_CYCLES ?= 1000000
ARBITER_SEED ?= 1
ARBITER_SOURCES = $(ARBITER_RTL)/ctp_pkg.sv $(ARBITER_RTL)/ctp_lookup_arbiter.sv \
	tests/cases/arbiter_reference.sv tests/cases/arbiter_tb.sv
ARBITER_FLAGS = --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module arbiter_tb

.PHONY: test-arbiter
test-arbiter:
	@rm -rf $(ARBITER_DIR) && mkdir -p $(ARBITER_DIR)
	@echo "test-arbiter: building $(ARBITER_RTL)/ctp_lookup_arbiter.sv and the reference with Verilator"
	@$(or $(VERILATOR),verilator) $(ARBITER_FLAGS) -j $(or $(BENCH_JOBS),4) -Mdir $(ARBITER_DIR)/obj -o ../arbiter_tb \
	  $(ARBITER_SOURCES) > $(ARBITER_DIR)/build.log 2>&1 || { tail -20 $(ARBITER_DIR)/build.log; exit 1; }
	@echo "test-arbiter: running $(ARBITER_CYCLES) cycles"
	@$(ARBITER_DIR)/arbiter_tb +cycles=$(ARBITER_CYCLES) +seed=$(ARBITER_SEED) || { echo "test-arbiter: FAIL"; exit 1; }
	@echo "test-arbiter: PASS"
