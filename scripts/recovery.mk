# Diagnosis of the hold buffers and the slice's port budgets, on the sign-off runs of each level.
#
#   make hold-classes VARIANT=base     hold buffers of the slice and of the top by the class of path they pad, at FF
#   make port-budgets VARIANT=base     earliest launch and latest capture that the top gives each slice port group, at FF
#   make write-data-stages VARIANT=base  hold of the aclk write data into the update engine at FF, stage by stage
#
# Both read what scripts/checks.mk's flat timing reads (SIGNOFF_OUT_lpm_top, SIGNOFF_OUT_lpm_slice).

RECOVERY_WORK   ?= build/checks/recovery
RECOVERY_CORNER ?= fast

.PHONY: hold-classes hold-classes-slice hold-classes-top port-budgets write-data-stages
hold-classes: hold-classes-slice hold-classes-top

hold-classes-slice:
	@mkdir -p $(RECOVERY_WORK)
	HOLD_SCOPE=slice HOLD_REPORT=$(RECOVERY_WORK)/hold_classes_lpm_slice_$(RECOVERY_CORNER).rpt \
	  FLAT_BLOCK=lpm_slice FLAT_LIBERTY="$(strip $(call FLAT_LIBERTY,$(RECOVERY_CORNER)))" \
	  FLAT_NETLISTS=$(SIGNOFF_OUT_lpm_slice)/layout/final.v FLAT_SDC=constraints/lpm_slice.func.sdc \
	  FLAT_BLOCK_SPEF=$(subst CORNER,$(call kit_process,$(RECOVERY_CORNER)),$(FLAT_BLOCK_SPEF)) \
	  timeout $(CHECKS_TIMEOUT) sta -no_init -threads $(CHECKS_THREADS) -exit scripts/hold_classes.tcl \
	  > $(RECOVERY_WORK)/hold_classes_lpm_slice_$(RECOVERY_CORNER).log 2>&1 || \
	  { tail -5 $(RECOVERY_WORK)/hold_classes_lpm_slice_$(RECOVERY_CORNER).log; exit 1; }
	head -30 $(RECOVERY_WORK)/hold_classes_lpm_slice_$(RECOVERY_CORNER).rpt

hold-classes-top:
	$(call flat_recipe_env,hold_classes.tcl,func,$(RECOVERY_CORNER),$(RECOVERY_WORK)/hold_classes_lpm_top-$(VARIANT)_$(RECOVERY_CORNER).rpt,HOLD_SCOPE=top HOLD_REPORT=$(RECOVERY_WORK)/hold_classes_lpm_top-$(VARIANT)_$(RECOVERY_CORNER).rpt)
	head -40 $(RECOVERY_WORK)/hold_classes_lpm_top-$(VARIANT)_$(RECOVERY_CORNER).rpt

port-budgets:
	$(call flat_recipe_env,port_budgets.tcl,func,$(RECOVERY_CORNER),$(RECOVERY_WORK)/port_budgets_lpm_top-$(VARIANT)_$(RECOVERY_CORNER).rpt,BUDGET_REPORT=$(RECOVERY_WORK)/port_budgets_lpm_top-$(VARIANT)_$(RECOVERY_CORNER).rpt)
	cat $(RECOVERY_WORK)/port_budgets_lpm_top-$(VARIANT)_$(RECOVERY_CORNER).rpt

# $(1): script, $(2): mode, $(3): corner, $(4): report, $(5): further environment
define flat_recipe_env
	@mkdir -p $(dir $(4))
	$(5) FLAT_TOP=lpm_top FLAT_BLOCK=lpm_slice FLAT_MODE=$(2) FLAT_CORNER=$(3) \
	  FLAT_LIBERTY="$(strip $(call FLAT_LIBERTY,$(3)))" FLAT_LEFS="$(strip $(FLAT_LEFS))" \
	  FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_SDC=constraints/lpm_top.$(2).sdc \
	  FLAT_SPEF=$(subst CORNER,$(call kit_process,$(3)),$(FLAT_SPEF)) \
	  FLAT_BLOCK_SPEF=$(subst CORNER,$(call kit_process,$(3)),$(FLAT_BLOCK_SPEF)) \
	  timeout $(CHECKS_TIMEOUT) sta -no_init -threads $(CHECKS_THREADS) -exit scripts/$(1) \
	  > $(basename $(4)).log 2>&1 || { tail -5 $(basename $(4)).log; exit 1; }
endef

# WRITE DATA STAGE BY STAGE
# The 256 bits from the AXI register file to the update engine, timed at FF in the top's saved stages on the
# parasitics that the flow's repair used there (scripts/write_data_stages.tcl): after the tree on the placement
# estimate, after global routing on the global route's estimate, and routed on the sign-off's FF extraction.
WRITE_DATA_REPORT ?= $(RECOVERY_WORK)/write_data_stages_lpm_top-$(VARIANT).rpt
write_data_stage = STAGE_NAME=$(1) STAGE_DB=$(abspath $(call RESULTS,lpm_top))/$(1).odb \
  STAGE_SDC=$(abspath $(call RESULTS,lpm_top))/$(2).sdc STAGE_PARASITICS=$(3) STAGE_REPORT=$(abspath $(WRITE_DATA_REPORT)) \
  timeout $(CHECKS_TIMEOUT) $(call orfs_make,lpm_top) run RUN_SCRIPT=$(abspath scripts/write_data_stages.tcl) \
  RUN_LOG_NAME_STEM=write_data_$(1) > $(basename $(WRITE_DATA_REPORT))_$(1).log 2>&1 || \
  { tail -5 $(basename $(WRITE_DATA_REPORT))_$(1).log; exit 1; }

write-data-stages:
	@mkdir -p $(RECOVERY_WORK)
	echo "# written by make write-data-stages (scripts/write_data_stages.tcl): lpm_top-$(VARIANT) at FF, times in ps" \
	  > $(WRITE_DATA_REPORT)
	$(call write_data_stage,4_1_cts,4_cts,placement)
	$(call write_data_stage,5_1_grt,5_1_grt,global_routing)
	$(call write_data_stage,6_final,6_final,$(abspath $(subst CORNER,FF,$(FLAT_SPEF))))
	cat $(WRITE_DATA_REPORT)
