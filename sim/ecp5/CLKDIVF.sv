// CLKDIVF clock divider model

`timescale 1ns / 1ps

// The declared values are the power-up state that GSR gives the real cell,
// and the cell library parameters and pins are kept even where unused.
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

// CDIVX rests low while RST is high. When RST falls while CLKI runs, the
// release races a CLKI edge, and the divider starts on the first or the
// second rising edge of CLKI after it, drawn at random on every release.
// When CLKI has been still for two of its periods at the release, as it is
// under a stopped ECLKSYNCB, the divider starts on the first rising edge, so
// that it keeps step with gearing cells released at the same time. A rising
// edge of ALIGNWD, taken on a CLKI rising edge, makes the divider skip the
// next CLKI edge, which moves CDIVX by one CLKI period. DIV "2.0" and "3.5"
// are modelled. For "3.5" CDIVX is high for four CLKI half periods and low
// for three.
//
// The plusarg +clkdivf_late_start=NAME makes the instance NAME (the last
// part of its hierarchical name, such as right_divider) start one CLKI
// period later than it otherwise would, at every release. Started under a
// stopped ECLKSYNCB, that instance then takes the second rising edge, the
// edge the cell can take when its release meets a CLKI edge.
module CLKDIVF (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);
  parameter GSR = "DISABLED";
  parameter DIV = "2.0";

  localparam int HALF_PERIODS = (DIV == "3.5") ? 7 : 4;
  localparam int HIGH_HALVES = (HALF_PERIODS + 1) / 2;

  int      count = 0;
  int      hold = 0;
  bit      started = 1'b0;
  bit      racing = 1'b0;
  reg      reset_last = 1'b1;
  bit      align_last = 1'b0;
  reg      clock_last = 1'b0;
  reg      out = 1'b0;
  realtime last_change = -1.0e9;
  realtime half_period = 1.0e9;

  initial
    if (DIV != "2.0" && DIV != "3.5")
      $fatal(1, "CLKDIVF: DIV %s is not modelled", DIV);

  // Take the late start when the plusarg names this instance
  // The names are kept outside the initial block, because a block that
  // declares variables adds its own scope to %m.
  bit    late_start = 1'b0;
  string path;
  string named;
  int    dot;

  initial begin
    path = $sformatf("%m");
    dot = path.len() - 1;
    while (dot >= 0 && path[dot] != ".") dot--;
    if ($value$plusargs("clkdivf_late_start=%s", named) && named == path.substr(dot + 1, path.len() - 1)) begin
      late_start = 1'b1;
      $display("%s: every release starts one CLKI period late", path);
    end
  end

  // start, skip and count half periods
  always @(CLKI or RST) begin
    if (CLKI !== clock_last && (CLKI === 1'b0 || CLKI === 1'b1)) begin
      half_period = $realtime - last_change;
      last_change = $realtime;
    end

    // judge a release against the recent CLKI edges
    if (RST === 1'b0 && reset_last !== 1'b0)
      racing = $realtime - last_change < 4.0 * half_period;
    reset_last = RST;

    if (RST !== 1'b0) begin
      started = 1'b0;
      out <= 1'b0;
    end else if (CLKI !== clock_last && (CLKI === 1'b0 || CLKI === 1'b1)) begin
      if (CLKI === 1'b1) begin
        if (!started) begin
          started = 1'b1;
          count = HALF_PERIODS - 1;
          hold = (racing ? 2 * ($urandom % 2) : 0) + (late_start ? 2 : 0);
          align_last = 1'b1;
        end
        if (ALIGNWD === 1'b1 && !align_last)
          hold = hold + 2;
        align_last = (ALIGNWD === 1'b1);
      end
      if (started) begin
        if (hold > 0) begin
          hold = hold - 1;
        end else begin
          count = (count + 1) % HALF_PERIODS;
          out <= (count < HIGH_HALVES);
        end
      end
    end
    clock_last = CLKI;
  end

  assign CDIVX = out;

endmodule
