# Hand-off views

.PHONY: handoff handoff-slice handoff-top handoff-slice-files handoff-top-files

HANDOFF_WORK := build/handoff
HANDOFF_VARIANT ?= base
HANDOFF_STAGE ?= 6_final
HANDOFF_CORES ?= 2
HANDOFF_CORNERS := slow typical fast

# Keep the views of an earlier stage apart from the final ones
HANDOFF_SUFFIX = $(if $(filter-out 6_final,$(HANDOFF_STAGE)),_$(HANDOFF_STAGE))

# Run every tool session of the hand-off on a few threads, one at a time,
# so that it can share the machine with the flow
$(HANDOFF_WORK)/%: SLICE_CORES = $(HANDOFF_CORES)
$(HANDOFF_WORK)/%: TOP_CORES = $(HANDOFF_CORES)
.NOTPARALLEL: handoff-slice-files handoff-top-files

# Name a missing flow result through a target that fails with its name
# The hand-off reads what the flow wrote and never builds it.
handoff_input = $(if $(wildcard $(1)),$(1),handoff-missing/$(1))

handoff-missing/%:
	@echo "handoff: $* does not exist; build it first, because make handoff does not run the flow"
	@exit 1

# Check a level's database before any tool runs
# make -q fails when the flow's own rules would rebuild the database (the
# ECO'd slice's rules rerun the ECO when the base or eco.tcl is newer), so
# the hand-off stops there instead of starting the flow.
handoff_check = test -f $(1) || { echo "handoff: no database $(1); build it with the flow first"; exit 1; }; \
  $(MAKE) --no-print-directory -q $(1) || \
  { echo "handoff: $(1) is older than the files it is built from; rebuild it with the flow first"; exit 1; }

# Hand off the slice, then the top, each in the base variant and then in
# the ECO'd one where its database exists. The slice goes first because the
# top's timing views are written with the slice's.
handoff:
	$(MAKE) --no-print-directory handoff-slice HANDOFF_VARIANT=base
	@if [ -f $(SLICE_WORK)/results/asap7/pwt_slice/eco/$(HANDOFF_STAGE).odb ]; then \
	  $(MAKE) --no-print-directory handoff-slice HANDOFF_VARIANT=eco; \
	else \
	  echo "handoff: no ECO'd slice database at $(HANDOFF_STAGE), so $(HANDOFF_WORK)/slice/eco$(HANDOFF_SUFFIX) is not written"; \
	fi
	$(MAKE) --no-print-directory handoff-top HANDOFF_VARIANT=base
	@if [ -f $(TOP_WORK)/results/asap7/pwt_top/eco/$(HANDOFF_STAGE).odb ]; then \
	  $(MAKE) --no-print-directory handoff-top HANDOFF_VARIANT=eco; \
	else \
	  echo "handoff: no ECO'd top database at $(HANDOFF_STAGE), so $(HANDOFF_WORK)/top/eco$(HANDOFF_SUFFIX) is not written"; \
	fi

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

# The kit's extraction rules hold one process corner, so one extraction
# serves the SS, TT and FF timing views alike.
define HANDOFF_SPEF_TCL
# Hand-off parasitics

# Load the block
source $$::env(SCRIPTS_DIR)/util.tcl
source $$::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $$::env(HANDOFF_DB)

# Extract with the kit's rules, as the final report does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $$::env(RCX_RULES)
write_spef $$::env(HANDOFF_OUT)
if {![file exists $$::env(HANDOFF_OUT)]} {
  error "handoff: extraction found no wires, so $$::env(HANDOFF_OUT) was not written"
}
puts "handoff: wrote $$::env(HANDOFF_OUT)"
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

# Slice
HANDOFF_SLICE_RESULTS = $(SLICE_WORK)/results/asap7/pwt_slice/$(HANDOFF_VARIANT)
HANDOFF_SLICE_DB = $(HANDOFF_SLICE_RESULTS)/$(HANDOFF_STAGE).odb
HANDOFF_SLICE_DIR = $(HANDOFF_WORK)/slice/$(HANDOFF_VARIANT)$(HANDOFF_SUFFIX)
HANDOFF_SLICE_FILES = $(addprefix $(HANDOFF_SLICE_DIR)/pwt_slice,_func.sdc _shift.sdc .v .spef .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) .gds)
HANDOFF_SLICE_RUN = $(SLICE_ORFS) FLOW_VARIANT=$(HANDOFF_VARIANT) \
  LOG_DIR=$(CURDIR)/$(HANDOFF_WORK)/logs/slice/$(HANDOFF_VARIANT)$(HANDOFF_SUFFIX) run

handoff-slice:
	+@$(call handoff_check,$(HANDOFF_SLICE_DB))
	@echo "handoff: slice, $(HANDOFF_VARIANT) variant at $(HANDOFF_STAGE), into $(HANDOFF_SLICE_DIR)"
	$(MAKE) --no-print-directory handoff-slice-files
	@echo "handoff: slice views written to $(HANDOFF_SLICE_DIR)"

