// Sector lists

module sector_lists
  import slt_pkg::*;
(
  input  logic                       clk,

  input  logic                       write_enable,
  input  logic                       write_parity,
  input  logic [3:0]                 write_sector [2],
  input  list_word_t                 write_data [2][NUM_LISTS],

  input  logic [3:0]                 sector_read_sector [NUM_MUONS],
  input  logic                       sector_read_parity [NUM_MUONS],
  output list_word_t [NUM_LISTS-1:0] sector_read_data [NUM_MUONS]
);

  localparam int REPLICAS = NUM_MUONS / 2;

  // Gate the write data with the enable
  // A port writes only with write_enable, so no stored word changes, and no
  // flip-flop drives a block RAM data input without a LUT and its routing
  // between (route 29, grade 7 seed 3: write_choice straight into DIB9, hold
  // missed by 72 ps).
  list_word_t write_word [2][NUM_LISTS];

  always_comb
    for (int port = 0; port < 2; port++)
      for (int list = 0; list < NUM_LISTS; list++)
        write_word[port][list] = write_enable ? write_data[port][list] : '0;

  for (genvar replica = 0; replica < REPLICAS; replica++) begin : g_replica
    // Share the ports between the write phase and two matcher slots
    // A read presented during the write phase returns the word of the last
    // read, because both ports are busy writing.
    logic [4:0] address_a;
    logic [4:0] address_b;

    assign address_a = write_enable ? {write_parity, write_sector[0]}
                                    : {sector_read_parity[2 * replica], sector_read_sector[2 * replica]};
    assign address_b = write_enable ? {write_parity, write_sector[1]}
                                    : {sector_read_parity[2 * replica + 1], sector_read_sector[2 * replica + 1]};

    // Read through the block RAM output registers, list 0 in the low bits
    for (genvar list = 0; list < NUM_LISTS; list++) begin : g_list
      list_memory list_ram (
        .clk,
        .write_enable,
        .address_a,
        .address_b,
        .write_data_a (write_word[0][list]),
        .write_data_b (write_word[1][list]),
        .read_data_a  (sector_read_data[2 * replica][list]),
        .read_data_b  (sector_read_data[2 * replica + 1][list])
      );
    end
  end

endmodule
