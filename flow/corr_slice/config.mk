CORR_SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CORR_SLICE_HOOKS = $(CORR_SLICE_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = corr_slice
export DESIGN_NICKNAME = corr_slice

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(CORR_SLICE_ROOT)/rtl/slice/*.sv)) \
                       $(CORR_SLICE_ROOT)/rtl/common/clock_gate.sv \
                       $(CORR_SLICE_ROOT)/rtl/common/pass_accumulator_rf.sv \
                       $(CORR_SLICE_ROOT)/rtl/common/sram_256x64.sv

# ORFS reads a copy of the flow SDC from its results folder
export SDC_FILE = $(CORR_SLICE_ROOT)/constraints/corr_slice_flow.sdc
export CORR_SLICE_CONSTRAINTS = $(CORR_SLICE_ROOT)/constraints

# memory macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# corners: synthesis maps at SS, the flow repairs at SS and FF
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis for 1.1 GHz at SS
export ABC_CLOCK_PERIOD_IN_PS = 909
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1

# outline from the first full pass: its routed partition held 9,403 um2 of
# cells, taps and macros (50.3% of a 18,697 um2 core); at 53% that is
# 17,741 um2, taken as 1,744 sites by 698 rows at 2:1, inside a margin of
# four rows
export CORE_AREA = 1.08 1.08 95.256 189.54
export DIE_AREA = 0 0 96.336 190.62

export MACRO_PLACEMENT_TCL = $(CORR_SLICE_HOOKS)/corr_slice_macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(CORR_SLICE_HOOKS)/corr_slice_pdn.tcl

# scan: swap the flops after floorplan, stitch the chains after the first placement
export POST_FLOORPLAN_TCL = $(CORR_SLICE_HOOKS)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CORR_SLICE_HOOKS)/scan_stitch.tcl
export SCAN_CHAINS = 4
export PRE_IO_PLACEMENT_TCL = $(CORR_SLICE_HOOKS)/corr_slice_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(CORR_SLICE_HOOKS)/corr_slice_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(CORR_SLICE_HOOKS)/corr_slice_global_connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(CORR_SLICE_HOOKS)/corr_slice_global_connect.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PLACE_DENSITY = 0.62
# ps; the flat top reads hold 4 to 6 ps worse than the block alone, and the
# first full pass lost 4 ps of setup and 11 ps of hold from global route to
# the extracted layout
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# clock tree: the memories hang on the register tree, and the SDC is read
# again once the tree is built, before the repair
export PRE_CTS_TCL = $(CORR_SLICE_HOOKS)/corr_slice_cts_pre.tcl
export POST_CTS_TCL = $(CORR_SLICE_HOOKS)/corr_slice_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# clock pins stay under 60 ps at the typical corner: small leaf clusters
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20

# routing
export POST_GLOBAL_ROUTE_TCL = $(CORR_SLICE_HOOKS)/corr_slice_global_connect.tcl
export POST_DETAIL_ROUTE_TCL = $(CORR_SLICE_HOOKS)/corr_slice_global_connect.tcl
export SKIP_REPORT_METRICS = 1
