# ============================================================================
# settings.tcl : slice layout settings by stage
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(BUILD_DIR)

# ---------------------------------------------------------------- threads
# Synthesis and every layout stage run at this count. The tree builder and
# the router give other results at another count.
set thread_count           6

# ---------------------------------------------------------------- kit
set site                   asap7sc7p5t
set vt_flavours            {R L SL}
set macro_masters          {fakeregfile_32x46 fakeram7_64x28}
set dont_use_cells         {*DFFHQx4* *DFFASRHQN* *SDF* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# ---------------------------------------------------------------- floorplan
# The core is held at its release 1.0 size, which was solved from the
# synthesized area at 52% utilization so that the die (an end band, four
# slices with their channels and the top region wide, the slice height plus
# a band at each long edge tall) kept an aspect of 5:1. The width is a whole
# number of sites and the height of rows. The core margin and the macro halo
# are multiples of the M4 pitch (0.048 um), and the margin also of the row
# height, so that the SRAM pins sit on M4 tracks.
set core_width             85.482
set core_height            76.140
set max_start_utilization  0.56
set core_margin            2.16
set macro_halo             1.44

# ---------------------------------------------------------------- taps and grid
# The strap pitch is half the usual, so that a strap pair crosses every SRAM
# within about 1 um of its middle. An SRAM draws its current through thin M4
# bars, and at a 5.4 um pitch the bar alone took the drop past the slice's
# 1% share.
set tap_cell               TAPCELL_ASAP7_75t_R
set tap_distance           25
set rail_width             0.018
set strap_layer            M5
set strap_width            0.12
set strap_spacing          0.072
set strap_pitch            2.7
set strap_offset           0.3

# ---------------------------------------------------------------- scan
set scan_chain_count       4
set scan_band_rows         4

# ---------------------------------------------------------------- placement
set place_density          0.65

# ---------------------------------------------------------------- clock tree
# Clock wires are estimated on M5 (19 ohm/um), where the platform's blanket
# figure of 51 ohm/um would inflate insertion and skew.
set clock_wire_layer       M5
set clock_root_buffer      BUFx16f_ASAP7_75t_R
set clock_buffers          {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew         30
set sram_clock_gate        ICGx4_ASAP7_75t_SL

# ---------------------------------------------------------------- timing repair
# Hold is repaired past zero, because extraction and flat timing across both
# levels read it a few ps worse than the estimate. Hold cells are capped at a
# tenth of the cell area.
set setup_margin           20
set hold_margin            15
set hold_buffer_percent    10
set hold_cell_prefix       hold

# ---------------------------------------------------------------- spares
# Spares join at global routing. One cluster for about 770 placed cells
# (2%), on a grid of 6 by 5 points, so that no register is further than
# 15 um from a cluster. They join ahead of the repair there (tree) or after
# it (repair), where they take only the sites that the repair left free.
set spare_stage            tree
set spare_kinds {
    inv0  INVx2_ASAP7_75t_R
    inv1  INVx2_ASAP7_75t_R
    buf   BUFx4_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nand3 NAND3x1_ASAP7_75t_R
    nand4 NAND4xp75_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    nor3  NOR3x1_ASAP7_75t_R
    and2  AND2x2_ASAP7_75t_R
    or2   OR2x2_ASAP7_75t_R
    ao21  AO21x1_ASAP7_75t_R
    ao22  AO22x1_ASAP7_75t_R
    xor2  XOR2x1_ASAP7_75t_R
    dff   DFFHQNx1_ASAP7_75t_R
}
set spare_tie              TIELOx1_ASAP7_75t_R
set spare_pitch_x          14.2
set spare_pitch_y          15.2
set spare_offset_x         7.1
set spare_offset_y         7.6
set spare_reach            7.0

# ---------------------------------------------------------------- routing
set signal_layers          M2-M5
set clock_layers           M4-M5
set route_adjustment       0.25

# ---------------------------------------------------------------- fill
set fill_cells             {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
