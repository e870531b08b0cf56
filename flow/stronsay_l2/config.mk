# stronsay_l2: the top level with its spine and eight l2_bank partitions

STRONSAY_L2_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
STRONSAY_ROOT := $(abspath $(STRONSAY_L2_FLOW)/../..)

export DESIGN_NAME = stronsay_l2
export DESIGN_NICKNAME = stronsay_l2
export PLATFORM = asap7

# libraries: LVT and SLVT at the slow corner, LVT first so that repair and the clock tree use LVT buffers
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# The platform resets DONT_USE_CELLS after this file, so the list is held by override.
# DFFHQx4 has no scan twin; latches and set/reset flops are never wanted.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASR* SDFL*

# partition views
export BANK_LEF ?= $(STRONSAY_ROOT)/build/l2_bank/l2_bank.lef
export BANK_LIB ?= $(STRONSAY_ROOT)/build/l2_bank/l2_bank_SS.lib
export BANK_FAST_LIB ?= $(STRONSAY_ROOT)/build/l2_bank/l2_bank_FF.lib
export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_LIBS = $(BANK_LIB)

# From the clock tree on, repair runs at the slow and the fast corner (CORNERS="slow fast" on the command line).
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_FAST_LIB)

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(STRONSAY_ROOT)/build/stronsay_l2/synth.v
export SDC_FILE = $(STRONSAY_ROOT)/constraints/stronsay_l2/func.sdc
export TOP_SDC_FILE = $(SDC_FILE)
export SCAN_PORTS_FREE = 1

# floorplan
# The hub and the register block take about 11,700 um2 of cells. At half density, so that the crossbars
# route, they fill the spine beside the two inner bank rows when it is about 84 um wide. But every port's two
# front slots reach all eight bank muxes, so about 3,900 nets cross the hub's middle from north to south;
# at 84 um global routing counted 8,152 nets across a band of the hub for 8,088 tracks, with
# 155% demand at the peak. At 110 um the spine has 30% more vertical tracks, and global routing passes. The
# strips hold about 2,150 um2 each, under 40% of a 21.6 um band along the die edge.
export SPINE_WIDTH = 110.16
export BANK_CHANNEL = 2.0
export PORT_STRIP_HEIGHT = 21.6
# layers of the buses between the strips and the hub (bus_layers.tcl)
export BUS_LAYERS = M4-M7
export PRE_FLOORPLAN_TCL = $(STRONSAY_L2_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(STRONSAY_L2_FLOW)/floorplan.tcl
export FASTROUTE_TCL = $(STRONSAY_L2_FLOW)/track_plan.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
# The macro placer would keep cells 10 um off the banks by soft blockages, a quarter of the spine on each
# side. The rows' own halo is margin enough at the partitions' pins.
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(STRONSAY_L2_FLOW)/pdn.tcl

# scan: the partition's swap and stitch scripts. The top's own chains are scan_in and scan_out 32 to 47, after
# the eight banks' four each; the register block's fabric side gets a chain of its own.
export POST_FLOORPLAN_TCL = $(STRONSAY_ROOT)/flow/l2_bank/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(STRONSAY_ROOT)/flow/l2_bank/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS = core_clk 15 fabric_clk 1
export SCAN_FIRST_CHAIN = 32
export SCAN_KEEP_OFF_CHAIN_END = *stage1_q*
# The top's flops are stitched by clock gate first, so that chain neighbours share their gate's branch of the tree.
export SCAN_ORDER = gate

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(STRONSAY_L2_FLOW)/regions.tcl
export PRE_RESIZE_TCL = $(STRONSAY_L2_FLOW)/release_regions.tcl
export DONT_BUFFER_PORTS = 1
export HUB_DENSITY = 0.5
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# clock tree
# The tree builder balances the top's registers against the partitions' pins by the insertion delay in their
# timing views (about 180 ps at SS), so the banks' own registers see the clock with the hub's. Skew within 30 ps
# keeps the port registers near the mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(STRONSAY_L2_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(STRONSAY_L2_FLOW)/cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_MAX_SKEW = 30
export HOLD_SLACK_MARGIN = 5

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(STRONSAY_L2_FLOW)/track_plan.tcl
# The flow's repair on global routes found one slew violation, yet added 38,691 buffers on 35,730 nets, most of them
# into or over the partitions for sharper edges that no limit of the library or the sign-off asks for,
# and another 9,723 hold buffers behind them: the top grew from 116,571 cells to 162,546. Repair of setup and hold
# runs on extracted wires in the ECO stage instead.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(STRONSAY_L2_FLOW)/global_route_summary.tcl

# final report: resistance of M8 and M9 for the power grid analysis
export PRE_FINAL_REPORT_TCL = $(STRONSAY_L2_FLOW)/final_rc.tcl

# reports
export SKIP_REPORT_METRICS = 1

# the router's own options and hooks, last
include $(STRONSAY_ROOT)/tools/pnr_options.mk
