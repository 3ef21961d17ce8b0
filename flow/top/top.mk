# Top flow targets

.PHONY: top-synth top-floorplan top-place top-early top-early-synth top-replace top-cts top-route top-gds top-eco

TOP_WORK := build/top
TOP_RESULTS := $(TOP_WORK)/results/asap7/pwt_top/base
TOP_SLICE_VIEWS ?= build/slice/abstract
TOP_REGFILE_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

# Run ORFS out of tree with a fixed thread count, so that runs repeat, and
# with the platform's cell list extended on the command line because the
# platform overwrites it: DFFHQx4 has no scan twin.
TOP_CORES ?= 8
TOP_ORFS_BASE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(CURDIR)/$(TOP_WORK) \
  TOP_WORK=$(CURDIR)/$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*"
TOP_ORFS = $(TOP_ORFS_BASE) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS))

TOP_SDC := constraints/top/flow.sdc constraints/top/margins.sdc constraints/top/boundary.sdc \
  constraints/top/west.sdc constraints/top/east.sdc constraints/top/north.sdc constraints/top/crossings.sdc \
  flow/top/slice_margin.sdc

# Build the slice views first
$(TOP_SLICE_VIEWS)/pwt_slice.lef:
	$(MAKE) slice-abstract

# Join the constraint files into the one SDC that ORFS reads
$(TOP_WORK)/constraints/pwt_top.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	cat $^ > $@

# Generate the die, macro places, pins and blockages from the macro outlines
$(TOP_WORK)/floorplan/floorplan.tcl: flow/top/floorplan.py $(TOP_SLICE_VIEWS)/pwt_slice.lef
	python3 flow/top/floorplan.py --slice-lef $(TOP_SLICE_VIEWS)/pwt_slice.lef \
	  --regfile-lef $(TOP_REGFILE_LEF) --out $(@D)

# Synthesize again when the script or the file list changes, which ORFS does not track
$(TOP_WORK)/synth.stamp: flow/common/synth.tcl flow/top/config.mk
	mkdir -p $(@D)
	$(TOP_ORFS) clean_synth
	touch $@

top-synth: $(TOP_WORK)/constraints/pwt_top.sdc $(TOP_WORK)/floorplan/floorplan.tcl $(TOP_WORK)/synth.stamp
	$(TOP_ORFS) synth

# Build the floorplan stage again every time, because ORFS does not track the
# generated floorplan and blockage scripts
top-floorplan: top-synth
	$(TOP_ORFS) do-floorplan

# Place and repair, report SS timing before and after repair, and save a picture
top-place: top-floorplan
	$(TOP_ORFS) place
	$(TOP_ORFS) place_repair_timing
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/report_place.tcl CORNERS=slow TOP_REPORT_STAGE=3_place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/report_place.tcl CORNERS=slow TOP_REPORT_STAGE=3_6_place_repair_timing
	TOP_PICTURE_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb TOP_PICTURE=$(TOP_WORK)/top_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/top/picture.tcl

# Hold the constraints to the specification's limits before routing
top-early: top-place
	signoff run signoff/pwt_top.toml --early $(TOP_RESULTS)/3_6_place_repair_timing.odb --out build/signoff-top-early

# Hold the synthesized netlist's constraints to the limits, as CI does
top-early-synth: top-synth
	signoff run signoff/pwt_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff-top-early-synth

# Slice views for the clock tree and routing: the routed slice's once all
# four files exist, else a stand-in from the placed abstract. The abstract
# carries the unbuffered clock net's 1.26 pF on core_clk, so the stand-in
# gives that pin the load of the routed slice's root buffer, and its ideal
# clock gives the slice no insertion delay of its own.
# The slice's closed views are those of its ECO stage, unless SLICE_VARIANT=base
SLICE_VARIANT ?= eco
export SLICE_VARIANT
SLICE_ROUTED_VIEWS := build/slice/$(if $(filter base,$(SLICE_VARIANT)),views,views_$(SLICE_VARIANT))
SLICE_VIEW_FILES := pwt_slice.lef pwt_slice_slow.lib pwt_slice_fast.lib pwt_slice_typical.lib
SLICE_STANDIN := $(TOP_WORK)/slice_standin
ifeq ($(words $(wildcard $(addprefix $(SLICE_ROUTED_VIEWS)/,$(SLICE_VIEW_FILES)))),4)
TOP_PHYS_VIEWS ?= $(SLICE_ROUTED_VIEWS)
TOP_SLICE_LATENCY ?=
else
TOP_PHYS_VIEWS ?= $(SLICE_STANDIN)
TOP_SLICE_LATENCY ?= 0 0
endif

