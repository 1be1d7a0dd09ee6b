# OCC ECO

include tools/occ.mk

.PHONY: eco-rtl eco-synth equiv-eco-synth occ-eco occ-eco-netlist occ-release-netlist equiv-occ equiv-occ-fault

ECO_DIR = build/eco
ECO_STAMPS = $(ECO_DIR)/stamps
# The clock stage takes the OCC patch alone; the gate stage adds the macro
# clock gates after it (eco/gates.mk)
ECO_PATCHES = eco/occ_one_cell.patch
ECO_RTL_DIR = $(ECO_DIR)/rtl
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_EQUIVALENCE = $(ECO_DIR)/equivalence
OCC_FAULT = tests/occ/swapped_selects.patch

# Sources of a folder in the order that synthesis reads rtl/, the package first
# The patches may add files, so the list is taken when the recipe runs.
eco_sources = $(1)/$(notdir $(RTL_PACKAGE)) \
  $$(LC_ALL=C ls $(1)/*.sv | grep -vxF '$(1)/$(notdir $(RTL_PACKAGE))')

# Apply patches in order to a copy of the sources, and stop at the first that
# does not apply without fuzz: $(1) folder, $(2) patches
define apply_patches
	@for patch_file in $(2); do \
	  echo "ECO RTL: applying $$patch_file"; \
	  patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p2 -d $(1) < $$patch_file \
	    > $(1).log 2>&1 || { cat $(1).log; echo "ECO RTL: $$patch_file does not apply cleanly to $(1)"; exit 1; }; \
	  sed 's/^/  /' $(1).log; \
	done
endef

# Patched copy of the RTL
$(ECO_STAMPS)/rtl.sha: FORCE
	$(call fingerprint,$(RTL_FILES) $(ECO_PATCHES),patch --version | head -n 1,)

$(ECO_STAMPS)/rtl.done: $(ECO_STAMPS)/rtl.sha
	@echo "ECO RTL: $(or $(ECO_PATCHES),no patch) on $(words $(RTL_FILES)) sources into $(ECO_RTL_DIR)"
	@rm -f $@
	@rm -rf $(ECO_RTL_DIR).new
	@mkdir -p $(ECO_RTL_DIR).new
	@cp $(RTL_FILES) $(ECO_RTL_DIR).new/
	$(call apply_patches,$(ECO_RTL_DIR).new,$(ECO_PATCHES))
	@rm -rf $(ECO_RTL_DIR) $(ECO_RTL_DIR).new.log
	@mv $(ECO_RTL_DIR).new $(ECO_RTL_DIR)
	python3 scripts/eco_design.py --design design.json --rtl $(ECO_RTL_DIR) --output $(ECO_DIR)/design.json
	@touch $@

eco-rtl: $(ECO_STAMPS)/rtl.done

# Synthesis of the patched copy, with the commands and settings of the release's
$(ECO_STAMPS)/synth.sha: $(ECO_STAMPS)/rtl.done FORCE
	$(call fingerprint,$(ECO_RTL_DIR)/*.sv $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION),$(TOP) $(NUM_CORES))

$(ECO_NETLIST): $(ECO_STAMPS)/synth.sha
	@echo "ECO synthesis: $(TOP) from $(ECO_RTL_DIR), constraints $(FUNC_SDC)"
	@rm -f $@
	@mkdir -p $(ECO_SYNTH_DIR)
	@started=$$SECONDS; \
	$(call synth_command,$(ECO_SYNTH_DIR),$(FUNC_SDC),$(call eco_sources,$(ECO_RTL_DIR))) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }; \
	echo "ECO synthesis: took $$((SECONDS - started)) s"
	@grep -h "$(SYNTH_SUMMARY)" $(ECO_SYNTH_DIR)/synth.log
	@$(call reference_command,$(ECO_SYNTH_DIR)/reference_no_scan.v,$(call eco_sources,$(ECO_RTL_DIR))) \
	  > $(ECO_SYNTH_DIR)/reference.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/reference.log; rm -f $@; exit 1; }
	@echo "ECO synthesis: cell counts by unit in $(ECO_SYNTH_DIR)/cell_usage.txt"

eco-synth: $(ECO_NETLIST)

# The patched netlist against the unpatched RTL's reference, read as it stands, which
# shows that synthesis changed the function nowhere
equiv-eco-synth: $(ECO_NETLIST)
	@$(call equivalence_command,synth,$(ECO_EQUIVALENCE)/block,$(SYNTH_DIR)/reference.v,$(ECO_NETLIST),$(ECO_SYNTH_DIR)/stages)

# OCC cases on the patched RTL, and the planted extra pulse
occ-eco: $(ECO_STAMPS)/rtl.done
	OCC_BUILD_DIR=build/occ_eco tests/occ/run.sh --rtl $(ECO_RTL_DIR)
	OCC_BUILD_DIR=build/occ_eco tests/occ/run.sh --rtl $(ECO_RTL_DIR) --bug

# OCC cases on each OCC's cone of the patched netlist, and the planted open gate
occ-eco-netlist: $(ECO_NETLIST)
	OCC_BUILD_DIR=build/occ_eco_netlist tests/occ/run.sh --netlist $(ECO_NETLIST)
	OCC_BUILD_DIR=build/occ_eco_netlist tests/occ/run.sh --netlist $(ECO_NETLIST) --bug

# The same on the unpatched synthesized netlist, read as it stands
# It names no prerequisite, because one would run the flow's synthesis stamp.
occ-release-netlist:
	OCC_BUILD_DIR=build/occ_eco_release_netlist tests/occ/run.sh --netlist $(NETLIST)
	OCC_BUILD_DIR=build/occ_eco_release_netlist tests/occ/run.sh --netlist $(NETLIST) --bug

# Netlist and reference of one OCC: $(1) folder, $(2) sources
define occ_views
	@rm -rf $(1)
	@mkdir -p $(1)
	@$(call occ_synth_command,$(1),$(2)) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@$(call occ_reference_command,$(1)/reference.v,$(2)) > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; exit 1; }
endef

# Equivalence of the patched OCC with the release's, each as netlist against
# the other's reference, with test_mode held low and with every input free
$(ECO_STAMPS)/equivalence-occ.sha: $(ECO_STAMPS)/rtl.done FORCE
	$(call fingerprint,$(RTL_FILES) $(ECO_RTL_DIR)/*.sv $(EQUIVALENCE_OCC_FILES),$(SYNTH_VERSION); $(EQUIVALENCE_VERSION),$(NUM_CORES))

$(ECO_STAMPS)/equivalence-occ.pass: $(ECO_STAMPS)/equivalence-occ.sha
	@rm -f $@
	@echo "Equivalence, OCC: release against patched in $(ECO_EQUIVALENCE)"
	$(call occ_views,$(ECO_EQUIVALENCE)/release,$(RTL_FILES))
	$(call occ_views,$(ECO_EQUIVALENCE)/patched,$(call eco_sources,$(ECO_RTL_DIR)))
	@for job in $(EQUIVALENCE_OCC_JOBS); do \
	  echo "Equivalence, OCC: $$job, patched netlist against the release's reference"; \
	  $(call equivalence_command,$$job,$(ECO_EQUIVALENCE)/$$job/patched_netlist,$(ECO_EQUIVALENCE)/release/reference.v,$(ECO_EQUIVALENCE)/patched/nct_occ.v,$(ECO_EQUIVALENCE)/patched/stages); \
	  echo "Equivalence, OCC: $$job, release netlist against the patched reference"; \
	  $(call equivalence_command,$$job,$(ECO_EQUIVALENCE)/$$job/release_netlist,$(ECO_EQUIVALENCE)/patched/reference.v,$(ECO_EQUIVALENCE)/release/nct_occ.v,$(ECO_EQUIVALENCE)/release/stages); \
	done
	@touch $@

equiv-occ: $(ECO_STAMPS)/equivalence-occ.pass

# The same proofs against a patched OCC with two selects swapped, which must
# end on a difference; no answer or a tool failure does not count
equiv-occ-fault: $(ECO_STAMPS)/equivalence-occ.pass
	@echo "Equivalence, OCC fault: $$(head -n 1 $(OCC_FAULT))"
	@rm -rf $(ECO_EQUIVALENCE)/fault_rtl
	@cp -r $(ECO_RTL_DIR) $(ECO_EQUIVALENCE)/fault_rtl
	$(call apply_patches,$(ECO_EQUIVALENCE)/fault_rtl,$(OCC_FAULT))
	$(call occ_views,$(ECO_EQUIVALENCE)/fault,$(call eco_sources,$(ECO_EQUIVALENCE)/fault_rtl))
	@status=0; \
	for job in $(EQUIVALENCE_OCC_JOBS); do \
	  work=$(ECO_EQUIVALENCE)/$$job/fault_netlist; \
	  if $(call equivalence_command,$$job,$$work,$(ECO_EQUIVALENCE)/release/reference.v,$(ECO_EQUIVALENCE)/fault/nct_occ.v,$(ECO_EQUIVALENCE)/fault/stages); then \
	    echo "Equivalence, OCC fault: $$job passed the swapped selects"; status=1; \
	  elif $(call equivalence_differs,$$work); then \
	    echo "Equivalence, OCC fault: $$job found the difference, as it must"; \
	  else \
	    echo "Equivalence, OCC fault: $$job failed without finding a difference"; status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "Equivalence, OCC fault: FAIL"; exit 1; fi; \
	echo "Equivalence, OCC fault: PASS, both proofs failed on the swapped selects"
