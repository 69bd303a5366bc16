# Teal-ARX build: every result is rebuilt from committed files
SHELL := /bin/bash
BUILD ?= build

.PHONY: all
all: place

include mk/*.mk
