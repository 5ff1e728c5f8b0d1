// ============================================================================
// evt_intake.sv : head event skid buffer
// ============================================================================

module evt_intake
  import sched_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     qm_evt_valid,
  output logic                     qm_evt_ready,
  input  logic [EVENT_BITS-1:0]    qm_evt_data,

  output logic                     event_valid,
  output logic [QUEUE_BITS-1:0]    event_queue,
  output logic                     event_nonempty,
  output logic [LENGTH_BITS-1:0]   event_length,
  input  logic                     event_accept
);

  // ------------------------------------------------------- skid entries
  // The second entry catches the event that is already under way when
  // the first one stalls, because ready comes from a register.
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  push;
  logic                  pop;
  logic [EVENT_BITS-1:0] entry [2];

  assign push = qm_evt_valid && qm_evt_ready;
  assign pop  = event_valid && event_accept;

  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 2'd1;
    else if (pop && !push)
      count_next = count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count        <= '0;
      qm_evt_ready <= 1'b0;
    end else begin
      count        <= count_next;
      qm_evt_ready <= count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry[0] <= count == 2'd2 ? entry[1] : qm_evt_data;
    end else if (push && count == 2'd0) begin
      entry[0] <= qm_evt_data;
    end
    if (push && count_next == 2'd2)
      entry[1] <= qm_evt_data;
  end

  // ---------------------------------------------------------- head entry
  assign event_valid    = count != 2'd0;
  assign event_length   = entry[0][19:8];
  assign event_nonempty = entry[0][7];
  assign event_queue    = entry[0][6:0];

  // ------------------------------------------------------------ checks
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(push && count == 2'd2 && !pop)) else $error("head event skid buffer overflow");
  end

endmodule
