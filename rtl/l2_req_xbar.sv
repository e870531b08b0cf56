// Request crossbar: each bank's mux over every port's slots, driven by its registered grant, and the drop masks
module l2_req_xbar
  import l2_pkg::*;
#(
  parameter int WIDTH = 88
) (
  input  logic                                                  clk,
  input  logic                                                  rst_n,

  // registered grants, one-hot over every port's slots
  input  logic [BANKS-1:0][PORTS-1:0][HUB_QUEUE_DEPTH-1:0]      grant_select,
  input  logic [PORTS-1:0][HUB_QUEUE_DEPTH-1:0][WIDTH-1:0]      slots,
  output logic [BANKS-1:0][WIDTH-1:0]                           bank_payload,

  // drops: an accepted LR or SC granted this cycle, and the clear of every reservation
  input  logic [PORTS-1:0]                                      drop_valid,
  input  logic [PORTS-1:0][BANK_BITS-1:0]                       drop_bank,
  input  logic                                                  clear_all,
  output logic [BANKS-1:0][PORTS-1:0]                           drop_core
);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_payload[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < HUB_QUEUE_DEPTH; s++) begin
          bank_payload[b] = bank_payload[b] | ({WIDTH{grant_select[b][p][s]}} & slots[p][s]);
        end
      end
    end
  end

  // a core's drop goes to every bank but the one that takes its LR or SC
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (!rst_n) begin
          drop_core[b][p] <= 1'b0;
        end else begin
          drop_core[b][p] <= (drop_valid[p] & (drop_bank[p] != BANK_BITS'(b))) | clear_all;
        end
      end
    end
  end

endmodule
