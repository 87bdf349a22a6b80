SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place

DESIGN ?= design.json
FLOW_DIR ?= build/flow
THREADS ?= 8
CPUS ?= 0-$(shell expr $(THREADS) - 1)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CI_CHECKS ?= lock,design,bench,mutants

design_field = $(shell python3 -c 'import json; design = json.load(open("$(DESIGN)")); print($(1))')
TOP := $(call design_field,design["top"])
RTL_FILES := $(call design_field," ".join(design["files"]))
export TOP RTL_FILES FLOW_DIR THREADS

OPENROAD := taskset -c $(CPUS) openroad -no_init -exit
OPENROAD_PICTURE := QT_QPA_PLATFORM=offscreen taskset -c $(CPUS) openroad -no_init -gui
OPENROAD_PYTHON := taskset -c $(CPUS) openroad -no_init -exit -python
LOG = $(FLOW_DIR)/logs/$(basename $(notdir $@)).log
logged = $(1) > $(LOG) 2>&1 || { tail -n 30 $(LOG); exit 1; }

-include model/model.mk

.PHONY: synth floorplan pdn scan place picture check check-floorplan early ci ci-signoff ci-flow ci-layout clean-flow FORCE

synth: $(FLOW_DIR)/synth.v $(FLOW_DIR)/reports/synth_cells.txt
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/place.odb
picture: $(FLOW_DIR)/reports/place.png

# a stage reruns only when the content of its inputs changes: its hash file is rewritten only then
define hash_inputs
@mkdir -p $(@D) $(FLOW_DIR)/logs $(FLOW_DIR)/reports
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# slow-corner logic libraries, unpacked for abc
SYNTH_LIBS := $(addprefix $(FLOW_DIR)/kit/,$(basename $(notdir \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib.gz))))

$(FLOW_DIR)/kit/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

KIT := flow/kit.tcl flow/kit_rules.tcl
SDC := $(wildcard constraints/*.sdc)

$(FLOW_DIR)/synth.hash: flow/synth.tcl flow/synth_settings.tcl $(RTL_FILES) $(SYNTH_LIBS) FORCE
	$(hash_inputs)
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.hash
	$(call logged,yosys -c flow/synth.tcl)
	python3 scripts/check_cells.py $@

$(FLOW_DIR)/reports/synth_cells.txt: $(FLOW_DIR)/synth.v scripts/cell_report.py scripts/netlist.py
	python3 scripts/cell_report.py $< > $@

$(FLOW_DIR)/floorplan.hash: $(KIT) flow/floorplan.tcl flow/floorplan_settings.tcl $(FLOW_DIR)/synth.v FORCE
	$(hash_inputs)
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.hash
	$(call logged,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_DIR)/pdn.hash: $(KIT) flow/pdn.tcl flow/pdn_settings.tcl $(FLOW_DIR)/floorplan.odb FORCE
	$(hash_inputs)
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.hash
	$(call logged,$(OPENROAD) flow/pdn.tcl)

$(FLOW_DIR)/scan.hash: $(KIT) flow/scan.tcl flow/scan_settings.tcl $(SDC) $(FLOW_DIR)/pdn.odb FORCE
	$(hash_inputs)
$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.hash
	$(call logged,$(OPENROAD) flow/scan.tcl)

$(FLOW_DIR)/place.hash: $(KIT) flow/place.tcl flow/place_settings.tcl $(SDC) $(FLOW_DIR)/scan.odb FORCE
	$(hash_inputs)
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.hash
	$(call logged,$(OPENROAD) flow/place.tcl)
	python3 scripts/check_cells.py $(FLOW_DIR)/place.v

$(FLOW_DIR)/reports/place.png: LOG = $(FLOW_DIR)/logs/picture.log
$(FLOW_DIR)/reports/place.png: $(FLOW_DIR)/place.odb flow/picture.tcl
	$(call logged,$(OPENROAD_PICTURE) flow/picture.tcl)
	convert $@ -resize 800x -colors 64 $(FLOW_DIR)/reports/place_small.png

# floorplan and scan targets on the latest placed database
PLACED ?= $(firstword $(wildcard $(FLOW_DIR)/place.odb) $(FLOW_DIR)/scan.odb)
check-floorplan:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(PLACED)

check: check-floorplan
	python3 scripts/check_cells.py $(FLOW_DIR)/synth.v
	if [ -f $(FLOW_DIR)/place.v ]; then python3 scripts/check_cells.py $(FLOW_DIR)/place.v; fi

early:
	signoff run signoff/$(TOP).toml --early $(PLACED) --out $(FLOW_DIR)/early

# continuous integration: specification checks beside the flow through global placement, own checks and early sign-off
ci:
	$(MAKE) -j 2 ci-signoff ci-layout

ci-layout: ci-flow
	$(MAKE) check PLACED=$(FLOW_DIR)/scan.odb
	$(MAKE) early PLACED=$(FLOW_DIR)/scan.odb

ci-signoff:
	signoff run signoff/$(TOP).toml --only $(CI_CHECKS)

ci-flow:
	$(MAKE) scan

clean-flow:
	rm -rf $(addprefix $(FLOW_DIR)/,kit logs reports early) $(wildcard $(addprefix $(FLOW_DIR)/*.,hash v odb tsv constr))
