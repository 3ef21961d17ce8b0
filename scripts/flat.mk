# Flat timing and clock insertion of both levels

.PHONY: flat-timing flat-timing-dev flat-timing-selftest clock-insertion clock-insertion-dev \
  clock-insertion-selftest flat-development-inputs

FLAT_WORK ?= build/flat
FLAT_TOP_RESULTS ?= build/top/results/asap7/pwt_top/eco
FLAT_SLICE_RESULTS ?= build/slice/results/asap7/pwt_slice/eco

# Final netlists and extracted parasitics of each level
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_RESULTS)/6_final.v
FLAT_SLICE_SPEF ?= $(FLAT_SLICE_RESULTS)/6_final.spef
FLAT_PARASITICS ?= extracted

# Constraints: the top's list for each mode, and the slice's margins, which
# carry the derate of the slice memories
FLAT_TOP_TOML ?= signoff/pwt_top.toml
FLAT_SLICE_SDC ?= constraints/slice/margins.sdc
FLAT_MODE_SDC = $$(python3 -c 'import sys, tomllib; modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
  print(" ".join(next(mode["sdc"] for mode in modes if mode["name"] == sys.argv[2])))' $(FLAT_TOP_TOML) $(1)) \
  $(FLAT_SLICE_SDC)

# Libraries: the platform's cell lists for each corner, and the single
# typical view of each memory
FLAT_LIBRARY_DIR := build/flat
FLAT_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_MEMORIES := $(addprefix $(FLAT_KIT_LIBS)/,fakeram_256x128.lib fakeram7_128x64.lib fakeram_32x46.lib \
  fakeregfile_128x64.lib)
FLAT_LIBRARIES = $$(cat $(FLAT_LIBRARY_DIR)/libraries_$(1).txt) $(FLAT_MEMORIES)
FLAT_LIST_slow := WC_NLDM_LIB_FILES
FLAT_LIST_fast := BC_NLDM_LIB_FILES

# List the kit's libraries of every flavour that the ECO stages may place
$(FLAT_LIBRARY_DIR)/libraries_%.txt:
	mkdir -p $(@D)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk \
	  WORK_HOME=$(CURDIR)/$(FLAT_LIBRARY_DIR)/platform ASAP7_USE_VT="$(ECO_VT)" print-$(FLAT_LIST_$*) | sed -n 's/^$(FLAT_LIST_$*): //p' > $@.tmp
	test -s $@.tmp
	mv $@.tmp $@

# One session for each mode, check and corner: setup at SS, hold at SS and at
# FF. The sessions run side by side, FLAT_THREADS threads each.
FLAT_SESSIONS ?= func_setup_slow func_hold_slow func_hold_fast shift_setup_slow shift_hold_slow shift_hold_fast
FLAT_THREADS ?= 2
FLAT_STA := sta -no_init -no_splash -exit
FLAT_ENV = FLAT_OUT=$(FLAT_WORK) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_PARASITICS=$(FLAT_PARASITICS) \
  FLAT_THREADS=$(FLAT_THREADS)

# Time every session, then judge them together
flat-timing: $(FLAT_LIBRARY_DIR)/libraries_slow.txt $(FLAT_LIBRARY_DIR)/libraries_fast.txt
	mkdir -p $(FLAT_WORK)
	rm -rf $(FLAT_WORK)/sessions $(FLAT_WORK)/flat_timing.txt
	@for session in $(FLAT_SESSIONS); do \
	  IFS=_ read -r mode check corner <<< "$$session"; \
	  echo "flat-timing: $$mode $$check at $$corner, log in $(FLAT_WORK)/$$session.log"; \
	  FLAT_MODE=$$mode FLAT_CHECK=$$check FLAT_CORNER=$$corner \
	  FLAT_LIBRARIES="$(call FLAT_LIBRARIES,$$corner)" FLAT_SDC="$(call FLAT_MODE_SDC,$$mode)" \
	  $(FLAT_ENV) $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_WORK)/$$session.log 2>&1 & \
	done; \
	wait; \
	for session in $(FLAT_SESSIONS); do grep -hE '^(flat_timing:|Error)' $(FLAT_WORK)/$$session.log; done
	FLAT_STEP=summary FLAT_SESSIONS="$(FLAT_SESSIONS)" $(FLAT_ENV) $(FLAT_STA) scripts/flat_timing.tcl

