// ============================================================================
// pause_timer_release11.sv : release 1.1 copy, kept as the comparison's reference
// ============================================================================

module pause_timer_release11
  import sched_pkg::*;
(
  input  logic                       clk,
  input  logic                       pin_rst_n,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       pfc_valid,
  input  logic [SLICE_PFC_BITS-1:0]  pfc_data,
  input  logic [TIME_BITS-1:0]       time_now,

  output logic [PORTS*CLASSES-1:0]   paused
);

  localparam int ENTRIES = PORTS * CLASSES;

  // ------------------------------------------------------ pin registers
  logic                      event_valid;
  logic [SLICE_PFC_BITS-1:0] event_data;
  logic [TIME_BITS-1:0]      time_q;

  always_ff @(posedge clk) begin
    if (!pin_rst_n)
      event_valid <= 1'b0;
    else
      event_valid <= pfc_valid;
  end

  always_ff @(posedge clk) begin
    event_data <= pfc_data;
    time_q     <= time_now;
  end

  // ------------------------------------------------------- event decode
  logic                 link_pause;
  logic [15:0]          quanta;
  logic [2:0]           event_priority;
  logic [2:0]           event_port;
  logic                 hold;
  logic [ENTRIES-1:0]   event_mask;
  logic                 memory_write;
  logic [TIME_BITS-1:0] expiry;

  always_comb begin
    link_pause     = event_data[22];
    quanta         = event_data[21:6];
    event_priority = event_data[5:3];
    event_port     = event_data[2:0];
    hold           = quanta != '0;
    for (int k = 0; k < ENTRIES; k++)
      event_mask[k] = event_valid && 3'(k >> 3) == event_port && (link_pause || 3'(k) == event_priority);
    memory_write = event_valid && !link_pause && hold;
    expiry       = time_q + {8'b0, quanta, 4'b0};
  end

  // ----------------------------------------------------- expiry memory
  // PFC writes always take the memory port and never wait. The scan reads
  // an entry in every cycle without a PFC write, which delays an expiry
  // under a storm but loses no event.
  logic [5:0]           scan_pointer;
  logic [5:0]           scan_entry;
  logic                 scan_read;
  logic [TIME_BITS-1:0] stored_expiry;

  sram_1p_64x28_release11 u_expiry (
    .clk          (clk),
    .enable       (1'b1),
    .write_enable (memory_write),
    .address      (memory_write ? {event_port, event_priority} : scan_pointer),
    .write_data   (expiry),
    .read_data    (stored_expiry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_pointer <= '0;
      scan_read    <= 1'b0;
    end else begin
      scan_read <= !memory_write;
      if (!memory_write)
        scan_pointer <= scan_pointer + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    scan_entry <= scan_pointer;
  end

  // ------------------------------------------------------ link expiries
  logic [TIME_BITS-1:0] link_expiry [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_link
    logic                 link_clk;
    logic [TIME_BITS-1:0] expiry_q;

    clock_gate u_link_gate (
      .clk         (clk),
      .enable      (event_valid && link_pause && hold && event_port == 3'(p)),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      expiry_q <= expiry;
    end

    assign link_expiry[p] = expiry_q;
  end

  logic [2:0] link_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n)
      link_pointer <= '0;
    else
      link_pointer <= link_pointer + 3'd1;
  end

  // ------------------------------------------------------ expiry checks
  logic [TIME_BITS-1:0] entry_left;
  logic [TIME_BITS-1:0] link_left;
  logic                 entry_expired;
  logic                 link_expired;
  logic [ENTRIES-1:0]   source_link;
  logic [ENTRIES-1:0]   expire;

  always_comb begin
    entry_left    = time_q - stored_expiry;
    link_left     = time_q - link_expiry[link_pointer];
    entry_expired = scan_read && !entry_left[TIME_BITS-1];
    link_expired  = !link_left[TIME_BITS-1];
    for (int k = 0; k < ENTRIES; k++) begin
      expire[k] = (entry_expired && scan_entry == 6'(k) && !source_link[k])
                  || (link_expired && 3'(k >> 3) == link_pointer && source_link[k]);
    end
  end

  // ------------------------------------------------------- pause state
  // An event wins over an expiry in the same cycle, because that expiry
  // was read before the event arrived.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      paused      <= '0;
      source_link <= '0;
    end else begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (event_mask[k])
          paused[k] <= hold;
        else if (expire[k])
          paused[k] <= 1'b0;

        if (event_mask[k] && hold)
          source_link[k] <= link_pause;
      end
    end
  end

endmodule
