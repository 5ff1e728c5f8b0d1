# ============================================================================
# checks.mk : own sign-off checks and their failing cases
# ============================================================================

include tools/simulation.mk

# CHECK_VARIANT=_eco checks release 1.3.1: the metal change's layouts, its
# sign-off runs and the patched copy of the sources.
CHECK_VARIANT ?=
CHECKS        := $(BUILD)/checks$(CHECK_VARIANT)
SLICE_RUN     := sched_slice$(CHECK_VARIANT)
TOP_RUN       := egress_sched$(CHECK_VARIANT)
CHECK_SLICE_LIB := $(if $(CHECK_VARIANT),$(BUILD)/$(SLICE_RUN)/views/sched_slice_slow.lib,$(SLICE_LIB))
CHECK_TOP_RTL   := $(if $(CHECK_VARIANT),$(ECO_TOP_RTL),$(TOP_RTL))
CHECK_SYNTH     := $(if $(CHECK_VARIANT),$(ECO),$(BUILD))
RESULTS       := $(CHECKS)/results
SIGNOFF_OUT   := $(BUILD)/signoff
CHECK_THREADS ?= 3
CHECK_CPUS    ?= 12-14

FLAT_TIMING := flat-timing-func-SS flat-timing-func-FF flat-timing-shift-SS flat-timing-shift-FF
OWN_CHECKS  := scan-shift-slice scan-shift-top reset-state-rtl reset-state-netlist \
               $(FLAT_TIMING) hold-fix-slice hold-fix-top slvt-share ir-sum crossing-exceptions \
               spare-cells-slice spare-cells-top revision-netlist \
               $(if $(CHECK_VARIANT),layer-compare-slice layer-compare-top,pause-compare)
OWN_DEMOS   := scan-shift-demo reset-state-demo flat-timing-demo clock-arrival-demo \
               hold-fix-demo slvt-share-demo ir-sum-demo crossing-exceptions-demo \
               spare-cells-demo revision-demo layer-compare-demo pause-compare-demo

.PHONY: own-checks own-checks-demo layout-views scan-shift reset-state flat-timing hold-fix spare-pictures
.PHONY: $(OWN_CHECKS) $(OWN_DEMOS)

own-checks own-checks-demo layout-views $(OWN_CHECKS) $(OWN_DEMOS): THREADS = $(CHECK_THREADS)
own-checks own-checks-demo layout-views $(OWN_CHECKS) $(OWN_DEMOS): CPUS    = $(CHECK_CPUS)

# ============================================================================
# Level data
# ============================================================================

# A level is checked on the export and extraction of a sign-off run whose
# report holds the digest of the final DEF, else on the flow's final netlist
# and extraction, else on its latest layout database. RUN names the run and
# its build folder, LEVEL the design.
# $(call source_of,RUN,LEVEL)
signoff_files   = $(addprefix $(SIGNOFF_OUT)/$(1)/,layout/final.v parasitics/SS.spef parasitics/FF.spef report.json)
signoff_current = $(if $(filter 4,$(words $(wildcard $(call signoff_files,$(1))))),$(shell \
                    test -f $(BUILD)/$(1)/final/$(2).def && grep -q "$$(sha256sum < $(BUILD)/$(1)/final/$(2).def | cut -c1-64)" \
                    $(SIGNOFF_OUT)/$(1)/report.json && echo yes))
source_of = $(if $(call signoff_current,$(1),$(2)),signoff,$(if $(wildcard $(BUILD)/$(1)/final/$(2).spef),final,layout))

# $(call netlist_of,RUN,SOURCE,LEVEL) and $(call spef_of,RUN,SOURCE,CORNER,LEVEL)
netlist_of = $(if $(filter signoff,$(2)),$(SIGNOFF_OUT)/$(1)/layout/final.v,$(if $(filter final,$(2)),$(BUILD)/$(1)/final/$(3).v,$(CHECKS)/layout/$(3).v))
spef_of    = $(if $(filter signoff,$(2)),$(SIGNOFF_OUT)/$(1)/parasitics/$(3).spef,$(if $(filter final,$(2)),$(BUILD)/$(1)/final/$(4).spef,$(CHECKS)/layout/$(4).spef))

# The last stage database in flow order that is newer than every stage
# before it, so that a stage left from an earlier run is passed over.
latest_stage = $(shell last=; for stage in $(1); do [ -f $$stage ] || break; \
                 [ -z "$$last" ] || [ $$stage -nt $$last ] || break; last=$$stage; done; echo $$last)

SLICE_PLACED_DB := $(SLICE)/4_place.odb
TOP_PLACED_DB   := $(TOP)/place.odb

before_tree = $(and $(filter layout,$(1)),$(filter $(SLICE_PLACED_DB) $(TOP_PLACED_DB),$(2)))
routed      = $(if $(filter %7_route.odb %8_eco.odb %/route.odb,$(1)),1,0)
stage_of    = $(if $(findstring /final/,$(1)),final,$(notdir $(basename $(1))))
describe    = $(if $(filter signoff,$(1)),export and extraction of the sign-off run on the final DEF,$(if \
                $(filter final,$(1)),final netlist and extracted parasitics of the flow,$(2) with $(if \
                $(filter 1,$(call routed,$(2))),extracted,estimated) parasitics))

