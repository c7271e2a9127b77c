# Tools of the flow and how each stage runs them

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
VIEWER := openroad

# Synthesis: netlist, cell counts, threads, constraints, then the sources.
synth_command = $(SYNTH_TOOL) tools/synth.tcl $(NETLIST) $(SYNTH_DIR)/cells.rpt $(THREADS) \
  $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }

# A layout stage: flow/STAGE.tcl reads the database of the stage before it.
# Steps that need the layout tool's own commands are hooks.
LAYOUT_HOOKS := tools/layout_hooks.tcl
stage_command = FLOW_DIR=$(FLOW_DIR) SYNTH_NETLIST=$(NETLIST) SDC_FILE=$(FUNC_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit flow/$(1).tcl \
  > $(FLOW_DIR)/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }

# The layout tool draws no pictures, and the checker reads the DEF files.
# A picture: the DEF, the PNG and the log, with more settings before them.
picture_of = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE=$(2) \
  $(VIEWER) -no_init -no_splash -threads $(THREADS) -gui -exit scripts/picture.tcl \
  > $(3) 2>&1 || { tail -30 $(3); exit 1; }
picture_command = $(call picture_of,$(FLOW_DIR)/detail_place.def,$(PICTURE),$(FLOW_DIR)/picture.log)

check_command = $(VIEWER) -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

# Checks of a layout stage: scripts/NAME.tcl in the layout tool, which reads
# its own databases. The first word is the script, the second its log.
check_stage_command = LAYOUT_HOOKS=$(LAYOUT_HOOKS) tools/check.sh $(1) $(2) $(THREADS)

# Stream out of the routed DEF by KLayout's Python module
GDS_PYTHON ?= $(PYTHON_EXE)
gds_command = $(GDS_PYTHON) scripts/gds.py $(FLOW_DIR)/final.def $(GDS) tambour_pmd \
  > $(FLOW_DIR)/gds.log 2>&1 || { tail -30 $(FLOW_DIR)/gds.log; exit 1; }

# Equivalence of a layout stage with the RTL: the hook writes the reference,
# the stage's netlist and the job, and runs the check in the resolved folder.
EQUIV_DIR = $(BUILD)/equivalence
equivalence_command = tools/eqcheck.sh $(1) $(FLOW_DIR) $(SYNTH_DIR) $(EQUIV_DIR)/$(1) $(THREADS) $(RTL_FILES)

.PHONY: eqcheck
eqcheck: equivalence

