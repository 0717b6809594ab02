package vector_window_pkg;

  import dir_pkg::*;

  typedef logic [TXID_W+AGENT_W-1:0] request_key_t;

  typedef struct {
    int bank;
    logic [ADDR_W-1:0] line;
    longint dispatched;
    bit direct;
  } due_hit_t;

  // clock cycles, counted by the top's monitor
  longint cycle;

  longint dispatched[request_key_t];
  due_hit_t due[request_key_t];

  int due_hits;
  int deferred;
  int replayed;
  int answered;
  int late;
  int worst;

endpackage

module vector_window_bank_check
  import dir_pkg::*;
  import vector_window_pkg::*;
(
  input logic                clk,
  input logic                rst_n,
  input logic [1:0]          bank_id,
  input logic                op_valid,
  input logic                op_request,
  input logic                op_replay,
  input logic                op_read_shared,
  input logic                op_bad_agent,
  input logic [AGENT_W-1:0]  op_agent,
  input logic [TXID_W-1:0]   op_txid,
  input logic [SET_W-1:0]    op_set,
  input logic [TAG_W-1:0]    op_tag,
  input logic                set_parity_bad,
  input logic                hit,
  input logic                hit_vector,
  input logic                load_wait,
  input logic                direct_valid
);

  request_key_t key;
  logic due_hit;

  assign key = {op_txid, op_agent};
  assign due_hit = op_valid & op_request & op_read_shared & ~op_bad_agent & ~set_parity_bad & hit & hit_vector & ~load_wait;

  // a recall can turn a due hit into a replayed one, which the bound leaves out
  always @(posedge clk) begin
    if (rst_n && op_valid && op_replay && due.exists(key)) begin
      due.delete(key);
      replayed++;
    end

    if (rst_n && due_hit) begin
      due_hit_t entry;
      entry.bank = int'(bank_id);
      entry.line = {op_tag, op_set, bank_id};
      entry.dispatched = dispatched.exists(key) ? dispatched[key] : -1;
      entry.direct = direct_valid;
      due[key] = entry;
      due_hits++;
      if (!direct_valid) begin
        deferred++;
        $display("VECTOR WINDOW MISS %0d bank %0d line %h agent %0d txid %0d: vector-mode hit decided %0d cycles after dispatch without its add-sharer",
                 cycle, entry.bank, entry.line, op_agent, op_txid, entry.dispatched < 0 ? -1 : cycle - entry.dispatched);
      end
    end
  end

endmodule

module vector_window_top_check
  import dir_pkg::*;
  import vector_window_pkg::*;
#(
  parameter int BOUND = 14
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [3:0]            target_valid,
  input logic [3:0][REQ_W-1:0] target_data,
  input logic                  rsp0_valid,
  input logic [RSP_W-1:0]      rsp0_data,
  input logic                  rsp1_valid,
  input logic [RSP_W-1:0]      rsp1_data
);

  function automatic void response(int port, response_t r);
    request_key_t key;
    int latency;
    key = {r.txid, r.agent};
    if (due.exists(key)) begin
      latency = int'(cycle - due[key].dispatched);
      answered++;
      if (latency > worst)
        worst = latency;
      if (due[key].dispatched < 0 || latency > BOUND) begin
        late++;
        $display("VECTOR WINDOW LATE %0d bank %0d line %h agent %0d txid %0d: answered on port %0d %0d cycles after dispatch, add-sharer %s",
                 cycle, due[key].bank, due[key].line, r.agent, r.txid, port, latency, due[key].direct ? "direct" : "deferred");
      end
      due.delete(key);
    end
    dispatched.delete(key);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      dispatched.delete();
      due.delete();
    end else begin
      for (int b = 0; b < 4; b++)
        if (target_valid[b]) begin
          request_t r;
          r = target_data[b];
          dispatched[{r.txid, r.agent}] = cycle;
        end
      if (rsp0_valid)
        response(0, rsp0_data);
      if (rsp1_valid)
        response(1, rsp1_data);
    end
  end

  final begin
    $display("vector window: %0d vector-mode hits decided in cycle 4, %0d without their add-sharer; %0d answered, %0d later than %0d cycles, worst %0d; %0d replayed and left out, %0d never answered",
             due_hits, deferred, answered, late, BOUND, worst, replayed, due.size());
    if (deferred == 0 && late == 0 && due.size() == 0) begin
      $display("VECTOR WINDOW PASS");
    end else begin
      $display("VECTOR WINDOW FAIL");
      $error("vector window: %0d deferred add-sharers, %0d late responses", deferred, late + due.size());
    end
  end

endmodule

bind dir_bank vector_window_bank_check u_vector_window (
  .clk            (clk),
  .rst_n          (rst_n),
  .bank_id        (bank_id),
  .op_valid       (op_valid),
  .op_request     (op_request),
  .op_replay      (op_replay),
  .op_read_shared (op_read_shared),
  .op_bad_agent   (op_bad_agent),
  .op_agent       (op_agent),
  .op_txid        (op_txid),
  .op_set         (op_set),
  .op_tag         (op_tag),
  .set_parity_bad (set_parity_bad),
  .hit            (u_decision.hit),
  .hit_vector     (u_decision.hit_vector),
  .load_wait      (load_wait),
  .direct_valid   (direct_valid)
);

bind betelgeuse_dir vector_window_top_check u_vector_window (
  .clk          (clk),
  .rst_n        (rst_n),
  .target_valid (target_valid[3:0]),
  .target_data  (target_data[3:0]),
  .rsp0_valid   (rsp0_valid),
  .rsp0_data    (rsp0_data),
  .rsp1_valid   (rsp1_valid),
  .rsp1_data    (rsp1_data)
);
