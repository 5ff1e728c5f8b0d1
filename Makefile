# ============================================================================
# Makefile : synthesis, slice layout stages and checks
# ============================================================================

THREADS ?= 6
CPUS    ?= 0-5
BUILD   := build

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all ci signoff release-runs proofs release-layouts release-1.4.2-signoff release-1.5.1-signoff handoff function sched_slice-pins pins-demo slice synth floorplan power scan place cts groute route eco final gds picture abstract equivalence check check-demo early top-early clean-slice FORCE

all: slice

# Landing checks: the sign-off command's function checks at both levels, the
# slice's flow through placement with its floorplan and scan check and that
# check's own failing case, equivalence with the RTL, the early sign-off run
# of each level, the pins of both levels against their committed tables, the
# floorplan's stop on each bad table, the comparison's failing case, and the
# lock, design and bench checks of releases 1.3.3, 1.4.2, 1.5.1 and 2.0.2 on
# their patched copies, the 1.4 bench's stop on the 850 MHz reset step, the
# 1.5 bench's stop on the 272-cycle rate unit, the pins of releases 1.5
# and 2.0 against their own tables with the floorplans' stops on bad tables,
# and release 2.0's ring spacing check with its stops on bad ring masters.
ci: function check check-demo equivalence early top-early sched_slice-pins pins-demo egress_sched-pins egress_sched-pins-demo \
    r13-function grade-function grade-demo q8-function q8-demo q8-pins r2-function r2-pins r2-ring-spacing r2-ring-spacing-demo

