# l2_bank: place and route settings for OpenROAD-flow-scripts

PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BANK_FLOW_DIR := $(PROJECT_DIR)/flow/l2_bank

# design
export DESIGN_NAME = l2_bank
export DESIGN_NICKNAME = l2_bank
export PLATFORM = asap7

# libraries: LVT and SLVT at SS, and the SRAM macro
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform resets DONT_USE_CELLS after this file, so the list is held by override.
# DFFHQx4 has no scan twin; SDFL, latches and set/reset flops are never wanted. Buffers and
# inverters that layout adds are LVT, which keeps the SLVT share (at most 28% of cells) near
# synthesis's.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASR* SDFL* \
  BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL

# constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/l2_bank/func.sdc
export BANK_SDC = $(SDC_FILE)
export SCAN_PORTS_FREE = 1

# floorplan: outline, pins, scan swap
# The outline holds the placed cells, taps and SRAMs at 66% of the core. Its width is set by
# the two pairs of SRAMs in a row; width and height are multiples of 0.432 um and 2.16 um,
# so that mirrored copies keep sites, rows and M4 tracks.
export DIE_AREA = 0 0 86.832 129.6
export CORE_AREA = 1.08 1.08 85.752 128.52
export FOOTPRINT_TCL = $(BANK_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(BANK_FLOW_DIR)/scan_swap.tcl

# macros: rows cut 4 um either side of a macro, so each 8 um pin channel holds no rows
export MACRO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

# power grid
export PDN_TCL = $(BANK_FLOW_DIR)/pdn.tcl

# routing layers: the partition keeps to M1..M5
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BANK_FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.70

# scan: BANK_SCAN_CHAINS chains on core_clk, none ending on a synchronizer's first stage
export SCAN_CHAIN_CLOCKS = core_clk 4
export SCAN_KEEP_OFF_CHAIN_END = *stage1_q*

# clock tree
# Skew stays within 20 ps, so that every register on a port path lies near the mean arrival.
# The SRAMs are hung on the tree 40 ps ahead of that mean (cts.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BANK_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(BANK_FLOW_DIR)/cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_MAX_SKEW = 20
export SRAM_CLOCK_LEAD = 40
export HOLD_SLACK_MARGIN = 5

# reports
export SKIP_REPORT_METRICS = 1

# the router's own options for the settings above
include $(PROJECT_DIR)/tools/pnr_options.mk
