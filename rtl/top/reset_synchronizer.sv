// Domain reset synchronizer

module reset_synchronizer #(
  parameter int STAGES = 3,
  parameter bit COPY   = 1'b0
) (
  input  logic clk,
  input  logic request,
  output logic reset,
  output logic reset_copy
);

  logic [STAGES-1:0] stages;

  // Hold the domain in reset from configuration until its clock runs
  initial stages = '1;

  always_ff @(posedge clk or posedge request)
    if (request)
      stages <= '1;
    else
      stages <= {stages[STAGES-2:0], 1'b0};

  assign reset = stages[STAGES-1];

  // With COPY, a second last stage, kept apart in synthesis, that takes the
  // same input, the same asynchronous set and the same initial value, so
  // that it equals reset in every cycle and can be placed beside a distant
  // group of loads
  if (COPY) begin : g_copy
    logic copy;

    initial copy = 1'b1;

    (* keep *)
    always_ff @(posedge clk or posedge request)
      if (request)
        copy <= 1'b1;
      else
        copy <= stages[STAGES-2];

    assign reset_copy = copy;
  end else begin : g_no_copy
    assign reset_copy = reset;
  end

endmodule
