// ============================================================================
// pfc_intake.sv : PFC event register and slice routing
// ============================================================================

module pfc_intake
  import sched_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 pfc_valid,
  input  logic [PFC_BITS-1:0]                  pfc_data,

  output logic [SLICES-1:0]                    slice_pfc_valid,
  output logic [SLICES-1:0][SLICE_PFC_BITS-1:0] slice_pfc_data
);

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

  // ---------------------------------------------------------- pin register
  logic                pin_valid;
  logic [PFC_BITS-1:0] pin_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= pfc_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= pfc_data;
  end

  // ---------------------------------------------------------- slice decode
  // port[4:3] picks the slice, and the slice sees port[2:0] only
  logic [SLICE_PFC_BITS-1:0] pin_slice_event;
  logic [SLICES-1:0]         pin_owner;

  assign pin_slice_event = {pin_data[24:5], pin_data[2:0]};

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      pin_owner[k] = pin_valid && (pin_data[4:3] == 2'(k));
    end
  end

  // ---------------------------------------------------------- transport stages
  logic [SLICES-1:0] first_valid;

  always_ff @(posedge clk) begin
    if (!reset_stage1_n) begin
      first_valid <= '0;
    end else begin
      first_valid <= pin_owner;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_stage2_n) begin
      slice_pfc_valid <= '0;
    end else begin
      slice_pfc_valid <= first_valid;
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic                      first_clk;
    logic                      second_clk;
    logic [SLICE_PFC_BITS-1:0] first_data;
    logic [SLICE_PFC_BITS-1:0] second_data;

    clock_gate u_first_gate (
      .clk         (clk),
      .enable      (pin_owner[k] || !reset_stage1_n),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      if (!reset_stage1_n) begin
        first_data <= '0;
      end else begin
        first_data <= pin_slice_event;
      end
    end

    clock_gate u_second_gate (
      .clk         (clk),
      .enable      (first_valid[k] || !reset_stage2_n),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk) begin
      if (!reset_stage2_n) begin
        second_data <= '0;
      end else begin
        second_data <= first_data;
      end
    end

    assign slice_pfc_data[k] = second_data;
  end

endmodule
