# Shift clock stage on the flow's routed layout

.PHONY: eco-clock final-eco clocks-eco stats-eco xcheck-eco occ-final-eco scan-final-eco signoff-eco picture-eco

# The stage works in a flow variant of its own, from a copy of the flow's
# final database
ECO_VARIANT = occ_clock
ECO_RESULTS = $(ORFS_WORK)/results/asap7/$(TOP)/$(ECO_VARIANT)
ECO_REPORTS = $(ORFS_WORK)/reports/asap7/$(TOP)/$(ECO_VARIANT)
ECO_LOGS = $(ORFS_WORK)/logs/asap7/$(TOP)/$(ECO_VARIANT)
ECO_DEF = $(ECO_RESULTS)/6_final.def
ECO_SIGNOFF_OUT = build/signoff/iocaste_nct_occ_clock

# Delay of one BUFx2 pad on a scan_clk branch at SS, as the shift ECO's trial
# pad measured it on the released layout
ECO_PAD_STEP = 18.8

# Sizes of the scan_clk pin buffer, the link branch's repeater and the link
# tree's root, which drive one load each
ECO_PIN_BUFFER = BUFx16f_ASAP7_75t_SL
ECO_BRANCH_BUFFER = BUFx12f_ASAP7_75t_SL
ECO_ROOT_BUFFER = BUFx12f_ASAP7_75t_SL

$(STAMPS)/eco_clock.sha: $(STAMPS)/final.sha FORCE
	$(call fingerprint,$(STAMPS)/final.sha flow/eco_occ_clock.tcl flow/eco_procs.tcl flow/shift_clock.tcl constraints/shift.sdc,$(PNR_VERSION),$(NUM_CORES) $(ECO_HOLD_MARGIN) $(ECO_APB_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_PAD_STEP) $(ECO_PIN_BUFFER) $(ECO_BRANCH_BUFFER) $(ECO_ROOT_BUFFER))

$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/eco_clock.sha | $(RESULTS)/6_final.gds
	@echo "Clock ECO: $(ECO_RESULTS)"
	@rm -f $@
	@mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_release.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_release.sdc
	cp $(RESULTS)/scan_chains.map $(ECO_RESULTS)/scan_chains.map
	cp constraints/shift.sdc $(ECO_RESULTS)/$(SHIFT_SDC_NAME)
	SHIFT_SDC_NAME=$(SHIFT_SDC_NAME) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_APB_MARGIN=$(ECO_APB_MARGIN) \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_PAD_STEP=$(ECO_PAD_STEP) ECO_PIN_BUFFER=$(ECO_PIN_BUFFER) \
	  ECO_BRANCH_BUFFER=$(ECO_BRANCH_BUFFER) ECO_ROOT_BUFFER=$(ECO_ROOT_BUFFER) \
	  $(call orfs_variant,$(ECO_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/eco_occ_clock.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_occ_clock > /dev/null
	@grep -h "^Clock ECO" $(ECO_LOGS)/6_0_eco_occ_clock.log
	@test -f $@ || { echo "Clock ECO: no database written, see $(ECO_LOGS)/6_0_eco_occ_clock.log"; exit 1; }

eco-clock: $(ECO_RESULTS)/6_1_fill.odb

# Final database, reports, DEF, netlist and GDS of the ECO
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	@echo "Final, clock ECO: $(ECO_RESULTS)"
	@rm -f $@
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(call orfs_variant,$(ECO_VARIANT)) -o $(ECO_RESULTS)/5_route.odb -o $(ECO_RESULTS)/5_route.sdc \
	  -o $(ECO_RESULTS)/6_1_fill.odb -o $(ECO_RESULTS)/6_1_fill.sdc do-6_final.sdc do-6_report
	$(call orfs_variant,$(ECO_VARIANT)) -o $(ECO_RESULTS)/5_route.odb -o $(ECO_RESULTS)/5_route.sdc \
	  -o $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds

final-eco: $(ECO_RESULTS)/6_final.gds

# The project's own checks of the ECO's layout
clocks-eco: $(ECO_RESULTS)/6_final.gds
	scripts/clock_report.sh --def $(ECO_DEF) --spef-dir $(ECO_SIGNOFF_OUT)/parasitics --out clocks/eco --paths

stats-eco: $(ECO_RESULTS)/6_final.gds
	scripts/layout_stats.sh --def $(ECO_DEF)

xcheck-eco: $(ECO_RESULTS)/6_final.gds
	tests/xcheck/run.sh --netlist $(ECO_RESULTS)/6_final.v
	tests/xcheck/run.sh --netlist $(ECO_RESULTS)/6_final.v --bad reset
	tests/xcheck/run.sh --netlist $(ECO_RESULTS)/6_final.v --bad cut

scan-final-eco: $(ECO_RESULTS)/6_final.gds
	tests/scan/run.sh --netlist $(ECO_RESULTS)/6_final.v --map $(ECO_RESULTS)/scan_chains.map

occ-final-eco: $(ECO_RESULTS)/6_final.gds
	OCC_BUILD_DIR=build/occ_eco_final tests/occ/run.sh --netlist $(ECO_RESULTS)/6_final.v
	OCC_BUILD_DIR=build/occ_eco_final tests/occ/run.sh --netlist $(ECO_RESULTS)/6_final.v --bug

picture-eco: $(ECO_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(BUILD) LAYOUT_DEF=$(ECO_DEF) \
	  LAYOUT_IMAGE=$(CURDIR)/runs/routed_eco.png WIRES_IMAGE=$(CURDIR)/runs/routed_eco_wires.png \
	  openroad -no_init -no_splash -exit scripts/layout_image.tcl > $(BUILD)/picture_eco.log 2>&1 \
	  || { tail -20 $(BUILD)/picture_eco.log; exit 1; }
	@grep -h "^Picture" $(BUILD)/picture_eco.log
