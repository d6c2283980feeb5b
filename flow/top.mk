# Top flow to placement and the floorplan check

TOP_BUILD ?= build/llr_top
PORT_BUILD ?= build/llr_port
TOP_NETLIST ?= $(TOP_BUILD)/synth.v
PORT_LEF ?= $(PORT_BUILD)/llr_port.lef
TOP_CPUS ?= $(if $(filter-out 1 2 3 4 5 6 7 8 9 10 11,$(shell nproc)),8-11,0-3)
TOP_COMMON := flow/platform.tcl flow/settings/llr_top.tcl flow/top/common.tcl
TOP_SDC := constraints/llr_top.func.sdc
PORT_SETTINGS := flow/settings/llr_port.tcl

# Pin each run to four cores, and draw pictures without a display.
TOP_OPENROAD = TMPDIR=/tmp TERM=xterm QT_QPA_PLATFORM=offscreen TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) PORT_LEF=$(PORT_LEF) \
  taskset -c $(TOP_CPUS) openroad -no_init -no_splash -exit -threads 4

.PHONY: floorplan-top place-top image-top image-port check-floorplan-top check-floorplan-port check-floorplan-ci \
  check-floorplan-bad power-sources-top top-hash-check

floorplan-top: $(TOP_BUILD)/pdn.odb
place-top: $(TOP_BUILD)/place.odb $(TOP_BUILD)/place.png

# Hash a stage's inputs: the hash file changes only with their content, and the stage's output
# depends on the hash file alone.
define top_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out top-hash-check,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define top_run
	@mkdir -p $(TOP_BUILD)/logs
	bash -o pipefail -c '$(3) $(TOP_OPENROAD) $(1) 2>&1 | tee $(TOP_BUILD)/logs/$(2).log'
endef

# Floorplan, pins, macros, taps and power grid in one session
$(TOP_BUILD)/floorplan.hash: flow/top/floorplan.tcl flow/top/macros.tcl flow/top/pins.tcl flow/top/pdn.tcl \
    $(TOP_COMMON) $(TOP_NETLIST) $(PORT_LEF) top-hash-check
	$(top_hash)
$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/floorplan.hash
	$(call top_run,flow/top/floorplan.tcl,floorplan)

# Swap the top's flops with the partition's scan script
$(TOP_BUILD)/scan.hash: flow/port/scan_swap.tcl flow/platform.tcl flow/settings/llr_top.tcl $(TOP_BUILD)/pdn.odb \
    top-hash-check
	$(top_hash)
$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/scan.hash
	$(call top_run,flow/port/scan_swap.tcl,scan,BUILD=$(TOP_BUILD) SETTINGS=flow/settings/llr_top.tcl)

# Place globally, driven by timing, with the macros fixed
TOP_PORT_LIBS := $(wildcard $(PORT_BUILD)/llr_port_slow.lib $(PORT_BUILD)/llr_port_fast.lib)
$(TOP_BUILD)/gpl.hash: flow/top/global_place.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_BUILD)/scan.odb $(TOP_PORT_LIBS) \
    top-hash-check
	$(top_hash)
$(TOP_BUILD)/gpl.odb: $(TOP_BUILD)/gpl.hash
	$(call top_run,flow/top/global_place.tcl,gpl)

# Stitch the top's own chains with the partition's script
$(TOP_BUILD)/stitch.hash: flow/port/scan_stitch.tcl flow/platform.tcl flow/settings/llr_top.tcl $(TOP_BUILD)/gpl.odb \
    top-hash-check
	$(top_hash)
$(TOP_BUILD)/stitch.odb: $(TOP_BUILD)/stitch.hash
	$(call top_run,flow/port/scan_stitch.tcl,stitch,BUILD=$(TOP_BUILD) SETTINGS=flow/settings/llr_top.tcl)

# Repair and legalize
$(TOP_BUILD)/place.hash: flow/top/place.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_BUILD)/stitch.odb $(TOP_PORT_LIBS) \
    top-hash-check
	$(top_hash)
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.hash
	$(call top_run,flow/top/place.tcl,place)

