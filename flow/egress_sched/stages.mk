# ==============================================================================
# stages.mk : egress_sched layout stages from floorplan to GDS
# ==============================================================================

TOP_FLOW     := flow/egress_sched
TOP_BUILD    := build/egress_sched
TOP_SDC      ?= constraints/egress_sched.func.sdc
TOP_SDCS     ?= $(wildcard constraints/egress_sched*.sdc)
TOP_NETLIST  ?= $(TOP_BUILD)/synth/egress_sched.v
TOP_PINS     := doc/egress_sched_pins.txt
SLICE_VIEWS  := build/sched_slice/views
SLICE_LEF    ?= $(SLICE_VIEWS)/sched_slice.lef
SLICE_LIB    ?= $(SLICE_VIEWS)/sched_slice_slow.lib
SLICE_LIB_FAST ?= $(SLICE_VIEWS)/sched_slice_fast.lib

# The level's own thread count, on cores apart from the slice's runs
TOP_THREADS  := $(call level_threads,egress_sched)
TOP_CPUS     ?= 8-11
$(TOP_BUILD)/% egress_sched-%: THREADS = $(TOP_THREADS)
$(TOP_BUILD)/% egress_sched-%: CPUS    = $(TOP_CPUS)

TOP_ENV = FLOW_DIR=$(TOP_FLOW) TOP_NETLIST=$(TOP_NETLIST) SLICE_LEF=$(SLICE_LEF) \
          SLICE_LIB=$(SLICE_LIB) SLICE_LIB_FAST=$(SLICE_LIB_FAST) SDC=$(TOP_SDC) PIN_TABLE=$(TOP_PINS)

.PHONY: egress_sched egress_sched-slice-views egress_sched-floorplan egress_sched-pdn egress_sched-place
.PHONY: egress_sched-timing egress_sched-ir egress_sched-check egress_sched-check-demo
.PHONY: egress_sched-picture egress_sched-cts egress_sched-taps egress_sched-taps-demo
.PHONY: egress_sched-route egress_sched-eco egress_sched-gds egress_sched-signoff

# ==============================================================================
# Stage keys
# ==============================================================================

$(TOP_BUILD)/keys/floorplan: $(TOP_NETLIST) $(SLICE_LEF) flow/die.tcl flow/pins.tcl $(TOP_PINS) $(TOP_FLOW)/libraries.tcl \
    $(TOP_FLOW)/floorplan.tcl FORCE
	$(call write_key,$(PNR_ID))
$(TOP_BUILD)/keys/pdn: $(TOP_BUILD)/keys/floorplan $(TOP_FLOW)/pdn.tcl FORCE
	$(call write_key,$(PNR_ID))
$(TOP_BUILD)/keys/place: $(TOP_BUILD)/keys/pdn $(SLICE_LIB) $(TOP_SDCS) $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/place.tcl \
    $(TOP_FLOW)/scan.tcl FORCE
	$(call write_key,$(PNR_ID))
$(TOP_BUILD)/keys/timing: $(TOP_BUILD)/keys/place $(TOP_FLOW)/timing.tcl FORCE
	$(call write_key,$(PNR_ID))
$(TOP_BUILD)/keys/cts: $(TOP_BUILD)/keys/place $(SLICE_LIB_FAST) $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/clocks.tcl \
    $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/settings.tcl FORCE
	$(call write_key,$(PNR_ID))
$(TOP_BUILD)/keys/route: $(TOP_BUILD)/keys/cts $(TOP_FLOW)/route.tcl $(TOP_FLOW)/settings.tcl flow/spares.tcl \
    $(TOP_FLOW)/htree_wires.tcl FORCE
	$(call write_key,$(PNR_ID))
$(TOP_BUILD)/keys/eco: $(TOP_BUILD)/keys/route $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/clocks.tcl $(TOP_FLOW)/htree_wires.tcl FORCE
	$(call write_key,$(PNR_ID))

# ==============================================================================
# Stages
# ==============================================================================

