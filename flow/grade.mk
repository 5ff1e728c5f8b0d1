# ============================================================================
# grade.mk : release 1.4, the speed grade at 1.0 GHz
# ============================================================================

# The grade is release 1.3.1's function at a 1.000 ns core clock. A copy of
# the project takes the patches of eco/ and then those of grade/, the
# grade's constraints in place of the 850 MHz ones, and the grade's layout
# settings after each level's own. The copy's flow builds its levels under
# its own build folder, which lies beside the copy so that a new copy keeps
# the stages that did not change.
GRADE          := $(BUILD)/1ghz
GRADE_TREE     := $(GRADE)/tree
GRADE_BUILD    := $(GRADE)/build
GRADE_PATCHES  := eco/rtl.patch eco/tb.patch grade/rtl.patch grade/design.patch $(wildcard grade/tb.patch)
GRADE_COPIED   := $(sort $(shell find . -path ./build -prune -o -path ./runs -prune -o -path ./.git -prune \
                    -o -type f -print 2>/dev/null | sed 's|^\./||'))
GRADE_SIGNOFF  := $(GRADE_BUILD)/signoff
GRADE_SETTINGS := $(wildcard grade/sched_slice.settings.tcl grade/egress_sched.settings.tcl)

# The grade's levels run on cores of their own, so that they can build
# beside release 1.3.
GRADE_CPUS     ?= 6-11
GRADE_TOP_CPUS ?= 12-14
GRADE_MAKE      = $(MAKE) --no-print-directory -j1 -C $(GRADE_TREE) CPUS=$(GRADE_CPUS) TOP_CPUS=$(GRADE_TOP_CPUS) \
                    REVISION=1 SLICE_SRAM_MW=1.18 TOP_SRAM_MW=3.53 HANDOFF_BUILDS= HANDOFF_GRADES= HANDOFF_SDC="constraints/*.sdc constraints/1ghz" \
                    VIEW_FUNC_SDC=constraints/1ghz/egress_sched.func.sdc HANDOFF=$(abspath $(BUILD))/handoff_1ghz

.PHONY: grade-sources grade-slice grade-top grade grade-function grade-checks grade-handoff grade-revision-trial grade-demo

# ---------------------------------------------------------------- copy
$(GRADE)/keys/tree: $(GRADE_COPIED) FORCE
	$(call write_key,grade)

$(GRADE_TREE)/patched: $(GRADE)/keys/tree
	rm -rf $(GRADE_TREE) && mkdir -p $(GRADE_TREE) $(GRADE_BUILD)
	cp -p --parents $(GRADE_COPIED) $(GRADE_TREE)
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_TREE) < $$patch || exit 1; done
	for level in sched_slice egress_sched; do \
	  printf 'source [file join [file dirname [info script]] 1ghz %s.func.sdc]\n' $$level \
	    > $(GRADE_TREE)/constraints/$$level.func.sdc; \
	  if [ -f constraints/1ghz/$$level.shift.sdc ]; then \
	    printf 'source [file join [file dirname [info script]] 1ghz %s.shift.sdc]\n' $$level \
	      > $(GRADE_TREE)/constraints/$$level.shift.sdc; fi; \
	  if [ -f grade/$$level.settings.tcl ]; then \
	    cat grade/$$level.settings.tcl >> $(GRADE_TREE)/flow/$$level/settings.tcl; fi; \
	done
	ln -s ../build $(GRADE_TREE)/build
	sed -E 's#"(rtl|tb|tests)/#"$(GRADE_TREE)/\1/#g' $(GRADE_TREE)/design.json > $(GRADE)/design.json
	sed -E 's#"(rtl|tb|tests)/#"$(GRADE_TREE)/\1/#g' $(GRADE_TREE)/designs/sched_slice.json > $(GRADE)/sched_slice.json
	touch $@

grade-sources: $(GRADE_TREE)/patched

# ---------------------------------------------------------------- layout
grade-slice: $(GRADE_TREE)/patched
	$(GRADE_MAKE) slice

grade-top: grade-slice
	$(GRADE_MAKE) egress_sched-gds egress_sched-taps

grade: grade-top

# ---------------------------------------------------------------- sign-off
# The runs go to the copy's build folder, where its own checks look for
# them.
grade-function: $(GRADE_TREE)/patched
	signoff run signoff/sched_slice_1ghz.toml --only lock,design,bench
	signoff run signoff/egress_sched_1ghz.toml --only lock,design,bench

grade-checks: $(GRADE_TREE)/patched
	$(GRADE_MAKE) egress_sched-taps own-checks power-breakdown
	$(MAKE) --no-print-directory grade-demo

grade-handoff: grade
	$(GRADE_MAKE) handoff BLOCK=build/egress_sched SLICE_DONE=build/sched_slice

# ---------------------------------------------------------------- failing case
# The grade's bench must fail on the grade's RTL with the 850 MHz reset step,
# where a pause taken after a core reset ends early in real time.
GRADE_DEMO := $(GRADE)/demo_step

grade-demo: THREADS = 3
grade-demo: CPUS    = 12-14
grade-demo: $(GRADE_TREE)/patched
	rm -rf $(GRADE_DEMO) && mkdir -p $(GRADE_DEMO)
	cp -p --parents $(ECO_COPIED) $(GRADE_DEMO)
	for patch in $(filter-out grade/rtl.patch,$(GRADE_PATCHES)); do patch -s -p1 -d $(GRADE_DEMO) < $$patch || exit 1; done
	grep -q "TIME_STEP_RESET = 12'h3AD" $(GRADE_DEMO)/rtl/sched_pkg.sv
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + design["bench"]["files"]))' \
	    $(GRADE_DEMO)/design.json | sed 's|^|$(GRADE_DEMO)/|' > $(GRADE_DEMO)/files.f
	printf '%s\n' rtl/models/*.sv $(STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(STDCELL)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	    >> $(GRADE_DEMO)/files.f
	$(call simulation,egress_sched_tb,$(GRADE_DEMO)/files.f,$(GRADE_DEMO)/core_reset.log,,+test=core_reset +period_ns=1.0) || true
	test "$$(tail -n 1 $(GRADE_DEMO)/core_reset.log)" = "BENCH FAIL"
	grep -m1 "link pause of slice 1 port 3 ended after" $(GRADE_DEMO)/core_reset.log

# The metal revision change tried once on the grade's routed top
grade-revision-trial: grade-top
	$(GRADE_MAKE) revision-trial
