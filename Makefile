# ============================================================================
# Makefile  Queanbeyan-SF build, checks and sign-off
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
BUILD        ?= build
THREADS      ?= 8

.PHONY: all ci test model signoff handoff clean
all: ci

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every group runs even when an earlier one fails, so one landing shows all.
ci:
	$(MAKE) --no-print-directory -k -j 3 ci-function ci-flow ci-early

test: ci

clean:
	rm -rf $(BUILD)/*
