# ============================================================================
# compare.mk : pause timer against its release 1.1 copy
# ============================================================================

COMPARE_OUT     := $(BUILD)/checks
COMPARE_RESULTS := $(COMPARE_OUT)/results
COMPARE_DEMO    := $(COMPARE_OUT)/demo/pause
COMPARE_SEEDS   := 1 2 3 4
COMPARE_CYCLES  := 750000

# The release 1.1 copy keeps its own RAM wrapper, and both timers gate
# their link expiry registers with the kit's clock gate.
COMPARE_RTL      = rtl/sched_pkg.sv rtl/common/clock_gate.sv rtl/common/sram_1p_64x28.sv rtl/slice/pause_timer.sv
COMPARE_BENCH    = $(MACRO_MODELS) $(STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   tests/sram_1p_64x28_release11.sv tests/pause_timer_release11.sv tests/pause_timer_compare_tb.sv

.PHONY: pause-compare pause-compare-demo

pause-compare pause-compare-demo: THREADS = 3
pause-compare pause-compare-demo: CPUS    = 12-14

# A seed passes only with a zero status and its PASS line.
# $(call compare_run,OUT,SEED)
define compare_run
	{ $(call simulation,pause_timer_compare_tb,$(1)/files.f,$(1)/seed_$(2).log,,+seed=$(2) +cycles=$(COMPARE_CYCLES)); run_status=$$?; \
	  grep -h "^seed\|^  [a-z]\|^PASS\|^FAIL" $(1)/seed_$(2).log || tail -n 20 $(1)/seed_$(2).log; \
	  grep -q "^PASS\|^FAIL" $(1)/seed_$(2).log || echo "FAIL pause_compare: seed $(2) ended without a verdict"; \
	  test $$run_status -eq 0 && grep -q "^PASS pause_compare" $(1)/seed_$(2).log; }
endef

# ============================================================================
# Comparison on the RTL
# ============================================================================

pause-compare:
	mkdir -p $(COMPARE_RESULTS) && rm -f $(COMPARE_RESULTS)/$@.txt
	rm -rf $(COMPARE_OUT)/pause && mkdir -p $(COMPARE_OUT)/pause
	printf '%s\n' $(COMPARE_RTL) $(COMPARE_BENCH) > $(COMPARE_OUT)/pause/files.f
	status=0; start=$$(date +%s); \
	for seed in $(COMPARE_SEEDS); do \
	    $(call compare_run,$(COMPARE_OUT)/pause,$$seed) >> $(COMPARE_RESULTS)/$@.txt || status=1; \
	done; \
	echo "seeds $(COMPARE_SEEDS) in $$(( $$(date +%s) - start )) s" >> $(COMPARE_RESULTS)/$@.txt; \
	cat $(COMPARE_RESULTS)/$@.txt; exit $$status

# ============================================================================
# Failing case
# ============================================================================

# A copy of the RTL whose expiry memory is read only while a link pause is
# held, so that class pauses end late
pause-compare-demo:
	rm -rf $(COMPARE_DEMO) && mkdir -p $(COMPARE_DEMO)
	cp --parents $(COMPARE_RTL) $(COMPARE_DEMO)
	patch -s -p1 -d $(COMPARE_DEMO) < tests/cases/pause_timer_link_swap.patch
	! cmp -s rtl/slice/pause_timer.sv $(COMPARE_DEMO)/rtl/slice/pause_timer.sv
	printf '%s\n' $(addprefix $(COMPARE_DEMO)/,$(COMPARE_RTL)) $(COMPARE_BENCH) > $(COMPARE_DEMO)/files.f
	! $(call compare_run,$(COMPARE_DEMO),1)
	grep "^FAIL pause_compare: [0-9]* mismatches, first at cycle [0-9]*$$" $(COMPARE_DEMO)/seed_1.log
