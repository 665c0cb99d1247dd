# eqcheck refuses a path through a link and inputs in its own folder, so each job runs in the real folder behind
# EQCHECK_DIR_LEVEL, with its inputs in in/. The scan outputs are left out of both designs, and scan_en is held
# at 0. EQCHECK_NETLIST_LEVEL picks the netlist to prove; the synthesized one is the default.

EQCHECK ?= eqcheck
# EQUIV_NETLIST_LEVEL is the name that the rest of the build uses for it.
EQUIV_NETLIST_lpm_slice   ?= $(SYNTH_NETLIST_lpm_slice)
EQUIV_NETLIST_lpm_top     ?= $(SYNTH_NETLIST_lpm_top)
EQCHECK_NETLIST_lpm_slice ?= $(EQUIV_NETLIST_lpm_slice)
EQCHECK_NETLIST_lpm_top   ?= $(EQUIV_NETLIST_lpm_top)
EQCHECK_BOXES_lpm_top     := --blackbox lpm_slice

EQCHECK_DIR_lpm_slice     ?= build/lpm_slice/eqcheck
EQCHECK_DIR_lpm_top       ?= build/lpm_top/eqcheck

EQCHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_VT      ?= LVT RVT SLVT
EQCHECK_LIBS     = $(foreach vt,$(EQCHECK_VT),$(EQCHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(EQCHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
  $(EQCHECK_LIB_DIR)/fakeram_256x128.lib

eqcheck_dir = $(EQCHECK_DIR_$(1))
comma := ,

define eqcheck_recipe
	@test -n "$(SYNTH_RTL_$(1))" || { echo "eqcheck: no RTL files for $(1) (designs/$(1).json)"; exit 1; }
	rm -rf $(call eqcheck_dir,$(1))
	mkdir -p $(call eqcheck_dir,$(1))/in
	$(GATESYN) ref --top $(1) $(EQCHECK_BOXES_$(1)) $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  --findings $(call eqcheck_dir,$(1))/in/ref.findings -o $(call eqcheck_dir,$(1))/in/ref.v $(SYNTH_RTL_$(1)) \
	  > $(call eqcheck_dir,$(1))/ref.log 2>&1 || { tail -20 $(call eqcheck_dir,$(1))/ref.log; exit 1; }
	@! grep -E "^(x|z|undriven|latch|full_case|parallel_case) " $(call eqcheck_dir,$(1))/in/ref.findings \
	  || echo "eqcheck: the reference holds the findings above, which golden_x: free holds against the netlist"
	python3 tools/eqcheck/remove_ports.py $(EQCHECK_NETLIST_$(1)) $(call eqcheck_dir,$(1))/in/net.v $(1) scan_out
	cp -r $(SYNTH_DIR_$(1))/stages $(call eqcheck_dir,$(1))/in/stages
	{ cat tools/eqcheck/$(1).yaml; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(foreach lib,$(EQCHECK_LIBS),'$(lib)')))]"; \
	} > $(call eqcheck_dir,$(1))/job.yaml
	cd $$(realpath $(call eqcheck_dir,$(1))) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log; exit $$status
endef

.PHONY: equiv $(addprefix equiv-,$(SYNTH_LEVELS))
equiv: $(addprefix equiv-,$(SYNTH_LEVELS))

equiv-lpm_slice: $(EQCHECK_NETLIST_lpm_slice)
	$(call eqcheck_recipe,lpm_slice)

equiv-lpm_top: $(EQCHECK_NETLIST_lpm_top)
	$(call eqcheck_recipe,lpm_top)
