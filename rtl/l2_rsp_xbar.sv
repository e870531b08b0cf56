// Response crossbar: each port's mux over the stations' front slots, driven by its registered grant
module l2_rsp_xbar
  import l2_pkg::*;
#(
  parameter int WIDTH = 69
) (
  input  logic [PORTS-1:0][BANKS-1:0][1:0]  grant_select,
  input  logic [BANKS-1:0][1:0][WIDTH-1:0]  front_n,
  output logic [PORTS-1:0][WIDTH-1:0]       port_payload
);

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_payload[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        for (int f = 0; f < 2; f++) begin
          port_payload[p] = port_payload[p] | ({WIDTH{grant_select[p][b][f]}} & ~front_n[b][f]);
        end
      end
    end
  end

endmodule
