# Macro clock gate stage on the clock stage's layout

.PHONY: eco-gates final-gates clocks-gates stats-gates xcheck-gates occ-final-gates scan-final-gates picture-gates

# The stage works in a flow variant of its own, from a copy of the clock
# stage's final database
GATES_VARIANT = sram_gates
GATES_RESULTS = $(ORFS_WORK)/results/asap7/$(TOP)/$(GATES_VARIANT)
GATES_LOGS = $(ORFS_WORK)/logs/asap7/$(TOP)/$(GATES_VARIANT)
GATES_DEF = $(GATES_RESULTS)/6_final.def
GATES_SIGNOFF_OUT = build/signoff/iocaste_nct_repairs

# Gate sizes, the first placed first; each gate keeps the size whose arrival
# at its macro pin lies nearest the clock stage's. The DC gates have the drive of
# the BUFx6f leaf buffers that they replace, and ICGx5 has 9 ps more delay at
# a macro pin's load.
ECO_GATE_CELLS = ICGx5p33DC_ASAP7_75t_SL ICGx4DC_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL

# Sizes of the tree's buffers that drive the gates' input nets, which may be
# made larger to carry the gates' clock inputs
ECO_DRIVER_CELLS = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

$(STAMPS)/eco_gates.sha: $(STAMPS)/eco_clock.sha FORCE
	$(call fingerprint,$(STAMPS)/eco_clock.sha flow/eco_sram_gates.tcl flow/eco_sram_gates_shift.tcl flow/eco_procs.tcl constraints/shift.sdc,$(PNR_VERSION),$(NUM_CORES) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_GATE_CELLS) $(ECO_DRIVER_CELLS))

$(GATES_RESULTS)/6_1_fill.odb: $(STAMPS)/eco_gates.sha | $(ECO_RESULTS)/6_final.gds
	@echo "Gate ECO: $(GATES_RESULTS)"
	@rm -f $@
	@mkdir -p $(GATES_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(GATES_RESULTS)/6_0_release.odb
	cp $(ECO_RESULTS)/6_final.sdc $(GATES_RESULTS)/6_0_release.sdc
	cp $(ECO_RESULTS)/scan_chains.map $(GATES_RESULTS)/scan_chains.map
	cp constraints/shift.sdc $(GATES_RESULTS)/$(SHIFT_SDC_NAME)
	SHIFT_SDC_NAME=$(SHIFT_SDC_NAME) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	  ECO_GATE_CELLS="$(ECO_GATE_CELLS)" ECO_DRIVER_CELLS="$(ECO_DRIVER_CELLS)" \
	  $(call orfs_variant,$(GATES_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/eco_sram_gates.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_sram_gates > /dev/null
	SHIFT_SDC_NAME=$(SHIFT_SDC_NAME) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(call orfs_variant,$(GATES_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/eco_sram_gates_shift.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_sram_gates_shift > /dev/null
	@grep -h "^Gate ECO" $(GATES_LOGS)/6_0_eco_sram_gates.log $(GATES_LOGS)/6_0_eco_sram_gates_shift.log | grep -v ": u_" || true
	@test -f $@ || { echo "Gate ECO: no database written, see $(GATES_LOGS)/6_0_eco_sram_gates.log"; exit 1; }

eco-gates: $(GATES_RESULTS)/6_1_fill.odb

# Final database, reports, DEF, netlist and GDS of the ECO
$(GATES_RESULTS)/6_final.gds: $(GATES_RESULTS)/6_1_fill.odb
	@echo "Final, gate ECO: $(GATES_RESULTS)"
	@rm -f $@
	cp $(RESULTS)/5_route.sdc $(GATES_RESULTS)/5_route.sdc
	cp $(RESULTS)/5_route.sdc $(GATES_RESULTS)/6_1_fill.sdc
	$(call orfs_variant,$(GATES_VARIANT)) -o $(GATES_RESULTS)/5_route.odb -o $(GATES_RESULTS)/5_route.sdc \
	  -o $(GATES_RESULTS)/6_1_fill.odb -o $(GATES_RESULTS)/6_1_fill.sdc do-6_final.sdc do-6_report
	$(call orfs_variant,$(GATES_VARIANT)) -o $(GATES_RESULTS)/5_route.odb -o $(GATES_RESULTS)/5_route.sdc \
	  -o $(GATES_DEF) $(GATES_RESULTS)/6_final.gds

final-gates: $(GATES_RESULTS)/6_final.gds

# The project's own checks of the ECO's layout
clocks-gates: $(GATES_RESULTS)/6_final.gds
	scripts/clock_report.sh --def $(GATES_DEF) --spef-dir $(GATES_SIGNOFF_OUT)/parasitics --out clocks/gates --paths

stats-gates: $(GATES_RESULTS)/6_final.gds
	scripts/layout_stats.sh --def $(GATES_DEF)

xcheck-gates: $(GATES_RESULTS)/6_final.gds
	tests/xcheck/run.sh --netlist $(GATES_RESULTS)/6_final.v
	tests/xcheck/run.sh --netlist $(GATES_RESULTS)/6_final.v --bad reset
	tests/xcheck/run.sh --netlist $(GATES_RESULTS)/6_final.v --bad cut

scan-final-gates: $(GATES_RESULTS)/6_final.gds
	tests/scan/run.sh --netlist $(GATES_RESULTS)/6_final.v --map $(GATES_RESULTS)/scan_chains.map

occ-final-gates: $(GATES_RESULTS)/6_final.gds
	OCC_BUILD_DIR=build/occ_gates_final tests/occ/run.sh --netlist $(GATES_RESULTS)/6_final.v
	OCC_BUILD_DIR=build/occ_gates_final tests/occ/run.sh --netlist $(GATES_RESULTS)/6_final.v --bug

picture-gates: $(GATES_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(BUILD) LAYOUT_DEF=$(GATES_DEF) \
	  LAYOUT_IMAGE=$(CURDIR)/runs/routed_gates.png WIRES_IMAGE=$(CURDIR)/runs/routed_gates_wires.png \
	  openroad -no_init -no_splash -exit scripts/layout_image.tcl > $(BUILD)/picture_gates.log 2>&1 \
	  || { tail -20 $(BUILD)/picture_gates.log; exit 1; }
	@grep -h "^Picture" $(BUILD)/picture_gates.log