$(SLICE_STANDIN)/pwt_slice.lef: build/slice/abstract/pwt_slice.lef
	mkdir -p $(@D)
	cp $< $@

$(SLICE_STANDIN)/%.lib: build/slice/abstract/%.lib
	mkdir -p $(@D)
	sed '/pin("core_clk")/,/capacitance/ s/capacitance : [0-9.]*;/capacitance : 2.3;/' $< > $@

TOP_PHYS_ORFS = $(TOP_ORFS_BASE) SLICE_VIEWS=$(abspath $(TOP_PHYS_VIEWS)) SLICE_CLOCK_LATENCY="$(TOP_SLICE_LATENCY)"
TOP_CLOCK_REPORT = $(TOP_PHYS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/report_clock.tcl

# Read the routed slice's abstract into the database and place again
# ORFS reads the slice's LEF only when it makes the database from the
# netlist, and the routed slice's obstructions reach closer to its edges
# than the placed one's, so every stage from there is run again.
top-replace: $(addprefix $(TOP_PHYS_VIEWS)/,$(SLICE_VIEW_FILES))
	$(TOP_PHYS_ORFS) do-1_synth
	python3 flow/top/floorplan.py --slice-lef $(TOP_PHYS_VIEWS)/pwt_slice.lef \
	  --regfile-lef $(TOP_REGFILE_LEF) --out $(TOP_WORK)/floorplan
	$(TOP_PHYS_ORFS) do-floorplan
	$(TOP_PHYS_ORFS) do-place
	$(TOP_PHYS_ORFS) do-3_6_place_repair_timing
	$(TOP_PHYS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/report_place.tcl CORNERS=slow TOP_REPORT_STAGE=3_6_place_repair_timing

# Build the trunk and the trees, balance them and repair, then report the
# tree and timing at SS and FF
# The ORFS stage reads 3_place.odb, which is the placement before its
# repair, so the repaired placement takes its place first. The do- targets
# run each stage from the database of the one before without remaking the
# earlier stages.
top-cts: $(addprefix $(TOP_PHYS_VIEWS)/,$(SLICE_VIEW_FILES))
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_PHYS_ORFS) do-cts
	$(TOP_CLOCK_REPORT) TOP_REPORT_STAGE=4_cts CORNERS=slow
	$(TOP_CLOCK_REPORT) TOP_REPORT_STAGE=4_cts CORNERS=fast

# Route globally with repair, then in detail, and fill every row
top-route:
	$(TOP_PHYS_ORFS) do-route

# Extract and report, stream the GDS with the slices and register files,
# report SS and FF, and save a picture of the routed top
top-gds:
	$(TOP_PHYS_ORFS) do-finish
	$(TOP_PHYS_ORFS) do-gds
	$(TOP_CLOCK_REPORT) TOP_REPORT_STAGE=6_final CORNERS=slow
	$(TOP_CLOCK_REPORT) TOP_REPORT_STAGE=6_final CORNERS=fast
	PICTURE_ODB=$(TOP_RESULTS)/6_final.odb PICTURE_PNG=$(TOP_WORK)/top_route.png PICTURE_WIDTH=600 PICTURE_WIRES=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/common/picture.tcl

# Repair the routed top in an ECO round, as the fill step of the eco
# variant, after taking out the trunk delay buffers that the routed tree
# does not need and delaying slice clock pins by whole buffers
TOP_ECO_VARIANT ?= eco
TOP_ECO := $(TOP_WORK)/results/asap7/pwt_top/$(TOP_ECO_VARIANT)
TOP_ECO_ORFS = $(TOP_PHYS_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) ASAP7_USE_VT="$(ECO_VT)"
# Every slice gets a buffer at its clock pin, since without one a pin at the
# end of its branch's wire reads up to 149 ps of slew at SS (u_slice1 in the
# top's route of the first whole make signoff run; the east pins of
# top-route-9 read 163 to 168 ps), and delay buffers upstream of it.
# Routed, the slice pins came 229.4, 246.6, 267.7 and 267.7 ps after the
# corner pin at SS against the top's flops at 513.6 to 557.7 ps, 40 to 80 ps
# earlier than the tree's estimate, so hold from the slices into the top
# missed by 37.4 ps and setup into slice 0 by 31.6 ps. A BUFx12f at the pin
# added about 10 ps at the west pins of top-eco-9, and a BUFx2 ahead of a
# buffer about 19 ps (TRUNK_DELAY_STEP). With three, two, one and one BUFx2
# the routed pins read 321.0, 286.3, 287.7 and 286.2 ps (top-eco-11, first
# round), and slice 0's flops then reached 585.6 ps against 464.1 ps for
# the earliest, 121.4 ps apart, so slice 0 takes two.
TOP_ECO_CLOCK_STAGES ?= u_slice0 1 u_slice1 1 u_slice2 1 u_slice3 1
TOP_ECO_CLOCK_DELAYS ?= u_slice0 2 u_slice1 2 u_slice2 1 u_slice3 1
TOP_ECO_REMOVE_CLOCK_DELAYS ?=
TOP_ECO_CLOCK_BUFFER ?= BUFx12f_ASAP7_75t_SL

# Give the far loads of a long leaf their own buffer
# TOP_ECO_CLOCK_SPLITS names a leaf net, an x range in um and a buffer for
# each split by hand. The tree's names and loads change with the placement:
# the split of clknet_1_0_0__16355__north2 (flops at x = 310 to 321 um and
# at 380 um, 71.0 ps of clock slew at TT in the first whole make signoff
# run's top sign-off) named a net that the third whole run's tree does not
# have, and its top ECO stopped. So the stage now finds such leaves itself
# (flow/top/clock_splits.tcl): register loads spanning more than 60 um in
# groups over 20 um apart each get a BUFx4f. On the tree of top-route-10b
# the rule gives the same two groups of that leaf (7 and 2 flops) and one
# more leaf (8 and 1 flops); on the third run's tree it gives two leaves.
TOP_ECO_CLOCK_SPLITS ?=
TOP_ECO_CLOCK_SPLIT_SPAN ?= 60
TOP_ECO_CLOCK_SPLIT_GAP ?= 20
TOP_ECO_CLOCK_SPLIT_BUFFER ?= BUFx4f_ASAP7_75t_SL

# The routed database to repair, from a folder of 6_final files
TOP_ECO_SOURCE ?= $(TOP_RESULTS)

# Route the changed nets alone (scratch) or in place (detailed)
# The scratch router needs no global route in the stage, so the stage may
# buffer and size. The in-place route keeps the stage to swaps, since the
# resizer cannot build its trees from global routes on the routed top
# (RSZ-0074 in top-eco-4).
TOP_ECO_ROUTER ?= scratch
TOP_ECO_WORK := $(TOP_WORK)/objects/asap7/pwt_top/$(TOP_ECO_VARIANT)/eco_route
TOP_ECO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(abspath $(TOP_PHYS_VIEWS))/pwt_slice.lef $(TOP_REGFILE_LEF)
TOP_ECO_ARGS = ECO_SOURCE=$(abspath $(TOP_ECO_SOURCE)) ECO_SDC="$(addprefix $(CURDIR)/,$(TOP_ECO_SDC))" \
  ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN)

