// ============================================================================
// revision_tb.sv : BLOCK_INFO fields and metal revision
// ============================================================================

`timescale 1ns / 1ps

module revision_tb;

  import sched_pkg::*;

  localparam int OKAY = 0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns;
  logic clk;
  logic hclk;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.37;
    forever #2.0 hclk = ~hclk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        rst_n   = 1'b0;
  logic        hresetn = 1'b0;
  logic [3:0]  qm_evt_ready;
  logic [3:0]  grant_valid;
  logic [79:0] grant_data;
  logic        ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic        ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [18:0] scan_out;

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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (19'b0),
    .scan_out      (scan_out)
  );

  ahb_master master (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // ==========================================================================
  // Test
  // ==========================================================================

  int failures = 0;

  function automatic void fail(string text);
    failures++;
    $display("ERROR: %s", text);
  endfunction

  task automatic finish_run();
    if (failures == 0 && sched_model::error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("revision_tb: %0d failed checks", failures + sched_model::error_count);
    end
    $finish;
  endtask

  task automatic check_block_info(int revision, int rules);
    int        status;
    bit [31:0] info;

    // resets
    repeat (6) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (24) @(posedge clk);
    rst_n <= 1'b1;

    // The fabric side answers ERROR until it has seen the core reset end.
    repeat (8) @(posedge hclk);
    master.transfer(1'b0, 32'h0000, 3'd2, 2'b10, 32'd0, info, status);
    if (status != OKAY) begin
      fail($sformatf("read of BLOCK_INFO answered %0d", status));
      return;
    end

    $display("BLOCK_INFO 0x%08h: selection rules %0d, revision %0d, %0d ports per slice, %0d slices, %0d queues per port",
             info, info[23:20], info[19:16], info[15:12], info[11:8], info[7:0]);
    if (int'(info[19:16]) != revision)
      fail($sformatf("revision field reads %0d, expected %0d", info[19:16], revision));
    if (int'(info[23:20]) != rules)
      fail($sformatf("selection rules field reads %0d, expected %0d", info[23:20], rules));
    if (info[31:24] != 8'd0)
      fail($sformatf("BLOCK_INFO[31:24] reads 0x%02h, expected 0", info[31:24]));
    if (info[15:12] != 4'd8)
      fail($sformatf("ports per slice read %0d, expected 8", info[15:12]));
    if (info[11:8] != 4'd4)
      fail($sformatf("slices read %0d, expected 4", info[11:8]));
    if (int'(info[7:0]) != QUEUES_PER_PORT)
      fail($sformatf("queues per port read %0d, expected %0d", info[7:0], QUEUES_PER_PORT));
  endtask

  // Releases before 2.0 read 0 in the selection rules field.
  initial begin
    int revision;
    int rules;
    if (!$value$plusargs("rules=%d", rules))
      rules = 0;
    if ($value$plusargs("revision=%d", revision))
      check_block_info(revision, rules);
    else
      fail("no +revision=N given, so the revision field is not checked");
    finish_run();
  end

  initial begin
    #1;
    #(2000.0 * period_ns);
    fail("watchdog: no result after 2000 core cycles");
    finish_run();
  end

endmodule
