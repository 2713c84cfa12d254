# Survivors of the partition's mutants

SURVIVOR_DIR := $(BUILD)/survivors
SURVIVOR_UNITS := holdbuf egress
SURVIVOR_SOURCES := rtl/ctp_pkg.sv rtl/ctp_clock_gate.sv formal/clock_gate_model.sv macros/fakeregfile_128x64.sv \
	rtl/ctp_sram_128x64.sv rtl/ctp_holdbuf.sv rtl/ctp_egress.sv
SURVIVOR_MUTANTS := ctp_sram_128x64 ctp_holdbuf ctp_egress

.PHONY: survivors

# Prove each survivor unobservable at the unit's outputs that reach the ports, and require each control run,
# which compares where the mutant does differ, to fail
survivors:
	@rm -rf $(SURVIVOR_DIR) && mkdir -p $(SURVIVOR_DIR)/src $(SURVIVOR_DIR)/mutant
	@cp $(SURVIVOR_SOURCES) formal/mutant_*.sv formal/mutants.sby $(SURVIVOR_DIR)/src/
	@cp -r rtl $(SURVIVOR_DIR)/mutant/
	@for patch in formal/mutant_*.patch; do \
	  echo "survivors: applying $$patch"; \
	  patch -s -p1 -d $(SURVIVOR_DIR)/mutant < $$patch || exit 1; \
	done
	@for unit in $(SURVIVOR_MUTANTS); do cp $(SURVIVOR_DIR)/mutant/rtl/$$unit.sv $(SURVIVOR_DIR)/src/$${unit}_mutant.sv; done
	@ls $(SURVIVOR_DIR)/src/*.sv | xargs -n 1 basename > $(SURVIVOR_DIR)/src/sources.f
	@echo "survivors: running $(words $(SURVIVOR_UNITS)) proofs and their controls, log in $(SURVIVOR_DIR)/sby.log"
	@cd $(SURVIVOR_DIR)/src && sby -f -j 4 --prefix ../run mutants.sby > ../sby.log 2>&1 || true
	@failed=0; \
	  for unit in $(SURVIVOR_UNITS); do \
	    proof=$$(cut -d' ' -f1 $(SURVIVOR_DIR)/run_$$unit/status 2>/dev/null || true); \
	    control=$$(cut -d' ' -f1 $(SURVIVOR_DIR)/run_$${unit}_control/status 2>/dev/null || true); \
	    time=$$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\))/\1/p' $(SURVIVOR_DIR)/run_$$unit/logfile.txt 2>/dev/null || true); \
	    echo "survivors: $$unit proof $${proof:-not run} in $${time:-?} s, control $${control:-not run}"; \
	    if [ "$$proof" != PASS ] || [ "$$control" != FAIL ]; then failed=1; fi; \
	  done; \
	  if [ $$failed -ne 0 ]; then echo "survivors: FAIL"; exit 1; fi; \
	  echo "survivors: PASS every proof holds and every control fails"
