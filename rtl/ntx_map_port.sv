// Mapper port with pin registers, a two-entry skid buffer and a registered map_ready.
module ntx_map_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        map_valid,
  input  logic        map_first,
  input  logic        map_last,
  input  logic [27:0] map_data,
  output logic        map_ready,

  output logic        head_valid,
  output logic        head_first,
  output logic        head_last,
  output logic [27:0] head_data,
  input  logic        head_take,

  input  logic        frame_boundary,  // framing is between frames
  input  logic        start_allowed,   // a new frame may start
  input  logic        hold_off          // padding or drain in the next cycle
);

  logic        pin_valid;
  logic        pin_first;
  logic        pin_last;
  logic [27:0] pin_data;

  logic [1:0]  skid_count;
  logic        skid0_first;
  logic        skid0_last;
  logic [27:0] skid0_data;
  logic        skid1_first;
  logic        skid1_last;
  logic [27:0] skid1_data;

  logic        link_open;

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= map_valid && map_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_first <= map_first;
    pin_last <= map_last;
    pin_data <= map_data;
  end

  // HEAD OF THE BUFFER
  assign head_valid = (skid_count != 2'd0) || pin_valid;
  assign head_first = (skid_count != 2'd0) ? skid0_first : pin_first;
  assign head_last = (skid_count != 2'd0) ? skid0_last : pin_last;
  assign head_data = (skid_count != 2'd0) ? skid0_data : pin_data;

  // SKID BUFFER
  // The pin register always empties into the skid unless its beat is taken
  // directly, so the skid holds the beats that map_ready let in too late.
  logic       take_skid;
  logic       pin_to_skid;
  logic [1:0] count_after_take;
  logic [1:0] skid_count_next;

  assign take_skid = head_take && (skid_count != 2'd0);
  assign pin_to_skid = pin_valid && !(head_take && (skid_count == 2'd0));
  assign count_after_take = skid_count - {1'b0, take_skid};
  assign skid_count_next = count_after_take + {1'b0, pin_to_skid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (count_after_take == 2'd0) begin
      skid0_first <= pin_first;
      skid0_last <= pin_last;
      skid0_data <= pin_data;
    end else if (take_skid) begin
      skid0_first <= skid1_first;
      skid0_last <= skid1_last;
      skid0_data <= skid1_data;
    end

    if (count_after_take == 2'd1) begin
      skid1_first <= pin_first;
      skid1_last <= pin_last;
      skid1_data <= pin_data;
    end
  end

  // LINK OPEN BETWEEN FRAMES
  // The link closes once a last beat sits in the pin register, so exactly one
  // beat can follow map_last. It reopens between frames when a frame may start
  // and no last beat is still waiting in the buffer.
  logic buffer_last;
  logic link_open_next;
  logic ready_next;

  assign buffer_last = (pin_valid && pin_last)
                    || ((skid_count != 2'd0) && skid0_last)
                    || ((skid_count == 2'd2) && skid1_last);

  always_comb begin
    link_open_next = link_open;
    if (pin_valid && pin_last) begin
      link_open_next = 1'b0;
    end else if (frame_boundary) begin
      link_open_next = start_allowed && !buffer_last;
    end
  end

  // The beat that map_ready may still let in is counted as if it came, so the
  // skid never overflows.
  assign ready_next = link_open_next && !hold_off
                   && ((skid_count_next + {1'b0, map_ready}) <= 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_open <= 1'b0;
      map_ready <= 1'b0;
    end else begin
      link_open <= link_open_next;
      map_ready <= ready_next;
    end
  end

endmodule
