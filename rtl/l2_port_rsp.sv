// Port response buffer at the core edge.
// The oldest response sits in a head register that drives the core's response pins straight from its flops. Younger
// responses wait in slots that are written in turn and read in turn, so that no entry moves until it reaches the
// head. Every response that the core takes returns a credit to the port's response arbiter in the hub.
module l2_port_rsp
  import l2_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pin_rst_n,
  input  logic                 scan_en,

  // from the hub
  input  logic                 hub_valid,
  input  logic [DATA_BITS-1:0] hub_data,
  input  logic [OP_BITS-1:0]   hub_op,
  input  logic [BANK_BITS-1:0] hub_bank,
  input  logic                 hub_err,
  output logic                 hub_credit,

  // core response channel
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [DATA_BITS-1:0] rsp_data,
  output logic [OP_BITS-1:0]   rsp_op,
  output logic [BANK_BITS-1:0] rsp_bank,
  output logic                 rsp_err
);

  localparam int SLOTS = PORT_RSP_DEPTH - 1;
  localparam int ENTRY_BITS = DATA_BITS + OP_BITS + BANK_BITS + 1;
  localparam int INDEX_BITS = (SLOTS > 1) ? $clog2(SLOTS) : 1;
  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  logic [ENTRY_BITS-1:0]            entry_in;
  logic [ENTRY_BITS-1:0]            head_n_q;
  logic                             head_valid_q;
  logic [SLOTS-1:0][ENTRY_BITS-1:0] slot_q;
  logic [SLOTS-1:0]                 read_q;
  logic [INDEX_BITS-1:0]            write_q;
  logic [COUNT_BITS-1:0]            count_q;
  logic [ENTRY_BITS-1:0]            oldest_slot;
  logic                             take;
  logic                             head_free;
  logic                             head_from_slot;
  logic                             head_load;
  logic                             slot_push;
  logic                             head_clk;
  logic                             control_clk;
  logic [SLOTS-1:0]                 slot_clk;

  assign entry_in = {hub_data, hub_op, hub_bank, hub_err};

  // the asserted pin reset hides the head before the next edge
  assign rsp_valid = head_valid_q & pin_rst_n;
  assign {rsp_data, rsp_op, rsp_bank, rsp_err} = ~head_n_q;
  assign take = rsp_valid & rsp_ready;

  // The head takes the oldest waiting slot, or the hub's response when no slot waits.
  assign head_free = !head_valid_q | take;
  assign head_from_slot = head_free & (count_q != '0);
  assign head_load = head_free & ((count_q != '0) | hub_valid);
  assign slot_push = hub_valid & !(head_free & (count_q == '0));

  always_comb begin
    oldest_slot = '0;
    for (int k = 0; k < SLOTS; k++) begin
      oldest_slot = oldest_slot | ({ENTRY_BITS{read_q[k]}} & slot_q[k]);
    end
  end

  // The head is held inverted, so that the pins take the flops' outputs without an inverter.
  l2_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_n_q <= head_from_slot ? ~oldest_slot : ~entry_in;
  end

  // pointers and occupancy
  l2_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (hub_valid | take | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      read_q <= SLOTS'(1);
      write_q <= '0;
      count_q <= '0;
    end else begin
      head_valid_q <= !head_free | head_load;
      if (head_from_slot) begin
        read_q <= {read_q[SLOTS-2:0], read_q[SLOTS-1]};
      end
      if (slot_push) begin
        write_q <= (write_q == INDEX_BITS'(SLOTS - 1)) ? '0 : write_q + 1'b1;
      end
      count_q <= count_q + COUNT_BITS'(slot_push) - COUNT_BITS'(head_from_slot);
    end
  end

  // slots
  for (genvar k = 0; k < SLOTS; k++) begin : gen_slot
    logic [ENTRY_BITS-1:0] entry_q;

    l2_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     ((slot_push & (write_q == INDEX_BITS'(k))) | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (slot_clk[k])
    );

    always_ff @(posedge slot_clk[k]) begin
      entry_q <= entry_in;
    end

    assign slot_q[k] = entry_q;
  end

  // credit back to the hub
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_credit <= 1'b0;
    end else begin
      hub_credit <= take;
    end
  end

endmodule
