# ==================================================================
# Makefile
# Fulnek-ED build, simulation, flow and sign-off targets
# ==================================================================

SHELL      := /bin/bash
ROOT       := $(abspath .)
BUILD      ?= $(ROOT)/build
PYTHON     ?= python3
THREADS    ?= 4

.PHONY: all help
all: help

help:
	@grep -h '^## ' $(MAKEFILE_LIST) | sed 's/^## //'

include $(sort $(wildcard mk/*.mk))
