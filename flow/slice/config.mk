# Slice flow settings

export DESIGN_NAME = pwt_slice
export DESIGN_NICKNAME = pwt_slice
export PLATFORM = asap7

# Project paths, from this file's place in the checkout
SLICE_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(abspath $(SLICE_FLOW)/../..)
COMMON_FLOW := $(PROJECT_ROOT)/flow/common
SLICE_WORK ?= $(PROJECT_ROOT)/build/slice
KIT := $(FLOW_HOME)/platforms/asap7

# Memories, referenced in the kit
SLICE_MEMORIES = fakeram_256x128 fakeram7_128x64 fakeram_32x46
export ADDITIONAL_LEFS = $(foreach name,$(SLICE_MEMORIES),$(KIT)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SLICE_MEMORIES),$(KIT)/lib/NLDM/$(name).lib)

# Sources: the RTL files that the design's JSON names
export VERILOG_FILES = $(foreach pattern,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/pwt_slice.json),$(wildcard $(PROJECT_ROOT)/$(pattern)))
export SDC_FILE = $(SLICE_WORK)/constraints/pwt_slice.sdc

# Timing corners for repair: SS and FF, memories in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# Synthesis maps to LVT alone, and repair may add SLVT. The adder map and
# ABC's fast pass inside synth are left out, because the slow corner at
# 941 ps wants the speed script on plain gates.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export SYNTH_DONT_USE = *_ASAP7_75t_SL
export ADDER_MAP_FILE :=
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_SCRIPT = $(COMMON_FLOW)/synth.tcl
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_WIDTH = 8
export CLOCK_GATE_TEST_PORT = scan_enable

# Floorplan: die, pins and memories from the generator
-include $(SLICE_WORK)/floorplan/area.mk
export FOOTPRINT_TCL = $(SLICE_WORK)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_WORK)/floorplan/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl

# Scan: swap flops after the floorplan, stitch four chains after placement
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_enable
export SCAN_CHAINS = core_clk 0 4
export SCAN_EXCLUDE =
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# Wire parasitics for every stage, clock wires as M5
export LAYER_PARASITICS_FILE = $(SLICE_FLOW)/set_rc.tcl

# Reports: the placed timing report replaces the per-stage metrics
export SKIP_REPORT_METRICS = 1

# Placement
# Global route saw no overflow in slice-route-2, yet the first detailed pass
# left 14,282 faults, most of them M2 end-of-line keep-out and shorts where
# abutting cells' pins crowd the same tracks. One site of padding on each
# side in detailed placement keeps neighbours' pins apart, and the
# routability mode spreads the hot spots that global routing finds. Two
# sites of padding in global placement as well spread the logic so far that
# the wire grew by 13% (412,501 um at global route in slice-route-3).
export PLACE_DENSITY ?= 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN ?= 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT ?= 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT ?= 1
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/global_place.tcl

# Supplies of the cells that placement repair adds
export PRE_DETAIL_PLACE_TCL = $(COMMON_FLOW)/connect_supplies.tcl

# Spare cells beside the address memories
export SPARE_CELLS = NAND2x1 4 NOR2x1 4 INVx2 4 AND2x2 2 OR2x2 2 AOI22x1 2 OAI22x1 2 XOR2x1 2 BUFx2 2
export SPARE_FLOPS = 4
export SPARE_CLOCK_PORT = core_clk
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_L L

# Clock tree
# The memories leave the tree builder's hands and join the register tree
# after it, and the constraints are read again for the repair that follows.
export PRE_CTS_TCL = $(COMMON_FLOW)/detach_memory_clocks.tcl
# Build the tree of SLVT BUFx12f alone. With the LVT BUFx24 that the builder
# picks by itself, the insertion delay was 365 to 436 ps at SS.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export POST_CTS_TCL = $(SLICE_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(SDC_FILE)

# Clock the address memories one level above the flops
# Their read data runs through the four-way compare and hit encode into the
# tag state in one cycle. Hung at the flops' depth, the north-east memory's
# clock lagged its capturing flops by 54 ps and set the slice's worst setup
# path (-22.9 ps, signoff-slice-2).
export MEMORY_CLOCK_EARLY = fakeram_32x46 1

# Repair margins after the tree
# Hold is fixed 10 ps beyond zero, and inputs 25 ps by the flow's own input
# constraints. Slew and capacitance are repaired 15% inside their limits, so
# that routed wires do not push a pin past them (10 slew pins up to
# 0.341 ns in signoff-slice-2 against 0.32 ns).
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# Routing layers: M1 to M6, supply pins on M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export FASTROUTE_TCL = $(SLICE_FLOW)/fastroute.tcl

# Finishing: the kit's memories have no layout
export GDS_ALLOW_EMPTY = fakeram.*

# Give the scan port buffers names that extraction writes consistently,
# before the fill step writes its database
export PRE_FILLCELL_TCL = $(COMMON_FLOW)/clean_names.tcl
