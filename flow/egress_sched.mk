# ============================================================================
# egress_sched.mk : top-level synthesis and layout stages
# ============================================================================

.PHONY: top-synth top-early

TOP_RTL    := $(PACKAGE) rtl/common/sram_1p_256x64.sv rtl/common/sync_cell.sv rtl/common/metal_revision.sv \
              $(sort $(wildcard rtl/top/*.sv)) $(filter-out $(PACKAGE),$(SLICE_RTL))
TOP_SDC    := constraints/egress_sched.func.sdc
TOP_SDCS   := $(wildcard constraints/egress_sched*.sdc)
TOP        := $(BUILD)/egress_sched

$(TOP)/keys/synth: $(TOP_RTL) $(TOP_SDCS) tools/synth.tcl tools/tools.mk FORCE
	$(call write_key,$(SYNTH_ID))

# ---------------------------------------------------------------- synthesis
# The slices stay black boxes, to be placed as the hardened slice.
top-synth: $(TOP)/synth/egress_sched.v

$(TOP)/synth/egress_sched.v: $(TOP)/keys/synth
	$(call synthesize,egress_sched,$(TOP_SDC),$(TOP)/synth,$(TOP_RTL),rst_n hresetn,sched_slice)

# The top is held to its constraints on its synthesized netlist, since CI
# places only the slice.
top-early: $(TOP)/synth/egress_sched.v
	signoff run signoff/egress_sched.toml --early $(TOP)/synth/egress_sched.v

# ---------------------------------------------------------------- layout
# The top's floorplan, grid and placement stages, from the slice abstract
include $(wildcard flow/egress_sched/stages.mk)