# ---------------------------------------------------------------- sources
PACKAGE      := rtl/sched_pkg.sv
SLICE_RTL    := $(PACKAGE) rtl/common/sram_2p_32x46.sv rtl/common/sram_1p_64x28.sv \
                rtl/common/clock_gate.sv $(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC    := constraints/sched_slice.func.sdc
SLICE_SDCS   := $(wildcard constraints/sched_slice*.sdc)
SLICE        := $(BUILD)/sched_slice
SLICE_FLOW   := flow/sched_slice
SLICE_PINS   := doc/sched_slice_pins.txt
SLICE_COMMON := $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/load.tcl $(LAYOUT_HOOKS)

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
$(SLICE)/keys/floorplan: $(SLICE)/keys/synth $(SLICE_FLOW)/floorplan.tcl flow/pins.tcl $(SLICE_PINS) $(SLICE_COMMON) FORCE
	$(call write_key,$(PNR_ID))
$(SLICE)/keys/power: $(SLICE)/keys/floorplan $(SLICE_FLOW)/power.tcl $(SLICE_COMMON) FORCE
	$(call write_key,$(PNR_ID))
$(SLICE)/keys/scan: $(SLICE)/keys/power $(SLICE_FLOW)/scan.tcl $(SLICE_FLOW)/scan_chains.tcl $(SLICE_COMMON) FORCE
	$(call write_key,$(PNR_ID))
$(SLICE)/keys/place: $(SLICE)/keys/scan $(SLICE_FLOW)/place.tcl $(SLICE_FLOW)/scan_chains.tcl $(SLICE_COMMON) FORCE
	$(call write_key,$(PNR_ID))
$(SLICE)/keys/cts: $(SLICE)/keys/place $(SLICE_FLOW)/cts.tcl $(SLICE_FLOW)/report.tcl $(SLICE_COMMON) FORCE
	$(call write_key,$(PNR_ID))
$(SLICE)/keys/groute: $(SLICE)/keys/cts $(SLICE_FLOW)/groute.tcl flow/spares.tcl $(SLICE_FLOW)/report.tcl $(SLICE_COMMON) FORCE
	$(call write_key,$(PNR_ID))
$(SLICE)/keys/route: $(SLICE)/keys/groute $(SLICE_FLOW)/route.tcl $(SLICE_COMMON) FORCE
	$(call write_key,$(PNR_ID))
$(SLICE)/keys/eco: $(SLICE)/keys/route $(SLICE_FLOW)/eco.tcl $(SLICE_FLOW)/report.tcl $(SLICE_COMMON) FORCE
	$(call write_key,$(PNR_ID))
$(SLICE)/keys/final: $(SLICE)/keys/eco $(SLICE_FLOW)/final.tcl $(SLICE_FLOW)/report.tcl $(SLICE_COMMON) FORCE
	$(call write_key,$(PNR_ID))
$(SLICE)/keys/abstract: $(SLICE)/keys/final $(SLICE_FLOW)/abstract.tcl $(SLICE_COMMON) FORCE
	$(call write_key,$(PNR_ID))
$(SLICE)/keys/gds: $(SLICE)/keys/final $(SLICE_FLOW)/gds.py FORCE
	$(call write_key,$(shell klayout -v))
$(SLICE)/keys/picture: $(SLICE)/keys/final $(SLICE_FLOW)/picture.tcl FORCE
	$(call write_key,$(shell openroad -version 2>/dev/null))
$(SLICE)/keys/equivalence: $(SLICE)/keys/place tools/equivalence.yaml tools/tools.mk FORCE
	$(call write_key,$(EQUIV_ID))

FORCE:

# ---------------------------------------------------------------- slice synthesis
synth: $(SLICE)/synth/sched_slice.v

$(SLICE)/synth/sched_slice.v: $(SLICE)/keys/synth
	$(call synthesize,sched_slice,$(SLICE_SDC),$(SLICE)/synth,$(SLICE_RTL),rst_n)

# ---------------------------------------------------------------- slice layout
SLICE_ENV := NETLIST=$(SLICE)/synth/sched_slice.v SDC=$(SLICE_SDC) PIN_TABLE=$(SLICE_PINS)

floorplan: $(SLICE)/1_floorplan.odb
power:     $(SLICE)/2_power.odb
scan:      $(SLICE)/3_scan.odb
place:     $(SLICE)/4_place.odb
cts:       $(SLICE)/5_cts.odb
groute:    $(SLICE)/6_groute.odb
route:     $(SLICE)/7_route.odb
eco:       $(SLICE)/8_eco.odb
final:     $(SLICE)/final/sched_slice.odb
gds:       $(SLICE)/final/sched_slice.gds
picture:   $(SLICE)/final/sched_slice.png
abstract:  $(SLICE)/views/sched_slice.lef
slice:     final gds abstract picture check

$(SLICE)/1_floorplan.odb: $(SLICE)/keys/floorplan $(SLICE)/synth/sched_slice.v
	$(call layout_stage,$(SLICE_FLOW)/floorplan.tcl,$(SLICE),1_floorplan,$(SLICE_ENV))

$(SLICE)/2_power.odb: $(SLICE)/keys/power $(SLICE)/1_floorplan.odb
	$(call layout_stage,$(SLICE_FLOW)/power.tcl,$(SLICE),2_power,$(SLICE_ENV))

$(SLICE)/3_scan.odb: $(SLICE)/keys/scan $(SLICE)/2_power.odb
	$(call layout_stage,$(SLICE_FLOW)/scan.tcl,$(SLICE),3_scan,$(SLICE_ENV))

$(SLICE)/4_place.odb: $(SLICE)/keys/place $(SLICE)/3_scan.odb
	$(call layout_stage,$(SLICE_FLOW)/place.tcl,$(SLICE),4_place,$(SLICE_ENV))

# Stages from the tree on time the slow and fast corners together and print
# a summary line per corner.
SLICE_SUMMARY = grep -h "^summary\|^eco:\|DRT-0199\|GRT-0096" -A0 $(SLICE)/logs/$(1).log | tail -n 12

$(SLICE)/5_cts.odb: $(SLICE)/keys/cts $(SLICE)/4_place.odb
	$(call layout_stage,$(SLICE_FLOW)/cts.tcl,$(SLICE),5_cts,$(SLICE_ENV))
	$(call SLICE_SUMMARY,5_cts)

# Congestion is judged here, before the detailed route is paid for.
$(SLICE)/6_groute.odb: $(SLICE)/keys/groute $(SLICE)/5_cts.odb
	$(call layout_stage,$(SLICE_FLOW)/groute.tcl,$(SLICE),6_groute,$(SLICE_ENV))
	$(call SLICE_SUMMARY,6_groute)
	grep -h "^Total  " $(SLICE)/logs/6_groute.log | tail -n 1

$(SLICE)/7_route.odb: $(SLICE)/keys/route $(SLICE)/6_groute.odb
	$(call layout_stage,$(SLICE_FLOW)/route.tcl,$(SLICE),7_route,$(SLICE_ENV))
	grep -h "DRT-0199\|ANT-0002" $(SLICE)/logs/7_route.log | tail -n 2

$(SLICE)/8_eco.odb: $(SLICE)/keys/eco $(SLICE)/7_route.odb
	$(call layout_stage,$(SLICE_FLOW)/eco.tcl,$(SLICE),8_eco,$(SLICE_ENV))
	$(call SLICE_SUMMARY,8_eco)

$(SLICE)/final/sched_slice.odb: $(SLICE)/keys/final $(SLICE)/8_eco.odb
	$(call layout_stage,$(SLICE_FLOW)/final.tcl,$(SLICE),9_final,$(SLICE_ENV))
	$(call SLICE_SUMMARY,9_final)

# The SRAM models have no layout and stay black boxes in the GDS.
SLICE_PLATFORM = $(FLOW_HOME)/platforms/asap7
SLICE_LEFS   = $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(SLICE_PLATFORM)/lef/fakeregfile_32x46.lef $(SLICE_PLATFORM)/lef/fakeram7_64x28.lef
SLICE_CELL_LAYOUTS = $(foreach vt,R L SL,$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE)/final/sched_slice.gds: $(SLICE)/keys/gds $(SLICE)/final/sched_slice.odb
	$(PINNED) klayout -zz -r $(SLICE_FLOW)/gds.py -rd design=$(SLICE)/final/sched_slice.def \
	    -rd lefs="$(SLICE_LEFS)" -rd layouts="$(SLICE_CELL_LAYOUTS)" -rd tech=$(SLICE_PLATFORM)/KLayout/asap7.lyt \
	    -rd blackboxes="fakeregfile_32x46 fakeram7_64x28" -rd out=$@ > $(SLICE)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(SLICE)/logs/gds.log; exit 1; }
	tail -n 1 $(SLICE)/logs/gds.log

