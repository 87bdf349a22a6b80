SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place

DESIGN ?= design.json
FLOW_DIR ?= build/flow
THREADS ?= 8
CPUS ?= 0-$(shell expr $(THREADS) - 1)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CI_CHECKS ?= lock,design,bench,coverage,mutants
VERDICTS := signoff check_floorplan check_cells scan_shift reset_sim clock_tree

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
include scripts/checks.mk

.PHONY: synth floorplan pdn scan place cts groute route repair finish gds picture layer-fit early-eco signoff signoff-block $(addprefix verdict-,$(VERDICTS)) check check-floorplan early ci ci-signoff ci-flow ci-layout clean-flow FORCE

synth: $(FLOW_DIR)/synth.v $(FLOW_DIR)/reports/synth_cells.txt
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
groute: $(FLOW_DIR)/groute.odb
route: $(FLOW_DIR)/route.odb
repair: $(FLOW_DIR)/repair/final.odb
finish: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
picture: $(FLOW_DIR)/reports/place.png $(FLOW_DIR)/reports/final.png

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

$(FLOW_DIR)/scan_chains.tsv: $(FLOW_DIR)/scan.odb ;

$(FLOW_DIR)/cts.hash: $(KIT) flow/cts.tcl flow/cts_settings.tcl flow/cts_procs.tcl eco/eco_procs.tcl flow/scan_settings.tcl $(SDC) \
  $(FLOW_DIR)/place.odb $(FLOW_DIR)/scan_chains.tsv FORCE
	$(hash_inputs)
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.hash
	$(call logged,$(OPENROAD) flow/cts.tcl)

ROUTE_FLOW := $(KIT) flow/cts_settings.tcl flow/cts_procs.tcl flow/route_settings.tcl $(SDC)

$(FLOW_DIR)/groute.hash: $(ROUTE_FLOW) flow/groute.tcl $(FLOW_DIR)/cts.odb FORCE
	$(hash_inputs)
$(FLOW_DIR)/groute.odb: $(FLOW_DIR)/groute.hash
	$(call logged,$(OPENROAD) flow/groute.tcl)

$(FLOW_DIR)/route.hash: $(ROUTE_FLOW) flow/droute.tcl $(FLOW_DIR)/groute.odb FORCE
	$(hash_inputs)
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.hash
	$(call logged,$(OPENROAD) flow/droute.tcl)

# the final database is the repair round's on the routed database (eco/eco.mk: eco/eco.tcl repairs on the
# routed database's extraction, eco/route.tcl routes every signal net of the repaired database again,
# eco/mend.sh mends the last setup and hold misses on the routed database's extraction and routes the
# changed nets, eco/finish.tcl fills and writes the views)
FINAL_VIEWS := final.odb final.def final.v final.spef
FINAL_REPORTS := final_tree.txt final_tree_arrivals.txt final_summary.txt eco_recover.txt eco_after.txt \
  mend_before.txt mend_estimate.txt
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/repair/final.odb
	@mkdir -p $(FLOW_DIR)/reports
	cp $(addprefix $(FLOW_DIR)/repair/,$(filter-out final.odb,$(FINAL_VIEWS))) $(FLOW_DIR)/
	cp $(addprefix $(FLOW_DIR)/repair/reports/,$(FINAL_REPORTS)) $(FLOW_DIR)/reports/
	cp $< $@

# the GDS streamed from the final DEF, with the LEFs by absolute path and the cells kept as instances; the SRAMs have no layout
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FLOW_DIR)/kit/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(FLOW_DIR)

