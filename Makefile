# Iocaste-NCT build

SHELL = /bin/bash
.SHELLFLAGS = -euo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

TOP = iocaste_nct
NUM_CORES = 4

# Sources and constraints
RTL_PACKAGE = rtl/nct_pkg.sv
RTL_FILES = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
FUNC_SDC ?= constraints/func.sdc

# Build folders
BUILD = build/flow
STAMPS = $(BUILD)/stamps
SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(TOP).v
VARIANT = base
ORFS_WORK = $(CURDIR)/$(BUILD)/orfs
RESULTS = $(ORFS_WORK)/results/asap7/$(TOP)/$(VARIANT)
REPORTS = $(ORFS_WORK)/reports/asap7/$(TOP)/$(VARIANT)
LOGS = $(ORFS_WORK)/logs/asap7/$(TOP)/$(VARIANT)

include tools/tools.mk

.PHONY: all synth equiv-synth floorplan place equiv-place picture model bench powerup occ scan ci-flow ci
.PHONY: map-check map-check-fault
.PHONY: cts grt route eco final signoff signoff-record clocks-cts clocks stats xcheck scan-final occ-final picture-routed FORCE

all: place

# The OCC patch and the clock ECO on the released layout
include eco/occ.mk
include eco/gates.mk
include flow/eco.mk
include flow/eco_gates.mk
include flow/grade.mk
include flow/trials.mk

# A recipe that fails removes its target, so the next run redoes the stage
.DELETE_ON_ERROR:

# Record a stage's inputs: file contents, tool version and settings
# A stage runs again when this fingerprint changes, never for a date alone.
define fingerprint
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); echo '$(3)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(basename $(@F)): inputs changed"; fi
endef

# Synthesis from a snapshot of the sources
# The references for both equivalence checks come from the same snapshot, so
# an edit of the RTL during a run cannot set the netlist and its reference apart.
SNAPSHOT = $(SYNTH_DIR)/rtl
SNAPSHOT_FILES = $(addprefix $(SNAPSHOT)/,$(notdir $(RTL_FILES)))

