SHELL := /bin/bash
.DEFAULT_GOAL := place-spb_part

export FLOW_HOME ?= /opt/orfs/flow
export THREADS ?= 4
export TMPDIR := /tmp

.PHONY: FORCE
FORCE:

include mk/*.mk
