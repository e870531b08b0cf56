// Reset synchronizer for one clock domain.
// The reset is asserted asynchronously at the pin but reaches the registers
// synchronously, since the kit's scan flops have no asynchronous reset. In test
// mode the pin drives the reset directly so that the tester controls it.
module l2_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic rst_sync_n;

  l2_sync #(.WIDTH(1)) u_sync (
    .clk     (clk),
    .async_in(rst_n),
    .sync_out(rst_sync_n)
  );

  assign sync_rst_n = test_mode ? rst_n : rst_sync_n;

endmodule
