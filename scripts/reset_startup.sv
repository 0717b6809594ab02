`timescale 1ns/1ps
module reset_startup;
  import dir_pkg::*;

  localparam real PERIOD = 1.25;
  localparam int WATCH_CYCLES = 600;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic req0_valid = 1'b0;
  logic [REQ_W-1:0] req0_data = '0;
  logic req0_credit;
  logic req1_valid = 1'b0;
  logic [REQ_W-1:0] req1_data = '0;
  logic req1_credit;
  logic rsp0_valid;
  logic [RSP_W-1:0] rsp0_data;
  logic rsp0_credit = 1'b0;
  logic rsp1_valid;
  logic [RSP_W-1:0] rsp1_data;
  logic rsp1_credit = 1'b0;
  logic snp_valid;
  logic [SNP_W-1:0] snp_data;
  logic snp_credit = 1'b0;
  logic ack_valid = 1'b0;
  logic [ACK_W-1:0] ack_data = '0;
  logic ack_credit;
  logic mh_valid;
  logic [MH_W-1:0] mh_data;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  betelgeuse_dir dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // cycle n is the clock period that begins at the n-th rising edge of clk after rst_n rises
  int cycle;
  int failures = 0;
  int held_low = 1;
  int unknown_seen = 0;
  int req_count[2];
  int req_first[2];
  int req_last[2];
  int ack_count;
  int ack_first;
  int ack_last;

  task automatic fail(string text);
    $display("RESET STARTUP FAIL: %s", text);
    failures++;
  endtask

  // outputs are read just before the edge that ends their cycle
  always @(negedge clk) begin
    if (rst_n === 1'b0) begin
      if ({req0_credit, req1_credit, ack_credit, rsp0_valid, rsp1_valid, snp_valid, mh_valid} !== '0)
        held_low = 0;
    end else begin
      if ($isunknown({req0_credit, req1_credit, ack_credit}) && !unknown_seen) begin
        fail($sformatf("a credit output is unknown in cycle %0d", cycle));
        unknown_seen = 1;
      end
      foreach (req_count[p]) begin
        if ((p == 0 ? req0_credit : req1_credit) === 1'b1) begin
          if (req_first[p] < 0)
            req_first[p] = cycle;
          req_last[p] = cycle;
          req_count[p]++;
        end
      end
      if (ack_credit === 1'b1) begin
        if (ack_first < 0)
          ack_first = cycle;
        ack_last = cycle;
        ack_count++;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reset for 20 cycles, release 0.2 ns after an edge, and one response and one snoop credit
  // pulse sampled at edge pulse_edge (none for 0); returns the credits that the slice counted
  task automatic start(int pulse_edge, output int rsp_counted, output int snp_counted);
    @(posedge clk);
    #0.2 rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #0.2 rst_n = 1'b1;
    cycle = 0;
    foreach (req_count[p]) begin
      req_count[p] = 0;
      req_first[p] = -1;
      req_last[p] = -1;
    end
    ack_count = 0;
    ack_first = -1;
    ack_last = -1;
    if (pulse_edge > 0) begin
      repeat (pulse_edge - 1) @(posedge clk);
      #0.2 rsp0_credit = 1'b1;
      snp_credit = 1'b1;
      @(posedge clk);
      #0.2 rsp0_credit = 1'b0;
      snp_credit = 1'b0;
    end
    while (cycle < WATCH_CYCLES)
      @(posedge clk);
    #0.1;
    rsp_counted = dut.u_crossbar.spare[0];
    snp_counted = dut.u_snoop.credits;
  endtask

  initial begin
    int rsp_counted;
    int snp_counted;
    int first_counted;

    // a falling edge before the first clock edge clears the reset tree from any starting state
    #0.05 rst_n = 1'b0;
    repeat (4) @(posedge clk);

    start(0, rsp_counted, snp_counted);
    if (!held_low)
      fail("a valid or credit output was not low while rst_n was low");
    foreach (req_count[p]) begin
      if (req_count[p] != REQ_QUEUE_DEPTH)
        fail($sformatf("req%0d_credit pulsed %0d times in %0d cycles, %0d expected", p, req_count[p], WATCH_CYCLES, REQ_QUEUE_DEPTH));
      $display("req%0d_credit: %0d pulses, cycles %0d to %0d", p, req_count[p], req_first[p], req_last[p]);
    end
    if (ack_count != ACK_CREDITS)
      fail($sformatf("ack_credit pulsed %0d times in %0d cycles, %0d expected", ack_count, WATCH_CYCLES, ACK_CREDITS));
    $display("ack_credit: %0d pulses, cycles %0d to %0d", ack_count, ack_first, ack_last);
    $display("valid and credit outputs low while rst_n is low: %s", held_low ? "yes" : "no");

    first_counted = -1;
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      start(edge_number, rsp_counted, snp_counted);
      $display("credit pulse sampled at edge %0d: counted %0d on rsp0, %0d on snp", edge_number, rsp_counted, snp_counted);
      if (rsp_counted != snp_counted || rsp_counted > 1)
        fail($sformatf("edge %0d: response and snoop credits counted %0d and %0d", edge_number, rsp_counted, snp_counted));
      if (rsp_counted == 1 && first_counted < 0)
        first_counted = edge_number;
      if (rsp_counted == 0 && first_counted > 0)
        fail($sformatf("a pulse at edge %0d is lost after one at edge %0d was counted", edge_number, first_counted));
    end
    if (first_counted < 0)
      fail("no response or snoop credit pulse was counted");
    else
      $display("response and snoop credits count from edge %0d after rst_n rises", first_counted);

    if (failures == 0)
      $display("RESET STARTUP PASS");
    $finish;
  end
endmodule
