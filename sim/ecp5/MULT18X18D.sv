// MULT18X18D multiplier model

`timescale 1ns / 1ps

// The cell library parameters and pins are kept even where unused, and the
// untyped string parameters compare as vectors of their own lengths.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */

// Every register starts at zero, as after configuration. A sign input is
// registered with its operand and SIGNEDP follows the product through the
// pipeline and output registers. RESETMODE "SYNC" resets on the selected
// clock edge and takes priority over the clock enable. The shift inputs,
// SOURCEA, SOURCEB and MULT_BYPASS are not modelled, and a run that uses them
// stops with an error.
module MULT18X18D (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0,
  input  CE3, CE2, CE1, CE0,
  input  RST3, RST2, RST1, RST0,
  input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
  input  SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
  input  SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
  output SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
  output SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
  output ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
  output ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
  output ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
  output P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
  output P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);
  parameter REG_INPUTA_CLK = "NONE";
  parameter REG_INPUTA_CE = "CE0";
  parameter REG_INPUTA_RST = "RST0";
  parameter REG_INPUTB_CLK = "NONE";
  parameter REG_INPUTB_CE = "CE0";
  parameter REG_INPUTB_RST = "RST0";
  parameter REG_INPUTC_CLK = "NONE";
  parameter REG_INPUTC_CE = "CE0";
  parameter REG_INPUTC_RST = "RST0";
  parameter REG_PIPELINE_CLK = "NONE";
  parameter REG_PIPELINE_CE = "CE0";
  parameter REG_PIPELINE_RST = "RST0";
  parameter REG_OUTPUT_CLK = "NONE";
  parameter REG_OUTPUT_CE = "CE0";
  parameter REG_OUTPUT_RST = "RST0";
  parameter CLK0_DIV = "ENABLED";
  parameter CLK1_DIV = "ENABLED";
  parameter CLK2_DIV = "ENABLED";
  parameter CLK3_DIV = "ENABLED";
  parameter HIGHSPEED_CLK = "NONE";
  parameter GSR = "ENABLED";
  parameter CAS_MATCH_REG = "FALSE";
  parameter SOURCEB_MODE = "B_SHIFT";
  parameter MULT_BYPASS = "DISABLED";
  parameter RESETMODE = "SYNC";

  // Register stages, in the order of the data path
  localparam int INPUT_A  = 0;
  localparam int INPUT_B  = 1;
  localparam int INPUT_C  = 2;
  localparam int PIPELINE = 3;
  localparam int OUTPUT   = 4;

  // Return the pin number that a selection names, or -1 for none
  function automatic int clock_pin(input int stage);
    case (stage)
      INPUT_A:  clock_pin = REG_INPUTA_CLK == "CLK0" ? 0 : REG_INPUTA_CLK == "CLK1" ? 1 :
                            REG_INPUTA_CLK == "CLK2" ? 2 : REG_INPUTA_CLK == "CLK3" ? 3 : -1;
      INPUT_B:  clock_pin = REG_INPUTB_CLK == "CLK0" ? 0 : REG_INPUTB_CLK == "CLK1" ? 1 :
                            REG_INPUTB_CLK == "CLK2" ? 2 : REG_INPUTB_CLK == "CLK3" ? 3 : -1;
      INPUT_C:  clock_pin = REG_INPUTC_CLK == "CLK0" ? 0 : REG_INPUTC_CLK == "CLK1" ? 1 :
                            REG_INPUTC_CLK == "CLK2" ? 2 : REG_INPUTC_CLK == "CLK3" ? 3 : -1;
      PIPELINE: clock_pin = REG_PIPELINE_CLK == "CLK0" ? 0 : REG_PIPELINE_CLK == "CLK1" ? 1 :
                            REG_PIPELINE_CLK == "CLK2" ? 2 : REG_PIPELINE_CLK == "CLK3" ? 3 : -1;
      default:  clock_pin = REG_OUTPUT_CLK == "CLK0" ? 0 : REG_OUTPUT_CLK == "CLK1" ? 1 :
                            REG_OUTPUT_CLK == "CLK2" ? 2 : REG_OUTPUT_CLK == "CLK3" ? 3 : -1;
    endcase
  endfunction

  function automatic int enable_pin(input int stage);
    case (stage)
      INPUT_A:  enable_pin = REG_INPUTA_CE == "CE1" ? 1 : REG_INPUTA_CE == "CE2" ? 2 :
                             REG_INPUTA_CE == "CE3" ? 3 : 0;
      INPUT_B:  enable_pin = REG_INPUTB_CE == "CE1" ? 1 : REG_INPUTB_CE == "CE2" ? 2 :
                             REG_INPUTB_CE == "CE3" ? 3 : 0;
      INPUT_C:  enable_pin = REG_INPUTC_CE == "CE1" ? 1 : REG_INPUTC_CE == "CE2" ? 2 :
                             REG_INPUTC_CE == "CE3" ? 3 : 0;
      PIPELINE: enable_pin = REG_PIPELINE_CE == "CE1" ? 1 : REG_PIPELINE_CE == "CE2" ? 2 :
                             REG_PIPELINE_CE == "CE3" ? 3 : 0;
      default:  enable_pin = REG_OUTPUT_CE == "CE1" ? 1 : REG_OUTPUT_CE == "CE2" ? 2 :
                             REG_OUTPUT_CE == "CE3" ? 3 : 0;
    endcase
  endfunction

  function automatic int reset_pin(input int stage);
    case (stage)
      INPUT_A:  reset_pin = REG_INPUTA_RST == "RST1" ? 1 : REG_INPUTA_RST == "RST2" ? 2 :
                            REG_INPUTA_RST == "RST3" ? 3 : 0;
      INPUT_B:  reset_pin = REG_INPUTB_RST == "RST1" ? 1 : REG_INPUTB_RST == "RST2" ? 2 :
                            REG_INPUTB_RST == "RST3" ? 3 : 0;
      INPUT_C:  reset_pin = REG_INPUTC_RST == "RST1" ? 1 : REG_INPUTC_RST == "RST2" ? 2 :
                            REG_INPUTC_RST == "RST3" ? 3 : 0;
      PIPELINE: reset_pin = REG_PIPELINE_RST == "RST1" ? 1 : REG_PIPELINE_RST == "RST2" ? 2 :
                            REG_PIPELINE_RST == "RST3" ? 3 : 0;
      default:  reset_pin = REG_OUTPUT_RST == "RST1" ? 1 : REG_OUTPUT_RST == "RST2" ? 2 :
                            REG_OUTPUT_RST == "RST3" ? 3 : 0;
    endcase
  endfunction

  // Check the settings
  initial begin
    if (MULT_BYPASS != "DISABLED")
      $fatal(1, "MULT18X18D: MULT_BYPASS %s is not modelled", MULT_BYPASS);
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "MULT18X18D: RESETMODE %s is not modelled", RESETMODE);
  end

  always @(SOURCEA or SOURCEB)
    if (SOURCEA === 1'b1 || SOURCEB === 1'b1)
      $fatal(1, "MULT18X18D: the shift inputs are not modelled");

  // Gather the pins
  wire [3:0]  clocks  = {CLK3, CLK2, CLK1, CLK0};
  wire [3:0]  enables = {CE3, CE2, CE1, CE0};
  wire [3:0]  resets  = {RST3, RST2, RST1, RST0};
  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [17:0] c = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};

  // Stage inputs and outputs, each a sign bit over 36 data bits
  wire [4:0][36:0] stage_in;
  wire [4:0][36:0] stage_out;

  wire [17:0] held_a = stage_out[INPUT_A][17:0];
  wire [17:0] held_b = stage_out[INPUT_B][17:0];
  wire        signed_a = stage_out[INPUT_A][36];
  wire        signed_b = stage_out[INPUT_B][36];
  wire [35:0] extended_a = {{18{signed_a & held_a[17]}}, held_a};
  wire [35:0] extended_b = {{18{signed_b & held_b[17]}}, held_b};
  wire [35:0] product = extended_a * extended_b;

  assign stage_in[INPUT_A]  = {SIGNEDA, 18'b0, a};
  assign stage_in[INPUT_B]  = {SIGNEDB, 18'b0, b};
  assign stage_in[INPUT_C]  = {19'b0, c};
  assign stage_in[PIPELINE] = {signed_a | signed_b, product};
  assign stage_in[OUTPUT]   = stage_out[PIPELINE];

  // Register or pass each stage
  for (genvar stage = 0; stage < 5; stage++) begin : g_stage
    localparam int CLOCK  = clock_pin(stage);
    localparam int ENABLE = enable_pin(stage);
    localparam int RESET  = reset_pin(stage);

    if (CLOCK < 0) begin : g_through
      assign stage_out[stage] = stage_in[stage];
    end else if (RESETMODE == "ASYNC") begin : g_async
      reg [36:0] value = '0;
      always @(posedge clocks[CLOCK] or posedge resets[RESET])
        if (resets[RESET])
          value <= '0;
        else if (enables[ENABLE])
          value <= stage_in[stage];
      assign stage_out[stage] = value;
    end else begin : g_sync
      reg [36:0] value = '0;
      always @(posedge clocks[CLOCK])
        if (resets[RESET])
          value <= '0;
        else if (enables[ENABLE])
          value <= stage_in[stage];
      assign stage_out[stage] = value;
    end
  end

  // Drive the outputs
  wire [35:0] result = stage_out[OUTPUT][35:0];

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
          P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
          P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = result;
  assign SIGNEDP = stage_out[OUTPUT][36];

  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
          ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = held_a;
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
          ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = held_b;
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
          ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = stage_out[INPUT_C][17:0];
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
          SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = held_a;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
          SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = held_b;

endmodule
