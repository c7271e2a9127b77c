# tambour_pmd: synthesis, layout and stream out

# A variant builds the same RTL with its own settings in its own folder
# (make VARIANT=compact): flow/VARIANT.tcl, build/VARIANT.
VARIANT ?=
THREADS ?= 8
ifeq ($(VARIANT),)
BUILD ?= build
VARIANT_SETTINGS :=
# a variant's settings reach no make of the released layout
unexport FLOW_SETTINGS
else
BUILD ?= build/$(VARIANT)
VARIANT_SETTINGS := flow/$(VARIANT).tcl
export FLOW_SETTINGS := $(VARIANT_SETTINGS)
endif
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow

RELEASED_RTL_FILES := rtl/tambour_pmd_pkg.sv $(filter-out rtl/tambour_pmd_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# A variant with RTL files of its own (rtl/VARIANT, such as the bank
# wrapper of tambour_pmd_sram64) synthesizes a copy under its build folder:
# the RTL with the status patch of release 1.5, and those files in place of
# the released ones. The released files stay as they are.
RTL_COPY_VARIANTS := sram64 lp
VARIANT_RTL_DIR := $(if $(filter $(RTL_COPY_VARIANTS),$(VARIANT)),$(BUILD)/rtl)
RTL_FILES ?= $(if $(VARIANT_RTL_DIR),$(patsubst rtl/%,$(VARIANT_RTL_DIR)/%,$(RELEASED_RTL_FILES)),$(RELEASED_RTL_FILES))

# the SRAM of a bank, and the halves of a bank of the derivative
SRAM_MASTER := $(if $(filter sram64,$(VARIANT)),fakeram_256x64,fakeram_256x128)

# The constraints of release 1.1 time scan_en in shift: a copy of
# constraints/ with eco/shift_scan_en.patch applied. The ECO and the
# variants read it. A variant with a patch of its own
# (constraints/VARIANT.patch, such as the speed grade's clock) gets that on
# top, and then synthesizes, lays out and is judged under the patched copy
# in both modes.
TIMED_SDC_DIR := $(BUILD)/constraints
ECO_PATCH := eco/shift_scan_en.patch
ECO_SHIFT_SDC := $(TIMED_SDC_DIR)/shift.sdc
VARIANT_SDC_PATCH := $(if $(VARIANT),$(wildcard constraints/$(VARIANT).patch))
# tambour_pmd_lp is judged under 1.1's copy as it stands.
TIMED_SDC_VARIANT := $(if $(VARIANT_SDC_PATCH),1,$(if $(filter lp,$(VARIANT)),1))

ifeq ($(TIMED_SDC_VARIANT),)
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/common.tcl
else
FUNC_SDC := $(TIMED_SDC_DIR)/func.sdc
SHIFT_SDC := $(ECO_SHIFT_SDC)
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) $(TIMED_SDC_DIR)/common.tcl
endif
# such a variant's design file: design.json with its clock (see below)
VARIANT_DESIGN := $(BUILD)/design.json
DESIGN_FILE := $(if $(TIMED_SDC_VARIANT),$(VARIANT_DESIGN),design.json)
NETLIST := $(SYNTH_DIR)/tambour_pmd.v
PICTURE := doc/images/$(if $(VARIANT),$(VARIANT)_)placed.png
ROUTED_PICTURE := doc/images/$(if $(VARIANT),$(VARIANT)_)routed.png
GDS := $(FLOW_DIR)/final.gds

FLOW_COMMON := flow/common.tcl flow/settings.tcl $(SDC_FILES)
ifneq ($(VARIANT),)
FLOW_COMMON += $(VARIANT_SETTINGS) $(ECO_SHIFT_SDC) $(TIMED_SDC_DIR)/common.tcl
endif
# the scripts that the derivative's settings add to the stages: stacked
# SRAM halves, spare islands placed with the design and pins copied from
# the layout of release 1.1. tambour_pmd_lp reads them from the committed
# frame of that layout, tambour_pmd_sram64 from the released build folder,
# which holds the derivative's.
ifneq ($(filter sram64 lp,$(VARIANT)),)
FLOW_COMMON += flow/spare_islands.tcl eco/spare_settings.tcl flow/pins_copied.tcl \
  $(if $(filter sram64,$(VARIANT)),flow/macros_stacked.tcl flow/cts_stacked.tcl)
RELEASED_BUILD := $(patsubst %/$(VARIANT),%,$(BUILD))
RELEASED_PINS_DEF := $(if $(filter lp,$(VARIANT)),flow/release_1_1_frame.def,$(RELEASED_BUILD)/flow/scan_stitch.def)
export PIN_SOURCE_DEF := $(RELEASED_PINS_DEF)
else
RELEASED_PINS_DEF :=
unexport PIN_SOURCE_DEF
endif

# the ECO of release 1.1 on the routed layout of the flow
ECO_DIR := $(BUILD)/eco
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_GDS := $(ECO_FLOW_DIR)/final.gds

.DEFAULT_GOAL := all
include tools/tools.mk

.PHONY: all synth floorplan place picture check-floorplan cts route gds layout routed-picture \
  clock-report read-path equivalence ci-flow ci-early clean FORCE
all: place

# A stage runs again only when the content of its inputs changes. Each stage
# has a sum file that is rewritten only when the sums of its inputs differ.
define content_sum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sum: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk flow/settings.tcl $(VARIANT_SETTINGS) FORCE
	$(content_sum)

$(NETLIST): $(SYNTH_DIR)/inputs.sum
	$(synth_command)

# layout stages, each with the output of the one before
define layout_stage
$(FLOW_DIR)/$(1).sum: $(2) flow/$(1).tcl $(FLOW_COMMON) tools/tools.mk $(LAYOUT_HOOKS) FORCE
	$$(content_sum)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sum
	$$(call stage_command,$(1))
endef

$(eval $(call layout_stage,floorplan,$(NETLIST)))
$(eval $(call layout_stage,scan_swap,$(FLOW_DIR)/floorplan.odb))
$(eval $(call layout_stage,macros,$(FLOW_DIR)/scan_swap.odb))
$(eval $(call layout_stage,pins,$(FLOW_DIR)/macros.odb $(RELEASED_PINS_DEF)))
$(eval $(call layout_stage,taps,$(FLOW_DIR)/pins.odb))
$(eval $(call layout_stage,pdn,$(FLOW_DIR)/taps.odb))
$(eval $(call layout_stage,global_place,$(FLOW_DIR)/pdn.odb))
$(eval $(call layout_stage,scan_stitch,$(FLOW_DIR)/global_place.odb))
$(eval $(call layout_stage,detail_place,$(FLOW_DIR)/scan_stitch.odb))
$(eval $(call layout_stage,cts,$(FLOW_DIR)/detail_place.odb))
$(eval $(call layout_stage,global_route,$(FLOW_DIR)/cts.odb))
$(eval $(call layout_stage,detail_route,$(FLOW_DIR)/global_route.odb))

floorplan: $(FLOW_DIR)/pdn.odb

place: $(FLOW_DIR)/reports/summary.txt

$(FLOW_DIR)/report.sum: $(FLOW_DIR)/detail_place.odb flow/report.tcl $(FLOW_COMMON) tools/tools.mk $(LAYOUT_HOOKS) FORCE
	$(content_sum)

$(FLOW_DIR)/reports/summary.txt: $(FLOW_DIR)/report.sum
	$(call stage_command,report)

# clock trees and routing; the routed stage also writes final.def and final.v
cts: $(FLOW_DIR)/cts.odb

route: $(FLOW_DIR)/detail_route.odb

$(FLOW_DIR)/final.def: $(FLOW_DIR)/detail_route.odb

# stream out of the routed layout
gds: $(GDS)

$(FLOW_DIR)/gds.sum: $(FLOW_DIR)/final.def scripts/gds.py flow/settings.tcl $(VARIANT_SETTINGS) tools/tools.mk FORCE
	$(content_sum)

$(GDS): $(FLOW_DIR)/gds.sum
	$(gds_command)

layout: $(GDS) $(if $(TIMED_SDC_VARIANT),$(VARIANT_DESIGN))

# The own checks of a routed layout read CHECK_DIR: by default the folder of
# the layout handed off, release 1.6's spare layout, or with VARIANT=fast the
# metal-only ECO's layout, or a variant's own. Another folder with the same
# files may be named, such as those of 1.0, 1.1, 1.5 or the speed grade
# before its spares. Those of make's own layouts are built on demand.
STATUS_FLOW_DIR := $(BUILD)/status_eco/flow
# The layout handed off in release 1.8 is tambour_pmd_lp: without VARIANT
# and CHECK_DIR, make views writes its views.
HANDOFF_VIEWS := $(if $(VARIANT),,$(if $(filter undefined,$(origin CHECK_DIR)),1))
CHECK_DIR ?= $(if $(VARIANT),$(if $(filter fast,$(VARIANT)),$(METAL_FLOW_DIR),$(FLOW_DIR)),$(SPARE_FLOW_DIR))
check_prerequisite = $(if $(filter $(FLOW_DIR),$(CHECK_DIR)),$(FLOW_DIR)/$(1),$(if \
  $(filter $(ECO_FLOW_DIR),$(CHECK_DIR)),$(ECO_GDS),$(if $(filter $(STATUS_FLOW_DIR),$(CHECK_DIR)),status-eco,$(if \
  $(filter $(SPARE_FLOW_DIR),$(CHECK_DIR)),spare,$(if $(filter $(METAL_FLOW_DIR),$(CHECK_DIR)),metal-eco)))))
