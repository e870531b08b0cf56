// Stronsay-L2 top level: port strips, hub, register block and eight banks
module stronsay_l2
  import l2_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          fabric_clk,
  input  logic                          core_rst_n,
  input  logic                          fabric_rst_n,

  // test
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out,

  // core request channels
  input  logic [PORTS-1:0]              req_valid,
  output logic [PORTS-1:0]              req_ready,
  input  logic [PORTS*ADDR_BITS-1:0]    req_addr,
  input  logic [PORTS*DATA_BITS-1:0]    req_wdata,
  input  logic [PORTS*BE_BITS-1:0]      req_be,
  input  logic [PORTS*OP_BITS-1:0]      req_op,
  input  logic [PORTS*PORT_BITS-1:0]    req_core,

  // core response channels
  output logic [PORTS-1:0]              rsp_valid,
  input  logic [PORTS-1:0]              rsp_ready,
  output logic [PORTS*DATA_BITS-1:0]    rsp_data,
  output logic [PORTS*OP_BITS-1:0]      rsp_op,
  output logic [PORTS*BANK_BITS-1:0]    rsp_bank,
  output logic [PORTS-1:0]              rsp_err,

  // AHB-Lite register port
  input  logic                          ahb_hsel,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic                          ahb_hreadyout,
  output logic [31:0]                   ahb_hrdata,
  output logic                          ahb_hresp
);

  // resets
  logic                                  core_rst_sync_n;
  logic                                  fabric_rst_sync_n;

  // port strips and hub
  localparam int ENTRY_BITS = 1 + OP_BITS + BANK_BITS + LOCAL_WORD_BITS + BE_BITS + DATA_BITS;

  logic [PORTS-1:0]                      strip_valid;
  logic [PORTS-1:0][ENTRY_BITS-1:0]      strip_entry;
  logic [PORTS-1:0][1:0]                 strip_credit;
  logic [PORTS-1:0]                      out_valid;
  logic [PORTS-1:0][DATA_BITS-1:0]       out_data;
  logic [PORTS-1:0][OP_BITS-1:0]         out_op;
  logic [PORTS-1:0][BANK_BITS-1:0]       out_bank;
  logic [PORTS-1:0]                      out_err;
  logic [PORTS-1:0]                      out_credit;

  // register block
  logic [PORTS-1:0]                      event_accept;
  logic [PORTS-1:0]                      event_amo;
  logic [PORTS-1:0]                      event_reject;
  logic [PORTS-1:0][1:0]                 event_cause;
  logic [PORTS-1:0][ADDR_BITS-1:0]       event_addr;
  logic [ADDR_BITS-1:WINDOW_LSB]         base;
  logic [1:0][ADDR_BITS-1:WINDOW_LSB]    strip_base_q;
  logic                                  clear_all;

  // hub and banks
  logic [BANKS-1:0]                      bank_req_valid;
  logic [BANKS-1:0]                      bank_req_reject;
  logic [BANKS-1:0][PORT_BITS-1:0]       bank_req_port;
  logic [BANKS-1:0][OP_BITS-1:0]         bank_req_op;
  logic [BANKS-1:0][LOCAL_WORD_BITS-1:0] bank_req_word;
  logic [BANKS-1:0][BE_BITS-1:0]         bank_req_be;
  logic [BANKS-1:0][DATA_BITS-1:0]       bank_req_wdata;
  logic [BANKS-1:0][PORTS-1:0]           bank_drop_core;
  logic [BANKS-1:0]                      bank_req_credit;
  logic [BANKS-1:0]                      bank_rsp_next_valid;
  logic [BANKS-1:0][PORT_BITS-1:0]       bank_rsp_next_port;
  logic [BANKS-1:0]                      bank_rsp_valid;
  logic [BANKS-1:0][PORT_BITS-1:0]       bank_rsp_port;
  logic [BANKS-1:0][OP_BITS-1:0]         bank_rsp_op;
  logic [BANKS-1:0]                      bank_rsp_err;
  logic [BANKS-1:0][DATA_BITS-1:0]       bank_rsp_data;
  logic [BANKS-1:0]                      bank_rsp_credit;

  // reset synchronizers
  l2_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .sync_rst_n(core_rst_sync_n)
  );

  l2_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .test_mode (test_mode),
    .sync_rst_n(fabric_rst_sync_n)
  );

  // One copy of BASE for each strip, ports 0 to 7 on the north edge and 8 to 15 on the south edge, since the
  // register block sits in the middle of the spine.
  always_ff @(posedge core_clk) begin
    strip_base_q[0] <= base;
    strip_base_q[1] <= base;
  end

  // port strips
  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    l2_port_req #(
      .PORT(p)
    ) u_req (
      .clk         (core_clk),
      .rst_n       (core_rst_sync_n),
      .pin_rst_n   (core_rst_n),
      .scan_en     (scan_en),
      .base        (strip_base_q[p / (PORTS / 2)]),
      .req_valid   (req_valid[p]),
      .req_ready   (req_ready[p]),
      .req_addr    (req_addr[p*ADDR_BITS +: ADDR_BITS]),
      .req_wdata   (req_wdata[p*DATA_BITS +: DATA_BITS]),
      .req_be      (req_be[p*BE_BITS +: BE_BITS]),
      .req_op      (req_op[p*OP_BITS +: OP_BITS]),
      .req_core    (req_core[p*PORT_BITS +: PORT_BITS]),
      .hub_valid   (strip_valid[p]),
      .hub_entry   (strip_entry[p]),
      .hub_credit  (strip_credit[p]),
      .event_accept(event_accept[p]),
      .event_amo   (event_amo[p]),
      .event_reject(event_reject[p]),
      .event_cause (event_cause[p]),
      .event_addr  (event_addr[p])
    );

    l2_port_rsp u_rsp (
      .clk       (core_clk),
      .rst_n     (core_rst_sync_n),
      .pin_rst_n (core_rst_n),
      .scan_en   (scan_en),
      .hub_valid (out_valid[p]),
      .hub_data  (out_data[p]),
      .hub_op    (out_op[p]),
      .hub_bank  (out_bank[p]),
      .hub_err   (out_err[p]),
      .hub_credit(out_credit[p]),
      .rsp_valid (rsp_valid[p]),
      .rsp_ready (rsp_ready[p]),
      .rsp_data  (rsp_data[p*DATA_BITS +: DATA_BITS]),
      .rsp_op    (rsp_op[p*OP_BITS +: OP_BITS]),
      .rsp_bank  (rsp_bank[p*BANK_BITS +: BANK_BITS]),
      .rsp_err   (rsp_err[p])
    );
  end

  // hub
  l2_hub u_hub (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .port_valid         (strip_valid),
    .port_entry         (strip_entry),
    .port_credit        (strip_credit),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_op             (out_op),
    .out_bank           (out_bank),
    .out_err            (out_err),
    .out_credit         (out_credit),
    .bank_req_valid     (bank_req_valid),
    .bank_req_reject    (bank_req_reject),
    .bank_req_port      (bank_req_port),
    .bank_req_op        (bank_req_op),
    .bank_req_word      (bank_req_word),
    .bank_req_be        (bank_req_be),
    .bank_req_wdata     (bank_req_wdata),
    .bank_drop_core     (bank_drop_core),
    .bank_req_credit    (bank_req_credit),
    .bank_rsp_next_valid(bank_rsp_next_valid),
    .bank_rsp_next_port (bank_rsp_next_port),
    .bank_rsp_valid     (bank_rsp_valid),
    .bank_rsp_op        (bank_rsp_op),
    .bank_rsp_err       (bank_rsp_err),
    .bank_rsp_data      (bank_rsp_data),
    .bank_rsp_credit    (bank_rsp_credit),
    .clear_all          (clear_all)
  );

  // register block
  l2_regs u_regs (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_sync_n),
    .fabric_pin_rst_n(fabric_rst_n),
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
    .event_accept    (event_accept),
    .event_amo       (event_amo),
    .event_reject    (event_reject),
    .event_cause     (event_cause),
    .event_addr      (event_addr),
    .base            (base),
    .clear_all       (clear_all)
  );

  // banks

  l2_bank u_bank0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out      (scan_out[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .req_valid     (bank_req_valid[0]),
    .req_reject    (bank_req_reject[0]),
    .req_port      (bank_req_port[0]),
    .req_op        (bank_req_op[0]),
    .req_word      (bank_req_word[0]),
    .req_be        (bank_req_be[0]),
    .req_wdata     (bank_req_wdata[0]),
    .drop_core     (bank_drop_core[0]),
    .req_credit    (bank_req_credit[0]),
    .rsp_next_valid(bank_rsp_next_valid[0]),
    .rsp_next_port (bank_rsp_next_port[0]),
    .rsp_valid     (bank_rsp_valid[0]),
    .rsp_port      (bank_rsp_port[0]),
    .rsp_op        (bank_rsp_op[0]),
    .rsp_err       (bank_rsp_err[0]),
    .rsp_data      (bank_rsp_data[0]),
    .rsp_credit    (bank_rsp_credit[0])
  );

  l2_bank u_bank1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out      (scan_out[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .req_valid     (bank_req_valid[1]),
    .req_reject    (bank_req_reject[1]),
    .req_port      (bank_req_port[1]),
    .req_op        (bank_req_op[1]),
    .req_word      (bank_req_word[1]),
    .req_be        (bank_req_be[1]),
    .req_wdata     (bank_req_wdata[1]),
    .drop_core     (bank_drop_core[1]),
    .req_credit    (bank_req_credit[1]),
    .rsp_next_valid(bank_rsp_next_valid[1]),
    .rsp_next_port (bank_rsp_next_port[1]),
    .rsp_valid     (bank_rsp_valid[1]),
    .rsp_port      (bank_rsp_port[1]),
    .rsp_op        (bank_rsp_op[1]),
    .rsp_err       (bank_rsp_err[1]),
    .rsp_data      (bank_rsp_data[1]),
    .rsp_credit    (bank_rsp_credit[1])
  );

  l2_bank u_bank2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out      (scan_out[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .req_valid     (bank_req_valid[2]),
    .req_reject    (bank_req_reject[2]),
    .req_port      (bank_req_port[2]),
    .req_op        (bank_req_op[2]),
    .req_word      (bank_req_word[2]),
    .req_be        (bank_req_be[2]),
    .req_wdata     (bank_req_wdata[2]),
    .drop_core     (bank_drop_core[2]),
    .req_credit    (bank_req_credit[2]),
    .rsp_next_valid(bank_rsp_next_valid[2]),
    .rsp_next_port (bank_rsp_next_port[2]),
    .rsp_valid     (bank_rsp_valid[2]),
    .rsp_port      (bank_rsp_port[2]),
    .rsp_op        (bank_rsp_op[2]),
    .rsp_err       (bank_rsp_err[2]),
    .rsp_data      (bank_rsp_data[2]),
    .rsp_credit    (bank_rsp_credit[2])
  );

  l2_bank u_bank3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out      (scan_out[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .req_valid     (bank_req_valid[3]),
    .req_reject    (bank_req_reject[3]),
    .req_port      (bank_req_port[3]),
    .req_op        (bank_req_op[3]),
    .req_word      (bank_req_word[3]),
    .req_be        (bank_req_be[3]),
    .req_wdata     (bank_req_wdata[3]),
    .drop_core     (bank_drop_core[3]),
    .req_credit    (bank_req_credit[3]),
    .rsp_next_valid(bank_rsp_next_valid[3]),
    .rsp_next_port (bank_rsp_next_port[3]),
    .rsp_valid     (bank_rsp_valid[3]),
    .rsp_port      (bank_rsp_port[3]),
    .rsp_op        (bank_rsp_op[3]),
    .rsp_err       (bank_rsp_err[3]),
    .rsp_data      (bank_rsp_data[3]),
    .rsp_credit    (bank_rsp_credit[3])
  );

  l2_bank u_bank4 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[4*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out      (scan_out[4*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .req_valid     (bank_req_valid[4]),
    .req_reject    (bank_req_reject[4]),
    .req_port      (bank_req_port[4]),
    .req_op        (bank_req_op[4]),
    .req_word      (bank_req_word[4]),
    .req_be        (bank_req_be[4]),
    .req_wdata     (bank_req_wdata[4]),
    .drop_core     (bank_drop_core[4]),
    .req_credit    (bank_req_credit[4]),
    .rsp_next_valid(bank_rsp_next_valid[4]),
    .rsp_next_port (bank_rsp_next_port[4]),
    .rsp_valid     (bank_rsp_valid[4]),
    .rsp_port      (bank_rsp_port[4]),
    .rsp_op        (bank_rsp_op[4]),
    .rsp_err       (bank_rsp_err[4]),
    .rsp_data      (bank_rsp_data[4]),
    .rsp_credit    (bank_rsp_credit[4])
  );

  l2_bank u_bank5 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out      (scan_out[5*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .req_valid     (bank_req_valid[5]),
    .req_reject    (bank_req_reject[5]),
    .req_port      (bank_req_port[5]),
    .req_op        (bank_req_op[5]),
    .req_word      (bank_req_word[5]),
    .req_be        (bank_req_be[5]),
    .req_wdata     (bank_req_wdata[5]),
    .drop_core     (bank_drop_core[5]),
    .req_credit    (bank_req_credit[5]),
    .rsp_next_valid(bank_rsp_next_valid[5]),
    .rsp_next_port (bank_rsp_next_port[5]),
    .rsp_valid     (bank_rsp_valid[5]),
    .rsp_port      (bank_rsp_port[5]),
    .rsp_op        (bank_rsp_op[5]),
    .rsp_err       (bank_rsp_err[5]),
    .rsp_data      (bank_rsp_data[5]),
    .rsp_credit    (bank_rsp_credit[5])
  );

  l2_bank u_bank6 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[6*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out      (scan_out[6*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .req_valid     (bank_req_valid[6]),
    .req_reject    (bank_req_reject[6]),
    .req_port      (bank_req_port[6]),
    .req_op        (bank_req_op[6]),
    .req_word      (bank_req_word[6]),
    .req_be        (bank_req_be[6]),
    .req_wdata     (bank_req_wdata[6]),
    .drop_core     (bank_drop_core[6]),
    .req_credit    (bank_req_credit[6]),
    .rsp_next_valid(bank_rsp_next_valid[6]),
    .rsp_next_port (bank_rsp_next_port[6]),
    .rsp_valid     (bank_rsp_valid[6]),
    .rsp_port      (bank_rsp_port[6]),
    .rsp_op        (bank_rsp_op[6]),
    .rsp_err       (bank_rsp_err[6]),
    .rsp_data      (bank_rsp_data[6]),
    .rsp_credit    (bank_rsp_credit[6])
  );

  l2_bank u_bank7 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out      (scan_out[7*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .req_valid     (bank_req_valid[7]),
    .req_reject    (bank_req_reject[7]),
    .req_port      (bank_req_port[7]),
    .req_op        (bank_req_op[7]),
    .req_word      (bank_req_word[7]),
    .req_be        (bank_req_be[7]),
    .req_wdata     (bank_req_wdata[7]),
    .drop_core     (bank_drop_core[7]),
    .req_credit    (bank_req_credit[7]),
    .rsp_next_valid(bank_rsp_next_valid[7]),
    .rsp_next_port (bank_rsp_next_port[7]),
    .rsp_valid     (bank_rsp_valid[7]),
    .rsp_port      (bank_rsp_port[7]),
    .rsp_op        (bank_rsp_op[7]),
    .rsp_err       (bank_rsp_err[7]),
    .rsp_data      (bank_rsp_data[7]),
    .rsp_credit    (bank_rsp_credit[7])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1 -: TOP_OWN_SCAN_CHAINS] = '0;

endmodule
