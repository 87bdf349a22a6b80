ECO_DIR ?= build/eco
ECO_START ?= $(FLOW_DIR)/final.odb
ECO_SIGNOFF_OUT ?= build/signoff/eco
ECO_SUMMARY := $(ECO_DIR)/reports/signoff_summary.txt
ECO_VERDICTS := signoff check_macros check_cells check_floorplan scan_shift reset_sim clock_tree
export ECO_DIR ECO_START

.PHONY: eco-kit eco-estimate eco-final eco-verdicts eco-signoff eco-bad-macros $(addprefix eco-verdict-,$(ECO_VERDICTS))

eco-kit: $(ECO_DIR)/kit/banned_cells.tcl
eco-final: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds

# the updated kit, from the installed platform's Liberty files, layer rc and extraction rules, and the
# flow's own layer rc
ECO_KIT_SOURCES := $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules flow/kit_rules.tcl \
  $(wildcard $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_*.lib*))
ECO_KIT := $(addprefix $(ECO_DIR)/kit/,banned_cells.tcl layer_rc.tcl rcx_patterns.rules)

$(ECO_DIR)/kit.hash: eco/kit_update.py $(ECO_KIT_SOURCES) FORCE
	$(hash_inputs)
$(ECO_DIR)/kit/banned_cells.tcl: $(ECO_DIR)/kit.hash
	python3 eco/kit_update.py $(PLATFORM_DIR) flow/kit_rules.tcl $(ECO_DIR)/kit
$(ECO_DIR)/kit/layer_rc.tcl $(ECO_DIR)/kit/rcx_patterns.rules: $(ECO_DIR)/kit/banned_cells.tcl ;

# one net's placement estimate under the flow's layer rc and the updated kit's
ESTIMATE_NET ?= u_axi_master.aw_load
eco-estimate: $(ECO_DIR)/kit/banned_cells.tcl $(FLOW_DIR)/place.odb
	mkdir -p $(ECO_DIR)/reports
	ESTIMATE_DB=$(FLOW_DIR)/place.odb ESTIMATE_NET=$(ESTIMATE_NET) ECO_KIT_DIR=$(ECO_DIR)/kit \
	  $(OPENROAD) eco/estimate_check.tcl > $(ECO_DIR)/reports/estimate_check.txt

# a repair round on a routed database (eco/eco.tcl): repair on the start's extraction, a new route of
# every signal net of the repaired database (eco/route.tcl), the mend of the last misses on the routed
# database's extraction (eco/mend.sh), the port register step's clock buffer swaps on the mended
# database's extraction (eco/skew.sh), then those swaps, fill and the final views (eco/finish.tcl);
# arguments: the round's folder, its start, its kit folder (empty for the frozen kit) and its kit files
ROUND_FLOW := $(ROUTE_FLOW) eco/eco.tcl eco/extract.tcl eco/eco_procs.tcl eco/eco_settings.tcl
round_env = ECO_DIR=$(1) ECO_START=$(2) ECO_KIT_DIR=$(3)
define repair_round
$(1)/eco.hash: $(ROUND_FLOW) $(4) $(2) FORCE
	$$(hash_inputs)
$(1)/repaired.odb: private LOG = $(1)/logs/eco.log
$(1)/repaired.odb: $(1)/eco.hash
	@mkdir -p $(1)/logs
	$$(call logged,$(call round_env,$(1),$(2),$(3)) $$(OPENROAD) eco/eco.tcl)

$(1)/route.hash: $(KIT) flow/route_settings.tcl eco/route.tcl eco/eco_settings.tcl $(1)/repaired.odb FORCE
	$$(hash_inputs)
$(1)/routed.odb: private LOG = $(1)/logs/route.log
$(1)/routed.odb: $(1)/route.hash
	$$(call logged,$(call round_env,$(1),$(2),$(3)) $$(OPENROAD) eco/route.tcl)

$(1)/mend.hash: $(ROUTE_FLOW) flow/corner_liberty.tcl eco/extract.tcl eco/mend.sh eco/mend_decide.tcl eco/mend.tcl \
  eco/mend_procs.tcl eco/mend_settings.tcl eco/spef_merge.py \
  eco/eco_procs.tcl $(4) $(1)/routed.odb FORCE
	$$(hash_inputs)
$(1)/mended.odb: $(1)/mend.hash
	$(call round_env,$(1),$(2),$(3)) OPENROAD='$$(OPENROAD)' eco/mend.sh

$(1)/skew.hash: $(ROUTE_FLOW) flow/corner_liberty.tcl eco/extract.tcl eco/skew.sh eco/skew.tcl eco/skew_procs.tcl \
  eco/skew_settings.tcl eco/eco_procs.tcl $(4) $(1)/mended.odb FORCE
	$$(hash_inputs)
