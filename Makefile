# Doris-IDO build: RTL checks, models, flow stages, hand-off views and sign-off

SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := build
NAME  := doris_ido

.PHONY: all check model flow signoff clean
all: flow

include mk/*.mk

clean:
	rm -rf $(BUILD)/*
