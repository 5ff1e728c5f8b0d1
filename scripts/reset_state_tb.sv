// ============================================================================
// reset_state_tb.sv : control outputs known after both resets
// ============================================================================

`timescale 1ns/1ps

module reset_state_tb;

  parameter int CORE_CYCLES = 256;

  localparam real CLK_NS       = 1.176;
  localparam real HCLK_NS      = 4.0;
  localparam int  CORE_RESET   = 16;
  localparam int  FABRIC_RESET = 4;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;

  wire  [3:0]  qm_evt_ready;
  wire  [3:0]  grant_valid;
  wire  [79:0] grant_data;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [18:0] scan_out;

  // ---------------------------------------------------------------- device
  // Every input is held idle, so that an unknown output can only come from
  // state that the resets left unknown.
  egress_sched dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .qm_evt_valid  (4'b0),
    .qm_evt_ready  (qm_evt_ready),
    .qm_evt_data   (80'b0),
    .grant_valid   (grant_valid),
    .grant_data    (grant_data),
    .port_credit   (32'b0),
    .pfc_valid     (1'b0),
    .pfc_data      (25'b0),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'b0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'b0),
    .ahb_hprot     (4'b0),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (32'b0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (19'b0),
    .scan_out      (scan_out)
  );

  always #(CLK_NS / 2) clk = ~clk;
  always #(HCLK_NS / 2) hclk = ~hclk;

  // ---------------------------------------------------------------- resets
  // Both resets start with the run and are released just after a rising
  // edge of their own clock, as the chip's reset controller and the fabric do.
  bit core_done;
  bit fabric_done;

  initial begin
    repeat (CORE_RESET) @(posedge clk);
    #0.05 rst_n = 1'b1;
    core_done = 1'b1;
  end

  initial begin
    repeat (FABRIC_RESET) @(posedge hclk);
    #0.05 hresetn = 1'b1;
    fabric_done = 1'b1;
  end

  // ---------------------------------------------------------------- checks
  // Outputs are sampled in the middle of each cycle of their own clock, from
  // the first cycle after both resets have ended.
  int samples;
  int unknown;

  task automatic note(string name, logic [79:0] value, bit known);
    samples++;
    if (!known) begin
      unknown++;
      if (unknown <= 10) $display("%t  %s = %h", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (core_done && fabric_done) begin
      note("qm_evt_ready", 80'(qm_evt_ready), !$isunknown(qm_evt_ready));
      note("grant_valid", 80'(grant_valid), !$isunknown(grant_valid));
      for (int slice = 0; slice < 4; slice++) begin
        logic [19:0] grant;
        grant = grant_data[20 * slice +: 20];
        note($sformatf("grant_data[%0d]", slice), 80'(grant),
             !$isunknown(grant) && (grant_valid[slice] === 1'b1 || grant === '0));
      end
    end
  end

  // No transfer is started, so read data must stay zero.
  always @(negedge hclk) begin
    if (core_done && fabric_done) begin
      note("ahb_hreadyout", 80'(ahb_hreadyout), !$isunknown(ahb_hreadyout));
      note("ahb_hresp", 80'(ahb_hresp), !$isunknown(ahb_hresp));
      note("ahb_hrdata", 80'(ahb_hrdata), ahb_hrdata === '0);
    end
  end

  initial begin
    string view = "rtl";
    void'($value$plusargs("view=%s", view));
    wait (core_done && fabric_done);
    repeat (CORE_CYCLES) @(posedge clk);
    if (samples == 0 || unknown != 0) begin
      $display("FAIL reset_state %s: %0d of %0d output samples unknown or not zero after reset",
               view, unknown, samples);
      $error("outputs unknown after reset");
    end else begin
      $display("PASS reset_state %s: %0d output samples known over %0d clk cycles after reset",
               view, samples, CORE_CYCLES);
    end
    $finish;
  end

endmodule
