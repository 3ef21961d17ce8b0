# Hand-off views

.PHONY: handoff handoff-slice handoff-top handoff-slice-files handoff-top-files

HANDOFF_WORK := build/handoff
HANDOFF_VARIANT ?= base
HANDOFF_STAGE ?= 6_final
HANDOFF_CORES ?= 2
HANDOFF_CORNERS := slow typical fast
HANDOFF_VARIANTS := base eco order

# Keep the views of an earlier stage apart from the final ones
HANDOFF_SUFFIX = $(if $(filter-out 6_final,$(HANDOFF_STAGE)),_$(HANDOFF_STAGE))

# Run every tool session of the hand-off on a few threads, one at a time,
# so that it can share the machine with the flow
$(HANDOFF_WORK)/%: SLICE_CORES = $(HANDOFF_CORES)
$(HANDOFF_WORK)/%: TOP_CORES = $(HANDOFF_CORES)
.NOTPARALLEL: handoff-slice-files handoff-top-files

# Name a flow result by its absolute path, or a missing one through a target
# that fails with its name
# The flow's rules name their files by relative paths, so make matches none
# of them to an absolute one and never rebuilds a flow result for the
# hand-off, even when the flow rewrites one after the checks below.
handoff_input = $(if $(wildcard $(1)),$(abspath $(1)),handoff-missing/$(1))

handoff-missing/%:
	@echo "handoff: $* does not exist; build it first, because make handoff does not run the flow"
	@exit 1

# Cells of each variant
# The ECO stages also use RVT cells, so their sessions load the RVT libraries.
HANDOFF_VT_eco = $(ECO_VT)
HANDOFF_VT_order = $(ORDER_VT)
HANDOFF_VT = $(if $(HANDOFF_VT_$(HANDOFF_VARIANT)),ASAP7_USE_VT="$(HANDOFF_VT_$(HANDOFF_VARIANT))")

# Sign-off configuration and constraints of each variant
# The ordering ECO's configurations read the patched constraints that
# make eco-src writes.
HANDOFF_ORDER = $(filter order,$(HANDOFF_VARIANT))
HANDOFF_CONSTRAINTS = $(if $(HANDOFF_ORDER),$(ECO_SRC)/)constraints
HANDOFF_SIGNOFF_SLICE = signoff/pwt_slice$(if $(HANDOFF_ORDER),_eco).toml
HANDOFF_SIGNOFF_TOP = signoff/pwt_top$(if $(HANDOFF_ORDER),_eco).toml

# Flow targets that rebuild a database, for the messages
HANDOFF_FLOW_slice_eco := make slice-eco
HANDOFF_FLOW_slice_order := make slice-order
HANDOFF_FLOW_top_eco := make top-eco

# Check a level's database before any tool runs
# make -q fails when the flow's own rules would rebuild the database (the ECO
# rules redo a stage when its source database or script is newer). It still
# runs recipe lines that name $(MAKE) itself, but the rules of these
# databases call make only through variables such as SLICE_ORFS and
# ORDER_FLOW, so the check runs none of them.
# HANDOFF_OLD names files that the check takes as old, as make -o does for a
# flow run that was told not to rebuild them.
HANDOFF_OLD ?=
handoff_check = test -f $(1) || { echo "handoff: no database $(1); build it with the flow first"; exit 1; }; \
  $(MAKE) --no-print-directory -q $(addprefix -o ,$(HANDOFF_OLD)) $(1) || \
  { echo "handoff: $(1) is older than the files it is built from, so the flow's rules would rebuild it;" \
    "rebuild it with $(or $(2),the flow) first"; exit 1; }

