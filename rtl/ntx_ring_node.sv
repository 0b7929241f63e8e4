// Register ring node: fixed-latency flit forwarding and in-place answers for node 10.
module ntx_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [15:0] ring_out_data,

  output logic        ring_request,
  output logic [3:0]  ring_command,
  output logic [15:0] ring_address,
  output logic [31:0] ring_write_data,
  input  logic        core_acknowledge,
  input  logic [3:0]  core_status,
  input  logic [31:0] core_read_data,
  input  logic        core_alive
);

  localparam int LATENCY = 16;
  localparam int LAST = LATENCY - 1;  // last stage before the output register
  localparam int HEADER = 4;          // stage of the header while the packet is decoded
  localparam logic [3:0] NODE_NUMBER = 4'd10;

  localparam logic [3:0] COMMAND_READ = 4'd1;
  localparam logic [3:0] COMMAND_WRITE = 4'd2;

  localparam logic [3:0] STATUS_NONE = 4'd0;
  localparam logic [3:0] STATUS_OK = 4'd1;
  localparam logic [3:0] STATUS_BUSY = 4'd2;
  localparam logic [3:0] STATUS_TIMEOUT = 4'd3;
  localparam logic [3:0] STATUS_RESET = 4'd5;
  localparam logic [3:0] STATUS_BAD_COMMAND = 4'd7;

  // CORE LEVELS
  // These synchronizers have no reset, so that the first cycle after a ring
  // reset already sees the true acknowledge and core state.
  logic acknowledge_seen;
  logic alive_seen;

  ntx_sync_bit u_acknowledge_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_acknowledge),
    .q     (acknowledge_seen)
  );

  ntx_sync_bit u_alive_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_alive),
    .q     (alive_seen)
  );

  // DELAY LINE
  // Stage 1 is the input register. A flit in stage s during cycle t reached
  // the pins in cycle t - s, and the output register is stage 16.
  logic [LAST:1]        line_valid;
  logic [LAST:1]        line_first;
  logic [LAST:1][15:0]  line_data;
  logic [LAST:HEADER+1] line_pending;  // header waits for a handshake answer

  // PACKET DECODE
  logic [3:0] header_command;
  logic       packet_complete;
  logic       addressed;
  logic       command_known;
  logic       handshake_busy;
  logic       accept;
  logic       request_start;  // accepted in the previous cycle
  logic [3:0] decode_status;
  logic [15:0] decoded_header;

  assign header_command = line_data[HEADER][11:8];

  assign packet_complete = line_valid[HEADER] && line_first[HEADER]
                        && line_valid[HEADER-1] && !line_first[HEADER-1]
                        && line_valid[HEADER-2] && !line_first[HEADER-2]
                        && line_valid[HEADER-3] && !line_first[HEADER-3];

  assign addressed = packet_complete
                  && line_data[HEADER][15:12] == NODE_NUMBER
                  && line_data[HEADER][7:4] == STATUS_NONE;

  assign command_known = header_command == COMMAND_READ || header_command == COMMAND_WRITE;
  assign handshake_busy = ring_request || request_start || acknowledge_seen;
  assign accept = addressed && command_known && alive_seen && !handshake_busy;

  always_comb begin
    decode_status = STATUS_NONE;
    if (addressed) begin
      if (!command_known) begin
        decode_status = STATUS_BAD_COMMAND;
      end else if (!alive_seen) begin
        decode_status = STATUS_RESET;
      end else if (handshake_busy) begin
        decode_status = STATUS_BUSY;
      end
    end
  end

  always_comb begin
    decoded_header = line_data[HEADER];
    if (decode_status != STATUS_NONE) begin
      decoded_header[7:4] = decode_status;
    end
  end

  // ANSWER SLOTS
  // Accepted requests are at least six cycles apart and a header leaves
  // eleven cycles after its acceptance, so a second answer can arrive before
  // the first header has left. Two slots, used in turn, keep them apart.
  logic        accept_slot;  // slot of the next accepted request
  logic        exit_slot;    // slot of the next pending header to leave
  logic        request_slot;
  logic [1:0]  slot_used;
  logic [1:0]  slot_answered;
  logic [1:0]  slot_lost;    // core seen in reset while the slot was in use
  logic [1:0][3:0]  slot_status;
  logic [1:0][31:0] slot_read_data;

  logic answer_taken;
  logic request_abandoned;
  logic exit_pending;

  assign request_slot = !accept_slot;
  assign answer_taken = ring_request && acknowledge_seen;
  assign exit_pending = line_pending[LAST];

  // A request is withdrawn once the core is seen in reset, since the core
  // leaves reset waiting for the request to fall.
  assign request_abandoned = ring_request && !acknowledge_seen && !alive_seen;

  // EXIT ANSWER
  // A slot that saw the core in reset answers TIMEOUT. An acknowledge raised
  // between the core's reset and its sampled clear can belong to an access
  // that the reset cancelled.
  logic [3:0]  exit_status;
  logic        exit_read;
  logic [31:0] exit_read_data;
  logic [15:0] exit_header;

  always_comb begin
    if (slot_answered[exit_slot] && !slot_lost[exit_slot]) begin
      exit_status = slot_status[exit_slot];
    end else begin
      exit_status = STATUS_TIMEOUT;
    end
  end

  assign exit_read_data = slot_read_data[exit_slot];

  assign exit_read = exit_pending
                  && exit_status == STATUS_OK
                  && line_data[LAST][11:8] == COMMAND_READ;

  always_comb begin
    exit_header = line_data[LAST];
    if (exit_pending) begin
      exit_header[7:4] = exit_status;
    end
  end

  // HANDSHAKE CONTROL
  // Cleared synchronously from the sampled reset, never asynchronously,
  // because these flops steer the unreset held request registers. The request
  // rises one cycle after the packet is accepted, once the sampled reset
  // covers the edge of its last flit, so a packet completed by a flit that
  // arrived under rst_ring_n is cleared before it reaches the core.
  always_ff @(posedge clk) begin
    if (clear) begin
      request_start <= 1'b0;
      ring_request <= 1'b0;
      accept_slot <= 1'b0;
      exit_slot <= 1'b0;
      slot_used <= 2'b00;
      slot_answered <= 2'b00;
      slot_lost <= 2'b00;
    end else begin
      request_start <= accept;

      if (request_start) begin
        ring_request <= 1'b1;
      end else if (answer_taken || request_abandoned) begin
        ring_request <= 1'b0;
      end

      if (accept) begin
        accept_slot <= !accept_slot;
      end

      if (exit_pending) begin
        exit_slot <= !exit_slot;
      end

      for (int slot = 0; slot < 2; slot++) begin
        if (accept && accept_slot == slot[0]) begin
          slot_used[slot] <= 1'b1;
          slot_answered[slot] <= 1'b0;
          slot_lost[slot] <= 1'b0;
        end else begin
          if (exit_pending && exit_slot == slot[0]) begin
            slot_used[slot] <= 1'b0;
          end
          if (answer_taken && request_slot == slot[0]) begin
            slot_answered[slot] <= 1'b1;
          end
          if (slot_used[slot] && !alive_seen) begin
            slot_lost[slot] <= 1'b1;
          end
        end
      end
    end
  end

  // HELD REQUEST AND ANSWER
  // Loaded at the edge that raises the request, from the stages that the
  // packet has moved on to, so a packet dropped under reset leaves them as
  // they were.
  always_ff @(posedge clk) begin
    if (request_start && !clear) begin
      ring_command <= line_data[HEADER+1][11:8];
      ring_address <= line_data[HEADER];
      ring_write_data <= {line_data[HEADER-1], line_data[HEADER-2]};
    end
  end

  always_ff @(posedge clk) begin
    if (answer_taken) begin
      slot_status[request_slot] <= core_status;
      slot_read_data[request_slot] <= core_read_data;
    end
  end

  // LINE CONTROL
  // The packet decode steers the held request registers, so the line is
  // cleared synchronously too. Only the output register has an asynchronous
  // reset, so that no flit leaves once the reset is asserted.
  always_ff @(posedge clk) begin
    if (clear) begin
      line_valid <= '0;
      line_first <= '0;
      line_pending <= '0;
    end else begin
      line_valid <= {line_valid[LAST-1:1], ring_in_valid};
      line_first <= {line_first[LAST-1:1], ring_in_first};
      line_pending <= {line_pending[LAST-1:HEADER+1], accept};
    end
  end

  // LINE DATA
  // The read value replaces the data flits in the same cycle as the header
  // leaves, while they are still two and three stages behind it.
  always_ff @(posedge clk) begin
    line_data <= {line_data[LAST-1:1], ring_in_data};
    line_data[HEADER+1] <= decoded_header;
    if (exit_read) begin
      line_data[LAST-1] <= exit_read_data[31:16];
      line_data[LAST-2] <= exit_read_data[15:0];
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_data <= 16'h0000;
    end else begin
      ring_out_valid <= line_valid[LAST];
      ring_out_first <= line_valid[LAST] && line_first[LAST];
      ring_out_data <= line_valid[LAST] ? exit_header : 16'h0000;
    end
  end

endmodule
