// ============================================================================
// sel_tree.sv : per-port selectors and oldest-port arbitration
// ============================================================================

module sel_tree
  import sched_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     event_valid,
  input  logic [QUEUE_BITS-1:0]    event_queue,
  input  logic                     event_nonempty,

  input  logic                     fire_valid,

  input  logic                     retire_valid,
  input  logic [QUEUE_BITS-1:0]    retire_queue,
  input  logic [2:0]               retire_class,
  input  logic                     retire_turn_end,
  input  logic                     retire_negative,

  input  logic                     refill_valid,
  input  logic [QUEUE_BITS-1:0]    refill_queue,
  input  logic                     refill_negative,

  input  logic                     config_valid,
  input  logic [QUEUE_BITS-1:0]    config_queue,
  input  logic [2:0]               config_class,
  input  logic                     config_shaper,

  input  logic [PORTS-1:0]         credit_ok,
  input  logic [PORTS*CLASSES-1:0] paused,

  input  logic                     visit_next,
  input  logic                     visit_bank,
  input  logic                     config_go,
  input  logic                     config_bank,

  output logic [PORTS-1:0]         pick,
  output logic [3:0]               candidate_queue [PORTS],

  output logic                     stage3_valid,
  output logic [PORTS-1:0]         stage3_onehot,
  output logic [2:0]               stage3_port,
  output logic [3:0]               stage3_queue,
  output logic [2:0]               stage3_class
);

  // ---------------------------------------------------- port selectors
  logic [PORTS-1:0] candidate_next;
  logic [PORTS-1:0] candidate_valid;
  logic [2:0]       candidate_class [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    port_select #(
      .PORT (3'(p))
    ) u_port_select (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .event_valid       (event_valid),
      .event_queue       (event_queue),
      .event_nonempty    (event_nonempty),
      .fire_valid        (fire_valid),
      .fire_queue        ({stage3_port, stage3_queue}),
      .retire_valid      (retire_valid),
      .retire_queue      (retire_queue),
      .retire_class      (retire_class),
      .retire_turn_end   (retire_turn_end),
      .retire_negative   (retire_negative),
      .refill_valid      (refill_valid),
      .refill_queue      (refill_queue),
      .refill_negative   (refill_negative),
      .config_valid      (config_valid),
      .config_queue      (config_queue),
      .config_class      (config_class),
      .config_shaper     (config_shaper),
      .credit_ok         (credit_ok[p]),
      .paused            (paused[p*CLASSES +: CLASSES]),
      .candidate_next    (candidate_next[p]),
      .candidate_valid   (candidate_valid[p]),
      .candidate_queue   (candidate_queue[p]),
      .candidate_class   (candidate_class[p])
    );
  end

  // ------------------------------------------------------- port offers
  // A winner is held back for three cycles, because its candidates in
  // stages 1 and 2 were formed before its grant updated the flags.
  logic [PORTS-1:0] won [3];
  logic [PORTS-1:0] withhold;
  logic [PORTS-1:0] offer;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      withhold[p] = (visit_next && p[0] == visit_bank) || (config_go && p[0] == config_bank);
      offer[p]    = candidate_valid[p] && !withhold[p] && !won[0][p] && !won[1][p] && !won[2][p];
    end
  end

  // ------------------------------------------------------- age order
  // older[p][q] is set when port p's last grant is older than port q's.
  logic [PORTS-1:0] older      [PORTS];
  logic [PORTS-1:0] older_next [PORTS];
  logic [PORTS-1:0] port_fire;

  assign port_fire = fire_valid ? stage3_onehot : '0;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        if (port_fire[p])
          older_next[p][q] = 1'b0;
        else if (port_fire[q])
          older_next[p][q] = p != q;
        else
          older_next[p][q] = older[p][q];
      end
    end
  end

  // --------------------------------------------------------- deadlines
  // remaining[p] counts the cycles to port p's deadline. A grant sets it
  // to 10. An offer that appears more than 5 cycles after the last grant,
  // later than the loop of a queue alone in its port, comes back from a
  // credit stall, a pause or an empty queue, and starts again from 10. Such
  // ports then do not overtake a lone queue that is due, even when several
  // come back together.
  localparam logic signed [5:0] DEADLINE = 6'sd10;
  localparam logic        [3:0] LOOP     = 4'd5;

  logic        [3:0] since          [PORTS];
  logic        [3:0] since_next     [PORTS];
  logic signed [5:0] remaining      [PORTS];
  logic signed [5:0] remaining_next [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (port_fire[p]) begin
        since_next[p]     = '0;
        remaining_next[p] = DEADLINE;
      end else begin
        since_next[p] = since[p] == '1 ? since[p] : since[p] + 4'd1;
        if (candidate_next[p] && !candidate_valid[p]) begin
          if (since_next[p] <= LOOP)
            remaining_next[p] = DEADLINE - $signed({2'b0, since_next[p]});
          else
            remaining_next[p] = DEADLINE;
        end else if (remaining[p] == -6'sd32) begin
          remaining_next[p] = remaining[p];
        end else begin
          remaining_next[p] = remaining[p] - 6'sd1;
        end
      end
    end
  end

  // Stage 3 takes the earliest deadline, then the oldest grant. The order
  // is registered from the next-cycle deadlines to keep the arbitration as
  // shallow as an age matrix.
  logic [PORTS-1:0] precedes [PORTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        since[p]     <= '1;
        remaining[p] <= DEADLINE;
        for (int q = 0; q < PORTS; q++) begin
          older[p][q]  <= p < q;
          precedes[p][q] <= p < q;
        end
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        since[p]     <= since_next[p];
        remaining[p] <= remaining_next[p];
        older[p]     <= older_next[p];
        for (int q = 0; q < PORTS; q++) begin
          precedes[p][q] <= remaining_next[p] < remaining_next[q]
                          || (remaining_next[p] == remaining_next[q] && older_next[p][q]);
        end
      end
    end
  end

  // ------------------------------------------------------------ stage 3
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      pick[p] = offer[p];
      for (int q = 0; q < PORTS; q++) begin
        if (q != p && offer[q] && !precedes[p][q])
          pick[p] = 1'b0;
      end
    end
  end

  logic [2:0] pick_port;
  logic [3:0] pick_queue;
  logic [2:0] pick_class;

  always_comb begin
    pick_port  = '0;
    pick_queue = '0;
    pick_class = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (pick[p]) begin
        pick_port  = pick_port | 3'(p);
        pick_queue = pick_queue | candidate_queue[p];
        pick_class = pick_class | candidate_class[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      won[0]       <= '0;
      won[1]       <= '0;
      won[2]       <= '0;
    end else begin
      stage3_valid <= |pick;
      won[0]       <= pick;
      won[1]       <= won[0];
      won[2]       <= won[1];
    end
  end

  assign stage3_onehot = won[0];

  always_ff @(posedge clk) begin
    stage3_port  <= pick_port;
    stage3_queue <= pick_queue;
    stage3_class <= pick_class;
  end

endmodule