egress_sched: egress_sched-timing egress_sched-check egress_sched-gds egress_sched-taps
# The slice's views come from its own flow, written from its routed database
# one corner per session. They are no prerequisite, so that the top's stages
# never start the slice's own.
egress_sched-slice-views:
	test -f $(SLICE_LEF) && test -f $(SLICE_LIB) && test -f $(SLICE_LIB_FAST)

egress_sched-floorplan: $(TOP_BUILD)/floorplan.odb
egress_sched-pdn:       $(TOP_BUILD)/pdn.odb
egress_sched-place:     $(TOP_BUILD)/place.odb
egress_sched-timing:    $(TOP_BUILD)/reports/place_timing.rpt

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/keys/floorplan
	$(call layout_stage,$(TOP_FLOW)/floorplan.tcl,$(TOP_BUILD),floorplan,$(TOP_ENV))
	grep -E "^(top cells|top region|die) " $(TOP_BUILD)/logs/floorplan.log

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/keys/pdn $(TOP_BUILD)/floorplan.odb
	$(call layout_stage,$(TOP_FLOW)/pdn.tcl,$(TOP_BUILD),pdn,$(TOP_ENV))

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/keys/place $(TOP_BUILD)/pdn.odb
	$(call layout_stage,$(TOP_FLOW)/place.tcl,$(TOP_BUILD),place,$(TOP_ENV))

$(TOP_BUILD)/reports/place_timing.rpt: $(TOP_BUILD)/keys/timing $(TOP_BUILD)/place.odb
	$(call layout_stage,$(TOP_FLOW)/timing.tcl,$(TOP_BUILD),place_timing,STAGE=place $(TOP_ENV))
	tail -n 2 $(TOP_BUILD)/logs/place_timing.log

# Slice power is a planning figure until the slices' own workload runs.
SLICE_POWER_MW ?= 25

egress_sched-ir: $(TOP_BUILD)/place.odb
	$(call layout_stage,$(TOP_FLOW)/ir.tcl,$(TOP_BUILD),ir,SLICE_POWER_MW=$(SLICE_POWER_MW) $(TOP_ENV))
	grep -E "^Net|Worstcase IR drop|Percentage drop" $(TOP_BUILD)/logs/ir.log

# ==============================================================================
# Clock tree, routing and GDS
# ==============================================================================

egress_sched-cts:   $(TOP_BUILD)/cts.odb
egress_sched-route: $(TOP_BUILD)/route.odb
egress_sched-eco:   $(TOP_BUILD)/final/egress_sched.odb

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/keys/cts $(TOP_BUILD)/place.odb
	$(call layout_stage,$(TOP_FLOW)/cts.tcl,$(TOP_BUILD),cts,$(TOP_ENV))
	grep -E "^(core branch|setup|hold|top flops|slices mean|hold cells)" $(TOP_BUILD)/logs/cts.log

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/keys/route $(TOP_BUILD)/cts.odb
	$(call layout_stage,$(TOP_FLOW)/route.tcl,$(TOP_BUILD),route,$(TOP_ENV))
	grep -E "^global route|Total|overflow|Number of violations|DRT-0199" $(TOP_BUILD)/logs/route.log | tail -n 20

$(TOP_BUILD)/final/egress_sched.odb: $(TOP_BUILD)/keys/eco $(TOP_BUILD)/route.odb
	$(call layout_stage,$(TOP_FLOW)/eco.tcl,$(TOP_BUILD),eco,$(TOP_ENV))
	grep -E "^(routed|final|eco:|core branch)|Number of violations" $(TOP_BUILD)/logs/eco.log

# The slices come from their own routed GDS and the cells from the kit's.
# The profile tables have no layout and stay empty cells.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PYTHON_EXE  ?= python3
SLICE_GDS   ?= build/sched_slice/final/sched_slice.gds
TOP_LEFS     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SLICE_LEF)
TOP_GDS_IN   = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(SLICE_GDS)

egress_sched-gds: $(TOP_BUILD)/final/egress_sched.gds

# The slice's GDS is hashed but is no prerequisite, so that the top never
# starts the slice's own stages.
$(TOP_BUILD)/keys/gds: $(TOP_FLOW)/gds.py FORCE
	$(call write_key,$(shell sha256sum $(SLICE_GDS) 2>/dev/null || echo missing))
	test -f $(SLICE_GDS)

