// Boosted-tree scorer

module scorer
  import slt_pkg::*;
#(
  parameter int NF = 8
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          event_start,
  input  logic                          forest_bank_request,
  output logic                          forest_bank_active,

  input  logic                          features_valid,
  input  logic [7:0]                    features [NUM_MUONS][NF],
  output logic                          scores_valid,
  output logic signed [SCORE_BITS-1:0]  scores [NUM_MUONS],

  input  logic                          request,
  input  logic                          write,
  input  logic [15:0]                   address,
  input  logic [31:0]                   write_data,
  output logic                          ack,
  output logic                          error,
  output logic [31:0]                   read_data
);

  localparam int QUALITY_FEATURE = 8;
  localparam int SUM_BITS        = LEAF_BITS + $clog2(NUM_TREES);
  localparam int LAST_SLOT       = NUM_MUONS - 1;

  if (NF != 8 && NF != 9) begin : g_check_nf
    $error("scorer: NF must be 8 or 9");
  end

  // Take the requested bank at every event start. The bank also follows
  // the request throughout a processing reset, so it never has a reset value.
  always_ff @(posedge clk)
    if (reset || event_start)
      forest_bank_active <= forest_bank_request;

  // Enter slot k at k cycles after features_valid
  logic [LAST_SLOT:1]   entry_later;
  logic [LAST_SLOT:0]   entry;

  always_ff @(posedge clk)
    if (reset)
      entry_later <= '0;
    else
      entry_later <= {entry_later[LAST_SLOT-1:1], features_valid};

  assign entry = {entry_later, features_valid};

  // Select the entering candidate
  logic [NF-1:0][7:0] candidate;

  always_comb begin
    candidate = '0;
    for (int slot = 0; slot < NUM_MUONS; slot++)
      for (int f = 0; f < NF; f++)
        candidate[f] |= features[slot][f] & {8{entry[slot]}};

    // The quality code is four bits wide, so the upper bits of feature 8
    // are dropped to keep them out of every feature select.
    if (NF > QUALITY_FEATURE)
      candidate[QUALITY_FEATURE][7:4] = '0;
  end

  // Register the entering candidate beside its select. The features come
  // from eight kinematics slots across the device and go on to every
  // group of trees, which is too far for one cycle with the select between.
  logic [NF-1:0][7:0] entering;

  always_ff @(posedge clk)
    entering <= candidate;

  // Carry the features down the levels, one copy per group of trees. A
  // single copy pulls every tree around it and stretches the level paths.
  // Each copy is a packed vector, because yosys drops the keep attribute
  // of an unpacked array and would merge the copies.
  localparam int FEATURE_GROUPS = 8;
  localparam int GROUP_TREES    = NUM_TREES / FEATURE_GROUPS;

  for (genvar group = 0; group < FEATURE_GROUPS; group++) begin : g_features
    logic [TREE_DEPTH-1:0][NF-1:0][7:0] level_features;

    (* keep *) always_ff @(posedge clk)
      level_features <= {level_features[TREE_DEPTH-2:0], entering};
  end

  // Table writes from the register bus
  logic                   table_write_bank;
  logic [3:0]             table_write_node;
  logic [3:0]             table_write_index;
  logic [7:0]             table_write_threshold;
  logic [LEAF_BITS-1:0]   table_write_leaf;
  logic [TREE_DEPTH-1:0]  table_write_split [NUM_TREES];
  logic [1:0]             table_write_leaf_half [NUM_TREES];

  forest_access access (
    .clk,
    .reset,
    .bank_active           (forest_bank_active),
    .bank_request          (forest_bank_request),
    .request,
    .write,
    .address,
    .write_data,
    .ack,
    .error,
    .read_data,
    .table_write_bank,
    .table_write_node,
    .table_write_index,
    .table_write_threshold,
    .table_write_leaf,
    .table_write_split,
    .table_write_leaf_half
  );

  // Tree engines
  logic signed [LEAF_BITS-1:0] leaves [NUM_TREES];

  for (genvar t = 0; t < NUM_TREES; t++) begin : g_tree
    tree_engine #(.NF(NF)) engine (
      .clk,
      .bank_load       (reset || event_start),
      .bank_request    (forest_bank_request),
      .level_features  (g_features[t / GROUP_TREES].level_features),
      .write_bank      (table_write_bank),
      .write_node      (table_write_node),
      .write_index     (table_write_index),
      .write_threshold (table_write_threshold),
      .write_leaf      (table_write_leaf),
      .write_split     (table_write_split[t]),
      .write_leaf_half (table_write_leaf_half[t]),
      .leaf            (leaves[t])
    );
  end

  // Sum the leaves by fours, then the eight sums by fours. The last two
  // are added in the publishing stage below, together with the saturation,
  // which pays for the entry register above.
  localparam int QUAD_BITS = LEAF_BITS + 2;
  localparam int HALF_BITS = LEAF_BITS + 4;

  logic signed [QUAD_BITS-1:0] quad_sums [NUM_TREES / 4];
  logic signed [HALF_BITS-1:0] half_sums [2];

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_TREES / 4; i++)
      quad_sums[i] <= (QUAD_BITS'(leaves[4 * i]) + QUAD_BITS'(leaves[4 * i + 1]))
                    + (QUAD_BITS'(leaves[4 * i + 2]) + QUAD_BITS'(leaves[4 * i + 3]));
    for (int i = 0; i < 2; i++)
      half_sums[i] <= (HALF_BITS'(quad_sums[4 * i]) + HALF_BITS'(quad_sums[4 * i + 1]))
                    + (HALF_BITS'(quad_sums[4 * i + 2]) + HALF_BITS'(quad_sums[4 * i + 3]));
  end

  logic signed [SUM_BITS-1:0] total;

  assign total = SUM_BITS'(half_sums[0]) + SUM_BITS'(half_sums[1]);

  // Track each candidate through the pipeline
  localparam int STAGES = TREE_DEPTH + 4;

  logic [STAGES-1:0]  stage_valid;
  logic [2:0]         stage_slot [STAGES];

  always_ff @(posedge clk) begin
    stage_valid <= {stage_valid[STAGES-2:0], |entry};
    for (int slot = 0; slot < NUM_MUONS; slot++)
      if (entry[slot])
        stage_slot[0] <= 3'(slot);
    for (int stage = 1; stage < STAGES; stage++)
      stage_slot[stage] <= stage_slot[stage - 1];
    if (reset)
      stage_valid <= '0;
  end

  // Saturate to the score range
  logic signed [SCORE_BITS-1:0] saturated;
  logic [SUM_BITS-SCORE_BITS:0] upper;

  assign upper = total[SUM_BITS-1:SCORE_BITS-1];

  always_comb
    if (upper == '0 || upper == '1)
      saturated = total[SCORE_BITS-1:0];
    else
      saturated = total[SUM_BITS-1] ? {1'b1, {SCORE_BITS-1{1'b0}}} : {1'b0, {SCORE_BITS-1{1'b1}}};

  // Publish all eight scores together
  // The slots enter on consecutive cycles in slot order (entry above), so
  // their results leave in that order and are shifted into staged, which
  // holds slots 0 to 6 in place when the last slot's result comes. The
  // saturated sum then loads two registers of one slot instead of one of
  // eight chosen by the slot number.
  logic signed [SCORE_BITS-1:0] staged [LAST_SLOT];
  logic                         result_valid;
  logic [2:0]                   result_slot;

  assign result_valid = stage_valid[STAGES-1];
  assign result_slot  = stage_slot[STAGES-1];

  always_ff @(posedge clk) begin
    scores_valid <= 1'b0;
    if (result_valid) begin
      for (int slot = 0; slot < LAST_SLOT - 1; slot++)
        staged[slot] <= staged[slot + 1];
      staged[LAST_SLOT-1] <= saturated;
      if (result_slot == 3'(LAST_SLOT)) begin
        for (int slot = 0; slot < LAST_SLOT; slot++)
          scores[slot] <= staged[slot];
        scores[LAST_SLOT] <= saturated;
        scores_valid      <= 1'b1;
      end
    end
    if (reset)
      scores_valid <= 1'b0;
  end

  // Check the order the shift relies on
  // synthesis translate_off
  logic [2:0] next_result_slot;

  initial next_result_slot = '0;

  always_ff @(posedge clk)
    if (reset)
      next_result_slot <= '0;
    else if (result_valid) begin
      if (result_slot != next_result_slot)
        $error("scorer: the result of slot %0d came where slot %0d was due", result_slot, next_result_slot);
      next_result_slot <= result_slot == 3'(LAST_SLOT) ? '0 : result_slot + 3'd1;
    end
  // synthesis translate_on

endmodule
