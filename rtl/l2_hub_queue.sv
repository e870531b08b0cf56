// One port's request queue in the hub.
// A bank can only be granted one of the port's two oldest entries, so those sit in two front slots that the request
// muxes read, and younger entries wait in back slots that the port strip writes. The age list that the arbiters work
// on runs one cycle ahead of the data, and at each edge the two oldest entries of the cycle before move into the
// front, where the mux reads an entry in the cycle after its grant. The candidates are registered, formed for each
// of the four grant outcomes of a cycle and picked by the grant.
module l2_hub_queue
  import l2_pkg::*;
#(
  parameter int DEPTH = HUB_QUEUE_DEPTH,
  parameter int WIDTH = 88
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // write from the port strip
  input  logic                  write_valid,
  input  logic [BANK_BITS-1:0]  write_bank,
  input  logic                  write_fence,
  input  logic                  write_drop,
  input  logic [WIDTH-1:0]      write_payload,

  // candidates and grants
  output logic [BANKS-1:0]      bank_request,
  output logic [BANKS-1:0]      bank_second,
  output logic                  head_drop,
  output logic [BANK_BITS-1:0]  head_bank,
  input  logic                  take_first,
  input  logic                  take_second,

  // front slots, inverted, and the front slot that each of the two oldest is read from after its grant
  output logic [1:0][WIDTH-1:0] front_n,
  output logic                  first_front,
  output logic                  second_front,

  // credits back to the port strip
  output logic [1:0]            credit
);

  localparam int BACK_DEPTH = DEPTH - 2;
  localparam int INDEX_BITS = (BACK_DEPTH > 1) ? $clog2(BACK_DEPTH) : 1;

  // age list, oldest first, with the slot that holds each entry
  logic [DEPTH-1:0]                      order_valid_q;
  logic [DEPTH-1:0][BANK_BITS-1:0]       order_bank_q;
  logic [DEPTH-1:0]                      order_fence_q;
  logic [DEPTH-1:0]                      order_drop_q;
  logic [1:0]                            order_in_front_q;
  logic [DEPTH-1:0][INDEX_BITS-1:0]      order_index_q;
  logic [3:0][DEPTH-1:0]                 next_valid;
  logic [3:0][DEPTH-1:0][BANK_BITS-1:0]  next_bank;
  logic [3:0][DEPTH-1:0]                 next_fence;
  logic [3:0][DEPTH-1:0]                 next_drop;
  logic [3:0][1:0]                       next_in_front;
  logic [3:0][DEPTH-1:0][INDEX_BITS-1:0] next_index;
  logic                                  control_clk;

  // registered candidates
  logic [BANKS-1:0]                      request_q;
  logic [BANKS-1:0]                      head_hit;
  logic [3:0][BANKS-1:0]                 request_next;
  logic [1:0]                            outcome;

  // slots
  logic [1:0][WIDTH-1:0]                 front_n_q;
  logic [BACK_DEPTH-1:0][WIDTH-1:0]      back_q;
  logic                                  fill_first;
  logic                                  fill_second;
  logic [1:0]                            front_load;
  logic [1:0][BACK_DEPTH-1:0]            front_select;
  logic [BACK_DEPTH-1:0]                 back_kept;
  logic [INDEX_BITS-1:0]                 alloc_index;
  logic [BACK_DEPTH-1:0]                 alloc_mask;
  logic [1:0]                            front_clk;
  logic [BACK_DEPTH-1:0]                 back_clk;

  logic [1:0]                            taken_q;

  // front slots of the two oldest after this edge
  assign first_front = order_in_front_q[0] & order_index_q[0][0];
  assign second_front = order_in_front_q[1] ? order_index_q[1][0] : !first_front;

  // the two oldest move into the front when they are still in back
  assign fill_first = order_valid_q[0] & !order_in_front_q[0];
  assign fill_second = order_valid_q[1] & !order_in_front_q[1];

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      front_load[f] = (fill_first & (first_front == f[0])) | (fill_second & (second_front == f[0]));
      for (int j = 0; j < BACK_DEPTH; j++) begin
        front_select[f][j] = (fill_first & (first_front == f[0])) ? (order_index_q[0] == INDEX_BITS'(j))
                                                                   : (order_index_q[1] == INDEX_BITS'(j));
      end
    end
  end

  // The write takes the lowest back slot that no entry staying in back holds. The port's credits guarantee one.
  always_comb begin
    back_kept = '0;
    for (int i = 2; i < DEPTH; i++) begin
      for (int j = 0; j < BACK_DEPTH; j++) begin
        if (order_valid_q[i] & (order_index_q[i] == INDEX_BITS'(j))) begin
          back_kept[j] = 1'b1;
        end
      end
    end
    alloc_index = '0;
    for (int j = BACK_DEPTH - 1; j >= 0; j--) begin
      if (!back_kept[j]) begin
        alloc_index = INDEX_BITS'(j);
      end
    end
  end

  assign alloc_mask = write_valid ? (BACK_DEPTH'(1) << alloc_index) : '0;

  // age list: drop the granted entries, close the gap, append the new one, for each grant outcome
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [DEPTH-1:0] kept;
      logic [DEPTH-1:0] append;

      for (int i = 0; i < DEPTH; i++) begin
        int source;
        case (k)
          1: source = i + 1;
          2: source = (i == 0) ? 0 : i + 1;
          3: source = i + 2;
          default: source = i;
        endcase
        kept[i] = 1'b0;
        next_bank[k][i] = '0;
        next_fence[k][i] = 1'b0;
        next_drop[k][i] = 1'b0;
        next_index[k][i] = '0;
        if (source < DEPTH) begin
          kept[i] = order_valid_q[source];
          next_bank[k][i] = order_bank_q[source];
          next_fence[k][i] = order_fence_q[source];
          next_drop[k][i] = order_drop_q[source];
          next_index[k][i] = order_index_q[source];
          // the two oldest are in the front after this edge
          if (source == 0) begin
            next_index[k][i] = INDEX_BITS'(first_front);
          end
          if (source == 1) begin
            next_index[k][i] = INDEX_BITS'(second_front);
          end
        end
      end

      append = {DEPTH{write_valid}} & ~kept & {kept[DEPTH-2:0], 1'b1};
      next_valid[k] = kept | append;
      next_in_front[k] = kept[1:0] & {k == 0, k != 3};
      for (int i = 0; i < DEPTH; i++) begin
        if (append[i]) begin
          next_bank[k][i] = write_bank;
          next_fence[k][i] = write_fence;
          next_drop[k][i] = write_drop;
          next_index[k][i] = alloc_index;
        end
      end
    end
  end

  // Next candidates for each grant outcome (none, oldest, second-oldest, both): the oldest entry to each bank
  // among the two that head the list after the grant and the append, with LR and SC as fences.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        logic first_hit;
        logic second_hit;
        first_hit = next_valid[k][0] & (next_bank[k][0] == BANK_BITS'(b));
        second_hit = next_valid[k][1] & (next_bank[k][1] == BANK_BITS'(b)) & (next_bank[k][0] != BANK_BITS'(b))
                   & !next_fence[k][0] & !next_fence[k][1];
        request_next[k][b] = first_hit | second_hit;
      end
    end
  end

  assign outcome = {take_second, take_first};

  l2_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (write_valid | order_valid_q[0] | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      order_valid_q <= '0;
      order_bank_q <= '0;
      order_fence_q <= '0;
      order_drop_q <= '0;
      order_in_front_q <= '0;
      order_index_q <= '0;
      request_q <= '0;
    end else begin
      order_valid_q <= next_valid[outcome];
      order_bank_q <= next_bank[outcome];
      order_fence_q <= next_fence[outcome];
      order_drop_q <= next_drop[outcome];
      order_in_front_q <= next_in_front[outcome];
      order_index_q <= next_index[outcome];
      request_q <= request_next[outcome];
    end
  end

  // slots
  for (genvar j = 0; j < BACK_DEPTH; j++) begin : gen_back
    l2_clock_gate u_back_gate (
      .clk        (clk),
      .enable     (alloc_mask[j] | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (back_clk[j])
    );

    logic [WIDTH-1:0] payload_q;

    always_ff @(posedge back_clk[j]) begin
      payload_q <= write_payload;
    end

    assign back_q[j] = payload_q;
  end

  // Front slots hold their entry inverted, as the back slots' flops give it, so that the request muxes see the
  // true value on the flops' outputs and need no inverter at the bank's pins.
  for (genvar f = 0; f < 2; f++) begin : gen_front
    l2_clock_gate u_front_gate (
      .clk        (clk),
      .enable     (front_load[f] | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (front_clk[f])
    );

    logic [WIDTH-1:0] payload_n_next;
    logic [WIDTH-1:0] payload_n_q;

    always_comb begin
      payload_n_next = '0;
      for (int j = 0; j < BACK_DEPTH; j++) begin
        payload_n_next = payload_n_next | ({WIDTH{front_select[f][j]}} & ~back_q[j]);
      end
    end

    always_ff @(posedge front_clk[f]) begin
      payload_n_q <= payload_n_next;
    end

    assign front_n_q[f] = payload_n_q;
  end

  assign front_n = front_n_q;

  // A granted entry is freed at the next edge, when the request mux has read it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= '0;
      credit <= 2'd0;
    end else begin
      taken_q <= outcome;
      credit <= 2'(taken_q[0]) + 2'(taken_q[1]);
    end
  end

  // a candidate that is not the oldest entry is the second-oldest
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      head_hit[b] = order_valid_q[0] & (order_bank_q[0] == BANK_BITS'(b));
    end
  end

  assign bank_request = request_q;
  assign bank_second = request_q & ~head_hit;

  assign head_drop = order_valid_q[0] & order_drop_q[0];
  assign head_bank = order_bank_q[0];

endmodule