# the constraints of that layout: 1.1's patched copy, or the project's
CHECK_CONSTRAINTS ?= $(if $(filter $(FLOW_DIR),$(CHECK_DIR)),$(if $(VARIANT),$(TIMED_SDC_DIR),constraints),$(TIMED_SDC_DIR))
# sign-off's parasitics of that layout
CHECK_CONFIG = tambour_pmd$(if $(VARIANT),_$(VARIANT))$(if $(filter $(ECO_FLOW_DIR),$(CHECK_DIR)),_eco)$(if \
  $(filter $(STATUS_FLOW_DIR),$(CHECK_DIR)),_status_eco)$(if $(filter $(SPARE_FLOW_DIR),$(CHECK_DIR)),_spare)$(if \
  $(filter $(METAL_FLOW_DIR),$(CHECK_DIR)),_metal_eco)
CHECK_PARASITICS ?= build/signoff/$(CHECK_CONFIG)/parasitics

# skew and insertion delay at SS and FF, SRAMs and clock gates included,
# with sign-off's parasitics when CLOCK_SPEF_DIR names them
CLOCK_SPEF_DIR ?=
clock-report: $(call check_prerequisite,detail_route.odb)
	FLOW_DIR=$(CHECK_DIR) SDC_FILE=$(FUNC_SDC) $(if $(CLOCK_SPEF_DIR),CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR)) \
	  $(call check_stage_command,clock_report,$(CHECK_DIR)/clock_report.log)
	@cat $(CHECK_DIR)/reports/clock_report.txt

# worst slack of each read-path stage and hold at the SRAM inputs, with
# sign-off's parasitics
read-path: $(call check_prerequisite,detail_route.odb)
	FLOW_DIR=$(CHECK_DIR) SDC_FILE=$(FUNC_SDC) STAGES_SPEF_DIR=$(CHECK_PARASITICS) \
	  $(call check_stage_command,read_path_stages,$(CHECK_DIR)/read_path.log)
	@cat $(CHECK_DIR)/reports/read_path.txt

# picture of the placed layout
picture: $(PICTURE)

$(PICTURE): $(FLOW_DIR)/detail_place.odb scripts/picture.tcl
	@mkdir -p $(@D)
	$(picture_command)

# picture of the routed layout
routed-picture: $(ROUTED_PICTURE)

# The derivative's picture marks the spare islands that it places.
$(ROUTED_PICTURE): $(FLOW_DIR)/detail_route.odb scripts/picture.tcl
	@mkdir -p $(@D)
	$(if $(filter sram64 lp,$(VARIANT)),PICTURE_MARK='spare_*') $(call picture_of,$(FLOW_DIR)/final.def,$@,$(FLOW_DIR)/routed_picture.log)

# floorplan and scan plan held against the placed design
CHECK_SETTINGS ?= $(if $(VARIANT),$(VARIANT_SETTINGS),flow/settings.tcl)
check-floorplan: $(call check_prerequisite,detail_place.odb)
	FLOW_DIR=$(CHECK_DIR) CHECK_SETTINGS=$(CHECK_SETTINGS) $(check_command)

# the derivative's floorplan check on settings with abutting SRAM halves,
# which it must refuse
.PHONY: check-floorplan-seam-case
check-floorplan-seam-case:
	@if $(MAKE) --no-print-directory check-floorplan CHECK_SETTINGS=tests/cases/check_floorplan_sram64_seam.tcl \
	  > $(BUILD)/check_floorplan_seam_case.log 2>&1; then \
	  echo "check-floorplan-seam-case: FAIL, the check passed abutting halves"; exit 1; \
	else grep -c "^FAIL: bank .* halves" $(BUILD)/check_floorplan_seam_case.log; \
	  echo "check-floorplan-seam-case: PASS, the check refused abutting halves"; fi

# equivalence of a layout stage's netlist with the RTL
EQUIV_STAGE ?= detail_place
equivalence: $(FLOW_DIR)/$(EQUIV_STAGE).odb
	$(call equivalence_command,$(EQUIV_STAGE))

# CI: function sign-off of the RTL that the configuration names
SIGNOFF_CONFIG := signoff/tambour_pmd$(if $(VARIANT),_$(VARIANT)).toml
.PHONY: ci-function
ci-function: $(DESIGN_FILE)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/ci_function

# CI: the stitched global placement against the constraints of both modes,
# with legal macros and connected supplies
CI_STAGE := scan_stitch
CI_DIR := $(FLOW_DIR)/ci
ci-flow: $(FLOW_DIR)/$(CI_STAGE).odb
	@status=0; \
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  CHECK_DB=$(FLOW_DIR)/$(CI_STAGE).odb CHECK_SDC=$$sdc \
	    $(call check_stage_command,check_constraints,$(CI_DIR)/constraints_$$(basename $$sdc .sdc).log) || status=1; \
	done; \
	CHECK_DB=$(FLOW_DIR)/$(CI_STAGE).odb CHECK_PLACEMENT=global \
	  $(call check_stage_command,check_layout,$(CI_DIR)/layout.log) || status=1; \
	if [ $$status -ne 0 ]; then echo "ci-flow: FAILED, see the lines marked FAIL above"; fi; \
	exit $$status

# The early sign-off run reads the same stage as DEF.
ci-early: $(FLOW_DIR)/$(CI_STAGE).odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/$(CI_STAGE).def --out $(BUILD)/signoff/early

# Figures of the routed netlist that sign-off does not measure: standard-cell
# power at three loads, the gated share of core_clk flops and the SLVT share.
# They read the layout as it stands and rebuild none of it.
.PHONY: power power-worst gating-share slvt-share
# CHECK_OUT keeps the outputs of one layout's checks apart from another's.
CHECK_OUT ?= $(BUILD)
REPORT_DIR := $(CHECK_OUT)/reports
ROUTED_NETLIST := $(CHECK_DIR)/final.v
KIT_DIR = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(KIT_DIR)/lef/$(SRAM_MASTER).lef
POWER_THREADS ?= 4
# sign-off's extraction when it is newer than the layout, else our own
POWER_SPEF ?= $(CHECK_PARASITICS)/TT.spef
POWER_SIMULATOR := tools/power_sim.sh

POWER_REPORT = python3 scripts/power_report.py --design $(DESIGN_FILE) --netlist $(ROUTED_NETLIST) --def $(CHECK_DIR)/final.def \
  --spef $(POWER_SPEF) --sdc $(FUNC_SDC) $(addprefix --lef ,$(CELL_LEFS)) \
  --macro-model tb/models/$(SRAM_MASTER).sv --kit-models $(KIT_DIR)/verilog/stdcell \
  --simulator $(POWER_SIMULATOR) --threads $(POWER_THREADS) $(POWER_OPTIONS)

power: $(DESIGN_FILE)
	@mkdir -p $(REPORT_DIR)
	$(POWER_REPORT) --out $(CHECK_OUT)/power --report $(REPORT_DIR)/power.txt

# The same runs with random data on the inputs between transfers give the
# worst case, whose ratios have no limit.
power-worst: $(DESIGN_FILE)
	@mkdir -p $(REPORT_DIR)
	$(POWER_REPORT) --plusarg +between_beats=random --worst-case \
	  --out $(CHECK_OUT)/power_worst --report $(REPORT_DIR)/power_worst.txt

# The same three loads on an unrouted stage of this build's flow (STAGE),
# so that a layout change can be judged before routing: the layout tool
# writes the stage's netlist and DEF, and the timer estimates the wires from
# the placement in place of a SPEF.
.PHONY: power-stage
STAGE ?= cts
POWER_STAGES := detail_place cts
STAGE_NETLIST_DIR := $(FLOW_DIR)/power_stage
ifneq ($(filter power-stage,$(MAKECMDGOALS)),)
ifeq ($(filter $(POWER_STAGES),$(STAGE)),)
$(error power-stage: STAGE=$(STAGE) is none of $(POWER_STAGES))
endif
endif

$(STAGE_NETLIST_DIR)/%.def $(STAGE_NETLIST_DIR)/%.v: $(FLOW_DIR)/%.odb scripts/stage_netlist.tcl
	FLOW_DIR=$(FLOW_DIR) POWER_STAGE=$* $(call check_stage_command,stage_netlist,$(STAGE_NETLIST_DIR)/$*.log)

