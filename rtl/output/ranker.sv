// Per-jet candidate ranker

module ranker
  import slt_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  input  logic                          features_valid,
  input  candidate_t                    candidates [NUM_MUONS],
  input  logic                          scores_valid,
  input  logic signed [SCORE_BITS-1:0]  scores [NUM_MUONS],

  output logic                          ranked_next,
  output logic                          ranked_valid,
  output logic [PAYLOAD_BITS-1:0]       payloads [NUM_OUT_LANES]
);

  localparam int RECORD_BITS = $bits(candidate_t);
  localparam int RANK_BITS   = $clog2(NUM_MUONS);

  // Crossbar slices, each with its own decoder
  localparam int SLICES = 5;

  if (2 * RECORD_BITS != PAYLOAD_BITS || 2 * NUM_OUT_LANES != NUM_MUONS) begin : g_check_layout
    $error("ranker: two candidates per lane must fill the payload");
  end
  if (POS_RANKED - POS_SCORES != 3) begin : g_check_latency
    $error("ranker: the ranker takes 3 cycles, POS_RANKED - POS_SCORES is %0d", POS_RANKED - POS_SCORES);
  end

  // Copy the records in
  // The copy is loaded on every cycle, so that every input bit has one load.
  // The candidates hold from features_valid to the next features_valid and
  // the scores from scores_valid to the next, so the copy is current from the
  // cycle after each of them.
  candidate_t           records [NUM_MUONS];
  logic [NUM_MUONS-1:0] valid;
  logic [3:0]           jet [NUM_MUONS];

  for (genvar i = 0; i < NUM_MUONS; i++) begin : g_record
    candidate_t record;

    always_comb begin
      record          = candidates[i];
      record.slot     = 3'(i);
      record.score    = scores[i];
      record.reserved = '0;
    end

    always_ff @(posedge clk)
      records[i] <= record;

    assign valid[i] = records[i].valid;
    assign jet[i]   = records[i].jet;
  end

  // Order by valid bit and jet from the copy, a cycle after the candidates
  // arrive. Pair (j, i) sits at bit j * NUM_MUONS + i. The pair vectors are
  // flat because Icarus cannot index two packed dimensions with loop
  // variables.
  localparam int PAIRS = NUM_MUONS * NUM_MUONS;

  logic             records_fresh;
  logic [PAIRS-1:0] group_ahead;
  logic [PAIRS-1:0] group_equal;

  always_ff @(posedge clk) begin
    records_fresh <= features_valid;
    if (records_fresh)
      for (int j = 0; j < NUM_MUONS; j++)
        for (int i = 0; i < NUM_MUONS; i++) begin
          group_ahead[j * NUM_MUONS + i] <= (valid[j] && !valid[i]) || (valid[j] == valid[i] && jet[j] < jet[i]);
          group_equal[j * NUM_MUONS + i] <= valid[j] == valid[i] && jet[j] == jet[i];
        end
  end

  // Compare the scores of every pair on its own carry chain. Equal scores
  // go to the lower slot, which makes every rank distinct.
  // The compares read the scores from the copy, a cycle after scores_valid,
  // because the scorer's registers sit far from the ranker: route 20 at
  // grade 7 seed 1 missed clk_proc by 0.869 ns from a score through 5.2 ns
  // of routing, the compare and the count to a rank.
  logic [PAIRS-1:0] lower_wins;

  always_comb
    for (int a = 0; a < NUM_MUONS; a++)
      for (int b = 0; b < NUM_MUONS; b++) begin
        logic signed [SCORE_BITS:0] difference;
        difference = (SCORE_BITS + 1)'(records[a].score) - (SCORE_BITS + 1)'(records[b].score);
        lower_wins[a * NUM_MUONS + b] = a < b && !difference[SCORE_BITS];
      end

  // Count the candidates ahead of each one
  logic [PAIRS-1:0]     ahead;
  logic [RANK_BITS-1:0] count [NUM_MUONS];

  always_comb
    for (int i = 0; i < NUM_MUONS; i++) begin
      count[i] = '0;
      for (int j = 0; j < NUM_MUONS; j++) begin
        if (j < i)
          ahead[j * NUM_MUONS + i] = group_ahead[j * NUM_MUONS + i]
                                  || (group_equal[j * NUM_MUONS + i] && lower_wins[j * NUM_MUONS + i]);
        else if (j > i)
          ahead[j * NUM_MUONS + i] = group_ahead[j * NUM_MUONS + i]
                                  || (group_equal[j * NUM_MUONS + i] && !lower_wins[i * NUM_MUONS + j]);
        else
          ahead[j * NUM_MUONS + i] = 1'b0;
        count[i] += RANK_BITS'(ahead[j * NUM_MUONS + i]);
      end
    end

  // Register the ranks
  // The ranks are loaded on every cycle, so that the strobe has one load.
  // The scores and the group order hold across scores_valid, so the ranks
  // seen with the load strobes, two cycles after scores_valid, are those of
  // the copy taken in the cycle after it.
  logic [RANK_BITS-1:0] rank [NUM_MUONS];
  logic [NUM_MUONS-1:0] rankable;
  logic                 scores_copied;

  always_ff @(posedge clk) begin
    rank          <= count;
    rankable      <= valid;
    scores_copied <= scores_valid && !reset;
  end

  // Split the crossbar into slices of record bits
  // Each slice decodes the ranks into its own selects and has its own load
  // strobe, so that no select drives more than about 20 loads. The slices
  // are kept as separate modules, because synthesis merges identical logic
  // inside one module even when it carries a keep attribute.
  localparam int SPARE_BITS = $bits(records[0].reserved);
  localparam int LIVE_BITS  = RECORD_BITS - SPARE_BITS;

  function automatic int slice_low(int slice);
    return SPARE_BITS + slice * LIVE_BITS / SLICES;
  endfunction

  logic              ranking;
  logic [SLICES-1:0] load;
  candidate_t        ranked [NUM_MUONS];

  assign ranking = scores_copied && !reset;

  // Tell the output buffer a cycle ahead of the payloads, so that its
  // handshake toggles at the edge that loads them. The strobe is a register
  // of its own, loaded as the slices' strobes are.
  (* keep *)
  always_ff @(posedge clk)
    ranked_next <= ranking;

  for (genvar i = 0; i < NUM_MUONS; i++) begin : g_spare
    assign ranked[i][SPARE_BITS-1:0] = '0;
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int LOW   = slice_low(slice);
    localparam int WIDTH = slice_low(slice + 1) - LOW;

    logic [WIDTH-1:0] bits [NUM_MUONS];
    logic [WIDTH-1:0] ranked_bits [NUM_MUONS];

    for (genvar i = 0; i < NUM_MUONS; i++) begin : g_record
      assign bits[i] = records[i][LOW +: WIDTH];
      assign ranked[i][LOW +: WIDTH] = ranked_bits[i];
    end

    ranker_slice #(.WIDTH(WIDTH)) crossbar (
      .clk,
      .ranking,
      .rank,
      .rankable,
      .bits,
      .load        (load[slice]),
      .ranked_bits
    );
  end

  // Register the payloads, each slice on its own load strobe. The first
  // slice also loads the reserved bits.
  always_ff @(posedge clk) begin
    ranked_valid <= load[0] && !reset;
    for (int slice = 0; slice < SLICES; slice++)
      if (load[slice])
        for (int r = 0; r < NUM_MUONS; r++)
          for (int bit_index = slice > 0 ? slice_low(slice) : 0; bit_index < slice_low(slice + 1); bit_index++)
            payloads[r / 2][RECORD_BITS * (1 - r % 2) + bit_index] <= ranked[r][bit_index];
  end

