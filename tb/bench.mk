# Testbench build and runs

BENCH_DIR ?= build/bench
BENCH_DESIGN ?= designs/cymbal_ctp.json
BENCH_JOBS ?= 4
VERILATOR ?= verilator

# Read a field of the design description
bench_json = $(shell python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print($(1))')

# Source folders, which the ECO targets point at patched copies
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

# First ECO: copies of the sources with the parser, model and bench patches applied in order
ECO1_SRC = $(BUILD)/eco1/src
ECO1_PATCHES = eco/eco1_parser.patch eco/eco1_model.patch eco/eco1_bench.patch
ECO1_BENCH = BENCH_RTL=$(ECO1_SRC)/rtl BENCH_MODEL=$(ECO1_SRC)/model BENCH_TB=$(ECO1_SRC)/tb BENCH_MACROS=$(ECO1_SRC)/macros

.PHONY: eco-sources bench-eco1 test-eco1-case
eco-sources:
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl model tb macros $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco-sources: applying $$patch to $(ECO1_SRC)"; \
	  patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; \
	done

# Run the whole bench, or one run of it, on the patched RTL with the patched model and bench
bench-eco1: eco-sources
	@$(MAKE) -s --no-print-directory bench BENCH_DIR=$(BUILD)/eco1/bench $(ECO1_BENCH)

bench-eco1-%: eco-sources
	@$(MAKE) -s --no-print-directory bench-$* BENCH_DIR=$(BUILD)/eco1/bench $(ECO1_BENCH)

# Run the patched model and bench on the release RTL. The run that holds the version case must fail, and only
# from the start of that case, with frames of another IP version forwarded unchanged. The controls are not judged
# here, because the release RTL's requests for the other versions carry L4 fields that the model does not expect,
# and the scoreboard then loses track of the lookups around them.
ECO1_CASE_RUN = layers
ECO1_CASE_DIR = $(BUILD)/eco1/bench_release
ECO1_CASE_START = layers: IPv4 versions 0, 5, 6 and 15

test-eco1-case: eco-sources
	@echo "test-eco1-case: patched model and bench on the release RTL, run $(ECO1_CASE_RUN)"
	@rm -f $(ECO1_CASE_DIR)/$(ECO1_CASE_RUN).log
	@if $(MAKE) -s --no-print-directory bench-$(ECO1_CASE_RUN) BENCH_DIR=$(ECO1_CASE_DIR) \
	    BENCH_MODEL=$(ECO1_SRC)/model BENCH_TB=$(ECO1_SRC)/tb; then \
	  echo "test-eco1-case: FAIL the run passed on the release RTL, so the case does not show the version rule"; exit 1; \
	fi
	@log=$(ECO1_CASE_DIR)/$(ECO1_CASE_RUN).log; \
	  test -s $(ECO1_CASE_DIR)/ctp_tb || { echo "test-eco1-case: FAIL the bench did not build"; exit 1; }; \
	  start=$$(grep -n '$(ECO1_CASE_START)' $$log | head -1 | cut -d: -f1); \
	  first=$$(grep -n '^ERROR' $$log | head -1 | cut -d: -f1); \
	  grep 'layers: port [0-7], 12 frames' $$log | sed 's/^/test-eco1-case: /'; \
	  leaked=$$(sed -n 's/.*layers: port [0-7], 12 frames.* \([0-9]*\) forwarded,.*/\1/p' $$log | awk '{ n += $$1 } END { print n + 0 }'); \
	  if [ -z "$$start" ] || [ -z "$$first" ]; then echo "test-eco1-case: FAIL the run failed outside the version case"; exit 1; fi; \
	  if [ "$$first" -lt "$$start" ]; then echo "test-eco1-case: FAIL the first error comes before the version case:"; sed -n "$${first}p" $$log; exit 1; fi; \
	  if [ "$$leaked" -eq 0 ]; then echo "test-eco1-case: FAIL no frame of another IP version was forwarded"; exit 1; fi; \
	  echo "test-eco1-case: PASS the $(ECO1_CASE_RUN) run fails on the release RTL from the version case on, with $$(grep -c '^ERROR' $$log) errors printed and $$leaked of 96 frames of another IP version forwarded without tx_error"