# Repair slew to 10% under the limit
# The round reads the routed nets' extracted parasitics and estimates only
# the nets that it changes, with the top's signal wire figure raised to
# about the routed one (flow/top/set_rc.tcl). A margin of 35% on the routed
# values of top-eco-10 asked for 1,061 buffers and 3,355 nets to route,
# which the ECO router could not finish.
TOP_ECO_SLEW_MARGIN ?= 10

# Mend the tree and repair in a first round, then repair again from its
# extracted result
# A single round repairs over estimated wires for the changed clock nets,
# and once they were routed, hold missed by 10.6 ps at SS on 15 endpoints
# (top-eco-8).
TOP_ECO_CLOCK_VARIANT := eco_clock
top-eco:
	$(MAKE) --no-print-directory $(TOP_WORK)/results/asap7/pwt_top/$(TOP_ECO_CLOCK_VARIANT)/6_final.odb \
	  TOP_ECO_VARIANT=$(TOP_ECO_CLOCK_VARIANT)
	$(MAKE) --no-print-directory $(TOP_WORK)/results/asap7/pwt_top/eco/6_final.odb TOP_ECO_VARIANT=eco \
	  TOP_ECO_SOURCE=$(TOP_WORK)/results/asap7/pwt_top/$(TOP_ECO_CLOCK_VARIANT) TOP_ECO_CLOCK_STAGES=0 TOP_ECO_REMOVE_CLOCK_DELAYS=

