// Reservation table of one sub-bank: a valid bit and a word address for each core.
// The issuing request looks up its own core's entry (the SC check) and updates the table at the issue edge: an LR
// sets its core's entry, an SC clears it, and a write clears every entry on the written word. The clear of whole
// cores (drops and the other sub-bank's LR or SC) is ordered after the issuing request, so it wins over an LR set.
module l2_resv_table
  import l2_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // any action possible this cycle, for the clock gate
  input  logic                     update,

  // issuing request
  input  logic [PORT_BITS-1:0]     core,
  input  logic [SUB_WORD_BITS-1:0] word,
  output logic                     hit,
  input  logic                     set,
  input  logic                     clear_own,
  input  logic                     clear_word,

  // whole-core clears
  input  logic [PORTS-1:0]         clear_cores
);

  logic [PORTS-1:0]                    valid_q;
  logic [PORTS-1:0][SUB_WORD_BITS-1:0] word_q;
  logic [PORTS-1:0]                    core_select;
  logic [PORTS-1:0]                    same_word;
  logic [PORTS-1:0]                    valid_next;

  // own entry lookup
  assign hit = valid_q[core] & (word_q[core] == word);

  // entry update
  for (genvar c = 0; c < PORTS; c++) begin : g_entry
    logic                     word_clk;
    logic [SUB_WORD_BITS-1:0] address_q;

    assign core_select[c] = core == c;
    assign same_word[c] = word_q[c] == word;
    assign valid_next[c] = ((valid_q[c] & ~(clear_own & core_select[c]) & ~(clear_word & same_word[c]))
                           | (set & core_select[c]))
                         & ~clear_cores[c];

    l2_clock_gate u_word_gate (
      .clk        (clk),
      .enable     ((set & core_select[c]) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      address_q <= word;
    end

    assign word_q[c] = address_q;
  end

  // valid bits
  // The gate opens on any possible action rather than on the actions themselves, which come late in the issue
  // cycle. With no action the next state equals the present one.
  logic valid_clk;

  l2_clock_gate u_valid_gate (
    .clk        (clk),
    .enable     (update | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_next;
    end
  end

endmodule
