HANDOFF_SOURCE ?= build/eco
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LIMITS ?= signoff/$(TOP).limits.toml
HANDOFF_CONFIG ?= signoff/$(TOP).toml
HANDOFF_BASE = $(HANDOFF_DIR)/$(TOP)

HANDOFF_VIEWS = $(HANDOFF_BASE).gds $(HANDOFF_BASE).lef $(HANDOFF_BASE).v $(HANDOFF_BASE)_supplies.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).lib $(HANDOFF_BASE)_$(corner)_clocks.txt $(HANDOFF_BASE)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BASE)_$(mode).sdc) $(HANDOFF_DIR)/reports/pins.txt

# one session, its log in the hand-off folder
handoff_session = @mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/reports; \
  HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_DIR=$(HANDOFF_DIR) $(1) > $(HANDOFF_DIR)/logs/$(2).log 2>&1 \
  || { tail -n 30 $(HANDOFF_DIR)/logs/$(2).log; exit 1; }

.PHONY: handoff handoff-check handoff-check-bad

handoff: $(HANDOFF_VIEWS)

$(HANDOFF_BASE).gds: $(HANDOFF_SOURCE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# the kit has one set of extraction rules, so every corner gets the source's own extraction
$(HANDOFF_BASE)_%.spef: $(HANDOFF_SOURCE)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BASE).lef $(HANDOFF_BASE).v $(HANDOFF_BASE)_supplies.v $(HANDOFF_DIR)/reports/pins.txt &: \
  flow/handoff.tcl $(HANDOFF_SOURCE)/final.odb
	$(call handoff_session,$(OPENROAD) flow/handoff.tcl,views)

HANDOFF_SDC_INPUTS = flow/handoff_sdc.tcl flow/handoff_corner.tcl flow/corner_liberty.tcl $(SDC) $(HANDOFF_SOURCE)/final.odb $(HANDOFF_BASE)_SS.spef

$(HANDOFF_BASE)_func.sdc $(HANDOFF_BASE)_model.sdc &: $(HANDOFF_SDC_INPUTS)
	$(call handoff_session,HANDOFF_CORNER=SS HANDOFF_MODE=func $(OPENROAD) flow/handoff_sdc.tcl,sdc_func)

$(HANDOFF_BASE)_shift.sdc: $(HANDOFF_SDC_INPUTS)
	$(call handoff_session,HANDOFF_CORNER=SS HANDOFF_MODE=shift $(OPENROAD) flow/handoff_sdc.tcl,sdc_shift)

HANDOFF_CORNER_INPUTS = flow/handoff_corner.tcl flow/corner_liberty.tcl $(HANDOFF_SOURCE)/final.odb $(HANDOFF_BASE)_%.spef $(HANDOFF_BASE)_model.sdc

$(HANDOFF_BASE)_%.lib: flow/handoff_model.tcl $(HANDOFF_CORNER_INPUTS)
	$(call handoff_session,HANDOFF_CORNER=$* $(OPENROAD) flow/handoff_model.tcl,model_$*)

# mean clock arrivals and the block's own port slack, in a session apart from the model's
$(HANDOFF_BASE)_%_clocks.txt $(HANDOFF_BASE)_%_ports.txt: flow/handoff_ports.tcl $(HANDOFF_CORNER_INPUTS)
	$(call handoff_session,HANDOFF_CORNER=$* $(OPENROAD) flow/handoff_ports.tcl,ports_$*)

# the read-back reads the hand-off views alone, with the port budgets of the limits
HANDOFF_READ_BACK_INPUTS = flow/handoff_read_back.tcl $(HANDOFF_BASE).lef $(HANDOFF_BASE)_SS.lib \
  $(HANDOFF_BASE)_SS_clocks.txt $(HANDOFF_BASE)_SS_ports.txt $(HANDOFF_CONFIG)
handoff_read_back = HANDOFF_LIMITS=$(1) HANDOFF_CONFIG=$(HANDOFF_CONFIG) HANDOFF_READ_BACK=$(HANDOFF_DIR)/$(2) \
  $(OPENROAD) flow/handoff_read_back.tcl

handoff-check: $(HANDOFF_READ_BACK_INPUTS) $(HANDOFF_LIMITS)
	$(call handoff_session,$(call handoff_read_back,$(HANDOFF_LIMITS),read_back),read_back)
	@sed -n '/^model /,$$p' $(HANDOFF_DIR)/logs/read_back.log

# limits without the history port's budgets must leave its ports unconstrained
handoff-check-bad: $(HANDOFF_READ_BACK_INPUTS) tests/cases/handoff_limits_no_axi.toml
	@mkdir -p $(HANDOFF_DIR)/logs
	@if HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(call handoff_read_back,tests/cases/handoff_limits_no_axi.toml,read_back_bad) > $(HANDOFF_DIR)/logs/read_back_bad.log 2>&1; then \
	  echo "FAIL: the read-back passes limits without the axi_* budgets"; exit 1; fi
	@grep -q '^FAIL: unconstrained port axi_' $(HANDOFF_DIR)/logs/read_back_bad.log
	@echo "PASS: the read-back fails without the axi_* budgets:" \
	  "$$(grep -c '^FAIL: unconstrained port axi_' $(HANDOFF_DIR)/logs/read_back_bad.log) ports unconstrained"