# The data are looked up only when a target of this file is asked for, so
# that the flow's own targets do not wait for it.
OWN_GOALS := own-checks own-checks-demo layout-views scan-shift reset-state flat-timing hold-fix \
             $(OWN_CHECKS) $(OWN_DEMOS)
ifneq ($(filter $(OWN_GOALS),$(MAKECMDGOALS)),)

SLICE_STAGE_DB  := $(call latest_stage,$(addprefix $(BUILD)/$(SLICE_RUN)/,4_place.odb 5_cts.odb 6_groute.odb 7_route.odb 8_eco.odb))
TOP_STAGE_DB    := $(call latest_stage,$(addprefix $(BUILD)/$(TOP_RUN)/,place.odb cts.odb route.odb))

SLICE_SOURCE  := $(call source_of,$(SLICE_RUN),sched_slice)
TOP_SOURCE    := $(call source_of,$(TOP_RUN),egress_sched)
SLICE_CHECKED := $(call netlist_of,$(SLICE_RUN),$(SLICE_SOURCE),sched_slice)
TOP_CHECKED   := $(call netlist_of,$(TOP_RUN),$(TOP_SOURCE),egress_sched)
SLICE_SPEF_SS := $(call spef_of,$(SLICE_RUN),$(SLICE_SOURCE),SS,sched_slice)
SLICE_SPEF_FF := $(call spef_of,$(SLICE_RUN),$(SLICE_SOURCE),FF,sched_slice)
TOP_SPEF_SS   := $(call spef_of,$(TOP_RUN),$(TOP_SOURCE),SS,egress_sched)
TOP_SPEF_FF   := $(call spef_of,$(TOP_RUN),$(TOP_SOURCE),FF,egress_sched)

# Clocks are propagated once both levels hold their trees.
TREE_BUILT := $(if $(call before_tree,$(SLICE_SOURCE),$(SLICE_STAGE_DB))$(call before_tree,$(TOP_SOURCE),$(TOP_STAGE_DB)),0,1)

# Hold-fix area and SLVT share read the final DEF, else the DEF of the
# stage database above.
SLICE_DEF := $(firstword $(wildcard $(BUILD)/$(SLICE_RUN)/final/sched_slice.def) $(SLICE_STAGE_DB:.odb=.def))
TOP_DEF   := $(firstword $(wildcard $(BUILD)/$(TOP_RUN)/final/egress_sched.def) $(TOP_STAGE_DB:.odb=.def))

endif

# $(call write_views,DATABASE,FOLDER,LEVEL,ENVIRONMENT)
define write_views
	mkdir -p $(2) && test -f $(1)
	LEVEL_DB=$(1) ROUTED=$(call routed,$(1)) LEVEL_NETLIST=$(2)/$(3).v LEVEL_SPEF=$(2)/$(3).spef $(4) \
	    $(PNR_RUN) scripts/layout_views.tcl > $(2)/$(3).log 2>&1 || { tail -n 20 $(2)/$(3).log; exit 1; }
endef

# Views of the stage databases are written afresh at every run, because
# they take seconds and no stage of the flow is made a prerequisite here.
layout-views:
	test -f $(CHECK_SLICE_LIB)
	$(if $(filter layout,$(SLICE_SOURCE)),$(call write_views,$(SLICE_STAGE_DB),$(CHECKS)/layout,sched_slice))
	$(if $(filter layout,$(TOP_SOURCE)),$(call write_views,$(TOP_STAGE_DB),$(CHECKS)/layout,egress_sched,SLICE_LIB=$(CHECK_SLICE_LIB)))

LAYOUT_VIEWS := $(if $(filter layout,$(SLICE_SOURCE) $(TOP_SOURCE)),layout-views)

# ============================================================================
# Summary
# ============================================================================

# Every check writes its verdict lines to a file of its own. One that ends
# without a line is counted as failed.
own-checks:
	rm -rf $(RESULTS)
	$(MAKE) --no-print-directory -k $(OWN_CHECKS); status=$$?; \
	echo "sched_slice: $(call describe,$(SLICE_SOURCE),$(SLICE_STAGE_DB))"; \
	echo "egress_sched: $(call describe,$(TOP_SOURCE),$(TOP_STAGE_DB))"; \
	echo "clocks: $(if $(filter 1,$(TREE_BUILT)),propagated,ideal)"; \
	for check in $(OWN_CHECKS); do \
	    grep -hs "^PASS\|^FAIL" $(RESULTS)/$$check.txt || echo "FAIL $$check: no verdict"; \
	done | tee $(RESULTS)/summary.txt; \
	echo "$$(grep -c '^PASS' $(RESULTS)/summary.txt) passed, $$(grep -c '^FAIL' $(RESULTS)/summary.txt) failed"; \
	! grep -q "^FAIL" $(RESULTS)/summary.txt && exit $$status

own-checks-demo: $(OWN_DEMOS)

