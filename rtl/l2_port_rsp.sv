// Port response buffer at the core edge.
// The buffer shifts towards entry 0, which drives the core's response pins straight from flops. An entry arriving
// from the hub is written behind the last valid entry after this cycle's shift. Every response that the core takes
// returns a credit to the port's response arbiter in the hub.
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

  localparam int DEPTH = PORT_RSP_DEPTH;
  localparam int ENTRY_BITS = DATA_BITS + OP_BITS + BANK_BITS + 1;

  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_q;
  logic [DEPTH-1:0]                 valid_q;
  logic [ENTRY_BITS-1:0]            entry_in;
  logic                             take;
  logic [DEPTH-1:0]                 shifted_valid;
  logic [DEPTH-1:0]                 write_here;
  logic [DEPTH-1:0]                 entry_clk;
  logic                             valid_clk;

  assign entry_in = {hub_data, hub_op, hub_bank, hub_err};

  // the asserted pin reset hides the head before the next edge
  assign rsp_valid = valid_q[0] & pin_rst_n;
  assign {rsp_data, rsp_op, rsp_bank, rsp_err} = entry_q[0];
  assign take = rsp_valid & rsp_ready;

  // shift on take, then write behind the last valid entry
  assign shifted_valid = take ? (valid_q >> 1) : valid_q;
  assign write_here = {DEPTH{hub_valid}} & ~shifted_valid & {shifted_valid[DEPTH-2:0], 1'b1};

  l2_clock_gate u_valid_gate (
    .clk        (clk),
    .enable     (hub_valid | take | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= shifted_valid | write_here;
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    logic [ENTRY_BITS-1:0] entry_next;
    logic [ENTRY_BITS-1:0] value_q;

    if (k == DEPTH - 1) begin : gen_last
      assign entry_next = entry_in;
    end else begin : gen_inner
      assign entry_next = write_here[k] ? entry_in : entry_q[k+1];
    end

    l2_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (write_here[k] | take | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      value_q <= entry_next;
    end

    assign entry_q[k] = value_q;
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
