// One sub-bank: four SRAMs, the reservation table and the read-modify-write pipeline.
// A request issues in cycle t, reads the SRAM at t if it needs the old word, computes in t+1 and is answered from
// the execute stage. A read-modify-write writes its result from the result register in t+2 and so holds the port in
// that slot. A request to a word whose writer issued in t-1 or t-2 is still pending never reads the SRAM: it takes
// the forward from the result register (writer at t-1) or from the previous-result register (writer at t-2), and
// if it writes, it writes in its own slot t+2 so that writes to one word leave in order.
module l2_subbank
  import l2_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // issue
  input  logic                     issue_valid,
  input  logic [PORT_BITS-1:0]     issue_core,
  input  logic [OP_BITS-1:0]       issue_op,
  input  logic [SUB_WORD_BITS-1:0] issue_word,
  input  logic [BE_BITS-1:0]       issue_be,
  input  logic [DATA_BITS-1:0]     issue_wdata,
  output logic                     issue_block,

  // drops and the other sub-bank's LR or SC, and whether any table action is possible
  input  logic [PORTS-1:0]         clear_cores,
  input  logic                     table_update,

  // execute stage answer, 0 when idle
  output logic [DATA_BITS-1:0]     rsp_data
);

  // pipeline registers
  logic                         exec_pending_q;
  logic [SUB_WORD_BITS-1:0]     exec_word_q;
  logic                         result_pending_q;
  logic [SUB_WORD_BITS-1:0]     result_word_q;
  logic [DATA_BITS-1:0]         result_data_q;
  logic [DATA_BITS-1:0]         previous_data_q;

  // opcode decode
  logic is_load;
  logic is_store;
  logic is_lr;
  logic is_sc;
  logic is_amo;
  logic full_be;

  assign is_load = issue_op == OP_LOAD;
  assign is_store = issue_op == OP_STORE;
  assign is_lr = issue_op == OP_LR;
  assign is_sc = issue_op == OP_SC;
  assign is_amo = op_is_amo(issue_op);
  assign full_be = &issue_be;

  // reservation check
  logic sc_hit;
  logic writes;

  assign writes = is_store | is_amo | (is_sc & sc_hit);

  // same-word hazards
  logic match_exec;
  logic match_result;
  logic forward;

  assign match_exec = exec_pending_q & (exec_word_q == issue_word);
  assign match_result = result_pending_q & (result_word_q == issue_word);
  assign forward = match_exec | match_result;

  // port use
  // A write is late (from the result register in t+2) when it merges with the old word or follows a pending
  // same-word write. Slot t is taken when the result register holds a late write.
  logic needs_old;
  logic late_write;
  logic write_now;
  logic read_now;
  logic needs_port;
  logic slot_taken;
  logic fire;

  assign needs_old = is_load | is_lr | is_amo | (writes & ~full_be);
  assign late_write = writes & (forward | is_amo | ~full_be);
  assign write_now = writes & ~late_write;
  assign read_now = needs_old & ~forward;
  assign needs_port = read_now | write_now;
  assign slot_taken = result_pending_q;
  assign issue_block = needs_port & slot_taken;
  assign fire = issue_valid & ~issue_block;

  // reservation table
  l2_resv_table u_resv_table (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .update     (table_update),
    .core       (issue_core),
    .word       (issue_word),
    .hit        (sc_hit),
    .set        (fire & is_lr),
    .clear_own  (fire & is_sc),
    .clear_word (fire & writes),
    .clear_cores(clear_cores)
  );

  // SRAM port
  // Nothing reaches the SRAMs while the bank is in reset, so a write due in the first reset cycle is dropped
  // with the rest of the traffic in flight.
  logic [SRAMS_PER_SUBBANK-1:0]                sram_ce;
  logic                                        sram_we;
  logic [ROW_BITS-1:0]                         sram_addr;
  logic [DATA_BITS-1:0]                        sram_wdata;
  logic [SRAMS_PER_SUBBANK-1:0][DATA_BITS-1:0] sram_rdata;
  logic [SRAM_SEL_BITS-1:0]                    issue_sram;
  logic [SRAM_SEL_BITS-1:0]                    result_sram;

  assign issue_sram = issue_word[SRAM_SEL_BITS-1:0];
  assign result_sram = result_word_q[SRAM_SEL_BITS-1:0];
  assign sram_we = slot_taken | write_now;
  assign sram_addr = slot_taken ? result_word_q[SUB_WORD_BITS-1:SRAM_SEL_BITS]
                                : issue_word[SUB_WORD_BITS-1:SRAM_SEL_BITS];
  assign sram_wdata = slot_taken ? result_data_q : issue_wdata;

  for (genvar m = 0; m < SRAMS_PER_SUBBANK; m++) begin : g_sram
    assign sram_ce[m] = rst_n & ((slot_taken & (result_sram == m)) | (fire & needs_port & (issue_sram == m)));

    l2_sram u_sram (
      .clk  (clk),
      .ce   (sram_ce[m]),
      .we   (sram_we),
      .addr (sram_addr),
      .wdata(sram_wdata),
      .rdata(sram_rdata[m])
    );
  end

  // execute controls, decoded at issue
  logic [SRAMS_PER_SUBBANK-1:0] issue_sram_select;
  logic                         issue_is_swap;

  for (genvar m = 0; m < SRAMS_PER_SUBBANK; m++) begin : g_select
    assign issue_sram_select[m] = read_now & (issue_sram == m);
  end

  assign issue_is_swap = issue_op == OP_SWAP;

  logic [DATA_BITS-1:0]         exec_wdata_q;
  logic [BE_BITS-1:0]           exec_merge_be_q;
  logic [SRAMS_PER_SUBBANK-1:0] exec_sram_select_q;
  logic                         exec_result_select_q;
  logic                         exec_previous_select_q;
  logic                         exec_merge_q;
  logic                         exec_add_q;
  logic                         exec_and_q;
  logic                         exec_or_q;
  logic                         exec_xor_q;
  logic                         exec_minmax_q;
  logic                         exec_sadd16_q;
  logic                         exec_cas32_q;
  logic                         exec_signed_q;
  logic                         exec_min_q;
  logic                         exec_cas_high_q;
  logic                         exec_clk;

  l2_clock_gate u_exec_gate (
    .clk        (clk),
    .enable     (fire | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (exec_clk)
  );

  always_ff @(posedge exec_clk) begin
    exec_word_q <= issue_word;
    exec_wdata_q <= issue_wdata;
    exec_merge_be_q <= issue_is_swap ? {BE_BITS{1'b1}} : issue_be;
    exec_sram_select_q <= issue_sram_select;
    exec_result_select_q <= match_exec;
    exec_previous_select_q <= match_result & ~match_exec;
    exec_merge_q <= is_store | is_sc | issue_is_swap;
    exec_add_q <= issue_op == OP_ADD;
    exec_and_q <= issue_op == OP_AND;
    exec_or_q <= issue_op == OP_OR;
    exec_xor_q <= issue_op == OP_XOR;
    exec_minmax_q <= (issue_op == OP_MIN) | (issue_op == OP_MAX) | (issue_op == OP_MINU) | (issue_op == OP_MAXU);
    exec_sadd16_q <= issue_op == OP_SADD16;
    exec_cas32_q <= issue_op == OP_CAS32;
    exec_signed_q <= (issue_op == OP_MIN) | (issue_op == OP_MAX);
    exec_min_q <= (issue_op == OP_MIN) | (issue_op == OP_MINU);
    exec_cas_high_q <= issue_be[BE_BITS/2];
  end

  // execute flags, loaded every cycle
  logic rsp_old_q;
  logic rsp_fail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exec_pending_q <= 1'b0;
      rsp_old_q <= 1'b0;
      rsp_fail_q <= 1'b0;
    end else begin
      exec_pending_q <= fire & late_write;
      rsp_old_q <= fire & (is_load | is_lr | is_amo);
      rsp_fail_q <= fire & is_sc & ~sc_hit;
    end
  end

  // execute
  logic [DATA_BITS-1:0] old_word;
  logic [DATA_BITS-1:0] new_word;

  l2_amo_alu u_alu (
    .sram_rdata     (sram_rdata),
    .sram_select    (exec_sram_select_q),
    .result_data    (result_data_q),
    .result_select  (exec_result_select_q),
    .previous_data  (previous_data_q),
    .previous_select(exec_previous_select_q),
    .wdata          (exec_wdata_q),
    .merge_be       (exec_merge_be_q),
    .select_merge   (exec_merge_q),
    .select_add     (exec_add_q),
    .select_and     (exec_and_q),
    .select_or      (exec_or_q),
    .select_xor     (exec_xor_q),
    .select_minmax  (exec_minmax_q),
    .select_sadd16  (exec_sadd16_q),
    .select_cas32   (exec_cas32_q),
    .minmax_signed  (exec_signed_q),
    .minmax_min     (exec_min_q),
    .cas_high       (exec_cas_high_q),
    .old_word       (old_word),
    .new_word       (new_word)
  );

  assign rsp_data = (old_word & {DATA_BITS{rsp_old_q}}) | {{(DATA_BITS-1){1'b0}}, rsp_fail_q};

  // result register
  logic result_clk;

  l2_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (exec_pending_q | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_word_q <= exec_word_q;
    result_data_q <= new_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pending_q <= 1'b0;
    end else begin
      result_pending_q <= exec_pending_q;
    end
  end

  // previous-result register
  // It only needs the data: the match against the writer from t-2 is made at issue, while that writer is still in
  // the result register, and registered as the previous select.
  logic previous_clk;

  l2_clock_gate u_previous_gate (
    .clk        (clk),
    .enable     (result_pending_q | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_data_q <= result_data_q;
  end

endmodule
