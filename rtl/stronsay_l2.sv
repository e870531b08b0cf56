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

endmodule
