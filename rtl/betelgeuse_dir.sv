module betelgeuse_dir
  import dir_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   req0_valid,
  input  logic [REQ_W-1:0]       req0_data,
  output logic                   req0_credit,
  input  logic                   req1_valid,
  input  logic [REQ_W-1:0]       req1_data,
  output logic                   req1_credit,
  output logic                   rsp0_valid,
  output logic [RSP_W-1:0]       rsp0_data,
  input  logic                   rsp0_credit,
  output logic                   rsp1_valid,
  output logic [RSP_W-1:0]       rsp1_data,
  input  logic                   rsp1_credit,
  output logic                   snp_valid,
  output logic [SNP_W-1:0]       snp_data,
  input  logic                   snp_credit,
  input  logic                   ack_valid,
  input  logic [ACK_W-1:0]       ack_data,
  output logic                   ack_credit,
  output logic                   mh_valid,
  output logic [MH_W-1:0]        mh_data,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int POOL_SCAN = 4 * BANK_CHAINS;
  localparam int TOP_SCAN = POOL_SCAN + POOL_CHAINS;
  localparam int VRSP_DEPTH = 8;

  // reset copies for banks 0 to 3, the pool and the units of the spine
  localparam int RESET_POOL = 4;
  localparam int RESET_INGRESS0 = 5;
  localparam int RESET_INGRESS1 = 6;
  localparam int RESET_CROSSBAR = 7;
  localparam int RESET_MERGE = 8;
  localparam int RESET_RELAY = 9;
  localparam int RESET_SNOOP = 10;
  localparam int RESET_ACK = 11;
  localparam int RESET_HINT = 12;
  localparam int RESET_COPIES = 13;

  logic rst_n_sync;
  logic [RESET_COPIES-1:0] reset_copy;

  // partition pins of the banks
  logic [3:0] bank_req_valid;
  logic [3:0] bank_req_port;
  logic [3:0][REQ_W-1:0] bank_req_data;
  logic [3:0] bank_rsp_valid;
  logic [3:0] bank_rsp_late;
  logic [3:0] bank_rsp_port;
  logic [3:0][RSP_W-1:0] bank_rsp_data;
  logic [3:0] bank_rsp_credit;
  logic [3:0] bank_vhit_valid;
  logic [3:0] bank_vhit_port;
  logic [3:0] bank_sched_free;
  logic [3:0] bank_sched_stop;
  logic [3:0] bank_init_done;
  logic [3:0] bank_snp_valid;
  logic [3:0][SNP_W-1:0] bank_snp_data;
  logic [3:0] bank_snp_credit;
  logic [3:0] bank_ack_valid;
  logic [3:0][ACK_W-1:0] bank_ack_data;
  logic [3:0] bank_mh_valid;
  logic [3:0][MH_W-1:0] bank_mh_data;
  logic [3:0] bank_pq_valid;
  logic [3:0][PQ_W-1:0] bank_pq_data;
  logic [3:0] bank_pq_credit;
  logic [3:0] bank_pr_valid;
  logic [3:0][PR_W-1:0] bank_pr_data;
  logic [3:0] bank_rcl_valid;
  logic [3:0][RCL_W-1:0] bank_rcl_data;

  // partition pins of the pool
  logic pool_req_valid;
  logic pool_req_port;
  logic [REQ_W-1:0] pool_req_data;
  logic pool_rsp_valid;
  logic pool_rsp_port;
  logic [RSP_W-1:0] pool_rsp_data;
  logic [1:0] pool_vrsp_valid;
  logic [1:0] pool_vrsp_port;
  logic [2*RSP_W-1:0] pool_vrsp_data;
  logic pool_pq0_valid;
  logic [1:0] pool_pq0_bank;
  logic [PQ_W-1:0] pool_pq0_data;
  logic pool_pq1_valid;
  logic [1:0] pool_pq1_bank;
  logic [PQ_W-1:0] pool_pq1_data;
  logic [3:0] pool_pr_valid;
  logic [4*PR_W-1:0] pool_pr_data;
  logic [3:0] pool_rcl_valid;
  logic [4*RCL_W-1:0] pool_rcl_data;
  logic pool_snp_valid;
  logic [SNP_W-1:0] pool_snp_data;
  logic pool_snp_credit;
  logic pool_ack_valid;
  logic [ACK_W-1:0] pool_ack_data;
  logic pool_hold;
  logic pool_init_done;

  // spine side of the channel registers
  logic [3:0] channel_rsp_valid;
  logic [3:0] channel_rsp_late;
  logic [3:0] channel_rsp_port;
  logic [3:0][RSP_W-1:0] channel_rsp_data;
  logic [3:0] channel_vhit_valid;
  logic [3:0] channel_vhit_port;
  logic [3:0] channel_sched_free;
  logic [3:0] channel_sched_stop;
  logic [4:0] channel_init_done;
  logic [4:0] channel_snp_valid;
  logic [4:0][SNP_W-1:0] channel_snp_data;
  logic [3:0] channel_mh_valid;
  logic [3:0][MH_W-1:0] channel_mh_data;
  logic channel_pool_rsp_valid;
  logic channel_pool_rsp_port;
  logic [RSP_W-1:0] channel_pool_rsp_data;
  logic channel_pool_hold;

  // spine units
  logic [3:0] ingress_count [2];
  logic [1:0] head_valid;
  logic [1:0][4:0] head_destination;
  logic [1:0] head_older;
  logic [1:0][REQ_W-1:0] head_data;
  logic [1:0] dispatch;
  logic [1:0] credit_open;
  logic [1:0] req_credit;
  logic all_init;
  logic [4:0] target_valid;
  logic [4:0] target_port;
  logic [4:0][REQ_W-1:0] target_data;
  logic [1:0] slot_reserved;
  logic [1:0] starving;
  logic [1:0][3:0] vrsp_count;
  logic [1:0] vrsp_due;
  logic [3:0] relay_stop;
  logic [3:0] due_notice;
  logic [3:0] merge_rsp_credit;
  logic [1:0] rsp_valid;
  logic [1:0][RSP_W-1:0] rsp_data;
  logic [4:0] snoop_credit;
  logic snoop_valid;
  logic [4:0] ack_unit_valid;
  logic [4:0][ACK_W-1:0] ack_unit_data;
  logic ack_credit_pulse;
  logic hint_valid;

  top_reset #(
    .COPIES (RESET_COPIES)
  ) u_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (rst_n_sync),
    .rst_n       (reset_copy)
  );

  // ingress
  top_ingress u_ingress0 (
    .clk              (clk),
    .rst_n            (reset_copy[RESET_INGRESS0]),
    .scan_en          (scan_en),
    .credit_open      (credit_open[0]),
    .req_valid        (req0_valid),
    .req_data         (req0_data),
    .pop              (dispatch[0]),
    .other_count      (ingress_count[1]),
    .other_pop        (dispatch[1]),
    .count            (ingress_count[0]),
    .head_valid       (head_valid[0]),
    .head_destination (head_destination[0]),
    .head_older       (head_older[0]),
    .head_data        (head_data[0])
  );

  top_ingress u_ingress1 (
    .clk              (clk),
    .rst_n            (reset_copy[RESET_INGRESS1]),
    .scan_en          (scan_en),
    .credit_open      (credit_open[1]),
    .req_valid        (req1_valid),
    .req_data         (req1_data),
    .pop              (dispatch[1]),
    .other_count      (ingress_count[0]),
    .other_pop        (dispatch[0]),
    .count            (ingress_count[1]),
    .head_valid       (head_valid[1]),
    .head_destination (head_destination[1]),
    .head_older       (head_older[1]),
    .head_data        (head_data[1])
  );

  // dispatch
  top_crossbar u_crossbar (
    .clk              (clk),
    .rst_n            (reset_copy[RESET_CROSSBAR]),
    .rst_n_sync       (rst_n_sync),
    .init_done        (channel_init_done),
    .all_init         (all_init),
    .head_valid       (head_valid),
    .head_destination (head_destination),
    .head_older       (head_older),
    .head_data        (head_data),
    .dispatch         (dispatch),
    .credit_open      (credit_open),
    .req_credit       (req_credit),
    .sched_free       (channel_sched_free),
    .sched_stop       (channel_sched_stop),
    .vhit_valid       (channel_vhit_valid),
    .vhit_port        (channel_vhit_port),
    .due_notice       (due_notice),
    .relay_stop       (relay_stop),
    .pool_hold        (channel_pool_hold),
    .target_valid     (target_valid),
    .target_port      (target_port),
    .target_data      (target_data),
    .rsp_credit       ({rsp1_credit, rsp0_credit}),
    .starving         (starving),
    .slot_reserved    (slot_reserved)
  );

  // channel registers beside each partition
  top_bank_channel u_bank0_channel (
    .clk              (clk),
    .rst_n            (reset_copy[0]),
    .spine_req_valid  (target_valid[0]),
    .spine_req_port   (target_port[0]),
    .spine_req_data   (target_data[0]),
    .spine_rsp_credit (merge_rsp_credit[0]),
    .spine_snp_credit (snoop_credit[0]),
    .spine_ack_valid  (ack_unit_valid[0]),
    .spine_ack_data   (ack_unit_data[0]),
    .bank_req_valid   (bank_req_valid[0]),
    .bank_req_port    (bank_req_port[0]),
    .bank_req_data    (bank_req_data[0]),
    .bank_rsp_credit  (bank_rsp_credit[0]),
    .bank_snp_credit  (bank_snp_credit[0]),
    .bank_ack_valid   (bank_ack_valid[0]),
    .bank_ack_data    (bank_ack_data[0]),
    .bank_rsp_valid   (bank_rsp_valid[0]),
    .bank_rsp_late    (bank_rsp_late[0]),
    .bank_rsp_port    (bank_rsp_port[0]),
    .bank_rsp_data    (bank_rsp_data[0]),
    .bank_vhit_valid  (bank_vhit_valid[0]),
    .bank_vhit_port   (bank_vhit_port[0]),
    .bank_sched_free  (bank_sched_free[0]),
    .bank_sched_stop  (bank_sched_stop[0]),
    .bank_init_done   (bank_init_done[0]),
    .bank_snp_valid   (bank_snp_valid[0]),
    .bank_snp_data    (bank_snp_data[0]),
    .bank_mh_valid    (bank_mh_valid[0]),
    .bank_mh_data     (bank_mh_data[0]),
    .spine_rsp_valid  (channel_rsp_valid[0]),
    .spine_rsp_late   (channel_rsp_late[0]),
    .spine_rsp_port   (channel_rsp_port[0]),
    .spine_rsp_data   (channel_rsp_data[0]),
    .spine_vhit_valid (channel_vhit_valid[0]),
    .spine_vhit_port  (channel_vhit_port[0]),
    .spine_sched_free (channel_sched_free[0]),
    .spine_sched_stop (channel_sched_stop[0]),
    .spine_init_done  (channel_init_done[0]),
    .spine_snp_valid  (channel_snp_valid[0]),
    .spine_snp_data   (channel_snp_data[0]),
    .spine_mh_valid   (channel_mh_valid[0]),
    .spine_mh_data    (channel_mh_data[0])
  );

  top_bank_channel u_bank1_channel (
    .clk              (clk),
    .rst_n            (reset_copy[1]),
    .spine_req_valid  (target_valid[1]),
    .spine_req_port   (target_port[1]),
    .spine_req_data   (target_data[1]),
    .spine_rsp_credit (merge_rsp_credit[1]),
    .spine_snp_credit (snoop_credit[1]),
    .spine_ack_valid  (ack_unit_valid[1]),
    .spine_ack_data   (ack_unit_data[1]),
    .bank_req_valid   (bank_req_valid[1]),
    .bank_req_port    (bank_req_port[1]),
    .bank_req_data    (bank_req_data[1]),
    .bank_rsp_credit  (bank_rsp_credit[1]),
    .bank_snp_credit  (bank_snp_credit[1]),
    .bank_ack_valid   (bank_ack_valid[1]),
    .bank_ack_data    (bank_ack_data[1]),
    .bank_rsp_valid   (bank_rsp_valid[1]),
    .bank_rsp_late    (bank_rsp_late[1]),
    .bank_rsp_port    (bank_rsp_port[1]),
    .bank_rsp_data    (bank_rsp_data[1]),
    .bank_vhit_valid  (bank_vhit_valid[1]),
    .bank_vhit_port   (bank_vhit_port[1]),
    .bank_sched_free  (bank_sched_free[1]),
    .bank_sched_stop  (bank_sched_stop[1]),
    .bank_init_done   (bank_init_done[1]),
    .bank_snp_valid   (bank_snp_valid[1]),
    .bank_snp_data    (bank_snp_data[1]),
    .bank_mh_valid    (bank_mh_valid[1]),
    .bank_mh_data     (bank_mh_data[1]),
    .spine_rsp_valid  (channel_rsp_valid[1]),
    .spine_rsp_late   (channel_rsp_late[1]),
    .spine_rsp_port   (channel_rsp_port[1]),
    .spine_rsp_data   (channel_rsp_data[1]),
    .spine_vhit_valid (channel_vhit_valid[1]),
    .spine_vhit_port  (channel_vhit_port[1]),
    .spine_sched_free (channel_sched_free[1]),
    .spine_sched_stop (channel_sched_stop[1]),
    .spine_init_done  (channel_init_done[1]),
    .spine_snp_valid  (channel_snp_valid[1]),
    .spine_snp_data   (channel_snp_data[1]),
    .spine_mh_valid   (channel_mh_valid[1]),
    .spine_mh_data    (channel_mh_data[1])
  );

  top_bank_channel u_bank2_channel (
    .clk              (clk),
    .rst_n            (reset_copy[2]),
    .spine_req_valid  (target_valid[2]),
    .spine_req_port   (target_port[2]),
    .spine_req_data   (target_data[2]),
    .spine_rsp_credit (merge_rsp_credit[2]),
    .spine_snp_credit (snoop_credit[2]),
    .spine_ack_valid  (ack_unit_valid[2]),
    .spine_ack_data   (ack_unit_data[2]),
    .bank_req_valid   (bank_req_valid[2]),
    .bank_req_port    (bank_req_port[2]),
    .bank_req_data    (bank_req_data[2]),
    .bank_rsp_credit  (bank_rsp_credit[2]),
    .bank_snp_credit  (bank_snp_credit[2]),
    .bank_ack_valid   (bank_ack_valid[2]),
    .bank_ack_data    (bank_ack_data[2]),
    .bank_rsp_valid   (bank_rsp_valid[2]),
    .bank_rsp_late    (bank_rsp_late[2]),
    .bank_rsp_port    (bank_rsp_port[2]),
    .bank_rsp_data    (bank_rsp_data[2]),
    .bank_vhit_valid  (bank_vhit_valid[2]),
    .bank_vhit_port   (bank_vhit_port[2]),
    .bank_sched_free  (bank_sched_free[2]),
    .bank_sched_stop  (bank_sched_stop[2]),
    .bank_init_done   (bank_init_done[2]),
    .bank_snp_valid   (bank_snp_valid[2]),
    .bank_snp_data    (bank_snp_data[2]),
    .bank_mh_valid    (bank_mh_valid[2]),
    .bank_mh_data     (bank_mh_data[2]),
    .spine_rsp_valid  (channel_rsp_valid[2]),
    .spine_rsp_late   (channel_rsp_late[2]),
    .spine_rsp_port   (channel_rsp_port[2]),
    .spine_rsp_data   (channel_rsp_data[2]),
    .spine_vhit_valid (channel_vhit_valid[2]),
    .spine_vhit_port  (channel_vhit_port[2]),
    .spine_sched_free (channel_sched_free[2]),
    .spine_sched_stop (channel_sched_stop[2]),
    .spine_init_done  (channel_init_done[2]),
    .spine_snp_valid  (channel_snp_valid[2]),
    .spine_snp_data   (channel_snp_data[2]),
    .spine_mh_valid   (channel_mh_valid[2]),
    .spine_mh_data    (channel_mh_data[2])
  );

  top_bank_channel u_bank3_channel (
    .clk              (clk),
    .rst_n            (reset_copy[3]),
    .spine_req_valid  (target_valid[3]),
    .spine_req_port   (target_port[3]),
    .spine_req_data   (target_data[3]),
    .spine_rsp_credit (merge_rsp_credit[3]),
    .spine_snp_credit (snoop_credit[3]),
    .spine_ack_valid  (ack_unit_valid[3]),
    .spine_ack_data   (ack_unit_data[3]),
    .bank_req_valid   (bank_req_valid[3]),
    .bank_req_port    (bank_req_port[3]),
    .bank_req_data    (bank_req_data[3]),
    .bank_rsp_credit  (bank_rsp_credit[3]),
    .bank_snp_credit  (bank_snp_credit[3]),
    .bank_ack_valid   (bank_ack_valid[3]),
    .bank_ack_data    (bank_ack_data[3]),
    .bank_rsp_valid   (bank_rsp_valid[3]),
    .bank_rsp_late    (bank_rsp_late[3]),
    .bank_rsp_port    (bank_rsp_port[3]),
    .bank_rsp_data    (bank_rsp_data[3]),
    .bank_vhit_valid  (bank_vhit_valid[3]),
    .bank_vhit_port   (bank_vhit_port[3]),
    .bank_sched_free  (bank_sched_free[3]),
    .bank_sched_stop  (bank_sched_stop[3]),
    .bank_init_done   (bank_init_done[3]),
    .bank_snp_valid   (bank_snp_valid[3]),
    .bank_snp_data    (bank_snp_data[3]),
    .bank_mh_valid    (bank_mh_valid[3]),
    .bank_mh_data     (bank_mh_data[3]),
    .spine_rsp_valid  (channel_rsp_valid[3]),
    .spine_rsp_late   (channel_rsp_late[3]),
    .spine_rsp_port   (channel_rsp_port[3]),
    .spine_rsp_data   (channel_rsp_data[3]),
    .spine_vhit_valid (channel_vhit_valid[3]),
    .spine_vhit_port  (channel_vhit_port[3]),
    .spine_sched_free (channel_sched_free[3]),
    .spine_sched_stop (channel_sched_stop[3]),
    .spine_init_done  (channel_init_done[3]),
    .spine_snp_valid  (channel_snp_valid[3]),
    .spine_snp_data   (channel_snp_data[3]),
    .spine_mh_valid   (channel_mh_valid[3]),
    .spine_mh_data    (channel_mh_data[3])
  );

  top_pool_channel u_pool_channel (
    .clk              (clk),
    .rst_n            (reset_copy[RESET_POOL]),
    .spine_req_valid  (target_valid[4]),
    .spine_req_port   (target_port[4]),
    .spine_req_data   (target_data[4]),
    .spine_snp_credit (snoop_credit[4]),
    .spine_ack_valid  (ack_unit_valid[4]),
    .spine_ack_data   (ack_unit_data[4]),
    .pool_req_valid   (pool_req_valid),
    .pool_req_port    (pool_req_port),
    .pool_req_data    (pool_req_data),
    .pool_snp_credit  (pool_snp_credit),
    .pool_ack_valid   (pool_ack_valid),
    .pool_ack_data    (pool_ack_data),
    .pool_rsp_valid   (pool_rsp_valid),
    .pool_rsp_port    (pool_rsp_port),
    .pool_rsp_data    (pool_rsp_data),
    .pool_hold        (pool_hold),
    .pool_init_done   (pool_init_done),
    .pool_snp_valid   (pool_snp_valid),
    .pool_snp_data    (pool_snp_data),
    .spine_rsp_valid  (channel_pool_rsp_valid),
    .spine_rsp_port   (channel_pool_rsp_port),
    .spine_rsp_data   (channel_pool_rsp_data),
    .spine_hold       (channel_pool_hold),
    .spine_init_done  (channel_init_done[4]),
    .spine_snp_valid  (channel_snp_valid[4]),
    .spine_snp_data   (channel_snp_data[4])
  );

  // responses
  top_merge #(
    .VRSP_DEPTH (VRSP_DEPTH)
  ) u_merge (
    .clk             (clk),
    .rst_n           (reset_copy[RESET_MERGE]),
    .scan_en         (scan_en),
    .bank_rsp_valid  (channel_rsp_valid),
    .bank_rsp_late   (channel_rsp_late),
    .bank_rsp_port   (channel_rsp_port),
    .bank_rsp_data   (channel_rsp_data),
    .bank_rsp_credit (merge_rsp_credit),
    .pool_rsp_valid  (channel_pool_rsp_valid),
    .pool_rsp_port   (channel_pool_rsp_port),
    .pool_rsp_data   (channel_pool_rsp_data),
    .vrsp_valid      (pool_vrsp_valid),
    .vrsp_port       (pool_vrsp_port),
    .vrsp_data       (pool_vrsp_data),
    .vrsp_due        (vrsp_due),
    .vrsp_count      (vrsp_count),
    .slot_reserved   (slot_reserved),
    .starving        (starving),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data)
  );

  // pool relay
  top_relay #(
    .VRSP_DEPTH (VRSP_DEPTH)
  ) u_relay (
    .clk            (clk),
    .rst_n          (reset_copy[RESET_RELAY]),
    .scan_en        (scan_en),
    .target_valid   (target_valid[3:0]),
    .target_port    (target_port[3:0]),
    .target_data    (target_data[3:0]),
    .bank_pq_valid  (bank_pq_valid),
    .bank_pq_data   (bank_pq_data),
    .bank_pq_credit (bank_pq_credit),
    .relay_stop     (relay_stop),
    .due_notice     (due_notice),
    .pq0_valid      (pool_pq0_valid),
    .pq0_bank       (pool_pq0_bank),
    .pq0_data       (pool_pq0_data),
    .pq1_valid      (pool_pq1_valid),
    .pq1_bank       (pool_pq1_bank),
    .pq1_data       (pool_pq1_data),
    .vrsp_count     (vrsp_count),
    .vrsp_valid     (pool_vrsp_valid),
    .vrsp_port      (pool_vrsp_port),
    .vrsp_due       (vrsp_due),
    .pool_pr_valid  (pool_pr_valid),
    .pool_pr_data   (pool_pr_data),
    .bank_pr_valid  (bank_pr_valid),
    .bank_pr_data   (bank_pr_data),
    .bank_rcl_valid (bank_rcl_valid),
    .bank_rcl_data  (bank_rcl_data),
    .pool_rcl_valid (pool_rcl_valid),
    .pool_rcl_data  (pool_rcl_data)
  );

  // snoops
  top_snoop u_snoop (
    .clk           (clk),
    .rst_n         (reset_copy[RESET_SNOOP]),
    .rst_n_sync    (rst_n_sync),
    .scan_en       (scan_en),
    .source_valid  (channel_snp_valid),
    .source_data   (channel_snp_data),
    .source_credit (snoop_credit),
    .snp_credit    (snp_credit),
    .snp_valid     (snoop_valid),
    .snp_data      (snp_data)
  );

  // acknowledgments
  top_ack u_ack (
    .clk        (clk),
    .rst_n      (reset_copy[RESET_ACK]),
    .scan_en    (scan_en),
    .all_init   (all_init),
    .ack_valid  (ack_valid),
    .ack_data   (ack_data),
    .ack_credit (ack_credit_pulse),
    .unit_valid (ack_unit_valid),
    .unit_data  (ack_unit_data)
  );

  // miss hints
  top_hint u_hint (
    .clk           (clk),
    .rst_n         (reset_copy[RESET_HINT]),
    .scan_en       (scan_en),
    .bank_mh_valid (channel_mh_valid),
    .bank_mh_data  (channel_mh_data),
    .mh_valid      (hint_valid),
    .mh_data       (mh_data)
  );

  // partitions
  dir_bank u_bank0 (
    .clk        (clk),
    .rst_n      (reset_copy[0]),
    .bank_id    (2'd0),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out   (scan_out[0*BANK_CHAINS +: BANK_CHAINS]),
    .req_valid  (bank_req_valid[0]),
    .req_port   (bank_req_port[0]),
    .req_data   (bank_req_data[0]),
    .rsp_valid  (bank_rsp_valid[0]),
    .rsp_late   (bank_rsp_late[0]),
    .rsp_port   (bank_rsp_port[0]),
    .rsp_data   (bank_rsp_data[0]),
    .rsp_credit (bank_rsp_credit[0]),
    .vhit_valid (bank_vhit_valid[0]),
    .vhit_port  (bank_vhit_port[0]),
    .sched_free (bank_sched_free[0]),
    .sched_stop (bank_sched_stop[0]),
    .init_done  (bank_init_done[0]),
    .snp_valid  (bank_snp_valid[0]),
    .snp_data   (bank_snp_data[0]),
    .snp_credit (bank_snp_credit[0]),
    .ack_valid  (bank_ack_valid[0]),
    .ack_data   (bank_ack_data[0]),
    .mh_valid   (bank_mh_valid[0]),
    .mh_data    (bank_mh_data[0]),
    .pq_valid   (bank_pq_valid[0]),
    .pq_data    (bank_pq_data[0]),
    .pq_credit  (bank_pq_credit[0]),
    .pr_valid   (bank_pr_valid[0]),
    .pr_data    (bank_pr_data[0]),
    .rcl_valid  (bank_rcl_valid[0]),
    .rcl_data   (bank_rcl_data[0])
  );

  dir_bank u_bank1 (
    .clk        (clk),
    .rst_n      (reset_copy[1]),
    .bank_id    (2'd1),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out   (scan_out[1*BANK_CHAINS +: BANK_CHAINS]),
    .req_valid  (bank_req_valid[1]),
    .req_port   (bank_req_port[1]),
    .req_data   (bank_req_data[1]),
    .rsp_valid  (bank_rsp_valid[1]),
    .rsp_late   (bank_rsp_late[1]),
    .rsp_port   (bank_rsp_port[1]),
    .rsp_data   (bank_rsp_data[1]),
    .rsp_credit (bank_rsp_credit[1]),
    .vhit_valid (bank_vhit_valid[1]),
    .vhit_port  (bank_vhit_port[1]),
    .sched_free (bank_sched_free[1]),
    .sched_stop (bank_sched_stop[1]),
    .init_done  (bank_init_done[1]),
    .snp_valid  (bank_snp_valid[1]),
    .snp_data   (bank_snp_data[1]),
    .snp_credit (bank_snp_credit[1]),
    .ack_valid  (bank_ack_valid[1]),
    .ack_data   (bank_ack_data[1]),
    .mh_valid   (bank_mh_valid[1]),
    .mh_data    (bank_mh_data[1]),
    .pq_valid   (bank_pq_valid[1]),
    .pq_data    (bank_pq_data[1]),
    .pq_credit  (bank_pq_credit[1]),
    .pr_valid   (bank_pr_valid[1]),
    .pr_data    (bank_pr_data[1]),
    .rcl_valid  (bank_rcl_valid[1]),
    .rcl_data   (bank_rcl_data[1])
  );

  dir_bank u_bank2 (
    .clk        (clk),
    .rst_n      (reset_copy[2]),
    .bank_id    (2'd2),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out   (scan_out[2*BANK_CHAINS +: BANK_CHAINS]),
    .req_valid  (bank_req_valid[2]),
    .req_port   (bank_req_port[2]),
    .req_data   (bank_req_data[2]),
    .rsp_valid  (bank_rsp_valid[2]),
    .rsp_late   (bank_rsp_late[2]),
    .rsp_port   (bank_rsp_port[2]),
    .rsp_data   (bank_rsp_data[2]),
    .rsp_credit (bank_rsp_credit[2]),
    .vhit_valid (bank_vhit_valid[2]),
    .vhit_port  (bank_vhit_port[2]),
    .sched_free (bank_sched_free[2]),
    .sched_stop (bank_sched_stop[2]),
    .init_done  (bank_init_done[2]),
    .snp_valid  (bank_snp_valid[2]),
    .snp_data   (bank_snp_data[2]),
    .snp_credit (bank_snp_credit[2]),
    .ack_valid  (bank_ack_valid[2]),
    .ack_data   (bank_ack_data[2]),
    .mh_valid   (bank_mh_valid[2]),
    .mh_data    (bank_mh_data[2]),
    .pq_valid   (bank_pq_valid[2]),
    .pq_data    (bank_pq_data[2]),
    .pq_credit  (bank_pq_credit[2]),
    .pr_valid   (bank_pr_valid[2]),
    .pr_data    (bank_pr_data[2]),
    .rcl_valid  (bank_rcl_valid[2]),
    .rcl_data   (bank_rcl_data[2])
  );

  dir_bank u_bank3 (
    .clk        (clk),
    .rst_n      (reset_copy[3]),
    .bank_id    (2'd3),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out   (scan_out[3*BANK_CHAINS +: BANK_CHAINS]),
    .req_valid  (bank_req_valid[3]),
    .req_port   (bank_req_port[3]),
    .req_data   (bank_req_data[3]),
    .rsp_valid  (bank_rsp_valid[3]),
    .rsp_late   (bank_rsp_late[3]),
    .rsp_port   (bank_rsp_port[3]),
    .rsp_data   (bank_rsp_data[3]),
    .rsp_credit (bank_rsp_credit[3]),
    .vhit_valid (bank_vhit_valid[3]),
    .vhit_port  (bank_vhit_port[3]),
    .sched_free (bank_sched_free[3]),
    .sched_stop (bank_sched_stop[3]),
    .init_done  (bank_init_done[3]),
    .snp_valid  (bank_snp_valid[3]),
    .snp_data   (bank_snp_data[3]),
    .snp_credit (bank_snp_credit[3]),
    .ack_valid  (bank_ack_valid[3]),
    .ack_data   (bank_ack_data[3]),
    .mh_valid   (bank_mh_valid[3]),
    .mh_data    (bank_mh_data[3]),
    .pq_valid   (bank_pq_valid[3]),
    .pq_data    (bank_pq_data[3]),
    .pq_credit  (bank_pq_credit[3]),
    .pr_valid   (bank_pr_valid[3]),
    .pr_data    (bank_pr_data[3]),
    .rcl_valid  (bank_rcl_valid[3]),
    .rcl_data   (bank_rcl_data[3])
  );

  dir_pool u_pool (
    .clk        (clk),
    .rst_n      (reset_copy[RESET_POOL]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[POOL_SCAN +: POOL_CHAINS]),
    .scan_out   (scan_out[POOL_SCAN +: POOL_CHAINS]),
    .req_valid  (pool_req_valid),
    .req_port   (pool_req_port),
    .req_data   (pool_req_data),
    .rsp_valid  (pool_rsp_valid),
    .rsp_port   (pool_rsp_port),
    .rsp_data   (pool_rsp_data),
    .vrsp_valid (pool_vrsp_valid),
    .vrsp_port  (pool_vrsp_port),
    .vrsp_data  (pool_vrsp_data),
    .pq0_valid  (pool_pq0_valid),
    .pq0_bank   (pool_pq0_bank),
    .pq0_data   (pool_pq0_data),
    .pq1_valid  (pool_pq1_valid),
    .pq1_bank   (pool_pq1_bank),
    .pq1_data   (pool_pq1_data),
    .pr_valid   (pool_pr_valid),
    .pr_data    (pool_pr_data),
    .rcl_valid  (pool_rcl_valid),
    .rcl_data   (pool_rcl_data),
    .snp_valid  (pool_snp_valid),
    .snp_data   (pool_snp_data),
    .snp_credit (pool_snp_credit),
    .ack_valid  (pool_ack_valid),
    .ack_data   (pool_ack_data),
    .pool_hold  (pool_hold),
    .init_done  (pool_init_done)
  );

  // the synchronizer output falls with rst_n, before the reset copies reach the port registers
  assign req0_credit = req_credit[0] & rst_n_sync;
  assign req1_credit = req_credit[1] & rst_n_sync;
  assign rsp0_valid = rsp_valid[0] & rst_n_sync;
  assign rsp0_data = rsp_data[0];
  assign rsp1_valid = rsp_valid[1] & rst_n_sync;
  assign rsp1_data = rsp_data[1];
  assign snp_valid = snoop_valid & rst_n_sync;
  assign ack_credit = ack_credit_pulse & rst_n_sync;
  assign mh_valid = hint_valid & rst_n_sync;

  // the top's own chains are stitched in the flow
  logic unused_top_scan_in;
  assign unused_top_scan_in = ^scan_in[TOP_SCAN +: TOP_CHAINS];
  assign scan_out[TOP_SCAN +: TOP_CHAINS] = '0;

endmodule