power-stage: $(FLOW_DIR)/$(STAGE).odb $(STAGE_NETLIST_DIR)/$(STAGE).def $(STAGE_NETLIST_DIR)/$(STAGE).v $(DESIGN_FILE)
	@mkdir -p $(BUILD)/reports
	python3 scripts/power_report.py --estimate --design $(DESIGN_FILE) --netlist $(STAGE_NETLIST_DIR)/$(STAGE).v \
	  --def $(STAGE_NETLIST_DIR)/$(STAGE).def --sdc $(FUNC_SDC) $(addprefix --lef ,$(CELL_LEFS)) \
	  --macro-model tb/models/$(SRAM_MASTER).sv --kit-models $(KIT_DIR)/verilog/stdcell \
	  --simulator $(POWER_SIMULATOR) --threads $(POWER_THREADS) $(POWER_OPTIONS) \
	  --out $(BUILD)/power_stage/$(STAGE) --report $(BUILD)/reports/power_$(STAGE).txt

# The standard-cell power of the layout split into groups for a power plan:
# the three loads of `make power` in CHECK_OUT and sign-off's own run of
# CHECK_CONFIG, with the chains of the hold buffers. POWER_SPLIT_AGAINST_DIR,
# _OUT and _CONFIG name a second layout in the same way, such as 1.6's
# (build/spare/flow, build/spare, tambour_pmd_spare), to set beside it.
.PHONY: power-split power-split-case
POWER_SPLIT_AGAINST_DIR ?=
POWER_SPLIT_AGAINST_OUT ?=
POWER_SPLIT_AGAINST_CONFIG ?=
POWER_SPLIT_AGAINST := $(POWER_SPLIT_AGAINST_DIR)$(POWER_SPLIT_AGAINST_OUT)$(POWER_SPLIT_AGAINST_CONFIG)
POWER_SPLIT_LEFS = $(sort $(CELL_LEFS) $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram_256x64.lef)
POWER_SPLIT_OUT = $(REPORT_DIR)/power_split_$(CHECK_CONFIG)
# $(1) option prefix, $(2) flow folder, $(3) output folder of its checks, $(4) sign-off folder
power_split_inputs = --$(1)instances $(3)/reports/power_instances.csv \
  --$(1)signoff build/signoff/$(4)/power/instances.tsv --$(1)signoff-report build/signoff/$(4)/report.json \
  --$(1)netlist $(2)/final.v --$(1)def $(2)/final.def \
  $(if $(wildcard $(2)/spare_cells.tsv),--$(1)spares $(2)/spare_cells.tsv) --$(1)label $(4) \
  --$(1)saif $(3)/power/workload/pins.saif
# the workload run's core_clk period, that of the design file
POWER_SPLIT_PERIOD = $(shell python3 -c "import json; print(json.load(open('$(DESIGN_FILE)'))['clocks'][0]['period_ns'])")
POWER_SPLIT = python3 scripts/power_split.py $(addprefix --lef ,$(POWER_SPLIT_LEFS)) --period-ns $(POWER_SPLIT_PERIOD) \
  $(call power_split_inputs,,$(CHECK_DIR),$(CHECK_OUT),$(CHECK_CONFIG))

power-split:
	$(if $(POWER_SPLIT_AGAINST),$(if $(and $(POWER_SPLIT_AGAINST_DIR),$(POWER_SPLIT_AGAINST_OUT),$(POWER_SPLIT_AGAINST_CONFIG)),,\
	  $(error power-split: POWER_SPLIT_AGAINST_DIR, _OUT and _CONFIG are given together or not at all)))
	@mkdir -p $(REPORT_DIR)
	$(POWER_SPLIT) $(if $(POWER_SPLIT_AGAINST),$(call power_split_inputs,against-,$(POWER_SPLIT_AGAINST_DIR),$(POWER_SPLIT_AGAINST_OUT),$(POWER_SPLIT_AGAINST_CONFIG))) \
	  --report $(POWER_SPLIT_OUT).txt --csv $(POWER_SPLIT_OUT).csv --hold-csv $(POWER_SPLIT_OUT)_hold.csv

# Damaged copies of the layout's inputs, on each of which the split must
# fail with its own message: sign-off's list and the instance table, each
# once without its first hold buffer and once with a line cut short.
# argparse keeps the last of a repeated option, so the damaged copy given
# after the inputs stands in for its original.
POWER_SPLIT_CASES_DIR = $(CHECK_OUT)/power_split_cases
power-split-case:
	@rm -rf $(POWER_SPLIT_CASES_DIR); cases=$(POWER_SPLIT_CASES_DIR); \
	signoff=build/signoff/$(CHECK_CONFIG)/power/instances.tsv; instances=$(REPORT_DIR)/power_instances.csv; \
	mkdir -p $$cases/signoff_missing $$cases/signoff_unreadable $$cases/instances_missing $$cases/instances_unreadable; \
	awk -F'\t' '$$1 !~ /^hold[0-9]/ || found++' $$signoff > $$cases/signoff_missing/instances.tsv; \
	echo 'instances.tsv lacks 1 instance of the netlist, such as hold' > $$cases/signoff_missing/expected; \
	awk -F'\t' -v OFS='\t' 'NR == 3 { NF = 4 } { print }' $$signoff > $$cases/signoff_unreadable/instances.tsv; \
	echo 'instances.tsv: cannot read line 3' > $$cases/signoff_unreadable/expected; \
	awk -F, '$$1 !~ /^hold[0-9]/ || found++' $$instances > $$cases/instances_missing/power_instances.csv; \
	echo 'power_instances.csv lacks 1 instance of the netlist, such as hold' > $$cases/instances_missing/expected; \
	awk -F, -v OFS=, 'NR == 3 { NF = 12 } { print }' $$instances > $$cases/instances_unreadable/power_instances.csv; \
	echo 'power_instances.csv: cannot read line 3' > $$cases/instances_unreadable/expected
	@passed=0; failed=0; \
	for case in $(POWER_SPLIT_CASES_DIR)/*/; do \
	  case=$${case%/}; name=$$(basename $$case); log=$$case/split.log; expected=$$(cat $$case/expected); \
	  damaged=$$(ls $$case | grep -E '^(instances\.tsv|power_instances\.csv)$$'); \
	  if [ "$$damaged" = instances.tsv ]; then option=--signoff; else option=--instances; fi; \
	  if $(POWER_SPLIT) $$option $$case/$$damaged --report $$case/split.txt --csv $$case/split.csv \
	    --hold-csv $$case/split_hold.csv > $$log 2>&1; then \
	    echo "$$name: FAIL, the split passed on it"; failed=$$((failed + 1)); \
	  elif grep -q -F "$$expected" $$log; then \
	    echo "$$name: PASS, the split failed on it: $$(grep -m 1 -F "$$expected" $$log | cut -c1-140)"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "$$name: FAIL, the split failed for another reason, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

gating-share:
	@mkdir -p $(REPORT_DIR)
	python3 scripts/gating_share.py $(ROUTED_NETLIST) $(CELL_LEFS) $(GATING_OPTIONS) \
	  --report $(REPORT_DIR)/gating_share.txt

# with where the SLVT cells come from against the netlist of synthesis
slvt-share:
	@mkdir -p $(REPORT_DIR)
	python3 scripts/slvt_share.py $(ROUTED_NETLIST) --synth $(NETLIST) $(addprefix --lef ,$(CELL_LEFS)) \
	  $(SLVT_OPTIONS) --report $(REPORT_DIR)/slvt_share.txt

# Where a layout's static drop comes from: sign-off's drop map and power
# of IR_CONFIG by unit and 20 um tile, beside those of IR_AGAINST. It reads
# the sign-off folders of a whole run and rebuilds nothing.
.PHONY: ir-map
IR_CONFIG ?= tambour_pmd_fast
IR_DEF ?= $(BUILD)/fast/flow/final.def
IR_AGAINST ?= tambour_pmd_eco
IR_AGAINST_DEF ?= $(BUILD)/eco/flow/final.def
ir-map:
	@mkdir -p $(REPORT_DIR)
	python3 scripts/ir_drop_map.py --ir $(BUILD)/signoff/$(IR_CONFIG)/ir --power $(BUILD)/signoff/$(IR_CONFIG)/power/instances.tsv \
	  --def $(IR_DEF) --compare-ir $(BUILD)/signoff/$(IR_AGAINST)/ir \
	  --compare-power $(BUILD)/signoff/$(IR_AGAINST)/power/instances.tsv --compare-def $(IR_AGAINST_DEF) \
	  --lef $(KIT_DIR)/lef/fakeram_256x128.lef --lef $(KIT_DIR)/lef/fakeram_256x64.lef \
	  --report $(REPORT_DIR)/ir_map_$(IR_CONFIG).txt

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

FORCE:

# CI: the test command that the README gives
.PHONY: ci
ci:
	THREADS=$(THREADS) BUILD=$(BUILD) bash scripts/ci.sh

# scan shift of the routed netlist through every chain, and the damaged
# copies of tests/cases, each of which must fail
SCAN_THREADS ?= 4
SCAN_CASES := $(sort $(wildcard tests/cases/scan_shift_*.txt))
SCAN_SHIFT := tools/scan_shift.sh --netlist $(CHECK_DIR)/final.v --chains $(CHECK_DIR)/scan_chains.tsv \
  --threads $(SCAN_THREADS)

.PHONY: scan-shift scan-shift-cases
scan-shift:
	$(SCAN_SHIFT) --out $(CHECK_OUT)/scan_shift

scan-shift-cases:
	@mkdir -p $(CHECK_OUT)/scan_shift_cases; passed=0; failed=0; \
	for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .txt); log=$(CHECK_OUT)/scan_shift_cases/$$name.log; \
	  $(SCAN_SHIFT) --case $$case --out $(CHECK_OUT)/scan_shift_cases/$$name > $$log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q -E '^[1-9][0-9]* passed, [1-9][0-9]* failed$$' $$log; then \
	    echo "$$name: PASS, the test failed on it: $$(tail -n 1 $$log)"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: FAIL, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Hand-off views of the routed block: GDS, abstract LEF, netlist, SPEF and
# a timing model for each corner, and the SDC of each mode
.PHONY: views views-check views-cases
VIEWS_DIR := $(CHECK_OUT)/views
VIEWS := layout func shift SS TT FF
VIEW_CORNERS := SS TT FF
TIMER ?= sta
# Set here, not taken from the environment, so that a make for another
# layout started from this one's recipe gets its own
export SIGNOFF_PARASITICS = $(CHECK_PARASITICS)
# The models' port figures are read back and tabled at this transition (ps)
# on the clock and data pins.
export PORT_TRANSITION ?= 40

ifeq ($(HANDOFF_VIEWS),1)
views:
	@$(MAKE) --no-print-directory VARIANT=lp BUILD=$(BUILD)/lp THREADS=$(THREADS) views
else
views: $(call check_prerequisite,final.gds)
	@rm -rf $(VIEWS_DIR)/tambour_pmd* $(VIEWS_DIR)/notes.txt $(VIEWS_DIR)/port_timing.txt \
	  $(VIEWS_DIR)/logs $(VIEWS_DIR)/work
	@mkdir -p $(VIEWS_DIR)/logs
	@for view in $(VIEWS); do \
	  echo "view $$view"; \
	  $(call view_command,$$view); \
	done
	cp $(CHECK_DIR)/final.gds $(VIEWS_DIR)/tambour_pmd.gds
	cp $(ROUTED_NETLIST) $(VIEWS_DIR)/tambour_pmd.v
	cp $(CHECK_DIR)/scan_chains.tsv $(VIEWS_DIR)/tambour_pmd_scan_chains.tsv
	@$(MAKE) --no-print-directory views-check
endif

# Read-back of the LEF in the layout tool and of each model in the timer,
# then the checks of every view and the port timing table. A read-back that
# fails is left to the checks, which report it.
views-check:
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "read-back of the LEF"
	-@$(call view_command,read_lef)
	@for corner in $(VIEW_CORNERS); do \
	  echo "read-back of the $$corner model"; \
	  log=$(VIEWS_DIR)/logs/liberty_$$corner.log; \
	  LIBERTY=$(VIEWS_DIR)/tambour_pmd_$$corner.lib LOADS_SDC=$(VIEWS_DIR)/tambour_pmd_func.sdc \
	    WORK_DIR=$(VIEWS_DIR)/work/read_back \
	    $(TIMER) -no_init -no_splash -exit scripts/views_liberty.tcl > $$log 2>&1 \
	    || echo "read-back of the $$corner model failed, see $$log"; \
	done
	python3 scripts/views.py $(VIEWS_DIR) tambour_pmd --flow-dir $(CHECK_DIR) \
	  --signoff-parasitics $(SIGNOFF_PARASITICS) --transition $(PORT_TRANSITION)

# Damaged copies of the views, on each of which the checks must fail
VIEWS_CASES_DIR := $(CHECK_OUT)/views_cases
views-cases:
	@rm -rf $(VIEWS_CASES_DIR)
	python3 scripts/views_cases.py $(VIEWS_DIR) $(VIEWS_CASES_DIR) tambour_pmd
	@passed=0; failed=0; \
	for case in $(VIEWS_CASES_DIR)/*/; do \
	  name=$$(basename $$case); log=$$case/check.log; expected=$$(cat $$case/expected); \
	  $(MAKE) --no-print-directory views-check VIEWS_DIR=$$case > $$log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q -F "FAIL: $$expected" $$log; then \
	    echo "$$name: PASS, the checks failed on it: $$(grep -m 1 -F "FAIL: $$expected" $$log | cut -c1-110)"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "$$name: FAIL, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Sign-off of tambour_pmd_lp, the layout handed off, then the figures that
