# Hand-off views, derived from the final layouts without laying anything out.
#
#   make handoff-views                          the slice once, both revisions of the top, the pin comparison
#   make handoff-views-revision VARIANT=narrow  the slice's copies and the top of one revision, then the read-back
#   make handoff-check-revision VARIANT=narrow  the read-back alone
#
# One hardened slice serves both revisions, so its views are derived once from its own results and
# copied into each revision's folder.

VARIANT         ?= base
PYTHON          ?= python3
KIT_DIR         ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_ROOT    ?= build/handoff
HANDOFF_DIR      = $(HANDOFF_ROOT)/$(VARIANT)
HANDOFF_WORK     = $(HANDOFF_ROOT)/work/$(VARIANT)
HANDOFF_CORNERS ?= ss tt ff
HANDOFF_MODES   ?= func shift
HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 3600
HANDOFF_TOOL    ?= $(OPENROAD_SCRIPTS)

HANDOFF_SLICE_VARIANT ?= base
HANDOFF_SLICE_RESULTS ?= build/orfs/results/asap7/lpm_slice/$(HANDOFF_SLICE_VARIANT)
HANDOFF_TOP_RESULTS    = build/orfs/results/asap7/lpm_top/$(VARIANT)
HANDOFF_SLICE_DIR     ?= $(HANDOFF_ROOT)/lpm_slice
HANDOFF_SLICE_WORK    ?= $(HANDOFF_ROOT)/work/lpm_slice

# EXTRACTION
# The kit has one rules file with a single model and no corner variants, so every corner's SPEF
# carries the same parasitics.
HANDOFF_RULES    ?= $(KIT_DIR)/rcx_patterns.rules
HANDOFF_RC_MODEL ?= 0

# LIBRARIES
# The kit's cells at each corner and the SRAM's only (typical) view, from the flat-timing check's list.
handoff_process = $(if $(filter ss,$(1)),SS,$(if $(filter ff,$(1)),FF,TT))
handoff_kit_liberty = $(strip $(call kit_liberty,$(call handoff_process,$(1))))
HANDOFF_KIT_LEFS ?= $(FLAT_LEFS)

