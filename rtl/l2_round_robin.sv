// Round-robin picker: the lowest requester above the last grant wins
module l2_round_robin #(
  parameter int N = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [N-1:0] request,
  input  logic         enable,
  output logic [N-1:0] grant
);

  logic [N-1:0] above_q;
  logic [N-1:0] above_masked;
  logic [N-1:0] lower_masked;
  logic [N-1:0] lower_request;
  logic         above_clk;

  // bit i is set if any bit below i is set, in log depth
  function automatic logic [N-1:0] any_below(logic [N-1:0] value);
    logic [N-1:0] result;
    result = value << 1;
    for (int step = 1; step < N; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  // requesters above the last grant first, then wrap; both searches run in parallel
  assign above_masked = request & above_q;
  assign lower_masked = any_below(above_masked);
  assign lower_request = any_below(request);

  always_comb begin
    if (!enable) begin
      grant = '0;
    end else if (|above_masked) begin
      grant = above_masked & ~lower_masked;
    end else begin
      grant = request & ~lower_request;
    end
  end

  l2_clock_gate u_above_gate (
    .clk        (clk),
    .enable     ((|request) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (above_clk)
  );

  always_ff @(posedge above_clk) begin
    if (!rst_n) begin
      above_q <= '1;
    end else if (|grant) begin
      above_q <= any_below(grant);
    end
  end

endmodule
