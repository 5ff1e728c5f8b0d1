// ============================================================================
// ahb_master.sv : AHB-Lite master and bus monitor
// ============================================================================

`timescale 1ns / 1ps

module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  import sched_model::report_error;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  localparam int OKAY      = 0;
  localparam int ERROR     = 1;
  localparam int ABANDONED = 2;

  // Single slave on the bus, so its ready is the bus ready.
  assign hready = hreadyout;

  initial begin
    hsel      = 1'b0;
    haddr     = '0;
    htrans    = IDLE;
    hwrite    = 1'b0;
    hsize     = 3'd2;
    hburst    = 3'd0;
    hprot     = 4'b0011;
    hmastlock = 1'b0;
    hwdata    = '0;
  end

  // --------------------------------------------------------------------------
  // Transfers
  // --------------------------------------------------------------------------

  // The master drives at the falling edge and samples the slave 1 ns later.
  // Drives made at a rising edge from a task are seen by the simulator's
  // flops at that same edge, one cycle early.
  logic        seen_ready;
  logic        seen_resp;
  logic [31:0] seen_rdata;

  task automatic sample_and_wait();
    #1;
    seen_ready = hreadyout;
    seen_resp  = hresp;
    seen_rdata = hrdata;
    @(posedge hclk);
  endtask

  task automatic drive_idle();
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = '0;
  endtask

  // Returns right after the rising edge that ends the transfer. The address
  // phase is driven in the cycle in which it is called, so a call in the
  // cycle that releases hresetn uses the first cycle after the release.
  task automatic transfer(input  bit        write,
                          input  bit [31:0] address,
                          input  bit [2:0]  size,
                          input  bit [1:0]  kind,
                          input  bit [31:0] data,
                          output bit [31:0] rdata,
                          output int        status);
    rdata  = '0;
    status = ABANDONED;
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = kind;
    hwrite = write;
    hsize  = size;
    hburst = kind == SEQ ? 3'd1 : 3'd0;
    hwdata = '0;

    // address phase
    forever begin
      sample_and_wait();
      @(negedge hclk);
      if (!hresetn) begin
        drive_idle();
        return;
      end
      if (seen_ready)
        break;
    end

    // data phase
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = write ? data : 32'd0;
    forever begin
      sample_and_wait();
      if (!hresetn) begin
        @(negedge hclk);
        drive_idle();
        return;
      end
      if (seen_ready)
        break;
      @(negedge hclk);
    end
    rdata  = seen_rdata;
    status = seen_resp ? ERROR : OKAY;
  endtask

  // An IDLE or BUSY transfer with the slave selected. The monitor checks
  // that it gets a zero-wait OKAY.
  task automatic select_only(input bit [1:0] kind, output int status);
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = 32'h0000_0004;
    htrans = kind;
    hwrite = 1'b0;
    sample_and_wait();
    @(negedge hclk);
    drive_idle();
    sample_and_wait();
    status = (seen_ready && !seen_resp) ? OKAY : ERROR;
  endtask

  // A write followed at once by a read of the same address, pipelined.
  task automatic write_then_read(input bit [31:0] address, input bit [31:0] data,
                                 output bit [31:0] rdata, output int status);
    int write_status;
    rdata  = '0;
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = NONSEQ;
    hwrite = 1'b1;
    hsize  = 3'd2;
    do begin
      sample_and_wait();
      @(negedge hclk);
    end while (!seen_ready);

    // write data phase, read address phase
    hwdata = data;
    hwrite = 1'b0;
    do begin
      sample_and_wait();
      @(negedge hclk);
    end while (!seen_ready);
    write_status = seen_resp ? ERROR : OKAY;

    // read data phase
    drive_idle();
    forever begin
      sample_and_wait();
      if (seen_ready)
        break;
      @(negedge hclk);
    end
    rdata  = seen_rdata;
    status = (seen_resp || write_status != OKAY) ? ERROR : OKAY;
  endtask

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------

  // The bus is judged after the master's drives of the cycle have settled.
  logic data_phase;
  logic data_write;
  logic idle_phase;
  logic last_resp;
  logic last_ready;
  logic was_reset;
  bit   armed;

  initial armed = 0;

  always @(negedge hclk) begin
    #1.5;
    if (!hresetn) begin
      data_phase = 1'b0;
      idle_phase = 1'b0;
      last_resp  = 1'b0;
      last_ready = 1'b1;
      was_reset  = 1'b1;
      armed      = 1'b1;
    end else if (armed) begin

      // unknown outputs
      if ($isunknown({hrdata, hreadyout, hresp}))
        report_error("AHB output unknown");

      // first cycle after the fabric reset
      if (was_reset && !hreadyout)
        report_error("AHB slave not ready in the first cycle after the fabric reset");

      // read data only when a read completes with OKAY
      if (hrdata != 32'd0 && !(data_phase && !data_write && hreadyout && !hresp))
        report_error($sformatf("AHB hrdata 0x%08h outside a read completion", hrdata));

      // two-cycle ERROR response
      if (hreadyout && hresp && !(last_resp && !last_ready))
        report_error("AHB ERROR response without its first cycle");
      if (hresp && !data_phase)
        report_error("AHB ERROR response outside a transfer");

      // IDLE and BUSY get a zero-wait OKAY
      if (idle_phase && (!hreadyout || hresp))
        report_error("AHB IDLE or BUSY transfer not answered by a zero-wait OKAY");

      if (hreadyout) begin
        data_phase = hsel && htrans[1];
        data_write = hwrite;
        idle_phase = hsel && !htrans[1];
      end else begin
        idle_phase = 1'b0;
      end
      last_resp  = hresp;
      last_ready = hreadyout;
      was_reset  = 1'b0;
    end
  end

endmodule
