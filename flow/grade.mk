# Estimate of a 1 GHz core grade on release 1.2

.PHONY: grade-sdc grade-parasitics grade-timing grade-eco grade-eco-timing grade-place grade-place-timing
.PHONY: grade-bench grade-signoff grade-power

GRADE_DIR = build/grade
GRADE_PERIOD_PS = 1000
GRADE_PERIOD_NS = 1.000
GRADE_SDC_DIR = $(GRADE_DIR)/sdc
GRADE_SDCS = $(addprefix $(GRADE_SDC_DIR)/,func.sdc shift.sdc capture.sdc)

# Copies of the three modes' constraints with cor_clk at the grade's period
$(GRADE_SDC_DIR)/%.sdc: constraints/%.sdc scripts/grade_sdc.sh
	scripts/grade_sdc.sh $< $(GRADE_PERIOD_PS) $@

grade-sdc: $(GRADE_SDCS)

# The trials read release 1.2's layout as it stands, and build it only where
# it is missing: as a prerequisite, it would make every stage's fingerprint,
# which names the thread count, decide again. The sign-off command also reads
# the gated copy's design description.
grade_needs_release = test -f $(GATES_RESULTS)/6_final.gds || $(MAKE) --no-print-directory final-gates; \
  test -f $(GATES_STAMPS)/rtl.done || $(MAKE) --no-print-directory gates-rtl

# Release 1.2's parasitics, as the sign-off command extracts them
GRADE_SIGNOFF_OUT = $(GRADE_DIR)/signoff_parasitics
GRADE_SPEF_DIR = $(GRADE_SIGNOFF_OUT)/parasitics

$(GRADE_SPEF_DIR)/SS.spef:
	$(grade_needs_release)
	signoff run signoff/iocaste_nct_sram_gates.toml --only parasitics --out $(GRADE_SIGNOFF_OUT) -j $(NUM_CORES)
	@test -s $@ && test -s $(GRADE_SPEF_DIR)/FF.spef

grade-parasitics: $(GRADE_SPEF_DIR)/SS.spef

# Release 1.2's routed layout with the sign-off parasitics: the release's
# period first, to compare with the sign-off, then the grade's
grade-timing: $(GRADE_SDCS) $(GRADE_SPEF_DIR)/SS.spef
	scripts/grade_timing.sh --def $(GATES_DEF) --spef-dir $(GRADE_SPEF_DIR) --out $(GRADE_DIR)/release_1176
	scripts/grade_timing.sh --def $(GATES_DEF) --spef-dir $(GRADE_SPEF_DIR) --sdc-dir $(GRADE_SDC_DIR) \
	  --out $(GRADE_DIR)/release_1000
	scripts/grade_timing.sh --def $(GATES_DEF) --spef-dir $(GRADE_SPEF_DIR) --sdc-dir $(GRADE_SDC_DIR) \
	  --out $(GRADE_DIR)/release_1000 --check hold --corner FF

# Timing ECO trial in a scratch variant, from a copy of release 1.2's final
# database: sizes and threshold swaps only, then hold repair
GRADE_ECO_VARIANT = grade_eco
GRADE_ECO_RESULTS = $(ORFS_WORK)/results/asap7/$(TOP)/$(GRADE_ECO_VARIANT)
GRADE_ECO_LOGS = $(ORFS_WORK)/logs/asap7/$(TOP)/$(GRADE_ECO_VARIANT)
GRADE_SETUP_MARGIN = 5

