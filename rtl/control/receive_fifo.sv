// Receive buffer, clk_rx to clk_eth

module receive_fifo #(
  parameter int ADDRESS_BITS = 11
) (
  input  logic        clk_rx,
  input  logic        open_entry,
  input  logic        write,
  input  logic [7:0]  write_data,
  output logic        full,
  input  logic        close_entry,
  input  logic [15:0] header,

  input  logic        clk_eth,
  input  logic        read,
  output logic [7:0]  read_data,
  output logic        available,
  output logic [11:0] level,
  input  logic        release_frame,
  input  logic        restore,
  output logic        frame_open
);

  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  localparam pointer_t FULL_LEVEL = pointer_t'(2 ** ADDRESS_BITS - 2);

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t value;
    value[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  pointer_t   write_address;
  pointer_t   commit_address;
  pointer_t   published;
  pointer_t   published_gray;
  pointer_t   read_address;
  pointer_t   release_target;
  pointer_t   released;
  pointer_t   released_gray;
  logic       full_level;
  pointer_t   released_rx;
  pointer_t   published_eth;
  logic [1:0] closing;
  logic [7:0] header_high;
  logic [7:0] header_low;

  // The pointers are never reset, so that the buffer stays coherent through
  // a reset of either side
  initial begin
    write_address  = '0;
    commit_address = '0;
    published      = '0;
    published_gray = '0;
    read_address   = '0;
    release_target = '0;
    released       = '0;
    released_gray  = '0;
    full_level     = 1'b0;
    released_rx    = '0;
    published_eth  = '0;
    available      = 1'b0;
    level          = '0;
    closing        = '0;
    header_high    = '0;
    header_low     = '0;
  end

  // Write the header into the two bytes kept free at the start of the entry
  logic                    ram_write;
  logic [ADDRESS_BITS-1:0] ram_address;
  logic [7:0]              ram_data;

  always_comb begin
    ram_write   = write;
    ram_address = write_address[ADDRESS_BITS-1:0];
    ram_data    = write_data;
    if (closing[0]) begin
      ram_write   = 1'b1;
      ram_address = commit_address[ADDRESS_BITS-1:0];
      ram_data    = header_high;
    end else if (closing[1]) begin
      ram_write   = 1'b1;
      ram_address = commit_address[ADDRESS_BITS-1:0] + 1'b1;
      ram_data    = header_low;
    end
  end

  control_ram #(.ADDRESS_BITS(ADDRESS_BITS)) storage (
    .write_clock   (clk_rx),
    .write         (ram_write),
    .write_address (ram_address),
    .write_data    (ram_data),
    .read_clock    (clk_eth),
    .read          (1'b1),
    .read_address  (read_address[ADDRESS_BITS-1:0]),
    .read_data     (read_data)
  );

  // Write side. An entry becomes visible only when it is closed, and the
  // published pointer then walks up to the commit point one step per cycle,
  // so its Gray code never changes by more than one bit at a time.
  pointer_t released_gray_rx;

  control_synchronizer #(.WIDTH(POINTER_BITS)) released_sync (
    .clk (clk_rx),
    .in  (released_gray),
    .out (released_gray_rx)
  );

  // Flag full two bytes early, because the flag is registered and the
  // writer registers its request once more
  always_ff @(posedge clk_rx) begin
    released_rx <= from_gray(released_gray_rx);
    full_level  <= write_address - released_rx >= FULL_LEVEL;
  end

  assign full = full_level;

  always_ff @(posedge clk_rx) begin
    closing <= {closing[0], close_entry};
    if (close_entry)
      {header_high, header_low} <= header;

    if (open_entry)
      write_address <= commit_address + pointer_t'(2);
    else if (write)
      write_address <= write_address + 1'b1;

    if (closing[1])
      commit_address <= write_address;

    if (published != commit_address) begin
      published      <= published + 1'b1;
      published_gray <= to_gray(published + 1'b1);
    end
  end

  // Read side, two cycles from address to data. Space is handed back one
  // step per cycle up to the end of the last released entry.
  pointer_t published_gray_eth;

  control_synchronizer #(.WIDTH(POINTER_BITS)) published_sync (
    .clk (clk_eth),
    .in  (published_gray),
    .out (published_gray_eth)
  );

  always_ff @(posedge clk_eth)
    published_eth <= from_gray(published_gray_eth);

  assign frame_open = read_address != release_target;

  // Register the flag that a byte can be read, comparing both read
  // addresses that the next cycle can hold. The published pointer it uses
  // is a cycle old, which only delays a read.
  pointer_t read_following;
  logic     now_differs;
  logic     following_differs;

  initial read_following = pointer_t'(1);

  assign now_differs       = read_address != published_eth;
  assign following_differs = read_following != published_eth;

  always_ff @(posedge clk_eth) begin
    if (restore) begin
      read_address   <= release_target;
      read_following <= release_target + 1'b1;
    end else if (read) begin
      read_address   <= read_following;
      read_following <= read_following + 1'b1;
    end

    available <= !restore && (read ? following_differs : now_differs);
    level     <= 12'(published_eth - read_address);

    if (release_frame)
      release_target <= read_address;

    if (released != release_target) begin
      released      <= released + 1'b1;
      released_gray <= to_gray(released + 1'b1);
    end
  end

endmodule
