module top_bank_channel
  import dir_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic spine_req_valid,
  input  logic spine_req_port,
  input  logic [REQ_W-1:0] spine_req_data,
  input  logic spine_rsp_credit,
  input  logic spine_snp_credit,
  input  logic spine_ack_valid,
  input  logic [ACK_W-1:0] spine_ack_data,
  output logic bank_req_valid,
  output logic bank_req_port,
  output logic [REQ_W-1:0] bank_req_data,
  output logic bank_rsp_credit,
  output logic bank_snp_credit,
  output logic bank_ack_valid,
  output logic [ACK_W-1:0] bank_ack_data,
  input  logic bank_rsp_valid,
  input  logic bank_rsp_late,
  input  logic bank_rsp_port,
  input  logic [RSP_W-1:0] bank_rsp_data,
  input  logic bank_vhit_valid,
  input  logic bank_vhit_port,
  input  logic bank_sched_free,
  input  logic bank_sched_stop,
  input  logic bank_init_done,
  input  logic bank_snp_valid,
  input  logic [SNP_W-1:0] bank_snp_data,
  input  logic bank_mh_valid,
  input  logic [MH_W-1:0] bank_mh_data,
  output logic spine_rsp_valid,
  output logic spine_rsp_late,
  output logic spine_rsp_port,
  output logic [RSP_W-1:0] spine_rsp_data,
  output logic spine_vhit_valid,
  output logic spine_vhit_port,
  output logic spine_sched_free,
  output logic spine_sched_stop,
  output logic spine_init_done,
  output logic spine_snp_valid,
  output logic [SNP_W-1:0] spine_snp_data,
  output logic spine_mh_valid,
  output logic [MH_W-1:0] spine_mh_data
);

  // spine to bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_req_valid <= '0;
      bank_req_port <= '0;
      bank_req_data <= '0;
      bank_rsp_credit <= '0;
      bank_snp_credit <= '0;
      bank_ack_valid <= '0;
      bank_ack_data <= '0;
    end else begin
      bank_req_valid <= spine_req_valid;
      bank_req_port <= spine_req_port;
      bank_req_data <= spine_req_data;
      bank_rsp_credit <= spine_rsp_credit;
      bank_snp_credit <= spine_snp_credit;
      bank_ack_valid <= spine_ack_valid;
      bank_ack_data <= spine_ack_data;
    end
  end

  // bank to spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_rsp_valid <= '0;
      spine_rsp_late <= '0;
      spine_rsp_port <= '0;
      spine_rsp_data <= '0;
      spine_vhit_valid <= '0;
      spine_vhit_port <= '0;
      spine_sched_free <= '0;
      spine_sched_stop <= '0;
      spine_init_done <= '0;
      spine_snp_valid <= '0;
      spine_snp_data <= '0;
      spine_mh_valid <= '0;
      spine_mh_data <= '0;
    end else begin
      spine_rsp_valid <= bank_rsp_valid;
      spine_rsp_late <= bank_rsp_late;
      spine_rsp_port <= bank_rsp_port;
      spine_rsp_data <= bank_rsp_data;
      spine_vhit_valid <= bank_vhit_valid;
      spine_vhit_port <= bank_vhit_port;
      spine_sched_free <= bank_sched_free;
      spine_sched_stop <= bank_sched_stop;
      spine_init_done <= bank_init_done;
      spine_snp_valid <= bank_snp_valid;
      spine_snp_data <= bank_snp_data;
      spine_mh_valid <= bank_mh_valid;
      spine_mh_data <= bank_mh_data;
    end
  end

endmodule
