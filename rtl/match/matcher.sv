// Angular matcher

module matcher
  import slt_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       event_valid,
  input  logic                       event_parity,
  /* verilator lint_off UNUSEDSIGNAL */
  input  muon_t                      muons [NUM_MUONS],
  /* verilator lint_on UNUSEDSIGNAL */
  input  jet_t                       jet_bus [NUM_JETS / 2],
  input  logic [10:0]                sector_boundary [NUM_SECTORS],
  input  logic [NUM_SECTORS-1:0]     sector_present,
  input  logic [4:0]                 sector_count,
  input  logic [7:0]                 track_window,
  input  logic [7:0]                 jet_cone,

  output logic [3:0]                 sector_read_sector [NUM_MUONS],
  output logic                       sector_read_parity [NUM_MUONS],
  input  list_word_t [NUM_LISTS-1:0] sector_read_data [NUM_MUONS],

  output logic                       jet_match_valid,
  output logic                       jet_found [NUM_MUONS],
  output logic [3:0]                 jet_index [NUM_MUONS],
  output logic [15:0]                jet_dr2 [NUM_MUONS],
  output logic [6:0]                 jet_et [NUM_MUONS],

  output logic                       match_valid,
  output logic                       track_found [NUM_MUONS],
  output logic [6:0]                 track_index [NUM_MUONS],
  output logic [15:0]                track_dr2 [NUM_MUONS],
  output logic [7:0]                 track_magnitude [NUM_MUONS],
  output logic [3:0]                 track_sigma [NUM_MUONS],
  output logic [5:0]                 n_window [NUM_MUONS],
  output logic                       scan_cut [NUM_MUONS],
  output logic                       dense
);

  // Square the window and the cone. Both registers change only at the
  // event boundary, eight cycles before event_valid, so the three cycles
  // of this pipeline are hidden.
  logic [15:0] window_square;
  logic [15:0] cone_square;

  threshold_square window_squarer (.clk, .value(track_window), .square(window_square));
  threshold_square cone_squarer   (.clk, .value(jet_cone),     .square(cone_square));

  // Slots
  for (genvar slot = 0; slot < NUM_MUONS; slot++) begin : g_slot
    matcher_slot slot_matcher (
      .clk,
      .reset,
      .event_valid,
      .event_parity,
      .muon_valid         (muons[slot].valid),
      .muon_eta           (muons[slot].eta),
      .muon_phi           (muons[slot].phi),
      .jet_bus,
      .sector_boundary,
      .sector_present,
      .sector_count,
      .track_window,
      .window_square,
      .cone_square,
      .sector_read_sector (sector_read_sector[slot]),
      .sector_read_parity (sector_read_parity[slot]),
      .sector_read_data   (sector_read_data[slot]),
      .jet_found          (jet_found[slot]),
      .jet_index          (jet_index[slot]),
      .jet_dr2            (jet_dr2[slot]),
      .jet_et             (jet_et[slot]),
      .track_found        (track_found[slot]),
      .track_index        (track_index[slot]),
      .track_dr2          (track_dr2[slot]),
      .track_magnitude    (track_magnitude[slot]),
      .track_sigma        (track_sigma[slot]),
      .n_window           (n_window[slot]),
      .scan_cut           (scan_cut[slot])
    );
  end

  // Result strobes, the slots run in lockstep
  localparam int JET_DELAY   = 8;
  localparam int MATCH_DELAY = POS_MATCH - POS_EVENT;

  logic [MATCH_DELAY:1] delay;

  always_ff @(posedge clk)
    if (reset)
      delay <= '0;
    else
      delay <= {delay[MATCH_DELAY-1:1], event_valid};

  assign jet_match_valid = delay[JET_DELAY];
  assign match_valid     = delay[MATCH_DELAY];

  // Merge the slot flags into the event's dense flag, valid with match_valid
  logic [NUM_MUONS-1:0] cut_bits;

  always_comb
    for (int slot = 0; slot < NUM_MUONS; slot++)
      cut_bits[slot] = scan_cut[slot];

  always_ff @(posedge clk)
    dense <= |cut_bits;

endmodule
