// ECLKSYNCB edge clock gate model

`timescale 1ns / 1ps

// The declared values are the power-up state that GSR gives the real cell,
// and the cell library parameters and pins are kept even where unused.
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

// STOP passes two or three falling edges of ECLKI before it takes effect,
// so the gate only opens or closes while ECLKI is low and ECLKO never
// carries a short pulse. STOP is asynchronous to ECLKI, so the number is
// drawn at random on every change of STOP, which restarts ECLKO on either
// of two edges against the data. A stopped ECLKO rests low.
//
// The plusarg +eclksync_ignore_stop keeps every gate open, as if the cell
// were left out. It exists to show that the testbench catches the skew.
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);
  reg [2:0] run = 3'b000;
  reg       stop_last = 1'b0;
  reg       late = 1'b0;
  bit       ignore_stop = 1'b0;

  initial ignore_stop = $test$plusargs("eclksync_ignore_stop");

  // Draw the delay on the edge that first samples a change of STOP. Verilator
  // 5.046 evaluated a draw in a process of its own on STOP only once.
  always @(negedge ECLKI) begin
    if ((STOP === 1'b1) != stop_last)
      late <= ($urandom % 2) == 1;
    stop_last <= STOP === 1'b1;
    run       <= {run[1:0], ignore_stop || STOP !== 1'b1};
  end

  assign ECLKO = ECLKI & (late ? run[2] : run[1]);

endmodule
