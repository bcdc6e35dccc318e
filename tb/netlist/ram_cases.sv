// Block RAM cases for the DP16KD model

// Elastic buffer pattern, 64 x 36 on two clocks
module ram_elastic (
  input  logic        write_clock,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [35:0] write_data,
  input  logic        read_clock,
  input  logic [5:0]  read_address,
  output logic [35:0] read_data
);
  (* ram_style = "block" *)
  logic [35:0] words [64];

  initial begin
    for (int i = 0; i < 64; i++)
      words[i] = '0;
    read_data = '0;
  end

  always_ff @(posedge write_clock)
    if (write)
      words[write_address] <= write_data;

  always_ff @(posedge read_clock)
    read_data <= words[read_address];

endmodule

// Forest shadow pattern, 2048 x 12 read before write
module ram_shadow (
  input  logic        clk,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [11:0] write_data,
  output logic [11:0] read_data
);
  logic [11:0] words [2 ** 11];

  always_ff @(posedge clk) begin
    if (write)
      words[address] <= write_data;
    read_data <= words[address];
  end

endmodule

// Every memory shape of the board on two clocks
module ram_cases
  import slt_pkg::*;
(
  input  logic         clock_a,
  input  logic         clock_b,
  input  logic [255:0] stimulus_a,
  input  logic [255:0] stimulus_b,
  output logic [255:0] response
);

  // Sector list, true dual port on one clock
  list_word_t list_read_a;
  list_word_t list_read_b;

  list_memory lists (
    .clk          (clock_a),
    .write_enable (stimulus_a[0]),
    .address_a    (stimulus_a[5:1]),
    .address_b    (stimulus_a[10:6]),
    .write_data_a (list_word_t'(stimulus_a[46:11])),
    .write_data_b (list_word_t'(stimulus_a[82:47])),
    .read_data_a  (list_read_a),
    .read_data_b  (list_read_b)
  );

  // Spy memory with its read clear
  logic [17:0] spy_read;

  spy_memory spy (
    .clk          (clock_a),
    .address_a    (stimulus_a[92:83]),
    .write_a      (stimulus_a[93]),
    .write_data_a (stimulus_a[111:94]),
    .read_a       (stimulus_a[112]),
    .read_clear_a (stimulus_a[113] & stimulus_a[114]),
    .read_data_a  (spy_read),
    .address_b    (stimulus_a[124:115]),
    .write_b      (stimulus_a[125]),
    .write_data_b (stimulus_a[143:126])
  );

  // Loaded tables
  logic [8:0] sine_a;
  logic [8:0] sine_b;
  logic [7:0] ips_a;
  logic [7:0] ips_b;

  lookup_table #(.DEPTH(1024), .WIDTH(9), .FILE("rtl/match/sine_table.hex")) sine (
    .clk       (clock_a),
    .address_a (stimulus_a[153:144]),
    .address_b (stimulus_a[163:154]),
    .data_a    (sine_a),
    .data_b    (sine_b)
  );

  lookup_table #(.DEPTH(4096), .WIDTH(8), .FILE("rtl/match/ips_table.hex")) ips (
    .clk       (clock_a),
    .address_a (stimulus_a[175:164]),
    .address_b (stimulus_a[187:176]),
    .data_a    (ips_a),
    .data_b    (ips_b)
  );

  // Control byte RAM, written on clock A and read on clock B
  logic [7:0] control_read;

  control_ram #(.ADDRESS_BITS(11)) control (
    .write_clock   (clock_a),
    .write         (stimulus_a[188]),
    .write_address (stimulus_a[199:189]),
    .write_data    (stimulus_a[207:200]),
    .read_clock    (clock_b),
    .read          (stimulus_b[0]),
    .read_address  (stimulus_b[11:1]),
    .read_data     (control_read)
  );

  // Elastic buffer and forest shadow
  logic [35:0] elastic_read;
  logic [11:0] shadow_read;

  ram_elastic elastic (
    .write_clock   (clock_a),
    .write         (stimulus_a[208]),
    .write_address (stimulus_a[214:209]),
    .write_data    ({stimulus_a[250:215]}),
    .read_clock    (clock_b),
    .read_address  (stimulus_b[17:12]),
    .read_data     (elastic_read)
  );

  ram_shadow shadow (
    .clk        (clock_b),
    .write      (stimulus_b[18]),
    .address    (stimulus_b[29:19]),
    .write_data (stimulus_b[41:30]),
    .read_data  (shadow_read)
  );

  assign response = {
    56'b0, shadow_read, elastic_read, control_read, ips_b, ips_a, sine_b, sine_a, spy_read,
    list_read_b, list_read_a
  };

endmodule
