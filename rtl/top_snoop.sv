module top_snoop
  import dir_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_n_sync,
  input  logic                  scan_en,
  input  logic [4:0]            source_valid,
  input  logic [4:0][SNP_W-1:0] source_data,
  output logic [4:0]            source_credit,
  input  logic                  snp_credit,
  output logic                  snp_valid,
  output logic [SNP_W-1:0]      snp_data
);

  logic snp_credit_q;
  logic [7:0] credits;
  logic [4:0][SNP_W-1:0] buffer_head;
  logic [4:0] buffer_taken;
  logic [4:0] pop;
  logic [4:0] waiting;
  logic [4:0] grant;
  logic send;
  logic [SNP_W-1:0] head;

  // one buffer per source, banks 0 to 3 and the pool, as deep as the source's credits
  for (genvar s = 0; s < 5; s++) begin : g_source
    localparam int DEPTH = s < 4 ? BANK_SNP_CREDITS : POOL_SNP_CREDITS;

    logic [$clog2(DEPTH+1)-1:0] count;

    top_fifo #(
      .WIDTH  (SNP_W),
      .DEPTH  (DEPTH),
      .WRITES (1)
    ) u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push_valid (source_valid[s]),
      .push_data  (source_data[s]),
      .push_taken (buffer_taken[s]),
      .pop        (pop[s]),
      .count      (count),
      .head       (buffer_head[s])
    );

    assign waiting[s] = count != '0;
  end

  // round robin from the source after the last one sent
  assign send = (credits != 8'd0) & (waiting != 5'd0);

  top_round_robin #(
    .N (5)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (waiting),
    .advance (send),
    .grant   (grant)
  );

  assign pop = send ? grant : '0;

  always_comb begin
    head = '0;
    for (int s = 0; s < 5; s++) begin
      head = head | (grant[s] ? buffer_head[s] : '0);
    end
  end

  // receiver credits, counted from the first cycle after rst_n rises, when the spine is still in reset
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      snp_credit_q <= 1'b0;
      credits <= 8'(snp_credit);
    end else begin
      snp_credit_q <= snp_credit;
      credits <= credits + 8'(snp_credit_q) - 8'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_valid <= 1'b0;
      snp_data <= '0;
      source_credit <= '0;
    end else begin
      snp_valid <= send;
      snp_data <= send ? head : '0;
      source_credit <= pop;
    end
  end

  // checks
  buffer_never_overflows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) buffer_taken == source_valid);
  credits_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits < 8'd250);

endmodule