# sign-off does not measure and the views; SIGNOFF_STEPS names some steps
# alone. The earlier layouts are built at the commit of release 1.9
# (README, Configurations).
.PHONY: signoff
SIGNOFF_STEPS ?=
signoff:
	$(MAKE) --no-print-directory VARIANT=lp BUILD=$(BUILD)/lp THREADS=$(THREADS) layout
	$(MAKE) --no-print-directory BUILD=$(BUILD) THREADS=$(THREADS) release-1-1
	THREADS=$(THREADS) BUILD=$(BUILD) bash scripts/signoff_all.sh $(SIGNOFF_STEPS)

# The routed layout of release 1.1, rebuilt from the commit of release 1.9,
# against which sign-off holds the pins and outline of tambour_pmd_lp, and
# its frame, which must equal the committed one that the flow copies pins from
RELEASE_COMMIT := 2e4748e45e9a3c2e6adcbeb1031edf90ad779d0d
RELEASE_1_1_DIR := $(BUILD)/release_1_1
.PHONY: release-1-1
release-1-1: $(RELEASE_1_1_DIR)/frame.def

$(RELEASE_1_1_DIR)/frame.def: flow/release_1_1_frame.def scripts/pin_frame.py
	rm -rf $(RELEASE_1_1_DIR) && mkdir -p $(RELEASE_1_1_DIR)/source
	git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_1_1_DIR)/source
	MAKEFLAGS= $(MAKE) --no-print-directory -C $(RELEASE_1_1_DIR)/source BUILD=build VARIANT= THREADS=$(THREADS) eco \
	  > $(RELEASE_1_1_DIR)/build.log 2>&1 \
	  || { tail -30 $(RELEASE_1_1_DIR)/build.log; exit 1; }
	python3 scripts/pin_frame.py $(RELEASE_1_1_DIR)/source/build/eco/flow/final.def $@ \
	  --source "the routed layout of release 1.1, build/eco/flow/final.def at commit $(RELEASE_COMMIT)"

# The bench at other core_clk periods, in a scratch copy of the project:
# its twelve runs in the simulator of tools/tools.mk, at 904.2 ps by the
# bench's own script and at each of BENCH_PERIODS, then BENCH_SWEEP_RUNS
# at each period of BENCH_SWEEP (800 to 1000 ps in 5 ps steps)
.PHONY: bench-sweep
BENCH_SWEEP_DIR ?= $(BUILD)/bench_sweep
BENCH_PERIODS ?= 0.8138
BENCH_SWEEP_RUNS ?= partial errors
BENCH_SWEEP ?= $(shell seq 0.800 0.005 1.000)
bench-sweep:
	SIMULATOR_CMD="$(BENCH_SIMULATOR)" bash scripts/bench_sweep.sh none $(BENCH_SWEEP_DIR) "$(BENCH_PERIODS)" \
	  "$(BENCH_SWEEP_RUNS)" "$(BENCH_SWEEP)"

# the planted faults of tests/faults/bench_*.patch, each of which the bench
# must catch with the check that the cleared ERRORS bits stay clear
.PHONY: bench-faults
bench-faults:
	SIMULATOR_CMD="$(BENCH_SIMULATOR)" bash scripts/bench_faults.sh $(BUILD)/bench_faults

# The directed cases of tests/tambour_pmd_cases_tb.sv on the RTL and on the
# low-power derivative's copy, and the planted faults of tests/faults, each
# of which must fail the cases named after it
.PHONY: cases-bench cases-bench-faults
CASES_BENCH_DIR ?= $(BUILD)/cases_bench
CASES_BENCH = SIMULATOR_CMD="$(CASES_BENCH_SIMULATOR)" bash scripts/cases_bench.sh
CASES_FAULTS := cases_index_range_discard:index_range_discard,index_range_after_core_reset \
  cases_demapper_linear:demapper_outer_point,demapper_inner_sinr20 \
  cases_demapper_no_saturation:demapper_large_amplitude

cases-bench: lp-rtl-copies
	@status=0; \
	$(CASES_BENCH) rtl $(CASES_BENCH_DIR)/rtl || status=1; \
	$(CASES_BENCH) $(LP_RTL_DIR) $(CASES_BENCH_DIR)/lp || status=1; \
	if [ $$status -eq 0 ]; then echo "cases-bench: PASS"; else echo "cases-bench: FAIL"; fi; exit $$status

