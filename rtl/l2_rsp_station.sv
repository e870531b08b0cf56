// One bank's response station in the hub.
// The bank's announcement takes a slot and joins the age list at edge 6, so the port arbiters can work on its tag
// before the data arrives in that slot at edge 7. A granted entry leaves the age list at its grant and frees its slot
// one cycle later, after the response mux has read it. Each granted entry returns one rsp_credit pulse to the bank;
// when two are granted together the second pulse follows a cycle later. The candidates are registered, formed for
// each of the four grant outcomes of a cycle and picked by the grant.
module l2_rsp_station
  import l2_pkg::*;
#(
  parameter int DEPTH = RSP_STATION_DEPTH,
  parameter int WIDTH = 69
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // from the bank
  input  logic                 tag_valid,
  input  logic [PORT_BITS-1:0] tag_port,
  input  logic                 data_valid,
  input  logic [WIDTH-1:0]     data,
  output logic                 bank_credit,

  // candidates and grants
  output logic [PORTS-1:0]     port_request,
  output logic [PORTS-1:0]     port_second,
  input  logic                 take_first,
  input  logic                 take_second,

  // slots, and the slots of the two oldest entries, for the registered grant
  output logic [DEPTH-1:0][WIDTH-1:0] slots,
  output logic [DEPTH-1:0]         first_slot,
  output logic [DEPTH-1:0]         second_slot
);

  localparam int SLOT_BITS = $clog2(DEPTH);
  localparam int OWED_BITS = $clog2(DEPTH + 1);

  // slots
  logic [DEPTH-1:0][WIDTH-1:0]                 slot_q;
  logic [DEPTH-1:0]                            busy_q;
  logic [DEPTH-1:0]                            free_q;
  logic [SLOT_BITS-1:0]                        alloc_slot;
  logic [DEPTH-1:0]                            alloc_mask;
  logic [DEPTH-1:0]                            free_next;
  logic [SLOT_BITS-1:0]                        data_slot_q;
  logic [DEPTH-1:0]                            slot_clk;

  // age list, oldest first
  logic [DEPTH-1:0]                            order_valid_q;
  logic [DEPTH-1:0][SLOT_BITS-1:0]             order_slot_q;
  logic [DEPTH-1:0][PORT_BITS-1:0]             order_port_q;
  logic [3:0][DEPTH-1:0]                       next_valid;
  logic [3:0][DEPTH-1:0][SLOT_BITS-1:0]        next_slot;
  logic [3:0][DEPTH-1:0][PORT_BITS-1:0]        next_port;
  logic                                        control_clk;

  // registered candidates
  logic [PORTS-1:0]                            request_q;
  logic [PORTS-1:0]                            second_q;
  logic [3:0][PORTS-1:0]                       request_next;
  logic [3:0][PORTS-1:0]                       second_next;
  logic [1:0]                                  outcome;


  // credit return
  logic [OWED_BITS-1:0]                        owed_q;
  logic [OWED_BITS-1:0]                        owed_total;
  logic                                        owed_clk;

  // lowest free slot; the bank's credits guarantee one on every announcement
  always_comb begin
    alloc_slot = '0;
    for (int s = DEPTH - 1; s >= 0; s--) begin
      if (!busy_q[s]) begin
        alloc_slot = SLOT_BITS'(s);
      end
    end
  end

  assign alloc_mask = tag_valid ? (DEPTH'(1) << alloc_slot) : '0;
  assign free_next = (take_first ? (DEPTH'(1) << order_slot_q[0]) : '0)
                   | (take_second ? (DEPTH'(1) << order_slot_q[1]) : '0);

  // age list: drop the granted entries, close the gap, append the new tag, for each grant outcome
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
        next_port[k][i] = '0;
        if (source < DEPTH) begin
          kept[i] = order_valid_q[source];
          next_slot[k][i] = order_slot_q[source];
          next_port[k][i] = order_port_q[source];
        end
      end

      append = {DEPTH{tag_valid}} & ~kept & {kept[DEPTH-2:0], 1'b1};
      next_valid[k] = kept | append;
      for (int i = 0; i < DEPTH; i++) begin
        if (append[i]) begin
          next_slot[k][i] = alloc_slot;
          next_port[k][i] = tag_port;
        end
      end
    end
  end

  l2_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (tag_valid | order_valid_q[0] | (|free_q) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      order_valid_q <= '0;
      order_slot_q <= '0;
      order_port_q <= '0;
      request_q <= '0;
      second_q <= '0;
    end else begin
      request_q <= request_next[outcome];
      second_q <= second_next[outcome];
      busy_q <= (busy_q & ~free_q) | alloc_mask;
      order_valid_q <= next_valid[outcome];
      order_slot_q <= next_slot[outcome];
      order_port_q <= next_port[outcome];
    end
  end

  // data follows its tag by one cycle into the slot the tag took
  for (genvar s = 0; s < DEPTH; s++) begin : gen_slot
    l2_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     ((data_valid & (data_slot_q == SLOT_BITS'(s))) | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (slot_clk[s])
    );

    logic [WIDTH-1:0] payload_q;

    always_ff @(posedge slot_clk[s]) begin
      payload_q <= data;
    end

    assign slot_q[s] = payload_q;
  end

  // grant bookkeeping, one cycle behind the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_slot_q <= '0;
      free_q <= '0;
    end else begin
      data_slot_q <= alloc_slot;
      free_q <= free_next;
    end
  end

  assign slots = slot_q;
  assign first_slot = DEPTH'(1) << order_slot_q[0];
  assign second_slot = DEPTH'(1) << order_slot_q[1];

  // The credit leaves at the grant, one edge before the slot is free. A tag needs the bank to see the credit and
  // then announce, so it cannot arrive before the slot is free, and the shorter loop lets a bank answer every cycle.
  always_comb begin
    owed_total = owed_q + OWED_BITS'(take_first) + OWED_BITS'(take_second);
  end

  l2_clock_gate u_owed_gate (
    .clk        (clk),
    .enable     (order_valid_q[0] | (owed_q != '0) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (owed_clk)
  );

  always_ff @(posedge owed_clk) begin
    if (!rst_n) begin
      owed_q <= '0;
    end else begin
      owed_q <= owed_total - OWED_BITS'(owed_total != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_credit <= 1'b0;
    end else begin
      bank_credit <= owed_total != '0;
    end
  end

  // Next candidates for each grant outcome (none, oldest, second-oldest, both): the two entries that head the
  // list after the grant and the append. A port takes its oldest entry among the two oldest.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      int first_source;
      int second_source;
      logic kept_first;
      logic kept_second;
      logic valid_first;
      logic valid_second;
      logic [PORT_BITS-1:0] port_first;
      logic [PORT_BITS-1:0] port_second_entry;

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
      valid_first = kept_first | tag_valid;
      valid_second = kept_second | (kept_first & tag_valid);
      port_first = kept_first ? order_port_q[first_source] : tag_port;
      port_second_entry = kept_second ? order_port_q[second_source] : tag_port;

      for (int p = 0; p < PORTS; p++) begin
        logic first_hit;
        logic second_hit;
        first_hit = valid_first & (port_first == PORT_BITS'(p));
        second_hit = valid_second & (port_second_entry == PORT_BITS'(p)) & (port_first != PORT_BITS'(p));
        request_next[k][p] = first_hit | second_hit;
        second_next[k][p] = second_hit;
      end
    end
  end

  assign outcome = {take_second, take_first};
  assign port_request = request_q;
  assign port_second = second_q;

endmodule
