# Simulation checks

.PHONY: reset-xcheck reset-xcheck-selftest scan-shift-slice scan-shift-selftest

CHECKS_WORK := build/checks
CHECKS_SLICE_RESULTS := build/slice/results/asap7/pwt_slice/base
CHECKS_SLICE_REPORTS := build/slice/reports/asap7/pwt_slice/base

# Four-state reset check of the RTL top
# Give gate netlists, or the databases to write them from, in
# RESET_XCHECK_SWAP to run the same bench on them.
RESET_XCHECK_SWAP ?=
reset-xcheck:
	scripts/reset_xcheck --out $(CHECKS_WORK)/reset_xcheck$(if $(RESET_XCHECK_SWAP),_gates) \
	  $(addprefix --swap ,$(RESET_XCHECK_SWAP))

# Show that the check fails a top_snoop whose table has lost its reset
RESET_XCHECK_BAD := tests/cases/reset_xcheck_bad/top_snoop.sv
reset-xcheck-selftest:
	@mkdir -p $(CHECKS_WORK)
	@echo "reset-xcheck-selftest: running the check with $(RESET_XCHECK_BAD)"
	@if scripts/reset_xcheck --swap $(RESET_XCHECK_BAD) --out $(CHECKS_WORK)/reset_xcheck_selftest \
	  > $(CHECKS_WORK)/reset_xcheck_selftest.log 2>&1; then \
	  echo "reset-xcheck-selftest: FAIL, the check passed the broken module"; exit 1; fi
	@grep -q "ERROR cycle [0-9]*: snp_ready is unknown" $(CHECKS_WORK)/reset_xcheck_selftest.log || \
	  { echo "reset-xcheck-selftest: FAIL, the check failed without finding the unknown snp_ready"; \
	    tail -n 20 $(CHECKS_WORK)/reset_xcheck_selftest.log; exit 1; }
	@grep -m 1 "snp_ready is unknown" $(CHECKS_WORK)/reset_xcheck_selftest.log
	@echo "reset-xcheck-selftest: PASS, the unknown snp_ready is found"

# Scan shift of the newest scan-stitched slice database
# Chains are stitched after global placement, so every stage from 3_place on
# has them. Set SCAN_SHIFT_NETLIST to shift another netlist or database.
SCAN_SHIFT_STAGES := $(wildcard $(addprefix $(CHECKS_SLICE_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb))
SCAN_SHIFT_NETLIST ?= $(if $(SCAN_SHIFT_STAGES),$(firstword $(shell ls -t $(SCAN_SHIFT_STAGES))))
SCAN_SHIFT_LISTING ?= $(wildcard $(CHECKS_SLICE_REPORTS)/scan_chains.txt)
scan-shift-slice:
	@test -n "$(SCAN_SHIFT_NETLIST)" || \
	  { echo "scan-shift-slice: FAIL, no scan-stitched slice database in $(CHECKS_SLICE_RESULTS)"; exit 1; }
	scripts/scan_shift $(SCAN_SHIFT_NETLIST) $(if $(SCAN_SHIFT_LISTING),--listing $(SCAN_SHIFT_LISTING)) \
	  --out $(CHECKS_WORK)/scan_shift/slice_$(basename $(notdir $(SCAN_SHIFT_NETLIST)))

# Show that the check passes a sound chain and fails a broken link and a
# missing scan enable, which only the simulation can see
SCAN_SHIFT_BAD := tests/cases/scan_shift_bad/scan_chains.v
scan-shift-selftest:
	@mkdir -p $(CHECKS_WORK)
	@echo "scan-shift-selftest: shifting $(SCAN_SHIFT_BAD)"
	@if scripts/scan_shift $(SCAN_SHIFT_BAD) --out $(CHECKS_WORK)/scan_shift/selftest \
	  > $(CHECKS_WORK)/scan_shift_selftest.log 2>&1; then \
	  echo "scan-shift-selftest: FAIL, the check passed the faulty chains"; exit 1; fi
	@grep -E "^scan_shift: +[0-9]+ +[0-9]+ +[01] +(PASS|FAIL)" $(CHECKS_WORK)/scan_shift_selftest.log
	@grep -qE "^scan_shift: +0 +3 +0 +PASS" $(CHECKS_WORK)/scan_shift_selftest.log || \
	  { echo "scan-shift-selftest: FAIL, the sound chain 0 did not pass"; exit 1; }
	@grep -qE "^scan_shift: +1 +[0-9]+ +[01] +FAIL" $(CHECKS_WORK)/scan_shift_selftest.log || \
	  { echo "scan-shift-selftest: FAIL, the broken link in chain 1 was not found"; exit 1; }
	@grep -qE "^scan_shift: +2 +2 +0 +FAIL +[0-9]+ of [0-9]+ bits wrong" $(CHECKS_WORK)/scan_shift_selftest.log || \
	  { echo "scan-shift-selftest: FAIL, the simulation did not find the missing scan enable in chain 2"; exit 1; }
	@echo "scan-shift-selftest: PASS, chain 0 shifts and chains 1 and 2 fail"
