// Register block: AHB-Lite side on fabric_clk, register file on core_clk, synchronizers between them
module l2_regs
  import l2_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              fabric_clk,
  input  logic                              fabric_rst_n,
  input  logic                              fabric_pin_rst_n,
  input  logic                              scan_en,

  // AHB-Lite slave
  input  logic                              ahb_hsel,
  input  logic [11:0]                       ahb_haddr,
  input  logic [1:0]                        ahb_htrans,
  input  logic                              ahb_hwrite,
  input  logic [2:0]                        ahb_hsize,
  input  logic [31:0]                       ahb_hwdata,
  input  logic                              ahb_hready,
  output logic                              ahb_hreadyout,
  output logic [31:0]                       ahb_hrdata,
  output logic                              ahb_hresp,

  // events from the port request stations
  input  logic [PORTS-1:0]                  event_accept,
  input  logic [PORTS-1:0]                  event_amo,
  input  logic [PORTS-1:0]                  event_reject,
  input  logic [PORTS-1:0][1:0]             event_cause,
  input  logic [PORTS-1:0][ADDR_BITS-1:0]   event_addr,

  // to the core logic
  output logic [ADDR_BITS-1:WINDOW_LSB]     base,
  output logic                              clear_all
);

  logic        request;
  logic        request_sync;
  logic [2:0]  command_index;
  logic        command_write;
  logic [31:0] command_wdata;
  logic        ack;
  logic        ack_sync;
  logic        core_active;
  logic        core_active_sync;
  logic [31:0] core_rdata;

  l2_reg_ahb u_ahb (
    .clk             (fabric_clk),
    .rst_n           (fabric_rst_n),
    .pin_rst_n       (fabric_pin_rst_n),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .request         (request),
    .command_index   (command_index),
    .command_write   (command_write),
    .command_wdata   (command_wdata),
    .ack_sync        (ack_sync),
    .core_active_sync(core_active_sync),
    .core_rdata      (core_rdata)
  );

  l2_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk     (core_clk),
    .async_in(request),
    .sync_out(request_sync)
  );

  l2_sync #(
    .WIDTH(2)
  ) u_ack_sync (
    .clk     (fabric_clk),
    .async_in({ack, core_active}),
    .sync_out({ack_sync, core_active_sync})
  );

  l2_reg_core u_core (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .request_sync  (request_sync),
    .command_index (command_index),
    .command_write (command_write),
    .command_wdata (command_wdata),
    .ack           (ack),
    .core_active   (core_active),
    .rdata         (core_rdata),
    .event_accept  (event_accept),
    .event_amo     (event_amo),
    .event_reject  (event_reject),
    .event_cause   (event_cause),
    .event_addr    (event_addr),
    .base          (base),
    .clear_all     (clear_all)
  );

endmodule