$(STAMPS)/synth.sha: FORCE
	@rm -rf $(SNAPSHOT).new
	@mkdir -p $(SNAPSHOT).new $(@D)
	@cp $(RTL_FILES) $(SNAPSHOT).new/
	@{ (cd $(SNAPSHOT).new && sha256sum $(notdir $(RTL_FILES))); sha256sum $(FUNC_SDC) tools/synth.tcl tools/tools.mk; \
	  $(SYNTH_VERSION); echo '$(TOP) $(NUM_CORES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -r $@.new $(SNAPSHOT).new; \
	  else mv $@.new $@; rm -rf $(SNAPSHOT); mv $(SNAPSHOT).new $(SNAPSHOT); echo "synth: inputs changed"; fi

$(NETLIST): $(STAMPS)/synth.sha
	@echo "Synthesis: $(TOP) from $(words $(RTL_FILES)) sources, constraints $(FUNC_SDC)"
	@rm -f $@
	@$(call synth_command,$(SYNTH_DIR),$(FUNC_SDC),$(SNAPSHOT_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "$(SYNTH_SUMMARY)" $(SYNTH_DIR)/synth.log
	@$(call reference_command,$(SYNTH_DIR)/reference_no_scan.v,$(SNAPSHOT_FILES)) > $(SYNTH_DIR)/reference.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/reference.log; rm -f $@; exit 1; }
	@echo "Synthesis: cell counts by unit in $(SYNTH_DIR)/cell_usage.txt"

synth: $(NETLIST)

# Equivalence of the synthesized netlist
$(STAMPS)/equivalence-synth.sha: $(NETLIST) FORCE
	$(call fingerprint,$(NETLIST) $(SYNTH_DIR)/reference.v $(EQUIVALENCE_SYNTH_FILES),$(EQUIVALENCE_VERSION),)

$(STAMPS)/equivalence-synth.pass: $(STAMPS)/equivalence-synth.sha
	@rm -f $@
	@$(call equivalence_command,synth,$(BUILD)/equivalence/synth,$(SYNTH_DIR)/reference.v,$(NETLIST),$(SYNTH_DIR)/stages)
	@touch $@

equiv-synth: $(STAMPS)/equivalence-synth.pass

# Floorplan: core size, scan swap, macros, pins, taps and power grid
FLOORPLAN_INPUTS = $(NETLIST) $(FUNC_SDC) flow/config.mk flow/wire_rc.tcl flow/floorplan.tcl \
  flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl $(sort $(wildcard flow/pins/*.txt)) flow/pdn.tcl \
  flow/write_def.tcl tools/tools.mk

$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	$(call fingerprint,$(FLOORPLAN_INPUTS),$(PNR_VERSION),$(NUM_CORES) $(FLOW_HOME))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@echo "Floorplan: $(RESULTS)"
	@rm -f $@ $(STAMPS)/global_place.done
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	@$(call def_command,$(RESULTS)/2_floorplan.odb,$(RESULTS)/2_floorplan.def) > $(LOGS)/2_floorplan_def.log 2>&1 \
	  || { tail -20 $(LOGS)/2_floorplan_def.log; exit 1; }

floorplan: $(RESULTS)/2_floorplan.odb

# Global placement, then detailed placement with the reports and the DEFs
$(STAMPS)/global_place.sha: $(STAMPS)/floorplan.sha FORCE
	$(call fingerprint,$(STAMPS)/floorplan.sha flow/occ_place.tcl flow/scan_stitch.tcl,$(PNR_VERSION),$(NUM_CORES))

$(STAMPS)/global_place.done: $(STAMPS)/global_place.sha | $(RESULTS)/2_floorplan.odb
	@echo "Global placement: $(RESULTS)"
	@rm -f $@
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@$(call def_command,$(RESULTS)/3_3_place_gp.odb,$(RESULTS)/3_3_place_gp.def) > $(LOGS)/3_3_place_gp_def.log 2>&1 \
	  || { tail -20 $(LOGS)/3_3_place_gp_def.log; exit 1; }
	@touch $@

$(STAMPS)/place.sha: $(STAMPS)/global_place.sha FORCE
	$(call fingerprint,$(STAMPS)/global_place.sha flow/place_report.tcl,$(PNR_VERSION),$(NUM_CORES))

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha $(STAMPS)/global_place.done
	@echo "Placement: $(RESULTS)"
	@rm -f $@
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_report > /dev/null
	@grep -h "^Summary" $(LOGS)/3_report.log
	@echo "Placement: paths in $(REPORTS)/3_place_setup.rpt and 3_place_hold.rpt"

place: $(RESULTS)/3_place.odb

# Equivalence of the placed netlist, scan flops included
$(STAMPS)/equivalence-place.sha: FORCE | $(RESULTS)/3_place.odb
	$(call fingerprint,$(STAMPS)/place.sha $(SYNTH_DIR)/reference_no_scan.v $(EQUIVALENCE_PLACE_FILES),$(EQUIVALENCE_VERSION),)

$(STAMPS)/equivalence-place.pass: $(STAMPS)/equivalence-place.sha
	@rm -f $@
	@mkdir -p $(BUILD)/equivalence
	@$(call equivalence_netlist_command,$(RESULTS)/3_place.odb,$(BUILD)/equivalence/place_netlist.v) \
	  > $(BUILD)/equivalence/place_netlist.log 2>&1 || { tail -20 $(BUILD)/equivalence/place_netlist.log; exit 1; }
	@$(call equivalence_command,place,$(BUILD)/equivalence/place,$(SYNTH_DIR)/reference_no_scan.v,$(BUILD)/equivalence/place_netlist.v,$(SYNTH_DIR)/stages)
	@touch $@

equiv-place: $(STAMPS)/equivalence-place.pass

# Picture of the placed layout, drawn by OpenROAD from the DEF
$(STAMPS)/picture.sha: FORCE | $(RESULTS)/3_place.odb
	$(call fingerprint,$(STAMPS)/place.sha scripts/layout_image.tcl,openroad -version,)

runs/placed.png: $(STAMPS)/picture.sha
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(BUILD) LAYOUT_DEF=$(RESULTS)/3_place.def \
	  LAYOUT_IMAGE=$(CURDIR)/$@ DENSITY_IMAGE=$(REPORTS)/3_place_density.png \
	  openroad -no_init -no_splash -exit scripts/layout_image.tcl > $(BUILD)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/picture.log; exit 1; }
	@grep -h "^Picture" $(BUILD)/picture.log

picture: runs/placed.png

# Pictures of the routed layout: cells by unit, and the signal wires
runs/routed.png: $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(BUILD) LAYOUT_DEF=$(RESULTS)/6_final.def \
	  LAYOUT_IMAGE=$(CURDIR)/$@ WIRES_IMAGE=$(CURDIR)/runs/routed_wires.png \
	  openroad -no_init -no_splash -exit scripts/layout_image.tcl > $(BUILD)/picture_routed.log 2>&1 \
	  || { tail -20 $(BUILD)/picture_routed.log; exit 1; }
	@grep -h "^Picture" $(BUILD)/picture_routed.log

picture-routed: runs/routed.png

# Continuous integration: synthesis, floorplan and global placement
# It fails on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro, an unconnected supply or a missing report section.
CI_LOGS = $(SYNTH_DIR)/synth.log $(LOGS)/1_synth.log $(LOGS)/2_1_floorplan.log $(LOGS)/3_3_place_gp.log

ci-flow: $(STAMPS)/global_place.done
	@echo "CI flow: checks after global placement"
	@status=0; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=3_ci_checks > /dev/null || status=1; \
	grep -h "^Check " $(LOGS)/3_ci_checks.log || true; \
	for section in constraints macros supply end; do \
	  grep -q "^Section: $$section" $(LOGS)/3_ci_checks.log || { echo "CI flow: section $$section missing"; status=1; }; \
	done; \
	if grep -HE "$(UNMATCHED_CONSTRAINT)" $(CI_LOGS); then echo "CI flow: a constraint matches nothing"; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "CI flow: FAIL"; exit 1; fi; \
	echo "CI flow: PASS"

# Every check of a landing
ci:
	scripts/ci_checks.sh

# Models and testbench
model:
	$(MAKE) -C model

bench:
	tests/run_bench.sh

# Power-up with lnk_clk stopped, from random register states in both simulators
powerup:
	tests/powerup/run.sh

# Shift through every chain of the placed netlist, and two planted faults
scan: $(RESULTS)/3_place.odb
	tests/scan/run.sh
	tests/scan/run.sh --bad length
	tests/scan/run.sh --bad cut

# OCC pulses and switching, and the check's own planted bug
occ:
	tests/occ/run.sh
	tests/occ/run.sh --bug

# Page-map reads against core writes through every testbench run, and the
# planted batch wrap fault that the check must catch
map-check:
	tests/mapcheck/run.sh

map-check-fault:
	tests/mapcheck/run.sh --fault tests/mapcheck/batch_wrap.patch

# Clock trees, with timing repaired on them, then the shift balance and hold
# repair in shift. Sessions that time shift read a copy of its constraints
# alone, named here.
SHIFT_SDC_NAME = shift_mode.sdc

$(STAMPS)/cts.sha: $(STAMPS)/place.sha FORCE
	$(call fingerprint,$(STAMPS)/place.sha flow/late.mk flow/cts_pre.tcl flow/cts_post.tcl \
	  flow/scan_balance.tcl flow/shift_clock.tcl flow/shift_hold.tcl constraints/shift.sdc constraints/capture.sdc,$(PNR_VERSION),$(NUM_CORES))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha | $(RESULTS)/3_place.odb
	@echo "Clock trees: $(RESULTS)"
	@rm -f $@
	$(ORFS) -o $(RESULTS)/3_place.odb -o $(RESULTS)/3_place.sdc do-4_1_cts
	BALANCE_SHIFT_SDC=$(CURDIR)/constraints/shift.sdc BALANCE_CAPTURE_SDC=$(CURDIR)/constraints/capture.sdc \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_balance.tcl RUN_LOG_NAME_STEM=4_2_scan_balance > /dev/null
	@grep -h "^Shift balance" $(LOGS)/4_2_scan_balance.log
	cp constraints/shift.sdc $(RESULTS)/$(SHIFT_SDC_NAME)
	SHIFT_SDC_NAME=$(SHIFT_SDC_NAME) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_3_shift_hold > /dev/null
	@grep -h "^Shift hold\|^worst slack" $(LOGS)/4_3_shift_hold.log
	$(ORFS) -o $(RESULTS)/4_1_cts.odb do-4_cts
	@$(call def_command,$(RESULTS)/4_cts.odb,$(RESULTS)/4_cts.def) > $(LOGS)/4_cts_def.log 2>&1 \
	  || { tail -20 $(LOGS)/4_cts_def.log; exit 1; }

cts: $(RESULTS)/4_cts.odb

# Global route, with timing repaired on the routed estimates
$(STAMPS)/grt.sha: $(STAMPS)/cts.sha FORCE
	$(call fingerprint,$(STAMPS)/cts.sha,$(PNR_VERSION),$(NUM_CORES))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha | $(RESULTS)/4_cts.odb
	@echo "Global route: $(RESULTS)"
	@rm -f $@
	$(ORFS) -o $(RESULTS)/4_cts.odb do-5_1_grt

grt: $(RESULTS)/5_1_grt.odb

# Detailed route and fill cells
$(STAMPS)/route.sha: $(STAMPS)/grt.sha FORCE
	$(call fingerprint,$(STAMPS)/grt.sha,$(PNR_VERSION),$(NUM_CORES))

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha | $(RESULTS)/5_1_grt.odb
	@echo "Detailed route: $(RESULTS)"
	@rm -f $@
	$(ORFS) -o $(RESULTS)/5_1_grt.odb do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(RESULTS)/5_route.odb

# Shift ECO on the routed layout: extract, pad the scan_clk branches for the
# least skew, add hold buffers where shift misses hold at either corner, and
# route the touched nets again. The APB margin covers the flow's extraction,
# which read the APB tree 12.6 ps earlier than sign-off did (run 29). The slew
# margin, in percent, covers the same difference on long signal wires.
ECO_HOLD_MARGIN = 5
ECO_APB_MARGIN = 15
ECO_SLEW_MARGIN = 10

$(STAMPS)/eco.sha: $(STAMPS)/route.sha FORCE
	$(call fingerprint,$(STAMPS)/route.sha flow/eco_shift.tcl flow/shift_clock.tcl constraints/shift.sdc,$(PNR_VERSION),$(NUM_CORES) $(ECO_HOLD_MARGIN) $(ECO_APB_MARGIN) $(ECO_SLEW_MARGIN))

$(RESULTS)/5_4_eco.odb: $(STAMPS)/eco.sha | $(RESULTS)/5_route.odb
	@echo "Shift ECO: $(RESULTS)"
	@rm -f $@
	cp constraints/shift.sdc $(RESULTS)/$(SHIFT_SDC_NAME)
	SHIFT_SDC_NAME=$(SHIFT_SDC_NAME) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_APB_MARGIN=$(ECO_APB_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=5_4_eco_shift > /dev/null
	@grep -h "^Shift ECO\|^worst slack" $(LOGS)/5_4_eco_shift.log
	@test -f $@ || { echo "Shift ECO: no database written, see $(LOGS)/5_4_eco_shift.log"; exit 1; }

eco: $(RESULTS)/5_4_eco.odb

# Final database, reports, DEF, netlist and GDS, from the ECO's database
$(STAMPS)/final.sha: $(STAMPS)/eco.sha FORCE
	$(call fingerprint,$(STAMPS)/eco.sha,$(PNR_VERSION),$(NUM_CORES))

$(RESULTS)/6_final.gds: $(STAMPS)/final.sha | $(RESULTS)/5_4_eco.odb
	@echo "Final: $(RESULTS)"
	@rm -f $@
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	$(ORFS) -o $(RESULTS)/5_route.odb -o $(RESULTS)/5_route.sdc -o $(RESULTS)/6_1_fill.odb \
	  -o $(RESULTS)/6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) -o $(RESULTS)/5_route.odb -o $(RESULTS)/5_route.sdc -o $(RESULTS)/6_final.def $(RESULTS)/6_final.gds

final: $(RESULTS)/6_final.gds

# The project's own checks of the layout: clock insertion and skew per domain
# and mode, utilization and Vt shares, and unknown outputs after reset
FINAL_DEF = $(RESULTS)/6_final.def
SIGNOFF_OUT = build/signoff/iocaste_nct
SIGNOFF_CORES = 8

# Extra options of the sign-off run of release 1.3. A run under --release
# compares its figures with runs/signoff.csv and cannot write them, so the
# record is written by make signoff-record, a whole run of its own.
SIGNOFF_FLAGS =

clocks-cts: $(RESULTS)/4_cts.odb
	scripts/clock_report.sh --def $(RESULTS)/4_cts.def --out clocks/cts

clocks: $(RESULTS)/6_final.gds
	scripts/clock_report.sh --def $(FINAL_DEF) --spef-dir $(SIGNOFF_OUT)/parasitics --out clocks/final --paths

stats: $(RESULTS)/6_final.gds
	scripts/layout_stats.sh --def $(FINAL_DEF)

scan-final: $(RESULTS)/6_final.gds
	tests/scan/run.sh --netlist $(RESULTS)/6_final.v

occ-final: $(RESULTS)/6_final.gds
	tests/occ/run.sh --netlist $(RESULTS)/6_final.v
	tests/occ/run.sh --netlist $(RESULTS)/6_final.v --bug

xcheck: $(RESULTS)/6_final.gds
	tests/xcheck/run.sh
	tests/xcheck/run.sh --bad reset
	tests/xcheck/run.sh --bad cut

# Sign-off of release 1.3's layout, whole and with the release bars, then the
# project's own checks on it. Every step runs, and the target fails at the end
# if any of them failed. Releases 1.0 to 1.2 are signed off at their own
# commits (README).
# Whole sign-off of release 1.3 that writes its figures into runs/signoff.csv
signoff-record: $(GATES_RESULTS)/6_final.gds $(GATES_NETLIST) $(VIEW_LEF) $(VIEW_LIBERTY)
	signoff run signoff/iocaste_nct_repairs.toml -j $(SIGNOFF_CORES) --record --out $(GATES_SIGNOFF_OUT)

signoff: $(GATES_RESULTS)/6_final.gds $(GATES_NETLIST)
	@status=0; \
	signoff run signoff/iocaste_nct_repairs.toml -j $(SIGNOFF_CORES) --release $(SIGNOFF_FLAGS) --out $(GATES_SIGNOFF_OUT) || status=1; \
	for check in clocks-gates stats-gates xcheck-gates occ-gates occ-final-gates scan-final-gates equiv-occ equiv-occ-fault gate-check gate-check-fault map-check map-check-fault; do \
	  $(MAKE) --no-print-directory $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

include flow/views.mk
FORCE:
