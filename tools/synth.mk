# SYNTH_PARAMS (NAME=VALUE overrides of the top parameters) serves size studies only: the netlist that the layout
# reads is built without it. The RTL list is the "files" list of designs/LEVEL.json.
GATESYN       ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_VT      ?= LVT RVT
SYNTH_PARAMS  ?=

SYNTH_LEVELS := lpm_slice lpm_top
SYNTH_DIR_lpm_slice ?= build/lpm_slice/synth
SYNTH_DIR_lpm_top   ?= build/lpm_top/synth
SYNTH_NETLIST_lpm_slice := $(SYNTH_DIR_lpm_slice)/lpm_slice.v
SYNTH_NETLIST_lpm_top   := $(SYNTH_DIR_lpm_top)/lpm_top.v

synth_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)
SYNTH_RTL_lpm_slice ?= $(call synth_rtl,lpm_slice)
SYNTH_RTL_lpm_top   ?= $(call synth_rtl,lpm_top)

# A failed run leaves no netlist, and its log ends the recipe's output.
define synth_recipe
	@test -n "$(SYNTH_RTL_$(1))" || { echo "synthesis: no RTL files for $(1) (designs/$(1).json)"; exit 1; }
	@mkdir -p $(SYNTH_DIR_$(1))
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_VT="$(SYNTH_VT)" $(GATESYN) tools/synth.tcl $(or $(SYNTH_LEVEL_$(1)),$(1)) $(SYNTH_DIR_$(1)) \
	  $(SYNTH_PARAMS) -- $(SYNTH_RTL_$(1)) > $(SYNTH_DIR_$(1))/synth.log 2>&1 || { tail -30 $(SYNTH_DIR_$(1))/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR_$(1))/synth.log
endef

$(SYNTH_NETLIST_lpm_slice): tools/synth.tcl constraints/lpm_slice.func.sdc designs/lpm_slice.json $(SYNTH_RTL_lpm_slice)
	$(call synth_recipe,lpm_slice)

$(SYNTH_NETLIST_lpm_top): tools/synth.tcl constraints/lpm_top.func.sdc designs/lpm_top.json $(SYNTH_RTL_lpm_top)
	$(call synth_recipe,lpm_top)

.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS))
synth: $(addprefix synth-,$(SYNTH_LEVELS))
synth-lpm_slice: $(SYNTH_NETLIST_lpm_slice)
synth-lpm_top: $(SYNTH_NETLIST_lpm_top)
