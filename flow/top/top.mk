# Top flow targets

.PHONY: top-synth top-floorplan top-place top-early top-early-synth

TOP_WORK := build/top
TOP_RESULTS := $(TOP_WORK)/results/asap7/pwt_top/base
TOP_SLICE_VIEWS ?= build/slice/abstract
TOP_REGFILE_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

# Run ORFS out of tree, four threads, with the platform's cell list extended
# on the command line because the platform overwrites it: DFFHQx4 has no scan twin.
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(CURDIR)/$(TOP_WORK) \
  TOP_WORK=$(CURDIR)/$(TOP_WORK) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) NUM_CORES=4 \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*"

TOP_SDC := constraints/top/flow.sdc constraints/top/margins.sdc constraints/top/boundary.sdc \
  constraints/top/west.sdc constraints/top/east.sdc constraints/top/north.sdc constraints/top/crossings.sdc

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

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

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
