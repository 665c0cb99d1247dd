# The project's own checks of what the sign-off command does not judge.
#
#   make flat-timing              every mode at every corner, both levels timed as one design
#   make flat-timing-func-slow    one mode and corner
#   make clock-skew               insertion delay at the top's port registers across the hierarchy, every corner
#   make clock-skew-fast          one corner
#   make clock-alignment          how far aclk may lag or lead clk at the pins, from the crossings' slack, SS and FF
#   make vt-share                 SLVT share of the cells of both levels
#   make slice-skew               clock skew among the slice's registers and SRAMs, SS and FF
#   make slice-skew-fast          one corner
#   make hold-buffers             cells of hold repair in the final slice and top netlists
#   make dont-use-final           cells of the flow's list of cells not to use in the final netlists
#   make dont-use-placed-slice    the same in the placed slice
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
	  grep -E "^(flat timing|clock skew|clock alignment|annotation)" $(basename $(4)).log; \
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

# CLOCK ALIGNMENT
ALIGN_TARGETS := $(foreach corner,$(FLAT_CORNERS),clock-alignment-$(corner))

.PHONY: clock-alignment $(ALIGN_TARGETS)
clock-alignment: $(ALIGN_TARGETS)

$(ALIGN_TARGETS): clock-alignment-%:
	$(call flat_recipe,clock_alignment.tcl,func,$*,$(CHECKS_WORK)/clock_alignment/$(VARIANT)/$*.rpt,CLOCK ALIGNMENT PASS)

# VT MIX
# The layouts that sign-off reads. Fill, decap and tap cells and the macros are left out of the count.
VT_FILES ?= $(SIGNOFF_OUT_lpm_slice)/layout/final.def $(SIGNOFF_OUT_lpm_top)/layout/final.def

.PHONY: vt-share
vt-share:
	$(PYTHON) scripts/vt_share.py $(VT_FILES)

# SLICE SKEW
# Spread of the late clock arrival over the flip-flops, latches and SRAMs of the slice alone, from its last whole
# sign-off run, against SLICE_SKEW_PS.
SLICE_SKEW_PS      ?= 25
SLICE_SKEW_STA     ?= sta
SLICE_SKEW_NETLIST ?= $(SIGNOFF_OUT_lpm_slice)/layout/final.v
SLICE_SKEW_SPEF    ?= $(SIGNOFF_OUT_lpm_slice)/parasitics/CORNER.spef
SLICE_SKEW_SDC     ?= constraints/lpm_slice.func.sdc
SLICE_SKEW_TARGETS := $(foreach corner,$(FLAT_CORNERS),slice-skew-$(corner))

.PHONY: slice-skew $(SLICE_SKEW_TARGETS)
slice-skew: $(SLICE_SKEW_TARGETS)

# A report left by an earlier run is removed first, so that only this run's verdict is read.
$(SLICE_SKEW_TARGETS): slice-skew-%:
	@mkdir -p $(CHECKS_WORK)/slice_skew
	@rm -f $(CHECKS_WORK)/slice_skew/$*.rpt
	SLICE_SKEW_BLOCK=lpm_slice SLICE_SKEW_CORNER=$* SLICE_SKEW_LIBERTY="$(strip $(call FLAT_LIBERTY,$*))" \
	  SLICE_SKEW_NETLIST=$(SLICE_SKEW_NETLIST) SLICE_SKEW_SDC=$(SLICE_SKEW_SDC) \
	  SLICE_SKEW_SPEF=$(subst CORNER,$(call kit_process,$*),$(SLICE_SKEW_SPEF)) \
	  SLICE_SKEW_PS=$(SLICE_SKEW_PS) SLICE_SKEW_REPORT=$(CHECKS_WORK)/slice_skew/$*.rpt \
	  timeout $(CHECKS_TIMEOUT) $(SLICE_SKEW_STA) -no_init -threads $(CHECKS_THREADS) -exit scripts/slice_skew.tcl \
	  > $(CHECKS_WORK)/slice_skew/$*.log 2>&1; status=$$?; \
	  grep "^slice skew:" $(CHECKS_WORK)/slice_skew/$*.log; \
	  if [ $$status -eq 124 ]; then echo "slice_skew.tcl: FAIL: time-out after $(CHECKS_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then tail -20 $(CHECKS_WORK)/slice_skew/$*.log; echo "slice_skew.tcl: FAIL: exit $$status"; exit 1; fi; \
	  grep -q "^SLICE SKEW PASS" $(CHECKS_WORK)/slice_skew/$*.rpt || \
	    { echo "slice_skew.tcl: FAIL: no 'SLICE SKEW PASS' line in $(CHECKS_WORK)/slice_skew/$*.rpt"; exit 1; }