# Check that the ECO's patched constraints of a level were written after
# the level's own constraints and the patch
handoff_check_patched = $(if $(HANDOFF_ORDER),\
  test -f $(ECO_SRC)/applied || { echo "handoff: no patched constraints in $(ECO_SRC); write them with make eco-src first"; exit 1; }; \
  for source in eco/constraints.patch constraints/$(1)/*.sdc; do \
    test $(ECO_SRC)/applied -nt $$source || \
    { echo "handoff: the patched constraints in $(ECO_SRC) are older than $$source; write them again with make eco-src first"; exit 1; }; \
  done,true)

# Hand off the slice, then the top, in every variant whose database exists
# The slice goes first because the top's timing views are written with the
# slice's. A variant that fails is named at the end, and the others are
# still handed off.
HANDOFF_RESULTS_slice = $(SLICE_WORK)/results/asap7/pwt_slice
HANDOFF_RESULTS_top = $(TOP_WORK)/results/asap7/pwt_top

handoff:
	+@failed=""; \
	for level in slice top; do \
	  for variant in $(HANDOFF_VARIANTS); do \
	    case $$level in slice) results=$(HANDOFF_RESULTS_slice);; top) results=$(HANDOFF_RESULTS_top);; esac; \
	    if [ ! -f $$results/$$variant/$(HANDOFF_STAGE).odb ]; then \
	      echo "handoff: no $$level database of the $$variant variant at $(HANDOFF_STAGE), so $(HANDOFF_WORK)/$$level/$$variant$(HANDOFF_SUFFIX) is not written"; \
	    elif ! $(MAKE) --no-print-directory handoff-$$level HANDOFF_VARIANT=$$variant; then \
	      failed="$$failed $$level/$$variant"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff: FAIL, not handed off:$$failed"; exit 1; fi

# Tool scripts
# The netlist session loads one corner's libraries, so that a cell with
# neither a timing view nor signal pins counts as physical only.
define HANDOFF_NETLIST_TCL
# Hand-off netlist

# Load the block
source $$::env(SCRIPTS_DIR)/util.tcl
source $$::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $$::env(HANDOFF_DB)

# Write the netlist without fill, tap, decap and other physical-only cells
write_verilog -remove_cells [find_physical_only_masters] $$::env(HANDOFF_OUT)
puts "handoff: wrote $$::env(HANDOFF_OUT)"
endef

# Each corner's SPEF is extracted in a session with that corner loaded. The
# kit's extraction rules hold one process corner (model 0), so the files
# differ only in their date line.
define HANDOFF_SPEF_TCL
# Hand-off parasitics

# Load the block
source $$::env(SCRIPTS_DIR)/util.tcl
source $$::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $$::env(HANDOFF_DB)

# Extract with the kit's rules and the platform's via resistances, as the
# final report does
# The flow's sessions load the platform's layer and via resistances when
# they load a design, and a database keeps them. The top's closed database
# is rebuilt from its DEF with the final slice abstract, which leaves its
# vias without resistance: in handoff-7 every one of its 36,078 nets read
# less resistance than in the flow's final SPEF (core_clk 40.0 ohm against
# 139.7 ohm).
source $$::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $$::env(RCX_RULES)
write_spef $$::env(HANDOFF_OUT)
if {![file exists $$::env(HANDOFF_OUT)]} {
  error "handoff: extraction found no wires, so $$::env(HANDOFF_OUT) was not written"
}
puts "handoff: wrote $$::env(HANDOFF_OUT) at the $$::env(CORNERS) corner"
endef

$(HANDOFF_WORK)/scripts/netlist.tcl: export HANDOFF_SCRIPT = $(HANDOFF_NETLIST_TCL)
$(HANDOFF_WORK)/scripts/spef.tcl: export HANDOFF_SCRIPT = $(HANDOFF_SPEF_TCL)

# Replace a script only when its text changes, so that the views written
# with it are kept
$(HANDOFF_WORK)/scripts/%.tcl: scripts/handoff.mk
	mkdir -p $(@D)
	printf '%s\n' "$$HANDOFF_SCRIPT" > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Clear a session's output first and fail when the session leaves none,
# because the tools report some failures as warnings
handoff_clear = rm -f $@
handoff_written = test -s $@ || { echo "handoff: $@ was not written; see the session's log"; exit 1; }
handoff_fresh_lef = test -s $@ && ! test $< -nt $@ || { echo "handoff: the session that wrote $< left no new $@"; exit 1; }

# Join each mode's constraint files in the order that its sign-off
# configuration lists them
HANDOFF_MODE_FILES = python3 -c 'import sys, tomllib; \
  modes = {mode["name"]: mode["sdc"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]}; \
  sys.exit(f"handoff: no mode {sys.argv[2]} in {sys.argv[1]}") if sys.argv[2] not in modes else print(" ".join(modes[sys.argv[2]]))'

define handoff_join_mode
mkdir -p $(@D)
$(HANDOFF_MODE_FILES) $(1) $(2) > $@.files
{ echo "# $(2) mode of $(notdir $(basename $(1))), joined by make handoff from $$(cat $@.files)"; cat $$(cat $@.files); } > $@.new
mv $@.new $@
rm $@.files
endef

# Join constraints for the timing views without set_driving_cell
# write_timing_model counts a port's driving cell into every arc from it,
# which would hide about 25 ps of hold from the level above.
define handoff_join_views
mkdir -p $(@D)
{ echo "# $(1) timing view constraints, joined by make handoff without set_driving_cell"; \
  grep -hv '^[[:space:]]*set_driving_cell' $^; } > $@
endef

# Slice
HANDOFF_SLICE_RESULTS = $(HANDOFF_RESULTS_slice)/$(HANDOFF_VARIANT)
HANDOFF_SLICE_DB = $(HANDOFF_SLICE_RESULTS)/$(HANDOFF_STAGE).odb
HANDOFF_SLICE_DIR = $(HANDOFF_WORK)/slice/$(HANDOFF_VARIANT)$(HANDOFF_SUFFIX)
HANDOFF_SLICE_FILES = $(addprefix $(HANDOFF_SLICE_DIR)/pwt_slice,_func.sdc _shift.sdc .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) .gds)
HANDOFF_SLICE_RUN = $(SLICE_ORFS) FLOW_VARIANT=$(HANDOFF_VARIANT) $(HANDOFF_VT) \
  LOG_DIR=$(CURDIR)/$(HANDOFF_WORK)/logs/slice/$(HANDOFF_VARIANT)$(HANDOFF_SUFFIX) run

# Take the Liberty and LEF views that the flow writes for the routed slice,
# its ECO stage, its ordering ECO and its clock tree stage, where all four
# files exist, and write them in sessions of the hand-off otherwise
HANDOFF_SLICE_VIEWS_6_final_base := $(SLICE_WORK)/views
HANDOFF_SLICE_VIEWS_6_final_eco := $(SLICE_WORK)/views_eco
HANDOFF_SLICE_VIEWS_6_final_order := $(SLICE_WORK)/views_order
HANDOFF_SLICE_VIEWS_4_cts_base := $(SLICE_WORK)/views_cts
HANDOFF_VIEW_FILES := pwt_slice.lef $(foreach corner,$(HANDOFF_CORNERS),pwt_slice_$(corner).lib)
HANDOFF_FLOW_VIEWS = $(HANDOFF_SLICE_VIEWS_$(HANDOFF_STAGE)_$(HANDOFF_VARIANT))
HANDOFF_SLICE_VIEWS = $(if $(HANDOFF_FLOW_VIEWS),$(if $(word 4,$(wildcard $(addprefix $(HANDOFF_FLOW_VIEWS)/,$(HANDOFF_VIEW_FILES)))),$(HANDOFF_FLOW_VIEWS)))

# Check that the flow's views are newer than the database and their constraints
# The files in HANDOFF_OLD are taken as old here too, as in the database's
# check: the views of the slice's order variant failed it in handoff-8 on a
# deleted intermediate route database that the database's check was told
# to take as old.
handoff_check_views = $(if $(HANDOFF_SLICE_VIEWS),\
  $(MAKE) --no-print-directory -q $(addprefix -o ,$(HANDOFF_OLD)) \
    $(addprefix $(HANDOFF_SLICE_VIEWS)/,$(filter %.lib,$(HANDOFF_VIEW_FILES))) || \
  { echo "handoff: the views in $(HANDOFF_SLICE_VIEWS) are older than the files they are written from; write them again with the flow first"; exit 1; },true)

handoff-slice:
	+@$(call handoff_check_patched,slice)
	+@$(call handoff_check,$(HANDOFF_SLICE_DB),$(HANDOFF_FLOW_slice_$(HANDOFF_VARIANT)))
	+@$(handoff_check_views)
	@echo "handoff: slice, $(HANDOFF_VARIANT) variant at $(HANDOFF_STAGE), into $(HANDOFF_SLICE_DIR)," \
	  "Liberty and LEF $(if $(HANDOFF_SLICE_VIEWS),from $(HANDOFF_SLICE_VIEWS),written by the hand-off)"
	$(MAKE) --no-print-directory handoff-slice-files
	@echo "handoff: slice views complete in $(HANDOFF_SLICE_DIR)"

handoff-slice-files: $(HANDOFF_SLICE_FILES)

$(HANDOFF_SLICE_DIR)/pwt_slice_%.sdc: $(HANDOFF_SIGNOFF_SLICE) $(wildcard $(HANDOFF_CONSTRAINTS)/slice/*.sdc)
	$(call handoff_join_mode,$(HANDOFF_SIGNOFF_SLICE),$*)

$(HANDOFF_SLICE_DIR)/pwt_slice.v: $(call handoff_input,$(HANDOFF_SLICE_DB)) $(HANDOFF_WORK)/scripts/netlist.tcl
	mkdir -p $(@D)
	$(handoff_clear)
	$(HANDOFF_SLICE_RUN) RUN_SCRIPT=$(CURDIR)/$(HANDOFF_WORK)/scripts/netlist.tcl RUN_LOG_NAME_STEM=netlist \
	  CORNERS=slow HANDOFF_DB=$(CURDIR)/$(HANDOFF_SLICE_DB) HANDOFF_OUT=$(CURDIR)/$@
	$(handoff_written)

$(HANDOFF_SLICE_DIR)/pwt_slice_%.spef: $(call handoff_input,$(HANDOFF_SLICE_DB)) $(HANDOFF_WORK)/scripts/spef.tcl
	mkdir -p $(@D)
	$(handoff_clear)
	$(HANDOFF_SLICE_RUN) RUN_SCRIPT=$(CURDIR)/$(HANDOFF_WORK)/scripts/spef.tcl RUN_LOG_NAME_STEM=spef_$* \
	  CORNERS=$* HANDOFF_DB=$(CURDIR)/$(HANDOFF_SLICE_DB) HANDOFF_OUT=$(CURDIR)/$@
	$(handoff_written)

$(HANDOFF_SLICE_DIR)/pwt_slice.gds: $(call handoff_input,$(HANDOFF_SLICE_RESULTS)/$(HANDOFF_STAGE).gds)
	mkdir -p $(@D)
	cp $< $@

ifneq ($(HANDOFF_SLICE_VIEWS),)
$(HANDOFF_SLICE_DIR)/pwt_slice_%.lib: $(abspath $(HANDOFF_SLICE_VIEWS))/pwt_slice_%.lib
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SLICE_DIR)/pwt_slice.lef: $(abspath $(HANDOFF_SLICE_VIEWS))/pwt_slice.lef
	mkdir -p $(@D)
	cp $< $@
else
# Write one Liberty view a session, each with only its own corner loaded
# The slice's view constraints are the frozen ones in every variant, as for
# the flow's views, since the ordering ECO's patch leaves them unchanged.
$(HANDOFF_WORK)/constraints/pwt_slice_views.sdc: constraints/slice/views.sdc
	$(call handoff_join_views,pwt_slice)

$(HANDOFF_SLICE_DIR)/pwt_slice_%.lib: $(call handoff_input,$(HANDOFF_SLICE_DB)) $(HANDOFF_WORK)/constraints/pwt_slice_views.sdc
	$(handoff_clear)
	$(HANDOFF_SLICE_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$* \
	  VIEW_SDC=$(CURDIR)/$(HANDOFF_WORK)/constraints/pwt_slice_views.sdc VIEW_STAGE=$(HANDOFF_STAGE) \
	  VIEW_DIR=$(CURDIR)/$(@D) CORNERS=$*
	$(handoff_written)

# Check that the SS session wrote the LEF too
$(HANDOFF_SLICE_DIR)/pwt_slice.lef: $(HANDOFF_SLICE_DIR)/pwt_slice_slow.lib
	$(handoff_fresh_lef)
endif

# Top
# The top's timing views are written with the slice's hand-off views of the
# variant that the top's flow reads: SLICE_VARIANT (the ECO'd slice unless
# set to base) for the base and eco variants, and the ordering ECO's slice
# for the order variant, unless HANDOFF_TOP_SLICE_VIEWS names others.
HANDOFF_TOP_RESULTS = $(HANDOFF_RESULTS_top)/$(HANDOFF_VARIANT)
HANDOFF_TOP_DB = $(HANDOFF_TOP_RESULTS)/$(HANDOFF_STAGE).odb
HANDOFF_TOP_DIR = $(HANDOFF_WORK)/top/$(HANDOFF_VARIANT)$(HANDOFF_SUFFIX)
HANDOFF_TOP_SLICE_VARIANT = $(if $(HANDOFF_ORDER),order,$(SLICE_VARIANT))
HANDOFF_TOP_SLICE_VIEWS ?= $(HANDOFF_WORK)/slice/$(HANDOFF_TOP_SLICE_VARIANT)$(HANDOFF_SUFFIX)
HANDOFF_TOP_SLICE_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_SLICE_VIEWS)/pwt_slice_$(corner).lib)
HANDOFF_TOP_FILES = $(addprefix $(HANDOFF_TOP_DIR)/pwt_top,_func.sdc _shift.sdc .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) .gds)
HANDOFF_TOP_VIEW_SDC = $(HANDOFF_WORK)/constraints/pwt_top$(if $(HANDOFF_ORDER),_order)_views.sdc
HANDOFF_REGFILE_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# The top's settings name no typical libraries, so the session is given them
HANDOFF_TOP_RUN = $(TOP_ORFS_BASE) FLOW_VARIANT=$(HANDOFF_VARIANT) $(HANDOFF_VT) SLICE_VIEWS=$(abspath $(HANDOFF_TOP_SLICE_VIEWS)) \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(HANDOFF_TOP_SLICE_VIEWS))/pwt_slice_typical.lib $(HANDOFF_REGFILE_LIB)' \
  LOG_DIR=$(CURDIR)/$(HANDOFF_WORK)/logs/top/$(HANDOFF_VARIANT)$(HANDOFF_SUFFIX) run

# Check the slice's views with the rules of the slice's own variant, so that
# views older than the slice's database fail here
handoff-top:
	+@$(call handoff_check_patched,top)
	+@$(call handoff_check,$(HANDOFF_TOP_DB),$(HANDOFF_FLOW_top_$(HANDOFF_VARIANT)))
	+@$(MAKE) --no-print-directory -q $(HANDOFF_TOP_SLICE_LIBS) HANDOFF_VARIANT=$(HANDOFF_TOP_SLICE_VARIANT) || \
	  { echo "handoff: the slice views in $(HANDOFF_TOP_SLICE_VIEWS) are missing or out of date;" \
	    "run make handoff-slice HANDOFF_VARIANT=$(HANDOFF_TOP_SLICE_VARIANT) first"; exit 1; }
	@echo "handoff: top, $(HANDOFF_VARIANT) variant at $(HANDOFF_STAGE), into $(HANDOFF_TOP_DIR)," \
	  "timed with the slice views in $(HANDOFF_TOP_SLICE_VIEWS)"
	$(MAKE) --no-print-directory handoff-top-files
	@echo "handoff: top views complete in $(HANDOFF_TOP_DIR)"

handoff-top-files: $(HANDOFF_TOP_FILES)

HANDOFF_TOP_INPUTS = $(call handoff_input,$(HANDOFF_TOP_DB)) \
  $(foreach lib,$(HANDOFF_TOP_SLICE_LIBS),$(call handoff_input,$(lib)))

$(HANDOFF_TOP_DIR)/pwt_top_%.sdc: $(HANDOFF_SIGNOFF_TOP) $(wildcard $(HANDOFF_CONSTRAINTS)/top/*.sdc)
	$(call handoff_join_mode,$(HANDOFF_SIGNOFF_TOP),$*)

$(HANDOFF_TOP_DIR)/pwt_top.v: $(HANDOFF_TOP_INPUTS) $(HANDOFF_WORK)/scripts/netlist.tcl
	mkdir -p $(@D)
	$(handoff_clear)
	$(HANDOFF_TOP_RUN) RUN_SCRIPT=$(CURDIR)/$(HANDOFF_WORK)/scripts/netlist.tcl RUN_LOG_NAME_STEM=netlist \
	  CORNERS=slow HANDOFF_DB=$(CURDIR)/$(HANDOFF_TOP_DB) HANDOFF_OUT=$(CURDIR)/$@
	$(handoff_written)

$(HANDOFF_TOP_DIR)/pwt_top_%.spef: $(HANDOFF_TOP_INPUTS) $(HANDOFF_WORK)/scripts/spef.tcl
	mkdir -p $(@D)
	$(handoff_clear)
	$(HANDOFF_TOP_RUN) RUN_SCRIPT=$(CURDIR)/$(HANDOFF_WORK)/scripts/spef.tcl RUN_LOG_NAME_STEM=spef_$* \
	  CORNERS=$* HANDOFF_DB=$(CURDIR)/$(HANDOFF_TOP_DB) HANDOFF_OUT=$(CURDIR)/$@
	$(handoff_written)

$(HANDOFF_TOP_DIR)/pwt_top.gds: $(call handoff_input,$(HANDOFF_TOP_RESULTS)/$(HANDOFF_STAGE).gds)
	mkdir -p $(@D)
	cp $< $@

# Join the top's flow constraints for its timing views, the patched ones
# for the order variant
# The flow's own file (flow/top/slice_margin.sdc, the 60 ps setup reserve at
# the slice clock pins for the slice views' scalar input constraints) has no
# patched copy, so the order variant takes it as it is, as make top-order
# does; handoff-8 stopped on the missing patched copy.
$(HANDOFF_WORK)/constraints/pwt_top_views.sdc: $(TOP_SDC)
	$(call handoff_join_views,pwt_top)

$(HANDOFF_WORK)/constraints/pwt_top_order_views.sdc: $(addprefix $(ECO_SRC)/,$(filter constraints/%,$(TOP_SDC))) \
    $(filter-out constraints/%,$(TOP_SDC))
	$(call handoff_join_views,pwt_top order variant)

# Write one Liberty view a session, each with only its own corner loaded
$(HANDOFF_TOP_DIR)/pwt_top_%.lib: $(HANDOFF_TOP_INPUTS) $(HANDOFF_TOP_VIEW_SDC)
	$(handoff_clear)
	$(HANDOFF_TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$* \
	  VIEW_SDC=$(CURDIR)/$(HANDOFF_TOP_VIEW_SDC) VIEW_STAGE=$(HANDOFF_STAGE) \
	  VIEW_DIR=$(CURDIR)/$(@D) CORNERS=$*
	$(handoff_written)

$(HANDOFF_TOP_DIR)/pwt_top.lef: $(HANDOFF_TOP_DIR)/pwt_top_slow.lib
	$(handoff_fresh_lef)
