# ============================================================================
# settings.tcl : slice layout settings by stage
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(BUILD_DIR)

# ---------------------------------------------------------------- kit
set site                   asap7sc7p5t
set vt_flavours            {R L SL}
set macro_masters          {fakeregfile_32x46 fakeram7_64x28}
set dont_use_cells         {*DFFHQx4* *DFFASRHQN* *SDF* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# ---------------------------------------------------------------- floorplan
# The die is 6 + 4 slices + 12 + top region + 12 + 6 um wide and the slice
# height plus two 5 um bands tall, and it is held near 5:1. The core margin
# and the macro halo are multiples of the M4 pitch (0.048 um), and the margin
# also of the row height, so that the SRAM pins sit on M4 tracks.
set utilization            0.52
set die_aspect             5.0
set top_region_width       80.0
set die_side_bands         [expr {6.0 + 12.0 + 12.0 + 6.0}]
set die_edge_bands         [expr {5.0 + 5.0}]
set slices                 4
set core_margin            2.16
set macro_halo             1.44

# ---------------------------------------------------------------- pins
set pin_layer_north_south  M5
set pin_layer_east_west    M4
set pin_corner_keepout     4.0

# ---------------------------------------------------------------- taps and grid
set tap_cell               TAPCELL_ASAP7_75t_R
set tap_distance           25
set rail_width             0.018
set strap_layer            M5
set strap_width            0.12
set strap_spacing          0.072
set strap_pitch            5.4
set strap_offset           0.3

# ---------------------------------------------------------------- scan
set scan_chain_count       4
set scan_band_rows         4

# ---------------------------------------------------------------- routing
set signal_layers          M2-M5
set clock_layers           M4-M5

# ---------------------------------------------------------------- placement
set place_density          0.65
