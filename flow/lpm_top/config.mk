export DESIGN_NAME     = lpm_top
export DESIGN_NICKNAME = lpm_top
export PLATFORM        = asap7

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

# REVISION
# base, or narrow, which cedes the east 3% of the width to the neighbour in the east
export VARIANT      ?= base
export FLOW_VARIANT  = $(VARIANT)
ifeq ($(filter $(VARIANT),base narrow),)
  $(error VARIANT must be base or narrow)
endif

# INPUTS
# The netlist is synthesized outside the flow and copied in as 1_2_yosys.v.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export FUNC_SDC     ?= $(PROJECT_DIR)/constraints/lpm_top.func.sdc
export SDC_FILE      = $(FUNC_SDC)

# LIBRARIES AND CORNERS
# SLVT serves repair and the routed-database ECO; the slices' own share is under 4%.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST)

# The platform assigns DONT_USE_CELLS outright, so only an override survives it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# SLICE VIEWS
# the routed slice from the same work tree, one timing view a corner; both revisions use the same slice
SLICE_RUN_DIR  ?= $(WORK_HOME)/results/asap7/lpm_slice/base
SLICE_LEF      ?= $(SLICE_RUN_DIR)/views/lpm_slice.lef
SLICE_LIB_SLOW ?= $(SLICE_RUN_DIR)/views/lpm_slice_ss.lib
SLICE_LIB_FAST ?= $(SLICE_RUN_DIR)/views/lpm_slice_ff.lib
SLICE_GDS      ?= $(SLICE_RUN_DIR)/6_final.gds
# insertion delay to the slice's port registers, for the clock trim of the routed-database ECO
export SLICE_PORT_LATENCY ?= $(SLICE_RUN_DIR)/views/lpm_slice_ss.port_latency
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_LIB_SLOW)
export ADDITIONAL_GDS  = $(SLICE_GDS)

# FLOORPLAN
# 800 x 246.24 um; the narrow die ends at 97% of the base width and takes the 3% from the column
# channels and the edge margins, with the same slice. The core stands 0.864 um (a column grid step of
# 0.432 um twice) and 1.08 um (four rows) inside the die.
ifeq ($(VARIANT),narrow)
  export DIE_AREA      = 0 0 776 246.24
  export CORE_AREA     = 0.864 1.08 775.136 245.16
  export SLICE_CHANNEL = 6.5
  export WEST_MARGIN   = 1.5
else
  export DIE_AREA      = 0 0 800 246.24
  export CORE_AREA     = 0.864 1.08 799.136 245.16
  export SLICE_CHANNEL = 12
  export WEST_MARGIN   = 5
endif

# Both revisions place their north, south and west pins inside the span that each column keeps in both
# (west margin and column channel of each revision), so the narrow die keeps the base's pin coordinates.
export BASE_DIE_WIDTH = 800
export PIN_COLUMNS    = 5 12 1.5 6.5

# The strip is 45 um, not 40, because a 40 um strip left too few horizontal tracks past
# the 30 um keep-out for the bus and readback, and global routing overflowed there.
export ROW_CHANNEL         = 12
export STRIP_HEIGHT        = 45
export KEEPOUT_AREA        = 440 5 570 35
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export IO_PLACER_H         = M6
export IO_PLACER_V         = M5

# SCAN
# Chain index and its clocks in shift order; chains 0 to 15 belong to the slices. The three chains share
# the top's flip-flops equally, so chain 18 takes the aclk flip-flops after the westmost clk run, with a
# lockup latch on clk between them. With clk first, the latch opens on a clk falling edge, half a clk
# period clear of every aclk edge in both modes.
export SCAN_CHAINS        = 18:clk+aclk 16:clk 17:clk
export SCAN_ENABLE        = scan_en
# scan_out is held at 0 while scan_en is low, so functional mode times no path to the scan pins
export SCAN_OUT_GATED     = 1
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl

# POWER GRID
export PDN_TCL      = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/bumps.tcl
export BUMP_PITCH   = 50
export BUMP_PAD     = 16

# PLACEMENT
# Timing-driven placement buffered the long strip nets while spreading and left more
# overflow and worse slack after repair than plain placement followed by repair.
export PLACE_DENSITY                 = 0.45
export GPL_TIMING_DRIVEN             = 0
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/global_place.tcl

