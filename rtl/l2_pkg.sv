// Stronsay-L2 sizes, address fields and opcodes
package l2_pkg;

  // sizing
  localparam int SUBBANKS = 2;
  localparam int PORTS = 16;
  localparam int BANKS = 8;
  localparam int SRAMS_PER_SUBBANK = 4;
  localparam int SRAM_ROWS = 256;

  // widths
  localparam int PORT_BITS = 4;
  localparam int BANK_BITS = 3;
  localparam int OP_BITS = 4;
  localparam int DATA_BITS = 64;
  localparam int BE_BITS = 8;
  localparam int ADDR_BITS = 32;
  localparam int SUB_BITS = (SUBBANKS > 1) ? $clog2(SUBBANKS) : 0;
  localparam int SUB_IDX_BITS = (SUB_BITS > 0) ? SUB_BITS : 1;
  localparam int SRAM_SEL_BITS = 2;
  localparam int ROW_BITS = 8;

  // word address inside a bank: sub-bank, SRAM select, row
  localparam int LOCAL_WORD_BITS = SUB_BITS + SRAM_SEL_BITS + ROW_BITS;

  // word address inside a sub-bank, as held by the reservation table
  localparam int SUB_WORD_BITS = SRAM_SEL_BITS + ROW_BITS;

  // byte address fields
  localparam int BANK_LSB = 3;
  localparam int SUB_LSB = BANK_LSB + BANK_BITS;
  localparam int SRAM_SEL_LSB = SUB_LSB + SUB_BITS;
  localparam int ROW_LSB = SRAM_SEL_LSB + SRAM_SEL_BITS;
  localparam int WINDOW_LSB = ROW_LSB + ROW_BITS;

  // queue depths
  localparam int HUB_QUEUE_DEPTH = 4;
  localparam int BANK_QUEUE_DEPTH = 8;
  localparam int RSP_STATION_DEPTH = 4;
  localparam int PORT_RSP_DEPTH = 4;

  // scan chains
  localparam int BANK_SCAN_CHAINS = 4;
  localparam int TOP_OWN_SCAN_CHAINS = 16;
  localparam int SCAN_CHAINS = BANKS * BANK_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;

  // register block
  localparam logic [31:0] ID_VALUE = 32'h5354_4c32;

  // opcodes
  localparam logic [OP_BITS-1:0] OP_LOAD = 4'd0;
  localparam logic [OP_BITS-1:0] OP_STORE = 4'd1;
  localparam logic [OP_BITS-1:0] OP_LR = 4'd2;
  localparam logic [OP_BITS-1:0] OP_SC = 4'd3;
  localparam logic [OP_BITS-1:0] OP_SWAP = 4'd4;
  localparam logic [OP_BITS-1:0] OP_ADD = 4'd5;
  localparam logic [OP_BITS-1:0] OP_AND = 4'd6;
  localparam logic [OP_BITS-1:0] OP_OR = 4'd7;
  localparam logic [OP_BITS-1:0] OP_XOR = 4'd8;
  localparam logic [OP_BITS-1:0] OP_MIN = 4'd9;
  localparam logic [OP_BITS-1:0] OP_MAX = 4'd10;
  localparam logic [OP_BITS-1:0] OP_MINU = 4'd11;
  localparam logic [OP_BITS-1:0] OP_MAXU = 4'd12;
  localparam logic [OP_BITS-1:0] OP_SADD16 = 4'd13;
  localparam logic [OP_BITS-1:0] OP_CAS32 = 4'd14;
  localparam logic [OP_BITS-1:0] OP_ILLEGAL = 4'd15;

  // fetch-and-op codes, LR, SC and STORE excluded
  function automatic logic op_is_amo(logic [OP_BITS-1:0] op);
    return (op >= OP_SWAP) && (op <= OP_CAS32);
  endfunction

endpackage