$(FLOW_DIR)/final.gds: private LOG = $(FLOW_DIR)/logs/gds.log
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/kit/klayout.lyt
	$(call logged,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(FLOW_DIR)/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/kit/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

$(FLOW_DIR)/reports/%.png: private LOG = $(FLOW_DIR)/logs/picture_$*.log
$(FLOW_DIR)/reports/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	$(call logged,PICTURE=$* $(OPENROAD_PICTURE) flow/picture.tcl)
	convert $@ -resize 800x -colors 64 $(FLOW_DIR)/reports/$*_small.png

# layer capacitance fitted to the extracted loads of the final database's worst paths
layer-fit: $(FLOW_DIR)/final.odb
	$(call logged,$(OPENROAD) flow/net_loads.tcl)
	python3 scripts/fit_layer_caps.py $(FLOW_DIR)/reports/net_loads.txt $(FLOW_DIR)/reports/net_lengths.txt \
	  | tee $(FLOW_DIR)/reports/layer_fit.txt

# floorplan and scan targets on the latest placed database
PLACED ?= $(firstword $(wildcard $(FLOW_DIR)/place.odb) $(FLOW_DIR)/scan.odb)
check-floorplan:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(PLACED)

check: check-floorplan
	python3 scripts/check_cells.py $(FLOW_DIR)/synth.v
	python3 scripts/test_spef_merge.py
	if [ -f $(FLOW_DIR)/place.v ]; then python3 scripts/check_cells.py $(FLOW_DIR)/place.v; fi

# the whole sign-off: rebuild to GDS, the command in every group and both modes, and the project's own checks
SIGNOFF_OUT ?= build/signoff/whole
# --record after a change that moves the main figures, then commit runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_SUMMARY := $(FLOW_DIR)/reports/signoff_summary.txt
verdict = if $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1; then echo "PASS  $(1)"; else echo "FAIL  $(1) (see $(FLOW_DIR)/logs/$(1).log)"; fi \
  > $(FLOW_DIR)/reports/verdict_$(1).txt

# both levels, the frozen block and then its kit-update ECO: at each, the command and the own checks side
# by side, each with its verdict, and one summary of the two
signoff: signoff-block
	@$(MAKE) eco-verdicts
	@cat $(SIGNOFF_SUMMARY) $(ECO_SUMMARY)
	@! grep -q '^FAIL' $(SIGNOFF_SUMMARY) $(ECO_SUMMARY)

signoff-block: gds
	@rm -f $(SIGNOFF_SUMMARY) $(FLOW_DIR)/reports/verdict_*.txt
	@$(MAKE) -j $(words $(VERDICTS)) $(addprefix verdict-,$(VERDICTS))
	@cat $(addprefix $(FLOW_DIR)/reports/verdict_,$(addsuffix .txt,$(VERDICTS))) > $(SIGNOFF_SUMMARY)
	@echo "frozen level: $$(tail -n 1 $(FLOW_DIR)/logs/signoff.log)" >> $(SIGNOFF_SUMMARY)

verdict-signoff:
	@$(call verdict,signoff,signoff run signoff/$(TOP).toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS))
verdict-check_floorplan:
	@$(call verdict,check_floorplan,$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/final.odb)
verdict-check_cells:
	@$(call verdict,check_cells,python3 scripts/check_cells.py $(FLOW_DIR)/final.v)
verdict-scan_shift:
	@$(call verdict,scan_shift,$(MAKE) scan-shift CPUS=8-11)
verdict-reset_sim:
	@$(call verdict,reset_sim,$(MAKE) reset-sim CPUS=12)
verdict-clock_tree:
	@$(call verdict,clock_tree,$(MAKE) clock-tree)

early:
	signoff run signoff/$(TOP).toml --early $(PLACED) --out $(FLOW_DIR)/early

early-eco: eco-kit
	signoff run signoff/$(TOP)_eco.toml --early $(PLACED) --out $(FLOW_DIR)/early-eco

# continuous integration: specification checks beside the flow through global placement, own checks and early sign-off
ci:
	$(MAKE) -j 2 ci-signoff ci-layout

ci-layout: ci-flow
	$(MAKE) check PLACED=$(FLOW_DIR)/scan.odb
	$(MAKE) early PLACED=$(FLOW_DIR)/scan.odb
	$(MAKE) early-eco PLACED=$(FLOW_DIR)/scan.odb

ci-signoff:
	signoff run signoff/$(TOP).toml --only $(CI_CHECKS)
	signoff run signoff/$(TOP)_eco.toml --only lock --out build/signoff/ci-eco-lock

ci-flow:
	$(MAKE) scan

clean-flow:
	rm -rf $(addprefix $(FLOW_DIR)/,kit logs reports early) $(wildcard $(addprefix $(FLOW_DIR)/*.,hash v odb tsv constr))

# the hand-off views and the kit-update ECO, after the variables and stages that they use
include flow/handoff.mk
include eco/eco.mk
