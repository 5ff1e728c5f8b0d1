# ============================================================================
# r13.mk : release 1.3.3, the 850 MHz part laid out anew
# ============================================================================

# Release 1.3.3 is release 1.3.1's function at 850 MHz with 16 queues per
# port, laid out as a new mask set, because its RTL changes more than a
# metal change can carry. A copy of the project takes the patches of eco/,
# keeps the 16-queue pin tables and settings, and builds both levels under
# its own build folder beside the copy. The metal change of eco.mk is the
# way release 1.3.2 was built, and make signoff no longer runs it.
R13           := $(BUILD)/r13
R13_TREE      := $(R13)/tree
R13_BUILD     := $(R13)/build
R13_PATCHES   := $(ECO_PATCHES)
R13_SIGNOFF   := $(R13_BUILD)/signoff

R13_CPUS      ?= 0-5
R13_TOP_CPUS  ?= 0-3
R13_MAKE       = $(MAKE) --no-print-directory -j1 -C $(R13_TREE) CPUS=$(R13_CPUS) TOP_CPUS=$(R13_TOP_CPUS) \
                   REVISION=1 HANDOFF_BUILDS= HANDOFF_GRADES= HANDOFF=$(abspath $(BUILD))/handoff

.PHONY: r13-sources r13-slice r13-top r13 r13-function r13-checks r13-handoff release-1.3.3-signoff

# ---------------------------------------------------------------- copy
$(R13)/keys/tree: $(GRADE_COPIED) FORCE
	$(call write_key,r13 $(R13_PATCHES))

$(R13_TREE)/patched: $(R13)/keys/tree
	$(call part_tree,r13,$(R13_TREE),$(R13_PATCHES),$(R13))

r13-sources: $(R13_TREE)/patched

# ---------------------------------------------------------------- layout
r13-slice: $(R13_TREE)/patched
	$(R13_MAKE) slice

r13-top: r13-slice
	$(R13_MAKE) egress_sched-gds egress_sched-taps egress_sched-picture

r13: r13-top

# ---------------------------------------------------------------- sign-off
r13-function: $(R13_TREE)/patched
	signoff run signoff/sched_slice_r13.toml --only lock,design,bench
	signoff run signoff/egress_sched_r13.toml --only lock,design,bench

r13-checks: $(R13_TREE)/patched
	$(R13_MAKE) egress_sched-taps own-checks power-breakdown

r13-handoff: r13
	$(R13_MAKE) handoff BLOCK=build/egress_sched SLICE_DONE=build/sched_slice

# The slice first, because the top's levels check reads the slice's run
release-1.3.3-signoff:
	signoff run signoff/sched_slice_r13.toml $(RELEASE_FLAGS) --out $(R13_SIGNOFF)/sched_slice
	signoff run signoff/egress_sched_r13.toml $(RELEASE_FLAGS) --out $(R13_SIGNOFF)/egress_sched
