# Clatskanie-TSB build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

# Thread budget of every tool
THREADS := 4
export THREADS

PYTHON := /usr/bin/python3
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

KIT := $(CURDIR)/build/kit/asap7
export KIT

# Cells kept out of synthesis and repair to ease congestion, as the kit's platform does
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7*

include tools/tools.mk

# Content hash of files and settings: a stage is redone when this changes, whatever the dates
stage_hash = $(firstword $(shell { sha256sum $(1) 2>&1; echo '$(2)'; } | sha256sum))

# Source files named in a design file
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Run-time kit
KIT_INPUTS := flow/kit/make_platform.tcl sim/fakeram7_64x28.sv
KIT_SOURCE := $(shell cd $(FLOW_HOME)/platforms/asap7 2>/dev/null && find . -type f -printf '%p %s\n' | sort | sha256sum)
KIT_HASH := $(call stage_hash,$(KIT_INPUTS),$(FLOW_HOME) $(KIT_SOURCE))
KIT_STAMP := build/kit/stamp.$(KIT_HASH)

$(KIT_STAMP):
	rm -f build/kit/stamp.*
	tclsh flow/kit/make_platform.tcl --out $(KIT)
	touch $@

# Bank synthesis, alone
BANK_SYNTH_DIR := build/tsb_bank/synth
BANK_NETLIST := $(BANK_SYNTH_DIR)/tsb_bank.v
BANK_SDC := constraints/tsb_bank.func.sdc
BANK_SYNTH_INPUTS := designs/tsb_bank.json $(call design_files,designs/tsb_bank.json) $(BANK_SDC) tools/synth.tcl tools/tools.mk
BANK_SYNTH_HASH := $(call stage_hash,$(BANK_SYNTH_INPUTS),$(KIT_HASH) $(DONT_USE_CELLS))
BANK_SYNTH_STAMP := $(BANK_SYNTH_DIR)/stamp.$(BANK_SYNTH_HASH)

$(BANK_SYNTH_STAMP): | $(KIT_STAMP)
	rm -rf $(BANK_SYNTH_DIR)
	mkdir -p $(BANK_SYNTH_DIR)
	$(SYNTH) -design designs/tsb_bank.json -kit $(KIT) -sdc $(BANK_SDC) -out $(BANK_SYNTH_DIR) -dont_use '$(DONT_USE_CELLS)' 2>&1 | tee $(BANK_SYNTH_DIR)/synth.log
	touch $@

# Top synthesis, with the hardened bank as a black box
TOP_SYNTH_DIR := build/tsb_top/synth
TOP_NETLIST := $(TOP_SYNTH_DIR)/tsb_top.v
TOP_SDC := constraints/tsb_top.func.sdc
TOP_SYNTH_INPUTS := design.json $(call design_files,design.json) $(TOP_SDC) tools/synth.tcl tools/tools.mk
TOP_SYNTH_HASH := $(call stage_hash,$(TOP_SYNTH_INPUTS),$(KIT_HASH) $(DONT_USE_CELLS))
TOP_SYNTH_STAMP := $(TOP_SYNTH_DIR)/stamp.$(TOP_SYNTH_HASH)

$(TOP_SYNTH_STAMP): | $(KIT_STAMP)
	rm -rf $(TOP_SYNTH_DIR)
	mkdir -p $(TOP_SYNTH_DIR)
	$(SYNTH) -design design.json -kit $(KIT) -sdc $(TOP_SDC) -out $(TOP_SYNTH_DIR) -dont_use '$(DONT_USE_CELLS)' -blackbox tsb_bank 2>&1 | tee $(TOP_SYNTH_DIR)/synth.log
	touch $@

# Floorplan, power grid and placement of each level, and the floorplan check
-include flow/flow.mk

# Placed databases for the early checks; each level falls back to its netlist until it is placed
BANK_PLACED_DEF ?= build/tsb_bank/place.def
TOP_PLACED_DEF ?= build/tsb_top/place.def
early_input = $(if $(wildcard $(1)),$(1),$(2))

# Netlists proved against the RTL: the last of each level's flow
BANK_LAST_NETLIST ?= build/tsb_bank/final.v
TOP_LAST_NETLIST ?= build/tsb_top/final.v