endmodule

// Ranker crossbar slice

// verilator lint_off DECLFILENAME
(* keep_hierarchy *)
module ranker_slice
  import slt_pkg::*;
#(
  parameter int WIDTH = 1
)(
  input  logic                         clk,
  input  logic                         ranking,
  input  logic [$clog2(NUM_MUONS)-1:0] rank [NUM_MUONS],
  input  logic [NUM_MUONS-1:0]         rankable,
  input  logic [WIDTH-1:0]             bits [NUM_MUONS],
  output logic                         load,
  output logic [WIDTH-1:0]             ranked_bits [NUM_MUONS]
);

  localparam int RANK_BITS = $clog2(NUM_MUONS);

  always_ff @(posedge clk)
    load <= ranking;

  // Choose the slot of each rank. An invalid candidate is never chosen, so
  // its place in the payload stays zero.
  logic [NUM_MUONS-1:0] chosen [NUM_MUONS];

  always_comb
    for (int r = 0; r < NUM_MUONS; r++)
      for (int i = 0; i < NUM_MUONS; i++)
        chosen[r][i] = rankable[i] && rank[i] == RANK_BITS'(r);

  // Route each record to its rank
  always_comb
    for (int r = 0; r < NUM_MUONS; r++) begin
      ranked_bits[r] = '0;
      for (int i = 0; i < NUM_MUONS; i++)
        ranked_bits[r] |= bits[i] & {WIDTH{chosen[r][i]}};
    end

endmodule
