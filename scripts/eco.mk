# ECO 1 (counter clear at the snapshot): the release 1.0 RTL and testbench stay as they are in rtl/ and tb/,
# and the change goes in as patches under eco/eco1/ that apply to copies in build/eco1/. A copy is
# replaced only when its content changes, so that what reads it is redone only then.
ECO1_DIR     := build/eco1
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch

.PHONY: eco1-sources
eco1-sources:
	rm -rf $(ECO1_DIR)/sources.new
	mkdir -p $(ECO1_DIR)/sources.new
	cp -r rtl tb $(ECO1_DIR)/sources.new/
	for patch in $(ECO1_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(ECO1_DIR)/sources.new < $$patch || exit 1; \
	done
	cd $(ECO1_DIR)/sources.new && find rtl tb -type f | while read file; do \
	  mkdir -p ../$$(dirname $$file); \
	  cmp -s $$file ../$$file || cp $$file ../$$file || exit 1; \
	done
	rm -rf $(ECO1_DIR)/sources.new

# LAYOUT
# The start of each revision is its routed top of release 1.0, which make rebuilds from the frozen RTL
# and scripts; its DEF must equal the release's, whose checksum eco/eco1/release_1.0.sha256 records.
ECO1_RESULTS = build/eco1/orfs/results/asap7/lpm_top/$(VARIANT)
ECO1_RTL     = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/lpm_top_eco1.json"))["files"]))' 2>/dev/null)

.PHONY: eco1-synth eco1-start eco1-top
eco1-synth: eco1-sources
	$(MAKE) $(SYNTH_NETLIST_lpm_top_eco1)

eco1-start:
	grep -E ' build/orfs/results/asap7/(lpm_slice/base|lpm_top/$(VARIANT))/6_final.def$$' eco/eco1/release_1.0.sha256 \
	  | sha256sum --check --strict -

eco1-top: eco1-start
	$(MAKE) orfs-eco1-lpm_top

eco1-top-%:
	$(MAKE) -j 1 eco1-top VARIANT=$*

# SIGN-OFF AND OWN CHECKS OF THE ECO'D TOP
signoff-eco1-%:
	$(SIGNOFF) run signoff/lpm_top_eco1.toml -D variant=$* -j $(THREADS) $(SIGNOFF_FLAGS)

.PHONY: own-checks-eco1
own-checks-eco1:
	$(PYTHON) scripts/check_floorplan.py $(ECO1_RESULTS)/6_final.def flow/lpm_top/config.mk \
	  --variant $(VARIANT) --chains $(ECO1_RESULTS)/scan_chains.tsv --set WORK_HOME=$(abspath $(ORFS_WORK))
	$(MAKE) scan-sim-lpm_top SIM_WORK=build/sim/eco1-$(VARIANT) \
	  SCAN_NETLIST_lpm_top=$(ECO1_RESULTS)/6_final.v SCAN_MAP_lpm_top=$(ECO1_RESULTS)/scan_chains.tsv
	$(MAKE) reset-sim-rtl reset-sim-netlist SIM_WORK=build/sim/eco1-$(VARIANT) RESET_RTL="$(ECO1_RTL)" \
	  RESET_NETLISTS="$(ECO1_RESULTS)/6_final.v build/orfs/results/asap7/lpm_slice/base/6_final.v"
	$(MAKE) flat-timing clock-skew vt-share CHECKS_WORK=build/checks/eco1 \
	  SIGNOFF_OUT_lpm_top=build/signoff/lpm_top_eco1-$(VARIANT)

# PICTURES
# The whole ECO'd top, and two windows of 60 um with the new cells in red: the west end of the strip,
# where the request and select registers stand, and slice 7's counters. The windows are drawn by
# KLayout's Python module.
PYTHON_EXE ?= python3
ECO1_PICTURE = $(PYTHON_EXE) scripts/eco_picture.py $(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/eco1_cells.tsv \
  --lef $(ORFS_LEFS) $(ORFS_SLICE_LEF) --window 60

.PHONY: eco1-images
eco1-images:
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(ORFS_LEFS) $(ORFS_SLICE_LEF)" IMAGE_WIDTH=$(ORFS_SMALL_WIDTH) \
	  IMAGE_DEF=$(ECO1_RESULTS)/6_final.def IMAGE_PNG=$(ECO1_RESULTS)/6_final_small.png \
	  $(OPENROAD) -exit flow/lpm_top/image.tcl
	$(ECO1_PICTURE) $(ECO1_RESULTS)/eco1_west.png --centre 'u_counters.clear_q$$_DFF_P_'
	$(ECO1_PICTURE) $(ECO1_RESULTS)/eco1_slice7.png --centre 'u_counters.restart\[7\]$$_SDFF_PP0_'
