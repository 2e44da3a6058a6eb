# Doris-IDO build: RTL checks, models, flow stages, hand-off views and sign-off

SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := build
NAME  := doris_ido

.PHONY: all model signoff clean
all: place

# the flow defines the stage folders that the later fragments use
include mk/flow.mk $(filter-out mk/flow.mk,$(sort $(wildcard mk/*.mk)))

clean:
	rm -rf $(BUILD)/*