cases-bench-faults:
	@status=0; \
	for entry in $(CASES_FAULTS); do \
	  fault=$${entry%%:*}; \
	  rm -rf $(CASES_BENCH_DIR)/$$fault && mkdir -p $(CASES_BENCH_DIR)/$$fault && \
	  cp -r rtl $(CASES_BENCH_DIR)/$$fault/rtl && \
	  (cd $(CASES_BENCH_DIR)/$$fault && patch -p1 -s < $(CURDIR)/tests/faults/$$fault.patch) \
	  || { echo "$$fault: FAIL, the patch does not apply"; status=1; continue; }; \
	  $(CASES_BENCH) $(CASES_BENCH_DIR)/$$fault/rtl $(CASES_BENCH_DIR)/$$fault/run > /dev/null; \
	  for case in $$(echo $${entry#*:} | tr , ' '); do \
	    if grep -q "^$$case: FAIL" $(CASES_BENCH_DIR)/$$fault/run/summary.txt; then \
	      echo "$$fault, $$case: caught"; \
	    else echo "$$fault, $$case: not caught"; status=1; fi; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "cases-bench-faults: PASS"; else echo "cases-bench-faults: FAIL"; fi; exit $$status

# The two-macro bank of tambour_pmd_sram64 against a 256x128 reference, and
# the planted fault of tests/faults that it must catch
.PHONY: sram64-bank-bench sram64-bank-fault
SRAM64_BENCH_DIR ?= $(BUILD)/sram64_bank
sram64-bank-bench:
	SIMULATOR_CMD="$(BENCH_SIMULATOR)" bash scripts/sram64_bank_bench.sh $(SRAM64_BENCH_DIR)/wrapper

sram64-bank-fault:
	rm -rf $(SRAM64_BENCH_DIR)/fault && mkdir -p $(SRAM64_BENCH_DIR)/fault/rtl
	cp -r rtl/sram64 $(SRAM64_BENCH_DIR)/fault/rtl/
	cd $(SRAM64_BENCH_DIR)/fault && patch -p1 -s < $(CURDIR)/tests/faults/sram64_bank_swapped_halves.patch
	@if SIMULATOR_CMD="$(BENCH_SIMULATOR)" bash scripts/sram64_bank_bench.sh $(SRAM64_BENCH_DIR)/fault/run \
	  $(SRAM64_BENCH_DIR)/fault/rtl/sram64/tambour_sram.sv; then \
	  echo "sram64-bank-fault: FAIL, the bench passed on the planted fault"; exit 1; \
	else echo "sram64-bank-fault: PASS, the bench caught the planted fault"; fi

# The RTL of tambour_pmd_lp against that of 1.5: each run of the bench on
# both copies, with every output port traced at each clock edge, and the
# planted fault of tests/faults that the compare must catch. Both targets
# run from the released build folder, without VARIANT.
.PHONY: lp-rtl-compare lp-rtl-compare-fault lp-rtl-copies
LP_COMPARE_DIR ?= $(BUILD)/lp_rtl_compare
LP_RTL_DIR := $(BUILD)/lp/rtl
# two runs side by side, each on the status bench's two threads
LP_COMPARE = SIMULATOR_CMD="$(STATUS_BENCH_SIMULATOR)" bash scripts/rtl_compare.sh -j 2 $(STATUS_RTL_DIR)
lp-rtl-copies:
	@if [ -n "$(VARIANT)" ]; then echo "lp-rtl-compare: run it without VARIANT"; exit 2; fi
	@$(MAKE) --no-print-directory BUILD=$(BUILD) THREADS=$(THREADS) status-rtl
	@$(MAKE) --no-print-directory VARIANT=lp BUILD=$(BUILD)/lp THREADS=$(THREADS) $(LP_RTL_DIR)/copied

lp-rtl-compare: lp-rtl-copies
	$(LP_COMPARE) $(LP_RTL_DIR) $(LP_COMPARE_DIR)/lp

lp-rtl-compare-fault: lp-rtl-copies
	rm -rf $(LP_COMPARE_DIR)/fault && mkdir -p $(LP_COMPARE_DIR)/fault/rtl/lp $(LP_COMPARE_DIR)/fault/lp
	cp rtl/lp/tambour_bank_pair.sv $(LP_COMPARE_DIR)/fault/rtl/lp/
	cd $(LP_COMPARE_DIR)/fault && patch -p1 -s < $(CURDIR)/tests/faults/lp_sram_gate_late.patch
	cp $(LP_RTL_DIR)/*.sv $(LP_COMPARE_DIR)/fault/lp/
	cp $(LP_COMPARE_DIR)/fault/rtl/lp/tambour_bank_pair.sv $(LP_COMPARE_DIR)/fault/lp/
	@if $(LP_COMPARE) $(LP_COMPARE_DIR)/fault/lp $(LP_COMPARE_DIR)/fault/run; then \
	  echo "lp-rtl-compare-fault: FAIL, the compare passed on the planted fault"; exit 1; \
	else echo "lp-rtl-compare-fault: PASS, the compare caught the planted fault"; fi

# model checks of the soft buffer in Murphi
.PHONY: model
model:
	@command -v rumur > /dev/null || { apt-get update && DEBIAN_FRONTEND=noninteractive apt-get install -y rumur; }
	MURPHI_WORK=$(BUILD)/murphi bash model/murphi/run.sh

# four-state check that no control output is unknown after reset, and the
# planted fault of tests/faults that it must catch
.PHONY: reset-check reset-check-fault
# RESET_CHECK_RTL names another copy of the RTL, such as the status ECO's.
RESET_CHECK_RTL ?= rtl
RESET_CHECK_DIR ?= $(BUILD)/reset_check
reset-check:
	bash tools/reset_check.sh $(RESET_CHECK_DIR) $(RESET_CHECK_RTL)

reset-check-fault:
	rm -rf $(BUILD)/reset_check_fault/rtl && mkdir -p $(BUILD)/reset_check_fault
	cp -r rtl $(BUILD)/reset_check_fault/rtl
	cd $(BUILD)/reset_check_fault && patch -p1 -s < $(CURDIR)/tests/faults/reset_check_unknown_done.patch
	@if bash tools/reset_check.sh $(BUILD)/reset_check_fault/runs $(BUILD)/reset_check_fault/rtl; then \
	  echo "reset-check-fault: FAIL, the check passed on the planted fault"; exit 1; \
	else echo "reset-check-fault: PASS, the check caught the planted fault"; fi

# ECO of release 1.1 on the routed database of 1.0: delay on the scan_en
# tree where its paths miss hold in scan shift. The 1.0 constraints and
# flow stay as released; the ECO's shift constraints are a patched copy.
.PHONY: eco eco-timing
eco: $(ECO_GDS)

ALL_SDC_FILES := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
$(BUILD)/constraints.sum: $(ALL_SDC_FILES) $(ECO_PATCH) $(VARIANT_SDC_PATCH) FORCE
	$(content_sum)

$(TIMED_SDC_DIR)/common.tcl $(if $(TIMED_SDC_VARIANT),$(TIMED_SDC_DIR)/func.sdc): $(ECO_SHIFT_SDC) ;

# A variant with a clock of its own gets a design file of its own, which its
# sign-off configuration names: design.json with that clock's period.
$(VARIANT_DESIGN): design.json $(FUNC_SDC) scripts/variant_design.py $(if $(VARIANT_RTL_DIR),$(VARIANT_RTL_DIR)/copied)
	python3 scripts/variant_design.py design.json $(FUNC_SDC) $(VARIANT_SETTINGS) $@ \
	  $(if $(VARIANT_RTL_DIR),--rtl-dir $(VARIANT_RTL_DIR) --macro $(SRAM_MASTER))

$(ECO_SHIFT_SDC): $(BUILD)/constraints.sum
	rm -rf $(TIMED_SDC_DIR)
	mkdir -p $(TIMED_SDC_DIR)
	cp $(ALL_SDC_FILES) $(TIMED_SDC_DIR)/
	patch -d $(BUILD) -p1 -s < $(ECO_PATCH)
	$(if $(VARIANT_SDC_PATCH),patch -d $(BUILD) -p1 -s < $(VARIANT_SDC_PATCH))

# The ECO's folder holds the files that the own checks read, under the
# flow's names: detail_route.odb is the ECO's routed database and
# detail_place.def its DEF; the scan chains and the floorplan before
# placement are those of 1.0, which the ECO does not change.
$(ECO_FLOW_DIR)/eco.sum: $(FLOW_DIR)/detail_route.odb $(ECO_SHIFT_SDC) eco/scan_en.tcl eco/settings.tcl \
  $(FLOW_COMMON) tools/tools.mk $(LAYOUT_HOOKS) FORCE
	$(content_sum)

$(ECO_FLOW_DIR)/eco.odb: $(ECO_FLOW_DIR)/eco.sum
	$(eco_command)
	ln -sfn eco.odb $(ECO_FLOW_DIR)/detail_route.odb
	ln -sfn final.def $(ECO_FLOW_DIR)/detail_place.def
	cp $(FLOW_DIR)/scan_chains.tsv $(FLOW_DIR)/scan_swap.def $(ECO_FLOW_DIR)/

$(ECO_FLOW_DIR)/gds.sum: $(ECO_FLOW_DIR)/eco.odb scripts/gds.py flow/settings.tcl tools/tools.mk FORCE
	$(content_sum)

$(ECO_GDS): $(ECO_FLOW_DIR)/gds.sum
	$(eco_gds_command)

# The status ECO of release 1.5 on the routed layout of 1.1: the RTL with
# eco/status_wait.patch, in a copy that is synthesized, and the cones of the
# registers that it adds or changes, built into 1.1's routed database. The
# RTL and scripts of 1.0 and 1.1 stay as they are. With VARIANT=compact the
# same fix goes into the compact derivative's routed database of 1.2
# (tambour_pmd_compact_status_eco of release 1.9), the patched RTL
# synthesized with the compact's settings.
.PHONY: status-eco status-rtl status-synth status-equivalence status-plan
STATUS_ECO_VARIANTS := compact
STATUS_START_DIR := $(if $(VARIANT),$(FLOW_DIR),$(ECO_FLOW_DIR))
STATUS_START_DB := $(if $(VARIANT),$(FLOW_DIR)/detail_route.odb,$(ECO_FLOW_DIR)/eco.odb)
STATUS_LAYOUT := $(if $(VARIANT),the compact derivative of 1.2,1.1)
# the layout's own stitching and start choice (eco/status_VARIANT.tcl)
STATUS_ECO_SETTINGS := $(if $(VARIANT),eco/status_$(VARIANT).tcl)
ifneq ($(filter status-eco status-plan status-equivalence status-bench-netlists,$(MAKECMDGOALS)),)
ifneq ($(VARIANT),)
ifeq ($(filter $(STATUS_ECO_VARIANTS),$(VARIANT)),)
$(error the status ECO is built on 1.1's layout or with VARIANT=$(STATUS_ECO_VARIANTS), not VARIANT=$(VARIANT))
endif
endif
endif
STATUS_DIR := $(BUILD)/status_eco
STATUS_PATCH := eco/status_wait.patch
STATUS_RTL_DIR := $(STATUS_DIR)/rtl
STATUS_RTL_FILES := $(patsubst rtl/%,$(STATUS_RTL_DIR)/%,$(RTL_FILES))
STATUS_SYNTH_DIR := $(STATUS_DIR)/synth
STATUS_NETLIST := $(STATUS_SYNTH_DIR)/tambour_pmd.v
STATUS_GDS := $(STATUS_FLOW_DIR)/final.gds
STATUS_DESIGN := $(STATUS_DIR)/design.json
status-eco: $(STATUS_GDS) $(STATUS_DESIGN)

$(STATUS_DIR)/rtl.sum: $(RTL_FILES) $(STATUS_PATCH) FORCE
	$(content_sum)

$(STATUS_RTL_DIR)/patched: $(STATUS_DIR)/rtl.sum
	rm -rf $(STATUS_RTL_DIR)
	cp -r rtl $(STATUS_RTL_DIR)
	patch -d $(STATUS_DIR) -p1 -s --no-backup-if-mismatch < $(STATUS_PATCH)
	cp $(STATUS_DIR)/rtl.sum $@

status-rtl: $(STATUS_RTL_DIR)/patched

# the released layout's pins, which the 256x64 derivative copies
ifneq ($(filter sram64,$(VARIANT)),)
$(RELEASED_PINS_DEF): FORCE
	@$(MAKE) --no-print-directory VARIANT= BUILD=$(RELEASED_BUILD) THREADS=$(THREADS) $(RELEASED_BUILD)/flow/scan_stitch.odb
endif

# a variant's RTL copy
ifneq ($(VARIANT_RTL_DIR),)
.PHONY: variant-rtl
$(BUILD)/rtl.sum: $(RELEASED_RTL_FILES) $(STATUS_PATCH) $(wildcard rtl/$(VARIANT)/*.sv) FORCE
	$(content_sum)

$(VARIANT_RTL_DIR)/copied: $(BUILD)/rtl.sum
	rm -rf $(VARIANT_RTL_DIR)
	mkdir -p $(VARIANT_RTL_DIR)
	cp $(RELEASED_RTL_FILES) $(VARIANT_RTL_DIR)/
	patch -d $(BUILD) -p1 -s --no-backup-if-mismatch < $(STATUS_PATCH)
	$(if $(wildcard rtl/$(VARIANT)/*.sv),cp rtl/$(VARIANT)/*.sv $(VARIANT_RTL_DIR)/)
	cp $< $@

$(RTL_FILES): $(VARIANT_RTL_DIR)/copied ;

variant-rtl: $(VARIANT_RTL_DIR)/copied
endif

$(STATUS_DESIGN): $(DESIGN_FILE) $(STATUS_RTL_DIR)/patched scripts/patched_design.py
	python3 scripts/patched_design.py $(DESIGN_FILE) $(STATUS_RTL_DIR) $@

# synthesis of the copy, by the project's own rules in a folder of its own
$(STATUS_NETLIST): $(STATUS_RTL_DIR)/patched FORCE
	@$(MAKE) --no-print-directory BUILD=$(STATUS_DIR) RTL_FILES="$(STATUS_RTL_FILES)" THREADS=$(THREADS) synth

status-synth: $(STATUS_NETLIST)

$(STATUS_FLOW_DIR)/cones.sum: $(STATUS_NETLIST) $(STATUS_START_DB) eco/status_cones.tcl eco/status_settings.tcl \
  flow/settings.tcl tools/tools.mk FORCE
	$(content_sum)

$(STATUS_FLOW_DIR)/cones.tcl: $(STATUS_FLOW_DIR)/cones.sum
	$(status_cones_command)

# The ECO's decisions and the free sites around its new cells, written
# before it places or routes anything (reports/eco_plan.txt)
status-plan: $(STATUS_FLOW_DIR)/cones.tcl $(STATUS_START_DB) $(STATUS_ECO_SETTINGS)
	@mkdir -p $(STATUS_FLOW_DIR)/reports
	$(status_plan_command)
	@cat $(STATUS_FLOW_DIR)/reports/eco_plan.txt

# As for 1.1, the ECO's folder holds the files that the own checks read,
# under the flow's names; the floorplan before placement is that of the
# start layout's flow (1.0, or the compact derivative).
$(STATUS_FLOW_DIR)/eco.sum: $(STATUS_FLOW_DIR)/cones.tcl $(STATUS_START_DB) eco/status_wait.tcl eco/status_settings.tcl \
  $(STATUS_ECO_SETTINGS) \
  $(FLOW_COMMON) tools/tools.mk $(LAYOUT_HOOKS) FORCE
	$(content_sum)

$(STATUS_FLOW_DIR)/eco.odb: $(STATUS_FLOW_DIR)/eco.sum
	$(status_eco_command)
	ln -sfn eco.odb $(STATUS_FLOW_DIR)/detail_route.odb
	ln -sfn final.def $(STATUS_FLOW_DIR)/detail_place.def
	cp $(FLOW_DIR)/scan_swap.def $(STATUS_FLOW_DIR)/

$(STATUS_FLOW_DIR)/gds.sum: $(STATUS_FLOW_DIR)/eco.odb scripts/gds.py flow/settings.tcl tools/tools.mk FORCE
	$(content_sum)

$(STATUS_GDS): $(STATUS_FLOW_DIR)/gds.sum
	$(status_gds_command)

# picture of the status ECO's layout with its new cells marked
.PHONY: status-picture
STATUS_PICTURE := doc/images/$(if $(VARIANT),$(VARIANT)_)status_eco.png
status-picture: $(STATUS_PICTURE)

$(STATUS_PICTURE): $(STATUS_FLOW_DIR)/eco.odb scripts/picture.tcl
	PICTURE_MARK='eco_status_*' PICTURE_MARK_FILE=$(STATUS_FLOW_DIR)/reports/eco_cells.tsv \
	  $(call picture_of,$(STATUS_FLOW_DIR)/final.def,$@,$(STATUS_FLOW_DIR)/picture.log)

# The status bench at ring_clk periods of 10 to 100 ns, at both core
# grades and at a 2 ns core clock, where the 64-cycle count ends the wait:
# it must pass on the patched RTL and fail on the RTL of 1.1, and then pass
# on the ECO's synthesized and final netlists.
STATUS_BENCH_DIR := $(STATUS_DIR)/bench
STATUS_BENCH_PERIODS ?= 10 20 30 40 50 60 70 80 90 100
STATUS_BENCH_CORE_PERIODS ?= 0.9042 0.8138 2.0
STATUS_BENCH_NETLIST_PERIODS ?= 10 40 100
STATUS_BENCH = SIMULATOR_CMD="$(STATUS_BENCH_SIMULATOR)" KIT_MODELS=$(KIT_DIR)/verilog/stdcell bash scripts/status_bench.sh
.PHONY: status-bench status-bench-netlists
status-bench: $(STATUS_RTL_DIR)/patched
	@rm -rf $(STATUS_BENCH_DIR)/rtl; status=0; \
	for core in $(STATUS_BENCH_CORE_PERIODS); do \
	  echo "patched RTL, core_clk $$core ns:"; \
	  $(STATUS_BENCH) $(STATUS_RTL_DIR) $(STATUS_BENCH_DIR)/rtl/patched_$$core "$(STATUS_BENCH_PERIODS)" $$core || status=1; \
	  echo "RTL of 1.1, core_clk $$core ns:"; \
	  if $(STATUS_BENCH) rtl $(STATUS_BENCH_DIR)/rtl/released_$$core "$(STATUS_BENCH_PERIODS)" $$core; then \
	    echo "FAIL: the bench passed on the RTL of 1.1"; status=1; \
	  else echo "PASS: the bench fails on the RTL of 1.1"; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "status-bench: PASS"; else echo "status-bench: FAIL"; fi; exit $$status

# The status bench on netlists: $(1) the netlists, $(2) the folder, $(3)
# the core_clk periods
define bench_netlists
	@rm -rf $(2); status=0; \
	for core in $(3); do \
	  for netlist in $(1); do \
	    name=$$(basename $$(dirname $$netlist)); \
	    echo "$$netlist, core_clk $$core ns:"; \
	    $(STATUS_BENCH) $$netlist $(2)/$${name}_$$core "$(STATUS_BENCH_NETLIST_PERIODS)" $$core || status=1; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; fi; exit $$status
endef

status-bench-netlists: $(STATUS_GDS)
	$(call bench_netlists,$(STATUS_NETLIST) $(STATUS_FLOW_DIR)/final.v,$(STATUS_BENCH_DIR)/netlists,$(STATUS_BENCH_CORE_PERIODS))

# The compact derivative (make VARIANT=compact): the status bench at every
# ring period on its final netlist of 1.2, which keeps 1.1's wait and must
# fail, and on the status ECO's final netlist, which must pass. Its core
# clock is the 904.2 ps of 1.1, and the 2 ns run ends the wait by the count.
.PHONY: status-case-released status-bench-final
STATUS_COMPACT_CORE_PERIODS ?= 0.9042 2.0
status-case-released: $(GDS)
	@rm -rf $(STATUS_BENCH_DIR)/released; status=0; \
	for core in $(STATUS_COMPACT_CORE_PERIODS); do \
	  echo "$(FLOW_DIR)/final.v, core_clk $$core ns:"; \
	  $(STATUS_BENCH) $(FLOW_DIR)/final.v $(STATUS_BENCH_DIR)/released/final_$$core "$(STATUS_BENCH_PERIODS)" $$core || status=1; \
	done; \
	cat $(STATUS_BENCH_DIR)/released/*/summary.txt; \
	if [ $$status -eq 0 ]; then echo "$@: FAIL, the bench passed on the final netlist of the released layout"; exit 1; \
	elif grep -q "FAIL BENCH FAIL" $(STATUS_BENCH_DIR)/released/*/summary.txt; then \
	  echo "$@: PASS, the bench fails on the final netlist of the released layout"; \
	else echo "$@: FAIL, the bench stopped without a verdict of its own"; exit 1; fi

status-bench-final: STATUS_BENCH_NETLIST_PERIODS = $(STATUS_BENCH_PERIODS)
status-bench-final: $(STATUS_GDS)
	$(call bench_netlists,$(STATUS_FLOW_DIR)/final.v,$(STATUS_BENCH_DIR)/final,$(STATUS_COMPACT_CORE_PERIODS))

# the ECO's final netlist against the patched RTL
status-equivalence: $(STATUS_FLOW_DIR)/eco.odb
	$(call status_equivalence_command)

# Timing of scan_en before and after the ECO: the layouts of 1.0 and of the
# ECO, each in the functional mode, in shift as released and in shift with
# the ECO's constraints, at SS, TT and FF, one session each, with sign-off's
# parasitics of each layout. Then the table and its verdict.
# ECO_TIMING_DB and ECO_PARASITICS put a later layout, such as the status
# ECO's, in the ECO's place, and ECO_ADDED_SCAN_FLOPS counts its new flops.
ECO_TIMING_DIR ?= $(ECO_DIR)/timing
ECO_TIMING_DB ?= $(ECO_FLOW_DIR)/eco.odb
ECO_ADDED_SCAN_FLOPS ?= 0
RELEASED_PARASITICS ?= $(BUILD)/signoff/tambour_pmd/parasitics
ECO_PARASITICS ?= $(BUILD)/signoff/tambour_pmd_eco/parasitics
ECO_TIMING_CORNERS := SS TT FF
eco-timing:
	@rm -rf $(ECO_TIMING_DIR) && mkdir -p $(ECO_TIMING_DIR)
	@status=0; \
	for corner in $(ECO_TIMING_CORNERS); do \
	  for layout in released eco; do \
	    if [ $$layout = released ]; then db=$(FLOW_DIR)/detail_route.odb; spef=$(RELEASED_PARASITICS)/$$corner.spef; \
	    else db=$(ECO_TIMING_DB); spef=$(ECO_PARASITICS)/$$corner.spef; fi; \
	    for mode in func shift eco_shift; do \
	      case $$mode in func) sdc=$(FUNC_SDC);; shift) sdc=$(SHIFT_SDC);; eco_shift) sdc=$(ECO_SHIFT_SDC);; esac; \
	      echo "timing of $$layout in $$mode at $$corner"; \
	      TIMING_LABEL=$${layout}_$$mode TIMING_DB=$$db TIMING_SDC=$$sdc TIMING_CORNER=$$corner TIMING_SPEF=$$spef \
	        $(call check_stage_command,scan_en_timing,$(ECO_TIMING_DIR)/$${layout}_$${mode}_$$corner.log) \
	        > /dev/null || status=1; \
	    done; \
	  done; \
	done; \
	python3 scripts/scan_en_table.py $(ECO_TIMING_DIR) --report $(ECO_TIMING_DIR)/scan_en_table.txt \
	  --added-flops $(ECO_ADDED_SCAN_FLOPS) || status=1; \
	exit $$status

# The table's verdict with the layout of 1.0 in the ECO's place, which must
# fail on the hold miss of scan_en
.PHONY: eco-timing-case
eco-timing-case:
	@rm -rf $(ECO_TIMING_DIR)_case && mkdir -p $(ECO_TIMING_DIR)_case
	@for report in $(ECO_TIMING_DIR)/released_*.txt; do \
	  name=$$(basename $$report); cp $$report $(ECO_TIMING_DIR)_case/$$name; \
	  cp $$report $(ECO_TIMING_DIR)_case/eco_$${name#released_}; \
	done
	@if python3 scripts/scan_en_table.py $(ECO_TIMING_DIR)_case --report $(ECO_TIMING_DIR)_case/table.txt \
	    > $(ECO_TIMING_DIR)_case/table.log 2>&1; then \
	  echo "eco-timing-case: FAIL, the table passed the layout of 1.0"; exit 1; \
	elif grep -q "^FAIL: ECO layout, shift, scan_en timed, SS hold: [1-9]" $(ECO_TIMING_DIR)_case/table.txt; then \
	  echo "eco-timing-case: PASS, the table failed the layout of 1.0: $$(grep -m 1 '^FAIL' $(ECO_TIMING_DIR)_case/table.txt)"; \
	else echo "eco-timing-case: FAIL, the table failed for another reason, see $(ECO_TIMING_DIR)_case/table.log"; exit 1; fi

# The table's verdict on the same reports with the ECO's new scan flops
# left out of the count, which must fail on the scan enables that scan_en
# reaches
.PHONY: eco-timing-flops-case
eco-timing-flops-case:
	@if [ "$(ECO_ADDED_SCAN_FLOPS)" -le 0 ]; then echo "eco-timing-flops-case: the ECO adds no scan flop"; exit 1; fi
	@if python3 scripts/scan_en_table.py $(ECO_TIMING_DIR) --report $(ECO_TIMING_DIR)/flops_case.txt \
	    --added-flops 0 > $(ECO_TIMING_DIR)/flops_case.log 2>&1; then \
	  echo "eco-timing-flops-case: FAIL, the table passed without the ECO's $(ECO_ADDED_SCAN_FLOPS) flops"; exit 1; \
	elif grep -q "^FAIL: scan_en reaches .* scan enables of flops" $(ECO_TIMING_DIR)/flops_case.txt; then \
	  echo "eco-timing-flops-case: PASS, the table failed without the ECO's flops: $$(grep -m 1 '^FAIL' $(ECO_TIMING_DIR)/flops_case.txt)"; \
	else echo "eco-timing-flops-case: FAIL, the table failed for another reason, see $(ECO_TIMING_DIR)/flops_case.log"; exit 1; fi

# Setup timing of the layout of release 1.1 at a variant's clock, for the
# variant's plan: make VARIANT=fast speed-grade-timing reads the ECO's
# routed database and sign-off's SS parasitics of it from RELEASE_BUILD
# under the variant's patched constraints.
.PHONY: speed-grade-timing
RELEASE_BUILD ?= build
SPEED_GRADE_DIR := $(BUILD)/speed_grade
speed-grade-timing: $(FUNC_SDC)
	@status=0; \
	for sdc in constraints/func.sdc $(FUNC_SDC); do \
	  label=release_1.1_at_$$(grep -m 1 -o 'core_clk -period [0-9.]*' $$sdc | cut -d' ' -f3); \
	  TIMING_DB=$(RELEASE_BUILD)/eco/flow/eco.odb TIMING_SDC=$$sdc TIMING_CORNER=SS \
	    TIMING_SPEF=$(RELEASE_BUILD)/signoff/tambour_pmd_eco/parasitics/SS.spef \
	    TIMING_LABEL=$$label TIMING_PATHS=20 \
	    $(call check_stage_command,speed_grade_timing,$(SPEED_GRADE_DIR)/$${label}_SS.log) || status=1; \
	done; exit $$status

# Spare cells of release 1.6 in a routed layout: the status ECO's layout of
# 1.5, or with VARIANT=fast the speed grade's. eco/spare_cells.tcl puts the
# islands into free sites and routes their tie nets; no start cell moves.
# The folder holds the files that the own checks read, under the flow's
# names.
.PHONY: spare
SPARE_DIR := $(BUILD)/spare
SPARE_FLOW_DIR := $(SPARE_DIR)/flow
SPARE_START_DIR := $(if $(VARIANT),$(FLOW_DIR),$(STATUS_FLOW_DIR))
SPARE_START_DB := $(SPARE_START_DIR)/$(if $(VARIANT),detail_route.odb,eco.odb)
SPARE_GDS := $(SPARE_FLOW_DIR)/final.gds
spare: $(SPARE_GDS)

$(SPARE_FLOW_DIR)/spare.sum: $(SPARE_START_DB) eco/spare_cells.tcl eco/spare_settings.tcl \
  $(FLOW_COMMON) tools/tools.mk $(LAYOUT_HOOKS) FORCE
	$(content_sum)

$(SPARE_FLOW_DIR)/spare.odb: $(SPARE_FLOW_DIR)/spare.sum
	$(spare_cells_command)
	ln -sfn spare.odb $(SPARE_FLOW_DIR)/detail_route.odb
	ln -sfn final.def $(SPARE_FLOW_DIR)/detail_place.def
	cp $(SPARE_START_DIR)/scan_chains.tsv $(FLOW_DIR)/scan_swap.def $(SPARE_FLOW_DIR)/

$(SPARE_FLOW_DIR)/gds.sum: $(SPARE_FLOW_DIR)/spare.odb scripts/gds.py flow/settings.tcl tools/tools.mk FORCE
	$(content_sum)

$(SPARE_GDS): $(SPARE_FLOW_DIR)/gds.sum
	$(spare_gds_command)

# The metal-only ECO of release 1.6 on the speed grade's spare layout
# (make VARIANT=fast metal-eco): the status fix of eco/status_wait.patch,
# synthesized with the speed grade's settings, its cones mapped onto the
# islands' gates and wired from the spares. No cell changes.
.PHONY: metal-eco metal-equivalence
METAL_DIR := $(BUILD)/metal_eco
METAL_FLOW_DIR := $(METAL_DIR)/flow
METAL_GDS := $(METAL_FLOW_DIR)/final.gds
metal-eco: $(METAL_GDS) $(STATUS_DESIGN)

$(METAL_FLOW_DIR)/cones.sum: $(STATUS_NETLIST) $(SPARE_FLOW_DIR)/spare.odb eco/status_cones.tcl eco/status_settings.tcl \
  flow/settings.tcl tools/tools.mk FORCE
	$(content_sum)

$(METAL_FLOW_DIR)/cones.tcl: $(METAL_FLOW_DIR)/cones.sum
	$(metal_cones_command)

$(METAL_FLOW_DIR)/cones_mapped.v: $(METAL_FLOW_DIR)/cones.tcl eco/spare_cones.tcl tools/spare_map.tcl eco/spare_settings.tcl
	$(metal_module_command)
	$(metal_map_command)

# nets whose wiring reaches the layers that the ECO leaves as they are
$(METAL_FLOW_DIR)/held_nets.tcl: $(SPARE_FLOW_DIR)/spare.odb scripts/upper_layer_nets.py eco/spare_settings.tcl
	python3 scripts/upper_layer_nets.py $(SPARE_FLOW_DIR)/final.def $@ \
	  $$(echo 'source eco/spare_settings.tcl; puts $$metal_eco_held_layers' | tclsh)

$(METAL_FLOW_DIR)/eco.sum: $(METAL_FLOW_DIR)/cones_mapped.v $(METAL_FLOW_DIR)/held_nets.tcl $(SPARE_FLOW_DIR)/spare.odb \
  eco/metal_eco.tcl eco/spare_settings.tcl eco/status_settings.tcl $(FLOW_COMMON) tools/tools.mk $(LAYOUT_HOOKS) FORCE
	$(content_sum)

$(METAL_FLOW_DIR)/metal_eco.odb: $(METAL_FLOW_DIR)/eco.sum
	$(metal_eco_command)
	ln -sfn metal_eco.odb $(METAL_FLOW_DIR)/detail_route.odb
	ln -sfn final.def $(METAL_FLOW_DIR)/detail_place.def
	cp $(FLOW_DIR)/scan_swap.def $(METAL_FLOW_DIR)/

$(METAL_FLOW_DIR)/gds.sum: $(METAL_FLOW_DIR)/metal_eco.odb scripts/gds.py flow/settings.tcl tools/tools.mk FORCE
	$(content_sum)

$(METAL_GDS): $(METAL_FLOW_DIR)/gds.sum
	$(metal_gds_command)

# the ECO's final netlist against the patched RTL
metal-equivalence: $(METAL_FLOW_DIR)/metal_eco.odb
	$(call metal_equivalence_command)

# registers by distance to the nearest spare island of a layout with spares
.PHONY: spare-distance
spare-distance: $(call check_prerequisite,detail_route.odb)
	@mkdir -p $(REPORT_DIR)
	python3 scripts/spare_distance.py $(CHECK_DIR)/final.def $(CHECK_DIR)/spare_cells.tsv \
	  $(REPORT_DIR)/spare_distance_$(CHECK_CONFIG).txt

# pictures of the spare layouts with the islands marked, and of the
# metal-only ECO's with the spares that it uses in a second colour
.PHONY: spare-picture metal-picture
SPARE_PICTURE := doc/images/$(if $(VARIANT),$(VARIANT)_)spare.png
METAL_PICTURE := doc/images/$(if $(VARIANT),$(VARIANT)_)metal_eco.png
spare-picture: $(SPARE_PICTURE)
metal-picture: $(METAL_PICTURE)

$(SPARE_PICTURE): $(SPARE_FLOW_DIR)/spare.odb scripts/picture.tcl
	PICTURE_MARK='spare_*' $(call picture_of,$(SPARE_FLOW_DIR)/final.def,$@,$(SPARE_FLOW_DIR)/picture.log)

$(METAL_PICTURE): $(METAL_FLOW_DIR)/metal_eco.odb scripts/picture.tcl
	PICTURE_MARK='spare_*' PICTURE_MARK_FILE=$(METAL_FLOW_DIR)/reports/spares_used.tsv \
	  $(call picture_of,$(METAL_FLOW_DIR)/final.def,$@,$(METAL_FLOW_DIR)/picture.log)

# The status bench on the final netlist of release 1.6's spare layout, and
# with VARIANT=fast on the speed grade's patched netlist and the metal-only
# ECO's final netlist, at its own core clock and at 2 ns
.PHONY: spare-bench-netlist metal-bench-netlists
spare-bench-netlist: $(SPARE_GDS)
	$(call bench_netlists,$(SPARE_FLOW_DIR)/final.v,$(SPARE_DIR)/bench,$(STATUS_BENCH_CORE_PERIODS))

# the derivatives' final netlists (make VARIANT=sram64 sram64-bench-netlist,
# make VARIANT=lp lp-bench-netlist)
.PHONY: sram64-bench-netlist lp-bench-netlist
SRAM64_BENCH_CORE_PERIODS ?= 0.9042 2.0
sram64-bench-netlist lp-bench-netlist: $(GDS)
	$(call bench_netlists,$(FLOW_DIR)/final.v,$(BUILD)/bench,$(SRAM64_BENCH_CORE_PERIODS))

METAL_BENCH_CORE_PERIODS ?= 0.8138 2.0
metal-bench-netlists: $(METAL_GDS)
	$(call bench_netlists,$(STATUS_NETLIST) $(METAL_FLOW_DIR)/final.v,$(METAL_DIR)/bench,$(METAL_BENCH_CORE_PERIODS))

# Reach of a spare island at the speed grade's period: the slack of four
# spare gates between two flops against the distance to the island
.PHONY: spare-reach
spare-reach:
	@mkdir -p $(REPORT_DIR)
	REACH_DIR=$(BUILD)/spare_reach REACH_REPORT=$(REPORT_DIR)/spare_reach.txt \
	  $(TIMER) -no_init -no_splash -exit scripts/spare_reach.tcl > $(BUILD)/spare_reach.log 2>&1 \
	  || { tail -20 $(BUILD)/spare_reach.log; exit 1; }
	@cat $(REPORT_DIR)/spare_reach.txt
