# Scan shift simulation of both levels

SCAN_BUILD ?= build/scan
SCAN_CPUS ?= 12-13
SCAN_PORT_NETLIST ?= build/llr_port/final.v
SCAN_TOP_NETLIST ?= build/llr_top/final.v
SCAN_PORT_REPORT ?= build/llr_port/scan_chains.txt
SCAN_TOP_REPORT ?= build/llr_top/scan_chains.txt
SCAN_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS = $(wildcard $(SCAN_KIT)/asap7sc7p5t_*.v) $(SCAN_KIT)/empty.v $(wildcard sim/macros/*.sv)
SCAN_RUN = taskset -c $(SCAN_CPUS) tests/scan/scan.sh

.PHONY: scan-port scan-top scan-bad scan-netlist

# Shift every chain of a level
scan-port:
	$(SCAN_RUN) --report llr_port=$(SCAN_PORT_REPORT) $(SCAN_BUILD)/port llr_port $(SCAN_PORT_NETLIST)
scan-top:
	$(SCAN_RUN) --report llr_top=$(SCAN_TOP_REPORT) --report llr_port=$(SCAN_PORT_REPORT) \
	  $(SCAN_BUILD)/top llr_top $(SCAN_TOP_NETLIST) $(SCAN_PORT_NETLIST)

# Write the netlist of a database, without physical-only cells
SCAN_DB ?= build/llr_port/final.odb
SCAN_NETLIST ?= $(SCAN_BUILD)/netlist/$(basename $(notdir $(SCAN_DB))).v
scan-netlist:
	@mkdir -p $(dir $(SCAN_NETLIST))
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_NETLIST) TMPDIR=/tmp TERM=xterm taskset -c $(SCAN_CPUS) \
	  openroad -no_init -no_splash -exit -threads 2 tests/scan/scan_netlist.tcl

# Show that the check fails on a broken partition
# A flop that skips its predecessor leaves a fork, which the tracer must stop at. A report one flop
# longer than the netlist must fail the comparison. A flop whose scan enable is tied low keeps the
# trace intact, so the simulation itself must see the wrong bits on that chain alone.
SCAN_BAD := $(SCAN_BUILD)/bad
SCAN_BAD_CHAIN := 2
SCAN_BAD_FLOP := 100
SCAN_BAD_BREAK = taskset -c $(SCAN_CPUS) python3 tests/cases/scan_break.py --top llr_port --chain $(SCAN_BAD_CHAIN) \
  --position $(SCAN_BAD_FLOP) --models $(SCAN_MODELS)
scan-bad:
	@mkdir -p $(SCAN_BAD)
	$(SCAN_BAD_BREAK) --mode skip --netlist $(SCAN_PORT_NETLIST) --broken $(SCAN_BAD)/skip.v
	@if $(SCAN_RUN) --report llr_port=$(SCAN_PORT_REPORT) $(SCAN_BAD)/skip llr_port $(SCAN_BAD)/skip.v \
	    > $(SCAN_BAD)/skip.log 2>&1; then \
	  echo "scan-bad: the check passed a chain that skips a flop"; exit 1; fi
	@grep "^scan_trace: FAIL (llr_port: chain $(SCAN_BAD_CHAIN) forks after [0-9]* flops" $(SCAN_BAD)/skip.log || \
	  { echo "scan-bad: the skipped flop did not stop the trace at chain $(SCAN_BAD_CHAIN)"; exit 1; }
	awk '$$1 == "$(SCAN_BAD_CHAIN)" { $$3 += 1 } { print }' $(SCAN_PORT_REPORT) > $(SCAN_BAD)/long_report.txt
	@if $(SCAN_RUN) --report llr_port=$(SCAN_BAD)/long_report.txt $(SCAN_BAD)/report llr_port $(SCAN_PORT_NETLIST) \
	    > $(SCAN_BAD)/report.log 2>&1; then \
	  echo "scan-bad: the check passed a report that disagrees with the netlist"; exit 1; fi
	@grep "^scan_trace: FAIL (llr_port chain $(SCAN_BAD_CHAIN): the netlist has" $(SCAN_BAD)/report.log || \
	  { echo "scan-bad: the long report did not fail the comparison"; exit 1; }
	$(SCAN_BAD_BREAK) --mode scan_enable --netlist $(SCAN_PORT_NETLIST) --broken $(SCAN_BAD)/scan_enable.v
	@if $(SCAN_RUN) --report llr_port=$(SCAN_PORT_REPORT) $(SCAN_BAD)/scan_enable llr_port $(SCAN_BAD)/scan_enable.v \
	    > $(SCAN_BAD)/scan_enable.log 2>&1; then \
	  cat $(SCAN_BAD)/scan_enable.log; echo "scan-bad: the check passed a flop with its scan enable tied low"; exit 1; fi
	@grep -E "^scan: (chain|FAIL|PASS)" $(SCAN_BAD)/scan_enable.log | grep -v " gave " || true
	@grep -q "^scan: chain $(SCAN_BAD_CHAIN) on core_clk, .* bits wrong" $(SCAN_BAD)/scan_enable.log && \
	  grep -q "^scan: FAIL, 1 of [0-9]* chains wrong" $(SCAN_BAD)/scan_enable.log || \
	  { echo "scan-bad: the simulation did not fail on chain $(SCAN_BAD_CHAIN) alone"; exit 1; }
	@echo "scan-bad: every broken input failed the check, as it must"
