# ============================================================================
# sched_slice.sdc : slice clock, port budgets and derates
# ============================================================================

# Times in ps and loads in fF. The mode file sets mode and clk_period.

# ---------------------------------------------------------------- clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------- mode
if {$mode eq "shift"} {
    # Shift mode holds scan enable high. In func mode it stays timed, since it
    # switches between shift and capture cycles.
    set_case_analysis 1 [get_ports scan_en]
}

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM macros have only a typical view, so they get 10% instead of 5%.
set sram_cells [get_lib_cells {fakeregfile_32x46 fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ---------------------------------------------------------------- design rules
# At most 32 loads a net. The library sets no fanout limit, and a net with
# more loads spans many rows, where the placement estimate of its wire is
# least sure and an ECO on it moves the most endpoints; the tree builder
# fills its register clusters up to the same limit.
set_max_fanout 32 [current_design]
# No transition limit is set: the library's 320 ps is the last point of its
# slew tables, so repair to it keeps every slew on characterised points, and
# clock slew has its own, tighter bar at sign-off.

# ---------------------------------------------------------------- drivers and loads
# Every slice input, the clock too, is driven by a BUFx4 in the top's bands.
# Each output sees the top's input buffer and a few um of wire across the
# band, about 4 fF. The slice's timing model is written without the drivers,
# whose delay would otherwise count into every arc of the model.
if {![info exists ::timing_model]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ---------------------------------------------------------------- budgets
# Pins that face the die carry its budget (470 ps in, 530 ps out) plus 70 ps
# for the top's buffer and wire. Links get 60% of the period outside the slice.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set die_input     540
set die_output    600
set link_max      [expr {0.6 * $clk_period}]
set link_min      -40
set scan_input    [expr {0.5 * $clk_period}]
set scan_output   [expr {0.75 * $clk_period}]

# ---------------------------------------------------------------- queue manager and port logic
set die_inputs  [get_ports {qm_evt_valid qm_evt_data* port_credit* rst_n}]
set die_outputs [get_ports {qm_evt_ready grant_valid grant_data*}]
set_input_delay  {*}$core -max $die_input  $die_inputs
set_input_delay  {*}$core -min 0           $die_inputs
set_output_delay {*}$core -max $die_output $die_outputs
set_output_delay {*}$core -min 0           $die_outputs

# ---------------------------------------------------------------- top and neighbour links
# The receiving slice owns the hold margin for the skew between slice trees,
# hence the negative minimum on the link inputs.
set link_inputs  [get_ports {pfc_valid pfc_data* time_now* profile_rsp_* ring_in_*}]
set link_outputs [get_ports {profile_req_* ring_out_*}]
set_input_delay  {*}$core -max $link_max $link_inputs
set_input_delay  {*}$core -min $link_min $link_inputs
set_output_delay {*}$core -max $link_max $link_outputs
set_output_delay {*}$core -min 0         $link_outputs

# ---------------------------------------------------------------- slice number
# slice_id is tied at the top and never switches. It is held to the die
# budget like any other pin so that no port is left without one.
set_input_delay {*}$core -max $die_input [get_ports slice_id*]
set_input_delay {*}$core -min 0          [get_ports slice_id*]

# ---------------------------------------------------------------- scan
# Scan inputs get a tenth of the period more than at the die pins, for the
# top's wiring from the west edge. Scan outputs get a quarter more, because
# the western slice's chains cross the whole die to the east edge, about
# 240 ps of the top's buffers and wire.
set_input_delay  {*}$core -max $scan_input  [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core -min 0            [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $scan_output [get_ports scan_out*]
set_output_delay {*}$core -min 0            [get_ports scan_out*]
