SHELL := /bin/bash
.DEFAULT_GOAL := all

VARIANT ?= base
THREADS ?= 4
SIGNOFF ?= signoff
PYTHON  ?= python3
export VARIANT

include tools/tools.mk
-include scripts/checks.mk
include scripts/recovery.mk
include scripts/handoff.mk

ORFS_WORK := build/orfs
RESULTS = build/orfs/results/asap7/$(1)/$(VARIANT)

# One hardened slice serves both revisions of the top; it is laid out under the name base.
SLICE_RESULTS = build/orfs/results/asap7/lpm_slice/base

.PHONY: all ci model-test bench bench-slice bench-top synth-all place-slice early early-slice early-top \
  check-placed-slice check-floorplan-slice equiv-placed-slice slice top top-layout handoff handoff-revision \
  signoff own-checks clean

all: handoff

# MODEL AND TESTBENCH
model-test:
	$(PYTHON) tests/test_model.py

bench: bench-top bench-slice

bench-top:
	$(SIGNOFF) run signoff/lpm_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench-lpm_top

bench-slice:
	$(SIGNOFF) run signoff/lpm_slice.toml --only lock,design,bench,coverage -j $(THREADS) --out build/signoff/bench-lpm_slice

# SYNTHESIS AND PLACEMENT
synth-all: synth-lpm_slice synth-lpm_top

place-slice: synth-lpm_slice
	$(MAKE) orfs-lpm_slice ORFS_TO=place VARIANT=base
	$(MAKE) orfs-def-lpm_slice ORFS_STAGE=3_place VARIANT=base

# CHECKS OF THE PLACED SLICE
check-placed-slice:
	$(MAKE) orfs-check-lpm_slice CHECK_STAGE=3_place VARIANT=base

check-floorplan-slice:
	$(PYTHON) scripts/check_floorplan.py $(SLICE_RESULTS)/3_place.def flow/lpm_slice/config.mk \
	  --variant base --chains $(SLICE_RESULTS)/scan_chains.tsv

equiv-placed-slice:
	$(MAKE) orfs-verilog-lpm_slice ORFS_STAGE=3_place VARIANT=base
	$(MAKE) equiv-lpm_slice EQUIV_NETLIST_lpm_slice=$(SLICE_RESULTS)/3_place.v

# EARLY SIGN-OFF
early: early-slice early-top

early-slice:
	$(SIGNOFF) run signoff/lpm_slice.toml --early $(SLICE_RESULTS)/3_place.def --out build/signoff/early-lpm_slice

early-top: synth-lpm_top
	$(SIGNOFF) run signoff/lpm_top.toml --early $(SYNTH_NETLIST_lpm_top) --out build/signoff/early-lpm_top

# LAYOUT OF ONE REVISION
slice: synth-lpm_slice
	$(MAKE) orfs-lpm_slice ORFS_TO=finish VARIANT=base
	$(MAKE) orfs-def-lpm_slice ORFS_STAGE=6_final VARIANT=base
	$(MAKE) orfs-views-lpm_slice VARIANT=base

top: slice synth-lpm_top
	$(MAKE) top-layout

# the top of one revision once its slice and netlist stand, so that both revisions can run side by side
top-layout:
	$(MAKE) orfs-lpm_top ORFS_TO=finish
	$(MAKE) orfs-def-lpm_top ORFS_STAGE=6_final

# The layout flow's make rules leave some files as side effects of others, so each revision runs its
# steps one at a time: a shared job server stopped a clean build at the floorplan's constraints.
top-layout-%:
	$(MAKE) -j 1 top-layout VARIANT=$*

# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in both revisions, under build/handoff. handoff
# lays out what is not yet laid out and then derives the views; handoff-views (scripts/handoff.mk) only
# derives them from the results there are.
handoff:
	$(MAKE) slice synth-lpm_top
	$(MAKE) -j 2 top-layout-base top-layout-narrow
	$(MAKE) handoff-views

handoff-revision: top
	$(MAKE) handoff-slice
	$(MAKE) handoff-views-revision

# SIGN-OFF
# The slice first, since the top's levels check reads its verdict, then both revisions of the top side
# by side, and the own checks on their layouts. SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: handoff
	$(SIGNOFF) run signoff/lpm_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) -j 2 signoff-top-base signoff-top-narrow
	$(MAKE) own-checks VARIANT=base
	$(MAKE) own-checks VARIANT=narrow

signoff-top-%:
	$(SIGNOFF) run signoff/lpm_top.toml -D variant=$* -j $(THREADS) $(SIGNOFF_FLAGS)

own-checks:
	$(PYTHON) scripts/check_floorplan.py $(SLICE_RESULTS)/6_final.def flow/lpm_slice/config.mk \
	  --variant base --chains $(SLICE_RESULTS)/scan_chains.tsv
	$(PYTHON) scripts/check_floorplan.py $(call RESULTS,lpm_top)/6_final.def flow/lpm_top/config.mk \
	  --variant $(VARIANT) --chains $(call RESULTS,lpm_top)/scan_chains.tsv --set WORK_HOME=$(abspath $(ORFS_WORK))
	$(MAKE) scan-sim-lpm_slice scan-sim-lpm_top reset-sim-rtl reset-sim-netlist
	$(MAKE) flat-timing clock-skew clock-alignment vt-share
	$(MAKE) -k slice-skew hold-buffers dont-use-final

# CONTINUOUS INTEGRATION
ci: model-test bench place-slice check-placed-slice check-floorplan-slice equiv-placed-slice dont-use-placed-slice early

clean:
	rm -rf build/*