# Clock tree, global and detailed route, and the final database
# The tree needs the partition's timing views and its mean insertion of each clock. Detailed routing runs
# on thirteen cores, as set in the routing settings.
TOP_ROUTE_SETTINGS := flow/settings/clock_and_route.tcl flow/settings/llr_top_route.tcl
TOP_ROUTE_CPUS ?= 0-12
TOP_STAGE = TMPDIR=/tmp TERM=xterm LEVEL=llr_top BUILD=$(TOP_BUILD) $(3) taskset -c $(2) openroad -no_init -no_splash -exit -threads 4 $(1)
define top_stage_run
	@mkdir -p $(TOP_BUILD)/logs
	bash -o pipefail -c 'start=$$(date +%s); $(call TOP_STAGE,$(1),$(3),$(4)) 2>&1 | tee $(TOP_BUILD)/logs/$(2).log && \
	  echo "$(2) $$(($$(date +%s) - start)) s" | tee -a $(TOP_BUILD)/logs/stage_times.txt'
endef

.PHONY: cts-top route-top final-top
cts-top: $(TOP_BUILD)/cts.odb
route-top: $(TOP_BUILD)/route.odb
final-top: $(TOP_BUILD)/final.odb

$(TOP_BUILD)/cts.hash: flow/cts.tcl flow/level.tcl flow/clock_schedule.tcl $(TOP_COMMON) $(TOP_ROUTE_SETTINGS) $(TOP_SDC) \
    $(TOP_BUILD)/place.odb $(TOP_PORT_LIBS) $(PORT_BUILD)/llr_port_clock_slow.txt top-hash-check
	$(top_hash)
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.hash
	$(call top_stage_run,flow/cts.tcl,cts,$(TOP_CPUS))

$(TOP_BUILD)/grt.hash: flow/global_route.tcl flow/level.tcl $(TOP_COMMON) $(TOP_ROUTE_SETTINGS) $(TOP_SDC) \
    $(TOP_BUILD)/cts.odb $(TOP_PORT_LIBS) top-hash-check
	$(top_hash)
$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/grt.hash
	$(call top_stage_run,flow/global_route.tcl,grt,$(TOP_CPUS))

$(TOP_BUILD)/route.hash: flow/detail_route.tcl flow/level.tcl $(TOP_COMMON) $(TOP_ROUTE_SETTINGS) $(TOP_BUILD)/grt.odb \
    top-hash-check
	$(top_hash)
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.hash
	$(call top_stage_run,flow/detail_route.tcl,route,$(TOP_ROUTE_CPUS))

$(TOP_BUILD)/eco.hash: flow/eco.tcl flow/level.tcl flow/extract.tcl $(TOP_COMMON) $(TOP_ROUTE_SETTINGS) \
    flow/settings/llr_top_eco.tcl $(TOP_SDC) \
    $(TOP_BUILD)/route.odb $(TOP_PORT_LIBS) top-hash-check
	$(top_hash)
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.hash
	$(call top_stage_run,flow/eco.tcl,eco,$(TOP_ROUTE_CPUS))

$(TOP_BUILD)/final.hash: flow/final.tcl flow/level.tcl $(TOP_COMMON) $(TOP_ROUTE_SETTINGS) $(TOP_SDC) \
    $(TOP_BUILD)/eco.odb $(TOP_PORT_LIBS) top-hash-check
	$(top_hash)
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.hash
	$(call top_stage_run,flow/final.tcl,final,$(TOP_CPUS))

# Write the drop analysis's feed points from the bumps
power-sources-top: $(TOP_BUILD)/power_sources.toml
$(TOP_BUILD)/power_sources.toml: $(TOP_BUILD)/pdn.odb flow/top/power_sources.tcl
	$(call top_run,flow/top/power_sources.tcl,power_sources)

# Draw the placed levels
image-top: $(TOP_BUILD)/place.png
image-port: $(TOP_BUILD)/llr_port_place.png
$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb flow/top/image.tcl
	IMAGE_DB=$< IMAGE_PNG=$@ $(TOP_OPENROAD) flow/top/image.tcl
$(TOP_BUILD)/llr_port_place.png: $(PORT_BUILD)/place.odb flow/top/image.tcl
	IMAGE_DB=$< IMAGE_PNG=$@ $(TOP_OPENROAD) flow/top/image.tcl

# Hold a placed level to the floorplan and scan rules
# The partition's starting utilization comes from floorplan.txt beside its database. CI runs the check
# on the globally placed partition, which ci-port writes.
check-floorplan-top: $(TOP_BUILD)/place.odb
	FLOORPLAN_DB=$< FLOORPLAN_SETTINGS=flow/settings/llr_top.tcl $(TOP_OPENROAD) flow/check_floorplan.tcl
check-floorplan-port: $(PORT_BUILD)/place.odb
	FLOORPLAN_DB=$< FLOORPLAN_SETTINGS=$(PORT_SETTINGS) $(TOP_OPENROAD) flow/check_floorplan.tcl
