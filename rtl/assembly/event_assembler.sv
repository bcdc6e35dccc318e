// Event assembler

module event_assembler
  import slt_pkg::*;
#(
  parameter int PROC_RATIO_NUM = 5,
  parameter int PROC_RATIO_DEN = 2,
  localparam int SPY_CAPTURE_LANES = 2 * NUM_LANES / 3
) (
  input  logic                       clk_proc,
  input  logic                       reset,
  input  logic                       power_up_reset,
  input  logic                       power_up_bundle,
  input  logic                       phase_clear,

  // link receivers
  input  logic                       done_toggle [NUM_LANES],
  input  logic [7:0]                 done_tag [NUM_LANES],
  input  logic                       done_crc_ok [NUM_LANES],
  input  logic                       aligned [NUM_LANES],
  output logic [5:0]                 eb_read_address [NUM_LANES],
  input  logic [EB_WORD_BITS-1:0]    eb_read_data [NUM_LANES],

  // event bundle
  output logic                       event_start,
  output logic                       event_valid,
  output logic [7:0]                 event_tag,
  output logic                       event_parity,
  output muon_t                      muons [NUM_MUONS],
  output jet_t                       jet_bus [NUM_JETS / 2],
  output logic [10:0]                sector_boundary [NUM_SECTORS],
  output logic [NUM_SECTORS-1:0]     sector_present,
  output logic [4:0]                 sector_count,
  output logic [NUM_LANES-1:0]       emptied_mask,

  // sector list read ports
  input  logic [3:0]                 sector_read_sector [NUM_MUONS],
  input  logic                       sector_read_parity [NUM_MUONS],
  output list_word_t [NUM_LISTS-1:0] sector_read_data [NUM_MUONS],

  // status
  output logic [NUM_LANES-1:0]       lane_aligned,
  output logic                       timeline_locked,
  output logic [4:0]                 reference_lane,
  output logic [7:0]                 expected_tag,
  output logic [31:0]                event_count,
  output logic                       phase_lost,
  output logic                       relock_toggle,
  output logic                       flag_valid,
  output logic [NUM_LANES-1:0]       flag_crc,
  output logic [NUM_LANES-1:0]       flag_tag,
  output logic [NUM_LANES-1:0]       flag_late,
  output logic [NUM_LANES-1:0]       flag_unaligned,
  output logic [3:0]                 flag_any,

  // frame registers for the spy buffers
  output logic                       spy_capture_valid,
  output logic [2:0]                 spy_capture_index,
  output logic [EB_WORD_BITS-1:0]    spy_capture_words [SPY_CAPTURE_LANES],
  output logic                       spy_spill_valid,
  output logic [2:0]                 spy_spill_index,
  output logic [EB_WORD_BITS-1:0]    spy_spill_words [NUM_LANES - SPY_CAPTURE_LANES]
);

  localparam int CYCLES_PER_EVENT = 18 * PROC_RATIO_NUM / PROC_RATIO_DEN;
  localparam int CPE              = CYCLES_PER_EVENT;

  // Arrival window
  // The first flop takes a moved toggle at the next clk_proc edge, so two
  // lanes whose toggles move d apart are seen floor(d/T) or ceil(d/T)
  // cycles apart (T is the clk_proc period). Two words are 1.67 cycles at
  // 5/2 and 1.56 at 7/3, four words 3.33 and 3.11. Counting arrivals up
  // to ACCEPT_CYCLES = ceil(2 words / T) = 2 cycles after the reference
  // reads every lane within two words less the settling, and no lane is
  // read beyond three cycles plus the settling (18 UI at 7/3). R follows the
  // reference arrival by ACCEPT_CYCLES + 1 = 3 cycles at both ratios. The
  // margins hold while the first flop settles within 1.1 ns (0.11 T at
  // 7/3).
  localparam int ACCEPT_CYCLES = (2 * PROC_RATIO_NUM + 3 * PROC_RATIO_DEN - 1) / (3 * PROC_RATIO_DEN);
  localparam int LATE_CYCLES   = (4 * PROC_RATIO_NUM) / (3 * PROC_RATIO_DEN);

  // Schedule around R, in timeline positions
  localparam int WRITE_STEPS  = 8;
  localparam int FIRST_WRITE  = POS_EVENT - WRITE_STEPS;
  localparam int ADDRESS_LEAD = 5;
  localparam int TRACK_LANES_PER_LIST = TRACK_LANES / NUM_LISTS;

  localparam logic [5:0] ADDRESS_START  = 6'(CPE - ADDRESS_LEAD);
  localparam logic [5:0] ASSEMBLY_START = 6'((FIRST_WRITE + CPE - 1) % CPE);
  localparam logic [5:0] MUX_START      = 6'((FIRST_WRITE + CPE - 2) % CPE);
  localparam logic [5:0] BUNDLE_LOAD    = 6'(POS_EVENT - 1);

  // Check the ratio and the schedule
  if (18 * PROC_RATIO_NUM % PROC_RATIO_DEN != 0) begin : g_check_ratio
    $error("event_assembler: 18 * %0d / %0d is not a whole number of cycles", PROC_RATIO_NUM, PROC_RATIO_DEN);
  end
  if (ACCEPT_CYCLES >= LATE_CYCLES) begin : g_check_window
    $error("event_assembler: no cycle separates two-word and four-word lanes at %0d/%0d", PROC_RATIO_NUM, PROC_RATIO_DEN);
  end
  if (FIRST_WRITE < 0) begin : g_check_writes
    $error("event_assembler: POS_EVENT %0d leaves no room for %0d list writes", POS_EVENT, WRITE_STEPS);
  end
  if (CPE < POS_EVENT + ADDRESS_LEAD + 2 || CPE > 63) begin : g_check_length
    $error("event_assembler: %0d cycles per event do not fit the schedule", CPE);
  end

  // Copy the reset for the list writer
  logic reset_local;

  (* keep *) always_ff @(posedge clk_proc) reset_local <= reset;

  // Lanes
  logic [NUM_LANES-1:0] aligned_next;
  logic [NUM_LANES-1:0] arrival;
  logic [NUM_LANES-1:0] tag_match;
  logic [NUM_LANES-1:0] seen_expected;
  logic [NUM_LANES-1:0] seen_other;
  logic [NUM_LANES-1:0] crc_failed;
  logic [NUM_LANES-1:0] keep_live;
  logic [7:0]           window_tag [(NUM_LANES + 3) / 4];
  logic                 at_read;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    lane_arrival arrival_window (
      .clk           (clk_proc),
      .reset,
      .done_toggle   (done_toggle[lane]),
      .done_tag      (done_tag[lane]),
      .done_crc_ok   (done_crc_ok[lane]),
      .aligned       (aligned[lane]),
      .window_tag    (window_tag[lane / 4]),
      .window_close  (at_read),
      .lane_aligned  (lane_aligned[lane]),
      .aligned_next  (aligned_next[lane]),
      .arrival       (arrival[lane]),
      .tag_match     (tag_match[lane]),
      .seen_expected (seen_expected[lane]),
      .seen_other    (seen_other[lane]),
      .crc_failed    (crc_failed[lane]),
      .keep          (keep_live[lane])
    );
  end

  // Timeline
  logic [5:0] position_next;
  logic       locked;
  logic       armed;

  event_timeline #(
    .CYCLES_PER_EVENT (CPE),
    .ACCEPT_CYCLES    (ACCEPT_CYCLES)
  ) timeline (
    .clk            (clk_proc),
    .reset,
    .power_up_reset,
    .phase_clear,
    .lane_aligned,
    .aligned_next,
    .arrival,
    .tag_match,
    .position_next,
    .at_read,
    .locked,
    .armed,
    .reference_lane,
    .expected_tag,
    .window_tag,
    .phase_lost,
    .relock_toggle
  );

  assign timeline_locked = locked;
  assign event_start     = at_read;

  // Decode the schedule a cycle ahead
  logic address_start;
  logic assembly_start;
  logic mux_start;
  logic bundle_load;

  always_ff @(posedge clk_proc) begin
    address_start  <= position_next == ADDRESS_START;
    assembly_start <= position_next == ASSEMBLY_START;
    mux_start      <= position_next == MUX_START;
    bundle_load    <= position_next == BUNDLE_LOAD;
  end

  // Decide the lane flags at R
  logic [NUM_LANES-1:0] keep_decided;
  logic [NUM_LANES-1:0] keep_now;
  logic                 read_event;

  assign keep_now   = at_read ? keep_live : keep_decided;
  assign read_event = at_read && locked && armed;

  logic [7:0] read_tag;

  always_ff @(posedge clk_proc) begin
    flag_valid <= 1'b0;
    if (reset_local || power_up_reset) begin
      keep_decided   <= '0;
      flag_crc       <= '0;
      flag_tag       <= '0;
      flag_late      <= '0;
      flag_unaligned <= '0;
      flag_any       <= '0;
    end else if (read_event) begin
      keep_decided   <= keep_live;
      read_tag       <= expected_tag;
      flag_valid     <= 1'b1;
      flag_crc       <= crc_failed;
      flag_tag       <= seen_other;
      flag_late      <= ~seen_expected;
      flag_unaligned <= ~lane_aligned;
      // Each kind of flag on any lane, {unaligned, late, tag, CRC}, for the
      // spy's trigger, so that the 30-lane OR is not on its freeze path
      flag_any       <= {|(~lane_aligned), |(~seen_expected), |seen_other, |crc_failed};
    end
  end

  // Assembly runs from the first list write to the bundle
  logic event_active;
  logic write_parity;

  always_ff @(posedge clk_proc) begin
    if (reset_local || power_up_reset || !locked) begin
      event_active <= 1'b0;
    end else if (assembly_start && armed) begin
      event_active <= 1'b1;
      write_parity <= !write_parity;
    end else if (bundle_load) begin
      event_active <= 1'b0;
    end

    if (power_up_reset)
      write_parity <= 1'b0;
  end

  // Read the elastic buffers
  // Words 0 to 4 are read ahead of R. The receiver writes each word as
  // soon as it is complete, at least 75 ns before its frame ends, so every
  // lane that counts for the event already holds them. Word 5 is read
  // after R.
  logic [2:0] address_word;
  logic       address_active;
  logic [5:0] read_address;
  logic       data_active;
  logic [2:0] data_word;

  always_ff @(posedge clk_proc) begin
    if (reset_local || power_up_reset) begin
      address_active <= 1'b0;
      address_word   <= '0;
      read_address   <= '0;
    end else if (address_start) begin
      address_active <= 1'b1;
      address_word   <= '0;
      read_address   <= {expected_tag[2:0], 3'd0};
    end else if (address_active && address_word != 3'(EB_FRAME_WORDS - 1)) begin
      address_word <= address_word + 3'd1;
      read_address <= {expected_tag[2:0], address_word + 3'd1};
    end else begin
      address_active <= 1'b0;
    end

    data_active <= address_active && !reset_local;
    data_word   <= address_word;
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_address
    assign eb_read_address[lane] = read_address;
  end

  // Spill the spy lanes after the bundle
  // Nothing reads the frames between the bundle and the next capture, so
  // the spy lanes shift on for five more cycles and show words 0 to 5 at the
  // top of their frames at positions POS_EVENT to POS_EVENT + 5. A
  // processing reset does not stop a spill, so that the spy still completes
  // an event it has committed.
  logic       spill_active;
  logic [2:0] spill_word;

  always_ff @(posedge clk_proc)
    if (power_up_reset) begin
      spill_active <= 1'b0;
    end else if (bundle_load) begin
      spill_active <= 1'b1;
      spill_word   <= 3'd1;
    end else if (spill_active && spill_word != 3'(EB_FRAME_WORDS - 1)) begin
      spill_word <= spill_word + 3'd1;
    end else begin
      spill_active <= 1'b0;
    end

  // Collect each frame in a shift register
  // Word 0 enters first and ends at the top, so the frame reads as the
  // receiver sent it once all six words are in.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FRAME_BITS-1:0] frame [NUM_LANES];
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_proc)
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (data_active || (spill_active && lane >= SPY_CAPTURE_LANES))
        frame[lane] <= {frame[lane][FRAME_BITS - EB_WORD_BITS - 1:0], eb_read_data[lane]};

  // Show the frame registers to the spy buffers
  // The spy writes lanes 0 to 19 from the bottom of their frames as each
  // word arrives, and lanes 20 to 29 from the top while they spill. Each
  // strobe comes a cycle ahead of its words.
  assign spy_capture_valid = data_active;
  assign spy_capture_index = data_word;
  assign spy_spill_valid   = bundle_load || spill_active;
  assign spy_spill_index   = spill_active ? spill_word : 3'd0;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_spy
    if (lane < SPY_CAPTURE_LANES) begin : g_capture
      assign spy_capture_words[lane] = frame[lane][EB_WORD_BITS-1:0];
    end else begin : g_spill
      assign spy_spill_words[lane - SPY_CAPTURE_LANES] = frame[lane][FRAME_BITS-1 -: EB_WORD_BITS];
    end
  end

  // Unpack the objects
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic list_word_t to_list_word(input track_t track);
    return {track.valid, track.eta, track.phi, track.d0, track.sigma};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  localparam int PAYLOAD_TOP     = PAYLOAD_BITS + 15;
  localparam int TRACK_BITS      = $bits(track_t);
  localparam int MUON_BITS       = $bits(muon_t);
  localparam int JET_BITS        = $bits(jet_t);
  localparam int TRACKS_PER_LANE = NUM_TRACKS / TRACK_LANES;
  localparam int MUONS_PER_LANE  = NUM_MUONS / (JET_LANE0 - MUON_LANE0);
  localparam int JETS_PER_LANE   = NUM_JETS / (NUM_LANES - JET_LANE0);

  list_word_t lane_tracks [TRACK_LANES][TRACKS_PER_LANE];

  always_comb
    for (int lane = 0; lane < TRACK_LANES; lane++)
      for (int object = 0; object < TRACKS_PER_LANE; object++)
        lane_tracks[lane][object] = to_list_word(frame[lane][PAYLOAD_TOP - TRACK_BITS * object -: TRACK_BITS]);

  // Take each write step's tracks from where they lie at the time
  // Write step k fills sectors 2k and 2k + 1 from object k / 2. Port 0 of
  // list j takes lane j + 12 (k mod 2), port 1 takes the lane six above.
  // Step k is chosen before the frame is complete, while every word already
  // in sits one word lower for each word still to come, so the step reads
  // its object that much lower. The object's words are in by then.
  localparam int CAPTURE_POSITION = 2 - ADDRESS_LEAD;

  list_word_t step_tracks [WRITE_STEPS][2][NUM_LISTS];

  for (genvar step = 0; step < WRITE_STEPS; step++) begin : g_step
    localparam int TAKEN    = FIRST_WRITE - 1 + step - CAPTURE_POSITION;
    localparam int CAPTURED = TAKEN < EB_FRAME_WORDS ? TAKEN : EB_FRAME_WORDS;
    localparam int TOP      = PAYLOAD_TOP - TRACK_BITS * (step / 2) - EB_WORD_BITS * (EB_FRAME_WORDS - CAPTURED);

    if (TOP - TRACK_BITS + 1 < 0) begin : g_check_step
      $error("event_assembler: write step %0d comes before its track is read", step);
    end

    for (genvar port = 0; port < 2; port++) begin : g_port
      for (genvar list = 0; list < NUM_LISTS; list++) begin : g_list
        assign step_tracks[step][port][list] =
          to_list_word(frame[list + NUM_LISTS * (port + 2 * (step % 2))][TOP -: TRACK_BITS]);
      end
    end
  end

  // Choose the two tracks of each list for the next write
  // The select is one-hot because an AND-OR costs five LUT4s per bit
  // against six for a binary 8:1 mux.
  logic [WRITE_STEPS-1:0] mux_select;
  logic [2:0]             write_step;
  list_word_t             write_choice [2][NUM_LISTS];

  always_ff @(posedge clk_proc) begin
    mux_select <= mux_start ? WRITE_STEPS'(1) : mux_select << 1;
    for (int step = 0; step < WRITE_STEPS; step++)
      if (mux_select[step])
        write_step <= 3'(step);

    for (int port = 0; port < 2; port++)
      for (int list = 0; list < NUM_LISTS; list++) begin
        list_word_t choice;
        choice = '0;
        for (int step = 0; step < WRITE_STEPS; step++)
          choice |= step_tracks[step][port][list] & {$bits(list_word_t){mux_select[step]}};
        write_choice[port][list] <= choice;
      end
  end

  // Clear emptied tracks on their way into the lists
  list_word_t                 write_data [2][NUM_LISTS];
  logic [3:0]                 write_sector [2];
  logic [NUM_LISTS-1:0]       write_valid [2];
  logic [NUM_LISTS-1:0][10:0] write_phi [2];

  always_comb
    for (int port = 0; port < 2; port++) begin
      write_sector[port] = {write_step, 1'(port)};
      for (int list = 0; list < NUM_LISTS; list++) begin
        list_word_t word;
        word       = write_choice[port][list];
        word.valid = word.valid && (write_step[0] ? keep_now[list + NUM_LISTS * (port + 2)]
                                                  : keep_now[list + NUM_LISTS * port]);
        write_data[port][list]  = word;
        write_valid[port][list] = word.valid;
        write_phi[port][list]   = word.phi;
      end
    end

  sector_lists lists (
    .clk          (clk_proc),
    .write_enable (event_active),
    .write_parity,
    .write_sector,
    .write_data,
    .sector_read_sector,
    .sector_read_parity,
    .sector_read_data
  );

  // Find the first valid track of a sector, as a shallow tree
  function automatic logic [11:0] first_valid(input logic [NUM_LISTS-1:0]       valid,
                                              input logic [NUM_LISTS-1:0][10:0] phi);
    logic [10:0] low;
    logic [10:0] high;
    low  = valid[0] ? phi[0] : valid[1] ? phi[1] : phi[2];
    high = valid[3] ? phi[3] : valid[4] ? phi[4] : phi[5];
    if (valid == '0)
      return '0;
    return {1'b1, valid[2:0] != '0 ? low : high};
  endfunction

  // Summarize sectors 0 to 11 from the written tracks
  localparam int STREAM_SECTORS = 2 * (WRITE_STEPS - 2);

  logic [NUM_LISTS-1:0]       written_valid [2];
  logic [NUM_LISTS-1:0][10:0] written_phi [2];
  logic [2:0]                 summary_step;
  logic                       summary_active;
  logic [11:0]                stream_summary [STREAM_SECTORS];

  always_ff @(posedge clk_proc) begin
    for (int port = 0; port < 2; port++) begin
      written_valid[port] <= write_valid[port];
      written_phi[port]   <= write_phi[port];
    end
    summary_step   <= write_step;
    summary_active <= event_active;

    for (int sector = 0; sector < STREAM_SECTORS; sector++)
      if (summary_active && summary_step == 3'(sector / 2))
        stream_summary[sector] <= first_valid(written_valid[sector % 2], written_phi[sector % 2]);
  end

  // Summarize sectors 12 to 15 straight from object 3, which is written
  // too late for the stream
  localparam int LAST_OBJECT = TRACKS_PER_LANE - 1;

  logic [NUM_LISTS-1:0]       late_valid [TRACK_LANES_PER_LIST];
  logic [NUM_LISTS-1:0][10:0] late_phi [TRACK_LANES_PER_LIST];
  logic [11:0]                late_summary [TRACK_LANES_PER_LIST];

  /* verilator lint_off UNUSEDSIGNAL */
  always_ff @(posedge clk_proc)
    for (int group = 0; group < TRACK_LANES_PER_LIST; group++) begin
      for (int list = 0; list < NUM_LISTS; list++) begin
        list_word_t word;
        word                    = lane_tracks[NUM_LISTS * group + list][LAST_OBJECT];
        late_valid[group][list] <= word.valid && keep_decided[NUM_LISTS * group + list];
        late_phi[group][list]   <= word.phi;
      end
      late_summary[group] <= first_valid(late_valid[group], late_phi[group]);
    end
  /* verilator lint_on UNUSEDSIGNAL */

  // Count the sectors
  logic [NUM_SECTORS-1:0] present_all;
  logic [4:0]             count_all;

  always_comb begin
    for (int sector = 0; sector < STREAM_SECTORS; sector++)
      present_all[sector] = stream_summary[sector][11];
    for (int group = 0; group < TRACK_LANES_PER_LIST; group++)
      present_all[STREAM_SECTORS + group] = late_summary[group][11];

    count_all = '0;
    for (int sector = 0; sector < NUM_SECTORS; sector++)
      if (present_all[sector])
        count_all = 5'(sector + 1);
  end

  // Load the bundle
  // The jets leave on a bus of six, jets 0 to 5 with event_valid and jets 6
  // to 11 in the next cycle, because the matcher slots take them in two
  // groups anyway and the full set broadcast to eight slots was among the
  // most congested nets of the die.
  if (JETS_PER_LANE != NUM_JETS / 2) begin : g_check_jet_bus
    $error("event_assembler: the jet bus carries one jet lane, %0d jets", NUM_JETS / 2);
  end

  jet_t jet_waiting [NUM_JETS / 2];

  // The bundle load takes the power-up reset from power_up_bundle, a copy of
  // the synchronizer's last stage that equals power_up_reset in every cycle
  // and lies beside the load enable, because power_up_reset reached the
  // enable of the 134 jet-bus flip-flops through 4.4 ns of routing (route
  // 19, grade 7 seed 1, -0.719 ns)
  // synthesis translate_off
  always_ff @(posedge clk_proc)
    if (power_up_bundle !== power_up_reset)
      $error("event_assembler: the power-up reset copy differs from the reset");
  // synthesis translate_on

  always_ff @(posedge clk_proc) begin
    event_valid <= 1'b0;

    if (reset_local || power_up_bundle) begin
      event_count <= '0;
    end else if (event_active && bundle_load) begin
      event_valid    <= 1'b1;
      event_count    <= event_count + 32'd1;
      event_tag      <= read_tag;
      event_parity   <= write_parity;
      emptied_mask   <= ~keep_decided;
      sector_present <= present_all;
      sector_count   <= count_all;

      for (int sector = 0; sector < STREAM_SECTORS; sector++)
        sector_boundary[sector] <= stream_summary[sector][10:0];
      for (int group = 0; group < TRACK_LANES_PER_LIST; group++)
        sector_boundary[STREAM_SECTORS + group] <= late_summary[group][10:0];

      for (int muon = 0; muon < NUM_MUONS; muon++) begin
        muon_t object;
        object          = frame[MUON_LANE0 + muon / MUONS_PER_LANE]
                               [PAYLOAD_TOP - MUON_BITS * (muon % MUONS_PER_LANE) -: MUON_BITS];
        object.valid    = object.valid && keep_decided[MUON_LANE0 + muon / MUONS_PER_LANE];
        object.reserved = '0;
        muons[muon] <= object;
      end

      for (int jet = 0; jet < NUM_JETS; jet++) begin
        jet_t object;
        object       = frame[JET_LANE0 + jet / JETS_PER_LANE]
                            [PAYLOAD_TOP - JET_BITS * (jet % JETS_PER_LANE) -: JET_BITS];
        object.valid = object.valid && keep_decided[JET_LANE0 + jet / JETS_PER_LANE];
        if (jet < NUM_JETS / 2)
          jet_bus[jet] <= object;
        else
          jet_waiting[jet - NUM_JETS / 2] <= object;
      end
    end

    // Send the second jet lane a cycle after the first
    if (event_valid)
      jet_bus <= jet_waiting;

    // Count events since the last lock
    if (!locked)
      event_count <= '0;

    if (power_up_bundle)
      emptied_mask <= '0;
  end

endmodule
