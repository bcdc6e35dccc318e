// Correlator core behind the I/O cells

module correlator_core
  import slt_pkg::*;
#(
  parameter logic [31:0] IP_ADDRESS = 32'hC0A8_0A01,
  parameter int PROC_RATIO_NUM    = 5,
  parameter int PROC_RATIO_DEN    = 2,
  parameter int NF                = 8,
  parameter int GRADE             = 8,
  parameter int POWER_UP_CYCLES   = 250,
  parameter int PHY_RESET_CYCLES  = 250_000,
  parameter int PHY_SETTLE_CYCLES = 25_000,
  parameter int ABSENT_CYCLES     = 25,
  parameter int PRESENT_CYCLES    = 2_500,
  parameter int STEP_CYCLES       = 16,
  parameter int ACTIVITY_CYCLES   = 1_250_000,
  parameter int SCAN_TAPS         = 128,
  parameter int SCAN_FRAMES       = 4
) (
  // clocks
  input  logic                     clk_bx,
  input  logic                     clk_mgmt,
  input  logic                     clk_eth,
  input  logic                     clk_rx,
  input  logic                     clk_proc,
  input  logic                     eclk_left,
  input  logic                     sclk_left,
  input  logic                     eclk_right,
  input  logic                     sclk_right,

  // domain resets, already synchronized
  input  logic                     reset_left,
  input  logic                     reset_right,
  input  logic                     reset_proc,
  input  logic                     reset_output,
  input  logic                     reset_eth,
  input  logic                     reset_rx,
  input  logic                     power_up_reset_proc,
  input  logic                     power_up_reset_bundle,
  input  logic                     serializer_reset,

  // clock and reset control on clk_mgmt
  output logic                     power_up_reset,
  output logic                     pll_reset,
  output logic                     eclk_stop_left,
  output logic                     eclk_stop_right,
  output logic                     left_reset_request,
  output logic                     right_reset_request,
  output logic                     processing_reset_request,
  output logic                     output_reset_request,
  output logic                     eth_reset_request,
  output logic                     rx_reset_request,
  input  logic                     left_pll_locked,
  input  logic                     right_pll_locked,
  input  logic                     core_pll_locked,
  output logic                     left_phase_direction,
  output logic                     left_phase_step,

  // lanes
  input  logic [NUM_LANES-1:0]     lane_in,
  output logic [NUM_OUT_LANES-1:0] lane_out,
  output logic                     lane_out_clock,

  // Ethernet PHY
  input  logic [3:0]               rgmii_rxd,
  input  logic                     rgmii_rx_ctl,
  output logic                     rgmii_txc,
  output logic [3:0]               rgmii_txd,
  output logic                     rgmii_tx_ctl,
  output logic                     phy_mdc,
  output logic                     mdio_out,
  output logic                     mdio_drive,
  input  logic                     mdio_in,
  output logic                     phy_reset_n,

  output logic [3:0]               led
);

  localparam int CYCLES_PER_EVENT = 18 * PROC_RATIO_NUM / PROC_RATIO_DEN;
  localparam int LEFT_LANES       = 18;

  // Latency budget of the specification, in words and clk_proc cycles
  localparam int DESERIALIZER_WORDS    = 6;
  localparam int ACCEPTED_SKEW_WORDS   = 2;
  localparam int ARRIVAL_CYCLES        = 3;
  localparam int OUTPUT_CROSSING_WORDS = 3;
  localparam int SERIALIZER_WORDS      = 3;
  localparam int HEADER_WORDS          = 4;

  // Measure both clocks in units of 1 / (120 MHz x NUM): a word is NUM
  // units and a clk_proc cycle is 3 x DEN units.
  localparam int WORD_UNITS    = PROC_RATIO_NUM;
  localparam int CYCLE_UNITS   = 3 * PROC_RATIO_DEN;
  localparam int CHAIN_UNITS   = (DESERIALIZER_WORDS + ACCEPTED_SKEW_WORDS + OUTPUT_CROSSING_WORDS
                                  + SERIALIZER_WORDS - HEADER_WORDS) * WORD_UNITS
                                 + (ARRIVAL_CYCLES + POS_OUTPUT) * CYCLE_UNITS;
  // The output framer launches one UI inside the latency, and a UI is a
  // quarter of a word, so the check compares four times the chain.
  localparam int LAUNCH_UI     = LATENCY_WORDS * WORD_BITS - 1;
  localparam int LAUNCH_UNITS  = LAUNCH_UI * WORD_UNITS;

  // Check that the processing chain fits the event and the latency
  if (18 * PROC_RATIO_NUM % PROC_RATIO_DEN != 0) begin : g_check_ratio
    $error("correlator_core: PROC_RATIO %0d/%0d gives no whole number of cycles per event",
           PROC_RATIO_NUM, PROC_RATIO_DEN);
  end
  if (!(POS_EVENT < POS_MATCH && POS_MATCH < POS_FEATURES && POS_FEATURES < POS_SCORES
        && POS_SCORES < POS_RANKED && POS_RANKED <= POS_OUTPUT)) begin : g_check_order
    $error("correlator_core: the processing chain positions are out of order");
  end
  if (POS_OUTPUT - POS_EVENT >= CYCLES_PER_EVENT) begin : g_check_event
    $error("correlator_core: POS_OUTPUT - POS_EVENT = %0d does not fit %0d cycles per event",
           POS_OUTPUT - POS_EVENT, CYCLES_PER_EVENT);
  end
  if (POS_SCORES - POS_FEATURES < NUM_MUONS) begin : g_check_scorer
    $error("correlator_core: the scorer has fewer cycles than candidates");
  end
  if (4 * CHAIN_UNITS > LAUNCH_UNITS) begin : g_check_latency
    $error("correlator_core: the chain takes %0d of %0d quarter units before the launch", 4 * CHAIN_UNITS,
           LAUNCH_UNITS);
  end

  // Link receivers
  logic                    done_toggle [NUM_LANES];
  logic [7:0]              done_tag [NUM_LANES];
  logic                    done_crc_ok [NUM_LANES];
  logic                    aligned [NUM_LANES];
  logic [5:0]              eb_read_address [NUM_LANES];
  logic [EB_WORD_BITS-1:0] eb_read_data [NUM_LANES];
  logic [NUM_LANES-1:0]    done_toggles;
  logic [1:0]              frame_offset [NUM_LANES];
  logic [1:0]              delay_bits [NUM_LANES];
  logic [6:0]              scan_width [NUM_LANES];
  logic                    alignment_loss_toggle [NUM_LANES];

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    localparam bit LEFT = lane < LEFT_LANES;

    /* verilator lint_off PINCONNECTEMPTY */
    link_receiver #(
      .SCAN_TAPS   (SCAN_TAPS),
      .SCAN_FRAMES (SCAN_FRAMES)
    ) receiver (
      .eclk                  (LEFT ? eclk_left : eclk_right),
      .sclk                  (LEFT ? sclk_left : sclk_right),
      .reset                 (LEFT ? reset_left : reset_right),
      .lane_pad              (lane_in[lane]),
      .done_toggle           (done_toggle[lane]),
      .done_tag              (done_tag[lane]),
      .done_crc_ok           (done_crc_ok[lane]),
      .aligned               (aligned[lane]),
      .frame_offset          (frame_offset[lane]),
      .delay_bits            (delay_bits[lane]),
      .frame_lock            (),
      .sample_tap            (),
      .scan_width            (scan_width[lane]),
      .alignment_loss_toggle (alignment_loss_toggle[lane]),
      .clk_proc              (clk_proc),
      .eb_read_address       (eb_read_address[lane]),
      .eb_read_data          (eb_read_data[lane])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign done_toggles[lane] = done_toggle[lane];
  end

  // Event assembly
  logic                       event_start;
  logic                       event_valid;
  logic [7:0]                 event_tag;
  logic                       event_parity;
  muon_t                      muons [NUM_MUONS];
  jet_t                       jet_bus [NUM_JETS / 2];
  logic [10:0]                sector_boundary [NUM_SECTORS];
  logic [NUM_SECTORS-1:0]     sector_present;
  logic [4:0]                 sector_count;
  logic [NUM_LANES-1:0]       emptied_mask;
  logic [3:0]                 sector_read_sector [NUM_MUONS];
  logic                       sector_read_parity [NUM_MUONS];
  list_word_t [NUM_LISTS-1:0] sector_read_data [NUM_MUONS];
  logic [NUM_LANES-1:0]       lane_aligned;
  logic                       timeline_locked;
  logic [4:0]                 reference_lane;
  logic [7:0]                 expected_tag;
  logic [31:0]                event_count;
  logic                       phase_lost;
  logic                       phase_clear;
  logic [1:0]                 phase_clear_sync;
  logic                       relock_toggle;
  logic                       flag_valid;
  logic [NUM_LANES-1:0]       flag_crc;
  logic [NUM_LANES-1:0]       flag_tag;
  logic [NUM_LANES-1:0]       flag_late;
  logic [NUM_LANES-1:0]       flag_unaligned;
  logic [3:0]                 flag_any;
  logic                       spy_capture_valid;
  logic [2:0]                 spy_capture_index;
  logic [EB_WORD_BITS-1:0]    spy_capture_words [2 * NUM_LANES / 3];
  logic                       spy_spill_valid;
  logic [2:0]                 spy_spill_index;
  logic [EB_WORD_BITS-1:0]    spy_spill_words [NUM_LANES / 3];

  // Bring the restart's phase clear into clk_proc
  initial phase_clear_sync = '0;

  always_ff @(posedge clk_proc)
    phase_clear_sync <= {phase_clear_sync[0], phase_clear};

  event_assembler #(
    .PROC_RATIO_NUM (PROC_RATIO_NUM),
    .PROC_RATIO_DEN (PROC_RATIO_DEN)
  ) assembler (
    .clk_proc           (clk_proc),
    .reset              (reset_proc),
    .power_up_reset     (power_up_reset_proc),
    .power_up_bundle    (power_up_reset_bundle),
    .phase_clear        (phase_clear_sync[1]),
    .done_toggle        (done_toggle),
    .done_tag           (done_tag),
    .done_crc_ok        (done_crc_ok),
    .aligned            (aligned),
    .eb_read_address    (eb_read_address),
    .eb_read_data       (eb_read_data),
    .event_start        (event_start),
    .event_valid        (event_valid),
    .event_tag          (event_tag),
    .event_parity       (event_parity),
    .muons              (muons),
    .jet_bus            (jet_bus),
    .sector_boundary    (sector_boundary),
    .sector_present     (sector_present),
    .sector_count       (sector_count),
    .emptied_mask       (emptied_mask),
    .sector_read_sector (sector_read_sector),
    .sector_read_parity (sector_read_parity),
    .sector_read_data   (sector_read_data),
    .lane_aligned       (lane_aligned),
    .timeline_locked    (timeline_locked),
    .reference_lane     (reference_lane),
    .expected_tag       (expected_tag),
    .event_count        (event_count),
    .phase_lost         (phase_lost),
    .relock_toggle      (relock_toggle),
    .flag_valid         (flag_valid),
    .flag_crc           (flag_crc),
    .flag_tag           (flag_tag),
    .flag_late          (flag_late),
    .flag_unaligned     (flag_unaligned),
    .flag_any           (flag_any),
    .spy_capture_valid  (spy_capture_valid),
    .spy_capture_index  (spy_capture_index),
    .spy_capture_words  (spy_capture_words),
    .spy_spill_valid    (spy_spill_valid),
    .spy_spill_index    (spy_spill_index),
    .spy_spill_words    (spy_spill_words)
  );

  // Matcher, kinematics
  logic [7:0]        track_window;
  logic [7:0]        jet_cone;
  logic              jet_found [NUM_MUONS];
  logic [3:0]        jet_index [NUM_MUONS];
  logic [15:0]       jet_dr2 [NUM_MUONS];
  logic [6:0]        jet_et [NUM_MUONS];
  logic              match_valid;
  logic              track_found [NUM_MUONS];
  logic [6:0]        track_index [NUM_MUONS];
  logic [15:0]       track_dr2 [NUM_MUONS];
  logic [7:0]        track_magnitude [NUM_MUONS];
  logic [3:0]        track_sigma [NUM_MUONS];
  logic [5:0]        n_window [NUM_MUONS];
  logic              dense;

  /* verilator lint_off PINCONNECTEMPTY */
  matcher matcher (
    .clk                (clk_proc),
    .reset              (reset_proc),
    .event_valid        (event_valid),
    .event_parity       (event_parity),
    .muons              (muons),
    .jet_bus            (jet_bus),
    .sector_boundary    (sector_boundary),
    .sector_present     (sector_present),
    .sector_count       (sector_count),
    .track_window       (track_window),
    .jet_cone           (jet_cone),
    .sector_read_sector (sector_read_sector),
    .sector_read_parity (sector_read_parity),
    .sector_read_data   (sector_read_data),
    .jet_match_valid    (),
    .jet_found          (jet_found),
    .jet_index          (jet_index),
    .jet_dr2            (jet_dr2),
    .jet_et             (jet_et),
    .match_valid        (match_valid),
    .track_found        (track_found),
    .track_index        (track_index),
    .track_dr2          (track_dr2),
    .track_magnitude    (track_magnitude),
    .track_sigma        (track_sigma),
    .n_window           (n_window),
    .scan_cut           (),
    .dense              (dense)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic       features_valid;
  logic [7:0] features [NUM_MUONS][NF];
  candidate_t candidates [NUM_MUONS];

  kinematics #(.NF(NF)) kinematics (
    .clk             (clk_proc),
    .reset           (reset_proc),
    .muons           (muons),
    .jet_found       (jet_found),
    .jet_index       (jet_index),
    .jet_dr2         (jet_dr2),
    .jet_et          (jet_et),
    .match_valid     (match_valid),
    .track_found     (track_found),
    .track_index     (track_index),
    .track_dr2       (track_dr2),
    .track_magnitude (track_magnitude),
    .track_sigma     (track_sigma),
    .n_window        (n_window),
    .features_valid  (features_valid),
    .features        (features),
    .candidates      (candidates)
  );

  // Scorer, ranker
  logic                         forest_bank_request;
  logic [1:0]                   forest_bank_sync;
  logic                         forest_bank_active;
  logic                         scores_valid;
  logic signed [SCORE_BITS-1:0] scores [NUM_MUONS];
  logic                         processing_request;
  logic                         processing_write;
  logic [15:0]                  processing_address;
  logic [31:0]                  processing_write_data;
  logic                         forest_ack;
  logic                         forest_error;
  logic [31:0]                  forest_read_data;
  logic                         forest_request;

  // Bring the requested bank into clk_proc
  initial forest_bank_sync = '0;

  always_ff @(posedge clk_proc)
    forest_bank_sync <= {forest_bank_sync[0], forest_bank_request};

  scorer #(.NF(NF)) scorer (
    .clk                 (clk_proc),
    .reset               (reset_proc),
    .event_start         (event_start),
    .forest_bank_request (forest_bank_sync[1]),
    .forest_bank_active  (forest_bank_active),
    .features_valid      (features_valid),
    .features            (features),
    .scores_valid        (scores_valid),
    .scores              (scores),
    .request             (forest_request),
    .write               (processing_write),
    .address             (processing_address),
    .write_data          (processing_write_data),
    .ack                 (forest_ack),
    .error               (forest_error),
    .read_data           (forest_read_data)
  );

  logic                    ranked_next;
  logic                    ranked_valid;
  logic [PAYLOAD_BITS-1:0] ranked_payloads [NUM_OUT_LANES];

  ranker ranker (
    .clk             (clk_proc),
    .reset           (reset_proc),
    .features_valid  (features_valid),
    .candidates      (candidates),
    .scores_valid    (scores_valid),
    .scores          (scores),
    .ranked_next     (ranked_next),
    .ranked_valid    (ranked_valid),
    .payloads        (ranked_payloads)
  );

  // Bring the lane status into clk_proc
  // The scan width is copied without a synchronizer when the synchronized
  // alignment rises, because the receiver last changed it at the end of its
  // scan, at least 16 frames before.
  logic [NUM_LANES-1:0] alignment_loss_pulse;
  logic [6:0]           scan_width_copy [NUM_LANES];
  logic [2:0]           loss_sync [NUM_LANES];
  logic [NUM_LANES-1:0] aligned_last;

  initial
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      loss_sync[lane]       = '0;
      aligned_last[lane]    = 1'b0;
      scan_width_copy[lane] = '0;
    end

  always_ff @(posedge clk_proc)
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      loss_sync[lane] <= {loss_sync[lane][1:0], alignment_loss_toggle[lane]};
      aligned_last[lane] <= lane_aligned[lane];
      if (lane_aligned[lane] && !aligned_last[lane])
        scan_width_copy[lane] <= scan_width[lane];
    end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_loss
    assign alignment_loss_pulse[lane] = loss_sync[lane][2] != loss_sync[lane][1];
  end

  // Route processing requests by address
  logic        monitor_request;
  logic        monitor_ack;
  logic        monitor_error;
  logic [31:0] monitor_read_data;
  logic        spy_request;
  logic        processing_withdraw;
  logic        spy_ack;
  logic        spy_error;
  logic [31:0] spy_read_data;
  logic        core_ack;
  logic        core_error;
  logic [31:0] core_read_data;

  assign forest_request  = processing_request && processing_address[15:14] == 2'b01;
  assign monitor_request = processing_request && processing_address[15:8] == 8'h01;
  assign spy_request     = processing_request
                           && (processing_address[15]
                               || (processing_address >= 16'h2000 && processing_address <= 16'h2002));

  // Merge the answers of the targets
  assign core_ack       = forest_ack || monitor_ack || spy_ack;
  assign core_error     = (forest_ack && forest_error) || (monitor_ack && monitor_error)
                          || (spy_ack && spy_error);
  assign core_read_data = ({32{forest_ack}} & forest_read_data) | ({32{monitor_ack}} & monitor_read_data)
                          | ({32{spy_ack}} & spy_read_data);

  // Lane monitors
  lane_monitors monitors (
    .clk_proc             (clk_proc),
    .reset                (reset_proc),
    .power_up_reset       (power_up_reset_proc),
    .flag_valid           (flag_valid),
    .flag_crc             (flag_crc),
    .flag_tag             (flag_tag),
    .flag_late            (flag_late),
    .flag_unaligned       (flag_unaligned),
    .alignment_loss_pulse (alignment_loss_pulse),
    .scan_width           (scan_width_copy),
    .request              (monitor_request),
    .withdraw             (processing_withdraw),
    .write                (processing_write),
    .address              (processing_address),
    .write_data           (processing_write_data),
    .ack                  (monitor_ack),
    .error                (monitor_error),
    .read_data            (monitor_read_data)
  );

  // Spy buffers
  // The output tag is the bundle tag at ranked_valid, which is the tag that the
  // output framer sends with these payloads.
  spy_buffers #(
    .PROC_RATIO_NUM (PROC_RATIO_NUM),
    .PROC_RATIO_DEN (PROC_RATIO_DEN)
  ) spy (
    .clk_proc          (clk_proc),
    .reset             (reset_proc),
    .power_up_reset    (power_up_reset_proc),
    .capture_valid     (spy_capture_valid),
    .capture_index     (spy_capture_index),
    .capture_words     (spy_capture_words),
    .spill_valid       (spy_spill_valid),
    .spill_index       (spy_spill_index),
    .spill_words       (spy_spill_words),
    .event_valid       (event_valid),
    .event_tag         (event_tag),
    .emptied_mask      (emptied_mask),
    .flag_valid        (flag_valid),
    .flag_any          (flag_any),
    .ranked_valid      (ranked_valid),
    .ranked_payloads   (ranked_payloads),
    .ranked_tag        (event_tag),
    .match_valid       (match_valid),
    .dense             (dense),
    .request           (spy_request),
    .withdraw          (processing_withdraw),
    .write             (processing_write),
    .address           (processing_address),
    .write_data        (processing_write_data),
    .ack               (spy_ack),
    .error             (spy_error),
    .read_data         (spy_read_data)
  );

  // Output path
  logic output_locked;
  logic phase_toggle;
  logic phase_aligned;
  logic phase_late;

  output_framer #(.LEFT_LANES(LEFT_LANES)) framer (
    .clk_proc         (clk_proc),
    .reset_proc       (reset_proc),
    .timeline_locked  (timeline_locked),
    .relock_toggle    (relock_toggle),
    .reference_lane   (reference_lane),
    .event_valid      (event_valid),
    .event_tag        (event_tag),
    .ranked_next      (ranked_next),
    .ranked_payloads  (ranked_payloads),
    .sclk_left        (sclk_left),
    .done_toggle      (done_toggles),
    .frame_offset     (frame_offset),
    .delay_bits       (delay_bits),
    .clk_sample       (clk_eth),
    .phase_toggle     (phase_toggle),
    .phase_aligned    (phase_aligned),
    .phase_late       (phase_late),
    .eclk_right       (eclk_right),
    .sclk_right       (sclk_right),
    .reset_output     (reset_output),
    .serializer_reset (serializer_reset),
    .lane_out         (lane_out),
    .lane_out_clock   (lane_out_clock),
    .output_locked    (output_locked)
  );

  // Steer the left lane PLL onto the right UI grid
  logic steer_request;
  logic steer_done;
  logic left_phase_unsteered;

  side_phase_steering steering (
    .clk_mgmt        (clk_mgmt),
    .steer_request   (steer_request),
    .steer_done      (steer_done),
    .unsteered       (left_phase_unsteered),
    .result_toggle   (phase_toggle),
    .result_aligned  (phase_aligned),
    .result_late     (phase_late),
    .phase_direction (left_phase_direction),
    .phase_step      (left_phase_step)
  );

  // Control
  logic phase_lost_toggle;

  initial phase_lost_toggle = 1'b0;

  // Turn the phase-loss strobe into a toggle for clk_mgmt
  always_ff @(posedge clk_proc)
    if (power_up_reset_proc)
      phase_lost_toggle <= 1'b0;
    else if (phase_lost)
      phase_lost_toggle <= !phase_lost_toggle;

  control_block #(
    .IP_ADDRESS        (IP_ADDRESS),
    .NF                (NF),
    .CYCLES_PER_EVENT  (CYCLES_PER_EVENT),
    .GRADE             (GRADE),
    .POWER_UP_CYCLES   (POWER_UP_CYCLES),
    .PHY_RESET_CYCLES  (PHY_RESET_CYCLES),
    .PHY_SETTLE_CYCLES (PHY_SETTLE_CYCLES),
    .ABSENT_CYCLES     (ABSENT_CYCLES),
    .PRESENT_CYCLES    (PRESENT_CYCLES),
    .STEP_CYCLES       (STEP_CYCLES),
    .ACTIVITY_CYCLES   (ACTIVITY_CYCLES)
  ) control (
    .clk_mgmt                  (clk_mgmt),
    .clk_bx                    (clk_bx),
    .clk_eth                   (clk_eth),
    .clk_rx                    (clk_rx),
    .clk_proc                  (clk_proc),
    .eth_reset                 (reset_eth),
    .rx_reset                  (reset_rx),
    .processing_reset          (reset_proc),
    .processing_power_up_reset (power_up_reset_proc),
    .power_up_reset            (power_up_reset),
    .left_reset_request        (left_reset_request),
    .right_reset_request       (right_reset_request),
    .processing_reset_request  (processing_reset_request),
    .phase_clear               (phase_clear),
    .output_reset_request      (output_reset_request),
    .eth_reset_request         (eth_reset_request),
    .rx_reset_request          (rx_reset_request),
    .pll_reset                 (pll_reset),
    .left_pll_locked           (left_pll_locked),
    .right_pll_locked          (right_pll_locked),
    .core_pll_locked           (core_pll_locked),
    .eclk_stop_left            (eclk_stop_left),
    .eclk_stop_right           (eclk_stop_right),
    .phase_lost_toggle         (phase_lost_toggle),
    .steer_request             (steer_request),
    .steer_done                (steer_done),
    .left_phase_unsteered      (left_phase_unsteered),
    .rgmii_rxd                 (rgmii_rxd),
    .rgmii_rx_ctl              (rgmii_rx_ctl),
    .rgmii_txd                 (rgmii_txd),
    .rgmii_tx_ctl              (rgmii_tx_ctl),
    .rgmii_txc                 (rgmii_txc),
    .phy_mdc                   (phy_mdc),
    .mdio_out                  (mdio_out),
    .mdio_drive                (mdio_drive),
    .mdio_in                   (mdio_in),
    .phy_reset_n               (phy_reset_n),
    .output_locked             (output_locked),
    .led                       (led),
    .forest_bank_request       (forest_bank_request),
    .forest_bank_active        (forest_bank_active),
    .processing_request        (processing_request),
    .processing_write          (processing_write),
    .processing_address        (processing_address),
    .processing_write_data     (processing_write_data),
    .processing_withdraw       (processing_withdraw),
    .core_ack                  (core_ack),
    .core_error                (core_error),
    .core_read_data            (core_read_data),
    .event_start               (event_start),
    .lane_aligned              (lane_aligned),
    .emptied_mask              (emptied_mask),
    .event_count               (event_count),
    .timeline_locked           (timeline_locked),
    .reference_lane            (reference_lane),
    .expected_tag              (expected_tag),
    .match_valid               (match_valid),
    .dense                     (dense),
    .track_window              (track_window),
    .jet_cone                  (jet_cone)
  );

endmodule
