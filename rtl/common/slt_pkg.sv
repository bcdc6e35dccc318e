// Correlator common definitions

package slt_pkg;

  // lane frames
  localparam int FRAME_BITS      = 216;
  localparam int WORD_BITS       = 4;
  localparam int FRAME_WORDS     = 54;
  localparam int PAYLOAD_BITS    = 184;
  localparam logic [7:0] SYNC_PATTERN = 8'hB2;
  localparam logic [15:0] CRC_INIT    = 16'hFFFF;

  // elastic buffer: frame slot = tag[2:0], six 36-bit words per frame
  localparam int EB_WORD_BITS    = 36;
  localparam int EB_FRAME_WORDS  = 6;

  // lanes and objects
  localparam int NUM_LANES       = 30;
  localparam int TRACK_LANES     = 24;
  localparam int MUON_LANE0      = 24;
  localparam int JET_LANE0       = 28;
  localparam int NUM_OUT_LANES   = 4;
  localparam int NUM_TRACKS      = 96;
  localparam int NUM_MUONS       = 8;
  localparam int NUM_JETS        = 12;
  localparam int NUM_LISTS       = 6;
  localparam int NUM_SECTORS     = 16;
  localparam int SCAN_SECTORS    = 8;
  localparam int NO_JET          = 15;
  localparam int NO_TRACK        = 127;

  // forest
  localparam int NUM_TREES       = 32;
  localparam int TREE_DEPTH      = 4;
  localparam int LEAF_BITS       = 12;
  localparam int SCORE_BITS      = 10;

  // processing chain positions, clk_proc cycles after the read position
  localparam int POS_EVENT       = 8;   // assembler bundle and sector lists ready
  localparam int POS_MATCH       = 24;  // matcher result
  localparam int POS_FEATURES    = 26;  // features of all slots
  localparam int POS_SCORES      = 42;  // all eight scores
  localparam int POS_RANKED      = 45;  // ranked payloads, held as the output buffer
  localparam int POS_OUTPUT      = 45;  // output buffer handshake sent
  localparam int LATENCY_WORDS   = 72;  // reference lane last bit to first output bit

  typedef struct packed {
    logic              valid;
    logic [7:0]        pt;
    logic signed [10:0] eta;
    logic [10:0]       phi;
    logic signed [8:0] d0;
    logic [3:0]        sigma;
    logic [1:0]        reserved;
  } track_t;

  typedef struct packed {
    logic              valid;
    logic [8:0]        pt;
    logic signed [10:0] eta;
    logic [10:0]       phi;
    logic              charge;
    logic [3:0]        quality;
    logic [54:0]       reserved;
  } muon_t;

  typedef struct packed {
    logic              valid;
    logic [6:0]        et;
    logic signed [10:0] eta;
    logic [10:0]       phi;
  } jet_t;

  // sector list word
  typedef struct packed {
    logic              valid;
    logic signed [10:0] eta;
    logic [10:0]       phi;
    logic signed [8:0] d0;
    logic [3:0]        sigma;
  } list_word_t;

  typedef struct packed {
    logic              valid;
    logic [2:0]        slot;
    logic [3:0]        jet;
    logic signed [9:0] score;
    logic [8:0]        pt;
    logic signed [10:0] eta;
    logic [10:0]       phi;
    logic [3:0]        quality;
    logic              charge;
    logic [8:0]        ptrel;
    logic [7:0]        ips;
    logic [6:0]        track;
    logic [5:0]        n_window;
    logic [7:0]        reserved;
  } candidate_t;

  // Advance CRC-16 (0x1021) by one 4-bit word, earliest bit in bit 3.
  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [3:0] word);
    logic [15:0] c;
    c = crc;
    for (int i = 3; i >= 0; i--) begin
      logic feedback;
      feedback = c[15] ^ word[i];
      c = {c[14:0], 1'b0};
      if (feedback) c = c ^ 16'h1021;
    end
    return c;
  endfunction

endpackage
