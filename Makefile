# Huemul-LLR build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

include flow/port.mk
include flow/top.mk
include flow/gds.mk
include model/model.mk
include tests/checks.mk
include tests/scan.mk
include tests/timing.mk

TOP_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIGNOFF_OUT := build/signoff

.PHONY: help lint bench bench-top bench-port mutants test-model early early-port early-top \
  synth place check-floorplan ci ci-bench-top ci-early-port ci-early-top

help:
	@echo "make lint            Verilator lint of both levels"
	@echo "make bench           testbench of both levels through signoff (lock, design, bench)"
	@echo "make mutants         testbench against mutants of the RTL"
	@echo "make test-model      tests of the Python reference model"
	@echo "make model           Murphi models of the protocol and the scan pipeline"
	@echo "make synth           synthesis of both levels"
	@echo "make place           both levels through placement"
	@echo "make early           signoff --early on the placed partition and the synthesized top"
	@echo "make ci              what continuous integration runs"

# Lint the whole RTL
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD --top-module llr_top $(TOP_FILES) $(KIT_CELLS) sim/macros/*.sv \
	  2>&1 | tee build/lint.log | grep -v asap7sc7p5t | grep -E "^%(Error|Warning)" || true
	@! grep -q "^%Error" build/lint.log

# Run the testbench on the RTL of each level
bench: bench-top bench-port
bench-top:
	signoff run signoff/llr_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/llr_top.bench -j 4
bench-port:
	signoff run signoff/llr_port.toml --only lock,design,bench --out $(SIGNOFF_OUT)/llr_port.bench -j 4

# Catch mutants of the RTL
mutants:
	signoff run signoff/llr_top.toml --only mutants --out $(SIGNOFF_OUT)/llr_top.mutants -j 8

# Test the reference model
test-model:
	python3 -m pytest -q tests/model

# Synthesize and place both levels
synth: synth-port synth-top
place: place-port place-top

# Judge constraints and taps before routing
early: early-port early-top
early-port: $(PORT_BUILD)/place.odb
	signoff run signoff/llr_port.toml --early $< --out $(SIGNOFF_OUT)/llr_port.early -j 4
early-top: $(TOP_BUILD)/synth.v
	signoff run signoff/llr_top.toml --early $< --out $(SIGNOFF_OUT)/llr_top.early -j 4

check-floorplan: check-floorplan-port check-floorplan-bad

# Continuous integration
# The independent parts run side by side: each signoff run and the partition flow keep to their own
# cores, which fits the 15-core machine.
ci:
	mkdir -p build
	$(MAKE) lint
	$(MAKE) -j 4 --output-sync=target ci-bench-top bench-port ci-port synth-top
	$(MAKE) -j 5 --output-sync=target check-floorplan-ci check-floorplan-bad ci-early-port ci-early-top xcheck test-model \
	  grid grid-bad

ci-bench-top:
	signoff run signoff/llr_top.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/llr_top.ci -j 6

ci-early-port:
	signoff run signoff/llr_port.toml --early $(PORT_BUILD)/gpl.odb --out $(SIGNOFF_OUT)/llr_port.early -j 2
ci-early-top:
	signoff run signoff/llr_top.toml --early $(TOP_BUILD)/synth.v --out $(SIGNOFF_OUT)/llr_top.early -j 2
