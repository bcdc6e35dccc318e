// Register bus decoder and clk_eth registers

module register_bus #(
  parameter int          NF               = 8,
  parameter int          CYCLES_PER_EVENT = 45,
  parameter int          GRADE            = 8,
  parameter logic [31:0] IP_ADDRESS       = 32'hC0A8_0A01
) (
  input  logic        clk_eth,
  input  logic        reset,

  input  logic [8:0][1:0] drop_gray,

  input  logic        bus_request,
  input  logic        bus_write,
  input  logic [15:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  output logic        bus_ack,
  output logic        bus_error,
  output logic [31:0] bus_read_data,

  output logic        processing_start,
  input  logic        processing_done,
  input  logic        processing_error,
  input  logic [31:0] processing_read_data,
  input  logic        processing_in_reset,

  output logic        management_start,
  input  logic        management_done,
  input  logic        management_error,
  input  logic [31:0] management_read_data
);

  localparam logic [15:0] BOARD_ID      = 16'h0000;
  localparam logic [15:0] BUILD         = 16'h0001;
  localparam logic [15:0] SCRATCH       = 16'h0002;
  localparam logic [15:0] STATUS        = 16'h0003;
  localparam logic [15:0] IP_REGISTER   = 16'h0004;
  localparam logic [15:0] FOREST_SELECT = 16'h0012;
  localparam logic [15:0] DROP_FIRST    = 16'h0030;
  localparam logic [15:0] DROP_LAST     = 16'h0038;
  localparam logic [15:0] MDIO_COMMAND  = 16'h0040;
  localparam logic [15:0] PHY_CONTROL   = 16'h0042;

  localparam logic [31:0] BOARD_ID_VALUE = 32'h534C5431;
  localparam logic [31:0] BUILD_VALUE    = {23'd0, GRADE == 7, 4'(CYCLES_PER_EVENT - 40), 4'(NF)};

  logic in_reset;

  control_synchronizer #(.INIT(1'b1)) reset_sync (
    .clk (clk_eth),
    .in  (reset),
    .out (in_reset)
  );

  // Count drops from the receive side. Each cause steps a two-bit Gray
  // counter in clk_rx, and frames end at least three clk_rx cycles apart,
  // so a counter here moves by at most one step per cycle. A write that
  // meets a drop leaves a count of one.
  logic [8:0][1:0]  drop_gray_eth;
  logic [8:0][1:0]  drop_seen;
  logic [8:0][15:0] drop_count;
  logic [8:0]       drop_clear;
  logic [3:0]       drop_select;

  control_synchronizer #(.WIDTH(18)) drop_sync (
    .clk (clk_eth),
    .in  (drop_gray),
    .out (drop_gray_eth)
  );

  always_ff @(posedge clk_eth)
    for (int i = 0; i < 9; i++) begin
      drop_seen[i] <= drop_gray_eth[i];
      if (in_reset)
        drop_count[i] <= '0;
      else if (drop_clear[i])
        drop_count[i] <= 16'(drop_seen[i] != drop_gray_eth[i]);
      else if (drop_seen[i] != drop_gray_eth[i] && drop_count[i] != 16'hFFFF)
        drop_count[i] <= drop_count[i] + 1'b1;
    end

  // Decode the address a cycle ahead, it is stable while the request is high.
  // The request and its fields are first copied into registers of this
  // block, which the decode, the state machine, the scratch register and both
  // bridges read, so that the routes from the executor across the die end on
  // flip-flops (route 26, grade 7 seed 4: the executor's address through five
  // levels and 7.0 ns of routing into the decode, -0.542 ns). The executor's
  // own copies are placed beside it by the floorplan, so these routes are
  // long. The request flag is copied with the fields, so the state machine
  // sees it in the cycle that the copied address is first valid, and the
  // answer comes in the same cycle after the request as when the flag was
  // read straight from the executor and a state waited for the copy.
  logic [15:0] decode_address;
  logic [31:0] scratch;
  logic        local_register;
  logic        read_only_register;
  logic [31:0] local_value;
  logic [15:0] drop_value;
  logic        drop_register;
  logic [2:0]  low_address;
  logic processing_register;
  logic management_register;
  logic select_register;

  logic request_seen;

  initial begin
    request_seen = 1'b0;
    drop_seen    = '0;
    drop_clear   = '0;
  end

  always_ff @(posedge clk_eth) begin
    request_seen       <= bus_request;
    request_write      <= bus_write;
    request_address    <= bus_address;
    request_write_data <= bus_write_data;
  end

  assign decode_address = request_address;

  always_ff @(posedge clk_eth) begin
    local_register      <= decode_address == BOARD_ID || decode_address == BUILD || decode_address == SCRATCH
                        || decode_address == IP_REGISTER;
    read_only_register  <= decode_address == BOARD_ID || decode_address == BUILD || decode_address == IP_REGISTER;
    drop_register       <= decode_address >= DROP_FIRST && decode_address <= DROP_LAST;
    drop_select         <= decode_address[3:0];
    management_register <= decode_address == STATUS || decode_address == FOREST_SELECT
                        || (decode_address >= MDIO_COMMAND && decode_address <= PHY_CONTROL);
    select_register     <= decode_address == FOREST_SELECT;
    low_address         <= decode_address[2:0];
    processing_register <= decode_address == 16'h0010 || decode_address == 16'h0011
                        || (decode_address >= 16'h0020 && decode_address <= 16'h0024)
                        || decode_address[15:8] == 8'h01
                        || (decode_address >= 16'h2000 && decode_address <= 16'h2002)
                        || (decode_address >= 16'h4000 && decode_address <= 16'h47FF)
                        || decode_address[15];
  end

  // Pick the local read data a cycle after the decode
  always_ff @(posedge clk_eth) begin
    drop_value <= drop_count[drop_select];
    case (low_address)
      BOARD_ID[2:0]: local_value <= BOARD_ID_VALUE;
      BUILD[2:0]:    local_value <= BUILD_VALUE;
      SCRATCH[2:0]:  local_value <= scratch;
      default:       local_value <= IP_ADDRESS;
    endcase
  end

  // Serve one request at a time, the decode taking two cycles
  typedef enum logic [2:0] {IDLE, SETTLE, DECODE, PROCESSING, MANAGEMENT} state_t;

  state_t      state;

  // Hold off a served request until it drops. The executor registers the
  // answer before it reads it, so its request stays high for two cycles
  // after bus_ack, and its copy here for three.
  logic served;

  initial served = 1'b0;

  always_ff @(posedge clk_eth)
    if (in_reset || !request_seen)
      served <= 1'b0;
    else if (bus_ack)
      served <= 1'b1;

  // Pick the counter that a write clears in the cycle before the decode
  always_ff @(posedge clk_eth)
    for (int i = 0; i < 9; i++)
      drop_clear[i] <= state == SETTLE && drop_register && request_write && drop_select == 4'(i);

  always_ff @(posedge clk_eth) begin
    bus_ack          <= 1'b0;
    bus_error        <= 1'b0;
    bus_read_data    <= '0;
    processing_start <= 1'b0;
    management_start <= 1'b0;

    if (in_reset) begin
      state   <= IDLE;
      scratch <= '0;
    end else begin
      case (state)
        IDLE:
          if (request_seen && !bus_ack && !served)
            state <= SETTLE;

        SETTLE:
          state <= DECODE;

        DECODE: begin
          state <= IDLE;
          if (local_register) begin
            bus_ack       <= 1'b1;
            bus_error     <= request_write && read_only_register;
            bus_read_data <= request_write ? '0 : local_value;
            if (request_write && !read_only_register)
              scratch <= request_write_data;
          end else if (drop_register) begin
            bus_ack <= 1'b1;
            if (!request_write)
              bus_read_data <= {16'd0, drop_value};
          end else if (processing_register) begin
            processing_start <= 1'b1;
            state            <= PROCESSING;
          end else if (management_register) begin
            // Refuse a forest select here while the processing domain is
            // in reset, so that the outcome does not depend on how fast
            // the management domain sees the reset
            if (request_write && select_register && processing_in_reset) begin
              bus_ack   <= 1'b1;
              bus_error <= 1'b1;
            end else begin
              management_start <= 1'b1;
              state            <= MANAGEMENT;
            end
          end else begin
            bus_ack   <= 1'b1;
            bus_error <= 1'b1;
          end
        end

        PROCESSING:
          if (processing_done) begin
            bus_ack       <= 1'b1;
            bus_error     <= processing_error;
            bus_read_data <= processing_error || request_write ? '0 : processing_read_data;
            state         <= IDLE;
          end

        MANAGEMENT:
          if (management_done) begin
            bus_ack       <= 1'b1;
            bus_error     <= management_error;
            bus_read_data <= management_error || request_write ? '0 : management_read_data;
            state         <= IDLE;
          end

        default:
          state <= IDLE;
      endcase
    end
  end

endmodule
