# Own checks: four-state reset, SLVT share and hold buffers

CHECKS_BUILD ?= build/checks
CHECK_SECONDS ?= 900
CHECK_OPENROAD = TMPDIR=/tmp TERM=xterm timeout $(CHECK_SECONDS) openroad -no_init -no_splash -exit -threads 4

.PHONY: xcheck xcheck-netlist xcheck-bad slvt-port slvt-top hold-buffers-port hold-buffers-top \
  checks-bad-db slvt-bad hold-buffers-bad checks-bad

# Four-state reset check on the RTL and on the netlists
XCHECK_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
XCHECK_NETLIST ?= build/llr_port/synth.v build/llr_top/synth.v
xcheck:
	tests/xcheck/xcheck.sh rtl $(CHECKS_BUILD)/xcheck/rtl $(XCHECK_RTL)
xcheck-netlist:
	tests/xcheck/xcheck.sh netlist $(CHECKS_BUILD)/xcheck/netlist $(XCHECK_NETLIST)

# Show that a lost reset fails the four-state check
XCHECK_BAD := $(CHECKS_BUILD)/xcheck/bad
XCHECK_BAD_SOURCE := rtl/llr_sw_rx_fifo.sv
XCHECK_BAD_COPY := $(XCHECK_BAD)/rtl/$(notdir $(XCHECK_BAD_SOURCE))
xcheck-bad:
	@mkdir -p $(dir $(XCHECK_BAD_COPY))
	sed -f tests/cases/xcheck_sw_rx_reset.sed $(XCHECK_BAD_SOURCE) > $(XCHECK_BAD_COPY)
	@if cmp -s $(XCHECK_BAD_SOURCE) $(XCHECK_BAD_COPY); then \
	  echo "xcheck-bad: the patch no longer changes $(XCHECK_BAD_SOURCE)"; exit 1; fi
	@if set -o pipefail; tests/xcheck/xcheck.sh rtl $(XCHECK_BAD)/run \
	    $(patsubst $(XCHECK_BAD_SOURCE),$(XCHECK_BAD_COPY),$(XCHECK_RTL)) | tee $(XCHECK_BAD)/run.log; then \
	  echo "xcheck-bad: the check passed a lost reset"; exit 1; fi
	@grep -q "^xcheck: sw_rx_tvalid of port [0-3] unknown in" $(XCHECK_BAD)/run.log || \
	  { echo "xcheck-bad: the lost reset did not show on sw_rx_tvalid"; exit 1; }
	@echo "xcheck-bad: the check failed on the lost reset, as it must"

# SLVT share and hold buffer area of each level
# The databases are the final ones. Before the clock tree the hold check fails, because it cannot judge a
# level that has had no hold repair. It also fails as not judged while the level's flat timing finds hold
# open at either corner, because closing hold adds buffers, so run flat timing first.
SLVT_LIMIT_PCT ?= 28
HOLD_PORT_LIMIT_PCT ?= 8
HOLD_TOP_LIMIT_PCT ?= 10
SLVT_PORT_DB ?= build/llr_port/final.odb
SLVT_TOP_DB ?= build/llr_top/final.odb
HOLD_PORT_DB ?= build/llr_port/final.odb
HOLD_TOP_DB ?= build/llr_top/final.odb
HOLD_PORT_FIGURES ?= $(TIMING_BUILD)/port/flat_timing_slow.figures $(TIMING_BUILD)/port/flat_timing_fast.figures
HOLD_TOP_FIGURES ?= $(TIMING_BUILD)/top/flat_timing_slow.figures $(TIMING_BUILD)/top/flat_timing_fast.figures
slvt-port:
	CHECK_DB=$(SLVT_PORT_DB) CHECK_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(CHECK_OPENROAD) flow/checks/slvt_share.tcl
slvt-top:
	CHECK_DB=$(SLVT_TOP_DB) CHECK_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(CHECK_OPENROAD) flow/checks/slvt_share.tcl
