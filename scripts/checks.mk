# The project's own checks of what the sign-off command does not judge.
#
#   make flat-timing              every mode at every corner, both levels timed as one design
#   make flat-timing-func-slow    one mode and corner
#   make clock-skew               insertion delay at the top's port registers across the hierarchy, every corner
#   make clock-skew-fast          one corner
#   make vt-share                 SLVT share of the cells of both levels
#
# Flat timing and skew read the final netlists and extracted parasitics (SS, TT, FF) of the last whole sign-off
# run of each level. VARIANT=base|narrow picks the revision.

VARIANT        ?= base
FLOW_HOME      ?= /opt/orfs/flow
PYTHON         ?= python3
CHECKS_WORK    ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT ?= 3600

# The tool that the bindings name for OpenROAD scripts, or else sta, which reads the hierarchy as it is. An
# OpenROAD-like tool also reads FLAT_LEFS and links with -hier. openroad itself left the nets across each block's
# edge partly annotated that way, so the check fails in it.
FLAT_STA       ?= $(or $(OPENROAD_SCRIPTS),sta)
FLAT_CORNERS   ?= slow fast
FLAT_MODES     ?= func shift

SIGNOFF_OUT_lpm_top   ?= build/signoff/lpm_top-$(VARIANT)
SIGNOFF_OUT_lpm_slice ?= build/signoff/lpm_slice
FLAT_NETLISTS   ?= $(SIGNOFF_OUT_lpm_top)/layout/final.v $(SIGNOFF_OUT_lpm_slice)/layout/final.v
FLAT_SPEF       ?= $(SIGNOFF_OUT_lpm_top)/parasitics/CORNER.spef
FLAT_BLOCK_SPEF ?= $(SIGNOFF_OUT_lpm_slice)/parasitics/CORNER.spef

# LIBRARIES
# The same kit files as the flow's slow and fast corners, with the SRAM's only (typical) view at both.
KIT_DIR      ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  ?= $(KIT_DIR)/lib/NLDM
kit_process   = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
kit_liberty   = $(foreach vt,LVT RVT SLVT,\
  $(foreach name,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,\
    $(KIT_LIB_DIR)/asap7sc7p5t_$(name))) $(KIT_LIB_DIR)/fakeram_256x128.lib
FLAT_LIBERTY ?= $(call kit_liberty,$(call kit_process,$(1)))
FLAT_LEFS    ?= $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_DIR)/lef/fakeram_256x128.lef

# $(1): script, $(2): mode, $(3): corner, $(4): report, $(5): pass line
define flat_recipe
	@mkdir -p $(dir $(4))
	FLAT_TOP=lpm_top FLAT_BLOCK=lpm_slice FLAT_MODE=$(2) FLAT_CORNER=$(3) \
	  FLAT_LIBERTY="$(strip $(call FLAT_LIBERTY,$(3)))" FLAT_LEFS="$(strip $(FLAT_LEFS))" \
	  FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_SDC=constraints/lpm_top.$(2).sdc \
	  FLAT_SPEF=$(subst CORNER,$(call kit_process,$(3)),$(FLAT_SPEF)) \
	  FLAT_BLOCK_SPEF=$(subst CORNER,$(call kit_process,$(3)),$(FLAT_BLOCK_SPEF)) \
	  FLAT_REPORT=$(4) CLOCK_SKEW_REPORT=$(4) \
	  timeout $(CHECKS_TIMEOUT) $(FLAT_STA) -no_init -threads $(CHECKS_THREADS) -exit scripts/$(1) \
	  > $(basename $(4)).log 2>&1; status=$$?; \
	  grep -E "^(flat timing|clock skew|annotation)" $(basename $(4)).log; \
	  if [ $$status -eq 124 ]; then echo "$(1): FAIL: time-out after $(CHECKS_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then tail -20 $(basename $(4)).log; echo "$(1): FAIL: exit $$status"; exit 1; fi; \
	  grep -q "^$(5)" $(4) || { echo "$(1): FAIL: no '$(5)' line in $(4)"; exit 1; }
endef

# FLAT TIMING
FLAT_TARGETS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

.PHONY: flat-timing $(FLAT_TARGETS)
flat-timing: $(FLAT_TARGETS)

$(FLAT_TARGETS): flat-timing-%:
	$(call flat_recipe,flat_timing.tcl,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(strip \
	  $(CHECKS_WORK)/flat_timing/$(VARIANT)/$*.rpt),FLAT TIMING PASS)

# CLOCK SKEW
# Bounds of the spread of insertion delay at all port registers: CLOCK_SKEW_PCT of the clk period, or
# CLOCK_SKEW_PS where set; and of the skew between registers that talk across a slice's edge (the plan,
# Clocking): CLOCK_SKEW_PAIR_PS.
CLOCK_SKEW_PCT     ?= 5
CLOCK_SKEW_PS      ?=
CLOCK_SKEW_PAIR_PS ?= 40
SKEW_TARGETS := $(foreach corner,$(FLAT_CORNERS),clock-skew-$(corner))

.PHONY: clock-skew $(SKEW_TARGETS)
clock-skew: $(SKEW_TARGETS)

$(SKEW_TARGETS): clock-skew-%:
	$(call flat_recipe,clock_skew.tcl,func,$*,$(CHECKS_WORK)/clock_skew/$(VARIANT)/$*.rpt,CLOCK SKEW PASS)

export CLOCK_SKEW_PCT CLOCK_SKEW_PS CLOCK_SKEW_PAIR_PS

# VT MIX
# The layouts that sign-off reads. Fill, decap and tap cells and the macros are left out of the count.
VT_FILES ?= $(SIGNOFF_OUT_lpm_slice)/layout/final.def $(SIGNOFF_OUT_lpm_top)/layout/final.def

.PHONY: vt-share
vt-share:
	$(PYTHON) scripts/vt_share.py $(VT_FILES)
