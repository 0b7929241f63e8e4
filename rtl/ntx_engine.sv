// Cancellation engine: neighbor capture, coefficient banks, MAC array and result store.
module ntx_engine #(
  parameter int MAC_UNITS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic [5:0]   notch_count,
  input  logic [383:0] notch_lower,
  input  logic [383:0] notch_upper,

  input  logic         tap_valid,
  input  logic [10:0]  tap_index,
  input  logic         tap_frame_start,
  input  logic [31:0]  tap_data,

  input  logic [4:0]   lower_notch,
  input  logic [4:0]   upper_notch,
  input  logic         result_parity,
  input  logic         release_valid,
  input  logic [4:0]   release_notch,

  input  logic         coef_table_valid,
  input  logic         coef_table_write,
  input  logic [9:0]   coef_table_addr,
  input  logic [31:0]  coef_table_wdata,

  output logic [23:0]  lower_value,
  output logic         lower_ready,
  output logic [23:0]  upper_value,
  output logic         upper_ready,
  output logic         overrun,
  output logic         idle,
  output logic [31:0]  coef_table_rdata,
  output logic         coef_table_rvalid
);

  // Cycles per notch, notch spacing in carriers, and capture buffers. A notch
  // holds its buffer from the beat of carrier L - 1 until its last MAC issue,
  // at most CYCLES cycles after its start, and every later notch starts at
  // least SPACING carriers after it, so at most 1 + (2 CYCLES + 9) / SPACING
  // earlier notches can still hold one when a buffer is taken (three buffers
  // at every unit count).
  localparam int CYCLES = (32 + MAC_UNITS - 1) / MAC_UNITS;
  localparam int SPACING = (64 + MAC_UNITS - 1) / MAC_UNITS;
  localparam int BUFFERS = 2 + (2 * CYCLES + 9) / SPACING;
  localparam int PTR = $clog2(BUFFERS);

  logic frame_flush;

  assign frame_flush = tap_valid && tap_frame_start;

  // MAC ARRAY CLOCK GATE
  logic mac_clk;
  logic mac_enable;
  logic issue_active;
  logic mac_busy;
  logic [MAC_UNITS-1:0] slot_valid;
  logic table_read1;
  logic table_read2;

  assign mac_enable = issue_active || (|slot_valid) || mac_busy || coef_table_valid
                      || table_read1 || table_read2;

  ntx_clock_gate u_mac_gate (
    .clk         (clk),
    .enable      (mac_enable),
    .test_enable (scan_enable),
    .gated_clk   (mac_clk)
  );

  // NEIGHBOR CAPTURE
  logic                       retire;
  logic [PTR-1:0]             head;
  logic [BUFFERS-1:0]         started;
  logic [BUFFERS-1:0][4:0]    buffer_notch;
  logic [BUFFERS-1:0]         buffer_parity;
  logic [BUFFERS-1:0][255:0]  buffer_data;
  logic                       zero_valid;
  logic [4:0]                 zero_notch;
  logic                       zero_parity;

  ntx_engine_capture #(
    .BUFFERS (BUFFERS),
    .SPACING (SPACING)
  ) u_capture (
    .clk             (clk),
    .rst_n           (rst_n),
    .notch_count     (notch_count),
    .notch_lower     (notch_lower),
    .notch_upper     (notch_upper),
    .tap_valid       (tap_valid),
    .tap_index       (tap_index),
    .tap_frame_start (tap_frame_start),
    .tap_data        (tap_data),
    .retire          (retire),
    .head            (head),
    .started         (started),
    .buffer_notch    (buffer_notch),
    .buffer_parity   (buffer_parity),
    .buffer_data     (buffer_data),
    .zero_valid      (zero_valid),
    .zero_notch      (zero_notch),
    .zero_parity     (zero_parity)
  );

  // ISSUE
  logic [3:0]                 read_request;
  logic [3:0][7:0]            read_word;
  logic [3:0]                 rw_request;
  logic [3:0][7:0]            rw_word;
  logic [MAC_UNITS-1:0][15:0] slot_neighbor;
  logic [MAC_UNITS-1:0]       slot_second;
  logic [1:0]                 slot_bank;
  logic                       edge_start;
  logic                       edge_end;
  logic                       edge_split;
  logic [4:0]                 edge_notch;
  logic                       edge_upper;
  logic                       edge_parity;

  ntx_engine_issue #(
    .UNITS   (MAC_UNITS),
    .BUFFERS (BUFFERS)
  ) u_issue (
    .clk           (clk),
    .rst_n         (rst_n),
    .mac_clk       (mac_clk),
    .flush         (frame_flush),
    .head          (head),
    .started       (started),
    .buffer_notch  (buffer_notch),
    .buffer_parity (buffer_parity),
    .buffer_data   (buffer_data),
    .retire        (retire),
    .active        (issue_active),
    .read_request  (read_request),
    .read_word     (read_word),
    .rw_request    (rw_request),
    .rw_word       (rw_word),
    .slot_valid    (slot_valid),
    .slot_neighbor (slot_neighbor),
    .slot_second   (slot_second),
    .slot_bank     (slot_bank),
    .edge_start    (edge_start),
    .edge_end      (edge_end),
    .edge_split    (edge_split),
    .edge_notch    (edge_notch),
    .edge_upper    (edge_upper),
    .edge_parity   (edge_parity)
  );

  // COEFFICIENT PORT REGISTERS
  // Every macro pin is driven from a register here. A table access takes the
  // read-write port whenever it is valid. It only comes while the engine is
  // idle, because configuration is refused otherwise.
  logic [3:0]       read_enable;
  logic [3:0][7:0]  read_address;
  logic [3:0]       rw_enable;
  logic [3:0]       rw_write;
  logic [3:0][7:0]  rw_address;
  logic [23:0]      rw_wdata;
  logic [1:0]       table_bank1;
  logic [1:0]       table_bank2;
  logic [1:0]       table_bank3;
  logic             table_read3;

  for (genvar b = 0; b < 4; b++) begin : g_port
    logic table_hit;

    assign table_hit = coef_table_valid && (coef_table_addr[1:0] == 2'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable[b] <= 1'b0;
        rw_enable[b] <= 1'b0;
        rw_write[b] <= 1'b0;
      end else begin
        read_enable[b] <= read_request[b];
        rw_enable[b] <= coef_table_valid ? table_hit : rw_request[b];
        rw_write[b] <= table_hit && coef_table_write;
      end
    end

    always_ff @(posedge mac_clk) begin
      read_address[b] <= read_word[b];
    end
  end

  // Below five units no coefficient read uses a read-write port, and every
  // bank takes the table address alone. One register then drives all four
  // banks, so the RTL holds no copies of one register.
  if (MAC_UNITS > 4) begin : g_rw_address
    for (genvar b = 0; b < 4; b++) begin : g_bank
      always_ff @(posedge mac_clk) begin
        rw_address[b] <= coef_table_valid ? coef_table_addr[9:2] : rw_word[b];
      end
    end
  end else begin : g_table_address
    logic [7:0] table_address;

    always_ff @(posedge mac_clk) begin
      table_address <= coef_table_valid ? coef_table_addr[9:2] : 8'h00;
    end

    assign rw_address = {4{table_address}};
  end

  always_ff @(posedge mac_clk) begin
    if (coef_table_valid) begin
      rw_wdata <= coef_table_wdata[23:0];
    end
  end

  // COEFFICIENT BANKS
  logic [3:0][31:0] read_data;
  logic [3:0][31:0] rw_data;

  ntx_sram_256x32 coef_bank0 (
    .clk         (clk),
    .rw_enable   (rw_enable[0]),
    .rw_write    (rw_write[0]),
    .rw_mask     (4'b0111),
    .rw_addr     (rw_address[0]),
    .rw_wdata    ({8'h00, rw_wdata}),
    .rw_rdata    (rw_data[0]),
    .read_enable (read_enable[0]),
    .read_addr   (read_address[0]),
    .read_data   (read_data[0])
  );

  ntx_sram_256x32 coef_bank1 (
    .clk         (clk),
    .rw_enable   (rw_enable[1]),
    .rw_write    (rw_write[1]),
    .rw_mask     (4'b0111),
    .rw_addr     (rw_address[1]),
    .rw_wdata    ({8'h00, rw_wdata}),
    .rw_rdata    (rw_data[1]),
    .read_enable (read_enable[1]),
    .read_addr   (read_address[1]),
    .read_data   (read_data[1])
  );

  ntx_sram_256x32 coef_bank2 (
    .clk         (clk),
    .rw_enable   (rw_enable[2]),
    .rw_write    (rw_write[2]),
    .rw_mask     (4'b0111),
    .rw_addr     (rw_address[2]),
    .rw_wdata    ({8'h00, rw_wdata}),
    .rw_rdata    (rw_data[2]),
    .read_enable (read_enable[2]),
    .read_addr   (read_address[2]),
    .read_data   (read_data[2])
  );

  ntx_sram_256x32 coef_bank3 (
    .clk         (clk),
    .rw_enable   (rw_enable[3]),
    .rw_write    (rw_write[3]),
    .rw_mask     (4'b0111),
    .rw_addr     (rw_address[3]),
    .rw_wdata    ({8'h00, rw_wdata}),
    .rw_rdata    (rw_data[3]),
    .read_enable (read_enable[3]),
    .read_addr   (read_address[3]),
    .read_data   (read_data[3])
  );

  // READ DATA REGISTERS
  logic [3:0][23:0] read_coefficient;
  logic [3:0][23:0] rw_coefficient;

  for (genvar b = 0; b < 4; b++) begin : g_read
    always_ff @(posedge mac_clk) begin
      read_coefficient[b] <= read_data[b][23:0];
      rw_coefficient[b] <= rw_data[b][23:0];
    end
  end

  // TABLE READ-BACK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read1 <= 1'b0;
      table_read2 <= 1'b0;
      table_read3 <= 1'b0;
    end else begin
      table_read1 <= coef_table_valid && !coef_table_write;
      table_read2 <= table_read1;
      table_read3 <= table_read2;
    end
  end

  always_ff @(posedge clk) begin
    table_bank1 <= coef_table_addr[1:0];
    table_bank2 <= table_bank1;
    table_bank3 <= table_bank2;
  end

  assign coef_table_rvalid = table_read3;
  assign coef_table_rdata = {8'h00, rw_coefficient[table_bank3]};

  // MAC ARRAY
  logic               result_valid;
  logic [4:0]         result_notch;
  logic               result_upper;
  logic               result_parity_tag;
  logic signed [24:0] result_real;
  logic signed [24:0] result_imag;

  ntx_engine_mac #(
    .UNITS (MAC_UNITS)
  ) u_mac (
    .clk              (clk),
    .rst_n            (rst_n),
    .mac_clk          (mac_clk),
    .flush            (frame_flush),
    .slot_valid       (slot_valid),
    .slot_neighbor    (slot_neighbor),
    .slot_second      (slot_second),
    .slot_bank        (slot_bank),
    .edge_start       (edge_start),
    .edge_end         (edge_end),
    .edge_split       (edge_split),
    .edge_notch       (edge_notch),
    .edge_upper       (edge_upper),
    .edge_parity      (edge_parity),
    .read_coefficient (read_coefficient),
    .rw_coefficient   (rw_coefficient),
    .result_valid     (result_valid),
    .result_notch     (result_notch),
    .result_upper     (result_upper),
    .result_parity    (result_parity_tag),
    .result_real      (result_real),
    .result_imag      (result_imag),
    .busy             (mac_busy)
  );

  // RESULT STORE
  ntx_engine_results u_results (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .flush         (frame_flush),
    .write_valid   (result_valid),
    .write_notch   (result_notch),
    .write_upper   (result_upper),
    .write_parity  (result_parity_tag),
    .write_real    (result_real),
    .write_imag    (result_imag),
    .zero_valid    (zero_valid),
    .zero_notch    (zero_notch),
    .zero_parity   (zero_parity),
    .release_valid (release_valid),
    .release_notch (release_notch),
    .lower_notch   (lower_notch),
    .upper_notch   (upper_notch),
    .result_parity (result_parity),
    .lower_value   (lower_value),
    .lower_ready   (lower_ready),
    .upper_value   (upper_value),
    .upper_ready   (upper_ready)
  );

  // STATUS
  // A notch that has its lower neighbors but not its start does not count,
  // because a list that breaks the notch rules can leave one waiting until the
  // next symbol.
  assign overrun = zero_valid;
  assign idle = !(|started) && !(|slot_valid) && !mac_busy && !result_valid && !zero_valid;

endmodule