# FINAL AND PLACED NETLISTS
# One slice, laid out as base, serves both revisions of the top.
CHECKS_RESULTS           ?= $(ORFS_WORK)/results/asap7
FINAL_NETLIST_lpm_slice  ?= $(CHECKS_RESULTS)/lpm_slice/base/6_final.v
FINAL_NETLIST_lpm_top    ?= $(CHECKS_RESULTS)/lpm_top/$(VARIANT)/6_final.v
PLACED_NETLIST_lpm_slice ?= $(CHECKS_RESULTS)/lpm_slice/base/3_place.v

# HOLD BUFFERS
# Largest count of cells named hold<N> for each level and revision.
HOLD_BUFFERS_MAX_lpm_slice      ?= 1240
HOLD_BUFFERS_MAX_lpm_top_base   ?= 2393
HOLD_BUFFERS_MAX_lpm_top_narrow ?= 2638

.PHONY: hold-buffers hold-buffers-lpm_slice hold-buffers-lpm_top
hold-buffers: hold-buffers-lpm_slice hold-buffers-lpm_top

hold-buffers-lpm_slice:
	$(PYTHON) scripts/hold_buffers.py $(FINAL_NETLIST_lpm_slice) --max $(HOLD_BUFFERS_MAX_lpm_slice) --label lpm_slice

hold-buffers-lpm_top:
	$(if $(HOLD_BUFFERS_MAX_lpm_top_$(VARIANT)),,$(error no HOLD_BUFFERS_MAX_lpm_top_$(VARIANT) for VARIANT=$(VARIANT)))
	$(PYTHON) scripts/hold_buffers.py $(FINAL_NETLIST_lpm_top) --max $(HOLD_BUFFERS_MAX_lpm_top_$(VARIANT)) \
	  --label "lpm_top $(VARIANT)"

# CELLS NOT TO USE
# Each netlist is read against its level's list in the flow settings and its synthesized netlist, which names
# the flip-flops of the scan swap and the clock gates that the flow places on purpose.
DONT_USE_SYNTH_lpm_slice ?= $(or $(SYNTH_NETLIST_lpm_slice),build/lpm_slice/synth/lpm_slice.v)
DONT_USE_SYNTH_lpm_top   ?= $(or $(SYNTH_NETLIST_lpm_top),build/lpm_top/synth/lpm_top.v)
DONT_USE_SWAP_lpm_slice  ?= $(CHECKS_RESULTS)/lpm_slice/base/scan_swap.tsv
DONT_USE_SWAP_lpm_top    ?= $(CHECKS_RESULTS)/lpm_top/$(VARIANT)/scan_swap.tsv
dont_use = $(PYTHON) scripts/dont_use_check.py $(2) --config flow/$(1)/config.mk --synth $(DONT_USE_SYNTH_$(1)) \
  --swap-record $(DONT_USE_SWAP_$(1))

.PHONY: dont-use-final dont-use-final-lpm_slice dont-use-final-lpm_top dont-use-placed-slice
dont-use-final: dont-use-final-lpm_slice dont-use-final-lpm_top

dont-use-final-lpm_slice:
	$(call dont_use,lpm_slice,$(FINAL_NETLIST_lpm_slice)) --label "lpm_slice final"

dont-use-final-lpm_top:
	$(call dont_use,lpm_top,$(FINAL_NETLIST_lpm_top)) --label "lpm_top $(VARIANT) final"

# The netlist of a saved step keeps the tap cells.
dont-use-placed-slice:
	$(MAKE) orfs-verilog-lpm_slice ORFS_STAGE=3_place VARIANT=base
	$(call dont_use,lpm_slice,$(PLACED_NETLIST_lpm_slice)) --label "lpm_slice placed" --allow-physical
