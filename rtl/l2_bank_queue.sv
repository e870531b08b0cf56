// Input queue of one bank, with the drops ordered behind the requests that came before them.
// A drop is merged into the newest entry's drop mask and takes effect when that entry leaves the queue, after its
// own reservation action. With no waiting entry, or when the newest entry is the one leaving, the drop takes effect
// at once. Drops commute with each other, so merging several into one entry keeps the order.
module l2_bank_queue
  import l2_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // from the hub pins
  input  logic                       push,
  input  logic                       push_reject,
  input  logic [PORT_BITS-1:0]       push_port,
  input  logic [OP_BITS-1:0]         push_op,
  input  logic [LOCAL_WORD_BITS-1:0] push_word,
  input  logic [BE_BITS-1:0]         push_be,
  input  logic [DATA_BITS-1:0]       push_wdata,

  // registered drop, behind every entry now held
  input  logic [PORTS-1:0]           drop,

  // head
  input  logic                       pop,
  output logic                       head_valid,
  output logic                       head_reject,
  output logic [PORT_BITS-1:0]       head_port,
  output logic [OP_BITS-1:0]         head_op,
  output logic [LOCAL_WORD_BITS-1:0] head_word,
  output logic [BE_BITS-1:0]         head_be,
  output logic [DATA_BITS-1:0]       head_wdata,

  // drops to apply at this edge
  output logic [PORTS-1:0]           drop_apply
);

  localparam int DEPTH = BANK_QUEUE_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic                       reject;
    logic [PORT_BITS-1:0]       port;
    logic [OP_BITS-1:0]         op;
    logic [LOCAL_WORD_BITS-1:0] word;
    logic [BE_BITS-1:0]         be;
    logic [DATA_BITS-1:0]       wdata;
  } entry_t;

  entry_t [DEPTH-1:0]             entry_q;
  logic   [DEPTH-1:0][PORTS-1:0]  drop_q;
  logic   [INDEX_BITS-1:0]        head_q;
  logic   [INDEX_BITS-1:0]        tail_q;
  logic   [INDEX_BITS:0]          count_q;
  logic   [INDEX_BITS-1:0]        newest;
  logic                           newest_leaves;
  logic                           drop_now;
  logic                           drop_merge;
  entry_t                         push_entry;

  assign newest = tail_q - 1'b1;
  assign newest_leaves = (count_q == 1) & pop;
  assign drop_now = (count_q == 0) | newest_leaves;
  assign drop_merge = (|drop) & ~drop_now;

  assign push_entry.reject = push_reject;
  assign push_entry.port = push_port;
  assign push_entry.op = push_op;
  assign push_entry.word = push_word;
  assign push_entry.be = push_be;
  assign push_entry.wdata = push_wdata;

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             write;
    logic             merge;
    logic             entry_clk;
    logic             drop_clk;
    entry_t           value_q;
    logic [PORTS-1:0] mask_q;

    assign write = push & (tail_q == e);
    assign merge = drop_merge & (newest == e);

    l2_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (write | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= push_entry;
    end

    l2_clock_gate u_drop_gate (
      .clk        (clk),
      .enable     (write | merge | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (drop_clk)
    );

    always_ff @(posedge drop_clk) begin
      if (!rst_n || write) begin
        mask_q <= '0;
      end else begin
        mask_q <= mask_q | drop;
      end
    end

    assign entry_q[e] = value_q;
    assign drop_q[e] = mask_q;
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

  // head
  entry_t head;

  assign head = entry_q[head_q];
  assign head_valid = count_q != 0;
  assign head_reject = head.reject;
  assign head_port = head.port;
  assign head_op = head.op;
  assign head_word = head.word;
  assign head_be = head.be;
  assign head_wdata = head.wdata;

  assign drop_apply = ({PORTS{pop}} & drop_q[head_q]) | ({PORTS{drop_now}} & drop);

endmodule
