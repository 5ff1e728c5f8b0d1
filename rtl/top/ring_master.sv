// ============================================================================
// ring_master.sv : top registers and register ring master
// ============================================================================

module ring_master
  import sched_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Register transfers
  input  logic                       request_valid,
  output logic                       request_ready,
  input  logic                       request_write,
  input  logic [15:2]                request_address,
  input  logic [31:0]                request_data,
  output logic                       response_valid,
  output logic [31:0]                response_data,

  // Timebase
  output logic [11:0]                time_step,
  input  logic [TIME_BITS-1:0]       time_now,

  // Profile tables
  output logic                       profile_read_start,
  output logic                       profile_write_start,
  output logic                       profile_write,
  output logic [7:0]                 profile_index,
  output logic [PROFILE_BITS-1:0]    profile_write_data,
  input  logic                       profile_done_a,
  input  logic                       profile_done_b,
  input  logic [PROFILE_BITS-1:0]    profile_read_data,

  // Register ring
  output logic                       ring_out_valid,
  output logic                       ring_out_write,
  output logic                       ring_out_response,
  output logic [RING_ADDR_BITS-1:0]  ring_out_address,
  output logic [31:0]                ring_out_data,
  input  logic                       ring_in_valid,
  // One slot is on the ring at a time, so the returning write flag and
  // address are not checked.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       ring_in_write,
  input  logic                       ring_in_response,
  input  logic [RING_ADDR_BITS-1:0]  ring_in_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                ring_in_data
);

  // ---------------------------------------------------------- reset staging
  // Release one cycle after the pin, assertion together with it.
  // late_reset is high from the second cycle of a core reset on.
  logic rst_delay_n;
  logic reset_n;
  logic late_reset;

  always_ff @(posedge clk) begin
    rst_delay_n <= rst_n;
  end

  assign reset_n    = rst_n && rst_delay_n;
  assign late_reset = !rst_n && !rst_delay_n;

  // ---------------------------------------------------------- control
  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    PROFILE,
    RING
  } state_t;

  state_t state;
  logic   accept;

  assign request_ready = (state == IDLE);
  assign accept        = request_valid && request_ready;

  // ---------------------------------------------------------- command register
  // The request fields come from the fabric clock and are stable while
  // request_valid is high, so they are copied here once at accept.
  //
  // The command and the staged low word give a profile write its index,
  // data and write flag until both table copies have issued it. A copy
  // that still waits when a core reset arrives issues the write at the
  // second reset edge (profile_table), so both are cleared from that edge
  // on. A core reset lasts at least 16 cycles, and no transfer is accepted
  // while a profile access waits.
  logic        command_clk;
  logic        command_write;
  logic [15:2] command_address;
  logic [31:0] command_data;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (accept || late_reset),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (late_reset) begin
      command_write   <= 1'b0;
      command_address <= '0;
      command_data    <= '0;
    end else begin
      command_write   <= request_write;
      command_address <= request_address;
      command_data    <= request_data;
    end
  end

  // ---------------------------------------------------------- address decode
  logic is_ring;
  logic is_profile;
  logic is_profile_high;
  logic is_block_info;
  logic is_time_step;
  logic is_time_now;

  assign is_ring         = (command_address[15:14] == 2'b01);
  assign is_profile      = (command_address[15:11] == 5'b00001);
  assign is_profile_high = command_address[2];
  assign is_block_info   = (command_address[15:2] == 14'd0);
  assign is_time_step    = (command_address[15:2] == 14'd1);
  assign is_time_now     = (command_address[15:2] == 14'd2);

  // ---------------------------------------------------------- top registers
  logic [31:0] block_info;
  logic [31:0] top_read_data;
  logic        time_step_clk;
  logic        time_step_write;
  logic        staging_clk;
  logic        staging_write;
  logic [31:0] staging_low;

  // Bits 19:16 give the metal revision, 0 in the base layers.
  logic [3:0] metal_rev;

  metal_revision #(.WIDTH(4), .VALUE(4'd0)) u_revision (
    .value (metal_rev)
  );

  assign block_info = {12'd0, metal_rev, 4'(PORTS), 4'(SLICES), 8'(QUEUES_PER_PORT)};

  always_comb begin
    top_read_data = '0;
    if (is_block_info) begin
      top_read_data = block_info;
    end
    if (is_time_step) begin
      top_read_data = {20'd0, time_step};
    end
    if (is_time_now) begin
      top_read_data = {{(32-TIME_BITS){1'b0}}, time_now};
    end
  end

  assign time_step_write = (state == DECODE) && command_write && is_time_step;
  assign staging_write   = (state == DECODE) && command_write && is_profile && !is_profile_high;

  clock_gate u_time_step_gate (
    .clk         (clk),
    .enable      (time_step_write || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (time_step_clk)
  );

  always_ff @(posedge time_step_clk) begin
    if (!reset_n) begin
      time_step <= TIME_STEP_RESET;
    end else begin
      time_step <= command_data[11:0];
    end
  end

  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_write || late_reset),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (late_reset) begin
      staging_low <= '0;
    end else begin
      staging_low <= command_data;
    end
  end

  // ---------------------------------------------------------- profile access
  logic profile_wait_a;
  logic profile_wait_b;
  logic profile_finished;

  assign profile_write      = command_write;
  assign profile_index      = command_address[10:3];
  assign profile_write_data = {command_data, staging_low};

  assign profile_finished = !(profile_wait_a && !profile_done_a) && !(profile_wait_b && !profile_done_b);

  // ---------------------------------------------------------- sequencer
  // response_data has no reset. The fabric half takes it on the response
  // toggle, which can still be on its way when a core reset arrives, so the
  // word is held until the next transfer is answered.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state               <= IDLE;
      ring_out_valid      <= 1'b0;
      profile_read_start  <= 1'b0;
      profile_write_start <= 1'b0;
      profile_wait_a      <= 1'b0;
      profile_wait_b      <= 1'b0;
      response_valid      <= 1'b0;
    end else begin
      ring_out_valid      <= 1'b0;
      profile_read_start  <= 1'b0;
      profile_write_start <= 1'b0;
      response_valid      <= 1'b0;

      case (state)
        IDLE: begin
          if (accept) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (is_ring) begin
            ring_out_valid <= 1'b1;
            state          <= RING;
          end else if (is_profile && !command_write) begin
            profile_read_start <= 1'b1;
            profile_wait_a     <= 1'b1;
            state              <= PROFILE;
          end else if (is_profile && is_profile_high) begin
            profile_write_start <= 1'b1;
            profile_wait_a      <= 1'b1;
            profile_wait_b      <= 1'b1;
            state               <= PROFILE;
          end else begin
            response_valid <= 1'b1;
            response_data  <= command_write ? command_data : top_read_data;
            state          <= IDLE;
          end
        end

        PROFILE: begin
          if (profile_done_a) begin
            profile_wait_a <= 1'b0;
          end
          if (profile_done_a && !command_write) begin
            response_data <= is_profile_high ? profile_read_data[63:32] : profile_read_data[31:0];
          end
          if (profile_done_b) begin
            profile_wait_b <= 1'b0;
          end
          if (profile_finished) begin
            response_valid <= 1'b1;
            state          <= IDLE;
          end
        end

        RING: begin
          if (ring_in_valid && ring_in_response) begin
            response_valid <= 1'b1;
            response_data  <= ring_in_data;
            state          <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------- ring slot
  assign ring_out_write    = command_write;
  assign ring_out_response = 1'b0;
  assign ring_out_address  = {command_address[13:2], 2'b00};
  assign ring_out_data     = command_data;

endmodule
