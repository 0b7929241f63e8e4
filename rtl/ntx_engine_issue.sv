// Multiply-accumulate issue: MAC slots of the started notches, UNITS a cycle.
module ntx_engine_issue #(
  parameter int UNITS = 4,
  parameter int BUFFERS = 3
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              mac_clk,
  input  logic                              flush,

  input  logic [$clog2(BUFFERS)-1:0]        head,
  input  logic [BUFFERS-1:0]                started,
  input  logic [BUFFERS-1:0][4:0]           buffer_notch,
  input  logic [BUFFERS-1:0]                buffer_parity,
  input  logic [BUFFERS-1:0][255:0]         buffer_data,
  output logic                              retire,
  output logic                              active,

  output logic [3:0]                        read_request,    // coefficient reads this cycle
  output logic [3:0][7:0]                   read_word,
  output logic [3:0]                        rw_request,
  output logic [3:0][7:0]                   rw_word,

  output logic [UNITS-1:0]                  slot_valid,
  output logic [UNITS-1:0][15:0]            slot_neighbor,
  output logic [UNITS-1:0]                  slot_second,     // after the edge change of this cycle
  output logic [1:0]                        slot_bank,       // bank of unit 0
  output logic                              edge_start,
  output logic                              edge_end,
  output logic                              edge_split,
  output logic [4:0]                        edge_notch,
  output logic                              edge_upper,
  output logic                              edge_parity
);

  localparam int PTR = $clog2(BUFFERS);
  localparam bit ALIGNED = (32 % UNITS) == 0;

  // SLOT ASSIGNMENT
  // Unit u takes MAC index first + u of the head notch. An index past 31
  // belongs to the following notch once that one has started.
  logic [4:0]                first;
  logic [PTR-1:0]            follow;
  logic [UNITS-1:0]          valid;
  logic [UNITS-1:0][1:0]     bank;
  logic [UNITS-1:0][7:0]     word;
  logic [UNITS-1:0][15:0]    neighbor;
  logic [UNITS:1]            boundary;
  logic [UNITS-1:0]          second;
  logic [5:0]                finish;

  assign active = started[head];
  assign follow = (head == PTR'(BUFFERS - 1)) ? '0 : head + 1'b1;
  assign finish = {1'b0, first} + 6'(UNITS);
  assign retire = active && finish[5];

  for (genvar u = 0; u < UNITS; u++) begin : g_slot
    logic [5:0]     position;
    logic           wrap;
    logic [PTR-1:0] source;
    logic [255:0]   carriers;

    assign position = {1'b0, first} + 6'(u);
    assign wrap = ALIGNED ? 1'b0 : position[5];
    assign source = wrap ? follow : head;
    assign valid[u] = active && (!wrap || started[follow]);
    assign word[u] = {buffer_notch[source], position[4:2]};
    assign carriers = buffer_data[source];
    assign neighbor[u] = carriers[16 * position[3:0] +: 16];
    assign bank[u] = position[1:0];
  end

  for (genvar u = 1; u <= UNITS; u++) begin : g_boundary
    assign boundary[u] = (first[3:0] + 4'(u) == 4'd0);
  end

  assign second[0] = 1'b0;

  for (genvar u = 1; u < UNITS; u++) begin : g_second
    assign second[u] = second[u - 1] || boundary[u];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '0;
    end else if (flush) begin
      first <= '0;
    end else if (active) begin
      if (!finish[5]) begin
        first <= finish[4:0];
      end else if (!ALIGNED && started[follow]) begin
        first <= finish[4:0];
      end else begin
        first <= '0;
      end
    end
  end

  // COEFFICIENT REQUESTS
  // Consecutive indices fall in consecutive banks, so units 0 to 3 never share
  // a read port. Units 4 and 5 use the read-write port of the bank that unit
  // u - 4 reads.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       read_hit;
    logic [7:0] read_select;
    logic       rw_hit;
    logic [7:0] rw_select;

    always_comb begin
      read_hit = 1'b0;
      read_select = '0;
      rw_hit = 1'b0;
      rw_select = '0;
      for (int u = 0; u < UNITS; u++) begin
        if (bank[u] == 2'(b)) begin
          if (u < 4) begin
            read_hit = valid[u];
            read_select = word[u];
          end else begin
            rw_hit = valid[u];
            rw_select = word[u];
          end
        end
      end
    end

    assign read_request[b] = read_hit;
    assign read_word[b] = read_select;
    assign rw_request[b] = rw_hit;
    assign rw_word[b] = rw_select;
  end

  // SLOT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (flush) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= valid;
    end
  end

  always_ff @(posedge mac_clk) begin
    slot_neighbor <= neighbor;
    slot_bank <= first[1:0];
    edge_start <= (first[3:0] == 4'd0);
    edge_notch <= buffer_notch[head];
    edge_upper <= first[4];
    edge_parity <= buffer_parity[head];
    edge_end <= |boundary;
    slot_second <= ALIGNED ? '0 : second;
    edge_split <= ALIGNED ? 1'b0 : second[UNITS-1];
  end

endmodule
