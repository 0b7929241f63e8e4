// Carrier path from the mapper port to the IFFT carrier port, stalled as one unit by the IFFT.
module ntx_carrier_path (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         map_valid,
  input  logic         map_first,
  input  logic         map_last,
  input  logic [27:0]  map_data,
  output logic         map_ready,

  output logic         ifft_carrier_valid,
  output logic         ifft_carrier_first,
  output logic         ifft_carrier_last,
  output logic [47:0]  ifft_carrier_data,
  input  logic         ifft_carrier_ready,

  input  logic         enable,
  input  logic [7:0]   depth_m1,
  input  logic [63:0]  gain,
  input  logic [5:0]   notch_count,
  input  logic [383:0] notch_lower,
  input  logic [383:0] notch_upper,

  input  logic         mask_table_valid,
  input  logic         mask_table_write,
  input  logic [8:0]   mask_table_addr,
  input  logic [31:0]  mask_table_wdata,
  output logic [31:0]  mask_table_rdata,
  output logic         mask_table_rvalid,

  output logic         tap_valid,
  output logic [10:0]  tap_index,
  output logic         tap_frame_start,
  output logic [31:0]  tap_data,

  input  logic [23:0]  lower_value,
  input  logic         lower_ready,
  input  logic [23:0]  upper_value,
  input  logic         upper_ready,
  output logic [4:0]   lower_notch,
  output logic [4:0]   upper_notch,
  output logic         result_parity,
  output logic         release_valid,
  output logic [4:0]   release_notch,

  output logic         framing_error,
  output logic         late,
  output logic         frame_sent,
  output logic         idle
);

  logic        advance;

  logic        head_valid;
  logic        head_first;
  logic        head_last;
  logic [27:0] head_data;
  logic        head_take;
  logic        frame_boundary;
  logic        start_allowed;
  logic        hold_off;

  logic        masked_valid;
  logic        masked_drain;
  logic        masked_drain_last;
  logic        masked_frame_start;
  logic [10:0] masked_index;
  logic [31:0] masked_data;

  logic        delayed_valid;
  logic        delayed_last;
  logic [31:0] delayed_data;

  logic        inserted_valid;
  logic        inserted_first;
  logic        inserted_last;
  logic [47:0] inserted_data;

  logic        mask_idle;
  logic        delay_idle;
  logic        insert_idle;
  logic        port_idle;

  // MAPPER PORT
  ntx_map_port u_map_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .map_valid      (map_valid),
    .map_first      (map_first),
    .map_last       (map_last),
    .map_data       (map_data),
    .map_ready      (map_ready),
    .head_valid     (head_valid),
    .head_first     (head_first),
    .head_last      (head_last),
    .head_data      (head_data),
    .head_take      (head_take),
    .frame_boundary (frame_boundary),
    .start_allowed  (start_allowed),
    .hold_off       (hold_off)
  );

  // FRAMING, MASK AND GAIN
  ntx_mask u_mask (
    .clk               (clk),
    .rst_n             (rst_n),
    .advance           (advance),
    .enable            (enable),
    .depth_m1          (depth_m1),
    .gain              (gain),
    .head_valid        (head_valid),
    .head_first        (head_first),
    .head_last         (head_last),
    .head_data         (head_data),
    .head_take         (head_take),
    .frame_boundary    (frame_boundary),
    .start_allowed     (start_allowed),
    .hold_off          (hold_off),
    .mask_table_valid  (mask_table_valid),
    .mask_table_write  (mask_table_write),
    .mask_table_addr   (mask_table_addr),
    .mask_table_wdata  (mask_table_wdata),
    .mask_table_rdata  (mask_table_rdata),
    .mask_table_rvalid (mask_table_rvalid),
    .out_valid         (masked_valid),
    .out_drain         (masked_drain),
    .out_drain_last    (masked_drain_last),
    .out_frame_start   (masked_frame_start),
    .out_index         (masked_index),
    .out_data          (masked_data),
    .framing_error     (framing_error),
    .idle              (mask_idle)
  );

  // DELAY BUFFER
  ntx_delay u_delay (
    .clk             (clk),
    .rst_n           (rst_n),
    .advance         (advance),
    .depth_m1        (depth_m1),
    .in_valid        (masked_valid),
    .in_drain        (masked_drain),
    .in_drain_last   (masked_drain_last),
    .in_frame_start  (masked_frame_start),
    .in_index        (masked_index),
    .in_data         (masked_data),
    .tap_valid       (tap_valid),
    .tap_index       (tap_index),
    .tap_frame_start (tap_frame_start),
    .tap_data        (tap_data),
    .out_valid       (delayed_valid),
    .out_last        (delayed_last),
    .out_data        (delayed_data),
    .idle            (delay_idle)
  );

  // NOTCH INSERTION
  ntx_insert u_insert (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .notch_count   (notch_count),
    .notch_lower   (notch_lower),
    .notch_upper   (notch_upper),
    .in_valid      (delayed_valid),
    .in_last       (delayed_last),
    .in_data       (delayed_data),
    .lower_value   (lower_value),
    .lower_ready   (lower_ready),
    .upper_value   (upper_value),
    .upper_ready   (upper_ready),
    .lower_notch   (lower_notch),
    .upper_notch   (upper_notch),
    .result_parity (result_parity),
    .release_valid (release_valid),
    .release_notch (release_notch),
    .late          (late),
    .out_valid     (inserted_valid),
    .out_first     (inserted_first),
    .out_last      (inserted_last),
    .out_data      (inserted_data),
    .idle          (insert_idle)
  );

  // IFFT CARRIER PORT
  ntx_carrier_port u_carrier_port (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (inserted_valid),
    .in_first           (inserted_first),
    .in_last            (inserted_last),
    .in_data            (inserted_data),
    .advance            (advance),
    .ifft_carrier_valid (ifft_carrier_valid),
    .ifft_carrier_first (ifft_carrier_first),
    .ifft_carrier_last  (ifft_carrier_last),
    .ifft_carrier_data  (ifft_carrier_data),
    .ifft_carrier_ready (ifft_carrier_ready),
    .frame_sent         (frame_sent),
    .idle               (port_idle)
  );

  assign idle = mask_idle && delay_idle && insert_idle && port_idle;

endmodule