# A view of the routed block: scripts/views.tcl in the layout tool, one
# session for each view (layout, func, shift, SS, TT or FF)
view_command = FLOW_DIR=$(CHECK_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CONSTRAINTS=$(CHECK_CONSTRAINTS) VIEW=$(1) \
  $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit scripts/views.tcl \
  > $(VIEWS_DIR)/logs/$(1).log 2>&1 || { tail -30 $(VIEWS_DIR)/logs/$(1).log; exit 1; }

# The ECO of release 1.1: eco/scan_en.tcl in the layout tool, on the routed
# database of the flow, under the ECO's shift constraints
eco_command = FLOW_DIR=$(ECO_FLOW_DIR) ECO_START=$(FLOW_DIR)/detail_route.odb SDC_FILE=$(ECO_SHIFT_SDC) \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit eco/scan_en.tcl \
  > $(ECO_FLOW_DIR)/eco.log 2>&1 || { tail -30 $(ECO_FLOW_DIR)/eco.log; exit 1; }

# Stream out of the ECO's routed DEF
eco_gds_command = $(GDS_PYTHON) scripts/gds.py $(ECO_FLOW_DIR)/final.def $(ECO_GDS) tambour_pmd \
  > $(ECO_FLOW_DIR)/gds.log 2>&1 || { tail -30 $(ECO_FLOW_DIR)/gds.log; exit 1; }

# Runs of the bench outside sign-off, as tb/run.sh takes SIMULATOR_CMD
BENCH_SIMULATOR := poppy sim

# The status ECO of release 1.5: the cones of the patched netlist, then
# eco/status_wait.tcl on the routed database of 1.1, or of the compact
# derivative with VARIANT=compact (STATUS_START_DIR, STATUS_START_DB)
status_cones_command = ECO_NETLIST=$(STATUS_NETLIST) ECO_START_NETLIST=$(STATUS_START_DIR)/final.v \
  ECO_CONES=$(STATUS_FLOW_DIR)/cones.tcl FLOW_DIR=$(STATUS_FLOW_DIR) \
  $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit eco/status_cones.tcl \
  > $(STATUS_FLOW_DIR)/cones.log 2>&1 || { tail -30 $(STATUS_FLOW_DIR)/cones.log; exit 1; }

status_eco_command = FLOW_DIR=$(STATUS_FLOW_DIR) ECO_START=$(STATUS_START_DB) ECO_CONES=$(STATUS_FLOW_DIR)/cones.tcl \
  ECO_CHAINS=$(STATUS_START_DIR)/scan_chains.tsv ECO_LAYOUT="$(STATUS_LAYOUT)" ECO_SETTINGS=$(STATUS_ECO_SETTINGS) SDC_FILE=$(FUNC_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit eco/status_wait.tcl \
  > $(STATUS_FLOW_DIR)/eco.log 2>&1 || { tail -30 $(STATUS_FLOW_DIR)/eco.log; exit 1; }

# the same script up to its decisions, with ECO_PLAN, in a log of its own
status_plan_command = FLOW_DIR=$(STATUS_FLOW_DIR) ECO_START=$(STATUS_START_DB) ECO_CONES=$(STATUS_FLOW_DIR)/cones.tcl \
  ECO_CHAINS=$(STATUS_START_DIR)/scan_chains.tsv ECO_LAYOUT="$(STATUS_LAYOUT)" ECO_SETTINGS=$(STATUS_ECO_SETTINGS) SDC_FILE=$(FUNC_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  ECO_PLAN=$(STATUS_FLOW_DIR)/reports/eco_plan.txt \
  $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit eco/status_wait.tcl \
  > $(STATUS_FLOW_DIR)/plan.log 2>&1 || { tail -30 $(STATUS_FLOW_DIR)/plan.log; exit 1; }

status_gds_command = $(GDS_PYTHON) scripts/gds.py $(STATUS_FLOW_DIR)/final.def $(STATUS_GDS) tambour_pmd \
  > $(STATUS_FLOW_DIR)/gds.log 2>&1 || { tail -30 $(STATUS_FLOW_DIR)/gds.log; exit 1; }

status_equivalence_command = tools/eqcheck.sh eco $(STATUS_FLOW_DIR) $(STATUS_SYNTH_DIR) $(STATUS_DIR)/equivalence/eco \
  $(THREADS) $(STATUS_RTL_FILES)

# The status bench, one small simulation at a time
STATUS_BENCH_SIMULATOR := poppy sim --threads 2 --build-threads 2

# The directed cases, the same way
CASES_BENCH_SIMULATOR := poppy sim --threads 2 --build-threads 2

# Spare cells of release 1.6: eco/spare_cells.tcl on a routed database
spare_cells_command = FLOW_DIR=$(SPARE_FLOW_DIR) SPARE_START=$(SPARE_START_DB) SDC_FILE=$(FUNC_SDC) \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit eco/spare_cells.tcl \
  > $(SPARE_FLOW_DIR)/spare.log 2>&1 || { tail -30 $(SPARE_FLOW_DIR)/spare.log; exit 1; }

spare_gds_command = $(GDS_PYTHON) scripts/gds.py $(SPARE_FLOW_DIR)/final.def $(SPARE_GDS) tambour_pmd \
  > $(SPARE_FLOW_DIR)/gds.log 2>&1 || { tail -30 $(SPARE_FLOW_DIR)/gds.log; exit 1; }

# The metal-only ECO: the cones of the patched netlist against the spare
# layout, the cones as one module, its mapping onto the islands' gates by
# gatesyn, and eco/metal_eco.tcl
metal_cones_command = ECO_NETLIST=$(STATUS_NETLIST) ECO_START_NETLIST=$(SPARE_FLOW_DIR)/final.v \
  ECO_CONES=$(METAL_FLOW_DIR)/cones.tcl FLOW_DIR=$(METAL_FLOW_DIR) \
  $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit eco/status_cones.tcl \
  > $(METAL_FLOW_DIR)/cones.log 2>&1 || { tail -30 $(METAL_FLOW_DIR)/cones.log; exit 1; }

metal_module_command = ECO_CONES=$(METAL_FLOW_DIR)/cones.tcl CONES_VERILOG=$(METAL_FLOW_DIR)/cones.v \
  CONES_PORTS=$(METAL_FLOW_DIR)/cone_ports.tcl \
  $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit eco/spare_cones.tcl \
  > $(METAL_FLOW_DIR)/cone_module.log 2>&1 || { tail -30 $(METAL_FLOW_DIR)/cone_module.log; exit 1; }

metal_map_command = $(SYNTH_TOOL) tools/spare_map.tcl $(METAL_FLOW_DIR)/cones_mapped.v $(METAL_FLOW_DIR)/cones.v \
  > $(METAL_FLOW_DIR)/cone_map.log 2>&1 || { tail -30 $(METAL_FLOW_DIR)/cone_map.log; exit 1; }

metal_eco_command = FLOW_DIR=$(METAL_FLOW_DIR) ECO_START=$(SPARE_FLOW_DIR)/spare.odb ECO_CONES=$(METAL_FLOW_DIR)/cones.tcl \
  CONES_PORTS=$(METAL_FLOW_DIR)/cone_ports.tcl CONES_MAPPED=$(METAL_FLOW_DIR)/cones_mapped.v \
  SPARE_LIST=$(SPARE_FLOW_DIR)/spare_cells.tsv HELD_NETS=$(METAL_FLOW_DIR)/held_nets.tcl \
  ECO_CHAINS=$(SPARE_FLOW_DIR)/scan_chains.tsv SDC_FILE=$(FUNC_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit eco/metal_eco.tcl \
  > $(METAL_FLOW_DIR)/metal_eco.log 2>&1 || { tail -30 $(METAL_FLOW_DIR)/metal_eco.log; exit 1; }

metal_gds_command = $(GDS_PYTHON) scripts/gds.py $(METAL_FLOW_DIR)/final.def $(METAL_GDS) tambour_pmd \
  > $(METAL_FLOW_DIR)/gds.log 2>&1 || { tail -30 $(METAL_FLOW_DIR)/gds.log; exit 1; }

metal_equivalence_command = EQUIV_RENAME=$(METAL_FLOW_DIR)/reports/spares_used.tsv tools/eqcheck.sh metal_eco $(METAL_FLOW_DIR) $(STATUS_SYNTH_DIR) $(METAL_DIR)/equivalence/metal_eco \
  $(THREADS) $(STATUS_RTL_FILES)