check-floorplan-ci: $(PORT_BUILD)/gpl.odb
	FLOORPLAN_DB=$< FLOORPLAN_SETTINGS=$(PORT_SETTINGS) $(TOP_OPENROAD) flow/check_floorplan.tcl

# Show that the check fails on a broken database, broken settings, a missing database, and floorplan
# figures that are missing, unparsed or off target. The broken database is the partition with one fault
# of each kind written into it, from global placement on unless FLOORPLAN_BAD_DB names another.
FLOORPLAN_BAD := $(TOP_BUILD)/check_floorplan_bad
FLOORPLAN_BAD_DB ?= $(PORT_BUILD)/gpl.odb
FLOORPLAN_FIGURES := $(PORT_BUILD)/floorplan.txt

# Expect the check to fail with the given rule: $(1) is the case, $(2) the rules, $(3) the inputs.
define floorplan_expect_fail
	@echo "check-floorplan-bad: $(1)"
	@if $(3) $(TOP_OPENROAD) flow/check_floorplan.tcl > $(FLOORPLAN_BAD)/$(1).log 2>&1; then \
	  echo "check-floorplan-bad: the check passed with $(1)"; exit 1; fi
	@for rule in $(2); do \
	  grep -q "^FAIL $$rule:" $(FLOORPLAN_BAD)/$(1).log || { echo "check-floorplan-bad: $(1) did not fail $$rule"; exit 1; }; \
	done
endef

check-floorplan-bad: $(FLOORPLAN_BAD_DB)
	@mkdir -p $(FLOORPLAN_BAD)
	FLOORPLAN_DB=$< FLOORPLAN_OUT=$(FLOORPLAN_BAD)/broken.odb $(TOP_OPENROAD) tests/cases/floorplan_break.tcl
	awk '$$1 == "cell_area_um2" { $$2 = $$2 * 1.15 } { print }' $(FLOORPLAN_FIGURES) > $(FLOORPLAN_BAD)/off_target.txt
	$(call floorplan_expect_fail,broken_database,keepouts orientations pins scan,FLOORPLAN_SETTINGS=$(PORT_SETTINGS) FLOORPLAN_DB=$(FLOORPLAN_BAD)/broken.odb FLOORPLAN_FIGURES=$(FLOORPLAN_FIGURES))
	$(call floorplan_expect_fail,broken_settings,settings,FLOORPLAN_DB=$< FLOORPLAN_SETTINGS=tests/cases/floorplan_bad_settings.tcl FLOORPLAN_FIGURES=$(FLOORPLAN_FIGURES))
	$(call floorplan_expect_fail,missing_database,inputs,FLOORPLAN_SETTINGS=$(PORT_SETTINGS) FLOORPLAN_DB=$(FLOORPLAN_BAD)/missing.odb)
	$(call floorplan_expect_fail,missing_figures,figures,FLOORPLAN_SETTINGS=$(PORT_SETTINGS) FLOORPLAN_DB=$< FLOORPLAN_FIGURES=$(FLOORPLAN_BAD)/missing.txt)
	$(call floorplan_expect_fail,unparsed_figures,figures,FLOORPLAN_SETTINGS=$(PORT_SETTINGS) FLOORPLAN_DB=$< FLOORPLAN_FIGURES=tests/cases/floorplan_bad_figures.txt)
	$(call floorplan_expect_fail,off_target_figures,starting_utilization,FLOORPLAN_SETTINGS=$(PORT_SETTINGS) FLOORPLAN_DB=$< FLOORPLAN_FIGURES=$(FLOORPLAN_BAD)/off_target.txt)
	@echo "check-floorplan-bad: every fault failed the check"

top-hash-check:

# Write the top's abstract and one timing view a corner, each in a session of its own
.PHONY: abstract-top
abstract-top: $(TOP_BUILD)/llr_top.lef
$(TOP_BUILD)/abstract.hash: flow/abstract.tcl flow/level.tcl flow/clock_schedule.tcl $(TOP_BUILD)/final.odb $(TOP_SDC) \
    $(TOP_COMMON) top-hash-check
	$(top_hash)
$(TOP_BUILD)/llr_top.lef: $(TOP_BUILD)/abstract.hash
	$(call top_stage_run,flow/abstract.tcl,abstract_slow,$(TOP_CPUS),CORNERS=slow)
	$(call top_stage_run,flow/abstract.tcl,abstract_fast,$(TOP_CPUS),CORNERS=fast)
	$(call top_stage_run,flow/abstract.tcl,abstract_typical,$(TOP_CPUS),CORNERS=typical)
