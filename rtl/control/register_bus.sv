// Register bus decoder and clk_eth registers

module register_bus #(
  parameter int NF               = 8,
  parameter int CYCLES_PER_EVENT = 45,
  parameter int GRADE            = 8
) (
  input  logic        clk_eth,
  input  logic        reset,

  input  logic        bus_request,
  input  logic        bus_write,
  input  logic [15:0] bus_address,
  input  logic [31:0] bus_write_data,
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
  localparam logic [15:0] FOREST_SELECT = 16'h0012;

  localparam logic [31:0] BOARD_ID_VALUE = 32'h534C5431;
  localparam logic [31:0] BUILD_VALUE    = {23'd0, GRADE == 7, 4'(CYCLES_PER_EVENT - 40), 4'(NF)};

  logic in_reset;

  control_synchronizer #(.INIT(1'b1)) reset_sync (
    .clk (clk_eth),
    .in  (reset),
    .out (in_reset)
  );

  // Decode the address a cycle ahead, it is stable while the request is high
  logic local_register;
  logic processing_register;
  logic management_register;
  logic select_register;

  always_ff @(posedge clk_eth) begin
    local_register      <= bus_address == BOARD_ID || bus_address == BUILD || bus_address == SCRATCH;
    management_register <= bus_address == STATUS || bus_address == FOREST_SELECT;
    select_register     <= bus_address == FOREST_SELECT;
    processing_register <= bus_address == 16'h0010 || bus_address == 16'h0011
                        || (bus_address >= 16'h0020 && bus_address <= 16'h0023)
                        || bus_address[15:8] == 8'h01
                        || (bus_address >= 16'h2000 && bus_address <= 16'h2002)
                        || (bus_address >= 16'h4000 && bus_address <= 16'h47FF)
                        || bus_address[15];
  end

  // Serve one request at a time
  typedef enum logic [1:0] {IDLE, DECODE, PROCESSING, MANAGEMENT} state_t;

  state_t      state;
  logic [31:0] scratch;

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
        // The request is still high in the cycle of bus_ack
        IDLE:
          if (bus_request && !bus_ack)
            state <= DECODE;

        DECODE: begin
          state <= IDLE;
          if (local_register) begin
            bus_ack <= 1'b1;
            case (bus_address)
              BOARD_ID: begin
                bus_error     <= bus_write;
                bus_read_data <= bus_write ? '0 : BOARD_ID_VALUE;
              end
              BUILD: begin
                bus_error     <= bus_write;
                bus_read_data <= bus_write ? '0 : BUILD_VALUE;
              end
              default:
                if (bus_write)
                  scratch <= bus_write_data;
                else
                  bus_read_data <= scratch;
            endcase
          end else if (processing_register) begin
            processing_start <= 1'b1;
            state            <= PROCESSING;
          end else if (management_register) begin
            // Refuse a forest select here while the processing domain is
            // in reset, so that the outcome does not depend on how fast
            // the management domain sees the reset
            if (bus_write && select_register && processing_in_reset) begin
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
            bus_read_data <= processing_error || bus_write ? '0 : processing_read_data;
            state         <= IDLE;
          end

        MANAGEMENT:
          if (management_done) begin
            bus_ack       <= 1'b1;
            bus_error     <= management_error;
            bus_read_data <= management_error || bus_write ? '0 : management_read_data;
            state         <= IDLE;
          end

        default:
          state <= IDLE;
      endcase
    end
  end

endmodule
