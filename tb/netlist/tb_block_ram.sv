// DP16KD model testbench against the RTL memories

`timescale 1ns / 1ps

module tb_block_ram #(
  parameter int CYCLES = 10000
);
  reg          clock_a = 1'b0;
  reg          clock_b = 1'b0;
  reg  [255:0] stimulus_a = '0;
  reg  [255:0] stimulus_b = '0;
  wire [255:0] rtl_response;
  wire [255:0] netlist_response;

  ram_cases rtl (
    .clock_a, .clock_b, .stimulus_a, .stimulus_b, .response(rtl_response));

  ram_cases_netlist netlist (
    .clock_a, .clock_b, .stimulus_a, .stimulus_b, .response(netlist_response));

  // Keep the edges of the two clocks apart, so that no write meets a read of
  // the other clock at the same instant
  initial forever #5.0 clock_a = ~clock_a;
  initial #0.25 forever #3.5 clock_b = ~clock_b;

  int passed = 0;
  int failed = 0;
  int seed = 1;

  // Compare the bits that the RTL defines. An RTL memory word that was never
  // written reads as unknown, where the block RAM holds its INITVAL.
  task automatic compare(input string edge_name);
    logic [255:0] defined;
    for (int i = 0; i < 256; i++)
      defined[i] = rtl_response[i] === 1'b0 || rtl_response[i] === 1'b1;
    if (((rtl_response ^ netlist_response) & defined) === '0) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("[%0.1f ns] FAIL after %s: RTL %h, netlist %h, differing bits %h", $realtime,
                 edge_name, rtl_response, netlist_response, rtl_response ^ netlist_response);
    end
  endtask

  always @(posedge clock_a) #0.1 compare("clock A");
  always @(posedge clock_b) #0.1 compare("clock B");

  // Draw new inputs after each edge. Half of the draws stay on eight
  // addresses so that reads find earlier writes, and the two write ports of
  // one clock never take the same address, which the cell leaves undefined.
  task automatic draw(output logic [255:0] value);
    for (int word = 0; word < 8; word++)
      value[32*word +: 32] = $random(seed);
  endtask

  always @(negedge clock_a) begin
    draw(stimulus_a);
    if (stimulus_a[255]) begin
      stimulus_a[5:1]     = {2'b0, stimulus_a[3:1]};
      stimulus_a[92:83]   = {7'b0, stimulus_a[85:83]};
      stimulus_a[199:189] = {8'b0, stimulus_a[191:189]};
      stimulus_a[214:209] = {3'b0, stimulus_a[211:209]};
    end
    stimulus_a[10:6]  = stimulus_a[5:1] ^ 5'd1;
    stimulus_a[124:115] = stimulus_a[92:83] ^ 10'd1;
  end

  always @(negedge clock_b) begin
    draw(stimulus_b);
    if (stimulus_b[255]) begin
      stimulus_b[11:1]  = {8'b0, stimulus_b[3:1]};
      stimulus_b[17:12] = {3'b0, stimulus_b[14:12]};
      stimulus_b[29:19] = {8'b0, stimulus_b[21:19]};
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    $display("block_ram: %0d cycles of clock A, seed %0d", CYCLES, seed);
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(posedge clock_a);
      if (cycle % 5000 == 0)
        $display("block_ram: %0d cycles, %0d compared, %0d failed", cycle, passed + failed, failed);
    end
    #10;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
