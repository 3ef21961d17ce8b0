# Top flow settings

export DESIGN_NAME = pwt_top
export DESIGN_NICKNAME = pwt_top
export PLATFORM = asap7

# Project paths, from this file's place in the checkout
TOP_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)
COMMON_FLOW := $(PROJECT_ROOT)/flow/common
TOP_WORK ?= $(PROJECT_ROOT)/build/top
KIT := $(FLOW_HOME)/platforms/asap7

# Macros: the slice abstract and the kit's register file
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/slice/abstract
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/pwt_slice.lef $(KIT)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/pwt_slice_slow.lib $(KIT)/lib/NLDM/fakeregfile_128x64.lib

# Timing corners for repair: SS and FF, macros in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/pwt_slice_slow.lib $(KIT)/lib/NLDM/fakeregfile_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/pwt_slice_fast.lib $(KIT)/lib/NLDM/fakeregfile_128x64.lib

# Sources: the top's own RTL, the slice and register file stay black boxes
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/,pwt_sync.sv pwt_reset_sync.sv pwt_regfile_class.sv \
  $(notdir $(wildcard $(PROJECT_ROOT)/rtl/top_*.sv)) pwt_top.sv)
export SDC_FILE = $(TOP_WORK)/constraints/pwt_top.sdc

# Synthesis, as for the slice: LVT only, clock gates, no adder map
# The gates' test enable is scan_enable, which opens every gate in shift.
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

# Floorplan: die, macros, pins and blockages from the generator
include $(TOP_WORK)/floorplan/area.mk
export FOOTPRINT_TCL = $(TOP_WORK)/floorplan/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_WORK)/floorplan/blockages.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/set_rc.tcl

# Scan: swap flops after the floorplan, stitch two core chains and one ring chain after placement
# Synchronizer stages stay out of the chains, so that no chain starts or ends on one.
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_enable
export SCAN_CHAINS = core_clk 16 2 ring_clk 18 1
export SCAN_EXCLUDE = *_sync.*
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
# The scan ports stand at the north edge near the west corner, so each chain
# turns to end beside them: in top-route-1 chain 17 ended at the south edge,
# 620 um from scan_out[17], and missed setup by 41 ps.
export SCAN_ENDS_AT_PORTS = 1

# Placement
# The strips are sized for wires, so the cells cover a few percent of the
# core and routability-driven placement only spreads them; it is left off.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl

# Supplies of the cells that placement repair adds
export PRE_DETAIL_PLACE_TCL = $(COMMON_FLOW)/connect_supplies.tcl

# Clock tree
# The trunk, its taps and the chains to the register trees are built by
# script, and the tree builder grows only the trees below the taps. After
# the tree, delay buffers in front of the taps balance the top's registers
# against the slices' own flops, and the constraints are read again for
# the repair that follows.
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunk.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export TRUNK_CHAIN_BUFFER = BUFx12f_ASAP7_75t_SL
export TRUNK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export TRUNK_DELAY_STEP = 19
export TRUNK_GATE_TAP = 100
export TRUNK_GATE_SPLIT = 2
export TRUNK_Y = 21.6
export TRUNK_SPACING = 80
export TRUNK_CHAIN_SPACING = 70

# The slice's own insertion delay comes from its view, unless given here in ps as {min max}
export SLICE_VIEW_LIB = $(SLICE_VIEWS)/pwt_slice_slow.lib
export SLICE_CLOCK_LATENCY ?=

# Routed clock arrival less the placement estimate, in ps at SS, for each
# tap group and each trunk branch's pair of slices, read on top-route-8:
# the tree report of its ECO'd final database with extracted wires against
# that of its tree stage. The balance after the tree corrects each group's
# estimate by its figure (flow/top/post_cts.tcl).
export TOP_CLOCK_BIAS = clk_trunk_branch_west -23.7 clk_trunk_branch_east -38.8 \
  clk_tap_north0 -22.6 clk_tap_north0_gated -21.4 clk_tap_north1 -27.6 clk_tap_north2 -23.3 \
  clk_tap_north2_gated -30.1 clk_tap_west -22.7 clk_tap_west_gated -20.6 clk_tap_east -32.8 \
  clk_tap_east_gated -29.1 clk_tap_south0 -7.7 clk_tap_south1 -14.7 clk_tap_south2 -17.9 \
  clk_tap_gate0 -26.3 clk_tap_gate1 -26.4 clk_tap_gate2 -29.6 clk_tap_gate3 -29.6

# Repair margins after the tree
# Hold is fixed 30 ps beyond zero and setup 25 ps. Routing took about 17 ps
# from each: with 20 ps and 10 ps, top-route-3 read hold +2.6 ps at FF and
# setup -7.0 ps at the snoop answer registers (signoff-top-2), and flat
# timing reads hold at the top's outputs a few picoseconds worse again.
export HOLD_SLACK_MARGIN = 30
export SETUP_SLACK_MARGIN = 25

# Slew and capacitance repair aim 20% inside the limits: repeaters on long
# top nets came out up to 0.46 ns against 0.32 once routed (top-route-1).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing layers: M1 to M7, M8 and M9 for supply only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/fastroute.tcl

# Finishing: names that extraction keeps, then the GDS. The register files
# have no layout, and the slice has one only once it is routed.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_names.tcl
SLICE_VARIANT ?= eco
SLICE_GDS := $(PROJECT_ROOT)/build/slice/results/asap7/pwt_slice/$(SLICE_VARIANT)/6_final.gds
export ADDITIONAL_GDS = $(wildcard $(SLICE_GDS))
export GDS_ALLOW_EMPTY = fake.*$(if $(wildcard $(SLICE_GDS)),,|pwt_slice)
