// ============================================================================
// ring_stop.sv : register ring node and slice registers
// ============================================================================

module ring_stop
  import sched_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [1:0]                 slice_id,

  input  logic                       ring_in_valid,
  input  logic                       ring_in_write,
  input  logic                       ring_in_response,
  input  logic [RING_ADDR_BITS-1:0]  ring_in_address,
  input  logic [31:0]                ring_in_data,
  output logic                       ring_out_valid,
  output logic                       ring_out_write,
  output logic                       ring_out_response,
  output logic [RING_ADDR_BITS-1:0]  ring_out_address,
  output logic [31:0]                ring_out_data,

  input  logic [CREDIT_BITS-1:0]     credit_count [PORTS],
  input  logic [PORTS*CLASSES-1:0]   paused,
  input  logic [31:0]                grant_count,

  input  logic                       visit_next,
  output logic                       config_go,
  output logic [QUEUE_BITS-1:0]      config_queue,
  output logic                       config_write,
  output logic [27:0]                config_write_data,
  input  logic [27:0]                config_read_data
);

  // ------------------------------------------------------ input slot
  logic                      in_valid;
  logic                      in_write;
  logic                      in_response;
  logic [RING_ADDR_BITS-1:0] in_address;
  logic [31:0]               in_data;
  logic                      in_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= ring_in_valid;
  end

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_write    <= ring_in_write;
    in_response <= ring_in_response;
    in_address  <= ring_in_address;
    in_data     <= ring_in_data;
  end

  // ------------------------------------------------------ address decode
  logic [11:0] offset;
  logic        take;
  logic        is_config;
  logic [31:0] register_data;

  always_comb begin
    offset    = in_address[11:0];
    take      = in_valid && !in_response && in_address[13:12] == slice_id;
    is_config = offset[11:9] == 3'b000 && offset[1:0] == 2'b00
                && {1'b0, offset[5:2]} < 5'(QUEUES_PER_PORT);

    register_data = '0;
    if (offset[11:5] == 7'h20 && offset[1:0] == 2'b00)
      register_data = {24'b0, credit_count[offset[4:2]]};
    else if (offset == 12'h440)
      register_data = paused[31:0];
    else if (offset == 12'h444)
      register_data = paused[63:32];
    else if (offset == 12'h480)
      register_data = grant_count;
  end

  // --------------------------------------------- configuration access
  // The access waits for a cycle without a refill read, and the ports of
  // its bank are withheld from stage 3 in that cycle.
  logic        config_pending;
  logic        config_reading;
  logic        request_clk;
  logic [13:0] request_address;

  assign config_go = config_pending && !visit_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_pending <= 1'b0;
      config_reading <= 1'b0;
    end else begin
      if (take && is_config)
        config_pending <= 1'b1;
      else if (config_go)
        config_pending <= 1'b0;
      config_reading <= config_go && !config_write;
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address   <= in_address;
    config_queue      <= offset[8:2];
    config_write      <= in_write;
    config_write_data <= in_data[27:0];
  end

  // ------------------------------------------------------ output slot
  logic                      out_load;
  logic                      out_clk;
  logic                      next_write;
  logic                      next_response;
  logic [RING_ADDR_BITS-1:0] next_address;
  logic [31:0]               next_data;

  always_comb begin
    out_load = (in_valid && !(take && is_config)) || config_reading || (config_go && config_write);
    if (config_reading || config_go) begin
      next_write    = config_write;
      next_response = 1'b1;
      next_address  = request_address;
      next_data     = config_write ? {4'b0, config_write_data} : {4'b0, config_read_data};
    end else if (take) begin
      next_write    = in_write;
      next_response = 1'b1;
      next_address  = in_address;
      next_data     = in_write ? in_data : register_data;
    end else begin
      next_write    = in_write;
      next_response = in_response;
      next_address  = in_address;
      next_data     = in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= out_load;
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    ring_out_write    <= next_write;
    ring_out_response <= next_response;
    ring_out_address  <= next_address;
    ring_out_data     <= next_data;
  end

endmodule
