// Port request station at the core edge.
// A two-entry skid buffer takes the core's request behind a registered req_ready and checks it against the opcode,
// the port number and the BASE window. The head entry is sent to the port's hub queue whenever a credit is left, and
// the decision to send is itself registered, so the 300 um wire to the hub starts at flops.
module l2_port_req
  import l2_pkg::*;
#(
  parameter int PORT = 0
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

  // towards the hub queue
  output logic                          hub_valid,
  output logic                          hub_reject,
  output logic [OP_BITS-1:0]            hub_op,
  output logic [BANK_BITS-1:0]          hub_bank,
  output logic [LOCAL_WORD_BITS-1:0]    hub_word,
  output logic [BE_BITS-1:0]            hub_be,
  output logic [DATA_BITS-1:0]          hub_wdata,
  input  logic [1:0]                    hub_credit,

  // events for the register block
  output logic                          event_accept,
  output logic                          event_amo,
  output logic                          event_reject,
  output logic [1:0]                    event_cause,
  output logic [ADDR_BITS-1:0]          event_addr
);

  localparam int ENTRY_BITS = 1 + OP_BITS + BANK_BITS + LOCAL_WORD_BITS + BE_BITS + DATA_BITS;
  localparam int CREDIT_BITS = $clog2(HUB_QUEUE_DEPTH + 1);

  logic [ADDR_BITS-1:WINDOW_LSB] base_q;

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
  logic                          main_valid_q;
  logic                          skid_valid_q;
  logic [ENTRY_BITS-1:0]         main_q;
  logic [ENTRY_BITS-1:0]         skid_q;
  logic [CREDIT_BITS-1:0]        credit_q;

  logic                          main_from_skid;
  logic                          main_from_input;
  logic                          skid_from_input;
  logic                          main_valid_next;
  logic                          skid_valid_next;
  logic [CREDIT_BITS-1:0]        credit_next;

  logic                          control_clk;
  logic                          main_clk;
  logic                          skid_clk;
  logic                          event_clk;

  // local copy of the window base, a long wire from the register block
  always_ff @(posedge clk) begin
    base_q <= base;
  end

  // reject check and CAS32 half select
  assign illegal = req_op == OP_ILLEGAL;
  assign mismatch = req_core != PORT_BITS'(PORT);
  assign outside = req_addr[ADDR_BITS-1:WINDOW_LSB] != base_q;
  assign reject = illegal | mismatch | outside;
  assign cause = illegal ? 2'd1 : (mismatch ? 2'd2 : 2'd3);
  assign be = (req_op == OP_CAS32) ? (req_addr[2] ? 8'hf0 : 8'h0f) : req_be;
  assign entry_in = {reject, req_op, req_addr[BANK_LSB +: BANK_BITS], req_addr[WINDOW_LSB-1:SUB_LSB], be, req_wdata};

  // the asserted pin reset closes the port before the next edge
  assign req_ready = ready_q & pin_rst_n;
  assign accept = req_valid & req_ready;

  // skid buffer steering
  assign main_from_skid = launch_q & skid_valid_q;
  assign main_from_input = accept & (launch_q ? !skid_valid_q : !main_valid_q);
  assign skid_from_input = accept & !main_from_input;
  assign main_valid_next = main_from_skid | main_from_input | (main_valid_q & !launch_q);
  assign skid_valid_next = skid_from_input | (skid_valid_q & !launch_q);
  assign credit_next = credit_q - CREDIT_BITS'(launch_q) + CREDIT_BITS'(hub_credit);

  l2_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (accept | launch_q | (|hub_credit) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      credit_q <= CREDIT_BITS'(HUB_QUEUE_DEPTH);
    end else begin
      main_valid_q <= main_valid_next;
      skid_valid_q <= skid_valid_next;
      credit_q <= credit_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      launch_q <= 1'b0;
    end else begin
      ready_q <= !skid_valid_next;
      launch_q <= main_valid_next & (credit_next != '0);
    end
  end

  // entries
  l2_clock_gate u_main_gate (
    .clk        (clk),
    .enable     (main_from_skid | main_from_input | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_q <= main_from_skid ? skid_q : entry_in;
  end

  l2_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_from_input | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_q <= entry_in;
  end

  assign hub_valid = launch_q;
  assign {hub_reject, hub_op, hub_bank, hub_word, hub_be, hub_wdata} = main_q;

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
