# Larawag-PWT build

SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all ci model bench signoff-early clean

all: ci

include protocol/protocol.mk
include flow/slice/slice.mk
include flow/top/top.mk
include tb/bench.mk
include scripts/checks.mk

# CI entry
ci:
	scripts/ci.sh

clean:
	rm -rf build/*
