// ============================================================================
// ahb_crossing.sv : register transfer crossing between hclk and clk
// ============================================================================

module ahb_crossing (
  input  logic        scan_en,

  // Fabric half
  input  logic        hclk,
  input  logic        hresetn,
  output logic        fabric_ready,
  input  logic        fabric_request_valid,
  input  logic        fabric_request_write,
  input  logic [15:2] fabric_request_address,
  input  logic [31:0] fabric_request_data,
  output logic        fabric_response_valid,
  output logic [31:0] fabric_response_data,

  // Core half
  input  logic        clk,
  input  logic        rst_n,
  output logic        core_request_valid,
  input  logic        core_request_ready,
  output logic        core_request_write,
  output logic [15:2] core_request_address,
  output logic [31:0] core_request_data,
  input  logic        core_response_valid,
  input  logic [31:0] core_response_data
);

  // Toggles take two more flops than the resets, so the receiving half is
  // already in reset when a toggle cleared by the sending reset arrives.
  localparam int RESET_STAGES  = 2;
  localparam int TOGGLE_STAGES = RESET_STAGES + 2;

  // ==========================================================================
  // Fabric half
  // ==========================================================================

  // ---------------------------------------------------------- reset
  // The core reset synchronizer runs through a fabric reset so that the
  // slave can take a transfer in the first cycle after hresetn is released.
  logic core_running;
  logic fabric_reset_n;
  logic fabric_reset_n_q;
  logic core_reset_n_q;

  sync_cell #(
    .STAGES (RESET_STAGES)
  ) u_core_reset_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (core_reset_n_q),
    .data_out (core_running)
  );

  assign fabric_reset_n = hresetn && core_running;
  assign fabric_ready   = fabric_reset_n;

  always_ff @(posedge hclk) begin
    fabric_reset_n_q <= fabric_reset_n;
  end

  // ---------------------------------------------------------- request
  logic        request_toggle;
  logic        request_clk;
  logic        request_write;
  logic [15:2] request_address;
  logic [31:0] request_data;

  always_ff @(posedge hclk) begin
    if (!fabric_reset_n) begin
      request_toggle <= 1'b0;
    end else if (fabric_request_valid) begin
      request_toggle <= !request_toggle;
    end
  end

  clock_gate u_request_gate (
    .clk         (hclk),
    .enable      (fabric_request_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write   <= fabric_request_write;
    request_address <= fabric_request_address;
    request_data    <= fabric_request_data;
  end

  // ---------------------------------------------------------- response
  logic response_toggle;
  logic response_synced;
  logic response_seen;

  sync_cell #(
    .STAGES (TOGGLE_STAGES)
  ) u_response_sync (
    .clk      (hclk),
    .rst_n    (fabric_reset_n),
    .data_in  (response_toggle),
    .data_out (response_synced)
  );

  always_ff @(posedge hclk) begin
    if (!fabric_reset_n) begin
      response_seen <= 1'b0;
    end else begin
      response_seen <= response_synced;
    end
  end

  assign fabric_response_valid = response_synced ^ response_seen;
  assign fabric_response_data  = core_response_data;

  // ==========================================================================
  // Core half
  // ==========================================================================

  // ---------------------------------------------------------- reset
  // The core half also waits for the fabric half to leave reset, so a core
  // reset is held here until the fabric has cleared its request toggle.
  logic fabric_running;
  logic core_reset_n;

  always_ff @(posedge clk) begin
    core_reset_n_q <= rst_n;
  end

  sync_cell #(
    .STAGES (RESET_STAGES)
  ) u_fabric_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (fabric_reset_n_q),
    .data_out (fabric_running)
  );

  assign core_reset_n = core_reset_n_q && fabric_running;

  // ---------------------------------------------------------- request
  logic request_synced;
  logic request_seen;
  logic request_pending;
  logic outstanding;

  sync_cell #(
    .STAGES (TOGGLE_STAGES)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (core_reset_n),
    .data_in  (request_toggle),
    .data_out (request_synced)
  );

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      request_seen    <= 1'b0;
      request_pending <= 1'b0;
    end else begin
      request_seen <= request_synced;
      if (request_synced ^ request_seen) begin
        request_pending <= 1'b1;
      end else if (core_request_ready) begin
        request_pending <= 1'b0;
      end
    end
  end

  assign core_request_valid   = request_pending;
  assign core_request_write   = request_write;
  assign core_request_address = request_address;
  assign core_request_data    = request_data;

  // ---------------------------------------------------------- response
  // A transfer abandoned by a reset may still finish in the ring master, and
  // its response is dropped because no transfer is outstanding.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      outstanding     <= 1'b0;
      response_toggle <= 1'b0;
    end else begin
      if (core_request_valid && core_request_ready) begin
        outstanding <= 1'b1;
      end else if (core_response_valid) begin
        outstanding <= 1'b0;
      end
      if (core_response_valid && outstanding) begin
        response_toggle <= !response_toggle;
      end
    end
  end

endmodule
