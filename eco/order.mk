# Late ordering change, physical ECO of the slice

.PHONY: slice-order order-synth slice-order-views

# Start from the closed slice: the eco variant's final database
# ORDER_SOURCE can name a copy of a closed slice (6_final.odb, .spef and .sdc)
# to try the stage on, and ORDER_FROZEN_SYNTH that slice's synthesized netlist.
ORDER_SOURCE ?= $(SLICE_ECO)
ORDER_FROZEN_SYNTH ?= $(SLICE_RESULTS)/1_2_yosys.v
ORDER_RESULTS := $(SLICE_WORK)/results/asap7/pwt_slice/order
ORDER_REPORTS := $(SLICE_WORK)/reports/asap7/pwt_slice/order

# Fourteen threads, pinned so that runs repeat
# The route's passes depend on the thread count: at 14 threads the slice's
# route from guides converged to 0 violations after 9 passes
# (slice-order-11). It peaked at 19.3 GB there.
ORDER_CORES := 14
ORDER_ORFS = $(SLICE_ORFS) FLOW_VARIANT=order NUM_CORES=$(ORDER_CORES)

# Synthesize the patched slice with the frozen slice's script and settings
# Only the source list changes, read from the patched copy's design
# description as config.mk reads the frozen one. The slice's constraints are
# not patched, so the flow SDC stays.
ORDER_VERILOG = $(foreach pattern,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(ECO_SRC)/designs/pwt_slice.json),$(wildcard $(CURDIR)/$(pattern)))

order-synth: $(ORDER_RESULTS)/1_2_yosys.v

$(ORDER_RESULTS)/1_2_yosys.v: $(ECO_SRC)/applied flow/common/synth.tcl $(SLICE_WORK)/constraints/pwt_slice.sdc
	rm -f $(ORDER_RESULTS)/1_1_yosys_canonicalize.rtlil $@
	$(ORDER_ORFS) VERILOG_FILES="$(ORDER_VERILOG)" do-yosys-canonicalize do-yosys

