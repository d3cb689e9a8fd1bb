EFATE_CORR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export EFATE_CORR_HOOKS = $(EFATE_CORR_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = efate_corr
export DESIGN_NICKNAME = efate_corr

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(EFATE_CORR_ROOT)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(EFATE_CORR_ROOT)/rtl/common/*.sv))

# ORFS reads a copy of the flow SDC from its results folder
export SDC_FILE = $(EFATE_CORR_ROOT)/constraints/efate_corr_flow.sdc
export EFATE_CORR_CONSTRAINTS = $(EFATE_CORR_ROOT)/constraints

# the partition is hardened on its own: the top reads its abstract and its
# timing views, one corner each
export CORR_SLICE_VIEWS ?= $(EFATE_CORR_ROOT)/build/corr_slice/views
export SYNTH_BLACKBOXES = corr_slice
export ADDITIONAL_LEFS = $(CORR_SLICE_VIEWS)/corr_slice.lef
export ADDITIONAL_LIBS = $(CORR_SLICE_VIEWS)/corr_slice_SS.lib

# corners: synthesis maps at SS, the flow repairs at SS and FF
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CORR_SLICE_VIEWS)/corr_slice_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CORR_SLICE_VIEWS)/corr_slice_FF.lib

# synthesis for 1.1 GHz at SS; every module keeps its name, so that the
# placement hooks find the units by instance
export ABC_CLOCK_PERIOD_IN_PS = 909
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# the phasor table is a 256 x 24 ROM, mapped to gates
export SYNTH_MEMORY_MAX_BITS = 8192

# outline from the partition's size: two rows of four, spine, channels, strips
export DIE_AREA := $(shell tclsh $(EFATE_CORR_HOOKS)/top_plan.tcl die $(CORR_SLICE_VIEWS)/corr_slice.lef)
export CORE_AREA := $(shell tclsh $(EFATE_CORR_HOOKS)/top_plan.tcl core $(CORR_SLICE_VIEWS)/corr_slice.lef)

export MACRO_PLACEMENT_TCL = $(EFATE_CORR_HOOKS)/top_macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
# scan: the flops are swapped after floorplan and stitched by location
export POST_FLOORPLAN_TCL = $(EFATE_CORR_HOOKS)/top_floorplan.tcl
export PDN_TCL = $(EFATE_CORR_HOOKS)/top_pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(EFATE_CORR_HOOKS)/top_io_placement.tcl
export PRE_DETAIL_PLACE_TCL = $(EFATE_CORR_HOOKS)/top_regroup.tcl

# signals on M2 to M7; M8 and M9 carry the supply mesh only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# the fences' bands are sized at this density. The west strip's fence holds
# about 3,100 um2 of cells in 14,700 um2: at 0.5 the placer packed the
# register file into the middle third of the strip, and at this density it
# spreads them over about 60% of it
export PLACE_DENSITY = 0.35
# cells that land over a partition reach the nearest channel or strip
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 60}
# the hold margin covers the step from placement parasitics to extraction
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# clock trees: the trunk, the H-tree to the partitions' taps and the roots
# of the top's registers are built by script, the builder adds the leaf
# trees, and the SDC is read again once the tree is built, before the repair
export PRE_CTS_TCL = $(EFATE_CORR_HOOKS)/top_cts_pre.tcl
export POST_CTS_TCL = $(EFATE_CORR_HOOKS)/top_cts_post.tcl
export EFATE_CORR_FLOW_SDC = $(EFATE_CORR_CONSTRAINTS)/efate_corr_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# clock pins stay under 60 ps at the typical corner: small leaf clusters
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 20
export SKIP_REPORT_METRICS = 1

# global routing in a step of the project's own (top_global_route.tcl),
# which routes the partitions as core cells: as blocks, the router counted 3
# of the 8 free M6 tracks a gcell over them, and runs ended with 765 to
# 1,177 overflows next to the spine. Any overflow stops the step
export PRE_GLOBAL_ROUTE_TCL = $(EFATE_CORR_HOOKS)/top_grt_pre.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# routing and layout; the partition's layout joins the GDS once it exists
export PRE_FINAL_REPORT_TCL = $(EFATE_CORR_HOOKS)/top_final_report_pre.tcl
CORR_SLICE_GDS = $(EFATE_CORR_ROOT)/build/corr_slice/results/asap7/corr_slice/closed/6_final.gds
export ADDITIONAL_GDS = $(wildcard $(CORR_SLICE_GDS))
export GDS_ALLOW_EMPTY = $(if $(ADDITIONAL_GDS),fake.*,fake.*|corr_slice)