$(SLICE)/final/sched_slice.png: $(SLICE)/keys/picture $(SLICE)/final/sched_slice.odb
	BUILD_DIR=$(SLICE) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen $(PINNED) \
	    openroad -exit -no_splash $(SLICE_FLOW)/picture.tcl > $(SLICE)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(SLICE)/logs/picture.log; exit 1; }
	test -s $@

# The top places the slice by its LEF abstract and times it by one Liberty
# model for each corner, each written in a session of its own from the
# routed and extracted slice.
$(SLICE)/views/sched_slice.lef: $(SLICE)/keys/abstract $(SLICE)/final/sched_slice.odb
	$(call layout_stage,$(SLICE_FLOW)/abstract.tcl,$(SLICE),10_abstract_slow,$(SLICE_ENV) CORNER=SS)
	$(call layout_stage,$(SLICE_FLOW)/abstract.tcl,$(SLICE),10_abstract_typical,$(SLICE_ENV) CORNER=TT)
	$(call layout_stage,$(SLICE_FLOW)/abstract.tcl,$(SLICE),10_abstract_fast,$(SLICE_ENV) CORNER=FF)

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

# ---------------------------------------------------------------- pin tables
# The placed slice must have every pin where its table puts it.
sched_slice-pins: $(SLICE)/4_place.odb
	python3 flow/egress_sched/check_floorplan.py --pin-order $(SLICE_PINS) $(SLICE)/4_place.def

# The floorplan must stop on each bad table under tests/cases, with the
# fault that the case names on its "expect:" line.
PIN_TABLE_CASES := missing_row extra_row off_grid shared_track

pins-demo: $(SLICE)/synth/sched_slice.v
	@set -e; for case in $(PIN_TABLE_CASES); do \
	  dir=$(SLICE)/tests/pins_$$case; rm -rf $$dir; mkdir -p $$dir; \
	  sed -E -f tests/cases/pin_table_$$case.sed $(SLICE_PINS) > $$dir/pins.txt; \
	  if cmp -s $(SLICE_PINS) $$dir/pins.txt; then echo "pins-demo: $$case left the table as it was"; exit 1; fi; \
	  if NETLIST=$(SLICE)/synth/sched_slice.v SDC=$(SLICE_SDC) PIN_TABLE=$$dir/pins.txt BUILD_DIR=$$dir \
	      $(PNR_RUN) $(SLICE_FLOW)/floorplan.tcl > $$dir/floorplan.log 2>&1; then \
	    echo "pins-demo: the floorplan took the $$case table"; exit 1; fi; \
	  expect=$$(sed -n 's/^# expect: //p' tests/cases/pin_table_$$case.sed); \
	  if ! grep -q "^pin table: .*$$expect" $$dir/floorplan.log; then \
	    echo "pins-demo: $$case stopped the floorplan without its fault"; tail -n 5 $$dir/floorplan.log; exit 1; fi; \
	  echo "pins-demo: $$case stops the floorplan: $$(grep -m1 "^pin table: .*$$expect" $$dir/floorplan.log)"; \
	done

