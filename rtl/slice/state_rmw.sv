// ============================================================================
// state_rmw.sv : queue state banks, forwarding and write-back
// ============================================================================

module state_rmw
  import sched_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     pin_rst_n,
  input  logic                     scan_en,

  input  logic [PORTS-1:0]         pick,
  input  logic [3:0]               candidate_queue [PORTS],
  input  logic                     stage3_valid,
  input  logic [PORTS-1:0]         stage3_onehot,
  input  logic [2:0]               stage3_port,
  input  logic [3:0]               stage3_queue,
  input  logic [2:0]               stage3_class,
  input  logic                     grant_fire,
  output logic                     grant_turn_end,
  output logic [LENGTH_BITS-1:0]   grant_length,

  output logic                     retire_valid,
  output logic [QUEUE_BITS-1:0]    retire_queue,
  output logic [2:0]               retire_class,
  output logic                     retire_turn_end,
  output logic [TOKEN_BITS-1:0]    retire_tokens,

  input  logic                     visit_next,
  input  logic                     visit_read,
  input  logic [QUEUE_BITS-1:0]    visit_queue,
  input  logic                     prefetch_read,
  input  logic [QUEUE_BITS-1:0]    prefetch_queue,
  output logic [TOKEN_BITS-1:0]    visit_tokens,
  output logic                     visit_known,
  output logic                     prefetch_shaper,
  output logic [7:0]               prefetch_profile,
  output logic                     prefetch_known,
  input  logic                     refill_valid,
  input  logic [QUEUE_BITS-1:0]    refill_queue,
  input  logic                     refill_write,
  input  logic [TOKEN_BITS-1:0]    refill_tokens,

  input  logic                     config_go,
  input  logic [QUEUE_BITS-1:0]    config_queue,
  input  logic                     config_write,
  input  logic [27:0]              config_write_data,
  output logic [27:0]              config_read_data,

  input  logic                     event_valid,
  input  logic [QUEUE_BITS-1:0]    event_queue,
  input  logic                     event_nonempty,
  input  logic [LENGTH_BITS-1:0]   event_length,
  output logic                     event_accept
);

  // ------------------------------------------------------------ layout
  // State word: deficit [45:29], tokens [28:12], head length [11:0].
  localparam int BANKS         = 4;
  localparam int WORD_BITS     = DEFICIT_BITS + TOKEN_BITS + LENGTH_BITS;
  localparam int LENGTH_LSB    = 0;
  localparam int TOKEN_LSB     = LENGTH_BITS;
  localparam int DEFICIT_LSB   = LENGTH_BITS + TOKEN_BITS;
  localparam int CONFIG_BITS   = 28;

  // field enable bits
  localparam int FIELD_LENGTH  = 0;
  localparam int FIELD_TOKENS  = 1;
  localparam int FIELD_DEFICIT = 2;

  // A queue {port, queue_in_port} lives in state bank port[1:0] at entry
  // {port[2], queue_in_port}, and in configuration bank port[0] at entry
  // {port[2:1], queue_in_port}.

  // ------------------------------------------------------ state banks
  logic [BANKS-1:0]     state_read_enable;
  logic [4:0]           state_read_address  [BANKS];
  logic [WORD_BITS-1:0] state_read_data     [BANKS];
  logic [BANKS-1:0]     state_write_enable;
  logic [4:0]           state_write_address [BANKS];
  logic [WORD_BITS-1:0] state_write_data    [BANKS];
  logic [WORD_BITS-1:0] state_write_mask    [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_state_bank
    sram_2p_32x46 u_state_bank (
      .clk           (clk),
      .test_enable   (scan_en),
      .read_enable   (state_read_enable[b]),
      .read_address  (state_read_address[b]),
      .read_data     (state_read_data[b]),
      .write_enable  (state_write_enable[b]),
      .write_address (state_write_address[b]),
      .write_data    (state_write_data[b]),
      .write_mask    (state_write_mask[b])
    );
  end

  // The stage 3 winner is read at the edge that registers it. Its address
  // comes straight from the arbitration and is critical into the banks.
  logic [BANKS-1:0] refill_state_read;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      refill_state_read[b] = visit_next && visit_read && visit_queue[5:4] == 2'(b);
      state_read_enable[b] = refill_state_read[b] || pick[b] || pick[b + 4];
      if (refill_state_read[b])
        state_read_address[b] = {visit_queue[6], visit_queue[3:0]};
      else if (pick[b + 4])
        state_read_address[b] = {1'b1, candidate_queue[b + 4]};
      else
        state_read_address[b] = {1'b0, candidate_queue[b]};
    end
  end

  // ---------------------------------------------- configuration banks
  logic [1:0]             config_enable;
  logic [1:0]             config_write_enable;
  logic [5:0]             config_address   [2];
  logic [CONFIG_BITS-1:0] config_data      [2];
  logic [1:0]             refill_config_read;
  logic [1:0]             ring_config;
  logic [1:0]             picked;
  logic [5:0]             picked_address   [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      refill_config_read[k] = visit_next && prefetch_read && prefetch_queue[4] == 1'(k);
      ring_config[k]        = config_go && config_queue[4] == 1'(k);
      picked[k]             = 1'b0;
      picked_address[k]     = '0;
      for (int p = k; p < PORTS; p += 2) begin
        if (pick[p]) begin
          picked[k]         = 1'b1;
          picked_address[k] = picked_address[k] | {2'(p >> 1), candidate_queue[p]};
        end
      end
      config_enable[k]       = refill_config_read[k] || ring_config[k] || picked[k];
      config_write_enable[k] = ring_config[k] && config_write;
      if (refill_config_read[k])
        config_address[k] = {prefetch_queue[6:5], prefetch_queue[3:0]};
      else if (ring_config[k])
        config_address[k] = {config_queue[6:5], config_queue[3:0]};
      else
        config_address[k] = picked_address[k];
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_config_bank
    sram_1p_64x28 u_config_bank (
      .clk          (clk),
      .test_enable  (scan_en),
      .enable       (config_enable[k]),
      .write_enable (config_write_enable[k]),
      .address      (config_address[k]),
      .write_data   (config_write_data),
      .read_data    (config_data[k])
    );
  end

  // ------------------------------------------------------ read context
  logic [QUEUE_BITS-1:0] visit_queue_q;
  logic                  prefetch_bank_q;
  logic                  config_bank_q;

  always_ff @(posedge clk) begin
    visit_queue_q   <= visit_queue;
    prefetch_bank_q <= prefetch_queue[4];
    config_bank_q   <= config_queue[4];
  end

  assign prefetch_shaper  = config_data[prefetch_bank_q][27];
  assign prefetch_profile = config_data[prefetch_bank_q][23:16];
  assign config_read_data = config_data[config_bank_q];

  // ------------------------------------------------------- state valid
  // Deficit and tokens read as zero until the first grant update after a
  // reset writes them. This replaces a clearing sweep of the banks.
  localparam int INDEX_BITS = $clog2(QUEUES_PER_PORT);

  logic [QUEUES_PER_PORT-1:0] state_valid [PORTS];
  logic                       operand_valid;
  logic [QUEUE_BITS-1:0]      operand_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++)
        state_valid[p] <= '0;
    end else if (operand_valid) begin
      state_valid[operand_queue[6:4]][operand_queue[INDEX_BITS-1:0]] <= 1'b1;
    end
  end

  assign visit_known = state_valid[visit_queue_q[6:4]][visit_queue_q[INDEX_BITS-1:0]];

  always_ff @(posedge clk) begin
    prefetch_known <= state_valid[prefetch_queue[6:4]][prefetch_queue[INDEX_BITS-1:0]];
  end

  // ---------------------------------------------------- write buffers
  logic [BANKS-1:0]        last_valid;
  logic [4:0]              last_entry  [BANKS];
  logic [2:0]              last_fields [BANKS];
  logic [WORD_BITS-1:0]    last_word   [BANKS];

  logic [BANKS-1:0]        refill_held;
  logic [4:0]              refill_held_entry  [BANKS];
  logic [TOKEN_BITS-1:0]   refill_held_tokens [BANKS];

  logic [BANKS-1:0]        event_held;
  logic [4:0]              event_held_entry  [BANKS];
  logic [LENGTH_BITS-1:0]  event_held_length [BANKS];

  // ------------------------------------------------------ grant read
  // Banks are selected with the one-hot winner and every bank's hits are
  // formed in parallel, because the SRAM data, the forwarding mux and the
  // deficit compare make the longest path to the grant register.
  logic [QUEUE_BITS-1:0]   grant_queue;
  logic [4:0]              grant_entry;
  logic [BANKS-1:0]        grant_bank;
  logic [1:0]              grant_config_bank;
  logic [WORD_BITS-1:0]    grant_word;
  logic                    grant_known;
  logic [BANKS-1:0]        grant_last_hit;
  logic [BANKS-1:0]        grant_refill_hit;
  logic [BANKS-1:0]        grant_event_hit;
  logic [DEFICIT_BITS-1:0] grant_deficit;
  logic [TOKEN_BITS-1:0]   grant_tokens;
  logic [QUANTUM_BITS-1:0] grant_quantum;
  logic                    grant_shaper;

  always_comb begin
    grant_queue = {stage3_port, stage3_queue};
    grant_entry = {grant_queue[6], grant_queue[3:0]};
    grant_known = state_valid[stage3_port][stage3_queue[INDEX_BITS-1:0]];

    for (int b = 0; b < BANKS; b++) begin
      grant_bank[b]       = stage3_onehot[b] || stage3_onehot[b + 4];
      grant_last_hit[b]   = grant_bank[b] && last_valid[b] && last_entry[b] == grant_entry;
      grant_refill_hit[b] = grant_bank[b] && refill_held[b] && refill_held_entry[b] == grant_entry;
      grant_event_hit[b]  = grant_bank[b] && event_held[b] && event_held_entry[b] == grant_entry;
    end
    for (int k = 0; k < 2; k++)
      grant_config_bank[k] = stage3_onehot[k] || stage3_onehot[k + 2] || stage3_onehot[k + 4] || stage3_onehot[k + 6];

    grant_word    = '0;
    grant_deficit = '0;
    grant_tokens  = '0;
    grant_length  = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (grant_bank[b])
        grant_word = grant_word | state_read_data[b];
    end

    if (grant_known) begin
      grant_deficit = grant_word[DEFICIT_LSB +: DEFICIT_BITS];
      grant_tokens  = grant_word[TOKEN_LSB +: TOKEN_BITS];
      for (int b = 0; b < BANKS; b++) begin
        if (grant_last_hit[b] && last_fields[b][FIELD_DEFICIT])
          grant_deficit = last_word[b][DEFICIT_LSB +: DEFICIT_BITS];
        if (grant_refill_hit[b])
          grant_tokens = refill_held_tokens[b];
        else if (grant_last_hit[b] && last_fields[b][FIELD_TOKENS])
          grant_tokens = last_word[b][TOKEN_LSB +: TOKEN_BITS];
      end
    end

    grant_length = grant_word[LENGTH_LSB +: LENGTH_BITS];
    for (int b = 0; b < BANKS; b++) begin
      if (grant_event_hit[b])
        grant_length = event_held_length[b];
      else if (grant_last_hit[b] && last_fields[b][FIELD_LENGTH])
        grant_length = last_word[b][LENGTH_LSB +: LENGTH_BITS];
    end

    grant_quantum = '0;
    grant_shaper  = 1'b0;
    for (int k = 0; k < 2; k++) begin
      if (grant_config_bank[k]) begin
        grant_quantum = grant_quantum | config_data[k][QUANTUM_BITS-1:0];
        grant_shaper  = grant_shaper | config_data[k][27];
      end
    end

    grant_turn_end = $signed(grant_deficit) < $signed({5'b0, grant_length});
  end

  // ---------------------------------------------------- grant operands
  // A refill of the same queue that retires at the operand edge is taken
  // here, because the read above could not see it yet.
  logic                    operand_clk;
  logic [2:0]              operand_class;
  logic [DEFICIT_BITS-1:0] operand_deficit;
  logic [TOKEN_BITS-1:0]   operand_tokens;
  logic [LENGTH_BITS-1:0]  operand_length;
  logic [QUANTUM_BITS-1:0] operand_quantum;
  logic                    operand_shaper;
  logic                    operand_turn_end;

  always_ff @(posedge clk) begin
    if (!rst_n)
      operand_valid <= 1'b0;
    else
      operand_valid <= grant_fire;
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (grant_fire),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_queue    <= grant_queue;
    operand_class    <= stage3_class;
    operand_deficit  <= grant_deficit;
    operand_length   <= grant_length;
    operand_quantum  <= grant_quantum;
    operand_shaper   <= grant_shaper;
    operand_turn_end <= grant_turn_end;
    if (refill_valid && refill_write && refill_queue == grant_queue)
      operand_tokens <= refill_tokens;
    else
      operand_tokens <= grant_tokens;
  end

  // ------------------------------------------------------ grant update
  logic [DEFICIT_BITS:0]   remainder;
  logic [DEFICIT_BITS:0]   refilled;
  logic [TOKEN_BITS:0]     charged;
  logic [DEFICIT_BITS-1:0] new_deficit;
  logic [TOKEN_BITS-1:0]   new_tokens;

  always_comb begin
    remainder = {operand_deficit[DEFICIT_BITS-1], operand_deficit} - {6'b0, operand_length};
    refilled  = remainder + {2'b0, operand_quantum};
    charged   = {operand_tokens[TOKEN_BITS-1], operand_tokens} - {6'b0, operand_length};

    // A negative result is held at zero. It comes only from a quantum
    // below the frame length, which would drive the deficit down on every
    // turn.
    if (!operand_turn_end)
      new_deficit = remainder[DEFICIT_BITS-1:0];
    else if (refilled[DEFICIT_BITS])
      new_deficit = '0;
    else
      new_deficit = refilled[DEFICIT_BITS-1:0];

    if (!operand_shaper)
      new_tokens = operand_tokens;
    else if (charged[TOKEN_BITS] != charged[TOKEN_BITS-1])
      new_tokens = {1'b1, {(TOKEN_BITS-1){1'b0}}};
    else
      new_tokens = charged[TOKEN_BITS-1:0];
  end

  assign retire_valid    = operand_valid;
  assign retire_queue    = operand_queue;
  assign retire_class    = operand_class;
  assign retire_turn_end = operand_turn_end;
  assign retire_tokens   = new_tokens;

  // ------------------------------------------------------- refill read
  logic [1:0]              visit_bank;
  logic [4:0]              visit_entry;
  logic                    visit_last_hit;

  always_comb begin
    visit_bank     = visit_queue_q[5:4];
    visit_entry    = {visit_queue_q[6], visit_queue_q[3:0]};
    visit_last_hit = last_valid[visit_bank] && last_entry[visit_bank] == visit_entry
                     && last_fields[visit_bank][FIELD_TOKENS];
    if (!visit_known)
      visit_tokens = '0;
    else if (visit_last_hit)
      visit_tokens = last_word[visit_bank][TOKEN_LSB +: TOKEN_BITS];
    else
      visit_tokens = state_read_data[visit_bank][TOKEN_LSB +: TOKEN_BITS];
  end

  // --------------------------------------------------- write selection
  // Priority per bank: grant update, then the held refill, then the held
  // event. A held event for the same entry rides along in either write.
  logic [BANKS-1:0]     grant_write;
  logic [BANKS-1:0]     use_refill;
  logic [BANKS-1:0]     refill_drain;
  logic [BANKS-1:0]     refill_drop;
  logic [BANKS-1:0]     event_drain;
  logic [BANKS-1:0]     event_room;
  logic [BANKS-1:0]     event_load;
  logic [BANKS-1:0]     refill_load;
  logic [2:0]           write_fields [BANKS];
  logic [4:0]           write_entry  [BANKS];
  logic [WORD_BITS-1:0] write_word   [BANKS];
  logic [4:0]           operand_entry;

  assign operand_entry = {operand_queue[6], operand_queue[3:0]};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant_write[b]  = operand_valid && operand_queue[5:4] == 2'(b);
      use_refill[b]   = !grant_write[b] && refill_held[b];
      refill_drain[b] = use_refill[b];
      refill_drop[b]  = grant_write[b] && refill_held[b] && refill_held_entry[b] == operand_entry;

      if (grant_write[b])
        write_entry[b] = operand_entry;
      else if (use_refill[b])
        write_entry[b] = refill_held_entry[b];
      else
        write_entry[b] = event_held_entry[b];

      event_drain[b] = event_held[b]
                       && (!(grant_write[b] || use_refill[b]) || event_held_entry[b] == write_entry[b]);

      // A new event is taken only when the held one leaves alone in this
      // cycle. This keeps the merge compare out of the accept path.
      event_room[b] = !event_held[b] || (!grant_write[b] && !refill_held[b]);

      write_fields[b][FIELD_DEFICIT] = grant_write[b];
      write_fields[b][FIELD_TOKENS]  = grant_write[b] || use_refill[b];
      write_fields[b][FIELD_LENGTH]  = event_drain[b];

      write_word[b][DEFICIT_LSB +: DEFICIT_BITS] = grant_write[b] ? new_deficit : '0;
      write_word[b][TOKEN_LSB +: TOKEN_BITS]     = grant_write[b] ? new_tokens : refill_held_tokens[b];
      write_word[b][LENGTH_LSB +: LENGTH_BITS]   = event_held_length[b];

      state_write_enable[b]  = |write_fields[b];
      state_write_address[b] = write_entry[b];
      state_write_data[b]    = write_word[b];
      state_write_mask[b]    = {{DEFICIT_BITS{write_fields[b][FIELD_DEFICIT]}},
                                {TOKEN_BITS{write_fields[b][FIELD_TOKENS]}},
                                {LENGTH_BITS{write_fields[b][FIELD_LENGTH]}}};
    end
  end

  // ------------------------------------------------------ head events
  logic [1:0] event_bank;
  logic       event_in_range;

  always_comb begin
    event_bank     = event_queue[5:4];
    event_in_range = {1'b0, event_queue[3:0]} < 5'(QUEUES_PER_PORT);
    event_accept   = event_valid && (!event_nonempty || !event_in_range || event_room[event_bank]);
    for (int b = 0; b < BANKS; b++) begin
      event_load[b]  = event_valid && event_nonempty && event_in_range && event_bank == 2'(b) && event_room[b];
      refill_load[b] = refill_valid && refill_write && refill_queue[5:4] == 2'(b);
    end
  end

  // ------------------------------------------------- buffer registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid  <= '0;
      refill_held <= '0;
      event_held  <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        last_valid[b] <= state_write_enable[b];

        if (refill_load[b])
          refill_held[b] <= 1'b1;
        else if (refill_drain[b] || refill_drop[b])
          refill_held[b] <= 1'b0;

        if (event_load[b])
          event_held[b] <= 1'b1;
        else if (event_drain[b])
          event_held[b] <= 1'b0;
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_buffer
    logic                   last_clk;
    logic                   refill_clk;
    logic                   event_clk;
    logic [4:0]             last_entry_q;
    logic [2:0]             last_fields_q;
    logic [WORD_BITS-1:0]   last_word_q;
    logic [4:0]             refill_entry_q;
    logic [TOKEN_BITS-1:0]  refill_tokens_q;
    logic [4:0]             event_entry_q;
    logic [LENGTH_BITS-1:0] event_length_q;

    clock_gate u_last_gate (
      .clk         (clk),
      .enable      (state_write_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (last_clk)
    );

    clock_gate u_refill_gate (
      .clk         (clk),
      .enable      (refill_load[b]),
      .test_enable (scan_en),
      .gated_clk   (refill_clk)
    );

    clock_gate u_event_gate (
      .clk         (clk),
      .enable      (event_load[b]),
      .test_enable (scan_en),
      .gated_clk   (event_clk)
    );

    always_ff @(posedge last_clk) begin
      last_entry_q  <= write_entry[b];
      last_fields_q <= write_fields[b];
      last_word_q   <= write_word[b];
    end

    always_ff @(posedge refill_clk) begin
      refill_entry_q  <= {refill_queue[6], refill_queue[3:0]};
      refill_tokens_q <= refill_tokens;
    end

    always_ff @(posedge event_clk) begin
      event_entry_q  <= {event_queue[6], event_queue[3:0]};
      event_length_q <= event_length;
    end

    assign last_entry[b]         = last_entry_q;
    assign last_fields[b]        = last_fields_q;
    assign last_word[b]          = last_word_q;
    assign refill_held_entry[b]  = refill_entry_q;
    assign refill_held_tokens[b] = refill_tokens_q;
    assign event_held_entry[b]   = event_entry_q;
    assign event_held_length[b]  = event_length_q;
  end

  // ------------------------------------------------------------ checks
  // The checks also wait for the pin reset, because the staged reset is a
  // flop and holds any value before the first reset edge.
  always_ff @(posedge clk) begin
    if (rst_n && pin_rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!(refill_load[b] && refill_held[b] && !refill_drain[b] && !refill_drop[b]))
          else $error("state bank %0d write buffer overflow", b);
        assert (!(refill_state_read[b] && (pick[b] || pick[b + 4])))
          else $error("refill read slot of state bank %0d taken by a grant", b);
      end
      for (int k = 0; k < 2; k++) begin
        assert (!(refill_config_read[k] && (ring_config[k] || picked[k])))
          else $error("refill read slot of configuration bank %0d taken", k);
        assert (!(ring_config[k] && picked[k]))
          else $error("ring access and grant meet on configuration bank %0d", k);
      end
      assert (!(stage3_valid && operand_valid && operand_queue == grant_queue))
        else $error("grant read of a queue whose update has not retired");
      assert (!(refill_valid && refill_write && operand_valid && operand_queue == refill_queue))
        else $error("refill and grant update retire together on one queue");
    end
  end

endmodule
