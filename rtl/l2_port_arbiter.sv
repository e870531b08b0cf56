// Response arbiter for one port: round robin over the bank stations, port buffer credit, registered grant
module l2_port_arbiter
  import l2_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  // station candidates, whether each is the station's second-oldest entry, and the front slots of the two oldest
  input  logic [BANKS-1:0]                            request,
  input  logic [BANKS-1:0]                            second,
  input  logic [BANKS-1:0]                            first_front,
  input  logic [BANKS-1:0]                            second_front,
  output logic [BANKS-1:0]                            grant,

  // credit returned by the port's response buffer
  input  logic                                        port_credit,

  // registered grant: one-hot over every station's two front slots, for the response mux
  output logic                                        grant_valid_q,
  output logic [BANKS-1:0][1:0]                       grant_select_q,
  output logic [BANK_BITS-1:0]                        grant_bank_q
);

  logic                 available;
  logic [BANK_BITS-1:0] grant_bank;

  l2_credit_counter #(
    .CREDITS(PORT_RSP_DEPTH)
  ) u_credit (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .active   (|request),
    .take     (|grant),
    .give     (port_credit),
    .available(available)
  );

  l2_round_robin #(
    .N(BANKS)
  ) u_pick (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .request(request),
    .enable (available),
    .grant  (grant)
  );

  always_comb begin
    grant_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (grant[b]) begin
        grant_bank = BANK_BITS'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
      grant_select_q <= '0;
      grant_bank_q <= '0;
    end else begin
      grant_valid_q <= |grant;
      for (int b = 0; b < BANKS; b++) begin
        logic slot;
        slot = second[b] ? second_front[b] : first_front[b];
        grant_select_q[b] <= {grant[b] & slot, grant[b] & !slot};
      end
      grant_bank_q <= grant_bank;
    end
  end

endmodule
