# Testbench build and runs

BENCH_DIR ?= build/bench
BENCH_DESIGN ?= designs/cymbal_ctp_fast.json
BENCH_JOBS ?= 4
VERILATOR ?= verilator

# Read a field of the design description
bench_json = $(shell python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print($(1))')

# Source folders, which can point at another copy of the sources
BENCH_RTL ?= rtl
BENCH_MODEL ?= model
BENCH_TB ?= tb
BENCH_MACROS ?= macros
BENCH_INC ?= $(BENCH_TB) $(BENCH_MODEL)
bench_path = $(patsubst tb/%,$(BENCH_TB)/%,$(patsubst model/%,$(BENCH_MODEL)/%,$(patsubst rtl/%,$(BENCH_RTL)/%,$(1))))

# sources, runs and clock period, as the sign-off bench check takes them, with the project's macro models
BENCH_SOURCES = $(call bench_path,$(call bench_json,*d["files"])) $(sort $(wildcard $(BENCH_MACROS)/*.sv)) $(BENCH_KIT_CELLS) \
	$(call bench_path,$(call bench_json,*d["bench"]["files"]))
BENCH_NAMES = $(call bench_json,*[a.split("test=")[1].split()[0] for a in d["bench"]["plusargs"]])
BENCH_PERIOD = $(call bench_json,d["clocks"][0]["period_ns"])
BENCH_FLAGS = --binary --timing -Wno-fatal -j $(BENCH_JOBS) --top-module ctp_tb $(addprefix -I,$(BENCH_INC))

# The clock-gate wrapper instantiates a kit cell, so the kit's sequential cell models join the build.
BENCH_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Run one entry of the run list by its test name and judge it by its last BENCH line
define BENCH_RUN
bench_run() { \
  local plusargs start finish; \
  plusargs=$$(python3 -c 'import json, sys; d = json.load(open("$(BENCH_DESIGN)")); print([a for a in d["bench"]["plusargs"] if a.split("test=")[1].split()[0] == sys.argv[1]][0])' "$$1"); \
  start=$$(date +%s%N); \
  $(BENCH_DIR)/ctp_tb $$plusargs +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$1.log 2>&1; \
  finish=$$(date +%s%N); \
  if [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $(BENCH_DIR)/$$1.log | tail -1)" = "BENCH PASS" ]; then \
    awk -v n="$$1" -v t="$$((finish - start))" 'BEGIN { printf "bench: %-14s pass %6.1f s\n", n, t / 1e9 }'; \
  else \
    awk -v n="$$1" -v t="$$((finish - start))" 'BEGIN { printf "bench: %-14s FAIL %6.1f s\n", n, t / 1e9 }'; \
    grep -E '^(ERROR|FIGURE)' $(BENCH_DIR)/$$1.log | head -5; \
    return 1; \
  fi; \
}
endef

.PHONY: bench bench-always
bench-always:

# Record the content of every input, so the bench rebuilds only when one of them changes
$(BENCH_DIR)/sources.sha256: bench-always
	@mkdir -p $(@D)
	@{ echo "$(VERILATOR) $(BENCH_FLAGS) $(BENCH_SOURCES)"; sha256sum $(BENCH_SOURCES) $(wildcard $(addsuffix /*.svh,$(BENCH_INC))); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(BENCH_DIR)/ctp_tb: $(BENCH_DIR)/sources.sha256
	@echo "bench: building with Verilator"
	@$(VERILATOR) $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj -o ../ctp_tb $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_DIR)/ctp_tb
	@$(BENCH_RUN); \
	passed=0; failed=0; \
	for name in $(BENCH_NAMES); do \
	  if bench_run $$name; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-%: $(BENCH_DIR)/ctp_tb
	@$(BENCH_RUN); bench_run $*

# Build the stale decode case as the sign-off's gate-level check builds a bench, and pass
# when the class's writes through the virtual interface leave heads stale and the copies
# of the interface's own process leave none
STALE_DIR ?= $(BENCH_DIR)/stale_decode
STALE_CASE ?= tests/cases/stale_decode.sv
STALE_FLAGS = --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
	--x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000

.PHONY: test-bench-drive
test-bench-drive:
	@rm -rf $(STALE_DIR) && mkdir -p $(STALE_DIR)
	@echo "test-bench-drive: building $(STALE_CASE) with Verilator"
	@$(VERILATOR) $(STALE_FLAGS) --Mdir $(STALE_DIR)/obj --top-module stale_decode_tb -o bench \
	  $(STALE_CASE) > $(STALE_DIR)/build.log 2>&1 || { tail -20 $(STALE_DIR)/build.log; exit 1; }
	@$(MAKE) -s -C $(STALE_DIR)/obj -f Vbench.mk -j $(BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  >> $(STALE_DIR)/build.log 2>&1 || { tail -20 $(STALE_DIR)/build.log; exit 1; }
	@echo "test-bench-drive: running at +period_ns=$(BENCH_PERIOD)"
	@$(STALE_DIR)/obj/bench +period_ns=$(BENCH_PERIOD) > $(STALE_DIR)/run.log 2>&1 || { tail -5 $(STALE_DIR)/run.log; exit 1; }
	@grep '^stale_decode:' $(STALE_DIR)/run.log
	@direct=$$(sed -n 's/^stale_decode: written through .*, \([0-9]*\) of .*/\1/p' $(STALE_DIR)/run.log); \
	  copy=$$(sed -n 's/^stale_decode: copied by .*, \([0-9]*\) of .*/\1/p' $(STALE_DIR)/run.log); \
	  if [ -z "$$direct" ] || [ -z "$$copy" ]; then echo "test-bench-drive: FAIL the case printed no counts"; exit 1; fi; \
	  if [ "$$copy" -ne 0 ]; then echo "test-bench-drive: FAIL $$copy heads stale with the interface's copies"; exit 1; fi; \
	  if [ "$$direct" -eq 0 ]; then echo "test-bench-drive: FAIL the virtual interface writes left no head stale, so the case no longer shows the fault"; exit 1; fi; \
	  echo "test-bench-drive: PASS $$direct heads stale with the virtual interface writes, none with the interface's copies"
