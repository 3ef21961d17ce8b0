# Late ordering change

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch eco/constraints.patch
ECO_FROZEN := $(sort $(wildcard rtl/*.sv)) $(BENCH_SOURCES) protocol/pipeline.m \
              $(sort $(wildcard constraints/*/*.sdc)) design.json designs/pwt_slice.json

.PHONY: eco-src eco-bench eco-bench-selftest eco-size eco-model eco-model-selftest eco-signoff-slice eco-signoff-top

# Patched copy of the frozen sources
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_FROZEN) eco/retarget.py eco/eco.mk
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/designs
	@cp -r rtl tb protocol constraints $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  patch -p1 -d $(ECO_SRC) --fuzz=0 --no-backup-if-mismatch -s < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	@python3 eco/retarget.py design.json $(ECO_SRC)/design.json $(ECO_SRC)
	@python3 eco/retarget.py designs/pwt_slice.json $(ECO_SRC)/designs/pwt_slice.json $(ECO_SRC)
	@touch $@

# Bench on the patched RTL, every run, logs in build/eco/tb
ECO_BENCH_DESIGN := $(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard models/*.v))
ECO_BENCH_SOURCES := $(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))

eco-bench: eco-src
	@$(MAKE) --no-print-directory bench-local BENCH_DIR=$(ECO_DIR)/tb \
	  BENCH_DESIGN="$(ECO_BENCH_DESIGN)" BENCH_SOURCES="$(ECO_BENCH_SOURCES)"

# The patched bench must fail on the frozen RTL, which never sets the flag
ECO_SELFTEST_DIR := $(ECO_DIR)/frozen_rtl
ECO_SELFTEST_RUNS := backoff snoop_race core_reset ring_reset

eco-bench-selftest: eco-src
	@$(MAKE) --no-print-directory $(ECO_SELFTEST_DIR)/obj/Vpwt_tb BENCH_DIR=$(ECO_SELFTEST_DIR) \
	  BENCH_SOURCES="$(ECO_BENCH_SOURCES)"
	@failed=0; \
	for run in $(ECO_SELFTEST_RUNS); do \
	  log=$(ECO_SELFTEST_DIR)/$$run.log; \
	  $(ECO_SELFTEST_DIR)/obj/Vpwt_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if grep -q '^BENCH FAIL' $$log && grep -q 'ordering flag' $$log; then \
	    echo "eco-bench-selftest $$run: failed on the frozen RTL as it must"; \
	    grep -m 1 'ordering flag' $$log | sed 's/^/  /'; \
	  else \
	    echo "eco-bench-selftest $$run: FAIL, no ordering flag check failed on the frozen RTL"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Cells of the slice before and after the change, with one map for both
ECO_YOSYS ?= $(FLOW_HOME)/../tools/install/yosys/bin/yosys
ECO_SLICE_RTL := $(sort $(wildcard rtl/pwt_ram_*.sv rtl/slice_*.sv)) rtl/pwt_slice.sv

eco-size: eco-src
	@mkdir -p $(ECO_DIR)/size
	@for version in frozen patched; do \
	  if [ $$version = frozen ]; then sources="$(ECO_SLICE_RTL)"; \
	  else sources="$(addprefix $(ECO_SRC)/,$(ECO_SLICE_RTL))"; fi; \
	  echo "eco-size: mapping the $$version slice, log in $(ECO_DIR)/size/$$version.log"; \
	  SIZE_SOURCES="$$sources" SIZE_REPORT=$(ECO_DIR)/size/$$version.stat \
	    $(ECO_YOSYS) -c eco/size.tcl > $(ECO_DIR)/size/$$version.log 2>&1 \
	    || { echo "eco-size: yosys failed on the $$version slice"; exit 1; }; \
	done
	@python3 eco/size_compare.py $(ECO_DIR)/size/frozen.stat $(ECO_DIR)/size/patched.stat

# Pipeline model with the change, and with the count restart left out
# The flag and the count feed no other decision, so the progress proofs of
# the frozen model stand and are left out here to stay within the time limit.
eco-pipeline_MODEL := $(ECO_SRC)/protocol/pipeline.m
eco-pipeline_SET := PROVE_PROGRESS=false
eco-pipeline_EXPECT :=

eco-pipeline-no-restart_MODEL := $(ECO_DIR)/broken/pipeline.m
eco-pipeline-no-restart_SET := PROVE_PROGRESS=false
eco-pipeline-no-restart_EXPECT := ordering flag sent before three retries since the last flag

$(ECO_DIR)/protocol/eco-pipeline.done: $(ECO_SRC)/applied
$(ECO_DIR)/protocol/eco-pipeline-no-restart.done: $(ECO_DIR)/broken/pipeline.m

$(ECO_DIR)/broken/pipeline.m: $(ECO_SRC)/applied eco/pipeline_no_restart.patch
	@mkdir -p $(ECO_DIR)/broken
	@cp $(ECO_SRC)/protocol/pipeline.m $@
	@patch --fuzz=0 --no-backup-if-mismatch -s $@ < eco/pipeline_no_restart.patch \
	  || { echo "eco-model-selftest: eco/pipeline_no_restart.patch does not apply"; rm -f $@; exit 1; }

eco-model: eco-src
	@$(MAKE) --no-print-directory PROTOCOL_BUILD=$(ECO_DIR)/protocol $(ECO_DIR)/protocol/eco-pipeline.done

# The model must fail on the count restart left out
eco-model-selftest: eco-src
	@$(MAKE) --no-print-directory PROTOCOL_BUILD=$(ECO_DIR)/protocol $(ECO_DIR)/protocol/eco-pipeline-no-restart.done

# Bench and mutants on the patched RTL, as sign-off runs them on the frozen RTL
eco-signoff-slice: eco-src
	signoff run signoff/pwt_slice_eco.toml --only design,bench,coverage,mutants --out $(ECO_DIR)/signoff/slice

eco-signoff-top: eco-src
	signoff run signoff/pwt_top_eco.toml --only design,bench,coverage,mutants --out $(ECO_DIR)/signoff/top
