// Fetch-and-op ALU, byte merge and operand select of one sub-bank.
// The operand is the old word, taken from one of the four SRAMs or from one of the two forward registers by a
// one-hot select that the sub-bank registers at issue. Every result unit works on the operand in parallel and a
// one-hot select, also registered at issue, picks the new word at the end, so the late SRAM data passes only the
// operand mux, one unit and the result mux.
module l2_amo_alu
  import l2_pkg::*;
(
  // operand sources
  input  logic [SRAMS_PER_SUBBANK-1:0][DATA_BITS-1:0] sram_rdata,
  input  logic [SRAMS_PER_SUBBANK-1:0]                sram_select,
  input  logic [DATA_BITS-1:0]                        result_data,
  input  logic                                        result_select,
  input  logic [DATA_BITS-1:0]                        previous_data,
  input  logic                                        previous_select,

  // request data
  input  logic [DATA_BITS-1:0]                        wdata,
  input  logic [BE_BITS-1:0]                          merge_be,

  // unit select, one-hot
  input  logic                                        select_merge,
  input  logic                                        select_add,
  input  logic                                        select_and,
  input  logic                                        select_or,
  input  logic                                        select_xor,
  input  logic                                        select_minmax,
  input  logic                                        select_sadd16,
  input  logic                                        select_cas32,

  // unit controls
  input  logic                                        minmax_signed,
  input  logic                                        minmax_min,
  input  logic                                        cas_high,

  output logic [DATA_BITS-1:0]                        old_word,
  output logic [DATA_BITS-1:0]                        new_word
);

  localparam int LANES = 4;
  localparam int LANE_BITS = DATA_BITS / LANES;
  localparam int HALF_BITS = DATA_BITS / 2;

  // operand mux
  always_comb begin
    old_word = (result_data & {DATA_BITS{result_select}}) | (previous_data & {DATA_BITS{previous_select}});
    for (int m = 0; m < SRAMS_PER_SUBBANK; m++) begin
      old_word = old_word | (sram_rdata[m] & {DATA_BITS{sram_select[m]}});
    end
  end

  // byte merge for STORE, SC and SWAP
  logic [DATA_BITS-1:0] merge_mask;
  logic [DATA_BITS-1:0] merge_result;

  always_comb begin
    for (int b = 0; b < BE_BITS; b++) begin
      merge_mask[b*8 +: 8] = {8{merge_be[b]}};
    end
  end

  assign merge_result = (wdata & merge_mask) | (old_word & ~merge_mask);

  // add and logic
  logic [DATA_BITS-1:0] add_result;
  logic [DATA_BITS-1:0] and_result;
  logic [DATA_BITS-1:0] or_result;
  logic [DATA_BITS-1:0] xor_result;

  assign add_result = old_word + wdata;
  assign and_result = old_word & wdata;
  assign or_result = old_word | wdata;
  assign xor_result = old_word ^ wdata;

  // min and max
  // With equal signs the signed and unsigned compares agree, otherwise the signed one is inverted. That and the
  // min/max choice depend on the sign bits alone, so they fold into one XOR behind the unsigned compare.
  logic                 less_unsigned;
  logic                 invert;
  logic                 keep_old;

  assign less_unsigned = old_word < wdata;
  assign invert = (minmax_signed & (old_word[DATA_BITS-1] ^ wdata[DATA_BITS-1])) ^ ~minmax_min;
  assign keep_old = less_unsigned ^ invert;

  // saturating 16-bit lanes
  logic [DATA_BITS-1:0] sadd16_result;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [LANE_BITS:0]   sum;
    logic                 overflow;
    logic [LANE_BITS-1:0] limit;

    assign sum = {old_word[l*LANE_BITS+LANE_BITS-1], old_word[l*LANE_BITS +: LANE_BITS]}
               + {wdata[l*LANE_BITS+LANE_BITS-1], wdata[l*LANE_BITS +: LANE_BITS]};
    assign overflow = sum[LANE_BITS] ^ sum[LANE_BITS-1];
    assign limit = {sum[LANE_BITS], {(LANE_BITS-1){~sum[LANE_BITS]}}};
    assign sadd16_result[l*LANE_BITS +: LANE_BITS] = overflow ? limit : sum[LANE_BITS-1:0];
  end

  // 32-bit compare and swap
  // Both halves are compared at once so that the half select stays off the operand path.
  logic low_equal;
  logic high_equal;
  logic replace_low;
  logic replace_high;

  assign low_equal = old_word[HALF_BITS-1:0] == wdata[HALF_BITS-1:0];
  assign high_equal = old_word[DATA_BITS-1:HALF_BITS] == wdata[HALF_BITS-1:0];
  assign replace_low = ~cas_high & low_equal;
  assign replace_high = cas_high & high_equal;

  // result mux
  // The compares of MIN, MAX and CAS32 come last, so their choices enter as masks in the final AND-OR level
  // while the other units are merged ahead of it.
  logic [DATA_BITS-1:0] early_result;
  logic [DATA_BITS-1:0] keep_mask;
  logic [DATA_BITS-1:0] wdata_mask;
  logic [DATA_BITS-1:0] swap_mask;
  logic [DATA_BITS-1:0] swap_data;

  assign early_result = (merge_result & {DATA_BITS{select_merge}})
                      | (add_result & {DATA_BITS{select_add}})
                      | (and_result & {DATA_BITS{select_and}})
                      | (or_result & {DATA_BITS{select_or}})
                      | (xor_result & {DATA_BITS{select_xor}})
                      | (sadd16_result & {DATA_BITS{select_sadd16}});

  assign keep_mask = {{HALF_BITS{(select_minmax & keep_old) | (select_cas32 & ~replace_high)}},
                      {HALF_BITS{(select_minmax & keep_old) | (select_cas32 & ~replace_low)}}};
  assign wdata_mask = {DATA_BITS{select_minmax & ~keep_old}};
  assign swap_mask = {{HALF_BITS{select_cas32 & replace_high}}, {HALF_BITS{select_cas32 & replace_low}}};
  assign swap_data = {2{wdata[DATA_BITS-1:HALF_BITS]}};

  assign new_word = early_result | (old_word & keep_mask) | (wdata & wdata_mask) | (swap_data & swap_mask);

endmodule
