// Bank partition: input queue, sub-banks, response queue
module l2_bank
  import l2_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // test
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,

  // request from the hub
  input  logic                        req_valid,
  input  logic                        req_reject,
  input  logic [PORT_BITS-1:0]        req_port,
  input  logic [OP_BITS-1:0]          req_op,
  input  logic [LOCAL_WORD_BITS-1:0]  req_word,
  input  logic [BE_BITS-1:0]          req_be,
  input  logic [DATA_BITS-1:0]        req_wdata,
  input  logic [PORTS-1:0]            drop_core,
  output logic                        req_credit,

  // response to the hub
  output logic                        rsp_next_valid,
  output logic [PORT_BITS-1:0]        rsp_next_port,
  output logic                        rsp_valid,
  output logic [PORT_BITS-1:0]        rsp_port,
  output logic [OP_BITS-1:0]          rsp_op,
  output logic                        rsp_err,
  output logic [DATA_BITS-1:0]        rsp_data,
  input  logic                        rsp_credit
);

endmodule
