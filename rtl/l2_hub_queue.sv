// One port's request queue in the hub.
// Entries sit in fixed slots, and a short age list of slot numbers shows the two oldest to the bank arbiters. A
// granted entry leaves the age list at its grant but keeps its slot for one more cycle, while the request mux reads it;
// the slot is freed, and its credit returned to the port strip, at the next edge. The candidates are registered: for
// each of the four grant outcomes of a cycle the next candidates are formed in parallel, and the grant picks one.
module l2_hub_queue
  import l2_pkg::*;
#(
  parameter int DEPTH = HUB_QUEUE_DEPTH,
  parameter int WIDTH = 88
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // write from the port strip
  input  logic                 write_valid,
  input  logic [BANK_BITS-1:0] write_bank,
  input  logic                 write_fence,
  input  logic                 write_drop,
  input  logic [WIDTH-1:0]     write_payload,

  // candidates and grants
  output logic [BANKS-1:0]     bank_request,
  output logic [BANKS-1:0]     bank_second,
  output logic                 head_drop,
  output logic [BANK_BITS-1:0] head_bank,
  input  logic                 take_first,
  input  logic                 take_second,

  // slots, and the slots of the two oldest entries, for the registered grant
  output logic [DEPTH-1:0][WIDTH-1:0] slots,
  output logic [DEPTH-1:0]         first_slot,
  output logic [DEPTH-1:0]         second_slot,

  // credits back to the port strip
  output logic [1:0]           credit
);

  localparam int SLOT_BITS = $clog2(DEPTH);

  // slots
  logic [DEPTH-1:0][WIDTH-1:0]                 slot_q;
  logic [DEPTH-1:0]                            busy_q;
  logic [DEPTH-1:0]                            free_q;
  logic [SLOT_BITS-1:0]                        alloc_slot;
  logic [DEPTH-1:0]                            alloc_mask;
  logic [DEPTH-1:0]                            free_next;
  logic [DEPTH-1:0]                            slot_clk;

  // age list, oldest first
  logic [DEPTH-1:0]                            order_valid_q;
  logic [DEPTH-1:0][SLOT_BITS-1:0]             order_slot_q;
  logic [DEPTH-1:0][BANK_BITS-1:0]             order_bank_q;
  logic [DEPTH-1:0]                            order_fence_q;
  logic [DEPTH-1:0]                            order_drop_q;
  logic [3:0][DEPTH-1:0]                       next_valid;
  logic [3:0][DEPTH-1:0][SLOT_BITS-1:0]        next_slot;
  logic [3:0][DEPTH-1:0][BANK_BITS-1:0]        next_bank;
  logic [3:0][DEPTH-1:0]                       next_fence;
  logic [3:0][DEPTH-1:0]                       next_drop;
  logic                                        control_clk;

  // registered candidates
  logic [BANKS-1:0]                            request_q;
  logic [BANKS-1:0]                            second_q;
  logic [3:0][BANKS-1:0]                       request_next;
  logic [3:0][BANKS-1:0]                       second_next;
  logic [1:0]                                  outcome;

  logic [1:0]                                  free_count;

  // lowest free slot; the port's credits guarantee one on every write
  always_comb begin
    alloc_slot = '0;
    for (int s = DEPTH - 1; s >= 0; s--) begin
      if (!busy_q[s]) begin
        alloc_slot = SLOT_BITS'(s);
      end
    end
  end

  assign alloc_mask = write_valid ? (DEPTH'(1) << alloc_slot) : '0;
  assign free_next = (take_first ? (DEPTH'(1) << order_slot_q[0]) : '0)
                   | (take_second ? (DEPTH'(1) << order_slot_q[1]) : '0);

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
        next_slot[k][i] = '0;
        next_bank[k][i] = '0;
        next_fence[k][i] = 1'b0;
        next_drop[k][i] = 1'b0;
        if (source < DEPTH) begin
          kept[i] = order_valid_q[source];
          next_slot[k][i] = order_slot_q[source];
          next_bank[k][i] = order_bank_q[source];
          next_fence[k][i] = order_fence_q[source];
          next_drop[k][i] = order_drop_q[source];
        end
      end

      append = {DEPTH{write_valid}} & ~kept & {kept[DEPTH-2:0], 1'b1};
      next_valid[k] = kept | append;
      for (int i = 0; i < DEPTH; i++) begin
        if (append[i]) begin
          next_slot[k][i] = alloc_slot;
          next_bank[k][i] = write_bank;
          next_fence[k][i] = write_fence;
          next_drop[k][i] = write_drop;
        end
      end
    end
  end

  l2_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (write_valid | order_valid_q[0] | (|free_q) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      order_valid_q <= '0;
      order_slot_q <= '0;
      order_bank_q <= '0;
      order_fence_q <= '0;
      order_drop_q <= '0;
      request_q <= '0;
      second_q <= '0;
    end else begin
      request_q <= request_next[outcome];
      second_q <= second_next[outcome];
      busy_q <= (busy_q & ~free_q) | alloc_mask;
      order_valid_q <= next_valid[outcome];
      order_slot_q <= next_slot[outcome];
      order_bank_q <= next_bank[outcome];
      order_fence_q <= next_fence[outcome];
      order_drop_q <= next_drop[outcome];
    end
  end

  // slot storage
  for (genvar s = 0; s < DEPTH; s++) begin : gen_slot
    l2_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (alloc_mask[s] | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (slot_clk[s])
    );

    logic [WIDTH-1:0] payload_q;

    always_ff @(posedge slot_clk[s]) begin
      payload_q <= write_payload;
    end

    assign slot_q[s] = payload_q;
  end

  // grant bookkeeping, one cycle behind the grant
  always_comb begin
    free_count = 2'd0;
    for (int s = 0; s < DEPTH; s++) begin
      free_count = free_count + 2'(free_q[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '0;
      credit <= 2'd0;
    end else begin
      free_q <= free_next;
      credit <= free_count;
    end
  end

  assign slots = slot_q;
  assign first_slot = DEPTH'(1) << order_slot_q[0];
  assign second_slot = DEPTH'(1) << order_slot_q[1];

  // Next candidates for each grant outcome (none, oldest, second-oldest, both): the two entries that head the
  // list after the grant and the append. A candidate is the oldest entry to each bank among the two oldest, with LR
  // and SC as fences.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      int first_source;
      int second_source;
      logic kept_first;
      logic kept_second;
      logic valid_first;
      logic valid_second;
      logic [BANK_BITS-1:0] bank_first;
      logic [BANK_BITS-1:0] bank_second_entry;
      logic fence_first;
      logic fence_second;

      case (k)
        1: begin
          first_source = 1;
          second_source = 2;
        end
        2: begin
          first_source = 0;
          second_source = 2;
        end
        3: begin
          first_source = 2;
          second_source = 3;
        end
        default: begin
          first_source = 0;
          second_source = 1;
        end
      endcase

      kept_first = order_valid_q[first_source];
      kept_second = (second_source < DEPTH) ? order_valid_q[second_source] : 1'b0;
      valid_first = kept_first | write_valid;
      valid_second = kept_second | (kept_first & write_valid);
      bank_first = kept_first ? order_bank_q[first_source] : write_bank;
      fence_first = kept_first ? order_fence_q[first_source] : write_fence;
      bank_second_entry = kept_second ? order_bank_q[second_source] : write_bank;
      fence_second = kept_second ? order_fence_q[second_source] : write_fence;

      for (int b = 0; b < BANKS; b++) begin
        logic first_hit;
        logic second_hit;
        first_hit = valid_first & (bank_first == BANK_BITS'(b));
        second_hit = valid_second & (bank_second_entry == BANK_BITS'(b)) & (bank_first != BANK_BITS'(b))
                   & !fence_first & !fence_second;
        request_next[k][b] = first_hit | second_hit;
        second_next[k][b] = second_hit;
      end
    end
  end

  assign outcome = {take_second, take_first};
  assign bank_request = request_q;
  assign bank_second = second_q;

  assign head_drop = order_valid_q[0] & order_drop_q[0];
  assign head_bank = order_bank_q[0];

endmodule
