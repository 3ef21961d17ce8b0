# Larawag-PWT build

SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all ci model bench signoff-early signoff clean

all: ci

include protocol/protocol.mk
include flow/slice/slice.mk
include flow/top/top.mk
include tb/bench.mk
include scripts/checks.mk
include scripts/scan_top.mk
include scripts/flat.mk
include eco/eco.mk
include eco/order.mk
include scripts/handoff.mk

# CI entry
ci:
	scripts/ci.sh

# Every level from a clean checkout to GDS, then sign-off and the project's
# own scripts
signoff:
	scripts/signoff.sh

clean:
	rm -rf build/*

# Threshold-voltage share of the final netlists
VT_DATABASES ?= build/slice/results/asap7/pwt_slice/eco/6_final.odb \
  build/top/results/asap7/pwt_top/eco/6_final.odb

vt-share:
	python3 -c 'import sys; sys.path.insert(0, "scripts"); import check_support; \
	  [print(check_support.netlist_from_odb(odb, "build/vt")) for odb in sys.argv[1:]]' $(VT_DATABASES) > build/vt.list
	python3 scripts/vt_share.py $$(cat build/vt.list)

# The check must fail on a netlist with too many SLVT cells
vt-share-selftest:
	@if python3 scripts/vt_share.py tests/cases/vt_share_heavy.v; then \
	  echo "vt-share-selftest: FAIL, the heavy netlist passed"; exit 1; \
	else \
	  echo "vt-share-selftest: PASS, the heavy netlist failed as it should"; \
	fi
