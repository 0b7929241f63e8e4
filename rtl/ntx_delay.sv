// Delay buffer holding D beats in delay_bank behind a one-beat write register.
module ntx_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [7:0]  depth_m1,

  input  logic        in_valid,
  input  logic        in_drain,
  input  logic        in_drain_last,
  input  logic        in_frame_start,
  input  logic [10:0] in_index,
  input  logic [31:0] in_data,

  output logic        tap_valid,
  output logic [10:0] tap_index,
  output logic        tap_frame_start,
  output logic [31:0] tap_data,

  output logic        out_valid,
  output logic        out_last,
  output logic [31:0] out_data,

  output logic        idle
);

  logic        write_valid;
  logic        write_emits;
  logic        write_drain_last;
  logic        write_frame_start;
  logic [10:0] write_index;
  logic [31:0] write_data;
  logic [7:0]  write_addr;
  logic [7:0]  read_current;
  logic [7:0]  next_addr;
  logic [8:0]  fill;
  logic [31:0] hold_data;
  logic        depth_one;

  assign depth_one = (depth_m1 == 8'd0);

  // BEAT COUNT IN FRAME
  // A beat brings out the beat D places before it, so the first D beats of a
  // frame bring out nothing.
  logic       emits;
  logic [8:0] fill_next;

  always_comb begin
    if (in_frame_start) begin
      emits = 1'b0;
      fill_next = 9'd1;
    end else begin
      emits = (fill > {1'b0, depth_m1});
      fill_next = fill[8] ? fill : fill + 9'd1;
    end
  end

  // READ AND WRITE ADDRESSES
  // The read is issued when a beat enters the write register and is repeated
  // in every stalled cycle, because the macro keeps its read data for one
  // cycle only. The beat itself is written one move later, which puts the read
  // of its word at D = 256 first. At D = 1 the read would meet that write, and
  // the beat is taken from the hold register instead.
  logic [7:0] read_next;
  logic [7:0] read_addr;
  logic       read_enable;
  logic [31:0] read_data;
  logic [31:0] unused_rdata;

  assign read_next = next_addr + ~depth_m1;
  assign read_addr = advance ? read_next : read_current;
  assign read_enable = !depth_one && (advance ? in_valid : write_valid);

  ntx_sram_256x32 delay_bank (
    .clk         (clk),
    .rw_enable   (advance && write_valid),
    .rw_write    (1'b1),
    .rw_mask     (4'hf),
    .rw_addr     (write_addr),
    .rw_wdata    (write_data),
    .rw_rdata    (unused_rdata),
    .read_enable (read_enable),
    .read_addr   (read_addr),
    .read_data   (read_data)
  );

  // WRITE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      tap_valid <= 1'b0;
      next_addr <= 8'd0;
      fill <= 9'd0;
    end else begin
      tap_valid <= advance && in_valid && !in_drain;
      if (advance) begin
        write_valid <= in_valid;
        if (in_valid) begin
          next_addr <= next_addr + 8'd1;
          fill <= fill_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      write_emits <= emits;
      write_drain_last <= in_drain_last;
      write_frame_start <= in_frame_start;
      write_index <= in_index;
      write_data <= in_data;
      write_addr <= next_addr;
      read_current <= read_next;
    end
    if (advance && write_valid) begin
      hold_data <= write_data;
    end
  end

  assign tap_index = write_index;
  assign tap_frame_start = write_frame_start;
  assign tap_data = write_data;

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= write_valid && write_emits;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_last <= write_drain_last;
      out_data <= depth_one ? hold_data : read_data;
    end
  end

  assign idle = !write_valid && !out_valid;

endmodule