# Edit, route and finish with the cells of every threshold voltage, as the
# closed slice has RVT cells from its ECO stage
ORDER_VT := LVT SLVT RVT
ORDER_FLOW = $(ORDER_ORFS) ASAP7_USE_VT="$(ORDER_VT)"
ORDER_SDC = $(addprefix $(CURDIR)/$(ECO_SRC)/constraints/slice/,func.sdc margins.sdc boundary.sdc north.sdc south.sdc)
ORDER_TIMING = $(ORDER_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/order_timing.tcl TIMING_SDC="$(ORDER_SDC)"

# Spare cells are used for new cells that would sit within this many
# microns of them
ORDER_SPARE_REACH := 10

# A net of the closed slice that gains this many new loads or more drives
# them through a buffer of their own
ORDER_SPLIT_LOADS := 4
ORDER_SPLIT_BUFFER := BUFx4f_ASAP7_75t_SL

# The new logic is repaired to this setup margin (ps) over placement
# estimates, ahead of its routing
ORDER_SETUP_MARGIN := 25

# and to this slew margin (percent under the limit) and fanout, since the
# placement estimate of a new net with 64 loads read 34.9 fF and its routed
# loads up to 428 ps at SS (signoff-slice-eco-1)
ORDER_SLEW_MARGIN := 35
ORDER_MAX_FANOUT := 12

# Hold misses on rerouted nets are buffered with this cell
ORDER_HOLD_BUFFER := BUFx2_ASAP7_75t_R

slice-order: $(ORDER_RESULTS)/6_final.gds $(ORDER_REPORTS)/timing_closed.rpt $(ORDER_REPORTS)/timing_order.rpt

# Time the closed slice as it stands
$(ORDER_REPORTS)/timing_closed.rpt: $(ORDER_SOURCE)/6_final.odb $(ECO_SRC)/applied flow/common/order_timing.tcl
	rm -f $@
	$(ORDER_TIMING) RUN_LOG_NAME_STEM=timing_closed TIMING_LABEL=closed TIMING_REPORT=$(CURDIR)/$@ \
	  TIMING_ODB=$(abspath $(ORDER_SOURCE)/6_final.odb) TIMING_SPEF=$(abspath $(ORDER_SOURCE)/6_final.spef)
	test -f $@

# Patch the netlist, place the new cells and drop the touched nets' wires
$(ORDER_RESULTS)/5_1_edit.odb: $(ORDER_SOURCE)/6_final.odb $(ORDER_RESULTS)/1_2_yosys.v $(ORDER_FROZEN_SYNTH) \
    flow/common/order_eco.tcl eco/order_patch.py
	rm -f $@
	$(ORDER_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/order_eco.tcl RUN_LOG_NAME_STEM=5_1_edit \
	  ORDER_SOURCE=$(abspath $(ORDER_SOURCE)) ORDER_FROZEN_SYNTH=$(abspath $(ORDER_FROZEN_SYNTH)) \
	  ORDER_PATCH_SCRIPT=$(CURDIR)/eco/order_patch.py ORDER_INSERTED_PORTS="scan_in* scan_out*" \
	  ORDER_SPARE_REACH=$(ORDER_SPARE_REACH) ORDER_SPLIT_LOADS=$(ORDER_SPLIT_LOADS) \
	  ORDER_SPLIT_BUFFER=$(ORDER_SPLIT_BUFFER) ORDER_SETUP_MARGIN=$(ORDER_SETUP_MARGIN) \
	  ORDER_SLEW_MARGIN=$(ORDER_SLEW_MARGIN) ORDER_MAX_FANOUT=$(ORDER_MAX_FANOUT) \
	  ORDER_HOLD_BUFFER=$(ORDER_HOLD_BUFFER) ORDER_SDC="$(ORDER_SDC)"
	test -f $@

# Route every net from guides: the held nets from the closed slice's own
# global route, where their pins stand as they stood there, the rest from a
# global route of their own
# The detailed router never moves a held wire that has no guide, so faults
# beside such wires stayed through every pass (order-route-diag-1).
ORDER_ROUTE_ITERATIONS := 30
ORDER_ROUTE_GUIDES ?= $(SLICE_RESULTS)/5_1_grt.odb

$(ORDER_RESULTS)/5_2_route.odb: $(ORDER_RESULTS)/5_1_edit.odb $(ORDER_ROUTE_GUIDES) flow/common/order_route.tcl
	rm -f $@
	$(ORDER_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/order_route.tcl RUN_LOG_NAME_STEM=5_2_route \
	  ORDER_ROUTE_ITERATIONS=$(ORDER_ROUTE_ITERATIONS) ORDER_ROUTE_GUIDES=$(abspath $(ORDER_ROUTE_GUIDES))
	test -f $@

# Buffer the nets whose routed wires read over the slew limit less 5%, each
# beside its driver, and route the nets that changed around every other wire
ORDER_SLEW_BUFFER := BUFx4f_ASAP7_75t_SL

$(ORDER_RESULTS)/5_2_slew.odb: $(ORDER_RESULTS)/5_2_route.odb flow/common/order_slew.tcl flow/common/order_extract.tcl
	rm -f $@
	cp $(ORDER_SOURCE)/6_final.sdc $(ORDER_RESULTS)/5_2_route.sdc
	$(ORDER_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/order_extract.tcl RUN_LOG_NAME_STEM=5_2_extract \
	  ORDER_EXTRACT_STEM=5_2_route ORDER_EXTRACT_SPEF=order_route.spef
	$(ORDER_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/order_slew.tcl RUN_LOG_NAME_STEM=5_2_slew \
	  ORDER_SDC="$(ORDER_SDC)" ORDER_SLEW_LIMIT=$(ORDER_SLEW_LIMIT) \
	  ORDER_FINAL_SLEW_MARGIN=$(ORDER_FINAL_SLEW_MARGIN) ORDER_SLEW_BUFFER=$(ORDER_SLEW_BUFFER)
	test -f $@

$(ORDER_RESULTS)/5_2_reroute.odb: $(ORDER_RESULTS)/5_2_slew.odb flow/common/order_route.tcl
	rm -f $@
	$(ORDER_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/order_route.tcl RUN_LOG_NAME_STEM=5_2_reroute \
	  ORDER_ROUTE_ITERATIONS=$(ORDER_ROUTE_ITERATIONS) ORDER_ROUTE_INPUT=5_2_slew.odb \
	  ORDER_ROUTE_OUTPUT=5_2_reroute.odb ORDER_ROUTE_DRC=5_route_drc_slew.rpt
	test -f $@

# Fill, extract as the final report does, and swap threshold voltages
# where slew or timing misses: the slew limit is the specification's 320 ps,
# and a driver is swapped where a pin reads over 5% under it
ORDER_SLEW_LIMIT := 320
ORDER_FINAL_SLEW_MARGIN := 5

$(ORDER_RESULTS)/6_1_fill.odb: $(ORDER_RESULTS)/5_2_reroute.odb flow/common/order_fill.tcl flow/common/order_extract.tcl \
    flow/common/order_finish.tcl flow/common/eco.tcl
	rm -f $@
	$(ORDER_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/order_fill.tcl RUN_LOG_NAME_STEM=5_3_fill \
	  ORDER_SOURCE=$(abspath $(ORDER_SOURCE))
	$(ORDER_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/order_extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(ORDER_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/order_finish.tcl RUN_LOG_NAME_STEM=5_5_swap \
	  ORDER_SOURCE=$(abspath $(ORDER_SOURCE)) ORDER_SDC="$(ORDER_SDC)" ECO_SCRIPT=$(CURDIR)/flow/common/eco.tcl \
	  ORDER_SLEW_LIMIT=$(ORDER_SLEW_LIMIT) ORDER_FINAL_SLEW_MARGIN=$(ORDER_FINAL_SLEW_MARGIN)
	test -f $@

# Write the final database, SPEF and GDS as the slice's finish stage does
$(ORDER_RESULTS)/6_final.odb $(ORDER_RESULTS)/6_final.gds &: $(ORDER_RESULTS)/6_1_fill.odb
	cp $(ORDER_RESULTS)/6_1_fill.sdc $(ORDER_RESULTS)/6_final.sdc
	$(ORDER_FLOW) do-6_report do-gds

# Time the result
$(ORDER_REPORTS)/timing_order.rpt: $(ORDER_RESULTS)/6_final.odb flow/common/order_timing.tcl
	rm -f $@
	$(ORDER_TIMING) RUN_LOG_NAME_STEM=timing_order TIMING_LABEL=order TIMING_REPORT=$(CURDIR)/$@ \
	  TIMING_ODB=$(abspath $(ORDER_RESULTS)/6_final.odb) TIMING_SPEF=$(abspath $(ORDER_RESULTS)/6_final.spef)
	test -f $@

# Write the changed slice's views for the top, one session a corner, as the
# closed slice's are written
ORDER_VIEWS := $(SLICE_WORK)/views_order

slice-order-views: $(addprefix $(ORDER_VIEWS)/pwt_slice_,slow.lib fast.lib typical.lib)

$(ORDER_VIEWS)/pwt_slice_%.lib: $(ORDER_RESULTS)/6_final.odb $(SLICE_WORK)/constraints/pwt_slice_views.sdc flow/common/write_views.tcl
	$(SLICE_VIEWS) FLOW_VARIANT=order ASAP7_USE_VT="$(ORDER_VT)" NUM_CORES=$(ORDER_CORES) \
	  VIEW_STAGE=6_final VIEW_DIR=$(CURDIR)/$(@D) CORNERS=$*

# The top's ECO for the ordering change
# The closed top (its eco variant) is timed again against the changed
# slice's views with the patched constraints, which no longer hold
# u_slice*/xmit_header[11] at 0, and repaired only where a path now needs it,
# in one round through the ECO router. The patch changes no file of the
# top's own RTL (eco/rtl.patch touches the slice's files alone), so the
# top's synthesized netlist stands for the patched RTL's synthesis at the
# top, and its copy sits beside the variant's database.
TOP_ORDER := $(TOP_WORK)/results/asap7/pwt_top/order
TOP_ORDER_SOURCE ?= $(TOP_WORK)/results/asap7/pwt_top/eco

# The top's ECO round reads the slice's views, which its own rule does not
# name: without this line top-order-4 found the top's order variant up to
# date after slice-order-6 had rewritten the views, and timed nothing.
$(TOP_ORDER)/6_1_fill.odb: $(addprefix $(ORDER_VIEWS)/pwt_slice_,slow.lib fast.lib typical.lib)

.PHONY: top-order
top-order: $(ECO_SRC)/applied $(addprefix $(ORDER_VIEWS)/pwt_slice_,slow.lib fast.lib typical.lib)
	$(MAKE) --no-print-directory $(TOP_ORDER)/6_final.odb TOP_ECO_VARIANT=order \
	  TOP_ECO_SOURCE=$(TOP_ORDER_SOURCE) TOP_PHYS_VIEWS=$(ORDER_VIEWS) TOP_SLICE_LATENCY= \
	  TOP_ECO_SDC="$(addprefix $(ECO_SRC)/,$(filter constraints/%,$(TOP_ECO_SDC))) $(filter-out constraints/%,$(TOP_ECO_SDC))" TOP_ECO_CLOCK_STAGES=0 TOP_ECO_REMOVE_CLOCK_DELAYS=
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_ORDER)/1_2_yosys.v
