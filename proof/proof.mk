# ============================================================================
# proof.mk : re-grant proof of release 2.0 and its failing run on 1.3.1
# ============================================================================

# Release 1.3.1 is the frozen RTL with eco/rtl.patch, release 2.0 that copy
# with r2/rtl.patch on top. Each target patches a fresh copy under
# $(PROOF), turns its clock gates into flop enables and runs the property
# checker there, pinned to PROOF_CPUS.
BUILD        ?= build
PROOF        := $(BUILD)/proof
PROOF_CPUS   ?= 6-9
PROOF_JOBS   ?= 4
PROOF_RTL    := rtl/sched_pkg.sv $(wildcard rtl/slice/*.sv) $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv)
PROOF_FILES  := proof/regrant_proof.sv proof/regrant_invariants.svh proof/sram_cut.sv

.PHONY: proof proof-old

# $(call proof_copy,DIR,PATCHES,SBY)
define proof_copy
	rm -rf $(1) && mkdir -p $(1)/src
	cp --parents $(PROOF_RTL) $(1)/src
	for patch in $(2); do patch -s -p1 -d $(1)/src < $$patch || exit 1; done
	python3 proof/ungate.py $(1)/src/rtl/slice/*.sv > $(1)/ungate.log
	cp $(PROOF_FILES) $(3) $(1)/
	{ realpath $(1)/src/rtl/sched_pkg.sv $(1)/src/rtl/slice/*.sv; echo sram_cut.sv; echo regrant_proof.sv; } \
	    > $(1)/sources.f
endef

# $(call proof_run,DIR,SBY)
define proof_run
	cd $(1) && taskset -c $(PROOF_CPUS) sby -f -j $(PROOF_JOBS) --prefix run $(notdir $(2)) > sby.log 2>&1; \
	    status=$$?; python3 $(CURDIR)/proof/report.py $(abspath $(1)) $(notdir $(2)); exit $$status
endef

proof:
	@test -f r2/rtl.patch || { echo "proof: r2/rtl.patch is missing"; exit 1; }
	$(call proof_copy,$(PROOF)/r2,eco/rtl.patch r2/rtl.patch,proof/regrant.sby)
	$(call proof_run,$(PROOF)/r2,proof/regrant.sby)

proof-old:
	$(call proof_copy,$(PROOF)/r131,eco/rtl.patch,proof/regrant_old.sby)
	$(call proof_run,$(PROOF)/r131,proof/regrant_old.sby)
