// Control path top

module control_block #(
  parameter logic [31:0] IP_ADDRESS = 32'hC0A8_0A01,
  parameter int NF                = 8,
  parameter int CYCLES_PER_EVENT  = 45,
  parameter int GRADE             = 8,
  parameter int POWER_UP_CYCLES   = 250,
  parameter int PHY_RESET_CYCLES  = 250_000,
  parameter int PHY_SETTLE_CYCLES = 25_000,
  parameter int ABSENT_CYCLES     = 25,
  parameter int PRESENT_CYCLES    = 2_500,
  parameter int STEP_CYCLES       = 16,
  parameter int ACTIVITY_CYCLES   = 1_250_000
) (
  input  logic        clk_mgmt,
  input  logic        clk_bx,
  input  logic        clk_eth,
  input  logic        clk_rx,
  input  logic        clk_proc,
  input  logic        eth_reset,
  input  logic        rx_reset,
  input  logic        processing_reset,
  input  logic        processing_power_up_reset,

  output logic        power_up_reset,
  output logic        left_reset_request,
  output logic        right_reset_request,
  output logic        processing_reset_request,
  output logic        phase_clear,
  output logic        output_reset_request,
  output logic        eth_reset_request,
  output logic        rx_reset_request,
  output logic        pll_reset,
  input  logic        left_pll_locked,
  input  logic        right_pll_locked,
  input  logic        core_pll_locked,
  output logic        eclk_stop_left,
  output logic        eclk_stop_right,
  input  logic        phase_lost_toggle,
  output logic        steer_request,
  input  logic        steer_done,
  input  logic        left_phase_unsteered,

  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        rgmii_txc,
  output logic        phy_mdc,
  output logic        mdio_out,
  output logic        mdio_drive,
  input  logic        mdio_in,
  output logic        phy_reset_n,
  input  logic        output_locked,
  output logic [3:0]  led,

  output logic        forest_bank_request,
  input  logic        forest_bank_active,

  output logic        processing_request,
  output logic        processing_write,
  output logic [15:0] processing_address,
  output logic [31:0] processing_write_data,
  output logic        processing_withdraw,
  input  logic        core_ack,
  input  logic        core_error,
  input  logic [31:0] core_read_data,

  input  logic        event_start,
  input  logic [29:0] lane_aligned,
  input  logic [29:0] emptied_mask,
  input  logic [31:0] event_count,
  input  logic        timeline_locked,
  input  logic [4:0]  reference_lane,
  input  logic [7:0]  expected_tag,
  input  logic        match_valid,
  input  logic        dense,
  output logic [7:0]  track_window,
  output logic [7:0]  jet_cone
);

  // Receive path
  logic            fifo_open;
  logic            fifo_write;
  logic [7:0]      fifo_write_data;
  logic            fifo_full;
  logic            fifo_close;
  logic [15:0]     fifo_header;
  logic [8:0][1:0] drop_gray;
  logic            fifo_read;
  logic [7:0]      fifo_read_data;
  logic            fifo_available;
  logic [11:0]     fifo_level;
  logic            fifo_release;
  logic            fifo_restore;
  logic            fifo_frame_open;

  rgmii_receiver #(.IP_ADDRESS(IP_ADDRESS)) receiver (
    .clk_rx          (clk_rx),
    .reset           (rx_reset),
    .rgmii_rxd       (rgmii_rxd),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .fifo_open       (fifo_open),
    .fifo_write      (fifo_write),
    .fifo_write_data (fifo_write_data),
    .fifo_full       (fifo_full),
    .fifo_close      (fifo_close),
    .fifo_header     (fifo_header),
    .drop_gray       (drop_gray)
  );

  receive_fifo fifo (
    .clk_rx        (clk_rx),
    .open_entry    (fifo_open),
    .write         (fifo_write),
    .write_data    (fifo_write_data),
    .full          (fifo_full),
    .close_entry   (fifo_close),
    .header        (fifo_header),
    .clk_eth       (clk_eth),
    .read          (fifo_read),
    .read_data     (fifo_read_data),
    .available     (fifo_available),
    .level         (fifo_level),
    .release_frame (fifo_release),
    .restore       (fifo_restore),
    .frame_open    (fifo_frame_open)
  );

  // Request execution
  logic        bus_request;
  logic        bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data;
  logic        bus_ack;
  logic        bus_error;
  logic [31:0] bus_read_data;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_write_data;
  logic        response_write;
  logic [9:0]  response_address;
  logic [7:0]  response_data;
  logic        send;
  logic [10:0] send_frame_bytes;
  logic [10:0] send_stream_start;
  logic        stream_read;
  logic        send_busy;
  logic        sent;

  request_executor #(.IP_ADDRESS(IP_ADDRESS)) executor (
    .clk_eth           (clk_eth),
    .reset             (eth_reset),
    .fifo_available    (fifo_available),
    .fifo_level        (fifo_level),
    .fifo_read         (fifo_read),
    .fifo_read_data    (fifo_read_data),
    .fifo_release      (fifo_release),
    .fifo_restore      (fifo_restore),
    .fifo_frame_open   (fifo_frame_open),
    .bus_request       (bus_request),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_write_data    (bus_write_data),
    .bus_ack           (bus_ack),
    .bus_error         (bus_error),
    .bus_read_data     (bus_read_data),
    .response_write    (response_write),
    .response_address  (response_address),
    .response_data     (response_data),
    .send              (send),
    .send_frame_bytes  (send_frame_bytes),
    .send_stream_start (send_stream_start),
    .stream_read       (stream_read),
    .send_busy         (send_busy)
  );

  rgmii_transmitter transmitter (
    .clk_eth          (clk_eth),
    .reset            (eth_reset),
    .response_write   (response_write),
    .response_address (response_address),
    .response_data    (response_data),
    .send             (send),
    .frame_bytes      (send_frame_bytes),
    .stream_start     (send_stream_start),
    .stream_read      (stream_read),
    .stream_data      (fifo_read_data),
    .busy             (send_busy),
    .sent             (sent),
    .rgmii_txd        (rgmii_txd),
    .rgmii_tx_ctl     (rgmii_tx_ctl),
    .rgmii_txc        (rgmii_txc)
  );

  // Toggle once per answer sent, for the activity LED
  logic answer_toggle;

  initial answer_toggle = 1'b0;

  always_ff @(posedge clk_eth)
    if (sent)
      answer_toggle <= !answer_toggle;

  // Gather lane alignment for the running LED
  logic lanes_aligned;

  initial lanes_aligned = 1'b0;

  always_ff @(posedge clk_proc)
    lanes_aligned <= &lane_aligned;

  // Register bus
  logic        processing_start;
  logic        processing_done;
  logic        processing_error;
  logic [31:0] processing_read_data;
  logic        processing_in_reset;
  logic        management_start;
  logic        management_done;
  logic        management_error;
  logic [31:0] management_read_data;

  register_bus #(
    .NF               (NF),
    .CYCLES_PER_EVENT (CYCLES_PER_EVENT),
    .GRADE            (GRADE),
    .IP_ADDRESS       (IP_ADDRESS)
  ) registers (
    .clk_eth              (clk_eth),
    .reset                (eth_reset),
    .drop_gray            (drop_gray),
    .bus_request          (bus_request),
    .bus_write            (bus_write),
    .bus_address          (bus_address),
    .bus_write_data       (bus_write_data),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_write_data   (request_write_data),
    .bus_ack              (bus_ack),
    .bus_error            (bus_error),
    .bus_read_data        (bus_read_data),
    .processing_start     (processing_start),
    .processing_done      (processing_done),
    .processing_error     (processing_error),
    .processing_read_data (processing_read_data),
    .processing_in_reset  (processing_in_reset),
    .management_start     (management_start),
    .management_done      (management_done),
    .management_error     (management_error),
    .management_read_data (management_read_data)
  );

  // Processing domain targets
  logic        registers_ack;
  logic        registers_error;
  logic [31:0] registers_read_data;
  logic        processing_ack;
  logic        processing_answer_error;
  logic [31:0] processing_answer_data;

  bus_bridge processing_bridge (
    .clk_eth           (clk_eth),
    .eth_reset         (eth_reset),
    .start             (processing_start),
    .write             (request_write),
    .address           (request_address),
    .write_data        (request_write_data),
    .done              (processing_done),
    .error             (processing_error),
    .read_data         (processing_read_data),
    .target_in_reset   (processing_in_reset),
    .clk_target        (clk_proc),
    .target_reset      (processing_reset),
    .target_request    (processing_request),
    .target_write      (processing_write),
    .target_address    (processing_address),
    .target_write_data (processing_write_data),
    .target_withdraw   (processing_withdraw),
    .target_ack        (processing_ack),
    .target_error      (processing_answer_error),
    .target_read_data  (processing_answer_data)
  );

  processing_registers processing_registers (
    .clk             (clk_proc),
    .reset           (processing_reset),
    .power_up_reset  (processing_power_up_reset),
    .event_start     (event_start),
    .request         (processing_request),
    .write           (processing_write),
    .address         (processing_address),
    .write_data      (processing_write_data),
    .ack             (registers_ack),
    .error           (registers_error),
    .read_data       (registers_read_data),
    .lane_aligned    (lane_aligned),
    .emptied_mask    (emptied_mask),
    .event_count     (event_count),
    .timeline_locked (timeline_locked),
    .reference_lane  (reference_lane),
    .expected_tag    (expected_tag),
    .match_valid     (match_valid),
    .dense           (dense),
    .track_window    (track_window),
    .jet_cone        (jet_cone)
  );

  assign processing_ack          = registers_ack || core_ack;
  assign processing_answer_error = registers_ack ? registers_error : core_error;
  assign processing_answer_data  = registers_ack ? registers_read_data : core_read_data;

  // Management domain
  logic        management_request;
  logic        management_write;
  logic [15:0] management_address;
  logic [31:0] management_write_data;
  logic        management_ack;
  logic        management_answer_error;
  logic [31:0] management_answer_data;

  bus_bridge management_bridge (
    .clk_eth           (clk_eth),
    .eth_reset         (eth_reset),
    .start             (management_start),
    .write             (request_write),
    .address           (request_address),
    .write_data        (request_write_data),
    .done              (management_done),
    .error             (management_error),
    .read_data         (management_read_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .target_in_reset   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk_target        (clk_mgmt),
    .target_reset      (power_up_reset),
    .target_request    (management_request),
    .target_write      (management_write),
    .target_address    (management_address),
    .target_write_data (management_write_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .target_withdraw   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .target_ack        (management_ack),
    .target_error      (management_answer_error),
    .target_read_data  (management_answer_data)
  );

  management #(
    .POWER_UP_CYCLES   (POWER_UP_CYCLES),
    .PHY_RESET_CYCLES  (PHY_RESET_CYCLES),
    .PHY_SETTLE_CYCLES (PHY_SETTLE_CYCLES),
    .ABSENT_CYCLES     (ABSENT_CYCLES),
    .PRESENT_CYCLES    (PRESENT_CYCLES),
    .STEP_CYCLES       (STEP_CYCLES),
    .ACTIVITY_CYCLES   (ACTIVITY_CYCLES)
  ) management (
    .clk_mgmt                 (clk_mgmt),
    .clk_bx                   (clk_bx),
    .power_up_reset           (power_up_reset),
    .pll_reset                (pll_reset),
    .left_pll_locked          (left_pll_locked),
    .right_pll_locked         (right_pll_locked),
    .core_pll_locked          (core_pll_locked),
    .eclk_stop_left           (eclk_stop_left),
    .eclk_stop_right          (eclk_stop_right),
    /* verilator lint_off PINCONNECTEMPTY */
    .clock_present            (),
    /* verilator lint_on PINCONNECTEMPTY */
    .phase_lost_toggle        (phase_lost_toggle),
    .steer_request            (steer_request),
    .steer_done               (steer_done),
    .left_phase_unsteered     (left_phase_unsteered),
    .left_reset_request       (left_reset_request),
    .right_reset_request      (right_reset_request),
    .processing_reset_request (processing_reset_request),
    .phase_clear              (phase_clear),
    .output_reset_request     (output_reset_request),
    .eth_reset_request        (eth_reset_request),
    .rx_reset_request         (rx_reset_request),
    .phy_reset_n              (phy_reset_n),
    .phy_mdc                  (phy_mdc),
    .mdio_out                 (mdio_out),
    .mdio_drive               (mdio_drive),
    .mdio_in                  (mdio_in),
    .lanes_aligned            (lanes_aligned),
    .output_locked            (output_locked),
    .answer_toggle            (answer_toggle),
    .led                      (led),
    .forest_bank_request      (forest_bank_request),
    .forest_bank_active       (forest_bank_active),
    .processing_reset         (processing_reset),
    .timeline_locked          (timeline_locked),
    .request                  (management_request),
    .write                    (management_write),
    .address                  (management_address),
    .write_data               (management_write_data),
    .ack                      (management_ack),
    .error                    (management_answer_error),
    .read_data                (management_answer_data)
  );

endmodule
