# ============================================================================
# Makefile : synthesis, slice layout stages and checks
# ============================================================================

THREADS ?= 6
CPUS    ?= 0-5
BUILD   := build

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all ci slice synth floorplan power scan place abstract equivalence check check-demo early clean-slice FORCE

all: slice

# Landing checks of the slice: the flow through placement, its floorplan and
# scan check and the check's own failing case, equivalence with the RTL and
# the early sign-off run.
ci: check check-demo equivalence early

# ---------------------------------------------------------------- sources
PACKAGE      := rtl/sched_pkg.sv
SLICE_RTL    := $(PACKAGE) rtl/common/sram_2p_32x46.sv rtl/common/sram_1p_64x28.sv \
                rtl/common/clock_gate.sv $(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC    := constraints/sched_slice.func.sdc
SLICE_SDCS   := $(wildcard constraints/sched_slice*.sdc)
SLICE        := $(BUILD)/sched_slice
SLICE_FLOW   := flow/sched_slice
SLICE_COMMON := $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/load.tcl

# ---------------------------------------------------------------- stage keys
# A stage reruns when the content of its inputs changes, not their dates,
# because a fresh checkout dates every file anew. Each key holds the digests
# of its inputs and the key of the stage before, and is rewritten only when
# that changes.
define write_key
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(SLICE)/keys/synth: $(SLICE_RTL) $(SLICE_SDCS) tools/synth.tcl tools/tools.mk FORCE
	$(call write_key,$(SYNTH_ID))
$(SLICE)/keys/floorplan: $(SLICE)/keys/synth $(SLICE_FLOW)/floorplan.tcl $(SLICE_COMMON) FORCE
	$(call write_key,$(PNR_ID))
$(SLICE)/keys/power: $(SLICE)/keys/floorplan $(SLICE_FLOW)/power.tcl $(SLICE_COMMON) FORCE
	$(call write_key,$(PNR_ID))
$(SLICE)/keys/scan: $(SLICE)/keys/power $(SLICE_FLOW)/scan.tcl $(SLICE_FLOW)/scan_chains.tcl $(SLICE_COMMON) FORCE
	$(call write_key,$(PNR_ID))
$(SLICE)/keys/place: $(SLICE)/keys/scan $(SLICE_FLOW)/place.tcl $(SLICE_FLOW)/scan_chains.tcl $(SLICE_COMMON) FORCE
	$(call write_key,$(PNR_ID))
$(SLICE)/keys/abstract: $(SLICE)/keys/place $(SLICE_FLOW)/abstract.tcl $(SLICE_COMMON) FORCE
	$(call write_key,$(PNR_ID))
$(SLICE)/keys/equivalence: $(SLICE)/keys/place tools/equivalence.yaml tools/tools.mk FORCE
	$(call write_key,$(EQUIV_ID))

FORCE:

# ---------------------------------------------------------------- slice synthesis
synth: $(SLICE)/synth/sched_slice.v

$(SLICE)/synth/sched_slice.v: $(SLICE)/keys/synth
	$(call synthesize,sched_slice,$(SLICE_SDC),$(SLICE)/synth,$(SLICE_RTL),rst_n)

# ---------------------------------------------------------------- slice layout
SLICE_ENV := NETLIST=$(SLICE)/synth/sched_slice.v SDC=$(SLICE_SDC)

floorplan: $(SLICE)/1_floorplan.odb
power:     $(SLICE)/2_power.odb
scan:      $(SLICE)/3_scan.odb
place:     $(SLICE)/4_place.odb
abstract:  $(SLICE)/views/sched_slice.lef
slice:     place abstract check

$(SLICE)/1_floorplan.odb: $(SLICE)/keys/floorplan $(SLICE)/synth/sched_slice.v
	$(call layout_stage,$(SLICE_FLOW)/floorplan.tcl,$(SLICE),1_floorplan,$(SLICE_ENV))

$(SLICE)/2_power.odb: $(SLICE)/keys/power $(SLICE)/1_floorplan.odb
	$(call layout_stage,$(SLICE_FLOW)/power.tcl,$(SLICE),2_power,$(SLICE_ENV))

$(SLICE)/3_scan.odb: $(SLICE)/keys/scan $(SLICE)/2_power.odb
	$(call layout_stage,$(SLICE_FLOW)/scan.tcl,$(SLICE),3_scan,$(SLICE_ENV))

$(SLICE)/4_place.odb: $(SLICE)/keys/place $(SLICE)/3_scan.odb
	$(call layout_stage,$(SLICE_FLOW)/place.tcl,$(SLICE),4_place,$(SLICE_ENV))

# The top places the slice by its LEF abstract and times it by one Liberty
# model for each corner, each written in a session of its own.
$(SLICE)/views/sched_slice.lef: $(SLICE)/keys/abstract $(SLICE)/4_place.odb
	$(call layout_stage,$(SLICE_FLOW)/abstract.tcl,$(SLICE),5_abstract_slow,$(SLICE_ENV) CORNER=SS)
	$(call layout_stage,$(SLICE_FLOW)/abstract.tcl,$(SLICE),5_abstract_typical,$(SLICE_ENV) CORNER=TT)
	$(call layout_stage,$(SLICE_FLOW)/abstract.tcl,$(SLICE),5_abstract_fast,$(SLICE_ENV) CORNER=FF)

# ---------------------------------------------------------------- slice checks
equivalence: $(SLICE)/equivalence/passed

$(SLICE)/equivalence/passed: $(SLICE)/keys/equivalence $(SLICE)/4_place.odb
	$(call equivalence,sched_slice,$(SLICE)/4_place.v,$(SLICE)/synth,$(SLICE)/equivalence,$(SLICE_RTL),4)

LAYOUT_CHECK = BUILD_DIR=$(SLICE) $(PNR_RUN) scripts/check_slice_layout.tcl

check: $(SLICE)/4_place.odb
	mkdir -p $(SLICE)/reports && rm -f $(SLICE)/reports/layout_check.txt
	CHECK_STAGE=floorplan CHECK_DEF=$(SLICE)/1_floorplan.def CHECK_REPORT=$(SLICE)/reports/layout_check.txt \
	    $(LAYOUT_CHECK) > $(SLICE)/logs/check_floorplan.log 2>&1 || { grep -hi "^FAIL\|error" $(SLICE)/logs/check_floorplan.log; exit 1; }
	CHECK_STAGE=placed CHECK_DEF=$(SLICE)/4_place.def CHECK_REPORT=$(SLICE)/reports/layout_check.txt \
	    $(LAYOUT_CHECK) > $(SLICE)/logs/check_placed.log 2>&1 || { grep -hi "^FAIL\|error" $(SLICE)/logs/check_placed.log; exit 1; }
	grep -c "^PASS" $(SLICE)/reports/layout_check.txt

# The check must fail on a placed slice whose grant_valid pin was moved to
# the north edge.
check-demo: $(SLICE)/4_place.odb
	mkdir -p $(SLICE)/tests && rm -f $(SLICE)/tests/pin_wrong_side.txt
	DEF_IN=$(SLICE)/4_place.def DEF_OUT=$(SLICE)/tests/pin_wrong_side.def BUILD_DIR=$(SLICE) \
	    $(PNR_RUN) tests/cases/slice_pin_wrong_side.tcl > $(SLICE)/tests/pin_wrong_side_edit.log 2>&1
	if CHECK_STAGE=placed CHECK_DEF=$(SLICE)/tests/pin_wrong_side.def CHECK_REPORT=$(SLICE)/tests/pin_wrong_side.txt \
	    $(LAYOUT_CHECK) > $(SLICE)/tests/pin_wrong_side.log 2>&1; then \
	    echo "check-demo: the layout check passed a pin on the wrong side"; exit 1; fi
	grep "^FAIL placed *pin_sides *grant_valid on north" $(SLICE)/tests/pin_wrong_side.txt

early: $(SLICE)/4_place.odb
	signoff run signoff/sched_slice.toml --early $(SLICE)/4_place.def

clean-slice:
	rm -rf $(SLICE)

# ---------------------------------------------------------------- top
include flow/egress_sched.mk
