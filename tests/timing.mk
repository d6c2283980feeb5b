# Flat timing and clock tree checks

SIGNOFF_OUT ?= build/signoff
TIMING_BUILD ?= build/checks/timing
TIMING_CPUS ?= 12-14
TIMING_THREADS ?= 3
TIMING_SECONDS ?= 5400
TIMING_STA = TMPDIR=/tmp FLAT_THREADS=$(TIMING_THREADS) timeout $(TIMING_SECONDS) taskset -c $(TIMING_CPUS) \
  sta -no_init -no_splash -exit

.PHONY: flat-timing clock-tree flat-timing-slow flat-timing-fast clock-tree-slow clock-tree-fast \
  flat-timing-bad clock-tree-bad timing-bad sync-scan sync-scan-bad

# Inputs of each level
# The checks read signoff's layout and parasitics of each level. FLAT_LEVEL=port times the partition alone.
FLAT_LEVEL ?= top
FLAT_TOP_OUT ?= $(SIGNOFF_OUT)/llr_top
FLAT_PORT_OUT ?= $(SIGNOFF_OUT)/llr_port
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_PORT_NETLIST ?= $(FLAT_PORT_OUT)/layout/final.v
# signoff names its parasitics by the corner's process: SS for the slow corner, FF for the fast one.
flat_spef = $(if $(filter slow,$(1)),SS,FF).spef
flat_port_inputs = FLAT_CORNER=$(1) FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) FLAT_PORT_SPEF=$(FLAT_PORT_OUT)/parasitics/$(call flat_spef,$(1))
flat_top_inputs = $(call flat_port_inputs,$(1)) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/$(call flat_spef,$(1))
flat_inputs = $(if $(filter port,$(FLAT_LEVEL)),$(call flat_port_inputs,$(1)),$(call flat_top_inputs,$(1)))

# Run a check at one corner: target, script, corner
# The run must end in a verdict, so that a crash or a time-out fails the target. The corners can run side by
# side (make -j 2): each is one sta session, mostly on one core. The clock tree's table of offsets takes
# every corner whose run has ended. The figures of an earlier run are removed first, because the hold
# buffer check reads them.
define timing_corner
	@mkdir -p $(TIMING_BUILD)/$(FLAT_LEVEL)
	@rm -f $(TIMING_BUILD)/$(FLAT_LEVEL)/$(2)_$(3).figures
	@echo "$(1): $(FLAT_LEVEL) at $(3)"
	@set -o pipefail; $(call flat_inputs,$(3)) FLAT_OUT=$(TIMING_BUILD)/$(FLAT_LEVEL) $(TIMING_STA) flow/checks/$(2).tcl \
	  2>&1 | tee $(TIMING_BUILD)/$(FLAT_LEVEL)/$(2)_$(3).log; status=$$?; \
	  grep -qE "^(PASS|FAIL) $(2):" $(TIMING_BUILD)/$(FLAT_LEVEL)/$(2)_$(3).log || \
	    { echo "$(1): no verdict at $(3)"; exit 1; }; \
	  exit $$status
endef

TIMING_CORNERS := slow fast
flat-timing: $(addprefix flat-timing-,$(TIMING_CORNERS))
clock-tree: $(addprefix clock-tree-,$(TIMING_CORNERS))
$(addprefix flat-timing-,$(TIMING_CORNERS)): flat-timing-%:
	$(call timing_corner,$@,flat_timing,$*)
$(addprefix clock-tree-,$(TIMING_CORNERS)): clock-tree-%:
	$(call timing_corner,$@,clock_tree,$*)

# Run a check that must fail: target, script, log, variables
# The failure must come with a FAIL line, so that a crash or a time-out never passes.
define timing_expect_fail
	@mkdir -p $(dir $(3))
	@echo "$(1): $(2) must fail"
	@if $(4) $(TIMING_STA) flow/checks/$(2).tcl > $(3) 2>&1; then \
	  echo "$(1): $(2) passed"; exit 1; fi
	@grep -q "^FAIL $(2):" $(3) || { echo "$(1): $(2) gave no FAIL line (see $(3))"; exit 1; }
endef

# Show that a long wire and a missing SPEF fail flat timing
# The bad inputs are made from the partition's slow SPEF. The port st_wr_en is driven from its own register
# through a port buffer, and 800 times its capacitance and resistance make an unbuffered wire of about 1 mm.
TIMING_BAD := $(TIMING_BUILD)/bad
TIMING_BAD_SPEF ?= $(FLAT_PORT_OUT)/parasitics/SS.spef
TIMING_BAD_NET := st_wr_en
TIMING_BAD_INPUTS = FLAT_CORNER=slow FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST)
flat-timing-bad:
	@mkdir -p $(TIMING_BAD)
	@test -s $(TIMING_BAD_SPEF) || { echo "flat-timing-bad: $(TIMING_BAD_SPEF) is missing"; exit 1; }
	awk -v net='$(TIMING_BAD_NET)' -v scale=800 -f tests/cases/timing_long_wire.awk $(TIMING_BAD_SPEF) > $(TIMING_BAD)/long_wire.spef
	$(call timing_expect_fail,$@,flat_timing,$(TIMING_BAD)/long_wire.log,$(TIMING_BAD_INPUTS) \
	  FLAT_PORT_SPEF=$(TIMING_BAD)/long_wire.spef FLAT_OUT=$(TIMING_BAD)/long_wire)
	@grep "^FAIL flat_timing: setup slack" $(TIMING_BAD)/long_wire.log
	@grep -E "^llr_port out .* $(TIMING_BAD_NET)$$" $(TIMING_BAD)/long_wire/flat_timing_slow.txt || \
	  { echo "flat-timing-bad: the worst output is not $(TIMING_BAD_NET)"; exit 1; }
	$(call timing_expect_fail,$@,flat_timing,$(TIMING_BAD)/missing_spef.log,$(TIMING_BAD_INPUTS) \
	  FLAT_PORT_SPEF=$(TIMING_BAD)/missing.spef FLAT_OUT=$(TIMING_BAD)/missing_spef)
	@grep "^FAIL flat_timing: .*missing.spef does not exist" $(TIMING_BAD)/missing_spef.log
	@echo "flat-timing-bad: every bad input failed the check"