hold-buffers-port:
	CHECK_DB=$(HOLD_PORT_DB) CHECK_LIMIT_PCT=$(HOLD_PORT_LIMIT_PCT) CHECK_HOLD_FIGURES="$(HOLD_PORT_FIGURES)" \
	  $(CHECK_OPENROAD) flow/checks/hold_buffers.tcl
hold-buffers-top:
	CHECK_DB=$(HOLD_TOP_DB) CHECK_LIMIT_PCT=$(HOLD_TOP_LIMIT_PCT) CHECK_HOLD_FIGURES="$(HOLD_TOP_FIGURES)" \
	  $(CHECK_OPENROAD) flow/checks/hold_buffers.tcl

# Write the bad databases from a copy of the placed partition, which has no clock tree
CHECKS_BAD := $(CHECKS_BUILD)/bad
CHECKS_BAD_BASE ?= build/llr_port/place.odb
checks-bad-db:
	@mkdir -p $(CHECKS_BAD)
	@test -s $(CHECKS_BAD_BASE) || { echo "checks-bad-db: $(CHECKS_BAD_BASE) is missing"; exit 1; }
	cp $(CHECKS_BAD_BASE) $(CHECKS_BAD)/place.odb
	CHECK_DB=$(CHECKS_BAD)/place.odb BREAK_OUT=$(CHECKS_BAD) $(CHECK_OPENROAD) tests/cases/checks_break.tcl

# Run a check that must fail with a given message: target, script, database, limit, message, and optionally
# more variables and a name for the log
define expect_fail
	@echo "$(1): $(2) on $(notdir $(3))$(if $(7), with $(7) hold figures) must fail"
	@if CHECK_DB=$(3) CHECK_LIMIT_PCT=$(4) $(6) $(CHECK_OPENROAD) flow/checks/$(2).tcl > $(3).$(2)$(if $(7),.$(7)).log 2>&1; then \
	  echo "$(1): $(2) passed $(3)"; exit 1; fi
	@grep -E "^FAIL $(2): .*$(5)" $(3).$(2)$(if $(7),.$(7)).log || { echo "$(1): $(2) gave no FAIL line with '$(5)'"; exit 1; }
endef

slvt-bad: checks-bad-db
	$(call expect_fail,$@,slvt_share,$(CHECKS_BAD)/slvt.odb,$(SLVT_LIMIT_PCT),SLVT in llr_port)
	$(call expect_fail,$@,slvt_share,$(CHECKS_BAD)/unparsed.odb,$(SLVT_LIMIT_PCT),no flavour suffix)
	$(call expect_fail,$@,slvt_share,$(CHECKS_BAD)/empty.odb,$(SLVT_LIMIT_PCT),no standard cells)
	$(call expect_fail,$@,slvt_share,$(CHECKS_BAD)/missing.odb,$(SLVT_LIMIT_PCT),does not exist)
	@echo "slvt-bad: every bad input failed the check"