$(TOP_BUILD)/final/egress_sched.gds: $(TOP_BUILD)/keys/gds $(TOP_BUILD)/final/egress_sched.odb
	FLOW_HOME=$(FLOW_HOME) DEF_IN=$(TOP_BUILD)/final/egress_sched.def GDS_OUT=$@ LEF_FILES="$(TOP_LEFS)" \
	  GDS_FILES="$(TOP_GDS_IN)" BLACK_BOXES="^fake" $(PINNED) $(PYTHON_EXE) $(TOP_FLOW)/gds.py \
	  > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/gds.log; exit 1; }
	tail -n 3 $(TOP_BUILD)/logs/gds.log

egress_sched-signoff: $(TOP_BUILD)/final/egress_sched.gds
	signoff run signoff/egress_sched.toml

# Tap arrivals at each corner in a session of its own, as sign-off times them
TAP_REPORT = $(TOP_BUILD)/reports/taps.rpt
TAP_DEMO   = $(TOP_BUILD)/tap_demo

# $(call tap_report,DATABASE,REPORT,PARASITICS)
define tap_report
	mkdir -p $(dir $(2)) && rm -f $(2)
	status=0; for corner in slow fast; do \
	  $(TOP_ENV) TAP_DB=$(1) $(if $(3),TAP_SPEF=$(3)) CORNERS=$$corner BUILD_DIR=$(TOP_BUILD) $(PNR_RUN) $(TOP_FLOW)/taps.tcl \
	    > $(2).$$corner.log 2>&1 || status=1; \
	  sed -n '/^tap arrivals/,$$p' $(2).$$corner.log >> $(2); \
	done; cat $(2); exit $$status
endef

egress_sched-taps: $(TOP_BUILD)/final/egress_sched.odb
	$(call tap_report,$(TOP_BUILD)/final/egress_sched.odb,$(TAP_REPORT),$(TOP_BUILD)/final/egress_sched.spef)

# The report must fail when one tap buffer is cut down to a BUFx2.
egress_sched-taps-demo: $(TOP_BUILD)/cts.odb
	mkdir -p $(TAP_DEMO)
	$(TOP_ENV) DB_IN=$(TOP_BUILD)/cts.odb DB_OUT=$(TAP_DEMO)/resized.odb BUILD_DIR=$(TOP_BUILD) \
	  $(PNR_RUN) tests/cases/htree_tap_resized.tcl > $(TAP_DEMO)/resize.log 2>&1
	if $(MAKE) --no-print-directory egress_sched-tap-report TAP_DB_IN=$(TAP_DEMO)/resized.odb \
	    TAP_OUT=$(TAP_DEMO)/taps.rpt; then \
	  echo "tap report passed a resized tap"; exit 1; \
	fi
	grep "^FAIL .* tap spread" $(TAP_DEMO)/taps.rpt

.PHONY: egress_sched-tap-report
egress_sched-tap-report:
	$(call tap_report,$(TAP_DB_IN),$(TAP_OUT))

# ==============================================================================
# Checks and pictures
# ==============================================================================

egress_sched-check: $(TOP_BUILD)/place.odb
	python3 $(TOP_FLOW)/check_floorplan.py $(TOP_BUILD)/place.def $(SLICE_LEF) $(TOP_FLOW) \
	  --pin-order $(TOP_PINS)

# A slice turned to MX and clk moved to the south edge must both be caught.
egress_sched-check-demo: $(TOP_BUILD)/place.odb
	mkdir -p $(TOP_BUILD)/check_demo
	sed -E -e '0,/ sched_slice \+ (FIXED|FIRM|PLACED) (\( [0-9]+ [0-9]+ \)) N ;/s// sched_slice + \1 \2 FS ;/' \
	  -e '/^    - clk \+ NET clk /,/;$$/s/\+ (FIXED|PLACED) \( ([0-9]+) [0-9]+ \)/+ \1 ( \2 0 )/' \
	  $(TOP_BUILD)/place.def > $(TOP_BUILD)/check_demo/bad.def
	if python3 $(TOP_FLOW)/check_floorplan.py $(TOP_BUILD)/check_demo/bad.def $(SLICE_LEF) $(TOP_FLOW) \
	    > $(TOP_BUILD)/check_demo/bad.txt; then \
	  cat $(TOP_BUILD)/check_demo/bad.txt; echo "floorplan check passed a bad floorplan"; exit 1; \
	fi
	cat $(TOP_BUILD)/check_demo/bad.txt
	grep -q "FAIL  slice orientation R0" $(TOP_BUILD)/check_demo/bad.txt
	grep -q "clk on S, planned N" $(TOP_BUILD)/check_demo/bad.txt

