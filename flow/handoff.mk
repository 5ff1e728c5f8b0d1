# ==============================================================================
# handoff.mk : block views and the hand-off collection
# ==============================================================================

# Each release's copy collects its own hand-off from its own layouts. This
# file is read before the top's stages, so its prerequisites name the
# folders here and not through the variables of its stages. The views keep
# their key in their own folder.
BLOCK        ?= $(BUILD)/egress_sched
BLOCK_VIEWS  := $(BLOCK)/views
BLOCK_FINAL  := $(BLOCK)/final/egress_sched
SLICE_DONE   ?= $(BUILD)/sched_slice
SLICE_FINAL  := $(SLICE_DONE)/final/sched_slice
SLICE_MODELS := $(foreach corner,slow typical fast,$(SLICE_DONE)/views/sched_slice_$(corner).lib)
PIN_TABLES   := doc/egress_sched_pins.txt doc/sched_slice_pins.txt
HANDOFF      ?= $(BUILD)/handoff
VIEW_FUNC_SDC ?= constraints/egress_sched.func.sdc

.PHONY: handoff egress_sched-views

# ==============================================================================
# Block abstract and timing models
# ==============================================================================

egress_sched-views: $(BLOCK_VIEWS)/egress_sched.lef

$(BLOCK_VIEWS)/keys/abstract: $(BLOCK)/keys/eco flow/egress_sched/abstract.tcl constraints/egress_sched.sdc \
    $(VIEW_FUNC_SDC) $(SLICE_MODELS) FORCE
	$(call write_key,$(PNR_ID))

# A driving cell on the clock port would count into every arc of a model,
# so the models are timed from a copy of the constraints without it.
$(BLOCK_VIEWS)/sdc/egress_sched.func.sdc: $(BLOCK_VIEWS)/keys/abstract
	mkdir -p $(@D)
	sed -E 's/^(set_driving_cell .*)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' constraints/egress_sched.sdc \
	    > $(@D)/egress_sched.sdc
	grep -q "^set_driving_cell .*\[all_inputs -no_clocks\]$$" $(@D)/egress_sched.sdc
	sed 's/ \.\. egress_sched\.sdc\]/ egress_sched.sdc]/' $(VIEW_FUNC_SDC) > $@
	grep -q "^source .* egress_sched.sdc\]$$" $@

VIEW_ENV = TOP_DB=$(BLOCK_FINAL).odb TOP_SPEF=$(BLOCK_FINAL).spef SDC=$(BLOCK_VIEWS)/sdc/egress_sched.func.sdc

# One session a corner, because a session that holds several corners gives
# every model the slow corner's clock-to-output. The abstract is written in
# the slow session.
$(BLOCK_VIEWS)/egress_sched.lef: $(BLOCK_VIEWS)/keys/abstract $(BLOCK_FINAL).odb $(BLOCK_VIEWS)/sdc/egress_sched.func.sdc
	$(call layout_stage,flow/egress_sched/abstract.tcl,$(BLOCK_VIEWS),abstract_slow,$(VIEW_ENV) CORNER=SS SLICE_LIB=$(SLICE_DONE)/views/sched_slice_slow.lib)
	$(call layout_stage,flow/egress_sched/abstract.tcl,$(BLOCK_VIEWS),abstract_typical,$(VIEW_ENV) CORNER=TT SLICE_LIB=$(SLICE_DONE)/views/sched_slice_typical.lib)
	$(call layout_stage,flow/egress_sched/abstract.tcl,$(BLOCK_VIEWS),abstract_fast,$(VIEW_ENV) CORNER=FF SLICE_LIB=$(SLICE_DONE)/views/sched_slice_fast.lib)
	grep -h "^abstract:" $(BLOCK_VIEWS)/logs/abstract_slow.log
	test -s $@ && test -s $(BLOCK_VIEWS)/egress_sched_typical.lib && test -s $(BLOCK_VIEWS)/egress_sched_fast.lib

# ==============================================================================
# Hand-off
# ==============================================================================

# The views that chip integration takes, with the tap report and the pin
# tables that the queue-manager and port-logic teams build to. The final
# layouts of both levels must have their pins exactly where the committed
# tables put them.
# The project's own handoff asks each release's copy for its collection,
# and a copy collects when it is given no releases of its own.
HANDOFF_BUILDS ?=
HANDOFF_GRADES ?= r13-handoff grade-handoff q8-handoff r2-handoff
HANDOFF_SDC    ?= constraints/*.sdc

ifneq ($(strip $(HANDOFF_GRADES)),)
handoff: $(HANDOFF_GRADES)
else
handoff: $(HANDOFF_BUILDS) egress_sched-views
	python3 flow/egress_sched/check_floorplan.py --pin-order doc/egress_sched_pins.txt $(BLOCK_FINAL).def
	python3 flow/egress_sched/check_floorplan.py --pin-order doc/sched_slice_pins.txt $(SLICE_FINAL).def
	rm -rf $(HANDOFF)
	mkdir -p $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc reports)
	cp $(SLICE_FINAL).gds $(BLOCK_FINAL).gds $(HANDOFF)/gds/
	cp $(SLICE_DONE)/views/sched_slice.lef $(BLOCK_VIEWS)/egress_sched.lef $(HANDOFF)/lef/
	cp $(SLICE_MODELS) $(foreach corner,slow typical fast,$(BLOCK_VIEWS)/egress_sched_$(corner).lib) $(HANDOFF)/lib/
	cp $(SLICE_FINAL).v $(BLOCK_FINAL).v $(HANDOFF)/netlist/
	cp $(SLICE_FINAL).spef $(BLOCK_FINAL).spef $(HANDOFF)/spef/
	cp -r $(HANDOFF_SDC) $(HANDOFF)/sdc/
	cp $(BLOCK)/reports/taps.rpt $(PIN_TABLES) $(HANDOFF)/reports/
	find $(HANDOFF) -type f | sort
endif