# Measure the tree at SS in the functional mode
clock-insertion: $(FLAT_LIBRARY_DIR)/libraries_slow.txt
	mkdir -p $(FLAT_WORK)
	FLAT_LIBRARIES="$(call FLAT_LIBRARIES,slow)" FLAT_SDC="$(call FLAT_MODE_SDC,func)" \
	  $(FLAT_ENV) $(FLAT_STA) scripts/clock_insertion.tcl 2>&1 | tee $(FLAT_WORK)/clock_insertion.log; \
	  exit $${PIPESTATUS[0]}

# Development inputs from the newest placed or routed stage of each level
# Their parasitics are estimated from placement, so every figure from them
# is marked as an estimate.
FLAT_DEVELOPMENT := build/flat/development
FLAT_STAGES := 3_place.odb 4_cts.odb 5_1_grt.odb 5_2_route.odb 5_route.odb
FLAT_TOP_ODB ?= $(lastword $(wildcard $(addprefix $(FLAT_TOP_RESULTS)/,$(FLAT_STAGES))))
FLAT_SLICE_ODB ?= $(lastword $(wildcard $(addprefix $(FLAT_SLICE_RESULTS)/,$(FLAT_STAGES))))
FLAT_ESTIMATE = FLAT_LIBRARIES="$(call FLAT_LIBRARIES,slow)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  openroad -no_init -no_splash -exit -threads $(FLAT_THREADS) scripts/flat_estimate.tcl

$(FLAT_DEVELOPMENT)/pwt_top.spef: $(FLAT_TOP_ODB) scripts/flat_estimate.tcl $(FLAT_LIBRARY_DIR)/libraries_slow.txt
	FLAT_ESTIMATE_ODB=$< FLAT_ESTIMATE_RC=flow/top/set_rc.tcl FLAT_ESTIMATE_OUT=$(basename $@) $(FLAT_ESTIMATE)

$(FLAT_DEVELOPMENT)/pwt_slice.spef: $(FLAT_SLICE_ODB) scripts/flat_estimate.tcl $(FLAT_LIBRARY_DIR)/libraries_slow.txt
	FLAT_ESTIMATE_ODB=$< FLAT_ESTIMATE_RC=flow/slice/set_rc.tcl FLAT_ESTIMATE_OUT=$(basename $@) $(FLAT_ESTIMATE)

flat-development-inputs: $(FLAT_DEVELOPMENT)/pwt_top.spef $(FLAT_DEVELOPMENT)/pwt_slice.spef

FLAT_DEVELOPMENT_RUN = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
  FLAT_WORK=$(FLAT_DEVELOPMENT) FLAT_PARASITICS=estimated \
  FLAT_TOP_NETLIST=$(FLAT_DEVELOPMENT)/pwt_top.v FLAT_TOP_SPEF=$(FLAT_DEVELOPMENT)/pwt_top.spef \
  FLAT_SLICE_NETLIST=$(FLAT_DEVELOPMENT)/pwt_slice.v FLAT_SLICE_SPEF=$(FLAT_DEVELOPMENT)/pwt_slice.spef

flat-timing-dev: flat-development-inputs
	$(FLAT_DEVELOPMENT_RUN) flat-timing

clock-insertion-dev: flat-development-inputs
	$(FLAT_DEVELOPMENT_RUN) clock-insertion

