// Out-of-context harness for the matcher and kinematics

module match_ooc
  import slt_pkg::*;
(
  input  logic                       clk_proc,
  input  logic                       reset,

  input  logic                       event_valid,
  input  logic                       event_parity,
  input  muon_t                      muons [NUM_MUONS],
  input  jet_t                       jet_bus [NUM_JETS / 2],
  input  logic [10:0]                sector_boundary [NUM_SECTORS],
  input  logic [NUM_SECTORS-1:0]     sector_present,
  input  logic [4:0]                 sector_count,
  input  logic [7:0]                 track_window,
  input  logic [7:0]                 jet_cone,

  output logic [3:0]                 sector_read_sector [NUM_MUONS],
  output logic                       sector_read_parity [NUM_MUONS],
  input  list_word_t [NUM_LISTS-1:0] sector_read_data [NUM_MUONS],

  output logic                       features_valid,
  output logic [7:0]                 features [NUM_MUONS][8],
  output candidate_t                 candidates [NUM_MUONS]
);

  // Register every input, as the assembler and the list RAMs do. The tools
  // do not time port paths out of context.
  logic                       reset_q;
  logic                       event_valid_q;
  logic                       event_parity_q;
  muon_t                      muons_q [NUM_MUONS];
  jet_t                       jet_bus_q [NUM_JETS / 2];
  logic [10:0]                sector_boundary_q [NUM_SECTORS];
  logic [NUM_SECTORS-1:0]     sector_present_q;
  logic [4:0]                 sector_count_q;
  logic [7:0]                 track_window_q;
  logic [7:0]                 jet_cone_q;
  list_word_t [NUM_LISTS-1:0] sector_read_data_q [NUM_MUONS];

  always_ff @(posedge clk_proc) begin
    reset_q            <= reset;
    event_valid_q      <= event_valid;
    event_parity_q     <= event_parity;
    muons_q            <= muons;
    jet_bus_q          <= jet_bus;
    sector_boundary_q  <= sector_boundary;
    sector_present_q   <= sector_present;
    sector_count_q     <= sector_count;
    track_window_q     <= track_window;
    jet_cone_q         <= jet_cone;
    sector_read_data_q <= sector_read_data;
  end

  // Units
  logic                jet_found [NUM_MUONS];
  logic [3:0]          jet_index [NUM_MUONS];
  logic [15:0]         jet_dr2 [NUM_MUONS];
  logic [6:0]          jet_et [NUM_MUONS];
  logic                match_valid;
  logic                track_found [NUM_MUONS];
  logic [6:0]          track_index [NUM_MUONS];
  logic [15:0]         track_dr2 [NUM_MUONS];
  logic [7:0]          track_magnitude [NUM_MUONS];
  logic [3:0]          track_sigma [NUM_MUONS];
  logic [5:0]          n_window [NUM_MUONS];

  matcher match_unit (
    .clk             (clk_proc),
    .reset           (reset_q),
    .event_valid     (event_valid_q),
    .event_parity    (event_parity_q),
    .muons           (muons_q),
    .jet_bus         (jet_bus_q),
    .sector_boundary (sector_boundary_q),
    .sector_present  (sector_present_q),
    .sector_count    (sector_count_q),
    .track_window    (track_window_q),
    .jet_cone        (jet_cone_q),
    .sector_read_sector,
    .sector_read_parity,
    .sector_read_data (sector_read_data_q),
    /* verilator lint_off PINCONNECTEMPTY */
    .jet_match_valid (),
    /* verilator lint_on PINCONNECTEMPTY */
    .jet_found,
    .jet_index,
    .jet_dr2,
    .jet_et,
    .match_valid,
    .track_found,
    .track_index,
    .track_dr2,
    .track_magnitude,
    .track_sigma,
    .n_window
  );

  kinematics #(.NF(8)) kinematics_unit (
    .clk          (clk_proc),
    .reset        (reset_q),
    .muons        (muons_q),
    .jet_found,
    .jet_index,
    .jet_dr2,
    .jet_et,
    .match_valid,
    .track_found,
    .track_index,
    .track_dr2,
    .track_magnitude,
    .track_sigma,
    .n_window,
    .features_valid,
    .features,
    .candidates
  );

endmodule