# Show that an SRAM clock pin off its schedule fails the clock tree check
clock-tree-bad:
	@mkdir -p $(TIMING_BAD)
	$(call timing_expect_fail,$@,clock_tree,$(TIMING_BAD)/late_sram.log,$(TIMING_BAD_INPUTS) \
	  FLAT_PORT_SPEF=$(TIMING_BAD_SPEF) FLAT_EXTRA=tests/cases/clock_late_index_ram.tcl FLAT_OUT=$(TIMING_BAD)/late_sram)
	@pin=$$(sed -n 's/^clock_late_index_ram: \(.*\) delayed by 60 ps$$/\1/p' $(TIMING_BAD)/late_sram.log); \
	  test -n "$$pin" || { echo "clock-tree-bad: the SRAM pin was not delayed"; exit 1; }; \
	  line=$$(grep -F "FAIL clock_tree: $$pin offset" $(TIMING_BAD)/late_sram.log) || \
	    { echo "clock-tree-bad: no offset failure at $$pin"; exit 1; }; \
	  echo "$$line"; \
	  echo "$$line" | awk '{ for (i = 1; i < NF; i++) if ($$(i + 1) == "ps" && $$(i + 2) == "off,") exit !($$i >= 40) ; exit 1 }' || \
	    { echo "clock-tree-bad: $$pin is not 40 ps or more late of its plan, so the good tree is already off its schedule"; exit 1; }
	$(call timing_expect_fail,$@,clock_tree,$(TIMING_BAD)/missing_netlist.log,FLAT_CORNER=slow \
	  FLAT_PORT_NETLIST=$(TIMING_BAD)/missing.v FLAT_PORT_SPEF=$(TIMING_BAD_SPEF) FLAT_OUT=$(TIMING_BAD)/missing_netlist)
	@grep "^FAIL clock_tree: .*missing.v does not exist" $(TIMING_BAD)/missing_netlist.log
	@echo "clock-tree-bad: every bad input failed the check"

timing-bad: flat-timing-bad clock-tree-bad

# Show that the crossing exceptions leave the scan input of a synchronizer first stage timed
# A netlist of six scan flops in tests/cases puts a first stage on a core_clk chain behind a pointer from
# pcs_clk, and each mode's partition SDC is read on it. The bad input is the same SDC with the exceptions
# taken to the whole first stage.
SYNC_SCAN := $(TIMING_BUILD)/sync_scan
SYNC_SCAN_STA = TMPDIR=/tmp timeout 300 sta -no_init -no_splash -exit
SYNC_SCAN_MODES := func shift
sync-scan:
	@mkdir -p $(SYNC_SCAN)
	@for mode in $(SYNC_SCAN_MODES); do \
	  echo "sync-scan: the $$mode SDC"; \
	  SYNC_MODE=$$mode SYNC_SDC=constraints/llr_port.$$mode.sdc $(SYNC_SCAN_STA) tests/cases/sync_scan.tcl \
	    > $(SYNC_SCAN)/$$mode.log 2>&1; status=$$?; \
	  grep -E "^(sync_scan:|PASS|FAIL)" $(SYNC_SCAN)/$$mode.log; \
	  test $$status -eq 0 && grep -q "^PASS sync_scan: $$mode," $(SYNC_SCAN)/$$mode.log || exit 1; \
	done

sync-scan-bad:
	@mkdir -p $(SYNC_SCAN)/bad
	@for mode in $(SYNC_SCAN_MODES); do \
	  echo "sync-scan-bad: the $$mode SDC with exceptions on the whole first stage must fail"; \
	  sed -f tests/cases/sync_scan_cells.sed constraints/llr_port.$$mode.sdc > $(SYNC_SCAN)/bad/llr_port.$$mode.sdc; \
	  if cmp -s constraints/llr_port.$$mode.sdc $(SYNC_SCAN)/bad/llr_port.$$mode.sdc; then \
	    echo "sync-scan-bad: the patch no longer changes the $$mode SDC"; exit 1; fi; \
	  if SYNC_MODE=$$mode SYNC_SDC=$(SYNC_SCAN)/bad/llr_port.$$mode.sdc $(SYNC_SCAN_STA) tests/cases/sync_scan.tcl \
	      > $(SYNC_SCAN)/bad/$$mode.log 2>&1; then \
	    echo "sync-scan-bad: the check passed the bad $$mode SDC"; exit 1; fi; \
	  grep "^FAIL sync_scan: $$mode: no hold check on" $(SYNC_SCAN)/bad/$$mode.log || \
	    { echo "sync-scan-bad: no missing hold check in the $$mode mode"; exit 1; }; \
	done
	@echo "sync-scan-bad: the check failed on both modes' bad SDC, as it must"
