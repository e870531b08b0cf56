// Miter of l2_resv_table against l2_resv_table_mutant, driven as l2_subbank drives it
module resv_table_miter
  import l2_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     update,
  input  logic [PORT_BITS-1:0]     core,
  input  logic [SUB_WORD_BITS-1:0] word,
  input  logic                     issue_valid,
  input  logic                     fire,
  input  logic                     is_lr,
  input  logic                     is_sc,
  input  logic                     writes,
  input  logic [PORTS-1:0]         clear_cores
);

  // Every input comes from a flop of clk, so it holds from one rising edge to the next, across the falling edge
  // where the mutant's word gate loads.
  logic                     rst_n_q;
  logic                     update_q;
  logic [PORT_BITS-1:0]     core_q;
  logic [SUB_WORD_BITS-1:0] word_q;
  logic                     issue_valid_q;
  logic                     fire_q;
  logic                     is_lr_q;
  logic                     is_sc_q;
  logic                     writes_q;
  logic [PORTS-1:0]         clear_cores_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    update_q <= update;
    core_q <= core;
    word_q <= word;
    issue_valid_q <= issue_valid;
    fire_q <= fire;
    is_lr_q <= is_lr;
    is_sc_q <= is_sc;
    writes_q <= writes;
    clear_cores_q <= clear_cores;
  end

  // One request a cycle: an LR is neither an SC nor a write, and the gate opens for every action. l2_bank issues
  // nothing while its reset is low.
  always_comb begin
    assume (!fire_q || issue_valid_q);
    assume (!issue_valid_q || rst_n_q);
    assume (!(is_lr_q && is_sc_q));
    assume (!(is_lr_q && writes_q));
    assume (!(fire_q || clear_cores_q != '0) || update_q);
  end

  // the two copies
  logic [1:0] hit;

  l2_resv_table u_original (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (1'b0),
    .update     (update_q),
    .core       (core_q),
    .word       (word_q),
    .hit        (hit[0]),
    .set        (fire_q & is_lr_q),
    .clear_own  (fire_q & is_sc_q),
    .clear_word (fire_q & writes_q),
    .clear_cores(clear_cores_q)
  );

  l2_resv_table_mutant u_mutant (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (1'b0),
    .update     (update_q),
    .core       (core_q),
    .word       (word_q),
    .hit        (hit[1]),
    .set        (fire_q & is_lr_q),
    .clear_own  (fire_q & is_sc_q),
    .clear_word (fire_q & writes_q),
    .clear_cores(clear_cores_q)
  );

  // The sub-bank reads the hit only for an SC that it issues or blocks, through flops and the latches of its clock
  // gates, which both hold the value from just before the rising edge. So the hit is sampled there and compared in
  // the cycle after. In reset it reaches only the execute registers, which nothing reads before the next issue.
  logic       checking = 1'b0;
  logic       sampled_q = 1'b0;
  logic [1:0] hit_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      checking <= 1'b1;
    end
    sampled_q <= checking & issue_valid_q & is_sc_q;
    hit_q <= hit;
  end

  always_comb begin
    if (sampled_q) begin
      assert (hit_q[0] == hit_q[1]);
    end
  end

endmodule