# ---------------------------------------------------------------- sign-off
# Every release from a clean checkout to GDS, each level with the release
# bars, under which nothing may be open, then the tap report and the
# project's own checks of each release: release 1.3.3 at 850 MHz, release
# 1.4.2, the speed grade, release 1.5.1, the eight-queue part, and release
# 2.0.2. The own checks of one release run beside the sign-off runs of the
# next. The slice comes first at each release, because the top's levels
# check reads the slice's run. The proof of the re-grant bound runs beside
# all of it, on cores of its own. Release 2.0.2's verdict with the release
# bars ends the run, after every other check. RELEASE_FLAGS="--release
# --record" also renews the recorded figures after a change that moves them.
RELEASE_FLAGS ?= --release

signoff:
	$(MAKE) --no-print-directory -j2 release-runs proofs
	@test "$$(cat $(R2_VERDICT))" = 0 || { echo "release 2.0.2 is not signed off with the release bars"; exit 1; }

# The proof of the re-grant rules, then the same properties on release 1.3.1's
# rules, which must fail
proofs:
	$(MAKE) --no-print-directory proof
	$(MAKE) --no-print-directory proof-old

release-runs: release-layouts
	$(MAKE) --no-print-directory -j1 release-1.3.3-signoff
	$(MAKE) --no-print-directory -j2 r13-checks release-1.4.2-signoff
	$(MAKE) --no-print-directory -j2 grade-checks release-1.5.1-signoff
	$(MAKE) --no-print-directory -j2 q8-checks release-2.0.2-signoff
	$(MAKE) --no-print-directory -j1 r2-checks r2-ring-spacing r2-ring-spacing-demo

release-layouts:
	$(MAKE) --no-print-directory -j2 r13 grade
	$(MAKE) --no-print-directory -j2 q8 r2 Q8_CPUS=0-5 Q8_TOP_CPUS=0-3 R2_CPUS=6-10

release-1.4.2-signoff:
	signoff run signoff/sched_slice_1ghz.toml $(RELEASE_FLAGS) --out $(GRADE_SIGNOFF)/sched_slice
	signoff run signoff/egress_sched_1ghz.toml $(RELEASE_FLAGS) --out $(GRADE_SIGNOFF)/egress_sched

release-1.5.1-signoff:
	signoff run signoff/sched_slice_q8.toml $(RELEASE_FLAGS) --out $(Q8_SIGNOFF)/sched_slice
	signoff run signoff/egress_sched_q8.toml $(RELEASE_FLAGS) --out $(Q8_SIGNOFF)/egress_sched

include flow/handoff.mk

# Open items, when there are any, stand in tb/pending, the one list that the
# sign-off command reads beside the locked testbench.
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

function:
	signoff run signoff/sched_slice.toml --only $(FUNCTION_CHECKS)
	signoff run signoff/egress_sched.toml --only $(FUNCTION_CHECKS)

clean-slice:
	rm -rf $(SLICE)

# ---------------------------------------------------------------- top
include flow/egress_sched.mk

# ---------------------------------------------------------------- release 1.3.1
include flow/eco.mk

# ---------------------------------------------------------------- release 1.4
include flow/grade.mk

# ---------------------------------------------------------------- release 1.5
include flow/q8.mk

# ---------------------------------------------------------------- release 2.0
include flow/r2.mk

# ---------------------------------------------------------------- release 1.3.3
include flow/r13.mk

# ---------------------------------------------------------------- re-grant proof
-include proof/proof.mk

# ---------------------------------------------------------------- own checks
include scripts/checks.mk
include scripts/compare.mk