$(GRADE_ECO_RESULTS)/6_grade.def: $(GRADE_SDCS) flow/grade_eco.tcl flow/eco_procs.tcl
	$(grade_needs_release)
	@echo "Grade ECO trial: $(GRADE_ECO_RESULTS)"
	@rm -f $@
	@mkdir -p $(GRADE_ECO_RESULTS)
	cp $(GATES_RESULTS)/6_final.odb $(GRADE_ECO_RESULTS)/6_0_release.odb
	cp $(GRADE_SDC_DIR)/func.sdc $(GRADE_ECO_RESULTS)/6_0_release.sdc
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) GRADE_SETUP_MARGIN=$(GRADE_SETUP_MARGIN) \
	  $(call orfs_variant,$(GRADE_ECO_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/grade_eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_grade_eco > /dev/null
	@grep -h "^Grade ECO" $(GRADE_ECO_LOGS)/6_0_grade_eco.log
	@test -f $@ || { echo "Grade ECO trial: no DEF written, see $(GRADE_ECO_LOGS)/6_0_grade_eco.log"; exit 1; }

grade-eco: $(GRADE_ECO_RESULTS)/6_grade.def

grade-eco-timing: $(GRADE_ECO_RESULTS)/6_grade.def
	scripts/grade_timing.sh --def $< --spef-dir $(GRADE_ECO_RESULTS)/parasitics --sdc-dir $(GRADE_SDC_DIR) \
	  --out $(GRADE_DIR)/eco_1000
	scripts/grade_timing.sh --def $< --spef-dir $(GRADE_ECO_RESULTS)/parasitics --sdc-dir $(GRADE_SDC_DIR) \
	  --out $(GRADE_DIR)/eco_1000 --check hold --corner FF
	scripts/layout_stats.sh --def $<

# New implementation trial: the gated copy synthesized with cor_clk at the
# grade's period, through placement, in a build folder of its own
GRADE_BUILD = $(GRADE_DIR)/flow
GRADE_VARIANT = grade
GRADE_PLACE_RESULTS = $(CURDIR)/$(GRADE_BUILD)/orfs/results/asap7/$(TOP)/$(GRADE_VARIANT)

grade-place: $(GRADE_SDCS)
	test -f $(GATES_STAMPS)/rtl.done || $(MAKE) --no-print-directory gates-rtl
	$(MAKE) --no-print-directory place BUILD=$(GRADE_BUILD) VARIANT=$(GRADE_VARIANT) \
	  FUNC_SDC=$(GRADE_SDC_DIR)/func.sdc PRE_FLOORPLAN_TCL=$(CURDIR)/flow/grade_floorplan.tcl RTL_PACKAGE=$(GATES_RTL_DIR)/nct_pkg.sv \
	  RTL_FILES="$$(echo $(call eco_sources,$(GATES_RTL_DIR)))"

grade-place-timing: $(GRADE_SDCS)
	scripts/grade_timing.sh --def $(GRADE_PLACE_RESULTS)/3_place.def --sdc-dir $(GRADE_SDC_DIR) \
	  --out $(GRADE_DIR)/place_1000

# The testbench at the grade's core period, in both simulators
grade-bench:
	tests/run_bench.sh --out $(GRADE_DIR)/bench/verilator_$(GRADE_PERIOD_PS) --plusargs +cor_period_ns=$(GRADE_PERIOD_NS)
	tests/run_bench.sh --four-state --out $(GRADE_DIR)/bench/four_state_$(GRADE_PERIOD_PS) \
	  --plusargs +cor_period_ns=$(GRADE_PERIOD_NS)

# The sign-off command's timing and power checks on the ECO trial at the
# grade's period, with the workload run at the grade's core period; the
# configuration is generated in the build folder and signs nothing off
GRADE_CONFIG = $(GRADE_DIR)/grade_eco.toml

grade-signoff: $(GRADE_ECO_RESULTS)/6_grade.def $(GRADE_SDCS)
	$(grade_needs_release)
	python3 scripts/grade_config.py --release signoff/iocaste_nct_sram_gates.toml --sdc-dir $(GRADE_SDC_DIR) \
	  --def $(GRADE_ECO_RESULTS)/6_grade.def --workload "test=workload +cor_period_ns=$(GRADE_PERIOD_NS)" \
	  --output $(GRADE_CONFIG)
	signoff run $(GRADE_CONFIG) --only timing,power --out $(GRADE_DIR)/signoff_eco -j $(SIGNOFF_CORES)

# Release 1.2's power on the workload, by the sign-off command's power check
# alone, and the grade's by group against it
GRADE_RELEASE_POWER = $(GRADE_DIR)/signoff_release_power

$(GRADE_RELEASE_POWER)/report.json:
	$(grade_needs_release)
	signoff run signoff/iocaste_nct_sram_gates.toml --only power --out $(GRADE_RELEASE_POWER) -j $(SIGNOFF_CORES)

grade-power: $(GRADE_RELEASE_POWER)/report.json
	python3 scripts/grade_power.py --release $(GRADE_RELEASE_POWER)/report.json \
	  --grade $(GRADE_DIR)/signoff_eco/report.json --scale 1.176