# VIEWS OF A REVISION
handoff_level_views = $(addprefix $(HANDOFF_DIR)/$(1),.gds .lef .v .def \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
HANDOFF_VIEWS = $(call handoff_level_views,lpm_slice) $(call handoff_level_views,lpm_top)

# $(1): script, $(2): log, $(3): environment
define handoff_session
	@mkdir -p $(dir $(2))
	$(3) timeout $(HANDOFF_TIMEOUT) $(HANDOFF_TOOL) -no_init -threads $(HANDOFF_THREADS) -exit scripts/$(1) \
	  > $(2) 2>&1; status=$$?; grep "^handoff:" $(2); \
	  if [ $$status -eq 124 ]; then echo "handoff: FAIL time-out after $(HANDOFF_TIMEOUT) s, see $(2)"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then tail -20 $(2); echo "handoff: FAIL exit $$status, see $(2)"; exit 1; fi
endef

# Liberty of every corner: the kit's, and a block's views with the name stem $(1)
handoff_libraries = $(foreach corner,$(HANDOFF_CORNERS),\
  HANDOFF_LIBERTY_$(corner)="$(call handoff_kit_liberty,$(corner))$(if $(1), $(1)_$(corner).lib)")

HANDOFF_SLICE_STEPS = $(addprefix handoff-slice-corner-,$(HANDOFF_CORNERS)) $(addprefix handoff-slice-mode-,$(HANDOFF_MODES))
HANDOFF_TOP_STEPS   = $(addprefix handoff-top-corner-,$(HANDOFF_CORNERS)) $(addprefix handoff-top-mode-,$(HANDOFF_MODES))
HANDOFF_CHECK_STEPS = $(addprefix handoff-check-lpm_slice-,$(HANDOFF_MODES)) \
  $(addprefix handoff-check-lpm_top-,$(HANDOFF_MODES)) handoff-check-blocks handoff-check-gds

.PHONY: handoff-views handoff-slice handoff-views-revision handoff-check-revision handoff-check-present \
  $(HANDOFF_SLICE_STEPS) $(HANDOFF_TOP_STEPS) $(HANDOFF_CHECK_STEPS)

handoff-views: handoff-slice
	$(MAKE) handoff-views-revision VARIANT=base
	$(MAKE) handoff-views-revision VARIANT=narrow
	$(PYTHON) scripts/compare_pins.py $(HANDOFF_ROOT)/base/lpm_top.def $(HANDOFF_ROOT)/narrow/lpm_top.def \
	  --report $(HANDOFF_ROOT)/pins.rst
# Release 1.2 must keep the pins, dies and keep-out of release 1.1. Every comparison runs and writes
# its report before the step fails.
	status=0; \
	for view in def lef; do \
	  $(PYTHON) scripts/compare_pins.py --list tests/cases/pins_release_1.1/lpm_slice.tsv \
	    --releases "release 1.1" "release 1.2" $(HANDOFF_SLICE_DIR)/lpm_slice.$$view \
	    --report $(HANDOFF_ROOT)/pins_release_1.1_lpm_slice-$$view.rst || status=1; \
	done; \
	for revision in base narrow; do \
	  $(PYTHON) scripts/compare_pins.py --list tests/cases/pins_release_1.1/lpm_top-$$revision.tsv \
	    --releases "release 1.1" "release 1.2" $(HANDOFF_ROOT)/$$revision/lpm_top.def \
	    --report $(HANDOFF_ROOT)/pins_release_1.1_lpm_top-$$revision.rst || status=1; \
	done; \
	exit $$status

# SLICE
# LEF and Liberty are the slice build's own views, which the top's layout was timed against.
# Parasitics and the plain constraints are derived here.
handoff-slice:
	rm -rf $(HANDOFF_SLICE_DIR) $(HANDOFF_SLICE_WORK)
	mkdir -p $(HANDOFF_SLICE_DIR) $(HANDOFF_SLICE_WORK)
	cp $(HANDOFF_SLICE_RESULTS)/views/lpm_slice.lef $(HANDOFF_SLICE_DIR)/lpm_slice.lef
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_SLICE_RESULTS)/views/lpm_slice_$$corner.lib $(HANDOFF_SLICE_DIR)/ || exit 1; \
	done
	for view in gds v def; do \
	  cp $(HANDOFF_SLICE_RESULTS)/6_final.$$view $(HANDOFF_SLICE_DIR)/lpm_slice.$$view || exit 1; \
	done
	$(MAKE) $(HANDOFF_SLICE_STEPS)

$(addprefix handoff-slice-corner-,$(HANDOFF_CORNERS)): handoff-slice-corner-%:
	$(call handoff_session,handoff_views.tcl,$(HANDOFF_SLICE_WORK)/views_$*.log,\
	  HANDOFF_LEVEL=lpm_slice HANDOFF_CORNER=$* HANDOFF_WRITE=spef \
	  HANDOFF_LIBERTY="$(call handoff_kit_liberty,$*)" HANDOFF_DB=$(HANDOFF_SLICE_RESULTS)/6_final.odb \
	  HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_RC_MODEL=$(HANDOFF_RC_MODEL) \
	  HANDOFF_CONSTRAINTS=constraints/lpm_slice.func.sdc \
	  HANDOFF_DIR=$(HANDOFF_SLICE_DIR) HANDOFF_WORK=$(HANDOFF_SLICE_WORK))

$(addprefix handoff-slice-mode-,$(HANDOFF_MODES)): handoff-slice-mode-%: $(addprefix handoff-slice-corner-,$(HANDOFF_CORNERS))
	$(call handoff_session,handoff_sdc.tcl,$(HANDOFF_SLICE_WORK)/sdc_$*.log,\
	  HANDOFF_LEVEL=lpm_slice HANDOFF_MODE=$* HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(call handoff_libraries,) HANDOFF_DB=$(HANDOFF_SLICE_RESULTS)/6_final.odb \
	  HANDOFF_CONSTRAINTS=constraints/lpm_slice.$*.sdc \
	  HANDOFF_DIR=$(HANDOFF_SLICE_DIR) HANDOFF_WORK=$(HANDOFF_SLICE_WORK))

