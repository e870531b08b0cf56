// Response queue of one bank, for answers that could not be announced at issue
module l2_bank_rsp_queue
  import l2_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 push,
  input  logic [PORT_BITS-1:0] push_port,
  input  logic [OP_BITS-1:0]   push_op,
  input  logic                 push_err,
  input  logic [DATA_BITS-1:0] push_data,

  input  logic                 pop,
  output logic [PORT_BITS-1:0] head_port,
  output logic [OP_BITS-1:0]   head_op,
  output logic                 head_err,
  output logic [DATA_BITS-1:0] head_data,

  // port of the entry behind the head, or of the head itself
  input  logic                 peek_second,
  output logic [PORT_BITS-1:0] peek_port,

  output logic [$clog2(DEPTH):0] count
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic [PORT_BITS-1:0] port;
    logic [OP_BITS-1:0]   op;
    logic                 err;
    logic [DATA_BITS-1:0] data;
  } entry_t;

  entry_t [DEPTH-1:0]    entry_q;
  logic [INDEX_BITS-1:0] head_q;
  logic [INDEX_BITS-1:0] tail_q;
  logic [INDEX_BITS:0]   count_q;
  entry_t                push_entry;

  assign push_entry.port = push_port;
  assign push_entry.op = push_op;
  assign push_entry.err = push_err;
  assign push_entry.data = push_data;

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic   entry_clk;
    entry_t value_q;

    l2_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     ((push & (tail_q == e)) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= push_entry;
    end

    assign entry_q[e] = value_q;
  end

  // pointers
  logic pointer_clk;

  l2_clock_gate u_pointer_gate (
    .clk        (clk),
    .enable     (push | pop | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      head_q <= head_q + INDEX_BITS'(pop);
      tail_q <= tail_q + INDEX_BITS'(push);
      count_q <= count_q + (INDEX_BITS+1)'(push) - (INDEX_BITS+1)'(pop);
    end
  end

  // outputs
  logic [INDEX_BITS-1:0] peek_index;

  assign peek_index = head_q + INDEX_BITS'(peek_second);
  assign head_port = entry_q[head_q].port;
  assign head_op = entry_q[head_q].op;
  assign head_err = entry_q[head_q].err;
  assign head_data = entry_q[head_q].data;
  assign peek_port = entry_q[peek_index].port;
  assign count = count_q;

endmodule
