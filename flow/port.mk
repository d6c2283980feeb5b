# Partition flow and synthesis of both levels

PORT_BUILD ?= build/llr_port
TOP_BUILD ?= build/llr_top
RTL_SOURCES ?= $(sort $(wildcard rtl/*.sv))
YOSYS ?= yosys
OPENROAD ?= openroad
PORT_CPUS ?= 4-7

TOOL_ENV := TMPDIR=/tmp TERM=xterm
PORT_COMMON := flow/platform.tcl flow/settings/llr_port.tcl
PORT_SDC := constraints/llr_port.func.sdc

# Pin each run to four cores, as the thread count in flow/platform.tcl assumes
PIN := taskset -c $(PORT_CPUS)

.PHONY: synth-port synth-top floorplan-port ci-port place-port cts-port route-port final-port abstract-port content-check

synth-port: $(PORT_BUILD)/synth.v
synth-top: $(TOP_BUILD)/synth.v
floorplan-port: $(PORT_BUILD)/pdn.odb
ci-port: $(PORT_BUILD)/stitch.odb
place-port: $(PORT_BUILD)/place.odb $(PORT_BUILD)/place.png
cts-port: $(PORT_BUILD)/cts.odb
route-port: $(PORT_BUILD)/route.odb
final-port: $(PORT_BUILD)/final.odb
abstract-port: $(PORT_BUILD)/llr_port.lef

# Hash each stage's inputs
# A stage reruns when the content of its inputs changes, not their dates: the hash file is rewritten only
# when the hash differs, and the stage's output depends on the hash file alone.
define content_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out content-check,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a tool with its log, and record its wall time
define run_logged
	@mkdir -p $(dir $(2))
	bash -o pipefail -c 'start=$$(date +%s); $(1) 2>&1 | tee $(2) && \
	  echo "$(notdir $(basename $(2))) $$(($$(date +%s) - start)) s" | tee -a $(dir $(2))stage_times.txt'
endef

# Synthesize the partition and the top
$(PORT_BUILD)/synth.hash: flow/synth.tcl $(RTL_SOURCES) content-check
	$(content_hash)
$(PORT_BUILD)/synth.v: $(PORT_BUILD)/synth.hash
	$(call run_logged,$(TOOL_ENV) LEVEL=llr_port OUT=$(PORT_BUILD) RTL_FILES="$(RTL_SOURCES)" $(PIN) $(YOSYS) -c flow/synth.tcl,$(PORT_BUILD)/logs/synth.log)

$(TOP_BUILD)/synth.hash: flow/synth.tcl $(RTL_SOURCES) content-check
	$(content_hash)
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.hash
	$(call run_logged,$(TOOL_ENV) LEVEL=llr_top OUT=$(TOP_BUILD) RTL_FILES="$(RTL_SOURCES)" $(PIN) $(YOSYS) -c flow/synth.tcl,$(TOP_BUILD)/logs/synth.log)

# Run the partition's physical stages, each from the checkpoint of the one before
PORT_STAGES := floorplan pins macros pdn scan gpl stitch place cts grt route eco final
PORT_ROUTE_SETTINGS := flow/settings/clock_and_route.tcl flow/settings/llr_port_route.tcl
floorplan_INPUTS := $(PORT_BUILD)/synth.v
pins_INPUTS := $(PORT_BUILD)/floorplan.odb $(PORT_BUILD)/synth.v
macros_INPUTS := $(PORT_BUILD)/pins.odb
pdn_INPUTS := $(PORT_BUILD)/macros.odb
scan_INPUTS := $(PORT_BUILD)/pdn.odb
gpl_INPUTS := $(PORT_BUILD)/scan.odb $(PORT_SDC)
stitch_INPUTS := $(PORT_BUILD)/gpl.odb
place_INPUTS := $(PORT_BUILD)/stitch.odb $(PORT_SDC)
cts_INPUTS := $(PORT_BUILD)/place.odb $(PORT_SDC) $(PORT_ROUTE_SETTINGS) flow/level.tcl flow/clock_schedule.tcl
grt_INPUTS := $(PORT_BUILD)/cts.odb $(PORT_SDC) $(PORT_ROUTE_SETTINGS) flow/level.tcl
route_INPUTS := $(PORT_BUILD)/grt.odb $(PORT_ROUTE_SETTINGS) flow/level.tcl
eco_INPUTS := $(PORT_BUILD)/route.odb $(PORT_SDC) $(PORT_ROUTE_SETTINGS) flow/settings/llr_port_eco.tcl flow/level.tcl \
  flow/extract.tcl
final_INPUTS := $(PORT_BUILD)/eco.odb $(PORT_SDC) $(PORT_ROUTE_SETTINGS) flow/level.tcl
floorplan_SCRIPT := flow/port/floorplan.tcl
pins_SCRIPT := flow/port/pins.tcl
macros_SCRIPT := flow/port/macros.tcl
pdn_SCRIPT := flow/port/pdn.tcl
scan_SCRIPT := flow/port/scan_swap.tcl
gpl_SCRIPT := flow/port/global_place.tcl
stitch_SCRIPT := flow/port/scan_stitch.tcl
place_SCRIPT := flow/port/place.tcl
cts_SCRIPT := flow/cts.tcl
grt_SCRIPT := flow/global_route.tcl
route_SCRIPT := flow/detail_route.tcl
eco_SCRIPT := flow/eco.tcl
final_SCRIPT := flow/final.tcl

# Global and detailed routing run on twelve cores, as set in the routing settings
PORT_ROUTE_CPUS ?= 0-11
route_PIN := taskset -c $(PORT_ROUTE_CPUS)
grt_PIN := $(route_PIN)
eco_PIN := $(route_PIN)

define port_stage
$(PORT_BUILD)/$(1).hash: $($(1)_SCRIPT) $($(1)_INPUTS) $(PORT_COMMON) content-check
	$$(content_hash)
$(PORT_BUILD)/$(1).odb: $(PORT_BUILD)/$(1).hash
	$$(call run_logged,$(TOOL_ENV) LEVEL=llr_port BUILD=$(PORT_BUILD) $$(or $$($(1)_PIN),$$(PIN)) $(OPENROAD) -no_init -no_splash -exit -threads 4 $($(1)_SCRIPT),$(PORT_BUILD)/logs/$(1).log)
endef
$(foreach stage,$(PORT_STAGES),$(eval $(call port_stage,$(stage))))

# Write the abstract and one timing view a corner, each in a session of its own
# ABSTRACT_SOURCE=cts writes them from the clock tree's database, so that the top can start ahead of routing.
ABSTRACT_SOURCE ?= final
$(PORT_BUILD)/abstract.hash: flow/abstract.tcl flow/level.tcl flow/clock_schedule.tcl $(PORT_BUILD)/$(ABSTRACT_SOURCE).odb $(PORT_SDC) \
    $(PORT_COMMON) content-check
	$(content_hash)
$(PORT_BUILD)/llr_port.lef: $(PORT_BUILD)/abstract.hash
	$(call run_logged,$(TOOL_ENV) LEVEL=llr_port BUILD=$(PORT_BUILD) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=slow $(PIN) $(OPENROAD) -no_init -no_splash -exit -threads 4 flow/abstract.tcl,$(PORT_BUILD)/logs/abstract_slow.log)
	$(call run_logged,$(TOOL_ENV) LEVEL=llr_port BUILD=$(PORT_BUILD) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=fast $(PIN) $(OPENROAD) -no_init -no_splash -exit -threads 4 flow/abstract.tcl,$(PORT_BUILD)/logs/abstract_fast.log)
	$(call run_logged,$(TOOL_ENV) LEVEL=llr_port BUILD=$(PORT_BUILD) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=typical $(PIN) $(OPENROAD) -no_init -no_splash -exit -threads 4 flow/abstract.tcl,$(PORT_BUILD)/logs/abstract_typical.log)

$(PORT_BUILD)/llr_port_clock_slow.txt $(PORT_BUILD)/llr_port_slow.lib $(PORT_BUILD)/llr_port_fast.lib \
  $(PORT_BUILD)/llr_port_typical.lib: $(PORT_BUILD)/llr_port.lef ;

# Draw the placed partition
$(PORT_BUILD)/place.png: $(PORT_BUILD)/place.odb flow/top/image.tcl
	$(TOOL_ENV) QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_PNG=$@ $(PIN) $(OPENROAD) -no_init -no_splash -exit -threads 4 \
	  flow/top/image.tcl

content-check:
