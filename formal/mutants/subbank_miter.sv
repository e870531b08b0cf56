// Miter of l2_subbank against l2_subbank_mutant, with the SRAMs and the reservation table cut out
module subbank_miter
  import l2_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        issue_valid,
  input  logic [PORT_BITS-1:0]                        issue_core,
  input  logic [OP_BITS-1:0]                          issue_op,
  input  logic [SUB_WORD_BITS-1:0]                    issue_word,
  input  logic [BE_BITS-1:0]                          issue_be,
  input  logic [DATA_BITS-1:0]                        issue_wdata,
  input  logic                                        sc_hit,
  input  logic [SRAMS_PER_SUBBANK-1:0][DATA_BITS-1:0] sram_rdata
);

  // issue inputs through flops of clk, as the bank queue drives them
  logic                                        rst_n_q;
  logic                                        issue_valid_q;
  logic [PORT_BITS-1:0]                        issue_core_q;
  logic [OP_BITS-1:0]                          issue_op_q;
  logic [SUB_WORD_BITS-1:0]                    issue_word_q;
  logic [BE_BITS-1:0]                          issue_be_q;
  logic [DATA_BITS-1:0]                        issue_wdata_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    issue_valid_q <= issue_valid;
    issue_core_q <= issue_core;
    issue_op_q <= issue_op;
    issue_word_q <= issue_word;
    issue_be_q <= issue_be;
    issue_wdata_q <= issue_wdata;
  end

  // the two copies
  logic [1:0]                 issue_block;
  logic [1:0][DATA_BITS-1:0]  rsp_data;

  l2_subbank u_original (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (1'b0),
    .issue_valid (issue_valid_q),
    .issue_core  (issue_core_q),
    .issue_op    (issue_op_q),
    .issue_word  (issue_word_q),
    .issue_be    (issue_be_q),
    .issue_wdata (issue_wdata_q),
    .issue_block (issue_block[0]),
    .clear_cores ('0),
    .table_update(1'b0),
    .rsp_data    (rsp_data[0])
  );

  l2_subbank_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (1'b0),
    .issue_valid (issue_valid_q),
    .issue_core  (issue_core_q),
    .issue_op    (issue_op_q),
    .issue_word  (issue_word_q),
    .issue_be    (issue_be_q),
    .issue_wdata (issue_wdata_q),
    .issue_block (issue_block[1]),
    .clear_cores ('0),
    .table_update(1'b0),
    .rsp_data    (rsp_data[1])
  );

  // Both copies take their SC hit and SRAM read data from the inputs sc_hit and sram_rdata, which the .sby script
  // connects after elaboration, so that the tables and the macros drop out. Both are free in every step. As long as
  // the copies drive the same SRAM pins, which the asserts check, real macros would return the same data to both.

  // compare once a reset edge has passed
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      checking <= 1'b1;
    end
  end

  always_comb begin
    if (checking) begin
      assert (issue_block[0] == issue_block[1]);
      assert (rsp_data[0] == rsp_data[1]);
      assert (u_original.sram_ce == u_mutant.sram_ce);
      if (u_original.sram_ce != '0) begin
        assert (u_original.sram_we == u_mutant.sram_we);
        assert (u_original.sram_addr == u_mutant.sram_addr);
        if (u_original.sram_we) begin
          assert (u_original.sram_wdata == u_mutant.sram_wdata);
        end
      end
    end
  end

endmodule
