# Slice flow targets

.PHONY: slice-synth slice-floorplan slice-place slice-abstract slice-early slice-check-floorplan check-floorplan-selftest \
  slice-cts slice-grt slice-grt-views slice-route slice-gds slice-signoff slice-eco

SLICE_WORK := build/slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/pwt_slice/base
SLICE_REPORTS := $(SLICE_WORK)/reports/asap7/pwt_slice/base

# Run ORFS out of tree with a fixed thread count, so that runs repeat, and
# with the platform's cell list extended on the command line because the
# platform overwrites it: DFFHQx4 has no scan twin.
SLICE_CORES ?= 8
SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk WORK_HOME=$(CURDIR)/$(SLICE_WORK) \
  SLICE_WORK=$(CURDIR)/$(SLICE_WORK) NUM_CORES=$(SLICE_CORES) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*"

SLICE_SDC := constraints/slice/flow.sdc constraints/slice/margins.sdc constraints/slice/boundary.sdc \
  constraints/slice/north.sdc constraints/slice/south.sdc constraints/slice/flow_inputs.sdc

# Join the constraint files into the one SDC that ORFS reads
# ORFS redoes synthesis when this file is newer than its netlist, so the file
# is replaced only when its commands change, and comments are left out.
$(SLICE_WORK)/constraints/pwt_slice.sdc: $(SLICE_SDC)
	mkdir -p $(@D)
	grep -hv '^[[:space:]]*\(#\|$$\)' $^ > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesize again when the script or the file list changes, which ORFS does not track
$(SLICE_WORK)/synth.stamp: flow/common/synth.tcl designs/pwt_slice.json
	mkdir -p $(@D)
	$(SLICE_ORFS) clean_synth
	touch $@

slice-synth: $(SLICE_WORK)/constraints/pwt_slice.sdc $(SLICE_WORK)/synth.stamp
	$(SLICE_ORFS) synth

