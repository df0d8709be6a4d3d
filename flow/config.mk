# SXE flow settings for OpenROAD-flow-scripts

# Design
export PLATFORM        = asap7
export DESIGN_NAME     = sxe
export DESIGN_NICKNAME = sxe

SXE_DESIGN_JSON ?= design.json
SXE_SOURCE_ROOT := $(dir $(SXE_DESIGN_JSON))
export VERILOG_FILES = $(addprefix $(SXE_SOURCE_ROOT),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SXE_DESIGN_JSON)))

export SDC_FILE        = constraints/sxe_func.sdc
export SXE_FUNC_SDC    = constraints/sxe_func.sdc
export SXE_SHIFT_SDC   = constraints/sxe_shift.sdc
export SXE_FLOW_DIR    = flow

# Libraries
export ASAP7_USE_VT    = RVT LVT SLVT
SXE_MACRO_DIR          = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(SXE_MACRO_DIR)/lef/fakeram_256x128.lef \
                         $(SXE_MACRO_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(SXE_MACRO_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(SXE_MACRO_DIR)/lib/NLDM/fakeram7_256x34.lib

# Corners
# Synthesis maps at the slow corner. Later stages repair both corners, and the
# typical-only SRAM views stand in both lists.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# DFFHQx4 has no scan twin, so it is kept out of mapping. The platform sets
# DONT_USE_CELLS after this file is read, so the Makefile passes the list on the
# command line.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS      = -noabc
export ADDER_MAP_FILE  =
export ABC_AREA        = 0
export POST_SYNTH_TCL  = $(SXE_FLOW_DIR)/synth_check.tcl

# Floorplan
# The outline is derived from the synthesized netlist with scan flops, taps and
# macros at 54% utilization, so CORE_UTILIZATION stays unset.
export PRE_FLOORPLAN_TCL  = $(SXE_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(SXE_FLOW_DIR)/scan_swap.tcl
export SXE_UTILIZATION    = 0.54
export SXE_ASPECT_RATIO   = 1.6

# The core margin and the outline steps are multiples of both the row height
# (0.27 um) and the M4 pitch (0.048 um), so that macros flush with a core edge
# keep their pins on track.
export SXE_CORE_MARGIN    = 2.16

# Macros and pins
# Each facing pair shares a 14 um channel for both pin walls and the bank
# capture logic. The side halo keeps cells from under the via stacks that reach
# the M4 pins (one every 0.288 um), which leaves 9.7 um of rows in a channel.
# The top and bottom halo of four rows keeps the rails off the pinless edges.
export MACRO_PLACEMENT_TCL  = $(SXE_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(SXE_FLOW_DIR)/pins.tcl
export SXE_CHANNEL_WIDTH    = 14.0
export MACRO_ROWS_HALO_X    = 2.16
export MACRO_ROWS_HALO_Y    = 1.08
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# Power grid
export PDN_TCL = $(SXE_FLOW_DIR)/pdn.tcl

# Routing layers
# Clock nets take M5 to M7. On M4 to M7, run r18's tree read its latest
# register at 395.2 ps on a fresh global route, and on M5 to M7 at 360.0 ps,
# with every port register inside its window: the gate nets that reach from
# one channel into the next (a lane gate's net of 160 um, 60 ps of wire on
# M4) lose most of their delay on the upper layers. Signal nets keep M2 to M7.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER     = M7

# Placement
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Chains are stitched after the first global placement, before the pins are
# placed, so that each scan pin lands in the channel nearest its chain end.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SXE_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL  = $(SXE_FLOW_DIR)/global_place.tcl
# Spare cell clusters, created once global placement has spread the logic.
# The pitch and the mix are derived in the specification (floorplan, spare
# cells).
export SXE_SPARE_PITCH        = 20
export SXE_SPARE_MIX          = INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 XOR2x2_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_R 1
export SXE_SPARE_TIELO        = TIELOx1_ASAP7_75t_R
export SXE_SPARE_TIEHI        = TIEHIx1_ASAP7_75t_R
# The platform's flow passes the halos to the floorplan stage only
export SXE_SPARE_HALO_X       = $(MACRO_ROWS_HALO_X)
export SXE_SPARE_HALO_Y       = $(MACRO_ROWS_HALO_Y)
export POST_RESIZE_TCL        = $(SXE_FLOW_DIR)/supply_connect.tcl
export POST_DETAIL_PLACE_TCL  = $(SXE_FLOW_DIR)/supply_connect.tcl
export SXE_SCAN_CHAINS        = 32
export SXE_SCAN_CHAIN_LIMIT   = 500
# scan_en tree, from the leaves up: a BUFx6f for each 48 pins, a BUFx12f for
# each 12 leaves and one for each 4 branches
export SXE_SCAN_ENABLE_LEVELS = {BUFx6f_ASAP7_75t_R 48} {BUFx12f_ASAP7_75t_R 12} {BUFx12f_ASAP7_75t_R 4}
# Trunk wires above the leaves get a repeater every 60 um. The port buffer's
# eight unrepeated branches reached 683 ps of slew at SS after extraction in
# run r10, against 320 ps.
export SXE_SCAN_ENABLE_SPAN   = 60

# Clock tree
# Timing repair after the tree runs in the hook, once the functional
# constraints have been read again with the built tree, so that the port
# budgets count from the registers' mean clock arrival.
export PRE_CTS_TCL            = $(SXE_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(SXE_FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree is built of SLVT buffers and the clock gates are swapped to
# ICGx4 SLVT before it, since the RVT tree of run r08 put the registers near
# 500 ps against the cap of 350 ps (run r10 compares them). The gates count as
# macro sinks for the tree builder, and its default clustering of four gates
# at up to 168 um gave them long, deep branches.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
                                -root_buf BUFx24_ASAP7_75t_SL \
                                -macro_clustering_size 16 -macro_clustering_max_diameter 80
export SXE_CLOCK_GATE_CELL    = ICGx4_ASAP7_75t_SL
export SXE_CLOCK_DELAY_CELL   = BUFx4_ASAP7_75t_SL
export SXE_CLOCK_SPLIT_CELL   = BUFx12_ASAP7_75t_SL
export SXE_CLOCK_WIRE_LAYER   = M5
# The clock stage's copy of the clock routing layers (the flow clears
# MIN_CLK_ROUTING_LAYER and MAX_ROUTING_LAYER before that stage)
export SXE_CLOCK_ROUTE_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export SXE_STALL_PATTERN      = u_lanes.u_arbiter.stall*
# Clock moves after the split, on global-route parasitics at SS: gates whose
# registers end after SXE_CLOCK_LATE and registers after SXE_CLOCK_LEAF_LATE
# are brought towards SXE_CLOCK_TARGET, and port registers later than the
# window less SXE_PORT_CLOCK_MARGIN to half of it
export SXE_CLOCK_LATE         = 355
export SXE_CLOCK_TARGET       = 335
export SXE_CLOCK_LEAF_LATE    = 352
export SXE_PORT_CLOCK_MARGIN  = 12
# Registers whose centre lies further than this many um from their clock
# buffer get a buffer of their own
export SXE_CLOCK_FAR          = 50
export HOLD_SLACK_MARGIN      = 15
# Slew repair at placement and global route aims this many percent under the
# limit: global-route parasitics under-read the routed wires, and run r21's
# routed base had 80 pins up to 19% over the 320 ps limit at SS (long scan
# and capture-flop nets driven by SDFHx1, and a 102-load net of a BUFx10)
export SLEW_MARGIN            = 20
export SETUP_SLACK_MARGIN     = 0

# Skip the stock metrics reports. Once the tree is built, scan_en reaches the
# clock gates ahead of the port budgets' reference pins, where report_checks
# -from can run without end. The hooks print slack at both corners instead.
export SKIP_REPORT_METRICS    = 1

# Global and detailed routing
export PRE_GLOBAL_ROUTE_TCL   = $(SXE_FLOW_DIR)/global_route_prepare.tcl
export SXE_GRT_HOLD_MARGIN    = 20
# Gates whose registers end after SXE_GRT_CLOCK_LATE on this stage's global
# route are lifted towards SXE_GRT_CLOCK_TARGET. The routed layout read
# 7.4 ps under this stage in run r23 and 22.0 ps under it in run r21, so
# 340 ps leaves the 350 ps cap a margin.
export SXE_GRT_CLOCK_LATE     = 340
export SXE_GRT_CLOCK_TARGET   = 325
export POST_GLOBAL_ROUTE_TCL  = $(SXE_FLOW_DIR)/global_route_report.tcl

# The kit's LEFs carry no antenna rules, so antenna repair has nothing to
# mend. Each antenna check still took 12 minutes at global route, and the
# detailed-route stage would run three of them.
export SKIP_ANTENNA_REPAIR           = 1
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1

# Final report and views
# The platform gives M8 and M9 no resistance, which stops the final IR
# report (PSM-0021), so the hook sets them from the extraction rules.
export PRE_FINAL_REPORT_TCL   = $(SXE_FLOW_DIR)/final_prepare.tcl
export POST_FINAL_REPORT_TCL  = $(SXE_FLOW_DIR)/final_timing.tcl
export GDS_ALLOW_EMPTY        = fakeram.*
