// ============================================================================
// egress_sched.sv : egress scheduler block top
// ============================================================================

module egress_sched
  import sched_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Queue manager
  input  logic [SLICES-1:0]             qm_evt_valid,
  output logic [SLICES-1:0]             qm_evt_ready,
  input  logic [SLICES*EVENT_BITS-1:0]  qm_evt_data,
  output logic [SLICES-1:0]             grant_valid,
  output logic [SLICES*GRANT_BITS-1:0]  grant_data,

  // Port logic
  input  logic [SLICES*PORTS-1:0]       port_credit,
  input  logic                          pfc_valid,
  input  logic [PFC_BITS-1:0]           pfc_data,

  // AHB-Lite
  input  logic                          hclk,
  input  logic                          hresetn,
  input  logic                          ahb_hsel,
  input  logic [31:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  // Bursts are taken as single transfers, and protection and lock have no
  // effect on a register slave.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                    ahb_hburst,
  input  logic [3:0]                    ahb_hprot,
  input  logic                          ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic [31:0]                   ahb_hrdata,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,

  // Scan
  input  logic                          scan_en,
  // Chains 16 to 18 are the top's own and are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0]                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0]                   scan_out
);

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic        link_ready;
  logic        fabric_request_valid;
  logic        fabric_request_write;
  logic [15:2] fabric_request_address;
  logic [31:0] fabric_request_data;
  logic        fabric_response_valid;
  logic [31:0] fabric_response_data;

  ahb_slave u_ahb_slave (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .link_ready      (link_ready),
    .request_valid   (fabric_request_valid),
    .request_write   (fabric_request_write),
    .request_address (fabric_request_address),
    .request_data    (fabric_request_data),
    .response_valid  (fabric_response_valid),
    .response_data   (fabric_response_data)
  );

  logic        core_request_valid;
  logic        core_request_ready;
  logic        core_request_write;
  logic [15:2] core_request_address;
  logic [31:0] core_request_data;
  logic        core_response_valid;
  logic [31:0] core_response_data;

  ahb_crossing u_ahb_crossing (
    .scan_en                (scan_en),
    .hclk                   (hclk),
    .hresetn                (hresetn),
    .fabric_ready           (link_ready),
    .fabric_request_valid   (fabric_request_valid),
    .fabric_request_write   (fabric_request_write),
    .fabric_request_address (fabric_request_address),
    .fabric_request_data    (fabric_request_data),
    .fabric_response_valid  (fabric_response_valid),
    .fabric_response_data   (fabric_response_data),
    .clk                    (clk),
    .rst_n                  (rst_n),
    .core_request_valid     (core_request_valid),
    .core_request_ready     (core_request_ready),
    .core_request_write     (core_request_write),
    .core_request_address   (core_request_address),
    .core_request_data      (core_request_data),
    .core_response_valid    (core_response_valid),
    .core_response_data     (core_response_data)
  );

  // ---------------------------------------------------------- ring and top registers
  logic [11:0]             time_step;
  logic [TIME_BITS-1:0]    time_now;
  logic                    profile_read_start;
  logic                    profile_write_start;
  logic                    profile_write;
  logic [7:0]              profile_index;
  logic [PROFILE_BITS-1:0] profile_write_data;
  logic                    profile_done_a;
  logic                    profile_done_b;

  // Ring links, slot k enters slice k and slot 4 returns to the master
  logic [SLICES:0]                     ring_valid;
  logic [SLICES:0]                     ring_write;
  logic [SLICES:0]                     ring_response;
  logic [SLICES:0][RING_ADDR_BITS-1:0] ring_address;
  logic [SLICES:0][31:0]               ring_data;

  // Profile links, slices 0 and 1 read copy A and slices 2 and 3 copy B
  logic [SLICES-1:0]                   profile_req_valid;
  logic [SLICES-1:0][7:0]              profile_req_index;
  logic [SLICES-1:0]                   profile_rsp_valid;
  logic [1:0][PROFILE_BITS-1:0]        profile_rsp_data;

  ring_master u_ring_master (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .request_valid       (core_request_valid),
    .request_ready       (core_request_ready),
    .request_write       (core_request_write),
    .request_address     (core_request_address),
    .request_data        (core_request_data),
    .response_valid      (core_response_valid),
    .response_data       (core_response_data),
    .time_step           (time_step),
    .time_now            (time_now),
    .profile_read_start  (profile_read_start),
    .profile_write_start (profile_write_start),
    .profile_write       (profile_write),
    .profile_index       (profile_index),
    .profile_write_data  (profile_write_data),
    .profile_done_a      (profile_done_a),
    .profile_done_b      (profile_done_b),
    .profile_read_data   (profile_rsp_data[0]),
    .ring_out_valid      (ring_valid[0]),
    .ring_out_write      (ring_write[0]),
    .ring_out_response   (ring_response[0]),
    .ring_out_address    (ring_address[0]),
    .ring_out_data       (ring_data[0]),
    .ring_in_valid       (ring_valid[SLICES]),
    .ring_in_write       (ring_write[SLICES]),
    .ring_in_response    (ring_response[SLICES]),
    .ring_in_address     (ring_address[SLICES]),
    .ring_in_data        (ring_data[SLICES])
  );

  // ==========================================================================
  // Shaper profile tables
  // ==========================================================================

  profile_table u_profile_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .request_valid  (profile_req_valid[1:0]),
    .request_index  (profile_req_index[1:0]),
    .response_valid (profile_rsp_valid[1:0]),
    .response_data  (profile_rsp_data[0]),
    .access_start   (profile_read_start || profile_write_start),
    .access_write   (profile_write),
    .access_index   (profile_index),
    .access_data    (profile_write_data),
    .access_done    (profile_done_a)
  );

  profile_table u_profile_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .request_valid  (profile_req_valid[3:2]),
    .request_index  (profile_req_index[3:2]),
    .response_valid (profile_rsp_valid[3:2]),
    .response_data  (profile_rsp_data[1]),
    .access_start   (profile_write_start),
    .access_write   (1'b1),
    .access_index   (profile_index),
    .access_data    (profile_write_data),
    .access_done    (profile_done_b)
  );

  // ==========================================================================
  // PFC intake and timebase
  // ==========================================================================

  logic [SLICES-1:0]                     slice_pfc_valid;
  logic [SLICES-1:0][SLICE_PFC_BITS-1:0] slice_pfc_data;
  logic [SLICES-1:0][TIME_BITS-1:0]      slice_time;

  pfc_intake u_pfc_intake (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pfc_valid       (pfc_valid),
    .pfc_data        (pfc_data),
    .slice_pfc_valid (slice_pfc_valid),
    .slice_pfc_data  (slice_pfc_data)
  );

  timebase u_timebase (
    .clk        (clk),
    .rst_n      (rst_n),
    .time_step  (time_step),
    .time_now   (time_now),
    .slice_time (slice_time)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  sched_slice u_slice0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .slice_id          (2'd0),
    .qm_evt_valid      (qm_evt_valid[0]),
    .qm_evt_ready      (qm_evt_ready[0]),
    .qm_evt_data       (qm_evt_data[19:0]),
    .grant_valid       (grant_valid[0]),
    .grant_data        (grant_data[19:0]),
    .port_credit       (port_credit[7:0]),
    .pfc_valid         (slice_pfc_valid[0]),
    .pfc_data          (slice_pfc_data[0]),
    .time_now          (slice_time[0]),
    .profile_req_valid (profile_req_valid[0]),
    .profile_req_index (profile_req_index[0]),
    .profile_rsp_valid (profile_rsp_valid[0]),
    .profile_rsp_data  (profile_rsp_data[0]),
    .ring_in_valid     (ring_valid[0]),
    .ring_in_write     (ring_write[0]),
    .ring_in_response  (ring_response[0]),
    .ring_in_address   (ring_address[0]),
    .ring_in_data      (ring_data[0]),
    .ring_out_valid    (ring_valid[1]),
    .ring_out_write    (ring_write[1]),
    .ring_out_response (ring_response[1]),
    .ring_out_address  (ring_address[1]),
    .ring_out_data     (ring_data[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  sched_slice u_slice1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .slice_id          (2'd1),
    .qm_evt_valid      (qm_evt_valid[1]),
    .qm_evt_ready      (qm_evt_ready[1]),
    .qm_evt_data       (qm_evt_data[39:20]),
    .grant_valid       (grant_valid[1]),
    .grant_data        (grant_data[39:20]),
    .port_credit       (port_credit[15:8]),
    .pfc_valid         (slice_pfc_valid[1]),
    .pfc_data          (slice_pfc_data[1]),
    .time_now          (slice_time[1]),
    .profile_req_valid (profile_req_valid[1]),
    .profile_req_index (profile_req_index[1]),
    .profile_rsp_valid (profile_rsp_valid[1]),
    .profile_rsp_data  (profile_rsp_data[0]),
    .ring_in_valid     (ring_valid[1]),
    .ring_in_write     (ring_write[1]),
    .ring_in_response  (ring_response[1]),
    .ring_in_address   (ring_address[1]),
    .ring_in_data      (ring_data[1]),
    .ring_out_valid    (ring_valid[2]),
    .ring_out_write    (ring_write[2]),
    .ring_out_response (ring_response[2]),
    .ring_out_address  (ring_address[2]),
    .ring_out_data     (ring_data[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  sched_slice u_slice2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .slice_id          (2'd2),
    .qm_evt_valid      (qm_evt_valid[2]),
    .qm_evt_ready      (qm_evt_ready[2]),
    .qm_evt_data       (qm_evt_data[59:40]),
    .grant_valid       (grant_valid[2]),
    .grant_data        (grant_data[59:40]),
    .port_credit       (port_credit[23:16]),
    .pfc_valid         (slice_pfc_valid[2]),
    .pfc_data          (slice_pfc_data[2]),
    .time_now          (slice_time[2]),
    .profile_req_valid (profile_req_valid[2]),
    .profile_req_index (profile_req_index[2]),
    .profile_rsp_valid (profile_rsp_valid[2]),
    .profile_rsp_data  (profile_rsp_data[1]),
    .ring_in_valid     (ring_valid[2]),
    .ring_in_write     (ring_write[2]),
    .ring_in_response  (ring_response[2]),
    .ring_in_address   (ring_address[2]),
    .ring_in_data      (ring_data[2]),
    .ring_out_valid    (ring_valid[3]),
    .ring_out_write    (ring_write[3]),
    .ring_out_response (ring_response[3]),
    .ring_out_address  (ring_address[3]),
    .ring_out_data     (ring_data[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  sched_slice u_slice3 (
    .clk               (clk),
    .rst_n             (rst_n),
    .slice_id          (2'd3),
    .qm_evt_valid      (qm_evt_valid[3]),
    .qm_evt_ready      (qm_evt_ready[3]),
    .qm_evt_data       (qm_evt_data[79:60]),
    .grant_valid       (grant_valid[3]),
    .grant_data        (grant_data[79:60]),
    .port_credit       (port_credit[31:24]),
    .pfc_valid         (slice_pfc_valid[3]),
    .pfc_data          (slice_pfc_data[3]),
    .time_now          (slice_time[3]),
    .profile_req_valid (profile_req_valid[3]),
    .profile_req_index (profile_req_index[3]),
    .profile_rsp_valid (profile_rsp_valid[3]),
    .profile_rsp_data  (profile_rsp_data[1]),
    .ring_in_valid     (ring_valid[3]),
    .ring_in_write     (ring_write[3]),
    .ring_in_response  (ring_response[3]),
    .ring_in_address   (ring_address[3]),
    .ring_in_data      (ring_data[3]),
    .ring_out_valid    (ring_valid[4]),
    .ring_out_write    (ring_write[4]),
    .ring_out_response (ring_response[4]),
    .ring_out_address  (ring_address[4]),
    .ring_out_data     (ring_data[4]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  assign scan_out[18:16] = '0;

endmodule
