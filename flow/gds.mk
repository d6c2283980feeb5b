# GDS stream-out and layout pictures

PORT_BUILD ?= build/llr_port
TOP_BUILD ?= build/llr_top
PYTHON_EXE ?= python3
OPENROAD ?= openroad
GDS_CPUS ?= 14
GDS_BAD ?= build/gds_bad

# Inputs and outputs of each level
PORT_FINAL_DB ?= $(PORT_BUILD)/final.odb
PORT_FINAL_DEF ?= $(basename $(PORT_FINAL_GDS))_gds.def
PORT_FINAL_GDS ?= $(PORT_BUILD)/final.gds
PORT_FINAL_PNG ?= $(basename $(PORT_FINAL_GDS)).png
TOP_FINAL_DB ?= $(TOP_BUILD)/final.odb
TOP_FINAL_DEF ?= $(basename $(TOP_FINAL_GDS))_gds.def
TOP_FINAL_GDS ?= $(TOP_BUILD)/final.gds
TOP_FINAL_PNG ?= $(basename $(TOP_FINAL_GDS)).png
TOP_PORT_LEF ?= $(PORT_BUILD)/llr_port.lef
TOP_PORT_GDS ?= $(PORT_FINAL_GDS)

# Platform views
# The platform ships LEF, Liberty and a model for each fake memory, and no layout, so their cells stay
# empty in the GDS, as in the stock flow. Any other master without a GDS cell stops the stream.
GDS_PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_TECH := $(GDS_PLATFORM)/KLayout/asap7.lyt
GDS_VTS := L R SL
GDS_CELL_LEFS := $(GDS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(GDS_VTS),$(GDS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_CELL_LIBS ?= $(foreach vt,$(GDS_VTS),$(GDS_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PORT_MACROS := fakeram7_256x32 fakeregfile_64x64
TOP_MACROS := fakeram7_256x256
GDS_EMPTY_CELLS ?= $(PORT_MACROS) $(TOP_MACROS)

GDS_RUN = TMPDIR=/tmp taskset -c $(GDS_CPUS)
GDS_STREAM = $(GDS_RUN) $(PYTHON_EXE) flow/gds.py
GDS_PORT_ARGS = --top llr_port --tech $(GDS_TECH) --def $(PORT_FINAL_DEF) \
  --lef $(GDS_CELL_LEFS) $(PORT_MACROS:%=$(GDS_PLATFORM)/lef/%.lef) --gds $(GDS_CELL_LIBS) --empty $(GDS_EMPTY_CELLS)
GDS_TOP_ARGS = --top llr_top --tech $(GDS_TECH) --def $(TOP_FINAL_DEF) \
  --lef $(GDS_CELL_LEFS) $(TOP_MACROS:%=$(GDS_PLATFORM)/lef/%.lef) $(TOP_PORT_LEF) --gds $(GDS_CELL_LIBS) \
  --block llr_port=$(TOP_PORT_GDS) --empty $(GDS_EMPTY_CELLS)

.PHONY: gds-port gds-top picture-port picture-top gds-bad

gds-port: $(PORT_FINAL_GDS)
gds-top: $(TOP_FINAL_GDS)
picture-port: $(PORT_FINAL_PNG)
picture-top: $(TOP_FINAL_PNG)

# Write each level's DEF
# The stream writes a DEF of its own from the final database, and leaves the flow's DEF alone.
$(PORT_FINAL_DEF): $(PORT_FINAL_DB) flow/write_def.tcl
	@mkdir -p $(@D)
	DEF_DB=$< DEF_FILE=$@ TERM=xterm $(GDS_RUN) $(OPENROAD) -no_init -no_splash -exit -threads 1 flow/write_def.tcl
$(TOP_FINAL_DEF): $(TOP_FINAL_DB) flow/write_def.tcl
	@mkdir -p $(@D)
	DEF_DB=$< DEF_FILE=$@ TERM=xterm $(GDS_RUN) $(OPENROAD) -no_init -no_splash -exit -threads 1 flow/write_def.tcl

# Stream and check each level
# The top takes the partition's own GDS as the llr_port cell, held to the outline of the abstract that it
# was placed with.
$(PORT_FINAL_GDS): $(PORT_FINAL_DEF) flow/gds.py $(GDS_CELL_LIBS)
	$(GDS_STREAM) stream $(GDS_PORT_ARGS) --out $@ 2>&1 | tee $(basename $@)_gds.log
$(TOP_FINAL_GDS): $(TOP_FINAL_DEF) $(TOP_PORT_GDS) $(TOP_PORT_LEF) flow/gds.py $(GDS_CELL_LIBS)
	$(GDS_STREAM) stream $(GDS_TOP_ARGS) --out $@ 2>&1 | tee $(basename $@)_gds.log

# Draw each level from its GDS
$(PORT_FINAL_PNG): $(PORT_FINAL_GDS) flow/picture.py
	$(GDS_RUN) $(PYTHON_EXE) flow/picture.py $< $@
$(TOP_FINAL_PNG): $(TOP_FINAL_GDS) flow/picture.py
	$(GDS_RUN) $(PYTHON_EXE) flow/picture.py $< $@

# Show that the stream and its check fail on bad inputs
# The partition is streamed without the fake memories' exemption, without the regular-Vt cells and without
# the technology LEF, whose vias only a routed DEF uses. Its GDS is then checked with its labels deleted,
# with them moved 2 um, and against the top's name.
GDS_EDIT_LABELS = import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
  labels = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == 2]; \
  [layout.top_cell().shapes(index).transform(db.Trans(8000, 0)) for index in labels] \
  if sys.argv[3] == "move" else [layout.clear_layer(index) for index in labels]; \
  layout.write(sys.argv[2])

define gds_expect_fail
	@echo "gds-bad: $(1)"
	@if $(2) > $(GDS_BAD)/$(1).log 2>&1; then echo "gds-bad: $(1) passed"; exit 1; fi
	@grep -q "$(3)" $(GDS_BAD)/$(1).log || { echo "gds-bad: $(1) did not report '$(3)'"; exit 1; }
endef

gds-bad: $(PORT_FINAL_GDS)
	@mkdir -p $(GDS_BAD)
	$(call gds_expect_fail,no_empty_cells,$(GDS_STREAM) stream $(GDS_PORT_ARGS) --empty --out $(GDS_BAD)/no_empty_cells.gds,masters have no GDS: fakeram7_256x32 fakeregfile_64x64)
	$(call gds_expect_fail,no_rvt_cells,$(GDS_STREAM) stream $(GDS_PORT_ARGS) \
	  --gds $(filter-out %_R_220121a.gds,$(GDS_CELL_LIBS)) --out $(GDS_BAD)/no_rvt_cells.gds,masters have no GDS: .*_ASAP7_75t_R)
	$(call gds_expect_fail,no_tech_lef,$(GDS_STREAM) stream $(GDS_PORT_ARGS) \
	  --lef $(filter-out %_tech_1x_201209.lef,$(GDS_CELL_LEFS)) $(PORT_MACROS:%=$(GDS_PLATFORM)/lef/%.lef) \
	  --out $(GDS_BAD)/no_tech_lef.gds,via VIA[0-9]*: 0 in the GDS)
	$(GDS_RUN) $(PYTHON_EXE) -c '$(GDS_EDIT_LABELS)' $(PORT_FINAL_GDS) $(GDS_BAD)/no_labels.gds delete
	$(call gds_expect_fail,no_labels,$(GDS_STREAM) check $(GDS_PORT_ARGS) --out $(GDS_BAD)/no_labels.gds,pins have no label on their layer)
	$(GDS_RUN) $(PYTHON_EXE) -c '$(GDS_EDIT_LABELS)' $(PORT_FINAL_GDS) $(GDS_BAD)/moved_labels.gds move
	$(call gds_expect_fail,moved_labels,$(GDS_STREAM) check $(GDS_PORT_ARGS) --out $(GDS_BAD)/moved_labels.gds,is off the drawn metal)
	$(call gds_expect_fail,wrong_top,$(GDS_STREAM) check $(GDS_PORT_ARGS) --top llr_top --out $(PORT_FINAL_GDS),top cells \['llr_port'\])
	@echo "gds-bad: every bad input failed"
