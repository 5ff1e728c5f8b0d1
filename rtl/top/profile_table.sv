// ============================================================================
// profile_table.sv : shaper profile copy shared by two slices
// ============================================================================

module profile_table
  import sched_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Refill reads
  input  logic [1:0]               request_valid,
  input  logic [1:0][7:0]          request_index,
  output logic [1:0]               response_valid,
  output logic [PROFILE_BITS-1:0]  response_data,

  // Register access
  input  logic                     access_start,
  input  logic                     access_write,
  input  logic [7:0]               access_index,
  input  logic [PROFILE_BITS-1:0]  access_data,
  output logic                     access_done
);

  // ---------------------------------------------------------- reset staging
  // Release one cycle after the pin, assertion together with it.
  // late_reset is high from the second cycle of a core reset on.
  logic rst_delay_n;
  logic reset_n;
  logic late_reset;

  always_ff @(posedge clk) begin
    rst_delay_n <= rst_n;
  end

  assign reset_n    = rst_n && rst_delay_n;
  assign late_reset = !rst_n && !rst_delay_n;

  // ---------------------------------------------------------- request register
  logic [1:0] request_valid_q;
  logic [7:0] request_index_q;
  logic       request_any;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid_q <= '0;
    end else begin
      request_valid_q <= {request_valid[1] && !request_valid[0], request_valid[0]};
    end
  end

  always_ff @(posedge clk) begin
    request_index_q <= request_valid[0] ? request_index[0] : request_index[1];
  end

  assign request_any = |request_valid_q;

  // The two slices refill in opposite cycle parity, so a collision is a fault
  // in a slice and the lower slice wins.
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(request_valid[0] && request_valid[1]));
    end
  end

  // ---------------------------------------------------------- register access slot
  // Register accesses wait for a cycle that carries no refill read.
  //
  // The first reset edge clears the refill reads, so an access that still
  // waits is issued at the second edge, with the ring master's command that
  // started it, and only then cleared. A profile write that has reached
  // the other copy therefore reaches this one too. A core reset lasts at
  // least 16 cycles, so the second edge always falls within it.
  logic access_pending;
  logic access_issue;

  assign access_issue = access_pending && !request_any;

  always_ff @(posedge clk) begin
    if (late_reset) begin
      access_pending <= 1'b0;
    end else if (access_start) begin
      access_pending <= 1'b1;
    end else if (access_issue) begin
      access_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------- memory
  logic [PROFILE_BITS-1:0] read_data;

  sram_1p_256x64 u_memory (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (request_any || access_issue),
    .write_enable (access_issue && access_write),
    .address      (request_any ? request_index_q : access_index),
    .write_data   (access_data),
    .read_data    (read_data)
  );

  // ---------------------------------------------------------- read pipeline
  // access_write is held by the ring master until access_done.
  logic [1:0] read_slice;
  logic       access_issued;
  logic       read_access;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_slice    <= '0;
      access_issued <= 1'b0;
    end else begin
      read_slice    <= request_valid_q;
      access_issued <= access_issue;
    end
  end

  assign read_access = access_issued && !access_write;

  // ---------------------------------------------------------- response register
  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (read_slice[0] || read_slice[1] || read_access || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!reset_n) begin
      response_data <= '0;
    end else begin
      response_data <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= '0;
      access_done    <= 1'b0;
    end else begin
      response_valid <= read_slice;
      access_done    <= access_issued;
    end
  end

endmodule
