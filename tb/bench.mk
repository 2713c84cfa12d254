# Testbench build and runs

BENCH_DIR ?= build/bench
BENCH_DESIGN ?= designs/cymbal_ctp.json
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

# Release 1.2.1: the bench on the patched copy of the sources that eco2-sources makes
ECO2_SRC = $(ECO2)/src
ECO2_BENCH = BENCH_RTL=$(ECO2_SRC)/rtl BENCH_MODEL=$(ECO2_SRC)/model BENCH_TB=$(ECO2_SRC)/tb BENCH_MACROS=$(ECO2_SRC)/macros

.PHONY: bench-eco2 test-eco2-case

# Run the whole bench, or one run of it, on the patched RTL with the patched model and bench
bench-eco2: eco2-sources
	@$(MAKE) -s --no-print-directory bench BENCH_DIR=$(ECO2)/bench $(ECO2_BENCH)

bench-eco2-%: eco2-sources
	@$(MAKE) -s --no-print-directory bench-$* BENCH_DIR=$(ECO2)/bench $(ECO2_BENCH)

# Run the patched model and bench on the release 1.2 RTL. The run must fail, first in the total length case, with
# short total lengths forwarded without tx_error and every control forwarded. Every frame of the case must be built
# as designed, passing release 1.2's checks, so that no frame that the release drops anyway can fail the run. Each
# frame forwarded fails twice, in the scoreboard and in the case, and no other check may fail.
ECO2_CASE_RUN = layers
ECO2_CASE_RTL ?= rtl
ECO2_CASE_DIR = $(ECO2)/bench_release
ECO2_CASE_START = layers: IPv4 total lengths below IHL x 4
ECO2_CASE_SUMMARY = layers: port [0-7], 42 frames with a total length below IHL x 4
ECO2_CASE_BUILT = layers: total lengths, pass [01], \([0-9]*\) of \([0-9]*\) frames built as designed

test-eco2-case: eco2-sources
	@echo "test-eco2-case: patched model and bench on the RTL in $(ECO2_CASE_RTL), run $(ECO2_CASE_RUN)"
	@rm -f $(ECO2_CASE_DIR)/$(ECO2_CASE_RUN).log
	@if $(MAKE) -s --no-print-directory bench-$(ECO2_CASE_RUN) BENCH_DIR=$(ECO2_CASE_DIR) BENCH_RTL=$(ECO2_CASE_RTL) \
	    BENCH_MODEL=$(ECO2_SRC)/model BENCH_TB=$(ECO2_SRC)/tb; then \
	  echo "test-eco2-case: FAIL the run passed on $(ECO2_CASE_RTL), so the case does not show the total length rule"; exit 1; \
	fi
	@log=$(ECO2_CASE_DIR)/$(ECO2_CASE_RUN).log; \
	  if [ ! -s $(ECO2_CASE_DIR)/ctp_tb ] || ! grep -q '^ctp_tb: test $(ECO2_CASE_RUN),' $$log 2> /dev/null; then \
	    echo "test-eco2-case: FAIL the bench did not build or did not run"; exit 1; fi; \
	  start=$$(awk -v text='$(ECO2_CASE_START)' 'index($$0, text) { print NR; exit }' $$log); \
	  first=$$(awk '/^ERROR/ { print NR; exit }' $$log); \
	  grep '$(ECO2_CASE_SUMMARY)' $$log | sed 's/^/test-eco2-case: /' || true; \
	  ports=$$(grep -c '$(ECO2_CASE_SUMMARY)' $$log || true); \
	  passes=$$(sed -n 's/.*$(ECO2_CASE_BUILT)$$/\1 \2/p' $$log | awk '$$1 == $$2 { n++ } END { print n + 0 }'); \
	  failed=$$(sed -n 's/^\([0-9]*\) checks failed.*/\1/p' $$log); \
	  forwarded=$$(sed -n 's/.* \([0-9]*\) forwarded without tx_error.*/\1/p' $$log | awk '{ n += $$1 } END { print n + 0 }'); \
	  fifteen=$$(sed -n 's/.*, \([0-9]*\) with IHL 15).*/\1/p' $$log | awk '{ n += $$1 } END { print n + 0 }'); \
	  controls=$$(sed -n 's/.* \([0-9]*\) of \([0-9]*\) controls forwarded$$/\1 \2/p' $$log | awk '$$1 != $$2 { n++ } END { print n + 0 }'); \
	  if [ -z "$$start" ]; then echo "test-eco2-case: FAIL the run failed before the total length case began"; exit 1; fi; \
	  if [ -z "$$first" ]; then echo "test-eco2-case: FAIL the run failed without an ERROR line"; exit 1; fi; \
	  if [ "$$first" -lt "$$start" ]; then echo "test-eco2-case: FAIL the first error comes before the total length case:"; sed -n "$${first}p" $$log; exit 1; fi; \
	  if [ "$$passes" -ne 2 ]; then echo "test-eco2-case: FAIL frames of the case were not built as designed:"; sed -n 's/.*\(layers: total lengths, pass\)/\1/p' $$log; exit 1; fi; \
	  if [ "$$ports" -ne 8 ]; then echo "test-eco2-case: FAIL the case summed up $$ports of 8 ports"; exit 1; fi; \
	  if [ "$$controls" -ne 0 ]; then echo "test-eco2-case: FAIL controls were not forwarded on $$controls ports, so they and not the rule fail the run"; exit 1; fi; \
	  if [ "$$forwarded" -eq 0 ]; then echo "test-eco2-case: FAIL no frame with a short total length was forwarded"; exit 1; fi; \
	  if [ "$${failed:-0}" -ne $$((2 * forwarded)) ]; then echo "test-eco2-case: FAIL $${failed:-no} errors, of which the $$forwarded frames forwarded account for $$((2 * forwarded))"; exit 1; fi; \
	  echo "test-eco2-case: PASS the $(ECO2_CASE_RUN) run fails on $(ECO2_CASE_RTL) from the total length case on, with $$failed errors from $$forwarded of 336 frames with a short total length forwarded without tx_error ($$fifteen with IHL 15)"
