// AFE sample port: output registers and a two-entry skid buffer beside the pins.
module ntx_window_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic        push_last,
  input  logic [47:0] push_data,
  output logic        full,
  output logic        busy,

  output logic        afe_valid,
  output logic        afe_last,
  output logic [47:0] afe_data,
  input  logic        afe_ready,
  output logic        frame_done
);

  logic [48:0] skid_beat [2];
  logic [1:0]  skid_count;
  logic        skid_read_pointer;
  logic        skid_write_pointer;
  logic        from_skid;
  logic        output_load;
  logic        skid_write;
  logic        skid_read;
  logic [48:0] next_beat;

  // LOAD ENABLES
  // afe_ready reaches only these enables. Every data select below depends on
  // registered state alone.
  assign from_skid = skid_count != 2'd0;
  assign output_load = ~afe_valid | afe_ready;
  assign skid_write = push & (from_skid | ~output_load);
  assign skid_read = output_load & from_skid;
  assign next_beat = from_skid ? skid_beat[skid_read_pointer] : {push_last, push_data};

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      afe_valid <= 1'b0;
      afe_last <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      if (output_load) begin
        afe_valid <= from_skid | push;
      end
      if (output_load && (from_skid || push)) begin
        afe_last <= next_beat[48];
      end
      frame_done <= afe_valid & afe_ready & afe_last;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load && (from_skid || push)) begin
      afe_data <= next_beat[47:0];
    end
  end

  // SKID BUFFER
  always_ff @(posedge clk) begin
    if (skid_write) begin
      skid_beat[skid_write_pointer] <= {push_last, push_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_read_pointer <= 1'b0;
      skid_write_pointer <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_write} - {1'b0, skid_read};
      if (skid_read) begin
        skid_read_pointer <= ~skid_read_pointer;
      end
      if (skid_write) begin
        skid_write_pointer <= ~skid_write_pointer;
      end
    end
  end

  assign full = skid_count == 2'd2;
  assign busy = afe_valid | from_skid;

endmodule
