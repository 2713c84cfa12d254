# Testbench build and runs

BENCH_DIR ?= build/bench
BENCH_DESIGN ?= designs/cymbal_ctp.json
BENCH_JOBS ?= 4
VERILATOR ?= verilator

# Read a field of the design description
bench_json = $(shell python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print($(1))')

# sources, runs and clock period, as the sign-off bench check takes them, with the project's macro models
BENCH_SOURCES = $(call bench_json,*d["files"]) $(sort $(wildcard macros/*.sv)) $(BENCH_KIT_CELLS) $(call bench_json,*d["bench"]["files"])
BENCH_NAMES = $(call bench_json,*[a.split("test=")[1].split()[0] for a in d["bench"]["plusargs"]])
BENCH_PERIOD = $(call bench_json,d["clocks"][0]["period_ns"])
BENCH_FLAGS = --binary --timing -Wno-fatal -j $(BENCH_JOBS) --top-module ctp_tb -Itb -Imodel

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
	@{ echo "$(VERILATOR) $(BENCH_FLAGS) $(BENCH_SOURCES)"; sha256sum $(BENCH_SOURCES) tb/*.svh; } > $@.new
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