.PHONY: unit help kit synth-bank synth-top bench bench-entries32 bench-cases model rates early early-bank early-top equiv equiv-bank equiv-top checks signoff signoff-bank signoff-top function ci versions

help:
	@echo "targets: kit synth-bank synth-top place-bank place-top bench bench-entries32 bench-cases model rates early equiv checks function signoff ci versions handoff pin-orders"

kit: $(KIT_STAMP)

synth-bank: $(BANK_SYNTH_STAMP)
	@cat $(BANK_SYNTH_DIR)/summary.txt

synth-top: $(TOP_SYNTH_STAMP)
	@cat $(TOP_SYNTH_DIR)/summary.txt

# Bench in Verilator, every run that the design file lists
BENCH_DESIGN := design.json
BENCH_DIR := build/bench
BENCH_TOP := $(shell $(PYTHON) -c 'import json; print((json.load(open("$(BENCH_DESIGN)"))["bench"] or {}).get("top", ""))')
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join((json.load(open("$(BENCH_DESIGN)"))["bench"] or {}).get("files", [])))')
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print("\n".join(a.replace(" ", ",") for a in (json.load(open("$(BENCH_DESIGN)"))["bench"] or {}).get("plusargs", [])))')
BENCH_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["clocks"][0]["period_ns"])')
BENCH_MODELS := sim/fakeram7_64x28.sv sim/ICGx1_ASAP7_75t_L.sv sim/INVx1_ASAP7_75t_L.sv sim/AND2x2_ASAP7_75t_L.sv \
  sim/OR2x2_ASAP7_75t_L.sv

