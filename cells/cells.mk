# Cell list and cell checks

PYTHON ?= python3
CELL_LIST := cells/approved_cells.txt
DONT_USE_LIST := cells/dont_use.txt
BUILD ?= build
CHECK_CELLS_NETLISTS ?= $(wildcard $(BUILD)/ctp_port/synth/ctp_port.v $(BUILD)/cymbal_ctp/synth/cymbal_ctp.v \
	$(BUILD)/ctp_port/flow/[1-9]_*.def $(BUILD)/cymbal_ctp/flow/[1-9]_*.def)

.PHONY: cell-list check-cell-list check-cells test-scripts

# Rebuild the list from the installed kit
cell-list:
	$(PYTHON) scripts/cell_list.py --out $(CELL_LIST) --dont-use $(DONT_USE_LIST)

# Confirm that the committed list is what the script builds today
check-cell-list:
	@scratch=$$(mktemp -d) && \
	$(PYTHON) scripts/cell_list.py --out $$scratch/approved_cells.txt --dont-use $$scratch/dont_use.txt && \
	diff -u $(CELL_LIST) $$scratch/approved_cells.txt && diff -u $(DONT_USE_LIST) $$scratch/dont_use.txt && \
	echo "check-cell-list: PASS committed list matches the kit" ; \
	status=$$? ; rm -rf $$scratch ; exit $$status

# Check every netlist that the build has written so far
check-cells:
	@test -n "$(CHECK_CELLS_NETLISTS)" || { echo "check-cells: FAIL no netlist built yet"; exit 1; }
	$(PYTHON) scripts/check_cells.py --list $(CELL_LIST) $(CHECK_CELLS_NETLISTS)

# Run both scripts on inputs that must pass and inputs that must fail
CELL_CASES_PASS := tests/cases/check_cells_good.v
CELL_CASES_FAIL := \
	tests/cases/check_cells_fractional.v:NAND2xp5_ASAP7_75t_R \
	tests/cases/check_cells_slvt.v:SLVT.share \
	tests/cases/check_cells_complex.def:AO333x1_ASAP7_75t_L \
	tests/cases/check_cells_truncated.v:unreadable

test-scripts:
	@set -e ; passed=0 ; failed=0 ; scratch=$$(mktemp -d) ; \
	for case in $(CELL_CASES_PASS) ; do \
	  echo "test-scripts: $$case must pass" ; \
	  if $(PYTHON) scripts/check_cells.py --list $(CELL_LIST) $$case > $$scratch/log 2>&1 ; \
	  then passed=$$((passed + 1)) ; else cat $$scratch/log ; failed=$$((failed + 1)) ; fi ; \
	done ; \
	for entry in $(CELL_CASES_FAIL) ; do \
	  case=$${entry%%:*} ; expect=$${entry#*:} ; \
	  echo "test-scripts: $$case must fail on $$expect" ; \
	  if $(PYTHON) scripts/check_cells.py --list $(CELL_LIST) $$case > $$scratch/log 2>&1 ; then status=0 ; else status=$$? ; fi ; \
	  if [ $$status -eq 1 ] && grep -q "FAIL.*$$expect" $$scratch/log ; \
	  then passed=$$((passed + 1)) ; else cat $$scratch/log ; failed=$$((failed + 1)) ; fi ; \
	done ; \
	echo "test-scripts: tests/cases/cell_list_truncated_SS_nldm.lib must fail as cut off" ; \
	if $(PYTHON) scripts/cell_list.py --liberty tests/cases/cell_list_truncated_SS_nldm.lib \
	    --out $$scratch/list.txt --dont-use $$scratch/dont_use.txt > $$scratch/log 2>&1 ; then status=0 ; else status=$$? ; fi ; \
	if [ $$status -eq 1 ] && grep -q "FAIL.*cut off" $$scratch/log && [ ! -e $$scratch/list.txt ] ; \
	then passed=$$((passed + 1)) ; else cat $$scratch/log ; failed=$$((failed + 1)) ; fi ; \
	echo "test-scripts: missing cell list must fail" ; \
	if $(PYTHON) scripts/check_cells.py --list $$scratch/none.txt $(CELL_CASES_PASS) > $$scratch/log 2>&1 ; then status=0 ; else status=$$? ; fi ; \
	if [ $$status -eq 1 ] && grep -q "FAIL cannot read" $$scratch/log ; \
	then passed=$$((passed + 1)) ; else cat $$scratch/log ; failed=$$((failed + 1)) ; fi ; \
	rm -rf $$scratch ; \
	echo "$$passed passed, $$failed failed" ; \
	test $$failed -eq 0
