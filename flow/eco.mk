# ============================================================================
# eco.mk : release 1.3.1, a metal change of release 1.3
# ============================================================================

# The RTL and testbench changes stand as patches under eco/, applied to a
# copy, so that the frozen sources still rebuild release 1.3. The layout
# change is a script on each level's routed 1.3 database. The patched copy
# is synthesized for the equivalence proof of the changed netlists. The
# layout change built releases 1.3.1 and 1.3.2 on release 1.3's layouts,
# and runs as such at commit 906129c. Later releases are laid out anew
# (r13.mk), so make signoff and make ci run only the patched copy here.
ECO          := $(BUILD)/eco
ECO_SRC      := $(ECO)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_COPIED   := $(sort $(SLICE_RTL) $(TOP_RTL) $(wildcard rtl/models/*.sv) $(wildcard tb/*.sv) \
                  $(wildcard tests/revision_tb.sv) design.json designs/sched_slice.json)
ECO_SLICE_RTL := $(addprefix $(ECO_SRC)/,$(SLICE_RTL))
ECO_TOP_RTL   := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
SLICE_ECO    := $(BUILD)/sched_slice_eco
TOP_ECO      := $(BUILD)/egress_sched_eco
METAL_REVISION := 1

.PHONY: eco eco-sources eco-synth eco-slice eco-top eco-equivalence eco-function eco-taps

eco: eco-slice eco-top

# ---------------------------------------------------------------- patched copy
# The copy's design files name the copy's sources.
$(ECO)/keys/src: $(ECO_PATCHES) $(ECO_COPIED) FORCE
	$(call write_key,patch)

$(ECO_SRC)/patched: $(ECO)/keys/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb|tests)/#"$(ECO_SRC)/\1/#g' $(ECO_SRC)/design.json $(ECO_SRC)/designs/sched_slice.json
	cd $(ECO_SRC) && sha256sum $(ECO_COPIED) > patched

eco-sources: $(ECO_SRC)/patched

# ---------------------------------------------------------------- synthesis
$(ECO)/keys/sched_slice-synth: $(ECO_SRC)/patched $(SLICE_SDCS) tools/synth.tcl tools/tools.mk FORCE
	$(call write_key,$(SYNTH_ID))
$(ECO)/keys/egress_sched-synth: $(ECO_SRC)/patched $(TOP_SDCS) tools/synth.tcl tools/tools.mk FORCE
	$(call write_key,$(SYNTH_ID))

$(ECO)/sched_slice/synth/sched_slice.v: $(ECO)/keys/sched_slice-synth
	$(call synthesize,sched_slice,$(SLICE_SDC),$(ECO)/sched_slice/synth,$(ECO_SLICE_RTL),rst_n)

$(ECO)/egress_sched/synth/egress_sched.v: $(ECO)/keys/egress_sched-synth
	$(call synthesize,egress_sched,$(TOP_SDC),$(ECO)/egress_sched/synth,$(ECO_TOP_RTL),rst_n hresetn,sched_slice)

eco-synth: $(ECO)/sched_slice/synth/sched_slice.v $(ECO)/egress_sched/synth/egress_sched.v

# ---------------------------------------------------------------- slice
$(SLICE_ECO)/keys/eco: $(SLICE)/keys/final $(SLICE_FLOW)/metal_eco.tcl flow/eco_edit.tcl $(SLICE_FLOW)/report.tcl \
    $(SLICE_COMMON) FORCE
	$(call write_key,$(PNR_ID))

$(SLICE_ECO)/final/sched_slice.odb: $(SLICE_ECO)/keys/eco $(SLICE)/final/sched_slice.odb
	$(call layout_stage,$(SLICE_FLOW)/metal_eco.tcl,$(SLICE_ECO),10_eco,$(SLICE_ENV) START_DB=$(SLICE)/final/sched_slice.odb)
	grep -h "^eco:\|^summary 10_eco\|DRT-0199" $(SLICE_ECO)/logs/10_eco.log

$(SLICE_ECO)/final/sched_slice.gds: $(SLICE_ECO)/final/sched_slice.odb $(SLICE_FLOW)/gds.py
	$(PINNED) klayout -zz -r $(SLICE_FLOW)/gds.py -rd design=$(SLICE_ECO)/final/sched_slice.def \
	    -rd lefs="$(SLICE_LEFS)" -rd layouts="$(SLICE_CELL_LAYOUTS)" -rd tech=$(SLICE_PLATFORM)/KLayout/asap7.lyt \
	    -rd blackboxes="fakeregfile_32x46 fakeram7_64x28" -rd out=$@ > $(SLICE_ECO)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(SLICE_ECO)/logs/gds.log; exit 1; }
	tail -n 1 $(SLICE_ECO)/logs/gds.log

# Views of the changed slice, one corner a session as for release 1.3
$(SLICE_ECO)/views/sched_slice.lef: $(SLICE_ECO)/final/sched_slice.odb $(SLICE_FLOW)/abstract.tcl
	$(call layout_stage,$(SLICE_FLOW)/abstract.tcl,$(SLICE_ECO),11_abstract_slow,$(SLICE_ENV) CORNER=SS)
	$(call layout_stage,$(SLICE_FLOW)/abstract.tcl,$(SLICE_ECO),11_abstract_typical,$(SLICE_ENV) CORNER=TT)
	$(call layout_stage,$(SLICE_FLOW)/abstract.tcl,$(SLICE_ECO),11_abstract_fast,$(SLICE_ENV) CORNER=FF)

$(SLICE_ECO)/final/sched_slice.png: $(SLICE_ECO)/final/sched_slice.odb $(SLICE_FLOW)/picture.tcl
	BUILD_DIR=$(SLICE_ECO) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen $(PINNED) \
	    openroad -exit -no_splash $(SLICE_FLOW)/picture.tcl > $(SLICE_ECO)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(SLICE_ECO)/logs/picture.log; exit 1; }

eco-slice: $(SLICE_ECO)/final/sched_slice.gds $(SLICE_ECO)/views/sched_slice.lef $(SLICE_ECO)/final/sched_slice.png

# ---------------------------------------------------------------- top
# The top keeps its 1.3 database and is timed and merged with the changed
# slice's views and layout.
TOP_ECO_ENV = FLOW_DIR=$(TOP_FLOW) SDC=$(TOP_SDC) SLICE_LEF=$(SLICE_ECO)/views/sched_slice.lef \
              SLICE_LIB=$(SLICE_ECO)/views/sched_slice_slow.lib SLICE_LIB_FAST=$(SLICE_ECO)/views/sched_slice_fast.lib

$(TOP_ECO)/keys/eco: $(TOP_BUILD)/keys/eco $(TOP_FLOW)/metal_eco.tcl $(TOP_FLOW)/settings.tcl flow/eco_edit.tcl \
    $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/htree_wires.tcl FORCE
	$(call write_key,$(PNR_ID) revision $(METAL_REVISION))

$(TOP_ECO)/final/egress_sched.odb: $(TOP_ECO)/keys/eco $(TOP_BUILD)/final/egress_sched.odb $(SLICE_ECO)/views/sched_slice.lef
	cmp $(SLICE)/views/sched_slice.lef $(SLICE_ECO)/views/sched_slice.lef
	$(call layout_stage,$(TOP_FLOW)/metal_eco.tcl,$(TOP_ECO),eco,$(TOP_ECO_ENV) START_DB=$(TOP_BUILD)/final/egress_sched.odb \
	    METAL_REVISION=$(METAL_REVISION))
	grep -hE "^(eco:|before|final)|DRT-0199" $(TOP_ECO)/logs/eco.log

$(TOP_ECO)/final/egress_sched.gds: $(TOP_ECO)/final/egress_sched.odb $(SLICE_ECO)/final/sched_slice.gds $(TOP_FLOW)/gds.py
	FLOW_HOME=$(FLOW_HOME) DEF_IN=$(TOP_ECO)/final/egress_sched.def GDS_OUT=$@ \
	  LEF_FILES="$(filter-out $(SLICE_LEF),$(TOP_LEFS)) $(SLICE_ECO)/views/sched_slice.lef" \
	  GDS_FILES="$(filter-out $(SLICE_GDS),$(TOP_GDS_IN)) $(SLICE_ECO)/final/sched_slice.gds" BLACK_BOXES="^fake" \
	  $(PINNED) $(PYTHON_EXE) $(TOP_FLOW)/gds.py > $(TOP_ECO)/logs/gds.log 2>&1 || { tail -n 20 $(TOP_ECO)/logs/gds.log; exit 1; }
	tail -n 3 $(TOP_ECO)/logs/gds.log

eco-top: $(TOP_ECO)/final/egress_sched.gds

eco-taps: TOP_BUILD = $(TOP_ECO)
eco-taps: SLICE_LEF = $(SLICE_ECO)/views/sched_slice.lef
eco-taps: SLICE_LIB = $(SLICE_ECO)/views/sched_slice_slow.lib
eco-taps: SLICE_LIB_FAST = $(SLICE_ECO)/views/sched_slice_fast.lib
eco-taps: $(TOP_ECO)/final/egress_sched.odb
	$(call tap_report,$(TOP_ECO)/final/egress_sched.odb,$(TOP_ECO)/reports/taps.rpt,$(TOP_ECO)/final/egress_sched.spef)

# ---------------------------------------------------------------- checks
# Equivalence of the changed slice with the patched RTL, ahead of sign-off
eco-equivalence: $(SLICE_ECO)/final/sched_slice.odb $(ECO)/sched_slice/synth/sched_slice.v
	$(call equivalence,sched_slice,$(SLICE_ECO)/final/sched_slice.v,$(ECO)/sched_slice/synth,$(ECO)/sched_slice/equivalence,$(ECO_SLICE_RTL),4)

# The sign-off command's function checks of release 1.3.1 on the patched
# copy
eco-function: $(ECO_SRC)/patched
	signoff run signoff/sched_slice_eco.toml --only lock,design,bench
	signoff run signoff/egress_sched_eco.toml --only lock,design,bench

# ---------------------------------------------------------------- revision trial
# A metal revision change on this build's routed top, as a trial of how far
# one changed bit reaches: the nets that it routes again and the layers that
# it changes. Nothing else reads the trial's layout.
TRIAL_REVISION ?= 3
TOP_TRIAL      := $(BUILD)/egress_sched_trial

.PHONY: revision-trial

revision-trial: $(TOP_BUILD)/final/egress_sched.gds
	rm -rf $(TOP_TRIAL)
	$(call layout_stage,$(TOP_FLOW)/metal_eco.tcl,$(TOP_TRIAL),eco,$(TOP_ENV) START_DB=$(TOP_BUILD)/final/egress_sched.odb \
	    METAL_REVISION=$(TRIAL_REVISION))
	grep -hE "^(eco:|before|final)|DRT-0199" $(TOP_TRIAL)/logs/eco.log
	FLOW_HOME=$(FLOW_HOME) DEF_IN=$(TOP_TRIAL)/final/egress_sched.def GDS_OUT=$(TOP_TRIAL)/final/egress_sched.gds \
	  LEF_FILES="$(TOP_LEFS)" GDS_FILES="$(TOP_GDS_IN)" BLACK_BOXES="^fake" \
	  $(PINNED) $(PYTHON_EXE) $(TOP_FLOW)/gds.py > $(TOP_TRIAL)/logs/gds.log 2>&1 || { tail -n 20 $(TOP_TRIAL)/logs/gds.log; exit 1; }
	python3 scripts/net_compare.py $(TOP_BUILD)/final/egress_sched.def $(TOP_TRIAL)/final/egress_sched.def \
	    > $(TOP_TRIAL)/reports/nets.txt
	head -n 3 $(TOP_TRIAL)/reports/nets.txt
	$(PINNED) $(PYTHON_EXE) scripts/layer_compare.py --allow metal --report $(TOP_TRIAL)/reports/layers.txt \
	    $(TOP_BUILD)/final/egress_sched.gds $(TOP_TRIAL)/final/egress_sched.gds > /dev/null
	grep -h "^layer compare" $(TOP_TRIAL)/reports/layers.txt
