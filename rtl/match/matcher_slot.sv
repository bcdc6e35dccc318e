// Matcher slot

module matcher_slot
  import slt_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       event_valid,
  input  logic                       event_parity,
  input  logic                       muon_valid,
  input  logic signed [10:0]         muon_eta,
  input  logic [10:0]                muon_phi,
  input  jet_t                       jet_bus [NUM_JETS / 2],
  input  logic [10:0]                sector_boundary [NUM_SECTORS],
  input  logic [NUM_SECTORS-1:0]     sector_present,
  input  logic [4:0]                 sector_count,
  input  logic [7:0]                 track_window,
  input  logic [15:0]                window_square,
  input  logic [15:0]                cone_square,

  output logic [3:0]                 sector_read_sector,
  output logic                       sector_read_parity,
  input  list_word_t [NUM_LISTS-1:0] sector_read_data,

  output logic                       jet_found,
  output logic [3:0]                 jet_index,
  output logic [15:0]                jet_dr2,
  output logic [6:0]                 jet_et,

  output logic                       track_found,
  output logic [6:0]                 track_index,
  output logic [15:0]                track_dr2,
  output logic [7:0]                 track_magnitude,
  output logic [3:0]                 track_sigma,
  output logic [5:0]                 n_window,
  output logic                       scan_cut
);

  localparam int LANES  = NUM_LISTS;
  localparam int GROUPS = LANES / 2;

  // Jet et or track {sigma, min(|d0|, 255)}, carried with each candidate
  typedef logic [11:0] payload_t;

  // A rank is 2 pair + upper, where pair = 3 sector + k for lanes 2k and
  // 2k+1, and upper is set for lane 2k+1
  typedef struct packed {
    logic [15:0] dr2;
    logic [5:0]  pair;
    logic        upper;
    logic        accepted;
    payload_t    payload;
  } best_t;

  // Compare through the borrow of a subtraction, which keeps every
  // comparison on a carry chain
  function automatic logic below(input logic [22:0] left, input logic [22:0] right);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    difference = {1'b0, left} - {1'b0, right};
    return difference[23];
  endfunction

  // Schedule, phase[n] is high n cycles after event_valid
  logic [7:1] phase;

  always_ff @(posedge clk)
    if (reset)
      phase <= '0;
    else
      phase <= {phase[6:1], event_valid};

  // Latch the muon and the sector summary
  logic               valid;
  logic signed [10:0] eta;
  logic [10:0]        phi;
  logic               parity;
  logic [3:0]         last_sector;
  logic [4:0]         count;
  logic               few_sectors;
  logic [3:0]         first_default;

  always_ff @(posedge clk)
    if (event_valid) begin
      valid         <= muon_valid;
      eta           <= muon_eta;
      phi           <= muon_phi;
      parity        <= event_parity;
      last_sector   <= 4'(sector_count - 5'd1);
      count         <= sector_count;
      few_sectors   <= sector_count <= 5'(SCAN_SECTORS);
      first_default <= sector_count <= 5'(SCAN_SECTORS) ? 4'd0 : 4'(sector_count - 5'd1);
    end

  // Compare the start of the window with every boundary. The slot keeps its
  // own copy of the window register, which changes only at the event
  // boundary. An absent sector, or any sector of a short event, is set
  // above the start through the register's reset. The bundle holds still
  // until the next event, so this runs free.
  logic [7:0]             window;
  logic [10:0]            window_start;
  logic [NUM_SECTORS-1:0] above_start;
  logic [NUM_SECTORS-1:0] qualify;

  always_ff @(posedge clk)
    window <= track_window;

  assign window_start = muon_phi - 11'(window);

  always_ff @(posedge clk)
    for (int a = 0; a < NUM_SECTORS; a++)
      if (!sector_present[a] || sector_count <= 5'(SCAN_SECTORS))
        above_start[a] <= 1'b1;
      else
        above_start[a] <= below({12'd0, window_start}, {12'd0, sector_boundary[a]});

  assign qualify = ~above_start;

  // Choose the first sector, the start sector or 0 for a short event
  logic [3:0] group_any;
  logic [1:0] group_top [4];
  logic [3:0] first_sector;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      logic [3:0] bits;
      bits = qualify[4*group +: 4];
      group_any[group] = |bits;
      group_top[group] = bits[3] ? 2'd3 : bits[2] ? 2'd2 : bits[1] ? 2'd1 : 2'd0;
    end

    if (group_any[3])
      first_sector = {2'd3, group_top[3]};
    else if (group_any[2])
      first_sector = {2'd2, group_top[2]};
    else if (group_any[1])
      first_sector = {2'd1, group_top[1]};
    else if (group_any[0])
      first_sector = {2'd0, group_top[0]};
    else
      first_sector = first_default;
  end

  // Walk eight sectors upwards from the start, wrapping below G
  logic       scanning;
  logic [2:0] scan_index;
  logic [3:0] read_sector;
  logic       read_in_scan;

  assign read_in_scan = !few_sectors || {2'b00, scan_index} < count;

  always_ff @(posedge clk) begin
    if (reset)
      scanning <= 1'b0;
    else if (phase[1])
      scanning <= 1'b1;
    else if (scan_index == 3'd7)
      scanning <= 1'b0;

    if (phase[1]) begin
      scan_index  <= '0;
      read_sector <= first_sector;
    end else begin
      scan_index  <= scan_index + 3'd1;
      read_sector <= read_sector == last_sector ? 4'd0 : read_sector + 4'd1;
    end
  end

  assign sector_read_sector = read_sector;
  assign sector_read_parity = parity;

  // Follow each read for the two cycles of list latency
  typedef struct packed {
    logic       active;
    logic       in_scan;
    logic [3:0] sector;
  } read_tag_t;

  read_tag_t read_tag [2];

  always_ff @(posedge clk) begin
    read_tag[0] <= '{active: scanning, in_scan: read_in_scan, sector: read_sector};
    read_tag[1] <= read_tag[0];
  end

  // Take each jet group from the bus a cycle before stage 1 needs it, jets
  // 0 to 5 with event_valid and jets 6 to 11 in the next cycle
  logic signed [11:0] jet_delta_eta [LANES];
  logic signed [10:0] jet_delta_phi [LANES];
  logic [LANES-1:0]   jet_valid;
  logic [6:0]         jet_energy [LANES];

  always_ff @(posedge clk)
    if (event_valid || phase[1])
      for (int j = 0; j < LANES; j++) begin
        jet_delta_eta[j] <= 12'(muon_eta) - 12'(jet_bus[j].eta);
        jet_delta_phi[j] <= muon_phi - jet_bus[j].phi;
        jet_valid[j]     <= jet_bus[j].valid;
        jet_energy[j]    <= jet_bus[j].et;
      end

  // Stage 1: deltas, jets in the two cycles after event_valid
  logic                use_tracks;
  logic                use_jets;
  logic signed [11:0]  delta_eta [LANES];
  logic signed [10:0]  delta_phi [LANES];
  logic [LANES-1:0]    valid_1;
  logic signed [8:0]   d0_1 [LANES];
  logic [3:0]          sigma_1 [LANES];
  logic [6:0]          energy_1 [LANES];
  logic [3:0]          sector_1;
  logic                tracks_1;

  assign use_tracks = read_tag[1].active;
  assign use_jets   = phase[1] || phase[2];

  always_comb
    for (int j = 0; j < LANES; j++) begin
      delta_eta[j] = use_tracks ? 12'(eta) - 12'(sector_read_data[j].eta) : jet_delta_eta[j];
      delta_phi[j] = use_tracks ? phi - sector_read_data[j].phi : jet_delta_phi[j];
    end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      valid_1[j]  <= use_tracks ? read_tag[1].in_scan && sector_read_data[j].valid
                                : use_jets && jet_valid[j];
      d0_1[j]     <= sector_read_data[j].d0;
      sigma_1[j]  <= sector_read_data[j].sigma;
      energy_1[j] <= jet_energy[j];
    end
    sector_1 <= use_tracks ? read_tag[1].sector : {3'b000, phase[2]};
    tracks_1 <= use_tracks;
  end

  // Stage 2: squares, registered on both sides inside the DSP
  logic [23:0]      square_eta [LANES];
  logic [21:0]      square_phi [LANES];
  logic [LANES-1:0] valid_2;
  payload_t         payload_2 [LANES];
  logic [5:0]       pair_base_2;
  logic             tracks_2;

  for (genvar j = 0; j < LANES; j++) begin : g_square
    dsp_multiplier #(.WIDTH_A(12), .WIDTH_B(12)) eta_square (
      .clk, .a(delta_eta[j]), .b(delta_eta[j]), .product(square_eta[j]));
    dsp_multiplier #(.WIDTH_A(11), .WIDTH_B(11)) phi_square (
      .clk, .a(delta_phi[j]), .b(delta_phi[j]), .product(square_phi[j]));
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      logic [9:0] magnitude;
      magnitude    = d0_1[j] < 0 ? 10'(-11'(d0_1[j])) : 10'(d0_1[j]);
      payload_2[j] <= tracks_1 ? {sigma_1[j], magnitude > 10'd255 ? 8'd255 : magnitude[7:0]}
                               : {5'b00000, energy_1[j]};
    end
    valid_2      <= valid_1;
    pair_base_2  <= {sector_1, 1'b0} + {2'b00, sector_1};
    tracks_2     <= tracks_1;
  end

  // Stage 3: the squares again, in the fabric. The multipliers sit in the
  // DSP rows, often far from the rest of the slot, so this stage holds
  // nothing but the route from them.
  logic [21:0]      square_eta_3 [LANES];
  logic [20:0]      square_phi_3 [LANES];
  logic [LANES-1:0] valid_3;
  payload_t         payload_3 [LANES];
  logic [5:0]       pair_base_3;
  logic             tracks_3;

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      square_eta_3[j] <= square_eta[j][21:0];
      square_phi_3[j] <= square_phi[j][20:0];
    end
    valid_3     <= valid_2;
    payload_3   <= payload_2;
    pair_base_3 <= pair_base_2;
    tracks_3    <= tracks_2;
  end

  // Stage 4: distance. The deltas are squared at full width. A square or a
  // sum of 65536 or more marks the pair as distant with dr2 = 65535, which
  // no window or cone accepts. Only a delta beyond 255 squares that high,
  // and saturated it would give 65025 or more and fail the strict tests
  // just the same.
  logic [15:0] dr2_4 [LANES];
  logic [5:0]  pair_4 [GROUPS];
  payload_t    payload_4 [LANES];
  logic        tracks_4;
  logic [15:0] limit_4;

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      logic [16:0] sum;
      sum = {1'b0, square_eta_3[j][15:0]} + {1'b0, square_phi_3[j][15:0]};
      if (!valid_3[j] || |square_eta_3[j][21:16] || |square_phi_3[j][20:16] || sum[16])
        dr2_4[j] <= 16'hFFFF;
      else
        dr2_4[j] <= sum[15:0];
      payload_4[j] <= payload_3[j];
    end
    for (int k = 0; k < GROUPS; k++)
      pair_4[k] <= pair_base_3 + 6'(k);
    tracks_4 <= tracks_3;
    limit_4  <= tracks_3 ? window_square : cone_square;
  end

  // Stage 5: window test and three running minima, lanes 2k and 2k+1 each.
  // Pairs grow with the sector and never repeat within a scan, so
  // (dr2, pair) orders a new candidate against the minimum as the rules
  // require, and the lower lane wins a tie within a cycle.
  logic [LANES-1:0]  accepted_5;
  logic [LANES-1:0]  counted;
  best_t             best [GROUPS];
  logic              clear_best;
  logic [GROUPS-1:0] take_lower;
  logic [GROUPS-1:0] take_either;

  assign clear_best = phase[4] || phase[7];

  always_comb begin
    for (int j = 0; j < LANES; j++)
      accepted_5[j] = below({7'd0, dr2_4[j]}, {7'd0, limit_4});
    for (int k = 0; k < GROUPS; k++) begin
      logic lower_beats_best;
      logic upper_beats_best;
      logic lower_first;
      lower_beats_best = below({1'b0, dr2_4[2*k], pair_4[k]}, {1'b0, best[k].dr2, best[k].pair});
      upper_beats_best = below({1'b0, dr2_4[2*k+1], pair_4[k]}, {1'b0, best[k].dr2, best[k].pair});
      lower_first      = !below({7'd0, dr2_4[2*k+1]}, {7'd0, dr2_4[2*k]});
      take_lower[k]    = lower_beats_best && lower_first;
      take_either[k]   = take_lower[k] || upper_beats_best;
    end
  end

  always_ff @(posedge clk) begin
    counted <= tracks_4 ? accepted_5 : '0;

    // Clear every field, so that the clear is a plain reset and the enable
    // stays one level behind the comparisons
    for (int k = 0; k < GROUPS; k++)
      if (clear_best)
        best[k] <= '{dr2: 16'hFFFF, pair: 6'h3F, upper: 1'b1, accepted: 1'b0, payload: '0};
      else if (take_either[k]) begin
        best[k].dr2      <= take_lower[k] ? dr2_4[2*k] : dr2_4[2*k+1];
        best[k].pair     <= pair_4[k];
        best[k].upper    <= !take_lower[k];
        best[k].accepted <= take_lower[k] ? accepted_5[2*k] : accepted_5[2*k+1];
        best[k].payload  <= take_lower[k] ? payload_4[2*k] : payload_4[2*k+1];
      end
  end

  // Stage 6: reduce the three minima
  logic  zero_before_one;
  logic  zero_before_two;
  logic  one_before_two;
  best_t final_best;

  always_comb begin
    zero_before_one = below({1'b0, best[0].dr2, best[0].pair}, {1'b0, best[1].dr2, best[1].pair});
    zero_before_two = below({1'b0, best[0].dr2, best[0].pair}, {1'b0, best[2].dr2, best[2].pair});
    one_before_two  = below({1'b0, best[1].dr2, best[1].pair}, {1'b0, best[2].dr2, best[2].pair});
    final_best = zero_before_one && zero_before_two ? best[0] : one_before_two ? best[1] : best[2];
  end

  // Count tracks inside the window
  function automatic logic [2:0] ones(input logic [LANES-1:0] bits);
    ones = '0;
    for (int j = 0; j < LANES; j++)
      ones = ones + 3'(bits[j]);
  endfunction

  logic [5:0] window_count;
  logic [5:0] window_count_next;

  assign window_count_next = window_count + 6'(ones(counted));

  always_ff @(posedge clk)
    window_count <= phase[7] ? 6'd0 : window_count_next;

  // Keep the φ of the last valid track read
  // A short event never sets the flag, so the scan-range bit is left out and
  // every lane of a read sector counts. The highest valid lane holds the
  // sector's last track in rank order.
  logic        step_found;
  logic [10:0] step_phi;
  logic        last_found;
  logic [10:0] last_phi;

  always_ff @(posedge clk) begin
    step_found <= 1'b0;
    for (int j = 0; j < LANES; j++)
      if (read_tag[1].active && sector_read_data[j].valid) begin
        step_found <= 1'b1;
        step_phi   <= sector_read_data[j].phi;
      end

    if (phase[1])
      last_found <= 1'b0;
    else if (step_found) begin
      last_found <= 1'b1;
      last_phi   <= step_phi;
    end
  end

  // Flag a scan that stops inside the φ window
  // The registers run free and settle two cycles after the last read, well
  // before match_valid. Both sides are biased by 1024 so that the signed
  // range test runs as two unsigned compares. It needs no saturation,
  // because the window is at most 255.
  logic [10:0] window_low;
  logic [10:0] window_high;
  logic [10:0] last_biased;
  logic        cut_possible;

  always_ff @(posedge clk) begin
    window_low   <= 11'h400 - 11'(window);
    window_high  <= 11'h400 + 11'(window);
    last_biased  <= (phi - last_phi) ^ 11'h400;
    cut_possible <= valid && !few_sectors && last_found;
    scan_cut     <= cut_possible && below({12'd0, window_low}, {12'd0, last_biased})
                    && below({12'd0, last_biased}, {12'd0, window_high});
  end

  // Hold the jet result. The track result leaves without a register, in
  // the cycle of match_valid, so that the kinematics unit addresses its
  // table with it directly. This wins back the cycle of the square register.
  always_ff @(posedge clk)
    if (phase[7]) begin
      jet_found <= final_best.accepted;
      jet_index <= 4'({final_best.pair, final_best.upper});
      jet_dr2   <= final_best.dr2;
      jet_et    <= final_best.payload[6:0];
    end

  assign track_found     = final_best.accepted;
  assign track_index     = {final_best.pair, final_best.upper};
  assign track_dr2       = final_best.dr2;
  assign track_sigma     = final_best.payload[11:8];
  assign track_magnitude = final_best.payload[7:0];
  assign n_window        = window_count_next;

endmodule