# Compile the model without optimization: at -O1 its largest file took over an hour, at -O0 under four minutes,
# and the runs still take under a minute together
bench:
	@test -n "$(BENCH_TOP)" || { echo "bench: design.json names no bench"; exit 1; }
	mkdir -p $(BENCH_DIR)
	verilator --cc --main --exe --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module $(BENCH_TOP) \
	  --x-initial unique --x-assign unique --output-groups $(THREADS) --output-split-cfuncs 1000 \
	  -Mdir $(BENCH_DIR)/obj --prefix Vbench -o bench $(BENCH_MODELS) $(call design_files,$(BENCH_DESIGN)) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build.log; exit 1; }
	$(MAKE) -s -C $(BENCH_DIR)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1 OBJCACHE= > $(BENCH_DIR)/compile.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/compile.log; exit 1; }
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$${run//[+=]/}.log; \
	  $(BENCH_DIR)/obj/bench +verilator+seed+1 $${run//,/ } +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "bench: $$run passed"; \
	  else \
	    echo "bench: $$run FAILED, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# Bench on a copy of the RTL with 32 entries per bank, the smallest size allowed
bench-entries32:
	tests/entries32/run.sh credit flush

# Bench checks against planted faults
bench-cases:
	tests/cases/conflict_stall/run.sh
	tests/cases/drain_lost_hold/run.sh
	tests/cases/entry_faults/run.sh

# Protocol models and bank slot rates
model: rates
	bash model/run_models.sh

rates:
	python3 model/slot_rates.py --compare full
	python3 model/slot_rates.py --entries 32 --compare backlog

# Constraints and taps at every level, on the placed DEF or else the netlist
early: early-bank early-top

early-bank: $(BANK_SYNTH_STAMP)
	signoff run signoff/tsb_bank.toml -j $(THREADS) --early $(call early_input,$(BANK_PLACED_DEF),$(BANK_NETLIST)) --out build/signoff/tsb_bank.early

early-top: $(TOP_SYNTH_STAMP)
	signoff run signoff/tsb_top.toml -j $(THREADS) --early $(call early_input,$(TOP_PLACED_DEF),$(TOP_NETLIST)) --out build/signoff/tsb_top.early

# Equivalence of each level's last netlist with its RTL
equiv: equiv-bank equiv-top

equiv-bank: $(BANK_SYNTH_STAMP)
	$(EQUIV) designs/tsb_bank.json $(KIT) $(BANK_LAST_NETLIST) $(BANK_SYNTH_DIR)/stages build/tsb_bank/equiv
	tests/cases/equiv_bad/run.sh $(BANK_LAST_NETLIST) $(BANK_SYNTH_DIR)/stages build/tsb_bank/equiv_bad

equiv-top: $(TOP_SYNTH_STAMP)
	$(EQUIV) design.json $(KIT) $(TOP_LAST_NETLIST) $(TOP_SYNTH_DIR)/stages build/tsb_top/equiv tsb_bank

# Withdrawn SRAM and floorplan targets
checks: $(KIT_STAMP) $(BANK_SYNTH_STAMP) $(TOP_SYNTH_STAMP)
	scripts/check_no_64x256.sh
	tests/cases/no_64x256/run.sh
	@test -n "$(FLOORPLAN_CHECK)" || { echo "checks: no floorplan check is defined"; exit 1; }
	$(FLOORPLAN_CHECK)

# Lock, design, bench, mutants and coverage of the top, coverage since the RTL freeze
function:
	signoff run signoff/tsb_top.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/tsb_top.function

# Unit tests of the bank and the row path in the four-state simulator, and of the return path
unit:
	SIMULATE=$(CURDIR)/tools/simulate.sh tests/bank/run.sh
	SIMULATE=$(CURDIR)/tools/simulate.sh tests/row_path/run.sh
	tests/top/run.sh

# Whole sign-off from the GDS of each level, bank first because the top reads its run, and
# then the project's own scripts; every step runs and the failures are counted
SIGNOFF_STEPS := gds signoff-bank signoff-top layout-check flat-timing check-targets scan-check reset-x equiv-bank equiv-top checks

# Give SIGNOFF_FLAGS=--record to write the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-bank: $(BANK)/final.gds $(BANK_VIEWS)
	signoff run signoff/tsb_bank.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top: $(BANK)/final.gds $(TOP)/final.gds
	signoff run signoff/tsb_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff:
	@$(call count_steps,signoff,$(SIGNOFF_STEPS))

# Run each step of a list in turn, counting passes and failures
define count_steps
passed=0; failed=0; \
for step in $(2); do \
  echo "$(1): $$step"; \
  start=$$SECONDS; \
  if $(MAKE) --no-print-directory $(3) $$step; then \
    passed=$$((passed + 1)); echo "$(1): $$step passed in $$((SECONDS - start)) s"; \
  else \
    failed=$$((failed + 1)); echo "$(1): $$step FAILED in $$((SECONDS - start)) s"; \
  fi; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

# Every CI step, counted. Layout runs at full size through detailed routing at every level.
# The function checks share no build file with the layout, so they run beside it. The layout
# takes 8 threads, as the signed-off top was built, since its routed repair runs 47 rounds.
CI_LAYOUT ?= final-bank final-top
CI_LAYOUT_THREADS := 8
CI_FUNCTION_STEPS := function unit bench-entries32 bench-cases
CI_LAYOUT_STEPS := kit synth-bank synth-top $(CI_LAYOUT) layout-check flat-timing early-bank early-top equiv-bank equiv-top checks scan-check reset-x
CI_LOG := build/ci

ci:
	@mkdir -p $(CI_LOG); rm -f $(CI_LOG)/function.log $(CI_LOG)/layout.log; \
	echo "ci: function checks beside the layout, logged in $(CI_LOG)/function.log"; \
	{ $(call count_steps,ci,$(CI_FUNCTION_STEPS)); } > $(CI_LOG)/function.log 2>&1 & \
	function_pid=$$!; \
	{ $(call count_steps,ci,$(CI_LAYOUT_STEPS),THREADS=$(CI_LAYOUT_THREADS)); } 2>&1 | tee $(CI_LOG)/layout.log; \
	wait $$function_pid; \
	echo "ci: function checks"; cat $(CI_LOG)/function.log; \
	total_passed=0; total_failed=0; \
	for log in $(CI_LOG)/function.log $(CI_LOG)/layout.log; do \
	  counts=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	  if [ -z "$$counts" ]; then echo "ci: $$log has no count"; total_failed=$$((total_failed + 1)); continue; fi; \
	  total_passed=$$((total_passed + $$(echo $$counts | cut -d' ' -f1))); \
	  total_failed=$$((total_failed + $$(echo $$counts | cut -d' ' -f3))); \
	done; \
	echo "$$total_passed passed, $$total_failed failed"; \
	test $$total_failed -eq 0

versions:
	@$(TOOL_VERSIONS)