PICTURE_STAGE ?= final/egress_sched
# The README's picture is drawn at 0.4 um a pixel to stay small
PICTURE_RESOLUTION ?= 0.4

egress_sched-picture: $(TOP_BUILD)/$(PICTURE_STAGE).odb
	FLOW_DIR=$(TOP_FLOW) THREADS=$(THREADS) SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) \
	  PICTURE_DEF=$(TOP_BUILD)/$(PICTURE_STAGE).def PICTURE_PNG=$(TOP_BUILD)/$(PICTURE_STAGE).png \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  QT_QPA_PLATFORM=offscreen taskset -c $(CPUS) openroad -exit $(TOP_FLOW)/picture.tcl \
	  > $(TOP_BUILD)/logs/picture.log 2>&1

# ==============================================================================
# Pin order from the placed slice
# ==============================================================================

# CI routes no slice, so the top's floorplan is made here from an abstract
# of the placed slice, whose pins are those of the routed one. The slice's
# abstract script reads final/, which links to the placed database and its
# wires estimated from placement.
PINS_BUILD ?= build/egress_sched_pins
PINS_SLICE := $(PINS_BUILD)/sched_slice
PINS_ENV    = FLOW_DIR=$(TOP_FLOW) TOP_NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) \
              SLICE_LEF=$(PINS_SLICE)/views/sched_slice.lef SLICE_LIB=$(PINS_SLICE)/views/sched_slice_slow.lib \
              PIN_TABLE=$(TOP_PINS)
PIN_ORDER  := $(TOP_PINS)

.PHONY: egress_sched-pins egress_sched-pins-demo

egress_sched-pins: $(TOP_NETLIST) $(SLICE)/4_place.odb
	rm -rf $(PINS_BUILD) && mkdir -p $(PINS_SLICE)/final
	$(call write_views,$(SLICE)/4_place.odb,$(PINS_SLICE)/final,sched_slice)
	ln -s $(abspath $(SLICE)/4_place.odb) $(PINS_SLICE)/final/sched_slice.odb
	$(call layout_stage,$(SLICE_FLOW)/abstract.tcl,$(PINS_SLICE),abstract,$(SLICE_ENV) CORNER=SS)
	$(call layout_stage,$(TOP_FLOW)/floorplan.tcl,$(PINS_BUILD),floorplan,$(PINS_ENV))
	python3 $(TOP_FLOW)/check_floorplan.py --pin-order $(PIN_ORDER) $(PINS_BUILD)/floorplan.def

# The comparison must fail on that floorplan with grant_valid[2] moved.
egress_sched-pins-demo: egress_sched-pins
	mkdir -p $(PINS_BUILD)/demo
	sed -E -f tests/cases/pin_order_moved_pin.sed $(PINS_BUILD)/floorplan.def > $(PINS_BUILD)/demo/moved_pin.def
	! cmp -s $(PINS_BUILD)/floorplan.def $(PINS_BUILD)/demo/moved_pin.def
	if python3 $(TOP_FLOW)/check_floorplan.py --pin-order $(PIN_ORDER) $(PINS_BUILD)/demo/moved_pin.def \
	    > $(PINS_BUILD)/demo/moved_pin.txt; then \
	  cat $(PINS_BUILD)/demo/moved_pin.txt; echo "pin order check passed a moved pin"; exit 1; \
	fi
	cat $(PINS_BUILD)/demo/moved_pin.txt
	grep -q "^FAIL  pins as in .* first moved grant_valid\[2\] at south" $(PINS_BUILD)/demo/moved_pin.txt
