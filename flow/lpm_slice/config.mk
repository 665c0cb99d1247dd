export DESIGN_NAME     = lpm_slice
export DESIGN_NICKNAME = lpm_slice
export PLATFORM        = asap7

SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR    := $(abspath $(SLICE_FLOW_DIR)/../..)

# BUILD FOLDER
# One hardened slice serves both revisions of the top; it is built under the name base.
export VARIANT      ?= base
export FLOW_VARIANT  = $(VARIANT)

# INPUTS
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export FUNC_SDC     ?= $(PROJECT_DIR)/constraints/lpm_slice.func.sdc
export SDC_FILE      = $(FUNC_SDC)

export SRAM_LEF  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SRAM_LIB  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS += $(SRAM_LEF)
export ADDITIONAL_LIBS += $(SRAM_LIB)

# LIBRARIES AND CORNERS
# LVT gives the flip-flops, taps and clock buffers; repair may use SLVT up to 32% of cells
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# The platform assigns DONT_USE_CELLS outright, so only an override survives it.
# DFFHQx4 has no scan twin. SDFH cells come only from the scan swap, and ICGs only from the RTL.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# FLOORPLAN
# Nine SRAMs in one row stand one halo below the core's north edge and one halo east of its west edge.
# Pair channels are measured between facing SRAM edges, the east channel from RES to the core's east
# edge, and the south band from the core's south edge to the SRAMs' bottom edge (a multiple of 2.16 um).
# The core stands one row inside the die on every side, so that the rails and their vias end inside
# the outline, and the top's wires, which pass just outside it, keep their spacing to the slice.
export SLICE_CHANNEL      ?= 7.0
export SLICE_EAST_CHANNEL ?= 8.3
export SRAM_Y             ?= 6.48
export SLICE_WIDTH        ?= 188.352
export SLICE_HEIGHT       ?= 91.800
export SLICE_CORE_X1      ?= 188.082
export SLICE_CORE_Y1      ?= 91.530
export DIE_AREA  = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = 0.270 0.270 $(SLICE_CORE_X1) $(SLICE_CORE_Y1)

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H       = M6
export IO_PLACER_V       = M5

export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/floorplan.tcl
export PDN_TCL             = $(SLICE_FLOW_DIR)/pdn.tcl
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/common/dont_use.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/common/scan_swap.tcl

# M5 supply straps alternate VDD and VSS at this step; the pins keep clear of them. The offset
# counts from the die's west edge, where the pins are placed from.
export STRAP_STEP   = 2.7
export STRAP_OFFSET = 1.35

# Taps go in with the macros and the row cuts in the floorplan script.
export TAPCELL_TCL = $(SCRIPTS_DIR)/noop.tcl

# SCAN
# chain index and its clock; chain n runs from scan_in[n] to scan_out[n]
export SCAN_CHAINS = 0:clk 1:clk
export SCAN_ENABLE = scan_en

# PLACEMENT
# Cells take half of the room beside the SRAMs, and most of them belong next to the read data in the
# pair channels or in the south band; 0.60 spreads them over both without overflow at global route.
export PLACE_DENSITY          ?= 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
# The scan enable tree is built again on the final global placement, which moves the flip-flops away from the first.
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_DIR)/flow/common/scan_enable_tree.tcl
export TNS_END_PERCENT        = 100

# CLOCK TREE AND REPAIR
# The port budgets follow the built tree, so repair waits for POST_CTS_TCL to read the constraints again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/common/pre_cts.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/common/post_cts.tcl
# The tree builder spends skew on timing unless it is bounded: without a bound the gated and free branches
# ended 72.6 ps apart at SS and drew hold buffers onto flip-flops.
# BUFx4 is left out: after routing, a gated branch whose leaves were BUFx4 with 14 loads each (52 ps a stage
# at SS) ended 25.4 ps after the earliest register.
export CTS_ARGS = -max_skew 20 \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# Hold repair pads only the ends under the margin (tools/hooks/hold_repair.tcl), so the margin is what the
# slice keeps at the end: sign-off read the SRAM write data 5.4 ps worse than the routed repair had, and the
# flat timing at the top reads hold inside a slice a few ps worse again.
export HOLD_SLACK_MARGIN      = 10
# After detailed routing, hold is repaired to this margin as well: sign-off read an SRAM write bit 3.5 ps worse
# than the routed repair, which had left it at 4.3 ps, and the flat timing at the top reads hold inside a slice
# a few ps worse again.
export ROUTED_HOLD_MARGIN     = 10
export SETUP_SLACK_MARGIN     = 0

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/global_route.tcl
