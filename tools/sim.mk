# Simulations of the project's own checks, run by Poppy in four states.
#
#   make scan-sim-lpm_slice      shift through both chains of the stitched slice netlist
#   make scan-sim-lpm_top        shift through all 19 chains of the top, with the slice netlist in each u_slice<n>
#   make reset-sim-rtl           reset of lpm_top from X on the RTL
#   make reset-sim-netlist       the same on the synthesized top and slice netlists
#
# VARIANT=base|narrow picks the revision of the stitched netlists. Each run writes its harness, log and
# cell models below SIM_WORK.

POPPY         ?= poppy
SIM_THREADS   ?= 4
SIM_TIMEOUT   ?= 3600
SIM_WORK      ?= build/sim
FLOW_HOME     ?= /opt/orfs/flow
VARIANT       ?= base
PYTHON        ?= python3

KIT_VERILOG  ?= $(FLOW_HOME)/platforms/asap7/verilog
KIT_CELLS    ?= $(wildcard $(KIT_VERILOG)/stdcell/asap7sc7p5t_*_RVT_*.v) $(KIT_VERILOG)/stdcell/empty.v
SRAM_MODEL   ?= $(KIT_VERILOG)/fakeram_256x128.v
SIM_MODELS   := $(foreach vt,R L SL SRAM,$(SIM_WORK)/models/asap7_$(vt).v)

poppy_run = timeout $(SIM_TIMEOUT) $(POPPY) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Runs a simulation into a log and passes only on exit 0 with the testbench's pass line in the log.
# $(1): log, $(2): pass line, $(3): top, $(4): files
define sim_recipe
	@mkdir -p $(dir $(1))
	@for file in $(4); do test -f $$file || { echo "simulation: missing input $$file"; exit 1; }; done
	$(poppy_run) --top $(3) $(4) > $(1) 2>&1; status=$$?; \
	  grep -E "^(scan chain|reset|R4|SCAN SHIFT|RESET X)" $(1); \
	  if [ $$status -eq 124 ]; then echo "simulation: FAIL: time-out after $(SIM_TIMEOUT) s ($(1))"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then tail -30 $(1); echo "simulation: FAIL: exit $$status ($(1))"; exit 1; fi; \
	  grep -q "^$(2)" $(1) || { tail -30 $(1); echo "simulation: FAIL: no '$(2)' line in $(1)"; exit 1; }
endef

# CELL MODELS
# The kit's models are RVT only. The other flavours are copies with the suffix renamed, and without the
# shared primitives, which the RVT file already defines.
$(SIM_WORK)/models/asap7_R.v: $(KIT_CELLS)
	@mkdir -p $(dir $@)
	cat $(KIT_CELLS) > $@

$(SIM_WORK)/models/asap7_%.v: $(SIM_WORK)/models/asap7_R.v
	awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $< | \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# SCAN SHIFT
SCAN_NETLIST_lpm_slice ?= build/orfs/results/asap7/lpm_slice/base/6_final.v
SCAN_MAP_lpm_slice     ?= build/orfs/results/asap7/lpm_slice/base/scan_chains.tsv
SCAN_NETLIST_lpm_top   ?= build/orfs/results/asap7/lpm_top/$(VARIANT)/6_final.v
SCAN_MAP_lpm_top       ?= build/orfs/results/asap7/lpm_top/$(VARIANT)/scan_chains.tsv
SCAN_CONFIG_lpm_slice  ?= flow/lpm_slice/config.mk
SCAN_CONFIG_lpm_top    ?= flow/lpm_top/config.mk

# Slice n carries the top's chains 2n and 2n+1 on clk.
SCAN_BLOCKS_lpm_slice  ?=
SCAN_BLOCKS_lpm_top    ?= u_slice0:0 u_slice1:2 u_slice2:4 u_slice3:6 u_slice4:8 u_slice5:10 u_slice6:12 u_slice7:14
SCAN_BLOCK_NETLISTS_lpm_slice ?=
SCAN_BLOCK_NETLISTS_lpm_top   ?= $(SCAN_NETLIST_lpm_slice)

.PHONY: scan-sim-lpm_slice scan-sim-lpm_top
scan-sim-lpm_slice scan-sim-lpm_top: scan-sim-%: $(SIM_MODELS)
	@mkdir -p $(SIM_WORK)/scan_$*
	$(PYTHON) -B scripts/scan_harness.py --level $* --config $(SCAN_CONFIG_$*) \
	  --netlist $(SCAN_NETLIST_$*) $(addprefix --netlist ,$(SCAN_BLOCK_NETLISTS_$*)) --map $(SCAN_MAP_$*) \
	  $(foreach block,$(SCAN_BLOCKS_$*),--block $(block):clk=$(SCAN_MAP_lpm_slice)) \
	  --out $(SIM_WORK)/scan_$*/harness.sv
	$(call sim_recipe,$(SIM_WORK)/scan_$*/sim.log,SCAN SHIFT PASS,scan_harness,\
	  $(SIM_WORK)/scan_$*/harness.sv $(SCAN_NETLIST_$*) $(SCAN_BLOCK_NETLISTS_$*) $(SIM_MODELS) $(SRAM_MODEL))

# RESET FROM X
RESET_RTL      ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/lpm_top.json"))["files"]))' 2>/dev/null)
RESET_NETLISTS ?= build/lpm_top/synth/lpm_top.v build/lpm_slice/synth/lpm_slice.v

.PHONY: reset-sim-rtl reset-sim-netlist
reset-sim-rtl: $(SIM_WORK)/models/asap7_R.v
	@test -n "$(RESET_RTL)" || { echo "simulation: no RTL files in designs/lpm_top.json"; exit 1; }
	$(call sim_recipe,$(SIM_WORK)/reset_rtl/sim.log,RESET X PASS,reset_x_tb,\
	  tests/reset_x_tb.sv $(RESET_RTL) $(SIM_WORK)/models/asap7_R.v $(SRAM_MODEL))

reset-sim-netlist: $(SIM_MODELS) $(RESET_NETLISTS)
	$(call sim_recipe,$(SIM_WORK)/reset_netlist/sim.log,RESET X PASS,reset_x_tb,\
	  tests/reset_x_tb.sv $(RESET_NETLISTS) $(SIM_MODELS) $(SRAM_MODEL))