TOP_ECO_SDC := constraints/top/func.sdc constraints/top/margins.sdc constraints/top/boundary.sdc \
  constraints/top/west.sdc constraints/top/east.sdc constraints/top/north.sdc constraints/top/crossings.sdc \
  flow/top/slice_margin.sdc

$(TOP_ECO)/6_1_fill.odb: $(TOP_ECO_SOURCE)/6_final.odb flow/common/eco.tcl flow/top/eco_clock.tcl \
  flow/top/clock_splits.tcl $(TOP_ECO_SDC) \
  $(if $(filter scratch,$(TOP_ECO_ROUTER)),$(wildcard flow/eco_route/*))
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(TOP_ECO_ARGS) \
	  $(if $(filter scratch,$(TOP_ECO_ROUTER)),ECO_ROUTER=scratch,ECO_SWAP_ONLY=1) $(if $(filter-out 0,$(TOP_ECO_CLOCK_STAGES)),\
	  ECO_PRE_REPAIR_TCL=$(CURDIR)/flow/top/eco_clock.tcl ECO_SLICE_CLOCK_STAGES="$(TOP_ECO_CLOCK_STAGES)" \
	  ECO_REMOVE_CLOCK_DELAYS="$(TOP_ECO_REMOVE_CLOCK_DELAYS)" ECO_SLICE_CLOCK_BUFFER=$(TOP_ECO_CLOCK_BUFFER) \
	  ECO_SLICE_CLOCK_DELAYS="$(TOP_ECO_CLOCK_DELAYS)" \
	  ECO_CLOCK_SPLITS="$(TOP_ECO_CLOCK_SPLITS)" ECO_CLOCK_SPLIT_SPAN=$(TOP_ECO_CLOCK_SPLIT_SPAN) \
	  ECO_CLOCK_SPLIT_GAP=$(TOP_ECO_CLOCK_SPLIT_GAP) ECO_CLOCK_SPLIT_BUFFER=$(TOP_ECO_CLOCK_SPLIT_BUFFER))
ifeq ($(TOP_ECO_ROUTER),scratch)
	ECO_LEFS="$(TOP_ECO_LEFS)" ECO_THREADS=$(TOP_CORES) ECO_MIN_LAYER=M2 ECO_MAX_LAYER=M7 ECO_MIN_CLK_LAYER=M6 \
	  flow/eco_route/eco_route.sh $(TOP_ECO)/5_4_eco.odb $(TOP_ECO)/5_5_eco_route.odb $(TOP_ECO_WORK)
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_6_eco_finish $(TOP_ECO_ARGS) \
	  ECO_ROUTER=scratch ECO_ROUTED=$(abspath $(TOP_ECO))/5_5_eco_route.odb
endif

# Report, stream, and take the final slice abstract into the database
$(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.gds &: $(TOP_ECO)/6_1_fill.odb
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO)/6_final.sdc
	$(TOP_ECO_ORFS) do-6_report do-gds
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/refresh_slice.tcl RUN_LOG_NAME_STEM=6_3_refresh_slice
	$(TOP_CLOCK_REPORT) FLOW_VARIANT=$(TOP_ECO_VARIANT) ASAP7_USE_VT="$(ECO_VT)" TOP_REPORT_STAGE=6_final CORNERS=slow
	$(TOP_CLOCK_REPORT) FLOW_VARIANT=$(TOP_ECO_VARIANT) ASAP7_USE_VT="$(ECO_VT)" TOP_REPORT_STAGE=6_final CORNERS=fast
