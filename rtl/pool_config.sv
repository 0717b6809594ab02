module pool_config
  import dir_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                req_valid,
  input  logic                req_port,
  input  request_t            req,

  output logic                rsp_valid,
  output logic                rsp_port,
  output response_t           rsp,

  output logic [INDEX_W:0]    watermark
);

  logic [TAG_W-1:0]       value;
  logic                   agent_bad;
  logic                   config_bad;
  logic [3:0]             status;

  logic [INDEX_W:0]       watermark_q;
  logic [1:0]             valid_q;
  logic [1:0]             port_q;
  response_t [1:0]        rsp_q;
  logic                   rsp_valid_q;
  logic                   rsp_port_q;
  response_t              rsp_out_q;

  // checks, agent first
  assign value = req.addr[ADDR_W-1:ADDR_W-TAG_W];
  assign agent_bad = req.agent >= AGENT_W'(AGENTS);
  assign config_bad = (req.addr[7:0] != CFG_WATERMARK) || (value > TAG_W'(VECTORS));
  assign status = agent_bad ? ST_ERR_AGENT : (config_bad ? ST_ERR_CONFIG : ST_DONE);

  // the response waits two stages to land in the slot of its dispatch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watermark_q <= WATERMARK_RESET;
      valid_q <= '0;
      port_q <= '0;
      rsp_q <= '0;
      rsp_valid_q <= 1'b0;
      rsp_port_q <= 1'b0;
      rsp_out_q <= '0;
    end else begin
      if (req_valid && !agent_bad && !config_bad) begin
        watermark_q <= value[INDEX_W:0];
      end
      valid_q <= {valid_q[0], req_valid};
      port_q <= {port_q[0], req_port};
      rsp_q[0].txid <= req.txid;
      rsp_q[0].agent <= req.agent;
      rsp_q[0].status <= status;
      rsp_q[0].source <= '0;
      rsp_q[1] <= rsp_q[0];
      rsp_valid_q <= valid_q[1];
      rsp_port_q <= port_q[1];
      rsp_out_q <= rsp_q[1];
    end
  end

  assign watermark = watermark_q;
  assign rsp_valid = rsp_valid_q;
  assign rsp_port = rsp_port_q;
  assign rsp = rsp_out_q;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    req_valid |-> req.opcode == OP_CONFIG_WRITE);

endmodule
