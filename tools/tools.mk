# Tools of the flow and how each stage runs them

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
VIEWER := openroad

# Synthesis: netlist, cell counts, threads, constraints, then the sources.
synth_command = $(SYNTH_TOOL) tools/synth.tcl $(NETLIST) $(SYNTH_DIR)/cells.rpt $(THREADS) \
  $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }

# A layout stage: flow/STAGE.tcl reads the database of the stage before it.
stage_command = FLOW_DIR=$(FLOW_DIR) SYNTH_NETLIST=$(NETLIST) SDC_FILE=$(FUNC_SDC) \
  $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit flow/$(1).tcl \
  > $(FLOW_DIR)/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }

# The layout tool draws no pictures, and the checker reads the DEF files.
picture_command = QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) PICTURE=$(PICTURE) \
  $(VIEWER) -no_init -no_splash -threads $(THREADS) -gui -exit scripts/picture.tcl \
  > $(FLOW_DIR)/picture.log 2>&1 || { tail -30 $(FLOW_DIR)/picture.log; exit 1; }

check_command = $(VIEWER) -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl
