// ============================================================================
// port_select.sv : queue eligibility and choice for one port
// ============================================================================

module port_select
  import sched_pkg::*;
#(
  parameter logic [2:0] PORT = 3'd0
)
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     event_valid,
  input  logic [QUEUE_BITS-1:0]    event_queue,
  input  logic                     event_nonempty,

  input  logic                     fire_valid,
  input  logic [QUEUE_BITS-1:0]    fire_queue,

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

  input  logic                     credit_ok,
  input  logic [CLASSES-1:0]       paused,

  output logic                     candidate_next,
  output logic                     candidate_valid,
  output logic [3:0]               candidate_queue,
  output logic [2:0]               candidate_class
);

  localparam int QPP = QUEUES_PER_PORT;

  // ---------------------------------------------------------- strobes
  logic [QPP-1:0] event_hit;
  logic [QPP-1:0] fire_hit;
  logic [QPP-1:0] retire_hit;
  logic [QPP-1:0] refill_hit;
  logic [QPP-1:0] config_hit;

  always_comb begin
    for (int i = 0; i < QPP; i++) begin
      event_hit[i]  = event_valid  && event_queue  == {PORT, 4'(i)};
      fire_hit[i]   = fire_valid   && fire_queue   == {PORT, 4'(i)};
      retire_hit[i] = retire_valid && retire_queue == {PORT, 4'(i)};
      refill_hit[i] = refill_valid && refill_queue == {PORT, 4'(i)};
      config_hit[i] = config_valid && config_queue == {PORT, 4'(i)};
    end
  end

  // ------------------------------------------------------ queue flags
  // negative is the sign of the token count, taken from every grant update
  // and every refill result that writes the count. The count is kept while
  // shaping is off, so the flag is right whatever enable the update read.
  logic [QPP-1:0] head_valid;
  logic [QPP-1:0] negative;
  logic [QPP-1:0] pending;
  logic [QPP-1:0] awaiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      negative   <= '0;
      pending    <= '0;
      awaiting   <= '0;
    end else begin
      for (int i = 0; i < QPP; i++) begin
        if (event_hit[i])
          head_valid[i] <= event_nonempty;
        else if (fire_hit[i])
          head_valid[i] <= 1'b0;

        if (fire_hit[i])
          pending[i] <= 1'b1;
        else if (retire_hit[i])
          pending[i] <= 1'b0;

        if (event_hit[i])
          awaiting[i] <= 1'b0;
        else if (retire_hit[i])
          awaiting[i] <= !retire_turn_end;

        if (retire_hit[i])
          negative[i] <= retire_negative;
        else if (refill_hit[i])
          negative[i] <= refill_negative;
      end
    end
  end

  // Class and shaper enable copies have no reset because they follow the
  // configuration memory, which keeps its contents through a core reset.
  logic           class_write;
  logic           class_clk;
  logic [2:0]     queue_class [QPP];
  logic [QPP-1:0] queue_shaper;

  assign class_write = config_valid && config_queue[6:4] == PORT;

  clock_gate u_class_gate (
    .clk         (clk),
    .enable      (class_write),
    .test_enable (scan_en),
    .gated_clk   (class_clk)
  );

  always_ff @(posedge class_clk) begin
    for (int i = 0; i < QPP; i++) begin
      if (config_hit[i]) begin
        queue_class[i]  <= config_class;
        queue_shaper[i] <= config_shaper;
      end
    end
  end

  // Shaper condition from the present enable
  logic [QPP-1:0] conforming;

  assign conforming = ~(queue_shaper & negative);

  // ------------------------------------------------------ DRR pointers
  logic       pointer_write;
  logic       pointer_clk;
  logic [3:0] next_queue;
  logic [3:0] pointer [CLASSES];

  assign pointer_write = retire_valid && retire_queue[6:4] == PORT;
  assign next_queue    = retire_queue[3:0] == 4'(QPP - 1) ? 4'd0 : retire_queue[3:0] + 4'd1;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CLASSES; c++)
        pointer[c] <= '0;
    end else begin
      if (retire_turn_end)
        pointer[retire_class] <= next_queue;
      else
        pointer[retire_class] <= retire_queue[3:0];
    end
  end

  // ------------------------------------------------------------ stage 1
  logic [QPP-1:0]     eligible;
  logic [QPP-1:0]     busy;
  logic [QPP-1:0]     class_match  [CLASSES];
  logic [QPP-1:0]     request_next [CLASSES];
  logic [CLASSES-1:0] class_open;

  always_comb begin
    eligible = head_valid & conforming & ~pending;
    busy     = pending | awaiting;
    for (int c = 0; c < CLASSES; c++) begin
      for (int i = 0; i < QPP; i++)
        class_match[c][i] = queue_class[i] == 3'(c);
      class_open[c]   = credit_ok && !paused[c] && !(|(class_match[c] & busy));
      request_next[c] = eligible & class_match[c] & {QPP{class_open[c]}};
    end
  end

  logic [QPP-1:0]     request [CLASSES];
  logic [CLASSES-1:0] class_any;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++)
      request[c] <= request_next[c];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_any <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++)
        class_any[c] <= |request_next[c];
    end
  end

  // ------------------------------------------------------------ stage 2
  logic [CLASSES-1:0] top_class;
  logic               higher;
  logic [QPP-1:0]     from_pointer [CLASSES];
  logic [QPP-1:0]     whole_vector;
  logic [QPP-1:0]     ahead_vector;
  logic [QPP-1:0]     search;
  logic [QPP-1:0]     first;
  logic               lower;
  logic [3:0]         pick_queue;
  logic [2:0]         pick_class;

  always_comb begin
    higher = 1'b0;
    for (int c = CLASSES - 1; c >= 0; c--) begin
      top_class[c] = class_any[c] && !higher;
      higher       = higher || class_any[c];
    end

    for (int c = 0; c < CLASSES; c++) begin
      for (int i = 0; i < QPP; i++)
        from_pointer[c][i] = request[c][i] && 4'(i) >= pointer[c];
    end

    whole_vector = '0;
    ahead_vector = '0;
    pick_class   = '0;
    for (int c = 0; c < CLASSES; c++) begin
      if (top_class[c]) begin
        whole_vector = whole_vector | request[c];
        ahead_vector = ahead_vector | from_pointer[c];
        pick_class   = pick_class | 3'(c);
      end
    end

    search = |ahead_vector ? ahead_vector : whole_vector;

    lower = 1'b0;
    for (int i = 0; i < QPP; i++) begin
      first[i] = search[i] && !lower;
      lower    = lower || search[i];
    end

    pick_queue = '0;
    for (int i = 0; i < QPP; i++) begin
      if (first[i])
        pick_queue = pick_queue | 4'(i);
    end
  end

  assign candidate_next = |class_any;

  always_ff @(posedge clk) begin
    if (!rst_n)
      candidate_valid <= 1'b0;
    else
      candidate_valid <= candidate_next;
  end

  always_ff @(posedge clk) begin
    candidate_queue <= pick_queue;
    candidate_class <= pick_class;
  end

endmodule
