// Forest table register target

module forest_access
  import slt_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        bank_active,
  input  logic                        bank_request,

  input  logic                        request,
  input  logic                        write,
  input  logic [15:0]                 address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                 write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        ack,
  output logic                        error,
  output logic [31:0]                 read_data,

  output logic                        table_write_bank,
  output logic [3:0]                  table_write_node,
  output logic [3:0]                  table_write_index,
  output logic [7:0]                  table_write_threshold,
  output logic [LEAF_BITS-1:0]        table_write_leaf,
  output logic [TREE_DEPTH-1:0]       table_write_split [NUM_TREES],
  output logic [1:0]                  table_write_leaf_half [NUM_TREES]
);

  localparam logic [15:0] FOREST_BASE = 16'h4000;
  localparam int TABLES = TREE_DEPTH + 2;

  // Decode the request
  logic       selected;
  logic       bank;
  logic [4:0] tree;
  logic [4:0] node;
  logic       refused;
  logic [TABLES-1:0] table_select;

  assign selected = request && address[15:11] == FOREST_BASE[15:11];
  assign bank     = address[10];
  assign tree     = address[9:5];
  assign node     = address[4:0];

  // Refuse node 0, and any write while the bank is in use or being selected
  assign refused = node == 0 || (write && (bank == bank_active || bank_request != bank_active));

  always_comb begin
    table_select = '0;
    for (int level = 0; level < TREE_DEPTH; level++)
      table_select[level] = (node >> level) == 5'd1;
    table_select[TREE_DEPTH]     = node[4] && !node[0];
    table_select[TREE_DEPTH + 1] = node[4] && node[0];
  end

  // Register the operation
  logic                    operation_valid;
  logic                    operation_write;
  logic                    operation_refused;
  logic [10:0]             operation_address;
  logic [LEAF_BITS-1:0]    operation_data;
  logic [NUM_TREES-1:0]    operation_tree;
  logic [TABLES-1:0]       operation_table;

  initial operation_valid = 1'b0;

  always_ff @(posedge clk) begin
    operation_valid   <= selected && !reset;
    operation_write   <= write;
    operation_refused <= refused;
    operation_address <= address[10:0];
    operation_data    <= write_data[LEAF_BITS-1:0];
    operation_tree    <= NUM_TREES'(1) << tree;
    operation_table   <= table_select;
  end

  // Write the engine tables
  logic table_write;

  assign table_write = operation_valid && operation_write && !operation_refused;

  assign table_write_bank      = operation_address[10];
  assign table_write_node      = operation_address[3:0];
  assign table_write_index     = operation_data[11:8];
  assign table_write_threshold = operation_data[7:0];
  assign table_write_leaf      = operation_data;

  for (genvar t = 0; t < NUM_TREES; t++) begin : g_tree_enable
    assign table_write_split[t] =
      {TREE_DEPTH{table_write && operation_tree[t]}} & operation_table[TREE_DEPTH-1:0];
    assign table_write_leaf_half[t] =
      {2{table_write && operation_tree[t]}} & operation_table[TABLES-1:TREE_DEPTH];
  end

  // Keep a block RAM copy of both banks for reads, because the engine
  // tables have no spare read port.
  logic [LEAF_BITS-1:0] shadow [2 ** 11];
  logic [LEAF_BITS-1:0] shadow_data;

  always_ff @(posedge clk) begin
    if (table_write)
      shadow[operation_address] <= operation_data;
    shadow_data <= shadow[operation_address];
  end

  // Answer two cycles after the operation
  logic response_valid;
  logic response_read;
  logic response_refused;
  logic response_leaf;

  initial begin
    response_valid = 1'b0;
    ack            = 1'b0;
    error          = 1'b0;
  end

  always_ff @(posedge clk) begin
    response_valid   <= operation_valid && !reset;
    response_read    <= !operation_write;
    response_refused <= operation_refused;
    response_leaf    <= operation_address[4];
  end

  always_ff @(posedge clk) begin
    ack       <= response_valid && !reset;
    error     <= response_valid && response_refused && !reset;
    read_data <= '0;
    if (response_read && !response_refused)
      read_data <= response_leaf ? 32'(signed'(shadow_data)) : 32'(shadow_data);
  end

endmodule
