// OFDM transmit notching and windowing block with its register ring node.
module cluny_ntx #(
  parameter int MAC_UNITS = 2
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,

  input  logic        map_valid,
  input  logic        map_first,
  input  logic        map_last,
  input  logic [27:0] map_data,
  output logic        map_ready,

  output logic        ifft_carrier_valid,
  output logic        ifft_carrier_first,
  output logic        ifft_carrier_last,
  output logic [47:0] ifft_carrier_data,
  input  logic        ifft_carrier_ready,

  input  logic        ifft_sample_valid,
  input  logic        ifft_sample_first,
  input  logic        ifft_sample_final,
  input  logic [11:0] ifft_sample_guard,
  input  logic [63:0] ifft_sample_data,
  output logic        ifft_sample_ready,

  output logic        afe_valid,
  output logic        afe_last,
  output logic [47:0] afe_data,
  input  logic        afe_ready,

  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [15:0] ring_out_data,

  input  logic        test_mode,
  input  logic        scan_enable,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic core_clear;
  logic ring_rst_n;
  logic ring_clear;

  ntx_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n),
    .clear     (core_clear)
  );

  ntx_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n),
    .clear     (ring_clear)
  );

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = 8'h00;

  // SETTINGS
  logic         enable;
  logic [7:0]   depth_m1;
  logic [7:0]   rolloff;
  logic [15:0]  ramp_step;
  logic [5:0]   notch_count;
  logic [63:0]  gain;
  logic [383:0] notch_lower;
  logic [383:0] notch_upper;

  // TABLE ACCESS
  logic         mask_table_valid;
  logic         mask_table_write;
  logic [8:0]   mask_table_addr;
  logic [31:0]  mask_table_wdata;
  logic [31:0]  mask_table_rdata;
  logic         mask_table_rvalid;
  logic         coef_table_valid;
  logic         coef_table_write;
  logic [9:0]   coef_table_addr;
  logic [31:0]  coef_table_wdata;
  logic [31:0]  coef_table_rdata;
  logic         coef_table_rvalid;

  // CAPTURE AND INSERTION
  logic         tap_valid;
  logic [10:0]  tap_index;
  logic         tap_frame_start;
  logic [31:0]  tap_data;
  logic [4:0]   lower_notch;
  logic [4:0]   upper_notch;
  logic         result_parity;
  logic         release_valid;
  logic [4:0]   release_notch;
  logic [23:0]  lower_value;
  logic         lower_ready;
  logic [23:0]  upper_value;
  logic         upper_ready;

  // EVENTS AND IDLE
  logic         framing_error;
  logic         overrun;
  logic         late;
  logic         frame_sent;
  logic         frame_done;
  logic         carrier_idle;
  logic         engine_idle;
  logic         window_idle;

  // RING HANDSHAKE
  logic         ring_request;
  logic [3:0]   ring_command;
  logic [15:0]  ring_address;
  logic [31:0]  ring_write_data;
  logic         core_acknowledge;
  logic [3:0]   core_status;
  logic [31:0]  core_read_data;
  logic         core_alive;

  // CARRIER PATH
  ntx_carrier_path u_carrier (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .map_valid          (map_valid),
    .map_first          (map_first),
    .map_last           (map_last),
    .map_data           (map_data),
    .map_ready          (map_ready),
    .ifft_carrier_valid (ifft_carrier_valid),
    .ifft_carrier_first (ifft_carrier_first),
    .ifft_carrier_last  (ifft_carrier_last),
    .ifft_carrier_data  (ifft_carrier_data),
    .ifft_carrier_ready (ifft_carrier_ready),
    .enable             (enable),
    .depth_m1           (depth_m1),
    .gain               (gain),
    .notch_count        (notch_count),
    .notch_lower        (notch_lower),
    .notch_upper        (notch_upper),
    .mask_table_valid   (mask_table_valid),
    .mask_table_write   (mask_table_write),
    .mask_table_addr    (mask_table_addr),
    .mask_table_wdata   (mask_table_wdata),
    .mask_table_rdata   (mask_table_rdata),
    .mask_table_rvalid  (mask_table_rvalid),
    .lower_value        (lower_value),
    .lower_ready        (lower_ready),
    .upper_value        (upper_value),
    .upper_ready        (upper_ready),
    .tap_valid          (tap_valid),
    .tap_index          (tap_index),
    .tap_frame_start    (tap_frame_start),
    .tap_data           (tap_data),
    .lower_notch        (lower_notch),
    .upper_notch        (upper_notch),
    .result_parity      (result_parity),
    .release_valid      (release_valid),
    .release_notch      (release_notch),
    .framing_error      (framing_error),
    .late               (late),
    .frame_sent         (frame_sent),
    .idle               (carrier_idle)
  );

  // CANCELLATION ENGINE
  ntx_engine #(
    .MAC_UNITS (MAC_UNITS)
  ) u_engine (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_enable       (scan_enable),
    .notch_count       (notch_count),
    .notch_lower       (notch_lower),
    .notch_upper       (notch_upper),
    .tap_valid         (tap_valid),
    .tap_index         (tap_index),
    .tap_frame_start   (tap_frame_start),
    .tap_data          (tap_data),
    .lower_notch       (lower_notch),
    .upper_notch       (upper_notch),
    .result_parity     (result_parity),
    .release_valid     (release_valid),
    .release_notch     (release_notch),
    .coef_table_valid  (coef_table_valid),
    .coef_table_write  (coef_table_write),
    .coef_table_addr   (coef_table_addr),
    .coef_table_wdata  (coef_table_wdata),
    .lower_value       (lower_value),
    .lower_ready       (lower_ready),
    .upper_value       (upper_value),
    .upper_ready       (upper_ready),
    .overrun           (overrun),
    .idle              (engine_idle),
    .coef_table_rdata  (coef_table_rdata),
    .coef_table_rvalid (coef_table_rvalid)
  );

  // WINDOW PATH
  ntx_window u_window (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_enable       (scan_enable),
    .rolloff           (rolloff),
    .ramp_step         (ramp_step),
    .ifft_sample_valid (ifft_sample_valid),
    .ifft_sample_first (ifft_sample_first),
    .ifft_sample_final (ifft_sample_final),
    .ifft_sample_guard (ifft_sample_guard),
    .ifft_sample_data  (ifft_sample_data),
    .ifft_sample_ready (ifft_sample_ready),
    .afe_valid         (afe_valid),
    .afe_last          (afe_last),
    .afe_data          (afe_data),
    .afe_ready         (afe_ready),
    .frame_done        (frame_done),
    .idle              (window_idle)
  );

  // REGISTERS
  ntx_registers #(
    .MAC_UNITS (MAC_UNITS)
  ) u_registers (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .clear             (core_clear),
    .scan_enable       (scan_enable),
    .ring_request      (ring_request),
    .ring_command      (ring_command),
    .ring_address      (ring_address),
    .ring_write_data   (ring_write_data),
    .core_acknowledge  (core_acknowledge),
    .core_status       (core_status),
    .core_read_data    (core_read_data),
    .core_alive        (core_alive),
    .carrier_idle      (carrier_idle),
    .engine_idle       (engine_idle),
    .window_idle       (window_idle),
    .framing_error     (framing_error),
    .overrun           (overrun),
    .late              (late),
    .frame_sent        (frame_sent),
    .frame_done        (frame_done),
    .enable            (enable),
    .depth_m1          (depth_m1),
    .rolloff           (rolloff),
    .ramp_step         (ramp_step),
    .notch_count       (notch_count),
    .gain              (gain),
    .notch_lower       (notch_lower),
    .notch_upper       (notch_upper),
    .mask_table_valid  (mask_table_valid),
    .mask_table_write  (mask_table_write),
    .mask_table_addr   (mask_table_addr),
    .mask_table_wdata  (mask_table_wdata),
    .mask_table_rdata  (mask_table_rdata),
    .mask_table_rvalid (mask_table_rvalid),
    .coef_table_valid  (coef_table_valid),
    .coef_table_write  (coef_table_write),
    .coef_table_addr   (coef_table_addr),
    .coef_table_wdata  (coef_table_wdata),
    .coef_table_rdata  (coef_table_rdata),
    .coef_table_rvalid (coef_table_rvalid)
  );

  // RING NODE
  ntx_ring_node u_ring (
    .clk              (clk_ring),
    .rst_n            (ring_rst_n),
    .clear            (ring_clear),
    .ring_in_valid    (ring_in_valid),
    .ring_in_first    (ring_in_first),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_first   (ring_out_first),
    .ring_out_data    (ring_out_data),
    .ring_request     (ring_request),
    .ring_command     (ring_command),
    .ring_address     (ring_address),
    .ring_write_data  (ring_write_data),
    .core_acknowledge (core_acknowledge),
    .core_status      (core_status),
    .core_read_data   (core_read_data),
    .core_alive       (core_alive)
  );

endmodule
