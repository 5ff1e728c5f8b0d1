// ============================================================================
// timebase.sv : pause timebase and its slice broadcast
// ============================================================================

module timebase
  import sched_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [11:0]                         time_step,
  output logic [TIME_BITS-1:0]                time_now,
  output logic [SLICES-1:0][TIME_BITS-1:0]    slice_time
);

  localparam int FRACTION_BITS = 8;

  // ---------------------------------------------------------- reset staging
  // Release is staged one cycle per stage, but every stage enters reset
  // together with the pin register, so a short pulse clears all of them.
  logic rst_delay1_n;
  logic rst_delay2_n;
  logic reset_stage1_n;
  logic reset_stage2_n;

  always_ff @(posedge clk) begin
    rst_delay1_n <= rst_n;
    rst_delay2_n <= rst_delay1_n;
  end

  assign reset_stage1_n = rst_n && rst_delay1_n;
  assign reset_stage2_n = reset_stage1_n && rst_delay2_n;

  // ---------------------------------------------------------- accumulator
  logic [TIME_BITS+FRACTION_BITS-1:0] time_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_count <= '0;
    end else begin
      time_count <= time_count + (TIME_BITS+FRACTION_BITS)'(time_step);
    end
  end

  assign time_now = time_count[TIME_BITS+FRACTION_BITS-1:FRACTION_BITS];

  // ---------------------------------------------------------- transport stages
  logic [SLICES-1:0][TIME_BITS-1:0] first_time;

  always_ff @(posedge clk) begin
    if (!reset_stage1_n) begin
      first_time <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        first_time[k] <= time_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_stage2_n) begin
      slice_time <= '0;
    end else begin
      slice_time <= first_time;
    end
  end

endmodule
