// Request arbiter for one bank: round robin over the ports, bank credit, registered grant
module l2_bank_arbiter
  import l2_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  // candidates, whether each is the port's second-oldest entry, and the front slots of the two oldest
  input  logic [PORTS-1:0]                            request,
  input  logic [PORTS-1:0]                            second,
  input  logic [PORTS-1:0]                            first_front,
  input  logic [PORTS-1:0]                            second_front,
  output logic [PORTS-1:0]                            grant,

  // credit returned by the bank's input queue
  input  logic                                        bank_credit,

  // registered grant: one-hot over every port's two front slots, for the request mux
  output logic                                        grant_valid_q,
  output logic [PORTS-1:0][1:0]                       grant_select_q,
  output logic [PORT_BITS-1:0]                        grant_port_q
);

  logic                 available;
  logic [PORT_BITS-1:0] grant_port;

  l2_credit_counter #(
    .CREDITS(BANK_QUEUE_DEPTH)
  ) u_credit (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .active   (|request),
    .take     (|grant),
    .give     (bank_credit),
    .available(available)
  );

  l2_round_robin #(
    .N(PORTS)
  ) u_pick (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .request(request),
    .enable (available),
    .grant  (grant)
  );

  always_comb begin
    grant_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (grant[p]) begin
        grant_port = PORT_BITS'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
      grant_select_q <= '0;
      grant_port_q <= '0;
    end else begin
      grant_valid_q <= |grant;
      for (int p = 0; p < PORTS; p++) begin
        logic slot;
        slot = second[p] ? second_front[p] : first_front[p];
        grant_select_q[p] <= {grant[p] & slot, grant[p] & !slot};
      end
      grant_port_q <= grant_port;
    end
  end

endmodule