# ============================================================================
# Scan shift
# ============================================================================

SCAN_FLOP    := ^\s*SDF[HL]\w*_ASAP7_75t_\w+\s
PLAIN_FLOP   := ^\s*DFF\w*_ASAP7_75t_\w+\s
SPARE_FLOP   := ^\s*DFF\w*_ASAP7_75t_\w+\s+spare_c[0-9]+_dff\s
STDCELL      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS  := $(addprefix $(STDCELL)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MACRO_MODELS := $(wildcard rtl/models/*.sv)

# The kit ships models of the RVT cells only. A netlist copy takes every
# cell under its RVT name, because the flavours differ in timing alone.
RVT_NAMES    := s/(_ASAP7_75t)_(L|SL)\b/\1_R/g

# $(call scan_prepare,OUT,SLICE_NETLIST,TOP_NETLIST)
# The spare flops, whose clock and data are tied low, are taken out of the
# copy: with them the simulator ran the top's shift some 200 times slower
# (2,000 of 17,393 cycles in 90 s, against all of them in 3 s without).
SPARE_FLOP_CELL := /^\s*DFF\w*_ASAP7_75t_\w+\s+spare_c[0-9]+_dff\s*\(/,/\);\s*$$/d

define scan_prepare
	rm -rf $(1) && mkdir -p $(1)
	test -f $(2) $(if $(3),&& test -f $(3))
	sed -E -e '$(RVT_NAMES)' -e '$(SPARE_FLOP_CELL)' $(2) $(3) > $(1)/netlist.v
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(1)/netlist.v scripts/scan_shift_tb.sv > $(1)/files.f
endef

# Flop counts of the design: each slice copy counts once per instance. The
# spare flops stand off the chains by design and are not counted.
# $(call scan_run,OUT,SLICE_NETLIST,TOP_NETLIST,CHAINS)
SCAN_PARAMETERS = TOP_LEVEL=$(if $(3),1,0) CHAINS=$(4) SCAN_FLOPS=$$scan PLAIN_FLOPS=$$plain
define scan_run
	{ copies=$(if $(3),$$(grep -cE '^\s*sched_slice\s' $(3)),1); \
	  scan=$$(( copies * $$(grep -cE '$(SCAN_FLOP)' $(2)) $(if $(3),+ $$(grep -cE '$(SCAN_FLOP)' $(3))) )); \
	  plain=$$(( copies * $$(grep -E '$(PLAIN_FLOP)' $(2) | grep -cvE '$(SPARE_FLOP)') \
	      $(if $(3),+ $$(grep -E '$(PLAIN_FLOP)' $(3) | grep -cvE '$(SPARE_FLOP)')) )); \
	  $(call simulation,scan_shift_tb,$(1)/files.f,$(1)/simulation.log,$(SCAN_PARAMETERS),,netlist); status=$$?; \
	  grep -h "^chain\|^PASS\|^FAIL" $(1)/simulation.log || tail -n 20 $(1)/simulation.log; \
	  test $$status -eq 0 && grep -q "^PASS scan_shift" $(1)/simulation.log; }
endef

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(LAYOUT_VIEWS)
	mkdir -p $(RESULTS) && rm -f $(RESULTS)/$@.txt
	$(call scan_prepare,$(CHECKS)/scan/sched_slice,$(SLICE_CHECKED))
	$(call scan_run,$(CHECKS)/scan/sched_slice,$(SLICE_CHECKED),,4) > $(RESULTS)/$@.txt; status=$$?; cat $(RESULTS)/$@.txt; exit $$status

# Until the top's own chains are stitched, chains 16 to 18 fail here.
scan-shift-top: $(LAYOUT_VIEWS)
	mkdir -p $(RESULTS) && rm -f $(RESULTS)/$@.txt
	$(call scan_prepare,$(CHECKS)/scan/egress_sched,$(SLICE_CHECKED),$(TOP_CHECKED))
	$(call scan_run,$(CHECKS)/scan/egress_sched,$(SLICE_CHECKED),$(TOP_CHECKED),19) > $(RESULTS)/$@.txt; status=$$?; cat $(RESULTS)/$@.txt; exit $$status

# The slice netlist with the scan input of its first scan flop left open
scan-shift-demo: $(LAYOUT_VIEWS)
	mkdir -p $(CHECKS)/demo
	sed -f tests/cases/scan_chain_cut.sed $(SLICE_CHECKED) > $(CHECKS)/demo/scan_chain_cut.v
	! cmp -s $(SLICE_CHECKED) $(CHECKS)/demo/scan_chain_cut.v
	$(call scan_prepare,$(CHECKS)/demo/scan,$(CHECKS)/demo/scan_chain_cut.v)
	! $(call scan_run,$(CHECKS)/demo/scan,$(CHECKS)/demo/scan_chain_cut.v,,4)
	grep -q "^FAIL scan_shift sched_slice: 1 of 4 chains broken" $(CHECKS)/demo/scan/simulation.log

# ============================================================================
# Four-state check after reset
# ============================================================================

# RTL instantiates the kit's clock gate, whose model is in the sequential
# set, and its tie cells, whose models are in the simple set.
RESET_RTL := $(CHECK_TOP_RTL) $(MACRO_MODELS) $(STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
             $(STDCELL)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# $(call reset_run,OUT,PLUSARGS,NETLIST)
define reset_run
	{ $(call simulation,reset_state_tb,$(1)/files.f,$(1)/simulation.log,,$(2),$(3)); status=$$?; \
	  grep -h "^ \|^PASS\|^FAIL" $(1)/simulation.log || tail -n 20 $(1)/simulation.log; \
	  test $$status -eq 0 && grep -q "^PASS reset_state" $(1)/simulation.log; }
endef

reset-state: reset-state-rtl reset-state-netlist

reset-state-rtl:
	mkdir -p $(RESULTS) && rm -f $(RESULTS)/$@.txt
	rm -rf $(CHECKS)/reset/rtl && mkdir -p $(CHECKS)/reset/rtl
	printf '%s\n' $(RESET_RTL) scripts/reset_state_tb.sv > $(CHECKS)/reset/rtl/files.f
	$(call reset_run,$(CHECKS)/reset/rtl) > $(RESULTS)/$@.txt; status=$$?; cat $(RESULTS)/$@.txt; exit $$status

# Synthesized netlists of both levels, from X with the kit's cell models
reset-state-netlist:
	mkdir -p $(RESULTS) && rm -f $(RESULTS)/$@.txt
	rm -rf $(CHECKS)/reset/netlist && mkdir -p $(CHECKS)/reset/netlist
	test -f $(CHECK_SYNTH)/egress_sched/synth/egress_sched.v && test -f $(CHECK_SYNTH)/sched_slice/synth/sched_slice.v
	sed -E '$(RVT_NAMES)' $(CHECK_SYNTH)/egress_sched/synth/egress_sched.v $(CHECK_SYNTH)/sched_slice/synth/sched_slice.v \
	    > $(CHECKS)/reset/netlist/netlist.v
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(CHECKS)/reset/netlist/netlist.v scripts/reset_state_tb.sv \
	    > $(CHECKS)/reset/netlist/files.f
	$(call reset_run,$(CHECKS)/reset/netlist,+view=netlist,netlist) > $(RESULTS)/$@.txt; status=$$?; cat $(RESULTS)/$@.txt; exit $$status

# A copy of the RTL in which grant_valid is left out of the grant register's reset
reset-state-demo:
	rm -rf $(CHECKS)/demo/reset && mkdir -p $(CHECKS)/demo/reset/source
	cp --parents $(TOP_RTL) $(CHECKS)/demo/reset/source
	patch -s -p1 -d $(CHECKS)/demo/reset/source < tests/cases/reset_state_no_grant_reset.patch
	printf '%s\n' $(addprefix $(CHECKS)/demo/reset/source/,$(TOP_RTL)) $(MACRO_MODELS) \
	    $(STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(STDCELL)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	    scripts/reset_state_tb.sv > $(CHECKS)/demo/reset/files.f
	! $(call reset_run,$(CHECKS)/demo/reset)
	grep -q "^FAIL reset_state rtl" $(CHECKS)/demo/reset/simulation.log

# ============================================================================
# Flat timing, clock insertion and skew
# ============================================================================

# $(call flat_session,MODE,CORNER,OUT,EXTRA_SDC,TREE_BUILT,SLICE_NETLIST,SLICE_SPEF,TOP_NETLIST,TOP_SPEF)
flat_session = MODE=$(1) CORNER=$(2) SDC=constraints/egress_sched.$(1).sdc EXTRA_SDC=$(4) CLOCK_TREE_BUILT=$(5) \
    SLICE_NETLIST=$(6) SLICE_SPEF=$(7) TOP_NETLIST=$(8) TOP_SPEF=$(9) \
    REPORT=$(3).txt $(PNR_RUN) scripts/flat_timing.tcl > $(3).log 2>&1

flat-timing: $(FLAT_TIMING)

$(FLAT_TIMING): flat-timing-%: $(LAYOUT_VIEWS)
	mkdir -p $(RESULTS) $(CHECKS)/flat && rm -f $(RESULTS)/$@.txt $(CHECKS)/flat/$*.txt
	$(call flat_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(CHECKS)/flat/$*,,$(TREE_BUILT),$(SLICE_CHECKED),$(SLICE_SPEF_$(word 2,$(subst -, ,$*))),$(TOP_CHECKED),$(TOP_SPEF_$(word 2,$(subst -, ,$*)))); \
	status=$$?; grep -h "^PASS\|^FAIL" $(CHECKS)/flat/$*.log > $(RESULTS)/$@.txt || tail -n 20 $(CHECKS)/flat/$*.log; \
	cat $(RESULTS)/$@.txt; exit $$status

# 300 ps of hold uncertainty on clk, as if the slices' trees stood that far
# apart. Then grant outputs timed against clk, whose common clock path with
# the launching slice the neighbour behind the pin never shares.
flat-timing-demo: $(LAYOUT_VIEWS)
	mkdir -p $(CHECKS)/demo
	! $(call flat_session,func,FF,$(CHECKS)/demo/flat_hold_skew,tests/cases/flat_hold_skew.sdc,$(TREE_BUILT),$(SLICE_CHECKED),$(SLICE_SPEF_FF),$(TOP_CHECKED),$(TOP_SPEF_FF))
	grep "^FAIL hold_slice_to_slice" $(CHECKS)/demo/flat_hold_skew.txt
	! $(call flat_session,func,SS,$(CHECKS)/demo/flat_port_reference,tests/cases/flat_port_reference.sdc,$(TREE_BUILT),$(SLICE_CHECKED),$(SLICE_SPEF_SS),$(TOP_CHECKED),$(TOP_SPEF_SS))
	grep "^FAIL ports_setup .* [1-9][0-9]* not on a virtual clock (.*grant_valid" $(CHECKS)/demo/flat_port_reference.txt

# The placed databases timed with propagated clocks. Each slice clock net
# still drives every flop without a tree, so insertion and skew must fail.
# Then the checked layout with a 15% late derate on the clock network, which
# leaves the nominal spread alone but must fail skew, insertion still passing.
clock-arrival-demo: $(LAYOUT_VIEWS)
	test -f $(SLICE_LIB)
	$(call write_views,$(SLICE_PLACED_DB),$(CHECKS)/demo/placed,sched_slice)
	$(call write_views,$(TOP_PLACED_DB),$(CHECKS)/demo/placed,egress_sched,SLICE_LIB=$(SLICE_LIB))
	! $(call flat_session,func,SS,$(CHECKS)/demo/clock_no_tree,,1,$(CHECKS)/demo/placed/sched_slice.v,$(CHECKS)/demo/placed/sched_slice.spef,$(CHECKS)/demo/placed/egress_sched.v,$(CHECKS)/demo/placed/egress_sched.spef)
	grep "^FAIL clock_insertion" $(CHECKS)/demo/clock_no_tree.txt
	grep "^FAIL clock_skew" $(CHECKS)/demo/clock_no_tree.txt
	! $(call flat_session,func,SS,$(CHECKS)/demo/clock_late_derate,tests/cases/clock_late_derate.sdc,$(TREE_BUILT),$(SLICE_CHECKED),$(SLICE_SPEF_SS),$(TOP_CHECKED),$(TOP_SPEF_SS))
	grep "^PASS clock_insertion" $(CHECKS)/demo/clock_late_derate.txt
	grep "^FAIL clock_skew" $(CHECKS)/demo/clock_late_derate.txt

# ============================================================================
# Hold-fix area and SLVT share
# ============================================================================

hold-fix: hold-fix-slice hold-fix-top

hold-fix-slice:
	mkdir -p $(RESULTS)
	python3 scripts/hold_fix_area.py sched_slice $(SLICE_DEF) $(call stage_of,$(SLICE_DEF)) > $(RESULTS)/$@.txt; \
	status=$$?; cat $(RESULTS)/$@.txt; exit $$status

hold-fix-top:
	mkdir -p $(RESULTS)
	python3 scripts/hold_fix_area.py egress_sched $(TOP_DEF) $(call stage_of,$(TOP_DEF)) > $(RESULTS)/$@.txt; \
	status=$$?; cat $(RESULTS)/$@.txt; exit $$status

# The placed slice with hold repaired to a 150 ps margin
hold-fix-demo:
	mkdir -p $(CHECKS)/demo
	test -f $(SLICE_PLACED_DB)
	DB_IN=$(SLICE_PLACED_DB) SDC=$(SLICE_SDC) DEF_OUT=$(CHECKS)/demo/hold_fix_overrepair.def \
	    $(PNR_RUN) tests/cases/hold_fix_overrepair.tcl > $(CHECKS)/demo/hold_fix_overrepair.log 2>&1 \
	    || { tail -n 20 $(CHECKS)/demo/hold_fix_overrepair.log; exit 1; }
	! python3 scripts/hold_fix_area.py sched_slice $(CHECKS)/demo/hold_fix_overrepair.def demo > $(CHECKS)/demo/hold_fix.txt
	cat $(CHECKS)/demo/hold_fix.txt
	grep -q "^FAIL hold_fix sched_slice" $(CHECKS)/demo/hold_fix.txt

slvt-share:
	mkdir -p $(RESULTS)
	python3 scripts/slvt_share.py $(SLICE_DEF) $(TOP_DEF) $(call stage_of,$(SLICE_DEF))/$(call stage_of,$(TOP_DEF)) \
	    > $(RESULTS)/$@.txt; status=$$?; cat $(RESULTS)/$@.txt; exit $$status

# The slice with every cell swapped to SLVT
slvt-share-demo:
	mkdir -p $(CHECKS)/demo
	sed -f tests/cases/slvt_everywhere.sed $(SLICE_DEF) > $(CHECKS)/demo/slvt_everywhere.def
	! python3 scripts/slvt_share.py $(CHECKS)/demo/slvt_everywhere.def $(TOP_DEF) demo > $(CHECKS)/demo/slvt_share.txt
	cat $(CHECKS)/demo/slvt_share.txt
	grep -q "^FAIL slvt_share sched_slice" $(CHECKS)/demo/slvt_share.txt

# ============================================================================
# Metal revision on the final netlists
# ============================================================================

# BLOCK_INFO read over AHB from the routed netlists of both levels, which
# the sign-off bench does not run at a release
REVISION        ?= $(if $(CHECK_VARIANT),1,0)
SELECTION_RULES ?= 0
REVISION_BENCH  := tb/sched_model.sv tb/ahb_master.sv tests/revision_tb.sv

# $(call revision_run,OUT,REVISION)
define revision_run
	{ $(call simulation,revision_tb,$(1)/files.f,$(1)/simulation.log,,+revision=$(2) +rules=$(SELECTION_RULES),netlist); status=$$?; \
	  grep -h "^BLOCK_INFO\|BENCH" $(1)/simulation.log || tail -n 20 $(1)/simulation.log; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(1)/simulation.log)" = "BENCH PASS"; }
endef

define revision_prepare
	rm -rf $(1) && mkdir -p $(1)
	test -f $(SLICE_CHECKED) && test -f $(TOP_CHECKED)
	sed -E '$(RVT_NAMES)' $(TOP_CHECKED) $(SLICE_CHECKED) > $(1)/netlist.v
	printf '%s\n' rtl/sched_pkg.sv $(CELL_MODELS) $(MACRO_MODELS) $(1)/netlist.v $(REVISION_BENCH) > $(1)/files.f
endef

revision-netlist: $(LAYOUT_VIEWS)
	mkdir -p $(RESULTS) && rm -f $(RESULTS)/$@.txt
	$(call revision_prepare,$(CHECKS)/revision)
	$(call revision_run,$(CHECKS)/revision,$(REVISION)) > $(CHECKS)/revision/verdict.txt; status=$$?; \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict revision_netlist: BLOCK_INFO[19:16] expected $(REVISION), $$(grep -ho 'revision [0-9]*' $(CHECKS)/revision/verdict.txt | head -n 1 || echo 'no read')" \
	    > $(RESULTS)/$@.txt; cat $(CHECKS)/revision/verdict.txt $(RESULTS)/$@.txt; exit $$status

# The same netlists held to the other revision
revision-demo: $(LAYOUT_VIEWS)
	$(call revision_prepare,$(CHECKS)/demo/revision)
	! $(call revision_run,$(CHECKS)/demo/revision,$(if $(filter 1,$(REVISION)),0,1))
	grep "BENCH FAIL" $(CHECKS)/demo/revision/simulation.log

# ============================================================================
# Spare cells
# ============================================================================

# Reach from any register to a cluster, as the specification states it.
# The top's clusters hold eight kinds.
SPARE_LEFS        := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
                       asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                       fakeregfile_32x46.lef fakeram7_64x28.lef fakeram_256x64.lef)
SLICE_SPARE_REACH := 15
TOP_SPARE_REACH   := 40
TOP_SPARE_KINDS   := inv0,buf,nand2,nor2,and2,ao22,dff,tie
SLICE_SPARES_USED := $(BUILD)/sched_slice_eco/reports/10_eco_spares.rpt

# The spares that the metal change took, from its report
spares_used = $$(awk '/^spare_c/ {print $$1}' $(1) | paste -sd, -)

# $(call spare_check,LEVEL,DEF,REACH,OPTIONS,RESULT)
define spare_check
	mkdir -p $(RESULTS) $(CHECKS)/spares && rm -f $(5)
	python3 scripts/spare_cells.py --max-distance $(3) $(4) --report $(CHECKS)/spares/$(1).txt $(2) $(SPARE_LEFS) \
	    $(BUILD)/$(SLICE_RUN)/views/sched_slice.lef > /dev/null; status=$$?; \
	sed -n 's/^spare_cells: \(PASS\|FAIL\)\(.*\)$$/\1 spare_cells $(1)\2/p' $(CHECKS)/spares/$(1).txt > $(5); \
	grep -h "^spare share\|worst" $(CHECKS)/spares/$(1).txt | sed 's/^ */  /' >> $(5); cat $(5); exit $$status
endef

spare-cells-slice:
	$(call spare_check,sched_slice,$(SLICE_DEF),$(SLICE_SPARE_REACH),$(if $(CHECK_VARIANT),--used $(call spares_used,$(SLICE_SPARES_USED)),--base),$(RESULTS)/$@.txt)

# The top's metal change takes no spare.
spare-cells-top:
	$(call spare_check,egress_sched,$(TOP_DEF),$(TOP_SPARE_REACH),--kinds $(TOP_SPARE_KINDS) --base,$(RESULTS)/$@.txt)

# The changed slice taken as one that no change has touched, and release
# 1.3's slice held to a third of its reach
spare-cells-demo:
	mkdir -p $(CHECKS)/demo
	test -f $(SLICE_SPARES_USED)
	! python3 scripts/spare_cells.py --max-distance $(SLICE_SPARE_REACH) --base \
	    $(BUILD)/sched_slice_eco/final/sched_slice.def $(SPARE_LEFS) > $(CHECKS)/demo/spares_taken.txt
	grep "^FAIL unused spares" $(CHECKS)/demo/spares_taken.txt
	! python3 scripts/spare_cells.py --max-distance 5 --base $(BUILD)/sched_slice/final/sched_slice.def $(SPARE_LEFS) \
	    > $(CHECKS)/demo/spares_far.txt
	grep "^FAIL register distance" $(CHECKS)/demo/spares_far.txt

# Placement pictures of both levels with their spares, and of the changed
# slice with the spares taken and their nets, for the run records
PICTURE_LEFS = $(addprefix --lef ,$(SPARE_LEFS) $(BUILD)/sched_slice/views/sched_slice.lef)

spare-pictures:
	mkdir -p $(CHECKS)/pictures
	$(PYTHON_EXE) scripts/spare_picture.py --def $(BUILD)/sched_slice/final/sched_slice.def $(PICTURE_LEFS) \
	    --title "sched_slice release 1.3, spare cells" --out $(CHECKS)/pictures/sched_slice_spares.png
	$(PYTHON_EXE) scripts/spare_picture.py --def $(BUILD)/egress_sched/final/egress_sched.def $(PICTURE_LEFS) \
	    --title "egress_sched release 1.3, spare cells" --out $(CHECKS)/pictures/egress_sched_spares.png
	$(PYTHON_EXE) scripts/spare_picture.py --def $(BUILD)/sched_slice_eco/final/sched_slice.def $(PICTURE_LEFS) \
	    --used $(call spares_used,$(SLICE_SPARES_USED)) --title "sched_slice release 1.3.1, spares taken" \
	    --out $(CHECKS)/pictures/sched_slice_eco_spares.png

# ============================================================================
# Layers changed by the metal change
# ============================================================================

# $(call layer_check,LEVEL,BEFORE,AFTER,RESULT)
define layer_check
	mkdir -p $(RESULTS) $(CHECKS)/layers && rm -f $(4)
	$(PINNED) $(PYTHON_EXE) scripts/layer_compare.py --allow metal --report $(CHECKS)/layers/$(1).txt $(2) $(3) > /dev/null; \
	status=$$?; sed -n 's/^layer compare: \(PASS\|FAIL\)\(.*\)$$/\1 layer_compare $(1)\2/p' $(CHECKS)/layers/$(1).txt > $(4); \
	test -s $(4) || echo "FAIL layer_compare $(1): no verdict" > $(4); cat $(4); exit $$status
endef

layer-compare-slice:
	$(call layer_check,sched_slice,$(BUILD)/sched_slice/final/sched_slice.gds,$(BUILD)/sched_slice_eco/final/sched_slice.gds,$(RESULTS)/$@.txt)

layer-compare-top:
	$(call layer_check,egress_sched,$(BUILD)/egress_sched/final/egress_sched.gds,$(BUILD)/egress_sched_eco/final/egress_sched.gds,$(RESULTS)/$@.txt)

# The changed slice with one inverter moved by four sites
layer-compare-demo:
	mkdir -p $(CHECKS)/demo
	$(PYTHON_EXE) tests/cases/gds_moved_cell.py $(BUILD)/sched_slice_eco/final/sched_slice.gds $(CHECKS)/demo/moved_cell.gds
	! $(PINNED) $(PYTHON_EXE) scripts/layer_compare.py --allow metal $(BUILD)/sched_slice/final/sched_slice.gds \
	    $(CHECKS)/demo/moved_cell.gds > $(CHECKS)/demo/moved_cell.txt
	grep "^layer compare: FAIL (instances differ" $(CHECKS)/demo/moved_cell.txt

# ============================================================================
# IR drop of both levels
# ============================================================================

ir-sum:
	mkdir -p $(RESULTS)
	python3 scripts/ir_sum.py $(SIGNOFF_OUT)/$(SLICE_RUN)/report.json $(SIGNOFF_OUT)/$(TOP_RUN)/report.json \
	    $(BUILD)/$(SLICE_RUN)/final/sched_slice.def $(BUILD)/$(TOP_RUN)/final/egress_sched.def > $(RESULTS)/$@.txt; status=$$?; \
	cat $(RESULTS)/$@.txt; exit $$status

# Drops that add to 3.05% on VDD, and a report whose drop was not measured
ir-sum-demo:
	! python3 scripts/ir_sum.py tests/cases/ir_sum_slice.json tests/cases/ir_sum_top.json
	! python3 scripts/ir_sum.py tests/cases/ir_sum_slice.json tests/cases/ir_sum_no_drop.json

# ============================================================================
# Workload power breakdown
# ============================================================================

# The power check's per-instance table of each level, split by unit, cell
# class and clock gate. The macro estimates are the specification's, and the
# sum must equal the level's power_mw. A speed grade scales them.
POWER_OUT    := $(CHECKS)/power
SLICE_SRAM_MW ?= 1.0
TOP_SRAM_MW   ?= 3.0
power_figure  = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
                  $(SIGNOFF_OUT)/$(1)/report.json)
power_inputs  = --instances $(SIGNOFF_OUT)/$(1)/power/instances.tsv --activity $(SIGNOFF_OUT)/$(1)/activity/activity.tcl \
                --def $(BUILD)/$(1)/final/$(2).def --expect-mw $(call power_figure,$(1))

.PHONY: power-breakdown
power-breakdown:
	mkdir -p $(POWER_OUT)
	python3 scripts/power_breakdown.py $(call power_inputs,$(SLICE_RUN),sched_slice) \
	    --macro-mw fakeregfile_32x46=$(SLICE_SRAM_MW) --macro-mw fakeram7_64x28=$(SLICE_SRAM_MW) --out $(POWER_OUT)/sched_slice.txt
	python3 scripts/power_breakdown.py $(call power_inputs,$(TOP_RUN),egress_sched) --clock clk --clock hclk \
	    --macro-mw fakeram_256x64=$(TOP_SRAM_MW) --macro-mw sched_slice=$(call power_figure,$(SLICE_RUN)) \
	    --out $(POWER_OUT)/egress_sched.txt
	sed -n '/^1 Totals/,/^3 Units/p' $(POWER_OUT)/sched_slice.txt $(POWER_OUT)/egress_sched.txt

# ============================================================================
# Exceptions between the clocks
# ============================================================================

# $(call crossing_session,MODE,NETLIST,OUT,EXTRA_SDC,SDC)
crossing_session = MODE=$(1) SDC=$(or $(5),constraints/egress_sched.$(1).sdc) EXTRA_SDC=$(4) \
    NETLIST=$(2) SPEF=$(TOP_SPEF_SS) SLICE_LIB=$(CHECK_SLICE_LIB) \
    REPORT=$(3).txt $(PNR_RUN) scripts/crossing_exceptions.tcl > $(3).log 2>&1

crossing-exceptions: $(LAYOUT_VIEWS)
	mkdir -p $(RESULTS) $(CHECKS)/crossing && rm -f $(RESULTS)/$@.txt
	status=0; for mode in func shift; do \
	    $(call crossing_session,$$mode,$(TOP_CHECKED),$(CHECKS)/crossing/$$mode) || status=1; \
	    grep -h "^PASS\|^FAIL" $(CHECKS)/crossing/$$mode.log >> $(RESULTS)/$@.txt \
	        || { tail -n 20 $(CHECKS)/crossing/$$mode.log; echo "FAIL crossing_exceptions $$mode: no verdict" >> $(RESULTS)/$@.txt; }; \
	done; cat $(RESULTS)/$@.txt; exit $$status

# A core register added to the netlist that feeds a fabric register is timed
# and fails, is bounded by the old clock-to-clock exceptions, and is left
# untimed by a false path. Constraints without the request toggle's bound
# leave that crossing timed as if it were synchronous.
CROSSING_DEMO := $(CHECKS)/demo/crossing

crossing-exceptions-demo: $(LAYOUT_VIEWS)
	rm -rf $(CROSSING_DEMO) && mkdir -p $(CROSSING_DEMO)/constraints
	sed -f tests/cases/crossing_unlisted_path.sed $(TOP_CHECKED) > $(CROSSING_DEMO)/unlisted.v
	! cmp -s $(TOP_CHECKED) $(CROSSING_DEMO)/unlisted.v
	! $(call crossing_session,func,$(CROSSING_DEMO)/unlisted.v,$(CROSSING_DEMO)/timed)
	grep "^FAIL unlisted_paths .*(unlisted_core_flop to unlisted_fabric_flop/D)" $(CROSSING_DEMO)/timed.txt
	! $(call crossing_session,func,$(CROSSING_DEMO)/unlisted.v,$(CROSSING_DEMO)/clock_to_clock,tests/cases/crossing_clock_to_clock.sdc)
	grep "^FAIL exception_scope .*(unlisted_core_flop to unlisted_fabric_flop/D)" $(CROSSING_DEMO)/clock_to_clock.txt
	! $(call crossing_session,func,$(CROSSING_DEMO)/unlisted.v,$(CROSSING_DEMO)/cut,tests/cases/crossing_cut_path.sdc)
	grep "^FAIL untimed_paths .*(unlisted_core_flop to unlisted_fabric_flop/D)" $(CROSSING_DEMO)/cut.txt
	sed -f tests/cases/crossing_toggle_unbounded.sed constraints/egress_sched.sdc > $(CROSSING_DEMO)/constraints/egress_sched.sdc
	! cmp -s constraints/egress_sched.sdc $(CROSSING_DEMO)/constraints/egress_sched.sdc
	cp constraints/egress_sched.func.sdc $(CROSSING_DEMO)/constraints/
	! $(call crossing_session,func,$(TOP_CHECKED),$(CROSSING_DEMO)/unbounded,,$(CROSSING_DEMO)/constraints/egress_sched.func.sdc)
	grep "^FAIL crossing_bounds .*u_request_sync" $(CROSSING_DEMO)/unbounded.txt
