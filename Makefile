SHELL := /bin/bash
.DEFAULT_GOAL := help

export TMPDIR := /tmp

help:
	@echo "targets: test model sim early place signoff views"

include $(sort $(wildcard mk/*.mk))
