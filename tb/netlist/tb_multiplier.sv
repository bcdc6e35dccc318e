// MULT18X18D model testbench

`timescale 1ns / 1ps

module multiplier_cell #(
  parameter PIPELINE = "NONE"
) (
  input         clk,
  input  [17:0] a,
  input  [17:0] b,
  input         signed_a,
  input         signed_b,
  output [35:0] p,
  output        signed_p
);

  MULT18X18D #(
    .REG_INPUTA_CLK   ("CLK0"),
    .REG_INPUTB_CLK   ("CLK0"),
    .REG_PIPELINE_CLK (PIPELINE),
    .REG_OUTPUT_CLK   ("CLK0"),
    .GSR              ("DISABLED")
  ) multiplier (
    .A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .A4(a[4]), .A5(a[5]), .A6(a[6]), .A7(a[7]), .A8(a[8]),
    .A9(a[9]), .A10(a[10]), .A11(a[11]), .A12(a[12]), .A13(a[13]), .A14(a[14]), .A15(a[15]), .A16(a[16]), .A17(a[17]),
    .B0(b[0]), .B1(b[1]), .B2(b[2]), .B3(b[3]), .B4(b[4]), .B5(b[5]), .B6(b[6]), .B7(b[7]), .B8(b[8]),
    .B9(b[9]), .B10(b[10]), .B11(b[11]), .B12(b[12]), .B13(b[13]), .B14(b[14]), .B15(b[15]), .B16(b[16]), .B17(b[17]),
    .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0), .C6(1'b0), .C7(1'b0), .C8(1'b0),
    .C9(1'b0), .C10(1'b0), .C11(1'b0), .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0),
    .SIGNEDA(signed_a), .SIGNEDB(signed_b), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clk), .CLK1(1'b0), .CLK2(1'b0), .CLK3(1'b0),
    .CE0(1'b1), .CE1(1'b0), .CE2(1'b0), .CE3(1'b0),
    .RST0(1'b0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0),
    .P0(p[0]), .P1(p[1]), .P2(p[2]), .P3(p[3]), .P4(p[4]), .P5(p[5]), .P6(p[6]), .P7(p[7]), .P8(p[8]),
    .P9(p[9]), .P10(p[10]), .P11(p[11]), .P12(p[12]), .P13(p[13]), .P14(p[14]), .P15(p[15]), .P16(p[16]), .P17(p[17]),
    .P18(p[18]), .P19(p[19]), .P20(p[20]), .P21(p[21]), .P22(p[22]), .P23(p[23]), .P24(p[24]), .P25(p[25]), .P26(p[26]),
    .P27(p[27]), .P28(p[28]), .P29(p[29]), .P30(p[30]), .P31(p[31]), .P32(p[32]), .P33(p[33]), .P34(p[34]), .P35(p[35]),
    .SIGNEDP(signed_p)
  );

endmodule

module tb_multiplier #(
  parameter int LATENCY = 2,
  parameter int CYCLES  = 4000
);
  localparam int EXTREMES = 7;

  function automatic logic [17:0] extreme(input int index);
    case (index)
      0:       return 18'h00000;
      1:       return 18'h00001;
      2:       return 18'h1FFFF;
      3:       return 18'h20000;
      4:       return 18'h3FFFF;
      5:       return 18'h2AAAA;
      default: return 18'h15555;
    endcase
  endfunction

  logic        clk = 1'b0;
  logic [17:0] a = '0;
  logic [17:0] b = '0;
  logic        signed_a = 1'b0;
  logic        signed_b = 1'b0;

  // Cells as the design sets them, and with the pipeline register added
  wire [35:0] product;
  wire        signed_product;
  wire [35:0] pipelined_product;
  wire        pipelined_signed;

  multiplier_cell design_setting (
    .clk, .a, .b, .signed_a, .signed_b, .p(product), .signed_p(signed_product));

  multiplier_cell #(.PIPELINE("CLK0")) pipelined (
    .clk, .a, .b, .signed_a, .signed_b, .p(pipelined_product), .signed_p(pipelined_signed));

  // The design's own wrapper at each width it uses
  wire [23:0] eta_square;
  wire [21:0] phi_square;
  wire [17:0] ptrel_product;

  dsp_multiplier #(.WIDTH_A(12), .WIDTH_B(12)) eta_multiplier (
    .clk, .a(a[11:0]), .b(b[11:0]), .product(eta_square));
  dsp_multiplier #(.WIDTH_A(11), .WIDTH_B(11)) phi_multiplier (
    .clk, .a(a[10:0]), .b(b[10:0]), .product(phi_square));
  dsp_multiplier #(.WIDTH_A(9), .WIDTH_B(9), .SIGNED(1'b0)) ptrel_multiplier (
    .clk, .a(a[8:0]), .b(b[8:0]), .product(ptrel_product));

  // Operand history
  logic [17:0] history_a [CYCLES];
  logic [17:0] history_b [CYCLES];
  logic        history_signed_a [CYCLES];
  logic        history_signed_b [CYCLES];

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL %s", what);
    end
  endfunction

  // Reference products from sign-extended 64-bit operands
  function automatic logic [35:0] reference(input logic [17:0] x, input logic [17:0] y,
                                            input logic sx, input logic sy);
    longint wide_x = (sx && x[17]) ? longint'(x) - 64'sd262144 : longint'(x);
    longint wide_y = (sy && y[17]) ? longint'(y) - 64'sd262144 : longint'(y);
    longint wide = wide_x * wide_y;
    return wide[35:0];
  endfunction

  function automatic longint signed_value(input logic [17:0] x, input int width);
    longint value = longint'(x) & ((64'sd1 <<< width) - 1);
    if (x[width-1]) value -= 64'sd1 <<< width;
    return value;
  endfunction

  task automatic compare(input int cycle);
    int index = cycle - LATENCY + 1;
    logic [35:0] expected;
    logic        expected_sign;
    longint      wide;

    // Check the cells as the design sets them
    expected      = index < 0 ? '0 : reference(history_a[index], history_b[index],
                                              history_signed_a[index], history_signed_b[index]);
    expected_sign = index < 0 ? 1'b0 : history_signed_a[index] | history_signed_b[index];
    check(product === expected && signed_product === expected_sign,
          $sformatf("cycle %0d: product %h sign %b, expected %h sign %b", cycle, product,
                    signed_product, expected, expected_sign));

    // Check the wrappers
    if (index < 0) begin
      check(eta_square === '0 && phi_square === '0 && ptrel_product === '0,
            $sformatf("cycle %0d: wrapper products not zero after power-up", cycle));
    end else begin
      wide = signed_value(history_a[index], 12) * signed_value(history_b[index], 12);
      check(eta_square === wide[23:0], $sformatf("cycle %0d: 12 x 12 signed product %h, expected %h",
            cycle, eta_square, wide[23:0]));
      wide = signed_value(history_a[index], 11) * signed_value(history_b[index], 11);
      check(phi_square === wide[21:0], $sformatf("cycle %0d: 11 x 11 signed product %h, expected %h",
            cycle, phi_square, wide[21:0]));
      wide = longint'(history_a[index][8:0]) * longint'(history_b[index][8:0]);
      check(ptrel_product === wide[17:0], $sformatf("cycle %0d: 9 x 9 unsigned product %h, expected %h",
            cycle, ptrel_product, wide[17:0]));
    end

    // Check the pipelined cell, one cycle later
    index--;
    expected      = index < 0 ? '0 : reference(history_a[index], history_b[index],
                                              history_signed_a[index], history_signed_b[index]);
    expected_sign = index < 0 ? 1'b0 : history_signed_a[index] | history_signed_b[index];
    check(pipelined_product === expected && pipelined_signed === expected_sign,
          $sformatf("cycle %0d: pipelined product %h sign %b, expected %h sign %b", cycle,
                    pipelined_product, pipelined_signed, expected, expected_sign));
  endtask

  initial forever #5 clk = ~clk;

  initial begin
    int cycle;
    int seed;
    int extreme_cycles;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    extreme_cycles = EXTREMES * EXTREMES * 4;
    $display("multiplier: latency %0d, %0d cycles, %0d of them with extreme operands, seed %0d",
             LATENCY, CYCLES, extreme_cycles, seed);

    // Check the power-up state
    #1;
    check(product === '0 && signed_product === 1'b0 && pipelined_product === '0,
          "outputs not zero at power-up");

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      // Apply every pair of extremes in all four signednesses, then random operands
      if (cycle < extreme_cycles) begin
        a        = extreme((cycle / 4) % EXTREMES);
        b        = extreme((cycle / 4) / EXTREMES);
        signed_a = cycle[0];
        signed_b = cycle[1];
      end else begin
        a        = 18'($random(seed));
        b        = 18'($random(seed));
        signed_a = 1'($random(seed));
        signed_b = 1'($random(seed));
      end
      history_a[cycle]        = a;
      history_b[cycle]        = b;
      history_signed_a[cycle] = signed_a;
      history_signed_b[cycle] = signed_b;

      @(posedge clk);
      #1 compare(cycle);
      if ((cycle + 1) % 1000 == 0)
        $display("multiplier: %0d cycles, %0d passed, %0d failed", cycle + 1, passed, failed);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
