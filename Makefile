# Pinyon-PSCH build

SHELL := /bin/bash
BUILD := build
NPROC ?= 8

.PHONY: all
all: place

-include tools/synth.mk
-include tools/laypnr.mk
-include flow/flow.mk
-include model/model.mk
-include tb/bench.mk

.PHONY: ci
ci:
	scripts/ci.sh
