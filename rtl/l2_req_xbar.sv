// Request crossbar: each bank's mux over the ports' front slots, driven by its registered grant, and the drop masks
module l2_req_xbar
  import l2_pkg::*;
#(
  parameter int WIDTH = 88
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // registered grants, one-hot over every port's front slots, which hold their entries inverted
  input  logic [BANKS-1:0][PORTS-1:0][1:0]       grant_select,
  input  logic [PORTS-1:0][1:0][WIDTH-1:0]       front_n,
  output logic [BANKS-1:0][WIDTH-1:0]            bank_payload,

  // drops: an accepted LR or SC granted this cycle, and the clear of every reservation
  input  logic [PORTS-1:0]                       drop_valid,
  input  logic [PORTS-1:0][BANK_BITS-1:0]        drop_bank,
  input  logic                                   clear_all,
  output logic [BANKS-1:0][PORTS-1:0]            drop_core
);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_payload[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        for (int f = 0; f < 2; f++) begin
          bank_payload[b] = bank_payload[b] | ({WIDTH{grant_select[b][p][f]}} & ~front_n[p][f]);
        end
      end
    end
  end

  // A core's drop goes to every bank but the one that takes its LR or SC. The mask is held inverted, so that the
  // banks' pins take the flops' outputs without an inverter.
  logic [BANKS-1:0][PORTS-1:0] drop_core_n_q;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (!rst_n) begin
          drop_core_n_q[b][p] <= 1'b1;
        end else begin
          drop_core_n_q[b][p] <= !((drop_valid[p] & (drop_bank[p] != BANK_BITS'(b))) | clear_all);
        end
      end
    end
  end

  assign drop_core = ~drop_core_n_q;

endmodule
