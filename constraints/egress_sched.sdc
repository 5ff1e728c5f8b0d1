# ============================================================================
# egress_sched.sdc : top clocks, crossing bounds and die port budgets
# ============================================================================

# Times in ps and loads in fF. The mode file sets mode, clk_period,
# hclk_period and core_period, the grade's functional core period.

# ---------------------------------------------------------------- clocks
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# ---------------------------------------------------------------- clock crossing
# clk and hclk are asynchronous. The crossing holds its request and response
# words stable and qualifies them by toggle synchronizers, so each crossing
# path is bounded and its hold check is dropped. The bounds run from the
# crossing's launch registers to their own capture registers, so any other
# path between the clocks stays timed and fails.
#
# One rule serves every grade and mode: a crossing path is bounded to one
# functional period of the core clock, the faster clock of the pair, so that
# a word or toggle settles within the first of the synchronizer's stages.
# That is 1,176 ps at 850 MHz and 1,000 ps at 1.0 GHz (design
# specification, section 8.1).
set crossing_bound $core_period

# Registers are named as cells and data pins, because sign-off times the
# layout flat and a module has no pins there.
set request_toggle     [get_cells {u_ahb_crossing.request_toggle*}]
set request_sync       [get_pins  {u_ahb_crossing.u_request_sync.stage[0]*/D}]
set response_toggle    [get_cells {u_ahb_crossing.response_toggle*}]
set response_sync      [get_pins  {u_ahb_crossing.u_response_sync.stage[0]*/D}]
set core_reset         [get_cells {u_ahb_crossing.core_reset_n_q*}]
set core_reset_sync    [get_pins  {u_ahb_crossing.u_core_reset_sync.stage[0]*/D}]
set fabric_reset       [get_cells {u_ahb_crossing.fabric_reset_n_q*}]
set fabric_reset_sync  [get_pins  {u_ahb_crossing.u_fabric_reset_sync.stage[0]*/D}]
set request_words      [get_cells {u_ahb_crossing.request_write* u_ahb_crossing.request_address* u_ahb_crossing.request_data*}]
set command_words      [get_pins  {u_ring_master.command_write*/D u_ring_master.command_address*/D u_ring_master.command_data*/D}]
set response_words     [get_cells {u_ring_master.response_data*}]
set read_data          [get_pins  {u_ahb_slave.ahb_hrdata*/D}]

# Each toggle enters the four-stage synchronizer of the receiving half.
set_max_delay  $crossing_bound -ignore_clock_latency -from $request_toggle  -to $request_sync
set_max_delay  $crossing_bound -ignore_clock_latency -from $response_toggle -to $response_sync
set_false_path -hold -from $request_toggle  -to $request_sync
set_false_path -hold -from $response_toggle -to $response_sync

# Each half's reset enters the two-stage synchronizer of the other half.
set_max_delay  $crossing_bound -ignore_clock_latency -from $core_reset   -to $core_reset_sync
set_max_delay  $crossing_bound -ignore_clock_latency -from $fabric_reset -to $fabric_reset_sync
set_false_path -hold -from $core_reset   -to $core_reset_sync
set_false_path -hold -from $fabric_reset -to $fabric_reset_sync

# Request words are loaded on hclk with the request toggle and held until the
# next transfer. The ring master copies them only after the synchronized
# toggle.
set_max_delay  $crossing_bound -ignore_clock_latency -from $request_words -to $command_words
set_false_path -hold -from $request_words -to $command_words

# Response data has no reset and is held in the ring master until the next
# transfer is answered, also through a core reset. The slave loads it into
# ahb_hrdata only on the edge of the synchronized response toggle.
set_max_delay  $crossing_bound -ignore_clock_latency -from $response_words -to $read_data
set_false_path -hold -from $response_words -to $read_data

