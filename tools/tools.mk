# ============================================================================
# tools.mk : tool commands and recipes of the flow
# ============================================================================

# ---------------------------------------------------------------- commands
PINNED       = taskset -c $(CPUS)
TIMED        = /usr/bin/time -f "%e s wall, %M kB peak" -o
SYNTH        = $(PINNED) gatesyn
PNR          = $(PINNED) laypnr -exit
EQUIV        = $(PINNED) eqcheck

# Versions enter the stage keys, so a new tool reruns its stages.
SYNTH_ID    := $(shell gatesyn --version 2>/dev/null)
PNR_ID      := $(shell laypnr -version 2>/dev/null | tail -n 1)
EQUIV_ID    := $(shell eqcheck --version 2>/dev/null)

# ---------------------------------------------------------------- synthesis
# A constraint that names nothing fails synthesis.
SYNTH_UNMATCHED = ^Warning: \[SDC-002\] .* nothing is named

# Synthesis reads a copy of the sources, which the equivalence check reads
# again, so that both see the same text while the RTL is being edited.
# $(call synthesize,TOP,SDC,OUT,SOURCES,RESETS,BLACKBOXES)
define synthesize
	rm -rf $(3) && mkdir -p $(3)/sources
	cp --parents $(4) $(3)/sources
	THREADS=$(call level_threads,$(1)) RESET_INPUTS="$(5)" BLACKBOXES="$(6)" $(TIMED) $(3)/synth.time \
	    $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(addprefix $(3)/sources/,$(4)) > $(3)/synth.log 2>&1 \
	    || { tail -n 20 $(3)/synth.log; exit 1; }
	! grep -h "$(SYNTH_UNMATCHED)" $(3)/synth.log
	grep -h "FLOW-040\|PROOF-001\|^SLVT" $(3)/synth.log
endef

# ---------------------------------------------------------------- layout
# A layout script takes the kit's folder, the thread count and its own inputs
# from the environment, and the options that laypnr adds to OpenROAD's
# commands from the hooks.
LAYOUT_HOOKS = tools/layout_hooks.tcl
PNR_RUN      = env FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(PNR)

# Synthesis and every layout stage of a level run at the thread count that
# the level's settings give (the last thread_count line, so that a part's
# own settings, appended to the level's, decide). The tree builder and the
# router give other results at another count, so make's THREADS never
# reaches them.
level_threads = $(or $(lastword $(shell sed -n 's/^set thread_count *\([0-9][0-9]*\).*/\1/p' flow/$(1)/settings.tcl 2>/dev/null)),\
                  $(error flow/$(1)/settings.tcl gives no thread_count))
stage_level   = $(notdir $(patsubst %/,%,$(dir $(1))))

# A constraint that names nothing fails the stage.
PNR_UNMATCHED = ^\[WARNING STA-[0-9]*\] .* not found

# $(call layout_stage,SCRIPT,BUILD,LOG,ENV)
define layout_stage
	mkdir -p $(2)/logs
	$(4) BUILD_DIR=$(2) $(TIMED) $(2)/logs/$(3).time env FLOW_HOME=$(FLOW_HOME) THREADS=$(call level_threads,$(call stage_level,$(1))) \
	    LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(PNR) $(1) > $(2)/logs/$(3).log 2>&1 || { tail -n 20 $(2)/logs/$(3).log; exit 1; }
	! grep -h "$(PNR_UNMATCHED)" $(2)/logs/$(3).log
	grep -h "^outline\|^scan:\|^worst slack\|^tns\|^cells" $(2)/logs/$(3).log || true
endef

# ---------------------------------------------------------------- equivalence
# The scan inputs are held at 0 and the scan outputs are taken off the
# reference and off a copy of the netlist, where they become plain wires.
# eqcheck refuses inputs behind a symbolic link or in its working folder, so
# it runs in the real folder with its inputs one level below.
# $(call equivalence,TOP,NETLIST,SYNTHESIS,OUT,SOURCES,CHAINS)
define equivalence
	rm -rf $(4) && mkdir -p $(4)/in
	$(SYNTH) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(4)/in/ref.findings -o $(4)/in/ref.v $(addprefix $(3)/sources/,$(5)) > $(4)/ref.log 2>&1 \
	    || { tail -n 20 $(4)/ref.log; exit 1; }
	sed -e '1,/;/{/^ *scan_out,$$/d}' -e 's/^\( *\)output\(.* scan_out;\)/\1wire\2/' $(2) > $(4)/in/net.v
	cp -r $(3)/stages $(4)/in/stages
	sed -e 's|@TOP@|$(1)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' \
	    -e "s|@CONSTANTS@|$(call scan_constants,$(6))|" -e 's|@THREADS@|$(THREADS)|' tools/equivalence.yaml > $(4)/job.yaml
	cd $$(realpath $(4)) && $(TIMED) equivalence.time $(EQUIV) --config job.yaml > equivalence.log 2>&1 \
	    || { tail -n 30 equivalence.log; exit 1; }
	grep -h "Verdict" $(4)/equivalence.log
	touch $(4)/passed
endef

EQUIV_LIBS = $(foreach tag,RVT LVT SLVT,$(foreach group,AO_$(tag)_SS_nldm_211120.lib.gz INVBUF_$(tag)_SS_nldm_220122.lib.gz \
                 OA_$(tag)_SS_nldm_211120.lib.gz SIMPLE_$(tag)_SS_nldm_211120.lib.gz SEQ_$(tag)_SS_nldm_220123.lib, \
                 $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
             $(foreach macro,fakeregfile_32x46 fakeram7_64x28 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

scan_constants = scan_en: 0$(foreach chain,$(shell seq 0 $$(($(1) - 1))),$(comma) 'scan_in[$(chain)]': 0)

space := $(subst ,, )
comma := ,