handoff-slice-files: $(HANDOFF_SLICE_FILES)

$(HANDOFF_SLICE_DIR)/pwt_slice_%.sdc: signoff/pwt_slice.toml $(wildcard constraints/slice/*.sdc)
	$(call handoff_join_mode,signoff/pwt_slice.toml,$*)

$(HANDOFF_SLICE_DIR)/pwt_slice.v: $(call handoff_input,$(HANDOFF_SLICE_DB)) $(HANDOFF_WORK)/scripts/netlist.tcl
	mkdir -p $(@D)
	$(handoff_clear)
	$(HANDOFF_SLICE_RUN) RUN_SCRIPT=$(CURDIR)/$(HANDOFF_WORK)/scripts/netlist.tcl RUN_LOG_NAME_STEM=netlist \
	  CORNERS=slow HANDOFF_DB=$(CURDIR)/$(HANDOFF_SLICE_DB) HANDOFF_OUT=$(CURDIR)/$@
	$(handoff_written)

$(HANDOFF_SLICE_DIR)/pwt_slice.spef: $(call handoff_input,$(HANDOFF_SLICE_DB)) $(HANDOFF_WORK)/scripts/spef.tcl
	mkdir -p $(@D)
	$(handoff_clear)
	$(HANDOFF_SLICE_RUN) RUN_SCRIPT=$(CURDIR)/$(HANDOFF_WORK)/scripts/spef.tcl RUN_LOG_NAME_STEM=spef \
	  CORNERS=slow HANDOFF_DB=$(CURDIR)/$(HANDOFF_SLICE_DB) HANDOFF_OUT=$(CURDIR)/$@
	$(handoff_written)

$(HANDOFF_SLICE_DIR)/pwt_slice.gds: $(call handoff_input,$(HANDOFF_SLICE_RESULTS)/$(HANDOFF_STAGE).gds)
	mkdir -p $(@D)
	cp $< $@

# Copy the Liberty and LEF views that slice.mk already writes for the routed
# slice, its ECO and its clock tree stage, and write them for other stages
# The copies are taken only once the database exists, so that a missing
# ECO database fails here rather than start the ECO's own rules.
HANDOFF_SLICE_VIEWS_6_final_base := $(SLICE_WORK)/views
HANDOFF_SLICE_VIEWS_6_final_eco := $(SLICE_WORK)/views_eco
HANDOFF_SLICE_VIEWS_4_cts_base := $(SLICE_WORK)/views_cts
HANDOFF_SLICE_VIEWS = $(if $(wildcard $(HANDOFF_SLICE_DB)),$(HANDOFF_SLICE_VIEWS_$(HANDOFF_STAGE)_$(HANDOFF_VARIANT)))

ifneq ($(HANDOFF_SLICE_VIEWS),)
$(HANDOFF_SLICE_DIR)/pwt_slice_%.lib: $(HANDOFF_SLICE_VIEWS)/pwt_slice_%.lib
	mkdir -p $(@D)
	cp $< $@

# Every corner's session writes the LEF, so it is taken with the SS view
$(HANDOFF_SLICE_DIR)/pwt_slice.lef: $(HANDOFF_SLICE_VIEWS)/pwt_slice_slow.lib
	mkdir -p $(@D)
	cp $(HANDOFF_SLICE_VIEWS)/pwt_slice.lef $@
else
$(HANDOFF_SLICE_DIR)/pwt_slice_%.lib: $(call handoff_input,$(HANDOFF_SLICE_DB)) $(SLICE_WORK)/constraints/pwt_slice_views.sdc
	$(handoff_clear)
	$(SLICE_VIEWS) FLOW_VARIANT=$(HANDOFF_VARIANT) LOG_DIR=$(CURDIR)/$(HANDOFF_WORK)/logs/slice/$(HANDOFF_VARIANT)$(HANDOFF_SUFFIX) \
	  RUN_LOG_NAME_STEM=views_$* VIEW_STAGE=$(HANDOFF_STAGE) VIEW_DIR=$(CURDIR)/$(@D) CORNERS=$*
	$(handoff_written)

# Check that the SS session wrote the LEF too
$(HANDOFF_SLICE_DIR)/pwt_slice.lef: $(HANDOFF_SLICE_DIR)/pwt_slice_slow.lib
	$(handoff_fresh_lef)
endif

# Top
# The top's timing views are written with the slice's hand-off views of the
# variant that the top's flow reads (SLICE_VARIANT, the ECO'd slice unless
# set to base), unless HANDOFF_TOP_SLICE_VIEWS names others.
HANDOFF_TOP_RESULTS = $(TOP_WORK)/results/asap7/pwt_top/$(HANDOFF_VARIANT)
HANDOFF_TOP_DB = $(HANDOFF_TOP_RESULTS)/$(HANDOFF_STAGE).odb
HANDOFF_TOP_DIR = $(HANDOFF_WORK)/top/$(HANDOFF_VARIANT)$(HANDOFF_SUFFIX)
HANDOFF_TOP_SLICE_VIEWS ?= $(HANDOFF_WORK)/slice/$(SLICE_VARIANT)$(HANDOFF_SUFFIX)
HANDOFF_TOP_SLICE_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_input,$(HANDOFF_TOP_SLICE_VIEWS)/pwt_slice_$(corner).lib))
HANDOFF_TOP_FILES = $(addprefix $(HANDOFF_TOP_DIR)/pwt_top,_func.sdc _shift.sdc .v .spef .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) .gds)
HANDOFF_REGFILE_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# The top's settings name no typical libraries, so the session is given them
HANDOFF_TOP_RUN = $(TOP_ORFS_BASE) FLOW_VARIANT=$(HANDOFF_VARIANT) SLICE_VIEWS=$(abspath $(HANDOFF_TOP_SLICE_VIEWS)) \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(HANDOFF_TOP_SLICE_VIEWS))/pwt_slice_typical.lib $(HANDOFF_REGFILE_LIB)' \
  LOG_DIR=$(CURDIR)/$(HANDOFF_WORK)/logs/top/$(HANDOFF_VARIANT)$(HANDOFF_SUFFIX) run

handoff-top:
	+@$(call handoff_check,$(HANDOFF_TOP_DB))
	+@$(MAKE) --no-print-directory -q $(HANDOFF_TOP_SLICE_LIBS) || \
	  { echo "handoff: the slice views in $(HANDOFF_TOP_SLICE_VIEWS) are missing or out of date; run make handoff-slice HANDOFF_VARIANT=$(SLICE_VARIANT) first"; exit 1; }
	@echo "handoff: top, $(HANDOFF_VARIANT) variant at $(HANDOFF_STAGE), into $(HANDOFF_TOP_DIR)"
	$(MAKE) --no-print-directory handoff-top-files
	@echo "handoff: top views written to $(HANDOFF_TOP_DIR)"

handoff-top-files: $(HANDOFF_TOP_FILES)

$(HANDOFF_TOP_DIR)/pwt_top_%.sdc: signoff/pwt_top.toml $(wildcard constraints/top/*.sdc)
	$(call handoff_join_mode,signoff/pwt_top.toml,$*)

$(HANDOFF_TOP_DIR)/pwt_top.v: $(call handoff_input,$(HANDOFF_TOP_DB)) $(HANDOFF_TOP_SLICE_LIBS) $(HANDOFF_WORK)/scripts/netlist.tcl
	mkdir -p $(@D)
	$(handoff_clear)
	$(HANDOFF_TOP_RUN) RUN_SCRIPT=$(CURDIR)/$(HANDOFF_WORK)/scripts/netlist.tcl RUN_LOG_NAME_STEM=netlist \
	  CORNERS=slow HANDOFF_DB=$(CURDIR)/$(HANDOFF_TOP_DB) HANDOFF_OUT=$(CURDIR)/$@
	$(handoff_written)

$(HANDOFF_TOP_DIR)/pwt_top.spef: $(call handoff_input,$(HANDOFF_TOP_DB)) $(HANDOFF_TOP_SLICE_LIBS) $(HANDOFF_WORK)/scripts/spef.tcl
	mkdir -p $(@D)
	$(handoff_clear)
	$(HANDOFF_TOP_RUN) RUN_SCRIPT=$(CURDIR)/$(HANDOFF_WORK)/scripts/spef.tcl RUN_LOG_NAME_STEM=spef \
	  CORNERS=slow HANDOFF_DB=$(CURDIR)/$(HANDOFF_TOP_DB) HANDOFF_OUT=$(CURDIR)/$@
	$(handoff_written)

$(HANDOFF_TOP_DIR)/pwt_top.gds: $(call handoff_input,$(HANDOFF_TOP_RESULTS)/$(HANDOFF_STAGE).gds)
	mkdir -p $(@D)
	cp $< $@

# Join the top's flow constraints without set_driving_cell for its timing views
# write_timing_model counts a port's driving cell into every arc from it, as
# the slice's view constraints say.
$(HANDOFF_WORK)/constraints/pwt_top_views.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	{ echo "# pwt_top timing view constraints, joined by make handoff without set_driving_cell"; \
	  grep -hv '^[[:space:]]*set_driving_cell' $^; } > $@

# Write one Liberty view a session, each with only its own corner loaded
$(HANDOFF_TOP_DIR)/pwt_top_%.lib: $(call handoff_input,$(HANDOFF_TOP_DB)) $(HANDOFF_TOP_SLICE_LIBS) \
  $(HANDOFF_WORK)/constraints/pwt_top_views.sdc
	$(handoff_clear)
	$(HANDOFF_TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$* \
	  VIEW_SDC=$(CURDIR)/$(HANDOFF_WORK)/constraints/pwt_top_views.sdc VIEW_STAGE=$(HANDOFF_STAGE) \
	  VIEW_DIR=$(CURDIR)/$(@D) CORNERS=$*
	$(handoff_written)

$(HANDOFF_TOP_DIR)/pwt_top.lef: $(HANDOFF_TOP_DIR)/pwt_top_slow.lib
	$(handoff_fresh_lef)
