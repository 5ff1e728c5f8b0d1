# ==============================================================================
# stages.mk : egress_sched floorplan, power grid and placement
# ==============================================================================

TOP_FLOW     := flow/egress_sched
TOP_BUILD    := build/egress_sched
TOP_SDC      ?= constraints/egress_sched.func.sdc
TOP_SDCS     ?= $(wildcard constraints/egress_sched*.sdc)
TOP_NETLIST  ?= $(TOP_BUILD)/synth/egress_sched.v
SLICE_DB     ?= build/sched_slice/4_place.odb
SLICE_VIEWS  := $(TOP_BUILD)/slice_views
SLICE_LEF    ?= $(SLICE_VIEWS)/sched_slice.lef
SLICE_LIB    ?= $(SLICE_VIEWS)/sched_slice_slow.lib

# Four threads, pinned apart from the slice's runs
TOP_THREADS  ?= 4
TOP_CPUS     ?= 8-11
$(TOP_BUILD)/% egress_sched-%: THREADS = $(TOP_THREADS)
$(TOP_BUILD)/% egress_sched-%: CPUS    = $(TOP_CPUS)

TOP_ENV = FLOW_DIR=$(TOP_FLOW) TOP_NETLIST=$(TOP_NETLIST) SLICE_LEF=$(SLICE_LEF) \
          SLICE_LIB=$(SLICE_LIB) SDC=$(TOP_SDC)

.PHONY: egress_sched egress_sched-slice-views egress_sched-floorplan egress_sched-pdn egress_sched-place
.PHONY: egress_sched-timing egress_sched-ir egress_sched-check egress_sched-check-demo
.PHONY: egress_sched-picture

# ==============================================================================
# Stage keys
# ==============================================================================

# The placed slice is hashed here but is no prerequisite, so that the top's
# stages never start the slice's own. A missing database stops the recipe.
$(TOP_BUILD)/keys/slice_views: $(wildcard constraints/sched_slice*.sdc) $(TOP_FLOW)/slice_views.tcl FORCE
	$(call write_key,$(PNR_ID) $(shell sha256sum $(SLICE_DB) 2>/dev/null || echo missing))
	test -f $(SLICE_DB)
$(TOP_BUILD)/keys/floorplan: $(TOP_NETLIST) $(SLICE_LEF) $(TOP_FLOW)/libraries.tcl $(TOP_FLOW)/floorplan.tcl FORCE
	$(call write_key,$(PNR_ID))
$(TOP_BUILD)/keys/pdn: $(TOP_BUILD)/keys/floorplan $(TOP_FLOW)/pdn.tcl FORCE
	$(call write_key,$(PNR_ID))
$(TOP_BUILD)/keys/place: $(TOP_BUILD)/keys/pdn $(SLICE_LIB) $(TOP_SDCS) $(TOP_FLOW)/place.tcl FORCE
	$(call write_key,$(PNR_ID))
$(TOP_BUILD)/keys/timing: $(TOP_BUILD)/keys/place $(TOP_FLOW)/timing.tcl FORCE
	$(call write_key,$(PNR_ID))

# ==============================================================================
# Stages
# ==============================================================================

egress_sched: egress_sched-timing egress_sched-check
egress_sched-slice-views: $(SLICE_LEF) $(SLICE_LIB)

# The slice is read through views of its placed database. They are timed
# without the input driving cells, which would otherwise add the driver's
# delay into every arc of the model.
$(SLICE_VIEWS)/sched_slice.lef $(SLICE_VIEWS)/sched_slice_slow.lib &: $(TOP_BUILD)/keys/slice_views
	mkdir -p $(SLICE_VIEWS)
	for sdc in constraints/sched_slice*.sdc; do \
	  sed '/set_driving_cell/d' $$sdc > $(SLICE_VIEWS)/$$(basename $$sdc); \
	done
	$(call layout_stage,$(TOP_FLOW)/slice_views.tcl,$(TOP_BUILD),slice_views,SLICE_DB=$(SLICE_DB) VIEWS_DIR=$(SLICE_VIEWS))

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
# Checks and pictures
# ==============================================================================

egress_sched-check: $(TOP_BUILD)/place.odb
	python3 $(TOP_FLOW)/check_floorplan.py $(TOP_BUILD)/place.def $(SLICE_LEF) $(TOP_FLOW)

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

egress_sched-picture: $(TOP_BUILD)/place.odb
	FLOW_DIR=$(TOP_FLOW) THREADS=$(THREADS) SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) \
	  PICTURE_DEF=$(TOP_BUILD)/place.def PICTURE_PNG=$(TOP_BUILD)/place.png QT_QPA_PLATFORM=offscreen \
	  taskset -c $(CPUS) openroad -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1