# Generate the die, pins and memory placement from the netlist
# ORFS redoes the floorplan when a generated file is newer than its database,
# so a file is replaced only when the generator changes its content.
slice-floorplan: slice-synth
	python3 flow/slice/floorplan.py --netlist $(SLICE_RESULTS)/1_2_yosys.v \
	  --stat $(SLICE_REPORTS)/synth_stat.txt --pdn flow/slice/pdn.tcl --out $(SLICE_WORK)/floorplan.new
	mkdir -p $(SLICE_WORK)/floorplan
	for file in $(SLICE_WORK)/floorplan.new/*; do \
	  cmp -s $$file $(SLICE_WORK)/floorplan/$$(basename $$file) || cp $$file $(SLICE_WORK)/floorplan/; done
	rm -rf $(SLICE_WORK)/floorplan.new
	$(SLICE_ORFS) floorplan

# Place, then report SS timing and save a picture of each new placement
slice-place: slice-floorplan
	$(SLICE_ORFS) place
	$(MAKE) --no-print-directory $(SLICE_REPORTS)/slice_place.png

# The picture needs the GUI, which runs without a display on Qt's offscreen platform.
$(SLICE_REPORTS)/slice_place.png: $(SLICE_RESULTS)/3_place.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/slice/report_place.tcl CORNERS=slow
	PICTURE_ODB=$< PICTURE_PNG=$@ PICTURE_WIDTH=420 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/common/picture.tcl

# Write the abstract for the top: one LEF, and one Liberty view per corner,
# each from a session with only its own corner loaded
SLICE_VIEW_SDC := constraints/slice/views.sdc
SLICE_VIEWS = $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
  VIEW_SDC=$(CURDIR)/$(SLICE_WORK)/constraints/pwt_slice_views.sdc

$(SLICE_WORK)/constraints/pwt_slice_views.sdc: $(SLICE_VIEW_SDC)
	mkdir -p $(@D)
	grep -hv '^[[:space:]]*\(#\|$$\)' $^ > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

slice-abstract: slice-place $(SLICE_WORK)/constraints/pwt_slice_views.sdc
	$(SLICE_VIEWS) VIEW_STAGE=3_place VIEW_DIR=$(CURDIR)/$(SLICE_WORK)/abstract CORNERS=slow
	$(SLICE_VIEWS) VIEW_STAGE=3_place VIEW_DIR=$(CURDIR)/$(SLICE_WORK)/abstract CORNERS=fast
	$(SLICE_VIEWS) VIEW_STAGE=3_place VIEW_DIR=$(CURDIR)/$(SLICE_WORK)/abstract CORNERS=typical
	cp $(SLICE_WORK)/abstract/pwt_slice_slow.lib $(SLICE_WORK)/abstract/pwt_slice.lib

# Build the clock tree and repair against it, then report the tree at SS
slice-cts: slice-place
	$(SLICE_ORFS) cts
	$(MAKE) --no-print-directory $(SLICE_REPORTS)/slice_4_cts_slow.rpt

# Report the insertion delay and the functional timing of a stage at one corner
$(SLICE_REPORTS)/slice_%_slow.rpt: $(SLICE_RESULTS)/%.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/slice/report_stage.tcl REPORT_STAGE=$* CORNERS=slow

$(SLICE_REPORTS)/slice_%_fast.rpt: $(SLICE_RESULTS)/%.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/slice/report_stage.tcl REPORT_STAGE=$* CORNERS=fast

# Route globally, then write views with the tree propagated over the
# global route, for the top's tree while the slice routes in detail
slice-grt: slice-cts
	$(SLICE_ORFS) grt

slice-grt-views: $(addprefix $(SLICE_WORK)/views_grt/pwt_slice_,slow.lib fast.lib typical.lib)

$(SLICE_WORK)/views_grt/pwt_slice_%.lib: $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_WORK)/constraints/pwt_slice_views.sdc
	$(SLICE_VIEWS) VIEW_STAGE=5_1_grt VIEW_DIR=$(CURDIR)/$(@D) CORNERS=$* NUM_CORES=1

# Route, repair antennas and fill every row
slice-route: slice-cts
	$(SLICE_ORFS) route

# Write the final database and GDS, the views for the top, the SS and FF
# reports and a picture of the routed slice
slice-gds: slice-route
	$(SLICE_ORFS) finish
	$(MAKE) --no-print-directory $(addprefix $(SLICE_WORK)/views/pwt_slice_,slow.lib fast.lib typical.lib) \
	  $(SLICE_REPORTS)/slice_6_final_slow.rpt $(SLICE_REPORTS)/slice_6_final_fast.rpt $(SLICE_WORK)/slice_route.png

$(SLICE_WORK)/views/pwt_slice_%.lib: $(SLICE_RESULTS)/6_final.odb $(SLICE_WORK)/constraints/pwt_slice_views.sdc
	$(SLICE_VIEWS) VIEW_STAGE=6_final VIEW_DIR=$(CURDIR)/$(@D) CORNERS=$*

$(SLICE_WORK)/slice_route.png: $(SLICE_RESULTS)/6_final.odb
	PICTURE_ODB=$< PICTURE_PNG=$@ PICTURE_WIDTH=300 PICTURE_WIRES=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/common/picture.tcl

# Repair the routed slice in an ECO round, as the fill step of the eco variant
# The variant's final report, GDS, views and picture then follow as for the
# base variant, with the views in views_eco.
SLICE_ECO := $(SLICE_WORK)/results/asap7/pwt_slice/eco
SLICE_ECO_REPORTS := $(SLICE_WORK)/reports/asap7/pwt_slice/eco
SLICE_ECO_ORFS = $(SLICE_ORFS) FLOW_VARIANT=eco ASAP7_USE_VT="$(ECO_VT)"

# The ECO stage may also slow cells to RVT for hold
ECO_VT := LVT SLVT RVT

slice-eco: $(addprefix $(SLICE_WORK)/views_eco/pwt_slice_,slow.lib fast.lib typical.lib) $(SLICE_ECO_REPORTS)/slice_route.png

SLICE_ECO_SDC := constraints/slice/func.sdc constraints/slice/margins.sdc constraints/slice/boundary.sdc \
  constraints/slice/north.sdc constraints/slice/south.sdc

# Route the changed nets alone (scratch), or in place with SLICE_ECO_ROUTER=detailed
# The scratch router reads the slice's own LEFs and layers by default. In
# place, the resizer builds its trees from the global router's routes, and on
# the slice of make-signoff-5 it stopped there (RSZ-0074 on net _17384_), as
# it had on the routed top.
SLICE_ECO_ROUTER ?= scratch
SLICE_ECO_WORK := $(SLICE_WORK)/objects/asap7/pwt_slice/eco/eco_route
SLICE_ECO_ARGS = ECO_SOURCE=$(CURDIR)/$(SLICE_RESULTS) ECO_SDC="$(addprefix $(CURDIR)/,$(SLICE_ECO_SDC))" \
  ECO_SLEW_MARGIN=$(SLICE_ECO_SLEW_MARGIN)

# Repair slew to 10% under the limit, as at the top
# The scratch router's one round repairs on placement estimates of the nets
# that it changes. With 5% the routed nets of make-signoff-5 left 4 pins at
# 320.5 ps against 320 ps (signoff-slice-10).
SLICE_ECO_SLEW_MARGIN ?= 10

$(SLICE_ECO)/6_1_fill.odb: $(SLICE_RESULTS)/6_final.odb flow/common/eco.tcl $(SLICE_ECO_SDC) flow/slice/rail_vias.py \
  $(if $(filter scratch,$(SLICE_ECO_ROUTER)),$(wildcard flow/eco_route/*))
	$(SLICE_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  $(SLICE_ECO_ARGS) $(if $(filter scratch,$(SLICE_ECO_ROUTER)),ECO_ROUTER=scratch)
ifeq ($(SLICE_ECO_ROUTER),scratch)
	ECO_THREADS=$(SLICE_CORES) flow/eco_route/eco_route.sh $(SLICE_ECO)/5_4_eco.odb $(SLICE_ECO)/5_5_eco_route.odb \
	  $(SLICE_ECO_WORK)
	$(SLICE_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_6_eco_finish \
	  $(SLICE_ECO_ARGS) ECO_ROUTER=scratch ECO_ROUTED=$(abspath $(SLICE_ECO))/5_5_eco_route.odb
endif
	openroad -python -no_splash -exit flow/slice/rail_vias.py $(SLICE_ECO)/6_1_fill.odb $(SLICE_ECO)/6_1_fill.odb

# The fill step's constraints are the final ones, as in the base variant
$(SLICE_ECO)/6_final.odb $(SLICE_ECO)/6_final.gds &: $(SLICE_ECO)/6_1_fill.odb
	cp $(SLICE_ECO)/6_1_fill.sdc $(SLICE_ECO)/6_final.sdc
	$(SLICE_ECO_ORFS) do-6_report do-gds

$(SLICE_WORK)/views_eco/pwt_slice_%.lib: $(SLICE_ECO)/6_final.odb $(SLICE_WORK)/constraints/pwt_slice_views.sdc
	$(SLICE_VIEWS) FLOW_VARIANT=eco ASAP7_USE_VT="$(ECO_VT)" VIEW_STAGE=6_final VIEW_DIR=$(CURDIR)/$(@D) CORNERS=$*

$(SLICE_ECO_REPORTS)/slice_route.png: $(SLICE_ECO)/6_final.odb
	PICTURE_ODB=$< PICTURE_PNG=$@ PICTURE_WIDTH=300 PICTURE_WIRES=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/common/picture.tcl

# Run the whole sign-off on the routed slice
slice-signoff: slice-eco
	signoff run signoff/pwt_slice.toml -j 6 --out build/signoff-slice-full

# Hold the constraints to the specification's limits before routing
slice-early: slice-place
	signoff run signoff/pwt_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out build/signoff-slice-early

# Hold the placed slice to the floorplan and scan rules, or a later stage's
# database with SLICE_CHECK_STAGE
SLICE_CHECK_STAGE ?= 3_place
slice-check-floorplan: slice-place
	openroad -python -exit -no_splash scripts/check_floorplan.py --level slice \
	  --odb $(SLICE_RESULTS)/$(SLICE_CHECK_STAGE).odb --config flow/slice/config.mk

# Show that the check fails a floorplan that breaks each of its rules
FLOORPLAN_BAD := tests/cases/floorplan_bad
FLOORPLAN_FAULTS := die "macro count" "macro orientation" "halo setting" halo "pin sides" "pin plan" \
  "routing layers" "supply pins" "scan chains"
check-floorplan-selftest:
	mkdir -p $(SLICE_WORK)
	@echo "check-floorplan-selftest: running the check on $(FLOORPLAN_BAD)"
	@if openroad -python -exit -no_splash scripts/check_floorplan.py --level slice --def $(FLOORPLAN_BAD)/pwt_slice.def \
	  --config $(FLOORPLAN_BAD)/config.mk > $(SLICE_WORK)/check_floorplan_selftest.log 2>&1; then \
	  echo "check-floorplan-selftest: FAIL, the check passed the bad floorplan"; exit 1; fi
	@for rule in $(FLOORPLAN_FAULTS); do \
	  grep -q "FAIL $$rule:" $(SLICE_WORK)/check_floorplan_selftest.log || \
	  { echo "check-floorplan-selftest: FAIL, no failure for $$rule"; exit 1; }; \
	  echo "check-floorplan-selftest: $$rule fails as planted"; done
	@echo "check-floorplan-selftest: PASS"
