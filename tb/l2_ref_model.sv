// Reference model of the L2 as seen at the core ports and the register port
//
// A request is predicted when it is accepted at its port. This is exact for a
// word that only one port touches, because one port's requests to one bank are
// served in order, and for a word that several ports touch one after another
// with the earlier responses back. Requests from several ports that meet on one
// word in flight are kept as a group instead, and resolve_group looks for an
// order of the group that keeps each port's order and explains every response
// and the final value read after it.
package l2_ref_model;
  import l2_pkg::*;

  localparam int WORD_BITS = WINDOW_LSB - BANK_LSB;
  localparam int WORDS = 1 << WORD_BITS;
  localparam int MAX_GROUP = 128;

  // reject causes, as in ERR_STATUS
  localparam int CAUSE_NONE = 0;
  localparam int CAUSE_ILLEGAL = 1;
  localparam int CAUSE_CORE = 2;
  localparam int CAUSE_WINDOW = 3;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_BASE = 12'h008;
  localparam logic [11:0] REG_ERR_STATUS = 12'h00c;
  localparam logic [11:0] REG_ERR_ADDR = 12'h010;
  localparam logic [11:0] REG_COUNT_REQ = 12'h014;
  localparam logic [11:0] REG_COUNT_AMO = 12'h018;
  localparam logic [11:0] REG_COUNT_REJECT = 12'h01c;

  localparam logic [31:0] WINDOW_MASK = ~((32'd1 << WINDOW_LSB) - 32'd1);

  typedef struct packed {
    logic [OP_BITS-1:0]   op;
    logic [ADDR_BITS-1:0] addr;
    logic [DATA_BITS-1:0] wdata;
    logic [BE_BITS-1:0]   be;
    logic [PORT_BITS-1:0] core;
  } request_t;

  typedef struct packed {
    logic [DATA_BITS-1:0] data;
    logic [OP_BITS-1:0]   op;
    logic [BANK_BITS-1:0] bank;
    logic                 err;
  } response_t;

  // state of one word and of every reservation, saved while a group is searched
  typedef struct packed {
    logic [DATA_BITS-1:0]                value;
    logic                                known;
    logic [PORTS-1:0]                    resv_valid;
    logic [PORTS-1:0][WORD_BITS-1:0]     resv_word;
  } snapshot_t;

  typedef struct packed {
    request_t  request;
    int        port;
    int        group;
    int        phase;
    response_t actual;
    logic      done;
  } group_item_t;

  function automatic string op_name(logic [OP_BITS-1:0] op);
    case (op)
      OP_LOAD:   return "LOAD";
      OP_STORE:  return "STORE";
      OP_LR:     return "LR";
      OP_SC:     return "SC";
      OP_SWAP:   return "SWAP";
      OP_ADD:    return "ADD";
      OP_AND:    return "AND";
      OP_OR:     return "OR";
      OP_XOR:    return "XOR";
      OP_MIN:    return "MIN";
      OP_MAX:    return "MAX";
      OP_MINU:   return "MINU";
      OP_MAXU:   return "MAXU";
      OP_SADD16: return "SADD16";
      OP_CAS32:  return "CAS32";
      default:   return "ILLEGAL";
    endcase
  endfunction

  function automatic string request_text(request_t request);
    return $sformatf("%s addr %08h wdata %016h be %02h core %0d", op_name(request.op), request.addr,
                     request.wdata, request.be, request.core);
  endfunction

  function automatic string response_text(response_t response);
    return $sformatf("data %016h err %b op %s bank %0d", response.data, response.err, op_name(response.op),
                     response.bank);
  endfunction

  function automatic int unsigned word_index(logic [ADDR_BITS-1:0] addr);
    return int'(addr[WINDOW_LSB-1:BANK_LSB]);
  endfunction

  function automatic logic [DATA_BITS-1:0] merge(logic [DATA_BITS-1:0] old, logic [DATA_BITS-1:0] data,
                                                 logic [BE_BITS-1:0] be);
    logic [DATA_BITS-1:0] result;
    result = old;
    for (int i = 0; i < BE_BITS; i++)
      if (be[i])
        result[8*i +: 8] = data[8*i +: 8];
    return result;
  endfunction

  function automatic logic [15:0] saturating_add16(logic [15:0] a, logic [15:0] b);
    logic signed [16:0] sum;
    sum = $signed({a[15], a}) + $signed({b[15], b});
    if (sum > 17'sd32767)
      return 16'h7fff;
    if (sum < -17'sd32768)
      return 16'h8000;
    return sum[15:0];
  endfunction

  function automatic logic [DATA_BITS-1:0] fetch_and_op(logic [OP_BITS-1:0] op, logic [DATA_BITS-1:0] old,
                                                        logic [DATA_BITS-1:0] operand, logic high_half);
    logic [DATA_BITS-1:0] result;
    case (op)
      OP_SWAP: result = operand;
      OP_ADD:  result = old + operand;
      OP_AND:  result = old & operand;
      OP_OR:   result = old | operand;
      OP_XOR:  result = old ^ operand;
      OP_MIN:  result = ($signed(old) < $signed(operand)) ? old : operand;
      OP_MAX:  result = ($signed(old) > $signed(operand)) ? old : operand;
      OP_MINU: result = (old < operand) ? old : operand;
      OP_MAXU: result = (old > operand) ? old : operand;
      OP_SADD16: begin
        for (int lane = 0; lane < 4; lane++)
          result[16*lane +: 16] = saturating_add16(old[16*lane +: 16], operand[16*lane +: 16]);
      end
      OP_CAS32: begin
        result = old;
        if (!high_half && old[31:0] == operand[31:0])
          result[31:0] = operand[63:32];
        if (high_half && old[63:32] == operand[31:0])
          result[63:32] = operand[63:32];
      end
      default: result = 'x;
    endcase
    return result;
  endfunction

  function automatic bit same_response(response_t expected, response_t actual);
    return expected === actual;
  endfunction

  class l2_reference;
    logic [DATA_BITS-1:0]            memory [WORDS];
    bit                              known [WORDS];
    logic [PORTS-1:0]                resv_valid;
    logic [PORTS-1:0][WORD_BITS-1:0] resv_word;
    logic [31:0]                     base;

    // register block
    logic [31:0] count_req;
    logic [31:0] count_amo;
    logic [31:0] count_reject;
    logic        err_valid;
    logic [1:0]  err_cause;
    logic [3:0]  err_port;
    logic [31:0] err_addr;

    function new();
      foreach (known[i])
        known[i] = 0;
      resv_valid = '0;
      resv_word = '0;
      base = '0;
      clear_counters();
    endfunction

    function void clear_counters();
      count_req = '0;
      count_amo = '0;
      count_reject = '0;
      err_valid = 0;
      err_cause = '0;
      err_port = '0;
      err_addr = '0;
    endfunction

    // core reset: SRAM contents stay, everything else returns to reset values
    function void core_reset();
      resv_valid = '0;
      base = '0;
      clear_counters();
    endfunction

    function void clear_reservations();
      resv_valid = '0;
    endfunction

    function void set_base(logic [31:0] value);
      base = value & WINDOW_MASK;
    endfunction

    function void forget(int unsigned word);
      known[word] = 0;
    endfunction

    function void preset(int unsigned word, logic [DATA_BITS-1:0] value);
      memory[word] = value;
      known[word] = 1;
    endfunction

    function int reject_cause(request_t request, int port);
      if (request.op == OP_ILLEGAL)
        return CAUSE_ILLEGAL;
      if (int'(request.core) != port)
        return CAUSE_CORE;
      if ((request.addr & WINDOW_MASK) != base)
        return CAUSE_WINDOW;
      return CAUSE_NONE;
    endfunction

    static function bit op_writes(logic [OP_BITS-1:0] op);
      return op == OP_STORE || op == OP_SC || op_is_amo(op);
    endfunction

    // counters and error status; called for every accepted request, in
    // descending port order within a cycle so that the lowest port is recorded last
    function void account(request_t request, int port);
      int cause;
      cause = reject_cause(request, port);
      count_req++;
      if (cause != CAUSE_NONE) begin
        count_reject++;
        err_valid = 1;
        err_cause = 2'(cause);
        err_port = 4'(port);
        err_addr = request.addr;
      end else if (op_is_amo(request.op)) begin
        count_amo++;
      end
    endfunction

    function void write_word(int unsigned word, logic [DATA_BITS-1:0] value, bit value_known);
      memory[word] = value;
      known[word] = value_known;
      for (int core = 0; core < PORTS; core++)
        if (resv_valid[core] && int'(resv_word[core]) == word)
          resv_valid[core] = 0;
    endfunction

    // the effect of one request on memory and reservations, and its response;
    // data_known is 0 when the response reads a word of unknown contents
    function response_t perform(request_t request, int port, output bit data_known);
      response_t response;
      int unsigned word;
      int core;
      logic [DATA_BITS-1:0] old;
      bit old_known;
      word = word_index(request.addr);
      core = int'(request.core);
      old = memory[word];
      old_known = known[word];
      response.data = '0;
      response.op = request.op;
      response.bank = request.addr[BANK_LSB +: BANK_BITS];
      response.err = 0;
      data_known = 1;

      if (reject_cause(request, port) != CAUSE_NONE) begin
        response.err = 1;
        return response;
      end

      case (request.op)
        OP_LOAD: begin
          response.data = old;
          data_known = old_known;
        end
        OP_STORE: begin
          write_word(word, merge(old, request.wdata, request.be), old_known || request.be == 8'hff);
        end
        OP_LR: begin
          response.data = old;
          data_known = old_known;
          resv_valid[core] = 1;
          resv_word[core] = WORD_BITS'(word);
        end
        OP_SC: begin
          if (resv_valid[core] && int'(resv_word[core]) == word) begin
            resv_valid[core] = 0;
            write_word(word, merge(old, request.wdata, request.be), old_known || request.be == 8'hff);
            response.data = 64'd0;
          end else begin
            resv_valid[core] = 0;
            response.data = 64'd1;
          end
        end
        default: begin
          response.data = old;
          data_known = old_known;
          write_word(word, fetch_and_op(request.op, old, request.wdata, request.addr[2]), old_known);
        end
      endcase
      return response;
    endfunction

    function logic [31:0] err_status();
      return {24'd0, err_port, 1'b0, err_cause, err_valid};
    endfunction

    function logic [31:0] register_value(logic [11:0] offset);
      case (offset)
        REG_ID:           return ID_VALUE;
        REG_CTRL:         return 32'd0;
        REG_BASE:         return base;
        REG_ERR_STATUS:   return err_status();
        REG_ERR_ADDR:     return err_addr;
        REG_COUNT_REQ:    return count_req;
        REG_COUNT_AMO:    return count_amo;
        REG_COUNT_REJECT: return count_reject;
        default:          return 'x;
      endcase
    endfunction

    function snapshot_t take(int unsigned word);
      snapshot_t snapshot;
      snapshot.value = memory[word];
      snapshot.known = known[word];
      snapshot.resv_valid = resv_valid;
      snapshot.resv_word = resv_word;
      return snapshot;
    endfunction

    function void restore(int unsigned word, snapshot_t snapshot);
      memory[word] = snapshot.value;
      known[word] = snapshot.known;
      resv_valid = snapshot.resv_valid;
      resv_word = snapshot.resv_word;
    endfunction

    function bit item_matches(group_item_t item);
      response_t expected;
      bit data_known;
      expected = perform(item.request, item.port, data_known);
      if (!data_known)
        expected.data = item.actual.data;
      return same_response(expected, item.actual);
    endfunction

    // Search the orders of a group that keep each port's own order (phase 1),
    // followed by the phase 2 items in their accept order. On success the
    // model holds the state after the order found. Every item must address the
    // same word and have its response.
    function bit resolve_group(group_item_t items[$], output string reason);
      group_item_t first [$];
      group_item_t last [$];
      int          lists [PORTS][$];
      int          cursor [PORTS];
      int          choice [MAX_GROUP];
      int          next_try [MAX_GROUP+1];
      snapshot_t   saved [MAX_GROUP+1];
      snapshot_t   leaf;
      int unsigned word;
      int          depth;
      int          total;
      int          steps;
      int          candidate;
      bit          found;
      bit          ok;

      reason = "";
      if (items.size() == 0)
        return 1;
      word = word_index(items[0].request.addr);
      foreach (items[i]) begin
        if (!items[i].done) begin
          reason = "an item has no response";
          return 0;
        end
        if (word_index(items[i].request.addr) != word) begin
          reason = "items address more than one word";
          return 0;
        end
        if (items[i].phase == 1)
          first.push_back(items[i]);
        else
          last.push_back(items[i]);
      end
      total = first.size();
      if (total > MAX_GROUP) begin
        reason = "group too large";
        return 0;
      end
      foreach (first[i])
        lists[first[i].port].push_back(i);
      foreach (cursor[q])
        cursor[q] = 0;

      depth = 0;
      next_try[0] = 0;
      steps = 0;
      while (1) begin
        steps++;
        if (steps > 500000) begin
          reason = "search limit reached";
          return 0;
        end

        // complete order: check the phase 2 items
        if (depth == total) begin
          leaf = take(word);
          ok = 1;
          foreach (last[i])
            if (ok && !item_matches(last[i]))
              ok = 0;
          if (ok)
            return 1;
          restore(word, leaf);
          found = 0;
        end else begin
          found = 0;
          for (candidate = next_try[depth]; candidate < PORTS; candidate++) begin
            if (cursor[candidate] < lists[candidate].size()) begin
              saved[depth] = take(word);
              if (item_matches(first[lists[candidate][cursor[candidate]]])) begin
                found = 1;
                break;
              end
              restore(word, saved[depth]);
            end
          end
        end

        if (found) begin
          choice[depth] = candidate;
          cursor[candidate]++;
          depth++;
          next_try[depth] = 0;
        end else begin
          if (depth == 0) begin
            reason = "no order of the group explains its responses";
            return 0;
          end
          depth--;
          restore(word, saved[depth]);
          cursor[choice[depth]]--;
          next_try[depth] = choice[depth] + 1;
        end
      end
      return 0;
    endfunction
  endclass

endpackage
