# Tool commands of the OCC ECO

# Layout flow on another variant of the same block: $(1) variant
orfs_variant = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(1) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
  NETLIST=$(CURDIR)/$(NETLIST) FUNC_SDC=$(CURDIR)/$(FUNC_SDC) \
  -o $(ORFS_WORK)/results/asap7/$(TOP)/$(1)/1_2_yosys.v -o $(ORFS_WORK)/results/asap7/$(TOP)/$(1)/1_2_yosys.sdc

# One OCC synthesized alone, with the stages for the equivalence checker:
# $(1) output folder, $(2) sources
occ_synth_command = $(GATESYN) --top nct_occ $(addprefix --lib ,$(SLOW_LIBS)) --same-polarity \
  --threads $(NUM_CORES) --stages $(1)/stages -o $(1)/nct_occ.v $(2)

# Reference of one OCC: $(1) output, $(2) sources
occ_reference_command = $(GATESYN) ref --top nct_occ $(addprefix --lib ,$(SLOW_LIBS)) -o $(1) $(2)

# Equivalence jobs of two OCCs, run by equivalence_command: test_mode held
# low, and every input free
EQUIVALENCE_OCC_JOBS = occ_functional occ
EQUIVALENCE_OCC_FILES = tools/eqcheck/occ.yaml tools/eqcheck/occ_functional.yaml tools/eqcheck/run.sh tools/occ.mk

# Whether the job run in folder $(1) ended on a difference, not on a missing answer
equivalence_differs = grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(1)/eqcheck.log
