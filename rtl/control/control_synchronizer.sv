// Two-flop synchronizer

module control_synchronizer #(
  parameter int              WIDTH = 1,
  parameter logic [WIDTH-1:0] INIT = '0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] level;

  initial begin
    meta  = INIT;
    level = INIT;
  end

  // Kept, so that synthesis never merges two blocks' synchronizers of one
  // input into a single pair placed beside neither block
  (* keep *)
  always_ff @(posedge clk) begin
    meta  <= in;
    level <= meta;
  end

  assign out = level;

endmodule
