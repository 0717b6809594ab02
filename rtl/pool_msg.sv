module pool_msg
  import dir_pkg::*;
#(
  parameter int SOURCES = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [1:0]                    reply_valid,
  input  logic [1:0][1:0]               reply_bank,
  input  pool_msg_t [1:0]               reply,

  input  logic                          wake_trigger,

  input  logic [SOURCES-1:0]            source_valid,
  input  logic [SOURCES-1:0][1:0]       source_bank,
  input  pool_msg_t [SOURCES-1:0]       source_msg,
  output logic [SOURCES-1:0]            source_accept,

  output logic [3:0]                    pr_valid,
  output logic [4*PR_W-1:0]             pr_data
);

  localparam int POINTER_W = $clog2(SOURCES);

  logic [1:0]                 wake_delay_q;
  logic                       wake_pending_q;
  logic                       wake_send;
  logic                       turn_q;
  logic [3:0]                 pr_valid_q;
  pool_msg_t [3:0]            pr_msg_q;
  logic [3:0]                 bank_valid;
  pool_msg_t [3:0]            bank_msg;
  logic [3:0]                 queued_valid;
  logic [3:0][POINTER_W-1:0]  queued_source;
  pool_msg_t [3:0]            queued_msg;

  // a wake leaves two cycles after the freeing so that it follows every retry decided
  // before the freed vector or slot was visible
  assign wake_send = (wake_pending_q || wake_delay_q[1]) && !(|reply_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_delay_q <= '0;
      wake_pending_q <= 1'b0;
    end else begin
      wake_delay_q <= {wake_delay_q[0], wake_trigger};
      wake_pending_q <= (wake_pending_q || wake_delay_q[1]) && !wake_send;
    end
  end

  // queued sources, lowest first and highest first in alternate cycles
  for (genvar b = 0; b < 4; b++) begin : bank
    logic [SOURCES-1:0]     candidate;
    logic                   low_found;
    logic                   high_found;
    logic [POINTER_W-1:0]   low;
    logic [POINTER_W-1:0]   high;
    logic [POINTER_W-1:0]   chosen;

    for (genvar source = 0; source < SOURCES; source++) begin : match
      assign candidate[source] = source_valid[source] && (source_bank[source] == 2'(b));
    end

    pool_first_one #(.WIDTH(2**POINTER_W), .HIGHEST(1'b0)) u_low (
      .bits  ((2**POINTER_W)'(candidate)),
      .found (low_found),
      .index (low)
    );

    pool_first_one #(.WIDTH(2**POINTER_W), .HIGHEST(1'b1)) u_high (
      .bits  ((2**POINTER_W)'(candidate)),
      .found (high_found),
      .index (high)
    );

    assign queued_valid[b] = low_found && high_found;
    assign chosen = turn_q ? high : low;
    assign queued_source[b] = chosen;

    always_comb begin
      queued_msg[b] = '0;
      for (int source = 0; source < SOURCES; source++) begin
        if (chosen == POINTER_W'(source)) begin
          queued_msg[b] = source_msg[source];
        end
      end
    end
  end

  // per bank: immediate reply, then wake, then a queued message
  always_comb begin
    source_accept = '0;
    for (int b = 0; b < 4; b++) begin
      bank_valid[b] = 1'b0;
      bank_msg[b] = '0;
      if (reply_valid[0] && (reply_bank[0] == 2'(b))) begin
        bank_valid[b] = 1'b1;
        bank_msg[b] = reply[0];
      end else if (reply_valid[1] && (reply_bank[1] == 2'(b))) begin
        bank_valid[b] = 1'b1;
        bank_msg[b] = reply[1];
      end else if (wake_send) begin
        bank_valid[b] = 1'b1;
        bank_msg[b].kind = PR_WAKE;
      end else if (queued_valid[b]) begin
        bank_valid[b] = 1'b1;
        bank_msg[b] = queued_msg[b];
        source_accept[queued_source[b]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= '0;
      pr_valid_q <= '0;
      pr_msg_q <= '0;
    end else begin
      turn_q <= !turn_q;
      pr_valid_q <= bank_valid;
      pr_msg_q <= bank_msg;
    end
  end

  assign pr_valid = pr_valid_q;
  assign pr_data = pr_msg_q;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (source_accept & ~source_valid) == '0);

endmodule
