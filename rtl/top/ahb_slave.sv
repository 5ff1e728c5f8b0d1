// ============================================================================
// ahb_slave.sv : AHB-Lite register slave
// ============================================================================

module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        ahb_hsel,
  // Only the block window is decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_haddr,
  /* verilator lint_on UNUSEDSIGNAL */
  // SEQ and NONSEQ are taken alike, as are IDLE and BUSY.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Crossing
  input  logic        link_ready,
  output logic        request_valid,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_data,
  input  logic        response_valid,
  input  logic [31:0] response_data
);

  localparam logic [2:0] SIZE_WORD = 3'd2;

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    WAIT,
    DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;

  // ---------------------------------------------------------- address phase
  logic address_phase;
  logic transfer;
  logic transfer_legal;

  assign address_phase  = ahb_hready && (state == IDLE || state == DONE || state == ERROR_SECOND);
  assign transfer       = address_phase && ahb_hsel && ahb_htrans[1];
  assign transfer_legal = (ahb_hsize == SIZE_WORD) && (ahb_haddr[1:0] == 2'b00) && link_ready;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request_write   <= 1'b0;
      request_address <= '0;
    end else if (transfer) begin
      request_write   <= ahb_hwrite;
      request_address <= ahb_haddr[15:2];
    end
  end

  // ---------------------------------------------------------- data phase
  // Write data is taken from the bus in the first data cycle, where AHB-Lite
  // holds it through the wait states that follow.
  assign request_valid = (state == ISSUE) && link_ready;
  assign request_data  = ahb_hwdata;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state         <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
    end else begin
      ahb_hrdata <= '0;

      case (state)
        ISSUE: begin
          if (link_ready) begin
            state <= WAIT;
          end else begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end
        end

        WAIT: begin
          if (response_valid) begin
            state         <= DONE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata    <= request_write ? '0 : response_data;
          end else if (!link_ready) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end
        end

        ERROR_FIRST: begin
          state         <= ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          if (!transfer) begin
            state         <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
          end else if (transfer_legal) begin
            state         <= ISSUE;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b0;
          end else begin
            state         <= ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
