# Late ordering change, physical ECO of the slice

.PHONY: slice-order order-synth

# Start from the closed slice: the eco variant's final database
# ORDER_SOURCE can name a copy of a closed slice (6_final.odb, .spef and .sdc)
# to try the stage on, and ORDER_FROZEN_SYNTH that slice's synthesized netlist.
ORDER_SOURCE ?= $(SLICE_ECO)
ORDER_FROZEN_SYNTH ?= $(SLICE_RESULTS)/1_2_yosys.v
ORDER_RESULTS := $(SLICE_WORK)/results/asap7/pwt_slice/order
ORDER_REPORTS := $(SLICE_WORK)/reports/asap7/pwt_slice/order
ORDER_LOGS := $(SLICE_WORK)/logs/asap7/pwt_slice/order
ORDER_WORK := build/order/work

# Four threads, pinned so that runs repeat
ORDER_CORES := 4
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
	  ORDER_SPARE_REACH=$(ORDER_SPARE_REACH)
	test -f $@

# Route the nets without wires in bands and hold every other wire
ORDER_KIT = $(FLOW_HOME)/platforms/asap7/lef
ORDER_LEFS = $(ORDER_KIT)/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(ORDER_KIT)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,fakeram_256x128 fakeram7_128x64 fakeram_32x46,$(ORDER_KIT)/$(name).lef)

# The router's eighth iteration rips up larger regions: in order-route-5 and
# order-route-6 it took a band of 250 nets from 6.1 to 10.4 GB, so each pass
# stops after seven.
ORDER_ROUTE_ITERATIONS := 7

$(ORDER_RESULTS)/5_2_route.odb: $(ORDER_RESULTS)/5_1_edit.odb flow/common/order_route.sh flow/common/order_batch.tcl
	rm -f $@
	mkdir -p $(ORDER_LOGS)
	set -o pipefail; ECO_LEFS="$(ORDER_LEFS)" ECO_THREADS=$(ORDER_CORES) ECO_END_ITER=$(ORDER_ROUTE_ITERATIONS) \
	  flow/common/order_route.sh $< $@ $(ORDER_WORK)/route 2>&1 | tee $(ORDER_LOGS)/5_2_route.log
	test -f $@

# Extract, swap threshold voltages where timing misses, and fill
$(ORDER_RESULTS)/6_1_fill.odb: $(ORDER_RESULTS)/5_2_route.odb flow/common/order_finish.tcl flow/common/eco.tcl
	rm -f $@
	$(ORDER_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/order_finish.tcl RUN_LOG_NAME_STEM=5_3_finish \
	  ORDER_SOURCE=$(abspath $(ORDER_SOURCE)) ORDER_SDC="$(ORDER_SDC)" ECO_SCRIPT=$(CURDIR)/flow/common/eco.tcl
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