# ONE REVISION
# The slice's views must be there already (handoff-slice); the top is timed against their copies.
handoff-views-revision:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $(HANDOFF_SLICE_DIR)/lpm_slice* $(HANDOFF_DIR)/
	cp $(HANDOFF_SLICE_WORK)/lpm_slice.*.slack $(HANDOFF_WORK)/
	for view in gds v def; do \
	  cp $(HANDOFF_TOP_RESULTS)/6_final.$$view $(HANDOFF_DIR)/lpm_top.$$view || exit 1; \
	done
	$(MAKE) $(HANDOFF_TOP_STEPS)
	$(MAKE) handoff-check-revision

$(addprefix handoff-top-corner-,$(HANDOFF_CORNERS)): handoff-top-corner-%:
	$(call handoff_session,handoff_views.tcl,$(HANDOFF_WORK)/views_$*.log,\
	  HANDOFF_LEVEL=lpm_top HANDOFF_CORNER=$* HANDOFF_WRITE="spef liberty $(if $(filter ss,$*),lef)" \
	  HANDOFF_LIBERTY="$(call handoff_kit_liberty,$*) $(HANDOFF_DIR)/lpm_slice_$*.lib" \
	  HANDOFF_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
	  HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_RC_MODEL=$(HANDOFF_RC_MODEL) \
	  HANDOFF_CONSTRAINTS=constraints/lpm_top.func.sdc \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK))

$(addprefix handoff-top-mode-,$(HANDOFF_MODES)): handoff-top-mode-%: $(addprefix handoff-top-corner-,$(HANDOFF_CORNERS))
	$(call handoff_session,handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log,\
	  HANDOFF_LEVEL=lpm_top HANDOFF_MODE=$* HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(call handoff_libraries,$(HANDOFF_DIR)/lpm_slice) HANDOFF_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
	  HANDOFF_CONSTRAINTS=constraints/lpm_top.$*.sdc \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK))

# READ-BACK
# Every view is read once by the tool that would use it: each netlist linked against LEF and Liberty
# with the SPEF of every corner and the SDC of one mode, each level placed as a block by its LEF and
# Liberty, and the GDS in KLayout. A missing or empty view fails before any of them.
handoff-check-revision: handoff-check-present
	$(MAKE) $(HANDOFF_CHECK_STEPS)

handoff-check-present:
	@missing=0; for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: FAIL missing view $$view"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then exit 1; fi; echo "handoff: all $(words $(HANDOFF_VIEWS)) views of $(VARIANT) present"

$(foreach level,lpm_slice lpm_top,$(addprefix handoff-check-$(level)-,$(HANDOFF_MODES))): handoff-check-%:
	$(call handoff_session,handoff_check.tcl,$(HANDOFF_WORK)/check_$*.log,\
	  HANDOFF_CHECK=netlist HANDOFF_LEVEL=$(word 1,$(subst -, ,$*)) HANDOFF_MODE=$(word 2,$(subst -, ,$*)) \
	  HANDOFF_BLOCKS="$(if $(filter lpm_top-%,$*),lpm_slice)" \
	  HANDOFF_KIT_LEFS="$(HANDOFF_KIT_LEFS)" HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(call handoff_libraries,) \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK))

# The block check compares pins with the port lists that the netlist checks write.
handoff-check-blocks: $(foreach level,lpm_slice lpm_top,$(addprefix handoff-check-$(level)-,$(HANDOFF_MODES)))
	$(call handoff_session,handoff_check.tcl,$(HANDOFF_WORK)/check_blocks.log,\
	  HANDOFF_CHECK=block HANDOFF_BLOCKS="lpm_slice lpm_top" \
	  HANDOFF_KIT_LEFS="$(HANDOFF_KIT_LEFS)" HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(call handoff_libraries,) \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK))

# The kit has no layout of its SRAM, so the SRAM cell is placed but empty.
handoff-check-gds:
	$(PYTHON) scripts/handoff_gds.py $(HANDOFF_DIR)/lpm_slice.gds lpm_slice --lef $(HANDOFF_DIR)/lpm_slice.lef \
	  --contains fakeram_256x128
	$(PYTHON) scripts/handoff_gds.py $(HANDOFF_DIR)/lpm_top.gds lpm_top --lef $(HANDOFF_DIR)/lpm_top.lef \
	  --contains lpm_slice fakeram_256x128 --drawn lpm_slice --match lpm_slice=$(HANDOFF_DIR)/lpm_slice.lef
