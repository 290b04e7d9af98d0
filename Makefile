# quail_acq build: every result under build/ is remade from committed files

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all synth floorplan place bench eqcheck early check-floorplan ci signoff clean
all: place

# a stage is redone when the content of its inputs changes, not their dates:
# each stage depends on a stamp that is rewritten only when the inputs' hash moves
define content_stamp
	@mkdir -p $(dir $@)
	@cat $(sort $(filter-out FORCE,$^)) | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FORCE:

RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

include $(sort $(wildcard tools/*.mk))

clean:
	rm -rf $(BUILD)/*
