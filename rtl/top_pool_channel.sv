module top_pool_channel
  import dir_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic spine_req_valid,
  input  logic spine_req_port,
  input  logic [REQ_W-1:0] spine_req_data,
  input  logic spine_snp_credit,
  input  logic spine_ack_valid,
  input  logic [ACK_W-1:0] spine_ack_data,
  output logic pool_req_valid,
  output logic pool_req_port,
  output logic [REQ_W-1:0] pool_req_data,
  output logic pool_snp_credit,
  output logic pool_ack_valid,
  output logic [ACK_W-1:0] pool_ack_data,
  input  logic pool_rsp_valid,
  input  logic pool_rsp_port,
  input  logic [RSP_W-1:0] pool_rsp_data,
  input  logic pool_hold,
  input  logic pool_init_done,
  input  logic pool_snp_valid,
  input  logic [SNP_W-1:0] pool_snp_data,
  output logic spine_rsp_valid,
  output logic spine_rsp_port,
  output logic [RSP_W-1:0] spine_rsp_data,
  output logic spine_hold,
  output logic spine_init_done,
  output logic spine_snp_valid,
  output logic [SNP_W-1:0] spine_snp_data
);

  // spine to pool
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_req_valid <= '0;
      pool_req_port <= '0;
      pool_req_data <= '0;
      pool_snp_credit <= '0;
      pool_ack_valid <= '0;
      pool_ack_data <= '0;
    end else begin
      pool_req_valid <= spine_req_valid;
      pool_req_port <= spine_req_port;
      pool_req_data <= spine_req_data;
      pool_snp_credit <= spine_snp_credit;
      pool_ack_valid <= spine_ack_valid;
      pool_ack_data <= spine_ack_data;
    end
  end

  // pool to spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_rsp_valid <= '0;
      spine_rsp_port <= '0;
      spine_rsp_data <= '0;
      spine_hold <= '0;
      spine_init_done <= '0;
      spine_snp_valid <= '0;
      spine_snp_data <= '0;
    end else begin
      spine_rsp_valid <= pool_rsp_valid;
      spine_rsp_port <= pool_rsp_port;
      spine_rsp_data <= pool_rsp_data;
      spine_hold <= pool_hold;
      spine_init_done <= pool_init_done;
      spine_snp_valid <= pool_snp_valid;
      spine_snp_data <= pool_snp_data;
    end
  end

endmodule
