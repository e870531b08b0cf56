// Port request station at the core edge.
// A two-entry buffer takes the core's request behind a registered req_ready and checks it against the opcode, the
// port number and the BASE window. Entries stay in the slot they were written to, and a head pointer picks the one
// sent to the port's hub queue whenever a credit is left. The decision to send is itself registered, so the 300 um
// wire to the hub starts at flops and one 2:1 mux.
module l2_port_req
  import l2_pkg::*;
#(
  parameter int PORT = 0,
  parameter int ENTRY_BITS = 1 + OP_BITS + BANK_BITS + LOCAL_WORD_BITS + BE_BITS + DATA_BITS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          pin_rst_n,
  input  logic                          scan_en,
  input  logic [ADDR_BITS-1:WINDOW_LSB] base,

  // core request channel
  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic [ADDR_BITS-1:0]          req_addr,
  input  logic [DATA_BITS-1:0]          req_wdata,
  input  logic [BE_BITS-1:0]            req_be,
  input  logic [OP_BITS-1:0]            req_op,
  input  logic [PORT_BITS-1:0]          req_core,

  // towards the hub queue: {reject, op, bank, word, be, wdata}
  output logic                          hub_valid,
  output logic [ENTRY_BITS-1:0]         hub_entry,
  input  logic [1:0]                    hub_credit,

  // events for the register block
  output logic                          event_accept,
  output logic                          event_amo,
  output logic                          event_reject,
  output logic [1:0]                    event_cause,
  output logic [ADDR_BITS-1:0]          event_addr
);

  localparam int CREDIT_BITS = $clog2(HUB_QUEUE_DEPTH + 1);

  logic                          illegal;
  logic                          mismatch;
  logic                          outside;
  logic                          reject;
  logic [1:0]                    cause;
  logic [BE_BITS-1:0]            be;
  logic [ENTRY_BITS-1:0]         entry_in;

  logic                          ready_q;
  logic                          accept;
  logic                          launch_q;
  logic [1:0]                    count_q;
  logic                          head_q;
  logic                          tail_q;
  logic [1:0][ENTRY_BITS-1:0]    slot_q;
  logic [CREDIT_BITS-1:0]        credit_q;

  logic [1:0]                    count_next;
  logic [CREDIT_BITS-1:0]        credit_next;

  logic                          control_clk;
  logic [1:0]                    slot_clk;
  logic                          event_clk;

  // reject check and CAS32 half select
  assign illegal = req_op == OP_ILLEGAL;
  assign mismatch = req_core != PORT_BITS'(PORT);
  assign outside = req_addr[ADDR_BITS-1:WINDOW_LSB] != base;
  assign reject = illegal | mismatch | outside;
  assign cause = illegal ? 2'd1 : (mismatch ? 2'd2 : 2'd3);
  assign be = (req_op == OP_CAS32) ? (req_addr[2] ? 8'hf0 : 8'h0f) : req_be;
  assign entry_in = {reject, req_op, req_addr[BANK_LSB +: BANK_BITS], req_addr[WINDOW_LSB-1:SUB_LSB], be, req_wdata};

  // the asserted pin reset closes the port before the next edge
  assign req_ready = ready_q & pin_rst_n;
  assign accept = req_valid & req_ready;

  // occupancy and credits
  assign count_next = count_q + 2'(accept) - 2'(launch_q);
  assign credit_next = credit_q - CREDIT_BITS'(launch_q) + CREDIT_BITS'(hub_credit);

  l2_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (accept | launch_q | (|hub_credit) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      count_q <= '0;
      head_q <= 1'b0;
      tail_q <= 1'b0;
      credit_q <= CREDIT_BITS'(HUB_QUEUE_DEPTH);
    end else begin
      count_q <= count_next;
      head_q <= head_q ^ launch_q;
      tail_q <= tail_q ^ accept;
      credit_q <= credit_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      launch_q <= 1'b0;
    end else begin
      ready_q <= count_next != 2'd2;
      launch_q <= (count_next != '0) & (credit_next != '0);
    end
  end

  // slots
  for (genvar s = 0; s < 2; s++) begin : gen_slot
    l2_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     ((accept & (tail_q == 1'(s))) | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (slot_clk[s])
    );

    logic [ENTRY_BITS-1:0] entry_q;

    always_ff @(posedge slot_clk[s]) begin
      entry_q <= entry_in;
    end

    assign slot_q[s] = entry_q;
  end

  assign hub_valid = launch_q;
  assign hub_entry = slot_q[head_q];

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_accept <= 1'b0;
      event_amo <= 1'b0;
      event_reject <= 1'b0;
    end else begin
      event_accept <= accept;
      event_amo <= accept & !reject & op_is_amo(req_op);
      event_reject <= accept & reject;
    end
  end

  l2_clock_gate u_event_gate (
    .clk        (clk),
    .enable     ((accept & reject) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      event_cause <= 2'd0;
      event_addr <= '0;
    end else begin
      event_cause <= cause;
      event_addr <= req_addr;
    end
  end

endmodule