# CLOCK TREE AND REPAIR
# The tree balances the slices' clock pins against their own insertion delay from the views, with no
# skew on purpose, so that repair keeps the tree as built. A bound of 40 ps left the tree builder
# padding every branch, which put 130 ps more latency on both clocks and lost about 13 ps of that
# to the 5% derates on every port path to a slice. The tree takes LVT buffers only, which ended it
# 65 ps earlier than the mix that the builder picks by itself. Leaves drive at most 16 sinks within
# 30 um with a slew aim of 40 ps at SS: a 59-load leaf had put 35 clock pins of the narrow top at 62.8
# ps at TT, over the 60 ps limit.
#
# In the narrow top the unbounded tree, built on the M5 wire estimate, put the top's result registers 30 to 45 ps
# ahead of the slices' port registers, and the routed-database trim left them 60.8 ps apart at SS. A bound of 40 ps
# brought the trim's start from 76.2 to 27.1 ps at SS, for 900 more hold buffers (2,477 against 1,577), and a bound
# of 20 ps cost 1,117 more. The base top's unbounded tree ends 25 ps apart after the trim.
ifeq ($(VARIANT),narrow)
  CTS_SKEW_BOUND = 40
else
  CTS_SKEW_BOUND = 0
endif
export CTS_ARGS = -max_skew $(CTS_SKEW_BOUND) -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -max_sink_slew 40 -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Repair leaves 25% below each slew limit and 10% below each capacitance limit. The update bus to
# the slices is routed on M4 to M7 through the strip and the channels, and the detailed router's
# layer changes (up to 150 vias on a 160 um net) raise its resistance well above the global route's
# estimate: with a 10% margin, ten update pins of the base ended up to 31 ps over the slices' 320 ps
# limit at SS, and the narrow's worst one 15 ps under it.
export SLEW_MARGIN = 25
export CAP_MARGIN  = 10

# Port budgets follow the built tree, so repair waits for POST_CTS_TCL to read the constraints again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/common/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
# The hold margin is the slack that repair leaves on top of the 8 ps uncertainty. At 10 ps the global
# route's repair spent 1,000 buffers on ends that already met hold.
# Setup repair aims 10 ps past the clock: the routed narrow top missed by 0.5 ps on an aclk-to-clk path
# into the update engine that met at global route.
export HOLD_SLACK_MARGIN      = 5
# In the base the broadcast bus runs 300 um from the mid-span stage to the outer columns, and detailed
# routing took 40 ps more from those paths than global routing had (-29 ps at slice 0 with a margin of
# 10), so the base's repair aims further ahead.
ifeq ($(VARIANT),base)
  export SETUP_SLACK_MARGIN   = 40
else
  export SETUP_SLACK_MARGIN   = 10
endif

# ECO ON THE ROUTED DATABASE
# The fill step's hook moves the logic cells of paths below the margin to SLVT (flow/lpm_top/eco.tcl).
# The hold floor in ps stops the step if a swap lowers the worst hold slack below it.
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/eco.tcl
export ECO_SETUP_MARGIN      = 10
export ECO_HOLD_FLOOR        = 5

# REPAIR ON THE ROUTED DATABASE
# constraints of the routed repair: the scan enable's nets are timed for slew (flow/lpm_top/routed_repair.tcl)
export ROUTED_REPAIR_TCL = $(FLOW_DIR)/routed_repair.tcl
# In the narrow top the bus net into slice 6's upd_data[148] ends in a 31 fF wire, whose RC network
# sign-off's extraction splits into fewer segments than the flow's: the slew at the slice pin read 191 ps
# against 167, the slice's setup time 10 ps more and the path 21.7 ps later (-15.1 ps against +6.5). The
# routed repair therefore aims 25 ps past the clock there.
ifeq ($(VARIANT),narrow)
  export ROUTED_SETUP_MARGIN = 25
endif

# ROUTING
# signals on M1 to M7; M8 and M9 carry only the grid
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# In the base the repair after global route mends hold on the placement estimate, whose clock wires match
# the routed layout (flow/lpm_top/global_route_hold.tcl). With the global route's estimate the base top of
# release 1.3 took 3,377 hold buffers, 1,847 of them on the write data into the update engine, against
# its bound of 2,393. The routed repair then holds 20 ps of hold: with 10 ps, sign-off's extraction put
# the update engine's clock 10.6 ps later than the flow's and four write data bits missed by up to 1.4 ps.
ifeq ($(VARIANT),base)
  export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_hold.tcl
  export ROUTED_HOLD_MARGIN   = 20
endif

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