# Self-tests on a top of two small slices
# Its boundary net misses setup and its slice clock arrives late. The timing
# self-test also drops the slice SPEF and reads the slice SPEF for the top.
FLAT_BAD := tests/cases/flat_bad
FLAT_SELFTEST = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
  FLAT_WORK=build/flat/selftest FLAT_TOP_TOML=$(FLAT_BAD)/pwt_top.toml FLAT_SLICE_SDC= \
  FLAT_TOP_NETLIST=$(FLAT_BAD)/pwt_top.v FLAT_TOP_SPEF=$(FLAT_BAD)/pwt_top.spef \
  FLAT_SLICE_NETLIST=$(FLAT_BAD)/pwt_slice.v FLAT_SLICE_SPEF=$(FLAT_BAD)/pwt_slice.spef

flat-timing-selftest:
	@mkdir -p build/flat
	@echo "flat-timing-selftest: timing $(FLAT_BAD), whose boundary net misses setup"
	@if $(FLAT_SELFTEST) flat-timing > build/flat/selftest.log 2>&1; then \
	  echo "flat-timing-selftest: FAIL, the slow boundary net passed"; exit 1; fi
	@grep -E "^func +setup .*violating boundary endpoints 2 of 3 .*FAIL$$" build/flat/selftest/flat_timing.txt || \
	  { echo "flat-timing-selftest: FAIL, the two slow boundary paths were not found"; exit 1; }
	@grep -qx "FLAT TIMING FAIL" build/flat/selftest/flat_timing.txt || \
	  { echo "flat-timing-selftest: FAIL, no FLAT TIMING FAIL line"; exit 1; }
	@echo "flat-timing-selftest: timing $(FLAT_BAD) without the slice SPEF"
	@if $(FLAT_SELFTEST) FLAT_SESSIONS=func_setup_slow FLAT_SLICE_SPEF=$(FLAT_BAD)/absent.spef flat-timing \
	  > build/flat/selftest_spef.log 2>&1; then \
	  echo "flat-timing-selftest: FAIL, the run without the slice SPEF passed"; exit 1; fi
	@grep "missing SPEF $(FLAT_BAD)/absent.spef" build/flat/selftest/flat_timing.txt || \
	  { echo "flat-timing-selftest: FAIL, the missing SPEF was not reported"; exit 1; }
	@echo "flat-timing-selftest: timing $(FLAT_BAD) with the slice SPEF in place of the top's"
	@if $(FLAT_SELFTEST) FLAT_SESSIONS=func_setup_slow FLAT_TOP_SPEF=$(FLAT_BAD)/pwt_slice.spef flat-timing \
	  > build/flat/selftest_annotation.log 2>&1; then \
	  echo "flat-timing-selftest: FAIL, the run without the top's parasitics passed"; exit 1; fi
	@grep "of the drivers have loads and no parasitics" build/flat/selftest/flat_timing.txt || \
	  { echo "flat-timing-selftest: FAIL, the unannotated nets were not reported"; exit 1; }
	@echo "flat-timing-selftest: PASS, the slow boundary net, the missing SPEF and the unannotated nets all fail"

clock-insertion-selftest:
	@mkdir -p build/flat
	@echo "clock-insertion-selftest: measuring $(FLAT_BAD), whose slice clock arrives late"
	@if $(FLAT_SELFTEST) clock-insertion > build/flat/selftest_clock.log 2>&1; then \
	  echo "clock-insertion-selftest: FAIL, the late slice clock passed"; exit 1; fi
	@grep -E "^Skew across the hierarchy .* FAIL" build/flat/selftest/clock_insertion.txt || \
	  { echo "clock-insertion-selftest: FAIL, the hierarchy skew was not found"; exit 1; }
	@grep -E "^Skew of register pairs across the boundary .* FAIL" build/flat/selftest/clock_insertion.txt || \
	  { echo "clock-insertion-selftest: FAIL, the boundary pair skew was not found"; exit 1; }
	@grep -qE "^Insertion delay, latest sink .* PASS" build/flat/selftest/clock_insertion.txt || \
	  { echo "clock-insertion-selftest: FAIL, the insertion delay within its limit did not pass"; exit 1; }
	@echo "clock-insertion-selftest: PASS, both skews over their limits fail"