# scan_en is timed against clk but also enables the scan flops and the clock
# gate of the fabric half. It is low in func mode and changes only with the
# clocks stopped, so its paths into hclk get the same bound.
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks hclk]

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
# The slices' own SRAMs are loaded only for flat timing.
set sram_cells [concat [get_lib_cells fakeram_256x64] [get_lib_cells -quiet {fakeregfile_32x46 fakeram7_64x28}]]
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
# The neighbouring blocks drive every die pin, the clocks too, through a
# BUFx4. An output drives the chip-level wire to its neighbour and one input
# pin there, about 10 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- budgets
# rst_n comes from a core-clock register of the chip's reset controller and is
# budgeted as the queue manager's events. hresetn is released synchronously to
# hclk by the fabric and is budgeted as the AHB-Lite signals.
#
# The neighbour behind a die port shares no clock path with the block's
# tree, so once the tree is built the ports are timed against a virtual
# clock whose latency is the mean arrival at the clock's registers
# (clk_port, hclk_port), with no common path to credit. That needs one
# corner a session, as sign-off and the flat check time them. A session
# with several corners loaded, where one latency cannot serve all, and a
# session before the tree keep the reference register nearest the mean, or
# the ideal clock (design specification, section 8.1).
source /opt/signoff/sdc.tcl
proc port_clock {clock name} {
    if {[catch {mean_clock_arrival $clock} latency]} {
        if {![string match "mean_clock_arrival: name one of the corners*" $latency]} {
            error $latency
        }
        return [at_mean_arrival $clock]
    }
    if {$latency == 0.0} {
        return [at_mean_arrival $clock]
    }
    create_clock -name $name -period [get_property [get_clocks $clock] period]
    set_clock_latency $latency [get_clocks $name]
    set_clock_uncertainty -setup 35 [get_clocks $name]
    set_clock_uncertainty -hold  8  [get_clocks $name]
    return [list -clock $name]
}
set core   [port_clock clk  clk_port]
set fabric [port_clock hclk hclk_port]

set event_input         470
set credit_input        470
set pfc_input           590
set reset_input         470
set grant_output        530
set ahb_budget          2000
set scan_enable_input   100
set core_scan_input     [expr {0.4 * $clk_period}]
set core_scan_output    [expr {0.5 * $clk_period}]
set fabric_scan_input   [expr {0.4 * $hclk_period}]
set fabric_scan_output  [expr {0.5 * $hclk_period}]

# ---------------------------------------------------------------- queue manager
set_input_delay  {*}$core -max $event_input  [get_ports {qm_evt_valid* qm_evt_data*}]
set_input_delay  {*}$core -min 0             [get_ports {qm_evt_valid* qm_evt_data*}]
set_output_delay {*}$core -max $grant_output [get_ports {qm_evt_ready* grant_*}]
set_output_delay {*}$core -min 0             [get_ports {qm_evt_ready* grant_*}]

# ---------------------------------------------------------------- port logic
set_input_delay {*}$core -max $credit_input [get_ports port_credit*]
set_input_delay {*}$core -min 0             [get_ports port_credit*]
set_input_delay {*}$core -max $pfc_input    [get_ports pfc_*]
set_input_delay {*}$core -min 0             [get_ports pfc_*]

# ---------------------------------------------------------------- core reset
set_input_delay {*}$core -max $reset_input [get_ports rst_n]
set_input_delay {*}$core -min 0            [get_ports rst_n]

# ---------------------------------------------------------------- AHB-Lite
set ahb_inputs  [concat [get_ports -filter "direction == input" ahb_*] [get_ports hresetn]]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$fabric -max $ahb_budget $ahb_inputs
set_input_delay  {*}$fabric -min 0           $ahb_inputs
set_output_delay {*}$fabric -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric -min 0           $ahb_outputs

# ---------------------------------------------------------------- scan
# Chains 0 to 17 shift on clk and chain 18 on hclk. Scan outputs get a tenth
# of the period more than the inputs, because the chains of the western slices
# cross the die to the east edge.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_scan_inputs  "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$core   -max $core_scan_input    [get_ports $core_scan_inputs]
set_input_delay  {*}$core   -min 0                   [get_ports $core_scan_inputs]
set_output_delay {*}$core   -max $core_scan_output   [get_ports $core_scan_outputs]
set_output_delay {*}$core   -min 0                   [get_ports $core_scan_outputs]
set_input_delay  {*}$fabric -max $fabric_scan_input  [get_ports {scan_in[18]}]
set_input_delay  {*}$fabric -min 0                   [get_ports {scan_in[18]}]
set_output_delay {*}$fabric -max $fabric_scan_output [get_ports {scan_out[18]}]
set_output_delay {*}$fabric -min 0                   [get_ports {scan_out[18]}]

# scan_en is driven by a register of the chip's test controller beside the
# block, so it gets 100 ps after the mean clock arrival and not a far budget.
# It only moves between shift and capture with the clocks stopped, and it is
# timed against clk, which clocks most of its flops.
set_input_delay {*}$core -max $scan_enable_input [get_ports scan_en]
set_input_delay {*}$core -min 0                  [get_ports scan_en]
