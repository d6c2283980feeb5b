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
  synth place check-floorplan ci ci-bench-top ci-early-port ci-early-top signoff signoff-port signoff-top \
  views views-port views-top

help:
	@echo "make lint            Verilator lint of both levels"
	@echo "make bench           testbench of both levels through signoff (lock, design, bench)"
	@echo "make mutants         testbench against mutants of the RTL"
	@echo "make test-model      tests of the Python reference model"
	@echo "make model           Murphi models of the protocol and the scan pipeline"
	@echo "make synth           synthesis of both levels"
	@echo "make place           both levels through placement"
	@echo "make early           signoff --early on the placed partition and the synthesized top"
	@echo "make signoff         every level from the RTL to GDS, then signoff and the own checks (hours)"
	@echo "make views           hand-off views of both levels in build/views"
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
	  grid grid-bad sync-scan sync-scan-bad

ci-bench-top:
	signoff run signoff/llr_top.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/llr_top.ci -j 6

ci-early-port:
	signoff run signoff/llr_port.toml --early $(PORT_BUILD)/gpl.odb --out $(SIGNOFF_OUT)/llr_port.early -j 2
ci-early-top:
	signoff run signoff/llr_top.toml --early $(TOP_BUILD)/synth.v --out $(SIGNOFF_OUT)/llr_top.early -j 2

# Sign off every level from the RTL to GDS
# Each level's whole signoff run comes first, then the own checks on its final netlist and database: flat
# timing and the clock tree in sta on signoff's netlist and parasitics, then scan shift, hold-buffer area
# and SLVT share. The hold-buffer check reads the flat timing's hold figures, so flat timing runs first, and
# every check runs even when one before it fails. The top's run needs the partition's, which its levels
# check reads.
SIGNOFF_JOBS ?= 8
signoff: signoff-port signoff-top
signoff-port: final-port gds-port abstract-port
	status=0; \
	  signoff run signoff/llr_port.toml --out $(SIGNOFF_OUT)/llr_port -j $(SIGNOFF_JOBS) || status=1; \
	  $(MAKE) -k flat-timing clock-tree FLAT_LEVEL=port || status=1; \
	  $(MAKE) -k scan-port hold-buffers-port slvt-port || status=1; \
	  exit $$status
signoff-top: final-top gds-top abstract-top
	status=0; \
	  signoff run signoff/llr_top.toml --out $(SIGNOFF_OUT)/llr_top -j $(SIGNOFF_JOBS) || status=1; \
	  $(MAKE) -k flat-timing clock-tree FLAT_LEVEL=top || status=1; \
	  $(MAKE) -k scan-top hold-buffers-top slvt-top xcheck-netlist || status=1; \
	  exit $$status

# Collect the hand-off views of each level
# GDS, LEF, Liberty at each corner (written without the SDC's drivers), netlist, SPEF and the SDC of each
# mode.
VIEWS := build/views
views: views-port views-top
views-port: gds-port abstract-port
	@mkdir -p $(VIEWS)/llr_port
	cp $(PORT_BUILD)/final.gds $(PORT_BUILD)/llr_port.lef $(PORT_BUILD)/llr_port_slow.lib $(PORT_BUILD)/llr_port_typical.lib \
	  $(PORT_BUILD)/llr_port_fast.lib $(PORT_BUILD)/final.v $(PORT_BUILD)/final.spef \
	  constraints/llr_port.func.sdc constraints/llr_port.shift.sdc $(VIEWS)/llr_port/
views-top: gds-top abstract-top
	@mkdir -p $(VIEWS)/llr_top
	cp $(TOP_BUILD)/final.gds $(TOP_BUILD)/llr_top.lef $(TOP_BUILD)/llr_top_slow.lib $(TOP_BUILD)/llr_top_typical.lib \
	  $(TOP_BUILD)/llr_top_fast.lib $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef \
	  constraints/llr_top.func.sdc constraints/llr_top.shift.sdc $(VIEWS)/llr_top/