# The database with a clock tree and no hold buffer must pass with hold met, so that the failure on
# hold.odb comes from its buffers alone, and the failures of tree.odb from the hold figures alone. The
# figures are copied after the databases are written, because the check refuses figures older than its
# database.
HOLD_FIGURES_BAD := $(CHECKS_BAD)/figures
hold_figures = CHECK_HOLD_FIGURES="$(HOLD_FIGURES_BAD)/$(1)_slow.figures $(HOLD_FIGURES_BAD)/$(2)_fast.figures"
hold-buffers-bad: checks-bad-db
	@mkdir -p $(HOLD_FIGURES_BAD)
	cp tests/cases/hold_met_slow.figures tests/cases/hold_met_fast.figures tests/cases/hold_open_fast.figures $(HOLD_FIGURES_BAD)
	sed 's/^hold_wns_ps .*/hold_wns_ps -/' tests/cases/hold_met_fast.figures > $(HOLD_FIGURES_BAD)/unparsed_fast.figures
	cp tests/cases/hold_met_fast.figures $(HOLD_FIGURES_BAD)/stale_fast.figures
	touch -d "$$(date -r $(CHECKS_BAD)/tree.odb '+%F %T') 1 hour ago" $(HOLD_FIGURES_BAD)/stale_fast.figures
	CHECK_DB=$(CHECKS_BAD)/tree.odb CHECK_LIMIT_PCT=$(HOLD_PORT_LIMIT_PCT) $(call hold_figures,hold_met,hold_met) \
	  $(CHECK_OPENROAD) flow/checks/hold_buffers.tcl > $(CHECKS_BAD)/tree.odb.hold_buffers.log 2>&1
	@grep "^PASS hold_buffers:" $(CHECKS_BAD)/tree.odb.hold_buffers.log
	$(call expect_fail,$@,hold_buffers,$(CHECKS_BAD)/tree.odb,$(HOLD_PORT_LIMIT_PCT),not judged: .* hold open by 62.3 ps at fast,$(call hold_figures,hold_met,hold_open),open)
	$(call expect_fail,$@,hold_buffers,$(CHECKS_BAD)/tree.odb,$(HOLD_PORT_LIMIT_PCT),not judged: hold figures .* do not exist,$(call hold_figures,hold_met,missing),missing)
	$(call expect_fail,$@,hold_buffers,$(CHECKS_BAD)/tree.odb,$(HOLD_PORT_LIMIT_PCT),not judged: hold slack '-' .* is not a number,$(call hold_figures,hold_met,unparsed),unparsed)
	$(call expect_fail,$@,hold_buffers,$(CHECKS_BAD)/tree.odb,$(HOLD_PORT_LIMIT_PCT),not judged: hold figures .* are older than,$(call hold_figures,hold_met,stale),stale)
	$(call expect_fail,$@,hold_buffers,$(CHECKS_BAD)/hold.odb,$(HOLD_PORT_LIMIT_PCT),hold buffers,$(call hold_figures,hold_met,hold_met))
	$(call expect_fail,$@,hold_buffers,$(CHECKS_BAD)/place.odb,$(HOLD_PORT_LIMIT_PCT),no clock tree,$(call hold_figures,hold_met,hold_met))
	$(call expect_fail,$@,hold_buffers,$(CHECKS_BAD)/unparsed.odb,$(HOLD_PORT_LIMIT_PCT),no flavour suffix,$(call hold_figures,hold_met,hold_met))
	$(call expect_fail,$@,hold_buffers,$(CHECKS_BAD)/empty.odb,$(HOLD_PORT_LIMIT_PCT),no standard cells,$(call hold_figures,hold_met,hold_met))
	$(call expect_fail,$@,hold_buffers,$(CHECKS_BAD)/missing.odb,$(HOLD_PORT_LIMIT_PCT),does not exist,$(call hold_figures,hold_met,hold_met))
	@echo "hold-buffers-bad: every bad input failed the check"

checks-bad: xcheck-bad slvt-bad hold-buffers-bad

# Supply grid and macro legality
# CI judges the partition's grid and macros before placement; GRID_DB names a later database.
GRID_DB ?= build/llr_port/pdn.odb
GRID_BAD := $(CHECKS_BUILD)/grid_bad.odb
.PHONY: grid grid-bad
grid:
	CHECK_DB=$(GRID_DB) $(CHECK_OPENROAD) flow/checks/grid.tcl
grid-bad:
	@mkdir -p $(CHECKS_BUILD)
	CHECK_DB=$(GRID_DB) BREAK_OUT=$(GRID_BAD) $(CHECK_OPENROAD) tests/cases/grid_break.tcl
	@if CHECK_DB=$(GRID_BAD) $(CHECK_OPENROAD) flow/checks/grid.tcl > $(CHECKS_BUILD)/grid_bad.log 2>&1; then \
	  echo "grid-bad: the check passed a broken grid"; exit 1; fi
	@for fault in "is not connected" "overlap"; do \
	  grep -q "^FAIL grid: .*$$fault" $(CHECKS_BUILD)/grid_bad.log || { echo "grid-bad: no failure for '$$fault'"; exit 1; }; \
	done
	@echo "grid-bad: the check failed on the broken grid, as it must"
