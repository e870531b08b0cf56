// Credit counter: one credit taken, up to one returned per cycle; active covers every cycle that may take one
module l2_credit_counter #(
  parameter int CREDITS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic active,
  input  logic take,
  input  logic give,
  output logic available
);

  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  logic [COUNT_BITS-1:0] count_q;
  logic                  count_clk;

  assign available = count_q != '0;

  l2_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (active | give | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count_q <= COUNT_BITS'(CREDITS);
    end else begin
      count_q <= count_q - COUNT_BITS'(take) + COUNT_BITS'(give);
    end
  end

endmodule
