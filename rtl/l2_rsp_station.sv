// One bank's response station in the hub.
// The bank's announcement joins the age list at edge 6, so the port arbiters can work on its tag before the data
// arrives at edge 7. A port can only take one of the two oldest entries, so their data sits in two front slots that
// the response muxes read, written there straight from the bank or moved from a back slot once the entry is one of
// the two oldest. Each granted entry returns one rsp_credit pulse to the bank, and when two are granted together the
// second pulse follows a cycle later. The candidates are registered, formed for each of the four grant outcomes of a
// cycle and picked by the grant.
module l2_rsp_station
  import l2_pkg::*;
#(
  parameter int DEPTH = RSP_STATION_DEPTH,
  parameter int WIDTH = 69
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // from the bank
  input  logic                  tag_valid,
  input  logic [PORT_BITS-1:0]  tag_port,
  input  logic                  data_valid,
  input  logic [WIDTH-1:0]      data,
  output logic                  bank_credit,

  // candidates and grants
  output logic [PORTS-1:0]      port_request,
  output logic [PORTS-1:0]      port_second,
  input  logic                  take_first,
  input  logic                  take_second,

  // front slots, inverted, and the front slot that each of the two oldest is read from after its grant
  output logic [1:0][WIDTH-1:0] front_n,
  output logic                  first_front,
  output logic                  second_front
);

  localparam int BACK_DEPTH = DEPTH - 2;
  localparam int INDEX_BITS = (BACK_DEPTH > 1) ? $clog2(BACK_DEPTH) : 1;
  localparam int OWED_BITS = $clog2(DEPTH + 1);

  // age list, oldest first, with the slot of each entry, or pending while its data is on the way
  logic [DEPTH-1:0]                      order_valid_q;
  logic [DEPTH-1:0][PORT_BITS-1:0]       order_port_q;
  logic [1:0]                            order_in_front_q;
  logic [DEPTH-1:0]                      order_pending_q;
  logic [DEPTH-1:0][INDEX_BITS-1:0]      order_index_q;
  logic [3:0][DEPTH-1:0]                 next_valid;
  logic [3:0][DEPTH-1:0][PORT_BITS-1:0]  next_port;
  logic [3:0][1:0]                       next_in_front;
  logic [3:0][DEPTH-1:0]                 next_pending;
  logic [3:0][DEPTH-1:0][INDEX_BITS-1:0] next_index;
  logic                                  control_clk;

  // registered candidates
  logic [PORTS-1:0]                      request_q;
  logic [PORTS-1:0]                      head_hit;
  logic [3:0][PORTS-1:0]                 request_next;
  logic [1:0]                            outcome;

  // slots
  logic [1:0][WIDTH-1:0]                 front_n_q;
  logic [BACK_DEPTH-1:0][WIDTH-1:0]      back_q;
  logic                                  fill_first;
  logic                                  fill_second;
  logic [1:0]                            front_load;
  logic [1:0]                            front_from_data;
  logic [1:0][INDEX_BITS-1:0]            front_source;
  logic [BACK_DEPTH-1:0]                 back_kept;
  logic [INDEX_BITS-1:0]                 alloc_index;
  logic                                  data_to_back;
  logic [BACK_DEPTH-1:0]                 back_load;
  logic [1:0]                            front_clk;
  logic [BACK_DEPTH-1:0]                 back_clk;

  // credit return
  logic [OWED_BITS-1:0]                  owed_q;
  logic [OWED_BITS-1:0]                  owed_total;
  logic                                  owed_clk;

  // front slots of the two oldest after this edge
  assign first_front = order_in_front_q[0] & order_index_q[0][0];
  assign second_front = order_in_front_q[1] ? order_index_q[1][0] : !first_front;

  // the two oldest move into the front, from the back or from the bank
  assign fill_first = order_valid_q[0] & !order_in_front_q[0] & (data_valid | !order_pending_q[0]);
  assign fill_second = order_valid_q[1] & !order_in_front_q[1] & (data_valid | !order_pending_q[1]);

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      logic from_first;
      logic from_second;
      from_first = fill_first & (first_front == f[0]);
      from_second = fill_second & (second_front == f[0]);
      front_load[f] = from_first | from_second;
      front_from_data[f] = from_first ? order_pending_q[0] : order_pending_q[1];
      front_source[f] = from_first ? order_index_q[0] : order_index_q[1];
    end
  end

  // Younger data takes the lowest back slot that no entry staying in back holds. The bank's credits guarantee one.
  always_comb begin
    back_kept = '0;
    data_to_back = 1'b0;
    for (int i = 2; i < DEPTH; i++) begin
      data_to_back = data_to_back | (order_valid_q[i] & order_pending_q[i]);
      for (int j = 0; j < BACK_DEPTH; j++) begin
        if (order_valid_q[i] & !order_pending_q[i] & (order_index_q[i] == INDEX_BITS'(j))) begin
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

  assign back_load = (data_to_back & data_valid) ? (BACK_DEPTH'(1) << alloc_index) : '0;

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
        next_port[k][i] = '0;
        next_pending[k][i] = 1'b0;
        next_index[k][i] = '0;
        if (source < DEPTH) begin
          kept[i] = order_valid_q[source];
          next_port[k][i] = order_port_q[source];
          next_index[k][i] = order_pending_q[source] ? alloc_index : order_index_q[source];
          // the two oldest are in the front after this edge
          if (source == 0) begin
            next_index[k][i] = INDEX_BITS'(first_front);
          end
          if (source == 1) begin
            next_index[k][i] = INDEX_BITS'(second_front);
          end
        end
      end

      append = {DEPTH{tag_valid}} & ~kept & {kept[DEPTH-2:0], 1'b1};
      next_valid[k] = kept | append;
      next_in_front[k] = kept[1:0] & {k == 0, k != 3};
      for (int i = 0; i < DEPTH; i++) begin
        if (append[i]) begin
          next_port[k][i] = tag_port;
          next_pending[k][i] = 1'b1;
          next_index[k][i] = '0;
        end
      end
    end
  end

  // Next candidates for each grant outcome (none, oldest, second-oldest, both): a port takes its oldest entry
  // among the two that head the list after the grant and the append.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        logic first_hit;
        logic second_hit;
        first_hit = next_valid[k][0] & (next_port[k][0] == PORT_BITS'(p));
        second_hit = next_valid[k][1] & (next_port[k][1] == PORT_BITS'(p)) & (next_port[k][0] != PORT_BITS'(p));
        request_next[k][p] = first_hit | second_hit;
      end
    end
  end

  assign outcome = {take_second, take_first};

  l2_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (tag_valid | order_valid_q[0] | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      order_valid_q <= '0;
      order_port_q <= '0;
      order_in_front_q <= '0;
      order_pending_q <= '0;
      order_index_q <= '0;
      request_q <= '0;
    end else begin
      order_valid_q <= next_valid[outcome];
      order_port_q <= next_port[outcome];
      order_in_front_q <= next_in_front[outcome];
      order_pending_q <= next_pending[outcome];
      order_index_q <= next_index[outcome];
      request_q <= request_next[outcome];
    end
  end

  // slots
  for (genvar j = 0; j < BACK_DEPTH; j++) begin : gen_back
    l2_clock_gate u_back_gate (
      .clk        (clk),
      .enable     (back_load[j] | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (back_clk[j])
    );

    logic [WIDTH-1:0] payload_q;

    always_ff @(posedge back_clk[j]) begin
      payload_q <= data;
    end

    assign back_q[j] = payload_q;
  end

  // Front slots hold their entry inverted, as the back slots' flops give it, so that the response muxes see the
  // true value on the flops' outputs.
  for (genvar f = 0; f < 2; f++) begin : gen_front
    l2_clock_gate u_front_gate (
      .clk        (clk),
      .enable     (front_load[f] | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (front_clk[f])
    );

    logic [WIDTH-1:0] payload_n_q;

    always_ff @(posedge front_clk[f]) begin
      payload_n_q <= front_from_data[f] ? ~data : ~back_q[front_source[f]];
    end

    assign front_n_q[f] = payload_n_q;
  end

  assign front_n = front_n_q;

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

  // a candidate that is not the oldest entry is the second-oldest
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head_hit[p] = order_valid_q[0] & (order_port_q[0] == PORT_BITS'(p));
    end
  end

  assign port_request = request_q;
  assign port_second = request_q & ~head_hit;

endmodule
