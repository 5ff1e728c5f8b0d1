// ============================================================================
// refill_scan.sv : token bucket refill sweep
// ============================================================================

module refill_scan
  import sched_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     pin_rst_n,
  input  logic                     slice_parity,

  output logic                     visit_next,
  output logic                     visit_read,
  output logic [QUEUE_BITS-1:0]    visit_queue,
  output logic                     prefetch_read,
  output logic [QUEUE_BITS-1:0]    prefetch_queue,
  output logic                     visit_bank,
  input  logic [TOKEN_BITS-1:0]    visit_tokens,
  input  logic                     visit_known,
  input  logic                     prefetch_shaper,
  input  logic [7:0]               prefetch_profile,
  input  logic                     prefetch_known,

  input  logic                     retire_valid,
  input  logic [QUEUE_BITS-1:0]    retire_queue,
  input  logic [TOKEN_BITS-1:0]    retire_tokens,

  output logic                     profile_req_valid,
  output logic [7:0]               profile_req_index,
  input  logic                     profile_rsp_valid,
  // Bits 63:32 of a profile are stored only and have no effect.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PROFILE_BITS-1:0]  profile_rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                     refill_valid,
  output logic [QUEUE_BITS-1:0]    refill_queue,
  output logic                     refill_write,
  output logic [TOKEN_BITS-1:0]    refill_tokens
);

  localparam int VISITS    = QUEUES + IDLE_VISITS;
  localparam int LOOKAHEAD = 4;

  // ------------------------------------------------------- visit order
  // visit_next is high in the cycle before each read edge. Its reset
  // value places the profile requests in the cycles whose parity equals
  // slice_id[0], counted from the first cycle after the release.
  logic [7:0] visit_index;
  logic [7:0] prefetch_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_next  <= slice_parity;
      visit_index <= '0;
    end else begin
      visit_next <= !visit_next;
      if (visit_next) begin
        if (visit_index == 8'(VISITS - 1))
          visit_index <= '0;
        else
          visit_index <= visit_index + 8'd1;
      end
    end
  end

  // The configuration word is read four visits ahead, so that the profile
  // is back when the queue's state is read. Both queues share port[1:0].
  always_comb begin
    if (visit_index >= 8'(VISITS - LOOKAHEAD))
      prefetch_index = visit_index + 8'(LOOKAHEAD) - 8'(VISITS);
    else
      prefetch_index = visit_index + 8'(LOOKAHEAD);
  end

  assign visit_read     = visit_index < 8'(QUEUES);
  assign visit_queue    = {visit_index[2:0], visit_index[6:3]};
  assign prefetch_read  = prefetch_index < 8'(QUEUES);
  assign prefetch_queue = {prefetch_index[2:0], prefetch_index[6:3]};
  assign visit_bank     = visit_index[0];

  // ----------------------------------------------------- read context
  logic                  visited;
  logic                  prefetched;
  logic [QUEUE_BITS-1:0] visited_queue;
  logic                  request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visited    <= 1'b0;
      prefetched <= 1'b0;
    end else begin
      visited    <= visit_next && visit_read;
      prefetched <= visit_next && prefetch_read;
    end
  end

  always_ff @(posedge clk) begin
    visited_queue <= visit_queue;
  end

  // A queue whose state has not been written since the reset is passed
  // over, so its profile is not fetched either.
  assign request = prefetched && prefetch_shaper && prefetch_known;

  // ---------------------------------------------------- profile request
  always_ff @(posedge clk) begin
    if (!rst_n)
      profile_req_valid <= 1'b0;
    else
      profile_req_valid <= !visit_next && request;
  end

  always_ff @(posedge clk) begin
    if (!visit_next)
      profile_req_index <= prefetch_profile;
  end

  // ------------------------------------------------- profile response
  logic        response_valid;
  logic [15:0] response_rate;
  logic [15:0] response_burst;

  always_ff @(posedge clk) begin
    if (!rst_n)
      response_valid <= 1'b0;
    else
      response_valid <= profile_rsp_valid;
  end

  always_ff @(posedge clk) begin
    response_rate  <= profile_rsp_data[15:0];
    response_burst <= profile_rsp_data[31:16];
  end

  // ------------------------------------------------------ lookahead
  // Entry k holds the visit k + 1 ahead. The edge after each visit's data
  // cycle shifts the entries, and the response lands in entry 1 one cycle
  // later.
  //
  // A visit whose configuration word was not read since the core reset,
  // such as each visit in the entries at the reset, is taken as shaped and
  // not requested, so that it refills nothing. The first four visits come
  // less than nine cycles after the release, too early to refill a shaped
  // queue.
  logic [LOOKAHEAD-1:0] ahead_requested;
  logic [LOOKAHEAD-1:0] ahead_shaper;
  logic [15:0]          ahead_rate  [2];
  logic [15:0]          ahead_burst [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_requested <= '0;
      ahead_shaper    <= '1;
    end else if (!visit_next) begin
      ahead_requested <= {request, ahead_requested[LOOKAHEAD-1:1]};
      ahead_shaper    <= {!prefetched || prefetch_shaper, ahead_shaper[LOOKAHEAD-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!visit_next) begin
      ahead_rate[0]  <= ahead_rate[1];
      ahead_burst[0] <= ahead_burst[1];
    end else begin
      ahead_rate[1]  <= response_rate;
      ahead_burst[1] <= response_burst;
    end
  end

  // ------------------------------------------------------ current visit
  // A grant update that retires on the load edge is taken here. None can
  // retire on the next edge, because stage 3 withheld the bank at the read.
  logic                  current_visit;
  logic                  current_known;
  logic                  current_requested;
  logic                  current_shaper;
  logic [QUEUE_BITS-1:0] current_queue;
  logic [TOKEN_BITS-1:0] current_tokens;
  logic [15:0]           current_rate;
  logic [15:0]           current_burst;

  always_ff @(posedge clk) begin
    if (!rst_n)
      current_visit <= 1'b0;
    else if (!visit_next)
      current_visit <= visited;
  end

  always_ff @(posedge clk) begin
    if (!visit_next) begin
      current_known     <= visit_known;
      current_requested <= ahead_requested[0];
      current_shaper    <= ahead_shaper[0];
      current_queue     <= visited_queue;
      current_rate      <= ahead_rate[0];
      current_burst     <= ahead_burst[0];
      if (retire_valid && retire_queue == visited_queue)
        current_tokens <= retire_tokens;
      else
        current_tokens <= visit_tokens;
    end
  end

  // ------------------------------------------------------ refill result
  logic [TOKEN_BITS:0] sum;
  logic                above;
  logic                capped;

  always_comb begin
    sum    = {current_tokens[TOKEN_BITS-1], current_tokens} + {2'b0, current_rate};
    above  = $signed(current_tokens) > $signed({1'b0, current_burst});
    capped = $signed(sum) > $signed({2'b0, current_burst});

    refill_valid = visit_next && current_visit && current_known && (!current_shaper || current_requested);
    refill_queue = current_queue;
    refill_write = current_shaper;
    if (above)
      refill_tokens = current_tokens;
    else if (capped)
      refill_tokens = {1'b0, current_burst};
    else
      refill_tokens = sum[TOKEN_BITS-1:0];
  end

  // ------------------------------------------------------------ checks
  logic cycle_odd;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cycle_odd <= 1'b1;
    else
      cycle_odd <= !cycle_odd;
  end

  // The checks also wait for the pin reset, because the staged reset is a
  // flop and holds any value before the first reset edge.
  always_ff @(posedge clk) begin
    if (rst_n && pin_rst_n) begin
      assert (!profile_req_valid || cycle_odd == slice_parity)
        else $error("profile request in a cycle of the other slice");
      if (visit_next && ahead_requested[1])
        assert (response_valid) else $error("profile response missing");
      if (response_valid)
        assert (visit_next && ahead_requested[1]) else $error("profile response out of its slot");
      assert (!(refill_valid && retire_valid && retire_queue == refill_queue))
        else $error("refill and grant update retire together on one queue");
    end
  end

endmodule
