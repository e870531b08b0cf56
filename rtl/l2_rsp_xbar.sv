// Response crossbar: each port's mux over every station's slots, driven by its registered grant
module l2_rsp_xbar
  import l2_pkg::*;
#(
  parameter int WIDTH = 69
) (
  input  logic [PORTS-1:0][BANKS-1:0][RSP_STATION_DEPTH-1:0]  grant_select,
  input  logic [BANKS-1:0][RSP_STATION_DEPTH-1:0][WIDTH-1:0]  slots,
  output logic [PORTS-1:0][WIDTH-1:0]                         port_payload
);

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_payload[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < RSP_STATION_DEPTH; s++) begin
          port_payload[p] = port_payload[p] | ({WIDTH{grant_select[p][b][s]}} & slots[b][s]);
        end
      end
    end
  end

endmodule
