# Macro clock gate patch

.PHONY: gates-rtl gates-synth gate-check gate-check-fault occ-gates gate-estimate

GATES_DIR = build/gates
GATES_STAMPS = $(GATES_DIR)/stamps
GATES_PATCHES = eco/occ_one_cell.patch eco/sram_clock_gates.patch
GATES_RTL_DIR = $(GATES_DIR)/rtl
GATES_SYNTH_DIR = $(GATES_DIR)/synth
GATES_NETLIST = $(GATES_SYNTH_DIR)/$(TOP).v

# Copy of the RTL with the OCC patch and then the gate patch
$(GATES_STAMPS)/rtl.sha: FORCE
	$(call fingerprint,$(RTL_FILES) $(GATES_PATCHES),patch --version | head -n 1,)

$(GATES_STAMPS)/rtl.done: $(GATES_STAMPS)/rtl.sha
	@echo "Gate RTL: $(GATES_PATCHES) on $(words $(RTL_FILES)) sources into $(GATES_RTL_DIR)"
	@rm -f $@
	@rm -rf $(GATES_RTL_DIR).new
	@mkdir -p $(GATES_RTL_DIR).new
	@cp $(RTL_FILES) $(GATES_RTL_DIR).new/
	$(call apply_patches,$(GATES_RTL_DIR).new,$(GATES_PATCHES))
	@rm -rf $(GATES_RTL_DIR) $(GATES_RTL_DIR).new.log
	@mv $(GATES_RTL_DIR).new $(GATES_RTL_DIR)
	python3 scripts/eco_design.py --design design.json --rtl $(GATES_RTL_DIR) --output $(GATES_DIR)/design.json
	@touch $@

gates-rtl: $(GATES_STAMPS)/rtl.done
eco-rtl: $(GATES_STAMPS)/rtl.done

# Synthesis of the gated copy, with the commands and settings of the release's
$(GATES_STAMPS)/synth.sha: $(GATES_STAMPS)/rtl.done FORCE
	$(call fingerprint,$(GATES_RTL_DIR)/*.sv $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION),$(TOP) $(NUM_CORES))

$(GATES_NETLIST): $(GATES_STAMPS)/synth.sha
	@echo "Gate synthesis: $(TOP) from $(GATES_RTL_DIR), constraints $(FUNC_SDC)"
	@rm -f $@
	@mkdir -p $(GATES_SYNTH_DIR)
	@started=$$SECONDS; \
	$(call synth_command,$(GATES_SYNTH_DIR),$(FUNC_SDC),$(call eco_sources,$(GATES_RTL_DIR))) \
	  > $(GATES_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(GATES_SYNTH_DIR)/synth.log; exit 1; }; \
	echo "Gate synthesis: took $$((SECONDS - started)) s"
	@grep -h "$(SYNTH_SUMMARY)" $(GATES_SYNTH_DIR)/synth.log
	@echo "Gate synthesis: cell counts by unit in $(GATES_SYNTH_DIR)/cell_usage.txt"

gates-synth: $(GATES_NETLIST)

# Gated wrappers against ungated copies through every testbench run, and the
# planted faults that the check must catch
gate-check: $(GATES_STAMPS)/rtl.done
	tests/gates/run.sh --rtl $(GATES_RTL_DIR)

gate-check-fault: $(GATES_STAMPS)/rtl.done
	tests/gates/run.sh --rtl $(GATES_RTL_DIR) --bug

# OCC cases on the gated copy
occ-gates: $(GATES_STAMPS)/rtl.done
	OCC_BUILD_DIR=build/occ_gates tests/occ/run.sh --rtl $(GATES_RTL_DIR)
	OCC_BUILD_DIR=build/occ_gates tests/occ/run.sh --rtl $(GATES_RTL_DIR) --bug

# Estimate of the gated block's power on the workload, from a whole sign-off
# run of release 1.1 and its routed netlist, which runs at commit a670675; each gate is charged as the
# largest size that the ECO may place
GATE_ESTIMATE_FROM ?= build/signoff/iocaste_nct_occ_clock
GATE_ESTIMATE_CELL = ICGx8DC_ASAP7_75t_SL

gate-estimate:
	python3 scripts/gate_estimate.py --signoff $(GATE_ESTIMATE_FROM) --netlist $(ECO_RESULTS)/6_final.v \
	  --lib-dir $(LIB_DIR) --gate-lib $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
	  --buffer-lib $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz --gate-cell $(GATE_ESTIMATE_CELL) \
	  --table runs/42_gate_estimate.tsv
