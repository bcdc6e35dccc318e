// ODDRX2F 4:1 output gearing model

`timescale 1ns / 1ps

// The declared values are the power-up state that GSR gives the real cell,
// and the cell library parameters and pins are kept even where unused.
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
// The release delay is at least 1 ps.
/* verilator lint_off ZERODLY */

// D0 to D3 are registered on the SCLK rising edge and moved to the ECLK side
// on every second ECLK rising edge, counted by the cell itself from the
// first ECLK rising edge after its reset is released: the second, fourth
// and so on are transfer edges. Released together with a CLKDIVF that starts
// on the same first edge, the transfer edges are those at which SCLK falls.
// The word leaves on the next two ECLK periods: D0 while ECLK is high, then
// D1, D2 and D3. D0 reaches Q two ECLK periods after the SCLK edge that
// registered it.
//
// Each instance sees RST fall after its own delay of 1 ps to 4 ns, drawn once
// from the seed, as a routed reset would reach cells across a bank. With
// ECLK running at the release, cells can then start their count on
// different edges and leave two UI apart. RST rises without delay.
module ODDRX2F (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output Q
);
  parameter GSR = "ENABLED";

  reg [3:0] held = 4'b0;
  reg [3:0] word = 4'b0;
  reg       low_bit = 1'b0;
  reg       q = 1'b0;
  reg       reset = 1'b1;
  bit       transfer = 1'b0;
  realtime  release_delay;

  initial release_delay = (1 + $urandom % 4000) / 1000.0;

  // delay the release
  always @(RST)
    if (RST !== 1'b0)
      reset = 1'b1;
    else begin
      #(release_delay);
      if (RST === 1'b0)
        reset = 1'b0;
    end

  // register on SCLK
  always @(posedge SCLK or posedge reset)
    if (reset)
      held <= 4'b0;
    else
      held <= {D3, D2, D1, D0};

  // hand over and serialize
  // Q is driven from both ECLK edges in one process so that it never
  // carries a zero-width pulse.
  always @(ECLK or posedge reset)
    if (reset) begin
      word     <= 4'b0;
      low_bit  <= 1'b0;
      q        <= 1'b0;
      transfer <= 1'b0;
    end else if (ECLK === 1'b1) begin
      if (transfer) begin
        word    <= held;
        q       <= word[2];
        low_bit <= word[3];
      end else begin
        q       <= word[0];
        low_bit <= word[1];
      end
      transfer <= !transfer;
    end else if (ECLK === 1'b0) begin
      q <= low_bit;
    end

  assign Q = q;

endmodule
