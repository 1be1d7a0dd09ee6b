# Trials on the final routed layout, outside the build's results and CI
#
# make trial-shift TRIAL_NAME=N TRIAL_OPS="..." NUM_CORES=4 runs
# flow/trials/shift_link_eco.tcl in a flow variant of its own, from a copy of
# the macro clock gate stage's routed database, and prints its report. Run
# one trial at a time: trials in parallel race on the flow's stamps (three
# did in run 52, and the synthesis stamp was lost).

.PHONY: trial-shift

TRIAL_NAME = shift
TRIAL_RESULTS = $(ORFS_WORK)/results/asap7/$(TOP)/trial_$(TRIAL_NAME)

trial-shift: $(GATES_RESULTS)/6_1_fill.odb
	@test -n "$(TRIAL_OPS)" || { echo "trial-shift: TRIAL_OPS is empty"; exit 1; }
	@mkdir -p $(TRIAL_RESULTS)
	cp $(GATES_RESULTS)/6_1_fill.odb $(TRIAL_RESULTS)/6_0_start.odb
	cp constraints/shift.sdc $(TRIAL_RESULTS)/shift_mode.sdc
	TRIAL_OPS="$(TRIAL_OPS)" $(call orfs_variant,trial_$(TRIAL_NAME)) run \
	  RUN_SCRIPT=$(CURDIR)/flow/trials/shift_link_eco.tcl RUN_LOG_NAME_STEM=trial > /dev/null
	@cat $(TRIAL_RESULTS)/trial.txt

# make trial-cts TRIAL_NAME=N TRIAL_CTS_ARGS="..." [TRIAL_RAISE=1]
# [TRIAL_ALONE=1 TRIAL_ALONE_LOADS=N TRIAL_ALONE_CELL=CELL] NUM_CORES=4
# builds the clock trees from the base variant's placement in a flow variant
# of its own with flow/trials/cts_options.tcl, and prints its report. It
# leaves the flow's stamps alone, so several can run side by side under
# different names.
.PHONY: trial-cts

TRIAL_CTS_RESULTS = $(ORFS_WORK)/results/asap7/$(TOP)/trial_cts_$(TRIAL_NAME)

trial-cts:
	@test -n "$(TRIAL_CTS_ARGS)" || { echo "trial-cts: TRIAL_CTS_ARGS is empty"; exit 1; }
	@test -r $(RESULTS)/3_place.odb || { echo "trial-cts: no placement, run make place first"; exit 1; }
	@mkdir -p $(TRIAL_CTS_RESULTS)
	cp $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(TRIAL_CTS_RESULTS)/
	TRIAL_CTS_ARGS="$(TRIAL_CTS_ARGS)" TRIAL_RAISE="$(TRIAL_RAISE)" TRIAL_ALONE="$(TRIAL_ALONE)" \
	  TRIAL_ALONE_LOADS="$(TRIAL_ALONE_LOADS)" TRIAL_ALONE_CELL="$(TRIAL_ALONE_CELL)" $(call orfs_variant,trial_cts_$(TRIAL_NAME)) run \
	  RUN_SCRIPT=$(CURDIR)/flow/trials/cts_options.tcl RUN_LOG_NAME_STEM=trial > /dev/null
	@cat $(TRIAL_CTS_RESULTS)/trial.txt
