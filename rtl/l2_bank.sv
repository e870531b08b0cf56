// Bank partition: input queue, sub-banks, response queue.
// Requests from the hub enter an eight-entry queue and issue in order, at most one per cycle, into the sub-bank that
// the word's low bit selects. Each answer is announced to the hub one cycle before it leaves the response register,
// and only with a credit for the hub's response station. An answer that cannot be announced at issue waits in a
// response queue, and a request issues only while that queue has room for its answer.
module l2_bank
  import l2_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // test
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,

  // request from the hub
  input  logic                        req_valid,
  input  logic                        req_reject,
  input  logic [PORT_BITS-1:0]        req_port,
  input  logic [OP_BITS-1:0]          req_op,
  input  logic [LOCAL_WORD_BITS-1:0]  req_word,
  input  logic [BE_BITS-1:0]          req_be,
  input  logic [DATA_BITS-1:0]        req_wdata,
  input  logic [PORTS-1:0]            drop_core,
  output logic                        req_credit,

  // response to the hub
  output logic                        rsp_next_valid,
  output logic [PORT_BITS-1:0]        rsp_next_port,
  output logic                        rsp_valid,
  output logic [PORT_BITS-1:0]        rsp_port,
  output logic [OP_BITS-1:0]          rsp_op,
  output logic                        rsp_err,
  output logic [DATA_BITS-1:0]        rsp_data,
  input  logic                        rsp_credit
);

  localparam int RSP_QUEUE_DEPTH = 4;
  localparam int RSP_COUNT_BITS = $clog2(RSP_QUEUE_DEPTH) + 1;
  localparam int CREDIT_BITS = $clog2(RSP_STATION_DEPTH) + 1;

  assign scan_out = '0;

  // reset and input registers
  logic             rst_n_q;
  logic [PORTS-1:0] drop_q;
  logic             rsp_credit_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      drop_q <= '0;
      rsp_credit_q <= 1'b0;
    end else begin
      drop_q <= drop_core;
      rsp_credit_q <= rsp_credit;
    end
  end

  // input queue
  logic                       head_valid;
  logic                       head_reject;
  logic [PORT_BITS-1:0]       head_port;
  logic [OP_BITS-1:0]         head_op;
  logic [LOCAL_WORD_BITS-1:0] head_word;
  logic [BE_BITS-1:0]         head_be;
  logic [DATA_BITS-1:0]       head_wdata;
  logic [PORTS-1:0]           drop_apply;
  logic                       fire;

  l2_bank_queue u_queue (
    .clk        (core_clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .push       (req_valid),
    .push_reject(req_reject | (req_op == OP_ILLEGAL)),
    .push_port  (req_port),
    .push_op    (req_op),
    .push_word  (req_word),
    .push_be    (req_be),
    .push_wdata (req_wdata),
    .drop       (drop_q),
    .pop        (fire),
    .head_valid (head_valid),
    .head_reject(head_reject),
    .head_port  (head_port),
    .head_op    (head_op),
    .head_word  (head_word),
    .head_be    (head_be),
    .head_wdata (head_wdata),
    .drop_apply (drop_apply)
  );

  // issue
  // A rejected request issues like any other but reaches no sub-bank, so its answer keeps its place in order.
  logic                      exec_valid_q;
  logic                      exec_announced_q;
  logic                      exec_waiting;
  logic [RSP_COUNT_BITS-1:0] rsp_count;
  logic                      room;
  logic                      candidate;
  logic [SUB_IDX_BITS-1:0]   head_target;
  logic [SUB_WORD_BITS-1:0]  head_sub_word;
  logic [SUBBANKS-1:0]       issue_block;
  logic                      head_lr_sc;

  if (SUB_BITS > 0) begin : g_target
    assign head_target = head_word[SUB_IDX_BITS-1:0];
  end else begin : g_single
    assign head_target = '0;
  end

  assign head_sub_word = head_word[LOCAL_WORD_BITS-1:SUB_BITS];
  assign exec_waiting = exec_valid_q & ~exec_announced_q;
  assign room = (rsp_count + RSP_COUNT_BITS'(exec_waiting)) < RSP_COUNT_BITS'(RSP_QUEUE_DEPTH);
  assign candidate = head_valid & room & rst_n_q;
  assign fire = candidate & (head_reject | ~issue_block[head_target]);
  assign head_lr_sc = ~head_reject & ((head_op == OP_LR) | (head_op == OP_SC));

  // sub-banks
  logic [SUBBANKS-1:0][DATA_BITS-1:0] subbank_rsp_data;

  for (genvar s = 0; s < SUBBANKS; s++) begin : g_subbank
    logic             selected;
    logic [PORTS-1:0] other_clear;

    // An accepted LR or SC clears its core in every other sub-bank at its own issue edge, which keeps queue order.
    assign selected = head_target == s;
    assign other_clear = {PORTS{fire & head_lr_sc & ~selected}} & (PORTS'(1) << head_port);

    l2_subbank u_subbank (
      .clk         (core_clk),
      .rst_n       (rst_n_q),
      .scan_en     (scan_en),
      .issue_valid (candidate & ~head_reject & selected),
      .issue_core  (head_port),
      .issue_op    (head_op),
      .issue_word  (head_sub_word),
      .issue_be    (head_be),
      .issue_wdata (head_wdata),
      .issue_block (issue_block[s]),
      .clear_cores (drop_apply | other_clear),
      .table_update(candidate | (|drop_q)),
      .rsp_data    (subbank_rsp_data[s])
    );
  end

  // execute stage record
  logic [PORT_BITS-1:0] exec_port_q;
  logic [OP_BITS-1:0]   exec_op_q;
  logic                 exec_err_q;
  logic [DATA_BITS-1:0] exec_data;
  logic                 announce_issue;
  logic                 exec_clk;

  l2_clock_gate u_exec_gate (
    .clk        (core_clk),
    .enable     (fire | ~rst_n_q),
    .test_enable(scan_en),
    .gated_clk  (exec_clk)
  );

  always_ff @(posedge exec_clk) begin
    exec_port_q <= head_port;
    exec_op_q <= head_op;
    exec_err_q <= head_reject;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      exec_valid_q <= 1'b0;
      exec_announced_q <= 1'b0;
    end else begin
      exec_valid_q <= fire;
      exec_announced_q <= announce_issue;
    end
  end

  // Idle sub-banks answer 0, and a rejected request reaches none.
  always_comb begin
    exec_data = '0;
    for (int s = 0; s < SUBBANKS; s++) begin
      exec_data = exec_data | subbank_rsp_data[s];
    end
  end

  // response queue
  logic                 rsp_next_valid_q;
  logic                 rsp_next_from_queue_q;
  logic                 head_announced;
  logic [PORT_BITS-1:0] queue_port;
  logic [OP_BITS-1:0]   queue_op;
  logic                 queue_err;
  logic [DATA_BITS-1:0] queue_data;
  logic [PORT_BITS-1:0] peek_port;

  assign head_announced = rsp_next_valid_q & rsp_next_from_queue_q;

  l2_bank_rsp_queue #(
    .DEPTH(RSP_QUEUE_DEPTH)
  ) u_rsp_queue (
    .clk        (core_clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .push       (exec_waiting),
    .push_port  (exec_port_q),
    .push_op    (exec_op_q),
    .push_err   (exec_err_q),
    .push_data  (exec_data),
    .pop        (head_announced),
    .head_port  (queue_port),
    .head_op    (queue_op),
    .head_err   (queue_err),
    .head_data  (queue_data),
    .peek_second(head_announced),
    .peek_port  (peek_port),
    .count      (rsp_count)
  );

  // announcement
  // Answers are announced oldest first: the response queue, then the execute stage, then the request issuing now.
  // The announced answer leaves at the next edge, from the queue head or straight from the execute stage.
  logic                   queue_waiting;
  logic [CREDIT_BITS-1:0] credit_q;
  logic                   credit_ok;
  logic                   announce_queue;
  logic                   announce_exec;
  logic                   announce;
  logic [PORT_BITS-1:0]   next_port;

  assign queue_waiting = rsp_count > RSP_COUNT_BITS'(head_announced);
  assign credit_ok = (credit_q != 0) | rsp_credit_q;
  assign announce_queue = credit_ok & queue_waiting;
  assign announce_exec = credit_ok & ~queue_waiting & exec_waiting;
  assign announce_issue = credit_ok & ~queue_waiting & ~exec_waiting & fire;
  assign announce = announce_queue | announce_exec | announce_issue;

  always_comb begin
    if (announce_queue) begin
      next_port = peek_port;
    end else if (announce_exec) begin
      next_port = exec_port_q;
    end else begin
      next_port = head_port;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      rsp_next_valid_q <= 1'b0;
      rsp_next_from_queue_q <= 1'b0;
    end else begin
      rsp_next_valid_q <= announce;
      rsp_next_from_queue_q <= announce_queue | announce_exec;
    end
  end

  logic [PORT_BITS-1:0] rsp_next_port_q;
  logic                 next_port_clk;

  l2_clock_gate u_next_port_gate (
    .clk        (core_clk),
    .enable     (announce | ~rst_n_q),
    .test_enable(scan_en),
    .gated_clk  (next_port_clk)
  );

  always_ff @(posedge next_port_clk) begin
    rsp_next_port_q <= next_port;
  end

  // station credits
  // Both next counts are formed from flops, so the late announcement only selects between them.
  logic [CREDIT_BITS-1:0] credit_kept;
  logic [CREDIT_BITS-1:0] credit_used;
  logic                   credit_clk;

  assign credit_kept = credit_q + CREDIT_BITS'(rsp_credit_q);
  assign credit_used = credit_kept - 1'b1;

  l2_clock_gate u_credit_gate (
    .clk        (core_clk),
    .enable     (announce | rsp_credit_q | ~rst_n_q),
    .test_enable(scan_en),
    .gated_clk  (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (!rst_n_q) begin
      credit_q <= CREDIT_BITS'(RSP_STATION_DEPTH);
    end else begin
      credit_q <= announce ? credit_used : credit_kept;
    end
  end

  // response register
  logic                 rsp_valid_q;
  logic [PORT_BITS-1:0] rsp_port_q;
  logic [OP_BITS-1:0]   rsp_op_q;
  logic                 rsp_err_q;
  logic [DATA_BITS-1:0] rsp_data_q;
  logic                 rsp_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_next_valid_q;
    end
  end

  l2_clock_gate u_rsp_gate (
    .clk        (core_clk),
    .enable     (rsp_next_valid_q | ~rst_n_q),
    .test_enable(scan_en),
    .gated_clk  (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    if (rsp_next_from_queue_q) begin
      rsp_port_q <= queue_port;
      rsp_op_q <= queue_op;
      rsp_err_q <= queue_err;
      rsp_data_q <= queue_data;
    end else begin
      rsp_port_q <= exec_port_q;
      rsp_op_q <= exec_op_q;
      rsp_err_q <= exec_err_q;
      rsp_data_q <= exec_data;
    end
  end

  // request credit, one pulse per entry that leaves the input queue
  logic req_credit_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      req_credit_q <= 1'b0;
    end else begin
      req_credit_q <= fire;
    end
  end

  // outputs
  assign req_credit = req_credit_q;
  assign rsp_next_valid = rsp_next_valid_q;
  assign rsp_next_port = rsp_next_port_q;
  assign rsp_valid = rsp_valid_q;
  assign rsp_port = rsp_port_q;
  assign rsp_op = rsp_op_q;
  assign rsp_err = rsp_err_q;
  assign rsp_data = rsp_data_q;

endmodule
