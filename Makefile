# Cymbal-CTP build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD := build
LEVELS := ctp_port cymbal_ctp
CI_THREADS ?= 8

.PHONY: all ci ci-signoff ci-flow ci-equiv ci-early ci-scripts clean
all: views

include tools/tools.mk
include scripts/checks.mk
include cells/cells.mk
include flow/flow.mk
include tb/bench.mk
-include formal/model.mk
include formal/mutants.mk
include flow/spare_trial.mk
include tests/cases/arbiter.mk
include tests/cases/final_flag.mk

# Function checks of both levels at the 1.172 GHz grade, which the layout is built for: lock,
# design description, bench, coverage and mutants
ci-signoff:
	signoff run signoff/cymbal_ctp_fast.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_cymbal_ctp
	signoff run signoff/ctp_port_fast.toml --only lock,design,coverage --out $(BUILD)/signoff/ci_ctp_port

# Partition through placement and its timing views, and the floorplan and flow checks
ci-flow:
	$(MAKE) TOOL_THREADS=$(CI_THREADS) gpl-ctp_port check-floorplan-ctp_port check-floorplan-faults check-flow-faults
	$(MAKE) TOOL_THREADS=$(CI_THREADS) PORT_ABSTRACT_STAGE=4_place place-ctp_port abstract-ctp_port

# Prove the partition's last layout netlist equal to the RTL
ci-equiv: ci-flow
	$(MAKE) TOOL_THREADS=$(CI_THREADS) equiv-flow FLOW_LEVEL=ctp_port FLOW_NETLIST=$(BUILD)/ctp_port/flow/4_place.v

# Constraints and taps of each level before routing, the top with the placed partition's views
ci-early: ci-flow synth-cymbal_ctp
	signoff run signoff/ctp_port_fast.toml --early $(BUILD)/ctp_port/flow/4_place.def --out $(BUILD)/signoff/early_ctp_port
	signoff run signoff/cymbal_ctp_fast.toml --early $(BUILD)/cymbal_ctp/synth/cymbal_ctp.v --out $(BUILD)/signoff/early_cymbal_ctp

# The project's own scripts, on good and bad inputs and on every netlist built
ci-scripts: ci-flow synth-cymbal_ctp
	$(MAKE) test-scripts check-cell-list test-arbiter test-final-flag
	$(MAKE) check-cells
	$(MAKE) test-checks check-scan-ctp_port check-reset-ctp_port check-reset-cymbal_ctp

ci: ci-signoff ci-flow ci-equiv ci-early ci-scripts
	@echo "ci: every step passed"

clean:
	rm -rf $(BUILD)/*
