module bank_output
  import dir_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // decision in cycle 4
  input  logic               slotted_cycle,
  input  logic               direct_cycle,
  input  logic               slotted_valid,
  input  logic               slotted_port,
  input  logic [RSP_W-1:0]   slotted_data,
  input  logic               hint_valid,
  input  logic [MH_W-1:0]    hint_data,
  input  logic               direct_valid,
  input  logic [PQ_W-1:0]    direct_data,
  input  logic               answer_valid,
  input  logic [RCL_W-1:0]   answer_data,

  // in-flight table
  input  logic               late_request,
  input  logic               late_port,
  input  logic [RSP_W-1:0]   late_data,
  output logic               late_grant,
  input  logic               snoop_request,
  input  logic [SNP_W-1:0]   snoop_data,
  output logic               snoop_grant,
  input  logic               pool_request,
  input  logic [PQ_W-1:0]    pool_data,
  output logic               pool_grant,
  output logic               direct_ok,

  // credits, registered at the port
  input  logic               rsp_credit,
  input  logic               snp_credit,
  input  logic               pq_credit,

  output logic               rsp_valid,
  output logic               rsp_late,
  output logic               rsp_port,
  output logic [RSP_W-1:0]   rsp_data,
  output logic               vhit_valid,
  output logic               vhit_port,
  output logic               snp_valid,
  output logic [SNP_W-1:0]   snp_data,
  output logic               mh_valid,
  output logic [MH_W-1:0]    mh_data,
  output logic               pq_valid,
  output logic [PQ_W-1:0]    pq_data,
  output logic               rcl_valid,
  output logic [RCL_W-1:0]   rcl_data
);

  localparam int LATE_W = $clog2(BANK_LATE_CREDITS + 1);
  localparam int SNOOP_W = $clog2(BANK_SNP_CREDITS + 1);
  localparam int POOL_W = $clog2(PQ_CREDITS + 1);

  logic [LATE_W-1:0]  late_credits;
  logic [SNOOP_W-1:0] snoop_credits;
  logic [POOL_W-1:0]  pool_credits;

  // a credit returned in this cycle can be spent at once
  logic late_ok;
  logic snoop_ok;
  logic pool_ok;

  assign late_ok = late_credits != '0 | rsp_credit;
  assign snoop_ok = snoop_credits != '0 | snp_credit;
  assign pool_ok = pool_credits != '0 | pq_credit;
  assign late_grant = late_request & ~slotted_cycle & late_ok;
  assign snoop_grant = snoop_request & snoop_ok;
  assign pool_grant = pool_request & pool_ok & ~direct_cycle;
  assign direct_ok = pool_ok & direct_cycle;

  pool_op_t pool_sent;
  logic     pool_send;

  always_comb begin
    pool_send = direct_valid | pool_grant;
    pool_sent = direct_valid ? direct_data : pool_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_credits <= LATE_W'(BANK_LATE_CREDITS);
      snoop_credits <= SNOOP_W'(BANK_SNP_CREDITS);
      pool_credits <= POOL_W'(PQ_CREDITS);
    end else begin
      late_credits <= late_credits + LATE_W'(rsp_credit) - LATE_W'(late_grant);
      snoop_credits <= snoop_credits + SNOOP_W'(snp_credit) - SNOOP_W'(snoop_grant);
      pool_credits <= pool_credits + POOL_W'(pq_credit) - POOL_W'(pool_send);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_late <= 1'b0;
      rsp_port <= 1'b0;
      rsp_data <= '0;
      vhit_valid <= 1'b0;
      vhit_port <= 1'b0;
      snp_valid <= 1'b0;
      snp_data <= '0;
      mh_valid <= 1'b0;
      mh_data <= '0;
      pq_valid <= 1'b0;
      pq_data <= '0;
      rcl_valid <= 1'b0;
      rcl_data <= '0;
    end else begin
      rsp_valid <= slotted_valid | late_grant;
      rsp_late <= ~slotted_valid;
      if (slotted_valid) begin
        rsp_port <= slotted_port;
        rsp_data <= slotted_data;
      end else if (late_grant) begin
        rsp_port <= late_port;
        rsp_data <= late_data;
      end
      vhit_valid <= pool_send & pool_sent.op == PQ_ADD & pool_sent.respond;
      vhit_port <= pool_sent.port;
      snp_valid <= snoop_grant;
      if (snoop_grant) begin
        snp_data <= snoop_data;
      end
      mh_valid <= hint_valid;
      if (hint_valid) begin
        mh_data <= hint_data;
      end
      pq_valid <= pool_send;
      if (pool_send) begin
        pq_data <= pool_sent;
      end
      rcl_valid <= answer_valid;
      if (answer_valid) begin
        rcl_data <= answer_data;
      end
    end
  end

  a_late_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) late_credits <= LATE_W'(BANK_LATE_CREDITS));
  a_snoop_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) snoop_credits <= SNOOP_W'(BANK_SNP_CREDITS));
  a_pool_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pool_credits <= POOL_W'(PQ_CREDITS));
  a_one_pool: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(direct_valid && pool_grant));

endmodule
