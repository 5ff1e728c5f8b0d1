// ============================================================================
// grant_out.sv : grant register and port credit counters
// ============================================================================

module grant_out
  import sched_pkg::*;
(
  input  logic                       clk,
  input  logic                       pin_rst_n,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [PORTS-1:0]           port_credit,

  input  logic [PORTS-1:0]           stage3_onehot,
  input  logic [2:0]                 stage3_port,
  input  logic [3:0]                 stage3_queue,
  input  logic [2:0]                 stage3_class,
  input  logic                       turn_end,
  input  logic [LENGTH_BITS-1:0]     length,
  input  logic [PORTS*CLASSES-1:0]   paused,

  output logic                       grant_fire,
  output logic [PORTS-1:0]           credit_ok,
  output logic [CREDIT_BITS-1:0]     credit_count [PORTS],
  output logic [31:0]                grant_count,

  output logic                       grant_valid,
  output logic [GRANT_BITS-1:0]      grant_data
);

  // ------------------------------------------------------ credit pulses
  logic [PORTS-1:0] credit_pulse;

  always_ff @(posedge clk) begin
    if (!pin_rst_n)
      credit_pulse <= '0;
    else
      credit_pulse <= port_credit;
  end

  // ----------------------------------------------------- credit counters
  always_comb begin
    for (int p = 0; p < PORTS; p++)
      credit_ok[p] = credit_count[p] != '0;
  end

  // Each counter decodes its own fire term from the one-hot stage 3 port
  // to keep the credit mux out of the counter path.
  logic             class_paused;
  logic [PORTS-1:0] port_fire;

  always_comb begin
    class_paused = paused[{stage3_port, stage3_class}];
    for (int p = 0; p < PORTS; p++)
      port_fire[p] = stage3_onehot[p] && credit_ok[p] && !class_paused;
  end

  assign grant_fire = |port_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++)
        credit_count[p] <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (credit_pulse[p] && !port_fire[p]) begin
          if (credit_count[p] != '1)
            credit_count[p] <= credit_count[p] + 8'd1;
        end else if (!credit_pulse[p] && port_fire[p]) begin
          credit_count[p] <= credit_count[p] - 8'd1;
        end
      end
    end
  end

  // ------------------------------------------------------ grant register
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      grant_valid <= 1'b0;
      grant_data  <= '0;
    end else begin
      grant_valid <= grant_fire;
      if (grant_fire)
        grant_data <= {turn_end, length, stage3_port, stage3_queue};
      else
        grant_data <= '0;
    end
  end

  // --------------------------------------------------------- grant count
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (grant_fire || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n)
      grant_count <= '0;
    else
      grant_count <= grant_count + 32'd1;
  end

endmodule