$(1)/skew/swaps.txt: $(1)/skew.hash
	$(call round_env,$(1),$(2),$(3)) OPENROAD='$$(OPENROAD)' eco/skew.sh

$(1)/finish.hash: $(ROUTE_FLOW) eco/finish.tcl eco/eco_procs.tcl eco/skew_procs.tcl $(4) $(1)/mended.odb \
  $(1)/skew/swaps.txt FORCE
	$$(hash_inputs)
$(1)/final.odb: private LOG = $(1)/logs/finish.log
$(1)/final.odb: $(1)/finish.hash
	$$(call logged,$(call round_env,$(1),$(2),$(3)) $$(OPENROAD) eco/finish.tcl)
	python3 scripts/check_cells.py $(1)/final.v
endef

# the frozen block's own round after routing, on its routed database and kit
$(eval $(call repair_round,$(FLOW_DIR)/repair,$(FLOW_DIR)/route.odb,,))

# the kit-update ECO on the frozen block's final database
$(eval $(call repair_round,$(ECO_DIR),$(ECO_START),$(ECO_DIR)/kit,$(ECO_KIT)))

# the LEF paths of the layer file count from the folder of the DEF that is streamed
$(ECO_DIR)/kit/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(ECO_DIR)

$(ECO_DIR)/final.gds: private LOG = $(ECO_DIR)/logs/gds.log
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(ECO_DIR)/kit/klayout.lyt
	$(call logged,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO_DIR)/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_DIR)/kit/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

# sign-off of the ECO database: the command with its own configuration, and the project's checks on the ECO's views
eco_verdict = if $(2) > $(ECO_DIR)/logs/$(1).log 2>&1; then echo "PASS  eco $(1)"; else echo "FAIL  eco $(1) (see $(ECO_DIR)/logs/$(1).log)"; fi \
  > $(ECO_DIR)/reports/verdict_$(1).txt

# the verdicts alone, for the summary of both levels that `make signoff` prints
eco-verdicts: eco-final
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@rm -f $(ECO_SUMMARY) $(ECO_DIR)/reports/verdict_*.txt
	@$(MAKE) -j $(words $(ECO_VERDICTS)) $(addprefix eco-verdict-,$(ECO_VERDICTS))
	@cat $(addprefix $(ECO_DIR)/reports/verdict_,$(addsuffix .txt,$(ECO_VERDICTS))) > $(ECO_SUMMARY)
	@echo "ECO level: $$(tail -n 1 $(ECO_DIR)/logs/signoff.log)" >> $(ECO_SUMMARY)

eco-signoff: eco-verdicts
	@cat $(ECO_SUMMARY)
	@! grep -q '^FAIL' $(ECO_SUMMARY)

eco-verdict-signoff:
	@$(call eco_verdict,signoff,signoff run signoff/$(TOP)_eco.toml --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS))
eco-verdict-check_macros:
	@$(call eco_verdict,check_macros,$(OPENROAD_PYTHON) scripts/check_macros.py $(ECO_START) $(ECO_DIR)/final.odb)
eco-verdict-check_cells:
	@$(call eco_verdict,check_cells,python3 scripts/check_cells.py $(ECO_DIR)/final.v)
eco-verdict-check_floorplan:
	@$(call eco_verdict,check_floorplan,$(OPENROAD_PYTHON) scripts/check_floorplan.py $(ECO_DIR)/final.odb \
	  --floorplan $(FLOW_DIR)/floorplan.odb)
eco-verdict-scan_shift:
	@$(call eco_verdict,scan_shift,$(MAKE) scan-shift NETLIST=$(ECO_DIR)/final.v OWN_DIR=$(ECO_DIR)/own)
eco-verdict-reset_sim:
	@$(call eco_verdict,reset_sim,$(MAKE) reset-sim NETLIST=$(ECO_DIR)/final.v OWN_DIR=$(ECO_DIR)/own)
eco-verdict-clock_tree:
	@$(call eco_verdict,clock_tree,$(MAKE) clock-tree ARRIVALS=$(ECO_DIR)/reports/final_tree_arrivals.txt)

# the macro check must fail on a dump of the frozen layout with one macro moved
eco-bad-macros:
	@mkdir -p $(ECO_DIR)/logs
	if $(OPENROAD_PYTHON) scripts/check_macros.py $(ECO_START) tests/cases/macros_moved.txt > $(ECO_DIR)/logs/bad_macros.log 2>&1; then \
	  echo "FAIL: check_macros passes a moved macro"; exit 1; fi
	@grep -q 'u_resident_m3.u_ram .* only in tests/cases/macros_moved.txt' $(ECO_DIR)/logs/bad_macros.log
	@echo "PASS: check_macros fails on a dump with u_resident_m3 moved"
