// ============================================================================
// ring_spacing_check.sv : register ring spacing at each slice input
// ============================================================================

`timescale 1ns / 1ps

module ring_spacing_check (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] slice_id,
  input logic       ring_in_valid,
  input logic       ring_out_valid
);

  localparam int RING_GAP = 12;

  bit occupied;
  int quiet;

  // A slot may arrive only while none is inside the slice, and 12 cycles or
  // more after the last one left it. The re-grant proof of the slice takes
  // this rule as given.
  always @(posedge clk) begin
    if (!rst_n) begin
      occupied = 0;
      quiet    = RING_GAP;
    end else begin
      if (ring_in_valid && occupied)
        $error("slice %0d: ring slot arrived while another is inside", slice_id);
      else if (ring_in_valid && quiet < RING_GAP)
        $error("slice %0d: ring slot arrived %0d cycles after the last one left", slice_id, quiet);
      if (ring_in_valid)
        occupied = 1;
      else if (ring_out_valid)
        occupied = 0;
      if (ring_out_valid)
        quiet = 1;
      else if (quiet < RING_GAP)
        quiet++;
    end
  end

endmodule

bind sched_slice ring_spacing_check u_ring_spacing (
  .clk            (clk),
  .rst_n          (rst_n),
  .slice_id       (slice_id),
  .ring_in_valid  (ring_in_valid),
  .ring_out_valid (ring_out_valid)
);
