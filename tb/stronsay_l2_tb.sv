// Self-checking top-level testbench of Stronsay-L2
module stronsay_l2_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import l2_pkg::*;
  import l2_ref_model::*;

  // run settings
  string       test_name = "opcodes";
  int unsigned seed = 1;
  real         core_period_ns = 0.833;
  real         fabric_period_ns = 3.333;
  real         fabric_offset_ns = 1.171;
  int unsigned cycle_limit = 60000;
  int          errors = 0;
  int          unchecked = 0;
  int          checked = 0;
  int          group_count = 0;
  bit          trace = 0;

  // clocks, resets and test pins
  logic                   core_clk = 1'b0;
  logic                   fabric_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   fabric_rst_n = 1'b0;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // core ports
  logic [PORTS-1:0]           req_valid;
  logic [PORTS-1:0]           req_ready;
  logic [PORTS*ADDR_BITS-1:0] req_addr;
  logic [PORTS*DATA_BITS-1:0] req_wdata;
  logic [PORTS*BE_BITS-1:0]   req_be;
  logic [PORTS*OP_BITS-1:0]   req_op;
  logic [PORTS*PORT_BITS-1:0] req_core;
  logic [PORTS-1:0]           rsp_valid;
  logic [PORTS-1:0]           rsp_ready;
  logic [PORTS*DATA_BITS-1:0] rsp_data;
  logic [PORTS*OP_BITS-1:0]   rsp_op;
  logic [PORTS*BANK_BITS-1:0] rsp_bank;
  logic [PORTS-1:0]           rsp_err;

  // register port
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  stronsay_l2 dut (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_be       (req_be),
    .req_op       (req_op),
    .req_core     (req_core),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_data     (rsp_data),
    .rsp_op       (rsp_op),
    .rsp_bank     (rsp_bank),
    .rsp_err      (rsp_err),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp)
  );

  l2_reference model = new();

  // clocks

  // Delays are written with time literals so that the bench does not depend on
  // the time unit; a precision coarser than 1 ps would stop the clocks.
  realtime core_rise_time = -1.0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    #(1ps);
    if ($realtime == 0.0) begin
      $display("time precision is coarser than 1 ps");
      $display("BENCH FAIL");
      $finish;
    end
    forever begin
      #(high_ns * 1ns) core_clk = 1'b1;
      core_rise_time = $realtime;
      #((core_period_ns - high_ns) * 1ns) core_clk = 1'b0;
    end
  end

  initial begin
    real high_ns;
    void'($value$plusargs("seed=%d", seed));
    fabric_offset_ns = 1.171 + 0.037 * (seed % 23);
    high_ns = $floor(fabric_period_ns * 500.0 + 0.5) / 1000.0;
    #(fabric_offset_ns * 1ns);
    forever begin
      fabric_clk = 1'b1;
      #(high_ns * 1ns) fabric_clk = 1'b0;
      #((fabric_period_ns - high_ns) * 1ns);
    end
  end

  // error reporting and end of run

  int unsigned cycle = 0;
  int unsigned fabric_cycle = 0;
  int unsigned last_activity = 0;
  longint unsigned accepted_total = 0;
  realtime     ahb_address_time [int];
  realtime     ahb_done_time [int];

  task automatic end_run();
    $display("run %s: %0d cycles, %0d requests accepted, %0d responses checked, %0d with unknown data, %0d groups, %0d errors",
             test_name, cycle, accepted_total, checked, unchecked, group_count, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in run %s", errors, test_name);
    end
    $finish;
  endtask

  function automatic void report(string text);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, text);
  endfunction

  // stops the run once enough has been reported
  always @(posedge core_clk)
    if (errors >= 20)
      end_run();

  // core port drivers

  logic     drive_valid [PORTS];
  request_t drive_request [PORTS];
  int       drive_group [PORTS];
  int       drive_phase [PORTS];
  logic     drive_rsp_ready [PORTS];
  int       rsp_ready_percent [PORTS];
  bit       traffic_stop = 0;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      drive_valid[p] = 1'b0;
      drive_request[p] = '0;
      drive_request[p].core = PORT_BITS'(p);
      drive_group[p] = 0;
      drive_phase[p] = 1;
      drive_rsp_ready[p] = 1'b1;
      rsp_ready_percent[p] = 100;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign req_valid[p] = drive_valid[p];
    assign req_addr[p*ADDR_BITS +: ADDR_BITS] = drive_request[p].addr;
    assign req_wdata[p*DATA_BITS +: DATA_BITS] = drive_request[p].wdata;
    assign req_be[p*BE_BITS +: BE_BITS] = drive_request[p].be;
    assign req_op[p*OP_BITS +: OP_BITS] = drive_request[p].op;
    assign req_core[p*PORT_BITS +: PORT_BITS] = drive_request[p].core;
    assign rsp_ready[p] = drive_rsp_ready[p];
  end

  // The drivers change inputs only 1 ps after a rising edge, and learn that a
  // request was accepted from the monitor, which samples at the edge as the
  // design does. In Verilator an input changed at the edge itself by a task
  // can reach the always blocks of that same edge.
  int unsigned accepts [PORTS];

  // A caller that last waited on the fabric clock can land 1 ps later on a
  // core edge, where the design and the monitor would race for the new
  // inputs. Such a drive, and any in the low phase, moves to 1 ps after the
  // next core edge.
  task automatic drive(int port, request_t request, int group, int phase);
    #(1ps);
    if (core_clk !== 1'b1 || $realtime == core_rise_time) begin
      @(posedge core_clk);
      #(1ps);
    end
    drive_request[port] = request;
    drive_group[port] = group;
    drive_phase[port] = phase;
    drive_valid[port] = 1'b1;
  endtask

  // Offers one request and holds it until accepted. It returns just after
  // the accepting edge, once the monitor has booked the request in the model,
  // so that a caller may read the model's state.
  task automatic send(int port, request_t request, int gap = 0, int group = 0, int phase = 1);
    int unsigned taken;
    repeat (gap) @(posedge core_clk);
    drive(port, request, group, phase);
    taken = accepts[port];
    do begin
      @(posedge core_clk);
      #(1ps);
    end while (accepts[port] == taken);
    drive_valid[port] = 1'b0;
  endtask

  // Offers a request for one cycle and withdraws it if it is not taken.
  task automatic offer(int port, request_t request, output bit accepted);
    int unsigned taken;
    drive(port, request, 0, 1);
    taken = accepts[port];
    @(posedge core_clk);
    #(1ps);
    accepted = (accepts[port] != taken);
    drive_valid[port] = 1'b0;
  endtask

  // Offers a request on each of two ports, the second one spacing cycles
  // after the first, and returns once both are accepted. It forks nothing,
  // because Verilator 5.046 shares the frame of a task that forks between its
  // concurrent calls.
  task automatic send_two(int port_a, request_t request_a, int port_b, request_t request_b, int spacing,
                          int group);
    int unsigned taken_a;
    int unsigned taken_b;
    bit done_a;
    bit done_b;
    bit offered_b;
    done_a = 0;
    done_b = 0;
    offered_b = 0;
    drive(port_a, request_a, group, 1);
    taken_a = accepts[port_a];
    if (spacing == 0) begin
      drive(port_b, request_b, group, 1);
      taken_b = accepts[port_b];
      offered_b = 1;
    end
    for (int count = 1; !(done_a && done_b); count++) begin
      @(posedge core_clk);
      #(1ps);
      if (!done_a && accepts[port_a] != taken_a) begin
        drive_valid[port_a] = 1'b0;
        done_a = 1;
      end
      if (offered_b && !done_b && accepts[port_b] != taken_b) begin
        drive_valid[port_b] = 1'b0;
        done_b = 1;
      end
      if (!offered_b && count == spacing) begin
        drive(port_b, request_b, group, 1);
        taken_b = accepts[port_b];
        offered_b = 1;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // returns 1 ps after the edge that starts cycle target
  task automatic wait_until(int unsigned target);
    while (cycle < target) begin
      @(posedge core_clk);
      #(1ps);
    end
  endtask

  // scoreboard

  typedef struct {
    request_t    request;
    int unsigned accept_cycle;
    response_t   expected;
    response_t   alternative;
    bit          either;
    bit          data_known;
    int          item;
  } expect_t;

  typedef struct {
    int          port;
    int          bank;
    int unsigned cycle;
    int unsigned latency;
  } taken_t;

  expect_t     expected_q [PORTS][BANKS][$];
  int          outstanding [PORTS];
  int          outstanding_total = 0;
  group_item_t group_items [$];
  taken_t      taken_log [$];
  bit          log_responses = 0;
  bit          held [PORTS];
  response_t   held_response [PORTS];
  bit          power_on = 1;

  initial
    for (int p = 0; p < PORTS; p++) begin
      outstanding[p] = 0;
      accepts[p] = 0;
      held[p] = 0;
    end

  function automatic response_t pin_response(int port);
    response_t response;
    response.data = rsp_data[port*DATA_BITS +: DATA_BITS];
    response.op = rsp_op[port*OP_BITS +: OP_BITS];
    response.bank = rsp_bank[port*BANK_BITS +: BANK_BITS];
    response.err = rsp_err[port];
    return response;
  endfunction

  function automatic request_t pin_request(int port);
    request_t request;
    request.op = req_op[port*OP_BITS +: OP_BITS];
    request.addr = req_addr[port*ADDR_BITS +: ADDR_BITS];
    request.wdata = req_wdata[port*DATA_BITS +: DATA_BITS];
    request.be = req_be[port*BE_BITS +: BE_BITS];
    request.core = req_core[port*PORT_BITS +: PORT_BITS];
    return request;
  endfunction

  // A BASE write against loads: a load accepted before the write's address
  // phase is checked against the old window, one accepted after its data
  // phase against the new one, and one in between against either. The
  // counters are not predicted meanwhile.
  bit          base_moving = 0;
  int          base_write_id = 0;
  logic [31:0] base_to = '0;
  int          base_either = 0;

  function automatic void take_request(int port);
    expect_t entry;
    request_t request;
    int bank;
    request = pin_request(port);
    bank = int'(request.addr[BANK_LSB +: BANK_BITS]);
    entry.either = 0;
    if (base_moving) begin
      if (ahb_done_time.exists(base_write_id) && $realtime > ahb_done_time[base_write_id]) begin
        model.set_base(base_to);
        base_moving = 0;
      end else if (ahb_address_time.exists(base_write_id)) begin
        entry.either = 1;
        base_either++;
      end
    end
    model.account(request, port);
    entry.request = request;
    entry.accept_cycle = cycle;
    entry.item = -1;
    entry.data_known = 1;
    if (entry.either) begin
      logic [31:0] old_base;
      bit known;
      if (request.op != OP_LOAD)
        report($sformatf("port %0d: %s during a BASE write", port, request_text(request)));
      entry.expected = model.perform(request, port, entry.data_known);
      old_base = model.base;
      model.set_base(base_to);
      entry.alternative = model.perform(request, port, known);
      model.base = old_base;
    end else if (drive_group[port] != 0 && model.reject_cause(request, port) == CAUSE_NONE) begin
      group_item_t item;
      item.request = request;
      item.port = port;
      item.group = drive_group[port];
      item.phase = drive_phase[port];
      item.actual = '0;
      item.done = 0;
      group_items.push_back(item);
      entry.item = group_items.size() - 1;
    end else begin
      entry.expected = model.perform(request, port, entry.data_known);
    end
    if (trace)
      $display("%0d: port %0d accepts %s", cycle, port, request_text(request));
    expected_q[port][bank].push_back(entry);
    outstanding[port]++;
    outstanding_total++;
    accepted_total++;
    accepts[port]++;
    last_activity = cycle;
  endfunction

  function automatic void take_response(int port);
    response_t actual;
    expect_t entry;
    int bank;
    actual = pin_response(port);
    last_activity = cycle;
    if (trace)
      $display("%0d: port %0d takes %s", cycle, port, response_text(actual));
    if ($isunknown(actual.bank)) begin
      report($sformatf("port %0d: response with unknown rsp_bank", port));
      return;
    end
    bank = int'(actual.bank);
    if (expected_q[port][bank].size() == 0) begin
      report($sformatf("port %0d: response from bank %0d with no open request there: %s", port, bank,
                       response_text(actual)));
      return;
    end
    entry = expected_q[port][bank].pop_front();
    outstanding[port]--;
    outstanding_total--;
    if (log_responses)
      taken_log.push_back('{port, bank, cycle, cycle - entry.accept_cycle});

    if (entry.item >= 0) begin
      group_items[entry.item].actual = actual;
      group_items[entry.item].done = 1;
      if (actual.op !== entry.request.op || actual.err !== 1'b0 || $isunknown(actual.data))
        report($sformatf("port %0d bank %0d: request %s accepted at cycle %0d: response %s", port, bank,
                         request_text(entry.request), entry.accept_cycle, response_text(actual)));
      return;
    end

    checked++;
    if (!entry.data_known) begin
      unchecked++;
      actual.data = entry.expected.data;
    end
    if (!same_response(entry.expected, actual) && !(entry.either && same_response(entry.alternative, actual)))
      report($sformatf("port %0d bank %0d: request %s accepted at cycle %0d: expected %s, got %s", port, bank,
                       request_text(entry.request), entry.accept_cycle, response_text(entry.expected),
                       response_text(actual)));
  endfunction

  // after a core reset nothing in flight is answered, and a write among it may or may not have taken effect
  function automatic void scoreboard_core_reset();
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < expected_q[p][b].size(); i++) begin
          request_t request;
          request = expected_q[p][b][i].request;
          if (model.reject_cause(request, p) == CAUSE_NONE && l2_reference::op_writes(request.op))
            model.forget(word_index(request.addr));
        end
        expected_q[p][b].delete();
      end
      outstanding[p] = 0;
      held[p] = 0;
    end
    foreach (group_items[i])
      if (group_items[i].group != 0)
        model.forget(word_index(group_items[i].request.addr));
    group_items.delete();
    outstanding_total = 0;
    model.core_reset();
  endfunction

  task automatic check_reset_outputs(string when);
    for (int p = 0; p < PORTS; p++)
      if (req_ready[p] !== 1'b0 || rsp_valid[p] !== 1'b0)
        report($sformatf("port %0d: req_ready %b rsp_valid %b %s", p, req_ready[p], rsp_valid[p], when));
  endtask

  // core-domain monitor
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_rst_n !== 1'b1) begin
      if (!power_on || cycle >= 3)
        check_reset_outputs("while core_rst_n is low");
      for (int p = 0; p < PORTS; p++)
        held[p] = 0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if ($isunknown(req_ready[p]) || $isunknown(rsp_valid[p]))
          report($sformatf("port %0d: req_ready %b rsp_valid %b unknown out of reset", p, req_ready[p], rsp_valid[p]));
        if (held[p] && (rsp_valid[p] !== 1'b1 || pin_response(p) !== held_response[p]))
          report($sformatf("port %0d: response %s changed to valid %b %s before it was taken", p,
                           response_text(held_response[p]), rsp_valid[p], response_text(pin_response(p))));
        held[p] = (rsp_valid[p] === 1'b1 && drive_rsp_ready[p] !== 1'b1);
        held_response[p] = pin_response(p);
        if (rsp_valid[p] === 1'b1 && drive_rsp_ready[p] === 1'b1)
          take_response(p);
      end
      for (int p = PORTS - 1; p >= 0; p--)
        if (req_valid[p] === 1'b1 && req_ready[p] === 1'b1)
          take_request(p);
    end
  end

  // rsp_ready for the next edge
  always @(posedge core_clk) begin
    #(1ps);
    for (int p = 0; p < PORTS; p++)
      drive_rsp_ready[p] = (rsp_ready_percent[p] >= 100) || ($urandom_range(99) < rsp_ready_percent[p]);
  end

  // watchdog
  always @(posedge core_clk) begin
    if (cycle > cycle_limit) begin
      report($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      end_run();
    end
    if (cycle - last_activity > 6000) begin
      report($sformatf("watchdog: no handshake for 6000 cycles, %0d responses outstanding", outstanding_total));
      for (int p = 0; p < PORTS; p++)
        if (outstanding[p] != 0 || drive_valid[p])
          $display("  port %0d: %0d open, request offered %b: %s", p, outstanding[p], drive_valid[p],
                   request_text(drive_request[p]));
      end_run();
    end
  end

  task automatic drain(int port = -1, int limit = 8000);
    int unsigned start;
    start = cycle;
    while ((port < 0) ? (outstanding_total != 0) : (outstanding[port] != 0)) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        report($sformatf("drain of port %0d: responses still open after %0d cycles", port, limit));
        end_run();
      end
    end
  endtask

  // Resolves a group once its responses are in, after waiting for every
  // port or only for the caller's; the model then holds the outcome of the
  // order found.
  task automatic resolve(int group, bit wait_all = 1);
    group_item_t items [$];
    string reason;
    if (wait_all)
      drain();
    foreach (group_items[i])
      if (group_items[i].group == group)
        items.push_back(group_items[i]);
    if (!model.resolve_group(items, reason)) begin
      report($sformatf("group %0d on word %04h: %s", group, word_index(items[0].request.addr), reason));
      foreach (items[i])
        $display("  port %0d phase %0d: %s -> %s", items[i].port, items[i].phase, request_text(items[i].request),
                 response_text(items[i].actual));
    end
    foreach (group_items[i])
      if (group_items[i].group == group)
        group_items[i].group = 0;
    group_count++;
  endtask

  int next_group = 1;

  // Forked work is counted and waited for here rather than with wait fork,
  // which Verilator 5.046 fails to compile in a large initial block.
  int running [int];
  int next_join = 1;

  function automatic int join_open();
    running[next_join] = 0;
    return next_join++;
  endfunction

  task automatic join_wait(int id);
    while (running[id] != 0)
      @(posedge core_clk);
  endtask

  function automatic int new_group();
    return next_group++;
  endfunction

  // AHB bus and master

  // The bench models a shared bus with a second slave: ahb_hready follows the
  // slave that owns the data phase, so it can be low while this slave's
  // address phase is offered.
  typedef struct packed {
    logic        ours;
    logic        write;
    logic [1:0]  trans;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          id;
  } ahb_transfer_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    int unsigned address_edge;
    int unsigned done_edge;
    logic [31:0] model_at_address;
    logic [31:0] model_at_done;
  } ahb_result_t;

  ahb_transfer_t ahb_pending [$];
  ahb_result_t   ahb_results [int];
  int unsigned   ahb_address_edge [int];
  logic [31:0]   ahb_model_at_address [int];
  ahb_transfer_t ap = '0;
  ahb_transfer_t dp = '0;
  logic          ap_valid = 1'b0;
  logic          dp_valid = 1'b0;
  int            other_wait = 0;
  int            other_wait_max = 3;
  int            other_percent = 0;
  bit            idle_select_enable = 0;
  logic          idle_select = 1'b0;
  logic          idle_busy = 1'b0;
  int unsigned   dp_edge = 0;
  logic          error_first = 1'b0;
  int            ahb_next_id = 1;
  int            fabric_reset_edges = 0;

  assign ahb_hsel = ap_valid ? ap.ours : idle_select;
  assign ahb_htrans = ap_valid ? ap.trans : {1'b0, idle_busy};
  assign ahb_haddr = ap.addr;
  assign ahb_hwrite = ap.write;
  assign ahb_hsize = ap.size;
  assign ahb_hwdata = dp.wdata;
  assign ahb_hready = !dp_valid ? 1'b1 : (dp.ours ? ahb_hreadyout : (other_wait == 0));

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
    if (fabric_rst_n !== 1'b1) begin
      fabric_reset_edges <= fabric_reset_edges + 1;
      if ((!power_on || fabric_reset_edges >= 2) && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        report($sformatf("hreadyout %b hresp %b while fabric_rst_n is low", ahb_hreadyout, ahb_hresp));
      ap_valid <= 1'b0;
      dp_valid <= 1'b0;
      idle_select <= 1'b0;
    end else begin
      fabric_reset_edges <= 0;

      // protocol of this slave's data phase
      if (dp_valid && dp.ours) begin
        if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
          report($sformatf("hreadyout %b hresp %b unknown in a data phase", ahb_hreadyout, ahb_hresp));
        end else if (ahb_hresp && !ahb_hreadyout) begin
          if (error_first)
            report("first cycle of an ERROR response lasts more than one cycle");
          error_first <= 1'b1;
        end else if (ahb_hresp && ahb_hreadyout) begin
          if (!error_first)
            report("ERROR response without its first cycle");
        end else if (error_first) begin
          report("ERROR response not completed in its second cycle");
        end
        if (fabric_cycle - dp_edge > 400) begin
          report($sformatf("AHB transfer to %03h held for 400 fabric cycles", dp.addr));
          end_run();
        end
      end

      if (ahb_hready === 1'b1) begin
        if (dp_valid && dp.ours) begin
          ahb_result_t result;
          result.rdata = ahb_hrdata;
          result.error = ahb_hresp;
          result.aborted = 1'b0;
          result.address_edge = dp_edge;
          result.done_edge = fabric_cycle;
          result.model_at_address = ahb_model_at_address[dp.id];
          result.model_at_done = model.register_value(dp.addr);
          ahb_done_time[dp.id] = $realtime;
          if (!dp.write && !ahb_hresp && $isunknown(ahb_hrdata))
            report($sformatf("read of %03h returns unknown data %h", dp.addr, ahb_hrdata));
          ahb_results[dp.id] = result;
          last_activity = cycle;
        end
        if (ap_valid) begin
          ahb_address_edge[ap.id] = fabric_cycle;
          ahb_model_at_address[ap.id] = model.register_value(ap.addr);
          ahb_address_time[ap.id] = $realtime;
        end
        dp_valid <= ap_valid;
        dp <= ap;
        dp_edge <= fabric_cycle;
        error_first <= 1'b0;
        other_wait <= (ap_valid && !ap.ours) ? $urandom_range(other_wait_max, 0) : 0;
        if (ahb_pending.size() != 0) begin
          ap <= ahb_pending.pop_front();
          ap_valid <= 1'b1;
          idle_select <= 1'b0;
          idle_busy <= 1'b0;
        end else begin
          ap_valid <= 1'b0;
          idle_select <= idle_select_enable && ($urandom_range(1) == 1);
          idle_busy <= idle_select_enable && ($urandom_range(1) == 1);
        end
      end else if (ahb_hready === 1'b0) begin
        if (dp_valid && !dp.ours && other_wait > 0)
          other_wait <= other_wait - 1;
      end else begin
        report("ahb_hready unknown");
      end
    end
  end

  // abandons every transfer, as the bus does at a fabric reset
  task automatic ahb_abort();
    ahb_result_t result;
    result = '0;
    result.aborted = 1'b1;
    if (ap_valid)
      ahb_results[ap.id] = result;
    if (dp_valid)
      ahb_results[dp.id] = result;
    foreach (ahb_pending[i])
      ahb_results[ahb_pending[i].id] = result;
    ahb_pending.delete();
    ap_valid <= 1'b0;
    dp_valid <= 1'b0;
  endtask

  function automatic ahb_transfer_t ahb_make(bit write, logic [11:0] addr, logic [31:0] wdata = 32'd0,
                                             logic [2:0] size = 3'd2, bit ours = 1);
    ahb_transfer_t transfer;
    transfer.ours = ours;
    transfer.write = write;
    transfer.trans = ($urandom_range(3) == 0) ? 2'b11 : 2'b10;
    transfer.addr = addr;
    transfer.size = size;
    transfer.wdata = write ? wdata : $urandom();
    transfer.id = ahb_next_id++;
    return transfer;
  endfunction

  // queues a transfer, sometimes behind one to the other slave
  function automatic int ahb_start(bit write, logic [11:0] addr, logic [31:0] wdata = 32'd0,
                                   logic [2:0] size = 3'd2);
    ahb_transfer_t transfer;
    if (other_percent > 0 && $urandom_range(99) < other_percent)
      ahb_pending.push_back(ahb_make($urandom_range(1) == 1, 12'($urandom()), $urandom(), 3'd2, 0));
    transfer = ahb_make(write, addr, wdata, size);
    ahb_pending.push_back(transfer);
    return transfer.id;
  endfunction

  task automatic ahb_finish(int id, output ahb_result_t result);
    int unsigned start;
    start = fabric_cycle;
    while (!ahb_results.exists(id)) begin
      @(posedge fabric_clk);
      if (fabric_cycle - start > 1000) begin
        report($sformatf("AHB transfer %0d not finished after 1000 fabric cycles", id));
        end_run();
      end
    end
    result = ahb_results[id];
    ahb_results.delete(id);
  endtask

  task automatic ahb_access(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size,
                            output ahb_result_t result);
    int id;
    id = ahb_start(write, addr, wdata, size);
    ahb_finish(id, result);
  endtask

  task automatic reg_write(logic [11:0] offset, logic [31:0] value);
    ahb_result_t result;
    ahb_access(1, offset, value, 3'd2, result);
    if (result.error || result.aborted)
      report($sformatf("write of %08h to %03h: error %b aborted %b", value, offset, result.error, result.aborted));
  endtask

  task automatic reg_read(logic [11:0] offset, output logic [31:0] value);
    ahb_result_t result;
    ahb_access(0, offset, 32'd0, 3'd2, result);
    if (result.error || result.aborted)
      report($sformatf("read of %03h: error %b aborted %b", offset, result.error, result.aborted));
    value = result.rdata;
  endtask

  task automatic reg_expect(logic [11:0] offset, logic [31:0] expected, string when = "");
    logic [31:0] value;
    reg_read(offset, value);
    if (value !== expected)
      report($sformatf("register %03h reads %08h, expected %08h %s", offset, value, expected, when));
  endtask

  // reads until the core side answers without ERROR, as after a core reset
  task automatic reg_read_retry(logic [11:0] offset, output logic [31:0] value);
    ahb_result_t result;
    for (int attempt = 0; attempt < 60; attempt++) begin
      ahb_access(0, offset, 32'd0, 3'd2, result);
      if (!result.error && !result.aborted) begin
        value = result.rdata;
        return;
      end
    end
    report($sformatf("read of %03h still ERROR after 60 attempts", offset));
    value = 'x;
  endtask

  // registers that the model predicts exactly once traffic has stopped
  task automatic check_registers(string when);
    logic [11:0] offsets [8];
    offsets = '{REG_ID, REG_CTRL, REG_BASE, REG_ERR_STATUS, REG_ERR_ADDR, REG_COUNT_REQ, REG_COUNT_AMO,
                REG_COUNT_REJECT};
    drain();
    foreach (offsets[i])
      reg_expect(offsets[i], model.register_value(offsets[i]), when);
  endtask

  task automatic set_base(logic [31:0] value);
    drain();
    reg_write(REG_BASE, value);
    model.set_base(value);
    reg_expect(REG_BASE, value & WINDOW_MASK, "after a BASE write");
  endtask

  // resets

  localparam int CORE_RESET_CYCLES = 8;
  localparam int FABRIC_RESET_CYCLES = 4;

  task automatic wait_since(realtime start, real length_ns);
    real elapsed_ns;
    elapsed_ns = ($realtime - start) / 1ns;
    if (elapsed_ns < length_ns)
      #((length_ns - elapsed_ns) * 1ns);
  endtask

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    traffic_stop = 1;
    scoreboard_core_reset();
    fork
      begin
        #(10ps);
        check_reset_outputs("10 ps after core_rst_n fell");
      end
    join_none
  endtask

  // A reset is held for its minimum: that many rising edges and at least
  // that many periods from the moment it fell.
  task automatic hold_core_reset(realtime start, int cycles);
    repeat (cycles) @(posedge core_clk);
    wait_since(start, cycles * core_period_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic hold_fabric_reset(realtime start, int cycles);
    repeat (cycles) @(posedge fabric_clk);
    wait_since(start, cycles * fabric_period_ns);
    fabric_rst_n = 1'b1;
  endtask

  // asserted at a random point of a core cycle
  task automatic core_reset(int cycles = CORE_RESET_CYCLES);
    realtime start;
    @(posedge core_clk);
    #(core_period_ns * (0.05 + 0.9 * $urandom_range(1000) / 1000.0) * 1ns);
    start = $realtime;
    assert_core_reset();
    hold_core_reset(start, cycles);
  endtask

  // asserted now, wherever the fabric clock stands
  task automatic fabric_reset_now(int cycles = FABRIC_RESET_CYCLES);
    realtime start;
    start = $realtime;
    fabric_rst_n = 1'b0;
    ahb_abort();
    hold_fabric_reset(start, cycles);
  endtask

  // With a first transfer, that transfer is put on the bus as fabric_rst_n
  // rises, so that this slave sees its address phase at the first edge.
  task automatic fabric_reset(int cycles = FABRIC_RESET_CYCLES, bit with_first = 0,
                              ahb_transfer_t first = '0);
    @(posedge fabric_clk);
    #(fabric_period_ns * (0.05 + 0.9 * $urandom_range(1000) / 1000.0) * 1ns);
    fabric_reset_now(cycles);
    if (with_first) begin
      ap <= first;
      ap_valid <= 1'b1;
    end
  endtask

  // both resets from one instant, each held for its own minimum
  task automatic both_resets();
    realtime start;
    @(posedge core_clk);
    #(core_period_ns * (0.05 + 0.9 * $urandom_range(1000) / 1000.0) * 1ns);
    start = $realtime;
    fabric_rst_n = 1'b0;
    ahb_abort();
    assert_core_reset();
    fork
      hold_core_reset(start, CORE_RESET_CYCLES);
      hold_fabric_reset(start, FABRIC_RESET_CYCLES);
    join
  endtask

  // both resets from time 0, each at its minimum length
  task automatic power_on_reset();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fork
      hold_core_reset(0, CORE_RESET_CYCLES);
      hold_fabric_reset(0, FABRIC_RESET_CYCLES);
    join
    power_on = 0;
    wait_ready();
  endtask

  // waits for the core side to leave reset
  task automatic wait_ready();
    int count;
    @(posedge core_clk);
    count = 0;
    while (req_ready !== '1) begin
      @(posedge core_clk);
      count++;
      if (count > 40) begin
        report($sformatf("req_ready %b 40 cycles after core_rst_n rose", req_ready));
        end_run();
      end
    end
  endtask

  // addresses and requests

  localparam int SLOTS = 32;

  function automatic logic [31:0] place(int bank, int sub, int sram, int row);
    logic [31:0] addr;
    addr = model.base;
    addr[BANK_LSB +: BANK_BITS] = BANK_BITS'(bank);
    if (SUB_BITS > 0)
      addr[SUB_LSB +: SUB_IDX_BITS] = SUB_IDX_BITS'(sub);
    addr[SRAM_SEL_LSB +: SRAM_SEL_BITS] = SRAM_SEL_BITS'(sram);
    addr[ROW_LSB +: ROW_BITS] = ROW_BITS'(row);
    return addr;
  endfunction

  // Port p owns rows p, p+16 .. p+112; rows 128 and up are shared.
  function automatic logic [31:0] private_addr(int port, int bank, int sub, int slot);
    return place(bank, sub, slot % 4, port + 16 * ((slot / 4) % 8));
  endfunction

  function automatic logic [31:0] shared_addr(int bank, int sub, int slot);
    return place(bank, sub, slot % 4, 128 + (slot / 4) % 128);
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic request_t make(int port, logic [OP_BITS-1:0] op, logic [31:0] addr,
                                    logic [63:0] wdata = 64'd0, logic [7:0] be = 8'hff);
    request_t request;
    request.op = op;
    request.addr = addr;
    request.wdata = wdata;
    request.be = be;
    request.core = PORT_BITS'(port);
    return request;
  endfunction

  function automatic logic [OP_BITS-1:0] random_amo();
    return OP_BITS'($urandom_range(int'(OP_CAS32), int'(OP_SWAP)));
  endfunction

  // an operand that makes a CAS32 succeed about half the time
  function automatic logic [63:0] amo_operand(logic [OP_BITS-1:0] op, logic [31:0] addr);
    logic [63:0] operand;
    logic [63:0] current;
    operand = random64();
    current = model.memory[word_index(addr)];
    if (op == OP_CAS32 && $urandom_range(1) == 1)
      operand[31:0] = addr[2] ? current[63:32] : current[31:0];
    return operand;
  endfunction

  function automatic logic [7:0] partial_be();
    logic [7:0] be;
    be = 8'($urandom());
    if (be == 8'hff)
      be = 8'h7f;
    return be;
  endfunction

  localparam int WINDOW_BITS = 32 - WINDOW_LSB;

  typedef struct {
    int load;
    int store;
    int partial;
    int amo;
    int lrsc;
    int reject;
    int max_gap;
    int slots;
    int withdraw;
  } mix_t;

  function automatic request_t random_request(int port, mix_t mix);
    request_t request;
    int pick;
    int total;
    logic [31:0] addr;
    total = mix.load + mix.store + mix.partial + mix.amo + mix.lrsc + mix.reject;
    pick = $urandom_range(total - 1);
    addr = private_addr(port, $urandom_range(BANKS - 1), $urandom_range(SUBBANKS - 1), $urandom_range(mix.slots - 1));
    addr[2:0] = 3'($urandom());
    if (pick < mix.load)
      return make(port, OP_LOAD, addr, random64(), 8'($urandom()));
    pick -= mix.load;
    if (pick < mix.store)
      return make(port, OP_STORE, addr, random64(), 8'hff);
    pick -= mix.store;
    if (pick < mix.partial)
      return make(port, OP_STORE, addr, random64(), partial_be());
    pick -= mix.partial;
    if (pick < mix.amo) begin
      logic [OP_BITS-1:0] op;
      op = random_amo();
      return make(port, op, addr, amo_operand(op, addr), 8'($urandom()));
    end
    pick -= mix.amo;
    if (pick < mix.lrsc) begin
      // SC mostly to the word reserved last, so that about half succeed
      if ($urandom_range(1) == 0)
        return make(port, OP_LR, addr, random64(), 8'($urandom()));
      if (model.resv_valid[port] && $urandom_range(3) != 0) begin
        addr[WINDOW_LSB-1:BANK_LSB] = model.resv_word[port];
      end
      return make(port, OP_SC, addr, random64(), ($urandom_range(1) == 1) ? 8'hff : partial_be());
    end

    // rejected: illegal opcode, foreign core or outside the window
    request = make(port, OP_BITS'($urandom()), addr, random64(), 8'($urandom()));
    case ($urandom_range(2))
      0: request.op = OP_ILLEGAL;
      1: begin
        if (request.op == OP_ILLEGAL)
          request.op = OP_LOAD;
        request.core = PORT_BITS'(port + 1 + $urandom_range(PORTS - 2));
      end
      default: begin
        if (request.op == OP_ILLEGAL)
          request.op = OP_LR;
        request.addr[31:WINDOW_LSB] = request.addr[31:WINDOW_LSB] ^ (WINDOW_BITS'(1) << $urandom_range(WINDOW_BITS - 1));
      end
    endcase
    return request;
  endfunction

  task automatic traffic(int port, int count, mix_t mix);
    for (int i = 0; i < count && !traffic_stop; i++) begin
      int gap;
      gap = (mix.max_gap > 0 && $urandom_range(1) == 1) ? $urandom_range(mix.max_gap) : 0;
      if (mix.withdraw > 0 && $urandom_range(99) < mix.withdraw) begin
        bit accepted;
        repeat (gap) @(posedge core_clk);
        offer(port, random_request(port, mix), accepted);
      end else begin
        send(port, random_request(port, mix), gap);
      end
    end
  endtask

  task automatic traffic_all(int count, mix_t mix);
    int workers = join_open();
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      running[workers]++;
      fork
        begin
          traffic(port, count, mix);
          running[workers]--;
        end
      join_none
    end
    join_wait(workers);
  endtask

  // every port writes its own words, slots 0 to slots-1 in every bank and sub-bank
  task automatic preload(int slots);
    int workers = join_open();
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      running[workers]++;
      fork
        begin
          for (int slot = 0; slot < slots; slot++)
            for (int sub = 0; sub < SUBBANKS; sub++)
              for (int bank = 0; bank < BANKS; bank++)
                send(port, make(port, OP_STORE, private_addr(port, bank, sub, slot), random64()));
          running[workers]--;
        end
      join_none
    end
    join_wait(workers);
    drain();
  endtask

  // reads back every preloaded word, which checks the final memory image
  task automatic read_back(int slots);
    int workers = join_open();
    drain();
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      running[workers]++;
      fork
        begin
          for (int slot = 0; slot < slots; slot++)
            for (int sub = 0; sub < SUBBANKS; sub++)
              for (int bank = 0; bank < BANKS; bank++)
                send(port, make(port, OP_LOAD, private_addr(port, bank, sub, slot)));
          running[workers]--;
        end
      join_none
    end
    join_wait(workers);
    drain();
  endtask

  function automatic mix_t mix_of(int load, int store, int partial, int amo, int lrsc, int reject, int max_gap,
                                  int slots, int withdraw = 0);
    mix_t mix;
    mix.load = load;
    mix.store = store;
    mix.partial = partial;
    mix.amo = amo;
    mix.lrsc = lrsc;
    mix.reject = reject;
    mix.max_gap = max_gap;
    mix.slots = slots;
    mix.withdraw = withdraw;
    return mix;
  endfunction

  // opcodes: every opcode, byte-enable class and reject cause

  typedef struct {
    int          port;
    logic [31:0] addr;
    logic [63:0] old;
    request_t    request;
    bit          reserve;
  } case_t;

  case_t cases [$];

  function automatic void add_case(logic [OP_BITS-1:0] op, logic [63:0] old, logic [63:0] operand,
                                   logic [7:0] be = 8'hff, bit high_half = 0, bit reserve = 0);
    case_t item;
    int n;
    n = cases.size();
    item.port = n % PORTS;
    item.addr = private_addr(item.port, (n / PORTS) % BANKS, (n / (PORTS * BANKS)) % SUBBANKS,
                             n / (PORTS * BANKS * SUBBANKS));
    item.addr[2] = high_half;
    item.old = old;
    item.request = make(item.port, op, item.addr, operand, be);
    item.reserve = reserve;
    cases.push_back(item);
  endfunction

  // stores every old value, runs every case, reads every word back, one phase at a time;
  // a case that needs a reservation gets an LR just ahead of it
  task automatic run_cases();
    int workers = join_open();
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      running[workers]++;
      fork
        begin
          foreach (cases[i])
            if (cases[i].port == port)
              send(port, make(port, OP_STORE, cases[i].addr, cases[i].old));
          running[workers]--;
        end
      join_none
    end
    join_wait(workers);
    drain();
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      running[workers]++;
      fork
        begin
          foreach (cases[i])
            if (cases[i].port == port) begin
              if (cases[i].reserve)
                send(port, make(port, OP_LR, cases[i].addr));
              send(port, cases[i].request);
            end
          running[workers]--;
        end
      join_none
    end
    join_wait(workers);
    drain();
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      running[workers]++;
      fork
        begin
          foreach (cases[i])
            if (cases[i].port == port)
              send(port, make(port, OP_LOAD, cases[i].addr));
          running[workers]--;
        end
      join_none
    end
    join_wait(workers);
    drain();
    cases.delete();
  endtask

  task automatic test_opcodes();
    int workers = join_open();
    logic [7:0] be_classes [$];
    logic [63:0] a;

    // fetch-and-op corners
    for (int i = 0; i < 4; i++)
      for (int op = int'(OP_SWAP); op <= int'(OP_CAS32); op++)
        add_case(OP_BITS'(op), random64(), random64(), 8'($urandom()));
    add_case(OP_ADD, 64'hffff_ffff_ffff_ffff, 64'd1);
    add_case(OP_ADD, 64'h7fff_ffff_ffff_ffff, 64'd1);
    add_case(OP_ADD, 64'h0000_0000_ffff_ffff, 64'h0000_0000_0000_0001);
    add_case(OP_AND, 64'hffff_ffff_ffff_ffff, 64'd0);
    add_case(OP_OR, 64'd0, 64'hffff_ffff_ffff_ffff);
    add_case(OP_XOR, 64'hffff_0000_ffff_0000, 64'hffff_ffff_0000_0000);
    add_case(OP_SWAP, 64'hffff_ffff_ffff_ffff, 64'd0);
    begin
      logic [63:0] corners [6];
      corners = '{64'h8000_0000_0000_0000, 64'h7fff_ffff_ffff_ffff, 64'hffff_ffff_ffff_ffff, 64'd0, 64'd1,
                  64'h0000_0001_0000_0000};
      foreach (corners[i])
        foreach (corners[j])
          if ((i + j) % 2 == 0 || i == j)
            for (int op = int'(OP_MIN); op <= int'(OP_MAXU); op++)
              add_case(OP_BITS'(op), corners[i], corners[j]);
    end
    add_case(OP_SADD16, 64'h7fff_8000_0001_ffff, 64'h0001_ffff_7fff_8000);
    add_case(OP_SADD16, 64'h7ffe_8001_1234_fff0, 64'h0001_ffff_4321_0010);
    add_case(OP_SADD16, 64'h8000_7fff_c000_4000, 64'h8000_7fff_c000_4000);
    add_case(OP_SADD16, 64'h0000_0000_0000_0000, 64'hffff_8000_7fff_0001);
    a = 64'h1111_2222_3333_4444;
    add_case(OP_CAS32, a, 64'h5555_5555_3333_4444, 8'hff, 0);
    add_case(OP_CAS32, a, 64'h5555_5555_3333_4445, 8'hff, 0);
    add_case(OP_CAS32, a, 64'h6666_6666_1111_2222, 8'h00, 1);
    add_case(OP_CAS32, a, 64'h6666_6666_1111_2223, 8'h0f, 1);
    add_case(OP_CAS32, a, 64'h7777_7777_3333_4444, 8'hf0, 1);
    add_case(OP_CAS32, a, 64'h7777_7777_1111_2222, 8'h0f, 0);
    add_case(OP_CAS32, 64'h8000_0000_8000_0000, 64'h0000_0000_8000_0000, 8'h5a, 1);

    // byte-enable classes for STORE and for a successful and a failing SC
    be_classes = '{8'hff, 8'h00, 8'h0f, 8'hf0, 8'h33, 8'haa, 8'h81, 8'h7e, 8'hfe, 8'h7f};
    for (int i = 0; i < 8; i++)
      be_classes.push_back(8'(1 << i));
    for (int i = 0; i < 4; i++)
      be_classes.push_back(partial_be());
    foreach (be_classes[i]) begin
      add_case(OP_STORE, random64(), random64(), be_classes[i]);
      add_case(OP_SC, random64(), random64(), be_classes[i], 0, 1);
      add_case(OP_SC, random64(), random64(), be_classes[i], 0, 0);
      add_case(OP_LOAD, random64(), random64(), be_classes[i]);
      add_case(OP_LR, random64(), random64(), be_classes[i]);
    end

    // rejects of every cause and opcode; a rejected write must leave the word alone
    for (int op = 0; op < 16; op++) begin
      case_t item;
      add_case(OP_BITS'(op), random64(), random64(), 8'($urandom()));
      item = cases.pop_back();
      if (op != int'(OP_ILLEGAL))
        item.request.core = PORT_BITS'(item.port + 5);
      cases.push_back(item);
      add_case(OP_BITS'(op), random64(), random64(), 8'($urandom()));
      item = cases.pop_back();
      item.request.addr[31] = 1'b1;
      item.request.addr[WINDOW_LSB + 3] = 1'b1;
      cases.push_back(item);
      add_case(OP_BITS'(op), random64(), random64(), 8'($urandom()));
      item = cases.pop_back();
      item.request.addr[WINDOW_LSB] = 1'b1;
      item.request.core = PORT_BITS'(item.port + 1);
      cases.push_back(item);
    end
    run_cases();

    // a rejected LR and SC among loads to one bank, with a live reservation
    // in another, drop nothing and keep their place among the loads
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      running[workers]++;
      fork
        begin
          begin
            logic [31:0] mine;
            logic [31:0] other;
            request_t rejected;
            mine = private_addr(port, port % BANKS, 0, 20);
            send(port, make(port, OP_STORE, mine, random64()));
            for (int slot = 20; slot < 24; slot++)
              send(port, make(port, OP_STORE, private_addr(port, (port + 1) % BANKS, 1, slot), random64()));
            send(port, make(port, OP_LR, mine));
            drain(port);
            send(port, make(port, OP_LOAD, private_addr(port, (port + 1) % BANKS, 1, 20)));
            rejected = make(port, OP_LR, private_addr(port, (port + 1) % BANKS, 1, 21));
            rejected.addr[WINDOW_LSB + 1] = 1'b1;
            send(port, rejected);
            send(port, make(port, OP_LOAD, private_addr(port, (port + 1) % BANKS, 1, 22)));
            rejected = make(port, OP_LR, private_addr(port, (port + 1) % BANKS, 1, 21));
            rejected.core = PORT_BITS'(port ^ 1);
            send(port, rejected);
            rejected = make(port, OP_SC, private_addr(port, (port + 1) % BANKS, 1, 21));
            rejected.op = OP_ILLEGAL;
            send(port, rejected);
            send(port, make(port, OP_LOAD, private_addr(port, (port + 1) % BANKS, 1, 23)));
            rejected = make(port, OP_SC, mine, random64());
            rejected.core = PORT_BITS'(port ^ 2);
            send(port, rejected);
            send(port, make(port, OP_LOAD, private_addr(port, (port + 1) % BANKS, 1, 20)));
            drain(port);
            expect_sc(port, mine, 1, "SC after rejected LR and SC requests");
            send(port, make(port, OP_LOAD, mine));
            drain(port);
          end
          running[workers]--;
        end
      join_none
    end
    join_wait(workers);
    drain();

    // unaligned byte offsets are ignored except by CAS32
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      running[workers]++;
      fork
        begin
          for (int i = 0; i < 8; i++) begin
            logic [31:0] addr;
            addr = private_addr(port, i, i % SUBBANKS, 25);
            addr[2:0] = 3'(i);
            send(port, make(port, OP_STORE, addr, random64()));
            send(port, make(port, OP_ADD, addr, random64()));
            send(port, make(port, OP_CAS32, addr, amo_operand(OP_CAS32, addr)));
            send(port, make(port, OP_LOAD, addr ^ 32'd5));
          end
          running[workers]--;
        end
      join_none
    end
    join_wait(workers);
    drain();
  endtask

  // hazards: same-word pairs, the A/B/C case, zeros over ones

  // kinds of request in a pair: atomic, full store, partial store, SC, load
  function automatic request_t pair_request(int port, int kind, logic [31:0] addr, int variant);
    case (kind)
      0: begin
        logic [OP_BITS-1:0] op;
        op = OP_BITS'(int'(OP_SWAP) + variant % 11);
        return make(port, op, addr, amo_operand(op, addr), 8'($urandom()));
      end
      1: return make(port, OP_STORE, addr, random64(), 8'hff);
      2: return make(port, OP_STORE, addr, random64(), (variant % 5 == 0) ? 8'h00 : partial_be());
      3: return make(port, OP_SC, addr, random64(), (variant % 2 == 0) ? 8'hff : partial_be());
      default: return make(port, OP_LOAD, addr);
    endcase
  endfunction

  task automatic one_port_pairs(int port, int bank, int sub);
    int variant;
    variant = port;
    for (int first = 0; first < 5; first++)
      for (int second = 0; second < 5; second++)
        for (int spacing = 0; spacing < 4; spacing++) begin
          logic [31:0] addr;
          addr = private_addr(port, bank, sub, (first * 5 + second) % SLOTS);
          send(port, make(port, OP_STORE, addr, random64()));
          if (first == 3 || second == 3)
            send(port, make(port, OP_LR, addr));
          drain(port);
          send(port, pair_request(port, first, addr, variant++));
          send(port, pair_request(port, second, addr, variant++), spacing);
          send(port, make(port, OP_LOAD, addr));
          drain(port);
        end
  endtask

  // Two ports on one word: the second request follows the first by 0 to 3
  // cycles at the ports, and either order is accepted.
  task automatic two_port_pairs(int port_a, int port_b, int bank, int sub);
    int variant;
    variant = port_a;
    for (int first = 0; first < 5; first++)
      for (int second = 0; second < 5; second++)
        for (int spacing = 0; spacing < 4; spacing++) begin
          logic [31:0] addr;
          int group;
          addr = shared_addr(bank, sub, port_a * 4 + spacing);
          send(port_a, make(port_a, OP_STORE, addr, random64()));
          if (first == 3)
            send(port_a, make(port_a, OP_LR, addr));
          drain(port_a);
          if (second == 3)
            send(port_b, make(port_b, OP_LR, addr));
          drain(port_b);
          group = new_group();
          send_two(port_a, pair_request(port_a, first, addr, variant), port_b,
                   pair_request(port_b, second, addr, variant + 1), spacing, group);
          variant += 2;
          drain(port_a);
          drain(port_b);
          send(port_a, make(port_a, OP_LOAD, addr), 0, group, 2);
          drain(port_a);
          resolve(group, 0);
        end
  endtask

  // atomic to X, request to Y in the same sub-bank, request to X, back to back
  task automatic abc_cases(int port, int bank, int sub);
    logic [OP_BITS-1:0] ops [$];
    ops = '{OP_ADD, OP_SWAP, OP_XOR, OP_MAX, OP_SADD16, OP_CAS32, OP_MINU};
    for (int i = 0; i < 3 * ops.size(); i++) begin
      logic [31:0] x;
      logic [31:0] y;
      int kind_b;
      int kind_c;
      x = private_addr(port, bank, sub, (i % 8) * 4);
      y = private_addr(port, bank, sub, (i % 8) * 4 + 1 + (i % 3));
      if (i % 4 == 3)
        y = private_addr(port, bank, sub, ((i + 1) % 8) * 4);
      send(port, make(port, OP_STORE, x, random64()));
      send(port, make(port, OP_STORE, y, random64()));
      drain(port);
      kind_b = (i % 5 == 4) ? 2 : 0;
      kind_c = (i % 7 == 6) ? 4 : (i % 6 == 5) ? 2 : (i % 9 == 8) ? 1 : 0;
      send(port, make(port, ops[i % ops.size()], x, amo_operand(ops[i % ops.size()], x)));
      send(port, (kind_b == 0) ? make(port, ops[(i + 1) % ops.size()], y, random64()) :
                                 pair_request(port, kind_b, y, i));
      send(port, (kind_c == 0) ? make(port, ops[(i + 2) % ops.size()], x, amo_operand(ops[(i + 2) % ops.size()], x)) :
                                 pair_request(port, kind_c, x, i), (i >= 2 * ops.size()) ? 1 : 0);
      send(port, make(port, OP_LOAD, x));
      send(port, make(port, OP_LOAD, y));
      drain(port);
    end
  endtask

  // the logged response to the request that port accepted at a cycle
  function automatic int taken_at(int port, int unsigned accepted);
    foreach (taken_log[i])
      if (taken_log[i].port == port && taken_log[i].cycle - taken_log[i].latency == accepted)
        return int'(taken_log[i].cycle);
    return -1;
  endfunction

  // Three atomics to X, Y and X of one sub-bank, accepted in consecutive
  // cycles with no other traffic in the bank, are answered in consecutive cycles.
  function automatic void check_abc_timing(int ports [3], int unsigned accepted [3], string when);
    int answered [3];
    for (int i = 0; i < 3; i++)
      answered[i] = taken_at(ports[i], accepted[i]);
    if (accepted[1] != accepted[0] + 1 || accepted[2] != accepted[0] + 2)
      report($sformatf("A/B/C %s accepted at cycles %0d, %0d, %0d, not consecutive", when, accepted[0],
                       accepted[1], accepted[2]));
    else if (answered[0] < 0 || answered[1] != answered[0] + 1 || answered[2] != answered[0] + 2)
      report($sformatf("A/B/C %s accepted from cycle %0d answered at cycles %0d, %0d, %0d", when, accepted[0],
                       answered[0], answered[1], answered[2]));
  endfunction

  task automatic abc_timing(int port, int bank, int sub);
    logic [OP_BITS-1:0] ops [$];
    ops = '{OP_ADD, OP_SWAP, OP_CAS32, OP_MAXU, OP_XOR, OP_SADD16, OP_MIN, OP_OR};
    for (int i = 0; i < 4; i++) begin
      logic [31:0] x;
      logic [31:0] y;
      int ports [3];
      int unsigned accepted [3];
      logic [OP_BITS-1:0] op;
      x = private_addr(port, bank, sub, 4 * i + 2);
      y = private_addr(port, bank, sub, 4 * i + 3 + 4 * (i % 2));
      send(port, make(port, OP_STORE, x, random64()));
      send(port, make(port, OP_STORE, y, random64()));
      drain(port);
      wait_cycles(2);
      for (int k = 0; k < 3; k++) begin
        op = ops[(2 * i + k + port) % ops.size()];
        send(port, make(port, op, (k == 1) ? y : x, amo_operand(op, (k == 1) ? y : x)));
        ports[k] = port;
        accepted[k] = cycle - 1;
      end
      drain(port);
      check_abc_timing(ports, accepted, $sformatf("from port %0d to bank %0d sub-bank %0d", port, bank, sub));
      send(port, make(port, OP_LOAD, x));
      send(port, make(port, OP_LOAD, y));
      drain(port);
    end
  endtask

  task automatic zeros_over_ones(int port, int bank, int sub);
    for (int sram = 0; sram < SRAMS_PER_SUBBANK; sram++)
      for (int pace = 0; pace < 2; pace++) begin
        logic [31:0] addr;
        request_t steps [$];
        addr = private_addr(port, bank, sub, 28 + sram);
        steps = '{make(port, OP_STORE, addr, '1), make(port, OP_STORE, addr, '0), make(port, OP_LOAD, addr),
                  make(port, OP_STORE, addr, '1), make(port, OP_STORE, addr, '0, 8'h5a), make(port, OP_LOAD, addr),
                  make(port, OP_STORE, addr, '1, 8'h81), make(port, OP_LOAD, addr),
                  make(port, OP_STORE, addr, '0, 8'hfe), make(port, OP_LOAD, addr),
                  make(port, OP_STORE, addr, '1), make(port, OP_AND, addr, '0), make(port, OP_LOAD, addr),
                  make(port, OP_OR, addr, 64'h00ff_00ff_00ff_00ff), make(port, OP_SWAP, addr, '0),
                  make(port, OP_LOAD, addr), make(port, OP_STORE, addr, '1), make(port, OP_LR, addr),
                  make(port, OP_SC, addr, '0, 8'h3c), make(port, OP_LOAD, addr)};
        foreach (steps[i]) begin
          send(port, steps[i]);
          if (pace == 1)
            drain(port);
        end
        drain(port);
      end
  endtask

  task automatic test_hazards();
    int workers = join_open();
    // one port: ports 0-7 on sub-bank 0 of their own bank, then ports 8-15 on sub-bank 1
    for (int half = 0; half < 2; half++) begin
      for (int p = 8 * half; p < 8 * half + 8; p++) begin
        automatic int port = p;
        running[workers]++;
        fork
          begin
            begin
              one_port_pairs(port, port % BANKS, half % SUBBANKS);
              abc_cases(port, port % BANKS, half % SUBBANKS);
              zeros_over_ones(port, port % BANKS, half % SUBBANKS);
            end
            running[workers]--;
          end
        join_none
      end
      join_wait(workers);
    end

    // A/B/C timing from one port, every bank and sub-bank, eight ports at a time
    log_responses = 1;
    taken_log.delete();
    for (int round = 0; round < 2 * SUBBANKS; round++) begin
      for (int b = 0; b < BANKS; b++) begin
        automatic int port = BANKS * (round / SUBBANKS) + b;
        automatic int bank = (b + round) % BANKS;
        automatic int sub = round % SUBBANKS;
        running[workers]++;
        fork
          begin
            abc_timing(port, bank, sub);
            running[workers]--;
          end
        join_none
      end
      join_wait(workers);
    end

    // and from three ports, one request each in consecutive cycles
    for (int round = 0; round < 2 * BANKS; round++) begin
      int group;
      int ports [3];
      int unsigned accepted [3];
      logic [31:0] x;
      logic [31:0] y;
      int unsigned start;
      ports = '{round, (round + 5) % PORTS, (round + 11) % PORTS};
      x = shared_addr(round % BANKS, (round / BANKS) % SUBBANKS, 108);
      y = private_addr(ports[1], round % BANKS, (round / BANKS) % SUBBANKS, 18);
      send(ports[0], make(ports[0], OP_STORE, x, random64()));
      send(ports[1], make(ports[1], OP_STORE, y, random64()));
      drain();
      group = new_group();
      start = cycle + 2;
      fork
        begin
          wait_until(start);
          send(ports[0], make(ports[0], (round % 2 == 0) ? OP_ADD : OP_MAXU, x, random64()), 0, group);
          accepted[0] = cycle - 1;
        end
        begin
          wait_until(start + 1);
          send(ports[1], make(ports[1], OP_SWAP, y, random64()));
          accepted[1] = cycle - 1;
        end
        begin
          wait_until(start + 2);
          send(ports[2], make(ports[2], (round % 2 == 1) ? OP_ADD : OP_XOR, x, random64()), 0, group);
          accepted[2] = cycle - 1;
        end
      join
      drain();
      check_abc_timing(ports, accepted, $sformatf("from ports %0d, %0d, %0d", ports[0], ports[1], ports[2]));
      send(ports[0], make(ports[0], OP_LOAD, x), 0, group, 2);
      send(ports[1], make(ports[1], OP_LOAD, y));
      resolve(group);
    end
    log_responses = 0;

    // two ports on one word, a pair of ports on each bank
    for (int p = 0; p < 8; p++) begin
      automatic int port = p;
      running[workers]++;
      fork
        begin
          two_port_pairs(port, port + 8, port, port % SUBBANKS);
          running[workers]--;
        end
      join_none
    end
    join_wait(workers);
    drain();

    // the A/B/C case from three ports in one cycle: A and C meet on X
    for (int round = 0; round < 16; round++) begin
      int group;
      int unsigned start;
      logic [31:0] x;
      logic [31:0] y;
      int pa;
      int pb;
      int pc;
      pa = round;
      pb = (round + 5) % PORTS;
      pc = (round + 11) % PORTS;
      x = shared_addr(round % BANKS, (round / 8) % SUBBANKS, 100);
      y = private_addr(pb, round % BANKS, (round / 8) % SUBBANKS, 17);
      send(pa, make(pa, OP_STORE, x, random64()));
      send(pb, make(pb, OP_STORE, y, random64()));
      drain();
      group = new_group();
      start = cycle + 2;
      fork
        begin
          wait_until(start);
          send(pa, make(pa, (round % 2 == 1) ? OP_SWAP : OP_ADD, x, random64()), 0, group);
        end
        begin
          wait_until(start + (round % 3 == 2 ? 1 : 0));
          send(pb, make(pb, OP_ADD, y, random64()));
        end
        begin
          wait_until(start + (round % 3 == 1 ? 1 : 0));
          send(pc, make(pc, (round % 4 < 2) ? OP_ADD : OP_MAXU, x, random64()), 0, group);
        end
      join
      drain();
      send(pa, make(pa, OP_LOAD, x), 0, group, 2);
      send(pb, make(pb, OP_LOAD, y));
      resolve(group);
    end

    // four ports mixing writes on one word
    for (int round = 0; round < 8; round++) begin
      int group;
      logic [31:0] x;
      x = shared_addr(round, round % SUBBANKS, 104);
      send(0, make(0, OP_STORE, x, random64()));
      drain();
      group = new_group();
      for (int p = 0; p < 4; p++) begin
        automatic int port = (round + 4 * p) % PORTS;
        running[workers]++;
        fork
          begin
            for (int i = 0; i < 3; i++)
              send(port, pair_request(port, (i + p) % 3, x, round + i), 0, group);
            running[workers]--;
          end
        join_none
      end
      join_wait(workers);
      drain();
      send(round, make(round, OP_LOAD, x), 0, group, 2);
      resolve(group);
    end
  endtask

  // resv: reservations, drops and CTRL clear-all

  function automatic logic [31:0] word_of(int port, int bank, int sub, int slot);
    return private_addr(port, bank, sub, slot);
  endfunction

  task automatic expect_sc(int port, logic [31:0] addr, bit success, string name);
    bit predicted;
    predicted = model.resv_valid[port] && int'(model.resv_word[port]) == word_index(addr);
    if (predicted != success)
      report($sformatf("port %0d: %s: the model expects the SC to %s", port, name, predicted ? "succeed" : "fail"));
    send(port, make(port, OP_SC, addr, random64(), 8'hff));
  endtask

  // sequences of one port against its own words, with sub-bank 0 of bank 0 busy
  task automatic resv_sequences(int port, int home);
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [31:0] scratch;
    int other;
    other = (home + 1 + port % 3) % BANKS;
    x = word_of(port, home, 0, 8);
    y = word_of(port, other, 0, 9);
    z = word_of(port, home, 1 % SUBBANKS, 10);
    scratch = word_of(port, other, 1 % SUBBANKS, 11);

    // LR, SC: success, then a second SC fails
    send(port, make(port, OP_LR, x));
    expect_sc(port, x, 1, "LR X, SC X");
    expect_sc(port, x, 0, "second SC X");
    send(port, make(port, OP_LOAD, x));

    // SC to a scratch word in another bank drops the reservation on X
    send(port, make(port, OP_LR, x));
    drain(port);
    expect_sc(port, scratch, 0, "SC to a scratch word");
    expect_sc(port, x, 0, "SC X after an SC elsewhere");

    // the same without waiting for the LR
    send(port, make(port, OP_LR, x));
    expect_sc(port, scratch, 0, "SC to a scratch word behind LR X");
    expect_sc(port, x, 0, "SC X behind an SC elsewhere");

    // LR X, LR Y: the drop from LR Y must follow LR X in the busy bank
    send(port, make(port, OP_LR, x));
    send(port, make(port, OP_LR, y));
    expect_sc(port, x, 0, "SC X after LR Y");
    expect_sc(port, y, 0, "SC Y after the failed SC X");

    // SC X queued behind the busy bank, LR Y behind it: the SC succeeds
    send(port, make(port, OP_LR, x));
    drain(port);
    expect_sc(port, x, 1, "SC X ahead of LR Y");
    send(port, make(port, OP_LR, y));
    expect_sc(port, y, 1, "SC Y");

    // LR Y, then LR X queued, SC Y fails and drops X behind LR X
    send(port, make(port, OP_LR, y));
    drain(port);
    send(port, make(port, OP_LR, x));
    expect_sc(port, y, 0, "SC Y after LR X");
    expect_sc(port, x, 0, "SC X after the failed SC Y");

    // the other sub-bank of the same bank
    send(port, make(port, OP_LR, x));
    send(port, make(port, OP_LR, z));
    expect_sc(port, x, 0, "SC X after LR Z in the other sub-bank");
    send(port, make(port, OP_LR, x));
    send(port, make(port, OP_LR, z));
    expect_sc(port, z, 1, "SC Z after LR X, LR Z");

    // LR/SC/LR chains across two banks
    for (int i = 0; i < 4; i++) begin
      send(port, make(port, OP_LR, (i % 2 == 1) ? y : x));
      expect_sc(port, (i % 2 == 1) ? y : x, 1, "LR/SC chain");
      send(port, make(port, OP_LOAD, (i % 2 == 1) ? x : y));
    end
    drain(port);
  endtask

  function automatic logic [31:0] sub_word_addr(int bank, int sub, int word);
    return place(bank, sub, word % SRAMS_PER_SUBBANK, word / SRAMS_PER_SUBBANK);
  endfunction

  // LR and SC on words of one sub-bank that the port has to itself: a word
  // and its complement, an SC one address bit away from the LR for every
  // bit, and LR, SC and writes in consecutive cycles
  task automatic resv_address_bits(int port, int bank, int sub);
    int word;
    logic [31:0] x;
    logic [31:0] y;
    word = $urandom_range((1 << SUB_WORD_BITS) - 1);
    x = sub_word_addr(bank, sub, word);
    y = sub_word_addr(bank, sub, ~word & ((1 << SUB_WORD_BITS) - 1));

    // every bit at both values
    send(port, make(port, OP_LR, x));
    expect_sc(port, x, 1, "LR X, SC X");
    send(port, make(port, OP_LR, y));
    expect_sc(port, y, 1, "LR ~X, SC ~X");

    // one bit away
    for (int b = 0; b < SUB_WORD_BITS; b++) begin
      send(port, make(port, OP_LR, (b % 2 == 0) ? x : y));
      expect_sc(port, sub_word_addr(bank, sub, ((b % 2 == 0) ? word : ~word) ^ (1 << b)), 0,
                $sformatf("SC one bit %0d away from the LR", b));
    end

    // back to back on one word and its neighbour
    send(port, make(port, OP_LR, x));
    send(port, make(port, OP_STORE, x, random64(), 8'($urandom())));
    expect_sc(port, x, 0, "SC after the core's own store");
    send(port, make(port, OP_LR, x));
    send(port, make(port, OP_LR, y));
    expect_sc(port, x, 0, "SC X after LR X, LR ~X");
    send(port, make(port, OP_LR, y));
    send(port, make(port, OP_LR, y));
    expect_sc(port, y, 1, "SC after two LRs");
    send(port, make(port, OP_LR, x));
    send(port, make(port, OP_ADD, y, 64'd1));
    expect_sc(port, x, 1, "SC X after an atomic to ~X");
  endtask

  task automatic test_resv();
    int workers = join_open();
    logic [31:0] words [PORTS];

    preload(12);

    // basic sequences, no load elsewhere
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      running[workers]++;
      fork
        begin
          resv_sequences(port, port % BANKS);
          running[workers]--;
        end
      join_none
    end
    join_wait(workers);

    // the same with bank 0's queues full: ports 4-15 stream fetch-and-ops to
    // their words in sub-bank 0 of bank 0 while ports 0-3 run the sequences
    for (int p = 4; p < PORTS; p++) begin
      automatic int port = p;
      running[workers]++;
      fork
        begin
          for (int i = 0; i < 150; i++)
            send(port, make(port, OP_ADD, word_of(port, 0, 0, i % 8), 64'd1));
          running[workers]--;
        end
      join_none
    end
    wait_cycles(40);
    for (int p = 0; p < 4; p++) begin
      automatic int port = p;
      running[workers]++;
      fork
        begin
          resv_sequences(port, 0);
          running[workers]--;
        end
      join_none
    end
    join_wait(workers);
    drain();

    // address bits of every reservation entry: in phase k port p owns sub-bank
    // (p + k) / 8 of bank p + k, so that no two ports share a sub-bank
    for (int phase = 0; phase < 2 * BANKS; phase++) begin
      for (int p = 0; p < PORTS; p++) begin
        automatic int port = p;
        automatic int bank = (p + phase) % BANKS;
        automatic int sub = (p / BANKS + phase / BANKS) % SUBBANKS;
        running[workers]++;
        fork
          begin
            resv_address_bits(port, bank, sub);
            running[workers]--;
          end
        join_none
      end
      join_wait(workers);
      drain();
    end

    // writes by another core clear a reservation; a load and a failing SC do not
    for (int kind = 0; kind < 7; kind++) begin
      for (int p = 0; p < PORTS; p++) begin
        automatic int port = p;
        automatic int k = kind;
        running[workers]++;
        fork
          begin
            begin
              int writer;
              logic [31:0] x;
              writer = (port + 3) % PORTS;
              x = shared_addr(port % BANKS, k % SUBBANKS, 40 + port);
              send(port, make(port, OP_STORE, x, random64()));
              drain(port);
              send(port, make(port, OP_LR, x));
              drain(port);
              case (k)
                0: send(writer, make(writer, OP_STORE, x, random64()));
                1: send(writer, make(writer, OP_STORE, x, random64(), 8'h00));
                2: send(writer, make(writer, OP_CAS32, x, {32'd5, ~model.memory[word_index(x)][31:0]}));
                3: send(writer, make(writer, OP_ADD, x, 64'd0));
                4: send(writer, make(writer, OP_LOAD, x));
                5: send(writer, make(writer, OP_SC, x, random64()));
                default: send(writer, make(writer, OP_LR, x));
              endcase
              drain(writer);
              expect_sc(port, x, k >= 4, "SC after another core's access");
              send(port, make(port, OP_LOAD, x));
              drain(port);
            end
            running[workers]--;
          end
        join_none
        // the writer of one port is the owner of another, so run them in turns
        if (p % 3 == 2)
          join_wait(workers);
      end
      join_wait(workers);
    end
    drain();

    // a successful SC of one core clears the other core's reservation
    for (int p = 0; p < 8; p++) begin
      logic [31:0] x;
      x = shared_addr(p, p % SUBBANKS, 60);
      send(p, make(p, OP_STORE, x, random64()));
      send(p, make(p, OP_LR, x));
      drain();
      send(p + 8, make(p + 8, OP_LR, x));
      drain();
      expect_sc(p, x, 1, "first SC of two cores");
      drain();
      expect_sc(p + 8, x, 0, "second SC of two cores");
      drain();
    end

    // CTRL clear-all
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        words[p] = word_of(p, (p + round) % BANKS, p % SUBBANKS, 5);
        send(p, make(p, OP_LR, words[p]));
      end
      drain();
      reg_write(REG_CTRL, 32'd1);
      model.clear_reservations();
      for (int p = 0; p < PORTS; p++)
        expect_sc(p, words[p], 0, "SC after CTRL clear-all");
      drain();
      for (int p = 0; p < PORTS; p++) begin
        send(p, make(p, OP_LR, words[p]));
        expect_sc(p, words[p], 1, "SC after a new LR");
      end
      drain();
    end

    // clear-all written against traffic: ports 0-7 hold reservations taken
    // before the write, ports 8-15 run loads, stores and fetch-and-ops, which
    // the clear does not touch; every SC after the write fails
    for (int p = 0; p < 8; p++)
      send(p, make(p, OP_LR, word_of(p, (p + 2) % BANKS, 1 % SUBBANKS, 4)));
    drain();
    for (int p = 8; p < PORTS; p++) begin
      automatic int port = p;
      running[workers]++;
      fork
        begin
          traffic(port, 150, mix_of(40, 20, 10, 30, 0, 0, 0, 8));
          running[workers]--;
        end
      join_none
    end
    wait_cycles(50);
    reg_write(REG_CTRL, 32'd1);
    model.clear_reservations();
    for (int p = 0; p < 8; p++)
      expect_sc(p, word_of(p, (p + 2) % BANKS, 1 % SUBBANKS, 4), 0, "SC after clear-all against traffic");
    join_wait(workers);
    drain();
    read_back(12);
  endtask

  // latency: one uncontended load at every port, bank and sub-bank

  task automatic test_latency();
    int workers = join_open();
    int unsigned worst;
    int unsigned best;
    int measured [PORTS][BANKS];

    preload(2);
    for (int p = 0; p < PORTS; p++)
      for (int b = 0; b < BANKS; b++)
        measured[p][b] = 0;
    worst = 0;
    best = 1000;
    log_responses = 1;
    taken_log.delete();

    // eight ports at a time, each on a bank of its own
    for (int shift = 0; shift < BANKS; shift++)
      for (int sub = 0; sub < SUBBANKS; sub++)
        for (int half = 0; half < 2; half++) begin
          int unsigned start;
          start = cycle + 2;
          for (int p = 8 * half; p < 8 * half + 8; p++) begin
            automatic int port = p;
            automatic int bank = (p + shift) % BANKS;
            automatic int s = sub;
            running[workers]++;
            fork
              begin
                begin
                  wait_until(start);
                  send(port, make(port, OP_LOAD, private_addr(port, bank, s, port % 2)));
                end
                running[workers]--;
              end
            join_none
          end
          join_wait(workers);
          drain();
        end

    foreach (taken_log[i]) begin
      if (taken_log[i].latency > worst)
        worst = taken_log[i].latency;
      if (taken_log[i].latency < best)
        best = taken_log[i].latency;
      measured[taken_log[i].port][taken_log[i].bank]++;
      if (taken_log[i].latency > 8)
        report($sformatf("port %0d bank %0d: load answered in %0d cycles", taken_log[i].port, taken_log[i].bank,
                         taken_log[i].latency));
    end
    for (int p = 0; p < PORTS; p++)
      for (int b = 0; b < BANKS; b++)
        if (measured[p][b] != SUBBANKS)
          report($sformatf("port %0d bank %0d: %0d loads measured", p, b, measured[p][b]));
    log_responses = 0;
    $display("load latency: best %0d, worst %0d cycles over %0d loads", best, worst, taken_log.size());
    $display("FIGURE load_latency_cycles %0d", worst);
  endtask

  // hot_atomic: same-address atomics streamed from one port

  task automatic hot_stream(int port, logic [31:0] addr, int count, bit mixed, inout int unsigned worst);
    int unsigned previous;
    int seen;
    taken_log.delete();
    log_responses = 1;
    for (int i = 0; i < count; i++) begin
      logic [OP_BITS-1:0] op;
      logic [31:0] target;
      op = mixed ? OP_BITS'(int'(OP_SWAP) + i % 11) : OP_ADD;
      target = addr;
      if (op == OP_CAS32)
        target[2] = i[0];
      send(port, make(port, op, target, amo_operand(op, target), 8'($urandom())));
    end
    drain(port);
    log_responses = 0;
    seen = 0;
    foreach (taken_log[i]) begin
      if (taken_log[i].port != port)
        continue;
      if (seen >= 8 && seen < count - 8 && taken_log[i].cycle - previous > worst)
        worst = taken_log[i].cycle - previous;
      previous = taken_log[i].cycle;
      seen++;
    end
    if (seen != count)
      report($sformatf("port %0d: %0d of %0d responses logged", port, seen, count));
  endtask

  task automatic test_hot_atomic();
    int workers = join_open();
    int unsigned worst;
    worst = 0;
    preload(2);

    hot_stream(0, private_addr(0, 0, 0, 0), 64, 0, worst);
    hot_stream(5, private_addr(5, 3, 1 % SUBBANKS, 1), 66, 1, worst);
    hot_stream(12, private_addr(12, 6, 0, 0), 64, 0, worst);
    hot_stream(9, private_addr(9, 7, 1 % SUBBANKS, 1), 88, 1, worst);

    // every port adds to one word: the returned old values must form one chain
    for (int round = 0; round < 2; round++) begin
      int group;
      logic [31:0] x;
      int unsigned start;
      x = shared_addr(round * 5, round % SUBBANKS, 0);
      send(0, make(0, OP_STORE, x, random64()));
      drain();
      group = new_group();
      start = cycle + 2;
      for (int p = 0; p < PORTS; p++) begin
        automatic int port = p;
        running[workers]++;
        fork
          begin
            begin
              wait_until(start);
              for (int i = 0; i < 6; i++)
                send(port, make(port, (round == 0 || i % 2 == 1) ? OP_ADD : OP_XOR, x, 64'(port + 1) << (4 * i)), 0, group);
            end
            running[workers]--;
          end
        join_none
      end
      join_wait(workers);
      drain();
      send(3, make(3, OP_LOAD, x), 0, group, 2);
      resolve(group);
    end

    $display("FIGURE hot_atomic_interval_cycles %0d", worst);
  endtask

  // workload: sustained uniform stream from every port, one atomic in four

  task automatic test_workload();
    int workers = join_open();
    mix_t mix;
    int unsigned start_cycle;
    int unsigned end_cycle;
    longint unsigned start_count;
    longint unsigned end_count;
    int finished;
    real rate;
    real start_ns;
    real end_ns;

    preload(8);
    mix = mix_of(50, 25, 0, 25, 0, 0, 0, 8);
    finished = 0;
    fork
      begin
        for (int p = 0; p < PORTS; p++) begin
          automatic int port = p;
          running[workers]++;
          fork
            begin
              traffic(port, 1800, mix);
              finished++;
              running[workers]--;
            end
          join_none
        end
        join_wait(workers);
      end
      begin
        wait_cycles(300);
        start_cycle = cycle;
        start_count = accepted_total;
        start_ns = $realtime / 1ns;
        wait_cycles(3000);
        end_cycle = cycle;
        end_count = accepted_total;
        end_ns = $realtime / 1ns;
        if (finished != 0)
          report("a port ran out of requests inside the measuring window");
      end
    join
    drain();
    read_back(8);
    check_registers("after the workload");

    rate = real'(end_count - start_count) / real'(end_cycle - start_cycle);
    $display("workload: %0d requests accepted in %0d cycles (%0.1f ns to %0.1f ns)", end_count - start_count,
             end_cycle - start_cycle, start_ns, end_ns);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    $display("FIGURE requests_per_cycle %0.2f", rate);
  endtask

  // backpressure: random rsp_ready, gaps and withdrawn requests

  // a counter read against traffic returns its value at some cycle of the transfer
  task automatic counter_reads(int count);
    logic [11:0] counters [3];
    counters = '{REG_COUNT_REQ, REG_COUNT_AMO, REG_COUNT_REJECT};
    for (int i = 0; i < count; i++) begin
      ahb_result_t result;
      ahb_access(0, counters[i % 3], 32'd0, 3'd2, result);
      if (result.error || result.aborted)
        report($sformatf("read of %03h during traffic: ERROR", counters[i % 3]));
      else if (result.rdata < result.model_at_address || result.rdata > result.model_at_done)
        report($sformatf("%03h reads %0d during traffic, between %0d and %0d expected", counters[i % 3],
                         result.rdata, result.model_at_address, result.model_at_done));
    end
  endtask

  task automatic test_backpressure();
    int workers = join_open();
    mix_t mix;
    preload(4);
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < PORTS; p++)
        rsp_ready_percent[p] = (round == 2) ? 5 + 6 * p : $urandom_range(90, 20);
      mix = mix_of(35, 15, 10, 20, 12, 8, 3, 4, (round == 1) ? 30 : 0);
      fork
        traffic_all(220, mix);
        counter_reads(6);
      join
      for (int p = 0; p < PORTS; p++)
        rsp_ready_percent[p] = 100;
      drain();
    end

    // a port that takes no response for 300 cycles while the others run
    rsp_ready_percent[6] = 0;
    fork
      traffic(6, 40, mix_of(100, 0, 0, 0, 0, 0, 0, 4));
      begin
        for (int p = 0; p < PORTS; p++) begin
          automatic int port = p;
          if (port != 6) begin
            running[workers]++;
            fork
              begin
                traffic(port, 100, mix_of(40, 20, 10, 20, 10, 0, 1, 4));
                running[workers]--;
              end
            join_none
          end
        end
        wait_cycles(300);
        if (outstanding[6] == 0)
          report("port 6 has no open request although rsp_ready stayed low");
        rsp_ready_percent[6] = 100;
        join_wait(workers);
      end
    join
    drain();
    read_back(4);
    check_registers("after backpressure");
  endtask

  // regs: every register, bad accesses, counters, BASE window

  task automatic expect_error(bit write, logic [11:0] offset, logic [2:0] size, string name);
    ahb_result_t result;
    ahb_access(write, offset, $urandom(), size, result);
    if (!result.error)
      report($sformatf("%s of %03h with hsize %0d: OKAY where ERROR is expected (%s)", write ? "write" : "read",
                       offset, size, name));
  endtask

  task automatic test_regs();
    int workers = join_open();
    logic [31:0] value;
    ahb_result_t result;
    logic [11:0] bad_offsets [$];

    other_percent = 30;
    idle_select_enable = 1;
    preload(2);
    check_registers("after reset");

    // BASE: only bits [31:WINDOW_LSB] are kept
    set_base(32'hffff_ffff);
    set_base(32'h0001_ffff);
    set_base(32'h5555_aaaa);
    set_base(32'h0000_0000);

    // bad offsets, sizes and alignments end with ERROR and have no effect
    set_base(32'h0006_0000);
    bad_offsets = '{12'h020, 12'h024, 12'h040, 12'h100, 12'h7fc, 12'h800, 12'hffc};
    foreach (bad_offsets[i]) begin
      expect_error(0, bad_offsets[i], 3'd2, "offset");
      expect_error(1, bad_offsets[i], 3'd2, "offset");
    end
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(0, REG_BASE, 3'(size), "size");
        expect_error(1, REG_BASE, 3'(size), "size");
        expect_error(1, REG_CTRL, 3'(size), "size");
      end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(0, 12'(REG_BASE + offset), 3'd2, "alignment");
      expect_error(1, 12'(REG_BASE + offset), 3'd2, "alignment");
      expect_error(1, 12'(REG_CTRL + offset), 3'd2, "alignment");
    end
    reg_expect(REG_BASE, 32'h0006_0000, "after bad writes");

    // transfers queued back to back, each starting as the last one's data
    // phase ends, while the previous handshake is still returning to idle
    for (int round = 0; round < 4; round++) begin
      int ids [4];
      logic [31:0] written;
      written = 32'(round + 2) << WINDOW_LSB;
      ids[0] = ahb_start(1, REG_BASE, written);
      ids[1] = ahb_start(0, REG_BASE);
      ids[2] = ahb_start(0, REG_COUNT_REQ);
      ids[3] = ahb_start(0, (round % 2 == 0) ? REG_ERR_STATUS : REG_ID);
      model.set_base(written);
      for (int i = 0; i < 4; i++) begin
        ahb_finish(ids[i], result);
        if (result.error || result.aborted)
          report($sformatf("back-to-back transfer %0d of round %0d: error %b aborted %b", i, round, result.error,
                           result.aborted));
        else if (i > 0 && result.rdata !== result.model_at_done)
          report($sformatf("back-to-back read %0d of round %0d returns %08h, expected %08h", i, round,
                           result.rdata, result.model_at_done));
      end
    end
    check_registers("after back-to-back transfers");

    // writes to read-only registers change nothing
    for (int i = 0; i < 5; i++) begin
      logic [11:0] offsets [5];
      offsets = '{REG_ID, REG_ERR_STATUS, REG_ERR_ADDR, REG_COUNT_REQ, REG_COUNT_REJECT};
      ahb_access(1, offsets[i], 32'hffff_ffff, 3'd2, result);
    end
    check_registers("after writes to read-only registers");

    // traffic in and out of the window, and the error status of each cause
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      running[workers]++;
      fork
        begin
          traffic(port, 60, mix_of(30, 10, 10, 25, 10, 15, 2, 2));
          running[workers]--;
        end
      join_none
    end
    join_wait(workers);
    check_registers("after traffic in window 3");
    for (int cause = 1; cause <= 3; cause++)
      for (int p = 0; p < PORTS; p += 5) begin
        request_t request;
        request = make(p, OP_LOAD, private_addr(p, p % BANKS, 0, 1));
        if (cause == 1)
          request.op = OP_ILLEGAL;
        if (cause == 2)
          request.core = PORT_BITS'(p + 7);
        if (cause == 3)
          request.addr[WINDOW_LSB + 2] = ~request.addr[WINDOW_LSB + 2];
        send(p, request);
        check_registers($sformatf("after a reject of cause %0d at port %0d", cause, p));
      end

    // one reject at a time on every port, each cause, with nothing else in flight
    for (int round = 0; round < 3; round++)
      for (int p = 0; p < PORTS; p++) begin
        request_t request;
        int cause;
        string when;
        cause = 1 + (p + round) % 3;
        request = make(p, OP_BITS'($urandom_range(int'(OP_CAS32))), private_addr(p, $urandom_range(BANKS - 1),
                       $urandom_range(SUBBANKS - 1), $urandom_range(1)), random64(), 8'($urandom()));
        request.addr[2:0] = 3'($urandom());
        if (cause == 1)
          request.op = OP_ILLEGAL;
        if (cause == 2)
          request.core = PORT_BITS'(p + 1 + $urandom_range(PORTS - 2));
        if (cause == 3)
          request.addr[31:WINDOW_LSB] ^= WINDOW_BITS'($urandom_range(1, (1 << WINDOW_BITS) - 1));
        drain();
        wait_cycles(4);
        send(p, request);
        drain();
        when = $sformatf("after a lone reject of cause %0d at port %0d", cause, p);
        reg_expect(REG_ERR_STATUS, model.err_status(), when);
        reg_expect(REG_ERR_ADDR, model.err_addr, when);
        reg_expect(REG_COUNT_REJECT, model.count_reject, when);
        reg_expect(REG_COUNT_REQ, model.count_req, when);
      end

    // cause priority: illegal opcode, then core ID, then window
    for (int combination = 0; combination < 4; combination++) begin
      request_t request;
      request = make(9, OP_ILLEGAL, private_addr(9, 2, 0, 1));
      request.addr[WINDOW_LSB] = ~request.addr[WINDOW_LSB];
      if (combination[0])
        request.core = 4'd3;
      if (combination[1]) begin
        request.op = OP_SC;
        request.core = 4'd4;
      end
      send(9, request);
      check_registers($sformatf("after a reject with causes %0d", combination));
    end

    // several ports reject in one cycle: the lowest is recorded
    for (int round = 0; round < 4; round++) begin
      int unsigned start;
      start = cycle + 3;
      for (int p = round; p < PORTS; p += 3 + round) begin
        automatic int port = p;
        running[workers]++;
        fork
          begin
            begin
              request_t request;
              request = make(port, OP_STORE, private_addr(port, port % BANKS, 1 % SUBBANKS, 1));
              request.core = PORT_BITS'(port ^ 4'hf);
              wait_until(start);
              send(port, request);
            end
            running[workers]--;
          end
        join_none
      end
      join_wait(workers);
      check_registers("after rejects in one cycle");
    end

    // CTRL: reads 0; bit 1 clears counters and error status, bit 0 reservations
    reg_write(REG_CTRL, 32'd2);
    model.clear_counters();
    check_registers("after CTRL bit 1");
    traffic_all(30, mix_of(30, 10, 10, 25, 10, 15, 2, 2));
    for (int p = 0; p < PORTS; p++)
      send(p, make(p, OP_LR, private_addr(p, 3, 0, 1)));
    drain();
    reg_write(REG_CTRL, 32'hffff_fffc);
    check_registers("after CTRL write with no action bit");
    reg_write(REG_CTRL, 32'd3);
    model.clear_counters();
    model.clear_reservations();
    check_registers("after CTRL bits 0 and 1");
    for (int p = 0; p < PORTS; p++)
      expect_sc(p, private_addr(p, 3, 0, 1), 0, "SC after CTRL 3");
    check_registers("after SC");

    // a reservation taken in one window holds for the same word in another
    send(4, make(4, OP_LR, private_addr(4, 1, 0, 1)));
    set_base(32'h00a0_0000);
    expect_sc(4, private_addr(4, 1, 0, 1), 1, "SC across a BASE change");
    traffic_all(40, mix_of(30, 10, 10, 25, 10, 15, 2, 2));
    read_back(2);
    check_registers("after traffic in a new window");

    // BASE written against loads in both windows
    for (int round = 0; round < 3; round++) begin
      int workers = join_open();
      logic [31:0] from;
      logic [31:0] to;
      from = 32'(3 + round) << WINDOW_LSB;
      to = 32'(7 + round) << WINDOW_LSB;
      set_base(from);
      for (int p = 0; p < PORTS; p++) begin
        automatic int port = p;
        running[workers]++;
        fork
          begin
            for (int i = 0; i < 60; i++) begin
              logic [31:0] addr;
              addr = private_addr(port, $urandom_range(BANKS - 1), $urandom_range(SUBBANKS - 1), $urandom_range(1));
              addr[31:WINDOW_LSB] = ($urandom_range(1) == 1) ? to[31:WINDOW_LSB] : from[31:WINDOW_LSB];
              send(port, make(port, OP_LOAD, addr), $urandom_range(1));
            end
            running[workers]--;
          end
        join_none
      end
      wait_cycles(30 + 10 * round);
      base_either = 0;
      base_to = to;
      base_write_id = ahb_start(1, REG_BASE, to);
      base_moving = 1;
      ahb_finish(base_write_id, result);
      if (result.error)
        report("BASE write against loads: ERROR");
      join_wait(workers);
      drain();
      if (base_moving) begin
        model.set_base(to);
        base_moving = 0;
      end
      $display("BASE write against loads: %0d loads accepted during the transfer", base_either);
      reg_write(REG_CTRL, 32'd2);
      model.clear_counters();
      check_registers("after a BASE write against loads");
    end
    set_base(32'h0000_0000);

    // counters against the scoreboard after a longer mix
    traffic_all(100, mix_of(30, 10, 10, 25, 10, 15, 2, 2));
    check_registers("after the counter mix");

    // a write in the first cycle after a fabric reset, alone and behind the other slave
    for (int round = 0; round < 4; round++) begin
      logic [31:0] new_base;
      ahb_transfer_t write;
      new_base = 32'(round + 1) << WINDOW_LSB;
      write = ahb_make(1, REG_BASE, new_base);
      if (round < 2) begin
        fabric_reset(FABRIC_RESET_CYCLES, 1, write);
      end else begin
        other_wait_max = 3 + round;
        fabric_reset(FABRIC_RESET_CYCLES, 1, ahb_make(1, 12'h300, 32'd0, 3'd2, 0));
        ahb_pending.push_back(write);
      end
      ahb_finish(write.id, result);
      if (result.error || result.aborted)
        report($sformatf("write in the first cycle after fabric reset: error %b aborted %b", result.error,
                         result.aborted));
      model.set_base(new_base);
      reg_expect(REG_BASE, new_base, "after a write in the first cycle after fabric reset");
    end
    other_wait_max = 3;
    check_registers("after fabric resets");
    other_percent = 0;
    idle_select_enable = 0;
  endtask

  task automatic wait_fabric(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // resets

  // Every port writes and reads each bank once after a reset, which needs
  // every credit back.
  task automatic every_bank(string when);
    int workers = join_open();
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      running[workers]++;
      fork
        begin
          for (int bank = 0; bank < BANKS; bank++)
            for (int sub = 0; sub < SUBBANKS; sub++) begin
              logic [31:0] addr;
              addr = private_addr(port, bank, sub, 0);
              send(port, make(port, OP_STORE, addr, random64()));
              send(port, make(port, OP_ADD, addr, 64'd1));
              send(port, make(port, OP_LOAD, addr));
            end
          running[workers]--;
        end
      join_none
    end
    join_wait(workers);
    drain(-1, 4000);
    traffic_all(40, mix_of(40, 20, 10, 20, 10, 0, 0, 1));
    drain();
  endtask

  task automatic restore_words(int slots);
    int workers = join_open();
    // rewrite whatever a reset may have left unknown
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      running[workers]++;
      fork
        begin
          for (int slot = 0; slot < slots; slot++)
            for (int sub = 0; sub < SUBBANKS; sub++)
              for (int bank = 0; bank < BANKS; bank++) begin
                logic [31:0] addr;
                addr = private_addr(port, bank, sub, slot);
                if (!model.known[word_index(addr)])
                  send(port, make(port, OP_STORE, addr, random64()));
              end
          running[workers]--;
        end
      join_none
    end
    join_wait(workers);
    drain();
  endtask

  // Traffic runs on every port but one, which holds a reservation through
  // the reset. The requests offered when the reset falls are held through it
  // and taken when req_ready rises, which covers a request in the first cycle
  // after the reset; a register read is started in that cycle too.
  task automatic core_reset_mid_traffic(int reserver, bit with_fabric);
    int workers = join_open();
    mix_t mix;
    logic [31:0] reserved;
    logic [31:0] value;
    mix = mix_of(30, 15, 10, 25, 10, 10, 1, 4);
    set_base(32'h0004_0000);
    restore_words(4);
    reserved = private_addr(reserver, 5, 0, 6);
    send(reserver, make(reserver, OP_STORE, reserved, random64()));
    send(reserver, make(reserver, OP_LR, reserved));
    drain(reserver);
    traffic_stop = 0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      if (port != reserver)
        begin
          running[workers]++;
          fork
            begin
              traffic(port, 100000, mix);
              running[workers]--;
            end
          join_none
        end
    end
    wait_cycles(120 + $urandom_range(40));
    if (with_fabric)
      both_resets();
    else
      core_reset();
    reg_read_retry(REG_BASE, value);
    if (value !== 32'd0)
      report($sformatf("BASE reads %08h after core reset", value));
    join_wait(workers);
    traffic_stop = 0;
    drain();
    check_registers("after core reset in mid-traffic");
    reserved = private_addr(reserver, 5, 0, 6);
    expect_sc(reserver, reserved, 0, "SC after core reset");
    drain();
    restore_words(4);
    every_bank("after core reset");
  endtask

  // the uniform stream of the workload run, measured for a short window
  task automatic stream_rate(string when, int cycles);
    int unsigned start_cycle;
    longint unsigned start_count;
    real rate;
    traffic_stop = 0;
    fork
      traffic_all(100000, mix_of(50, 25, 0, 25, 0, 0, 0, 8));
      begin
        wait_cycles(100);
        start_cycle = cycle;
        start_count = accepted_total;
        wait_cycles(cycles);
        rate = real'(accepted_total - start_count) / real'(cycle - start_cycle);
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    drain();
    $display("uniform stream %s: %0.2f requests per cycle", when, rate);
    if (rate < 6.0)
      report($sformatf("uniform stream %s: %0.2f requests per cycle, below 6", when, rate));
  endtask

  // A core reset with everything backed up: no port takes a response, so the
  // port buffers, stations, bank queues, hub queues and every credit are full
  // or out. Each sub-bank has a word that only value-preserving atomics reach,
  // so its value is known whichever of them took effect.
  task automatic stalled_core_reset();
    int workers = join_open();
    logic [31:0] hot [BANKS][SUBBANKS];
    logic [63:0] value [BANKS][SUBBANKS];
    int quiet;
    set_base(32'h0006_0000);
    restore_words(4);
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < SUBBANKS; s++) begin
        hot[b][s] = shared_addr(b, s, 120);
        value[b][s] = random64();
        send(b, make(b, OP_STORE, hot[b][s], value[b][s]));
      end
    drain();

    for (int p = 0; p < PORTS; p++)
      rsp_ready_percent[p] = 0;
    traffic_stop = 0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      running[workers]++;
      fork
        begin
          for (int i = 0; !traffic_stop; i++) begin
            if (i % 3 == 0) begin
              int b;
              int s;
              logic [OP_BITS-1:0] op;
              logic [63:0] operand;
              b = $urandom_range(BANKS - 1);
              s = $urandom_range(SUBBANKS - 1);
              case ($urandom_range(4))
                0: begin op = OP_ADD; operand = 64'd0; end
                1: begin op = OP_OR; operand = 64'd0; end
                2: begin op = OP_AND; operand = '1; end
                3: begin op = OP_SWAP; operand = value[b][s]; end
                default: begin op = OP_MAXU; operand = 64'd0; end
              endcase
              send(port, make(port, op, hot[b][s], operand));
            end else begin
              send(port, random_request(port, mix_of(30, 15, 10, 25, 10, 10, 0, 4)));
            end
          end
          running[workers]--;
        end
      join_none
    end

    // wait until every port has been closed for a while
    quiet = 0;
    for (int count = 0; quiet < 30; count++) begin
      @(posedge core_clk);
      #(1ps);
      quiet = (req_ready === '0) ? quiet + 1 : 0;
      if (count > 3000) begin
        report($sformatf("ports still open 3000 cycles into the stall: req_ready %b", req_ready));
        break;
      end
    end
    for (int p = 0; p < PORTS; p++)
      if (outstanding[p] < PORT_RSP_DEPTH)
        report($sformatf("port %0d: %0d responses open in the stall", p, outstanding[p]));

    // rsp_ready rises only once the reset holds, so nothing drains before it
    fork
      core_reset();
      begin
        @(negedge core_rst_n);
        for (int p = 0; p < PORTS; p++)
          rsp_ready_percent[p] = 100;
      end
    join
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < SUBBANKS; s++) begin
        model.preset(word_index(hot[b][s]), value[b][s]);
        hot[b][s] = (hot[b][s] & ~WINDOW_MASK) | model.base;
      end
    wait_ready();

    // the held requests go first, then an atomic on every hot word
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      running[workers]++;
      fork
        begin
          send(port, make(port, OP_ADD, hot[port % BANKS][(port / BANKS) % SUBBANKS], 64'd1));
          running[workers]--;
        end
      join_none
    end
    join_wait(workers);
    traffic_stop = 0;
    drain();
    check_registers("after a stalled core reset");
    restore_words(4);
    every_bank("after a stalled core reset");
    stream_rate("after a stalled core reset", 600);
  endtask

  task automatic fabric_reset_mid_traffic();
    mix_t mix;
    ahb_transfer_t first;
    ahb_result_t result;
    mix = mix_of(30, 15, 10, 25, 10, 10, 1, 4);
    set_base(32'h000a_0000);
    restore_words(4);
    traffic_stop = 0;
    fork
      traffic_all(300, mix);
      begin
        wait_cycles(100);
        first = ahb_make(0, REG_BASE);
        fabric_reset(FABRIC_RESET_CYCLES, 1, first);
        ahb_finish(first.id, result);
        if (result.error || result.aborted || result.rdata !== 32'h000a_0000)
          report($sformatf("read in the first cycle after fabric reset: error %b aborted %b data %08h",
                           result.error, result.aborted, result.rdata));
        wait_cycles(100);
        fabric_reset();
        reg_expect(REG_CTRL, 32'd0, "after fabric reset");
        reg_expect(REG_BASE, 32'h000a_0000, "after fabric reset alone");
      end
    join
    drain();
    check_registers("after fabric reset in mid-traffic");
    first = ahb_make(1, REG_BASE, 32'h0010_0000);
    fabric_reset(FABRIC_RESET_CYCLES, 1, first);
    ahb_finish(first.id, result);
    if (result.error || result.aborted)
      report("write in the first cycle after fabric reset: ERROR");
    model.set_base(32'h0010_0000);
    check_registers("after a write as fabric_rst_n rose");
  endtask

  // A BASE write interrupted by a core reset: ERROR, or OKAY before the reset,
  // leaves 0; OKAY afterwards may leave either value.
  task automatic core_reset_in_transfer(int delay);
    int id;
    ahb_result_t result;
    logic [31:0] value;
    logic [31:0] written;
    int unsigned reset_edge;
    written = 32'(delay + 1) << WINDOW_LSB;
    id = ahb_start(1, REG_BASE, written);
    while (!ahb_address_edge.exists(id))
      @(posedge core_clk);
    wait_cycles(delay);
    reset_edge = fabric_cycle;
    core_reset();
    ahb_finish(id, result);
    reg_read_retry(REG_BASE, value);
    if (value !== 32'd0 && !(value === written && !result.error && result.done_edge >= reset_edge))
      report($sformatf("BASE reads %08h after a write of %08h ended %s at fabric edge %0d, reset near edge %0d",
                       value, written, result.error ? "ERROR" : "OKAY", result.done_edge, reset_edge));
    model.set_base(value);
    reg_write(REG_BASE, 32'h0002_0000);
    model.set_base(32'h0002_0000);
    reg_expect(REG_BASE, 32'h0002_0000, $sformatf("after core reset %0d core cycles into a transfer", delay));
    send(delay % PORTS, make(delay % PORTS, OP_LOAD, private_addr(delay % PORTS, delay % BANKS, 0, 0)));
    drain();
  endtask

  // A BASE write interrupted by a fabric reset leaves the old or the new value.
  task automatic fabric_reset_in_transfer(int delay);
    int id;
    ahb_result_t result;
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] previous;
    previous = model.base;
    written = 32'(delay + 9) << WINDOW_LSB;
    id = ahb_start(1, REG_BASE, written);
    while (!ahb_address_edge.exists(id))
      @(posedge core_clk);
    wait_cycles(delay);
    fabric_reset_now();
    ahb_finish(id, result);
    reg_read(REG_BASE, value);
    if (value !== previous && value !== written)
      report($sformatf("BASE reads %08h after a write of %08h over %08h cut by fabric reset", value, written, previous));
    if (!result.aborted && !result.error && value !== written)
      report($sformatf("BASE write completed OKAY but reads %08h", value));
    model.set_base(value);
    reg_write(REG_BASE, 32'h0002_0000);
    model.set_base(32'h0002_0000);
    reg_expect(REG_BASE, 32'h0002_0000, $sformatf("after fabric reset %0d core cycles into a transfer", delay));
    send(delay % PORTS, make(delay % PORTS, OP_LOAD, private_addr(delay % PORTS, (delay + 3) % BANKS, 0, 0)));
    drain();
  endtask

  // A register write cut by a fabric reset in its first or second data cycle.
  // From the fall the master is in reset, so it stops the transfer and drives
  // other data on ahb_hwdata, which the write must never take.
  task automatic write_cut_with_other_data(logic [11:0] offset, logic [31:0] written, logic [31:0] other,
                                           int data_cycle, real delay_ns);
    int id;
    ahb_result_t result;
    realtime edge_time;
    realtime start;
    drain();
    id = ahb_start(1, offset, written);
    do begin
      @(posedge fabric_clk);
      #(1ps);
    end while (!ahb_address_time.exists(id));
    edge_time = ahb_address_time[id];
    if (data_cycle == 2) begin
      @(posedge fabric_clk);
      edge_time = $realtime;
    end
    wait_since(edge_time, delay_ns);
    if (!dp_valid || dp.id != id || ahb_hreadyout !== 1'b0)
      report($sformatf("write of %08h to %03h left its data phase before %0.2f ns into data cycle %0d", written,
                       offset, delay_ns, data_cycle));

    start = $realtime;
    fabric_rst_n = 1'b0;
    ahb_abort();
    idle_select <= 1'b0;
    idle_busy <= 1'b0;
    dp.wdata <= other;
    hold_fabric_reset(start, FABRIC_RESET_CYCLES);
    ahb_finish(id, result);
  endtask

  // BASE keeps its value or takes the written one
  task automatic base_write_cut(int data_cycle, real delay_ns, int index);
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] other;
    logic [31:0] value;
    previous = model.base;
    written = 32'(64 + index) << WINDOW_LSB;
    other = ~written;
    write_cut_with_other_data(REG_BASE, written, other, data_cycle, delay_ns);
    reg_read(REG_BASE, value);
    if (value !== previous && value !== written)
      report($sformatf("BASE reads %08h after a write of %08h over %08h cut %0.2f ns into data cycle %0d, hwdata %08h",
                       value, written, previous, delay_ns, data_cycle, other));
    model.set_base(value);
  endtask

  // A CTRL write of 0 changes nothing, whether it is performed or not. The
  // data driven in reset has both clear bits set.
  task automatic ctrl_write_cut(int data_cycle, real delay_ns, int index);
    int port;
    logic [31:0] word;
    logic [11:0] offsets [6];
    logic [31:0] value;
    string wrong;
    port = index % PORTS;
    word = private_addr(port, index % BANKS, index % SUBBANKS, 1);

    // a rejected request, an atomic and a reservation
    send(port, make(port, OP_ILLEGAL, word));
    send(port, make(port, OP_ADD, word, 64'd1));
    send(port, make(port, OP_LR, word));
    write_cut_with_other_data(REG_CTRL, 32'd0, 32'hffff_ffff, data_cycle, delay_ns);

    // counters and error record
    offsets = '{REG_BASE, REG_ERR_STATUS, REG_ERR_ADDR, REG_COUNT_REQ, REG_COUNT_AMO, REG_COUNT_REJECT};
    wrong = "";
    foreach (offsets[i]) begin
      reg_read(offsets[i], value);
      if (value !== model.register_value(offsets[i]))
        wrong = {wrong, $sformatf(", %03h reads %08h for %08h", offsets[i], value, model.register_value(offsets[i]))};
    end

    // Both clears are repeated after a failure, so that the model and the
    // later cases start from known registers and reservations.
    if (wrong != "") begin
      report($sformatf("CTRL write of 0 cut %0.2f ns into data cycle %0d, hwdata ffffffff%s", delay_ns, data_cycle,
                       wrong));
      reg_write(REG_CTRL, 32'd3);
      model.clear_counters();
      model.clear_reservations();
    end

    // reservation, then the word rewritten in case the SC went wrong
    expect_sc(port, word, wrong == "", "SC after a CTRL write cut by fabric reset");
    send(port, make(port, OP_STORE, word, random64()));
    drain();
  endtask

  // fall times spread from 0.2 to 2.2 ns after the edge, in both data cycles
  task automatic writes_cut_with_other_data();
    int failed;
    int cases;
    int reported;
    real delay_ns;
    failed = 0;
    cases = 0;
    for (int step = 0; step < 8; step++) begin
      delay_ns = 0.2 + 2.0 * step / 7.0;
      for (int data_cycle = 1; data_cycle <= 2; data_cycle++) begin
        reported = errors;
        base_write_cut(data_cycle, delay_ns, cases);
        failed += (errors != reported);
        cases++;

        reported = errors;
        ctrl_write_cut(data_cycle, delay_ns, cases);
        failed += (errors != reported);
        cases++;
      end
    end
    $display("register writes cut by fabric reset with other data on ahb_hwdata: %0d cases, %0d failed", cases,
             failed);
  endtask

  // Every port offers a load through a core reset; the edge that accepts it,
  // counted from the pin's rise, shows when the core logic left reset.
  task automatic core_release_edge(string when, int expected);
    int first [PORTS];
    int unsigned taken [PORTS];
    drain();
    fork
      core_reset();
      begin
        @(negedge core_rst_n);
        wait_cycles(2);
        for (int p = 0; p < PORTS; p++)
          drive(p, make(p, OP_LOAD, private_addr(p, (p + 3) % BANKS, p % SUBBANKS, 0)), 0, 1);
        @(posedge core_rst_n);
        for (int p = 0; p < PORTS; p++) begin
          taken[p] = accepts[p];
          first[p] = 0;
        end
        for (int edge_count = 1; edge_count <= 12; edge_count++) begin
          @(posedge core_clk);
          #(1ps);
          for (int p = 0; p < PORTS; p++)
            if (first[p] == 0 && accepts[p] != taken[p]) begin
              first[p] = edge_count;
              drive_valid[p] = 1'b0;
            end
        end
      end
    join
    for (int p = 0; p < PORTS; p++)
      if (first[p] != expected)
        report($sformatf("port %0d: request %s accepted at edge %0d after core_rst_n rose, expected edge %0d",
                         p, when, first[p], expected));
    drain();
  endtask

  // An ID read put on the bus as fabric_rst_n rises takes as long as any
  // other ID read once the block is out of reset, and longer while its own
  // synchronized reset still holds it.
  task automatic fabric_release_length(string when, bit bypassed);
    ahb_result_t result;
    ahb_transfer_t first;
    int plain;
    int after;
    ahb_access(0, REG_ID, 32'd0, 3'd2, result);
    plain = int'(result.done_edge - result.address_edge);
    first = ahb_make(0, REG_ID);
    fabric_reset(FABRIC_RESET_CYCLES, 1, first);
    ahb_finish(first.id, result);
    after = int'(result.done_edge - result.address_edge);
    if (result.error || result.aborted || result.rdata !== ID_VALUE)
      report($sformatf("ID read as fabric_rst_n rose %s: error %b aborted %b data %08h", when, result.error,
                       result.aborted, result.rdata));
    $display("ID read %s: %0d fabric cycles, %0d as fabric_rst_n rose", when, plain, after);
    if (bypassed ? (after != plain) : (after <= plain))
      report($sformatf("ID read as fabric_rst_n rose %s took %0d fabric cycles against %0d for a plain one", when,
                       after, plain));
  endtask

  task automatic test_resets();
    int id;
    ahb_result_t result;
    int length;
    logic [31:0] value;

    preload(4);

    // each reset alone and both together, in mid-traffic
    core_reset_mid_traffic(7, 0);
    fabric_reset_mid_traffic();
    core_reset_mid_traffic(12, 1);
    stalled_core_reset();

    // a register access while the core side is in reset ends with ERROR
    fork
      core_reset(60);
      begin
        wait_fabric(4);
        ahb_access(0, REG_BASE, 32'd0, 3'd2, result);
        if (!result.error)
          report("read of BASE while the core side is in reset: OKAY");
        ahb_access(1, REG_BASE, 32'h0004_0000, 3'd2, result);
        if (!result.error)
          report("write of BASE while the core side is in reset: OKAY");
        if (result.done_edge - result.address_edge > 3)
          report($sformatf("ERROR during core reset took %0d fabric cycles", result.done_edge - result.address_edge));
      end
    join
    wait_ready();
    check_registers("after core reset with register accesses");

    // the length of one register write, for the sweep below
    id = ahb_start(1, REG_BASE, 32'h0002_0000);
    ahb_finish(id, result);
    model.set_base(32'h0002_0000);
    length = int'(result.done_edge - result.address_edge);
    $display("register write takes %0d fabric cycles", length);

    // each reset in each cycle of a register write, stepped in core cycles
    for (int delay = 0; delay <= 4 * (length + 2); delay++)
      core_reset_in_transfer(delay);
    for (int delay = 0; delay <= 4 * (length + 2); delay++)
      fabric_reset_in_transfer(delay);
    writes_cut_with_other_data();
    // with both resets the core side may still finish the cut write after its own reset
    for (int delay = 0; delay <= 4 * (length + 2); delay += 3) begin
      id = ahb_start(1, REG_BASE, 32'h0006_0000);
      while (!ahb_address_edge.exists(id))
        @(posedge core_clk);
      wait_cycles(delay);
      both_resets();
      ahb_finish(id, result);
      reg_read_retry(REG_BASE, value);
      if (value !== 32'd0 && value !== 32'h0006_0000)
        report($sformatf("BASE reads %08h after both resets %0d cycles into a write", value, delay));
      model.set_base(value);
      reg_write(REG_BASE, 32'h0002_0000);
      model.set_base(32'h0002_0000);
      reg_expect(REG_BASE, 32'h0002_0000, $sformatf("after both resets %0d core cycles into a transfer", delay));
    end
    restore_words(4);
    every_bank("after the reset sweep");

    // Released in mid-cycle, the pin reaches the logic two edges later, and
    // req_ready comes from a flop one edge after that, so the fourth edge is
    // the first to accept; with the synchronizers bypassed it is the second.
    core_release_edge("in functional mode", 4);
    fabric_release_length("in functional mode", 0);
    test_mode = 1'b1;
    core_release_edge("in test mode", 2);
    fabric_release_length("in test mode", 1);

    // both resets once more with the synchronizers bypassed, as under test
    core_reset();
    wait_ready();
    check_registers("after a core reset in test mode");
    set_base(32'h0008_0000);
    fabric_reset();
    check_registers("after a fabric reset in test mode");
    every_bank("after resets in test mode");
    test_mode = 1'b0;

    read_back(4);
    check_registers("at the end of the reset run");
  endtask

  // random: mixed traffic, groups on shared words, register actions at quiet points

  task automatic test_random();
    int workers = join_open();
    preload(6);
    for (int round = 0; round < 6; round++) begin
      mix_t mix;
      int group;
      logic [31:0] x;
      for (int p = 0; p < PORTS; p++)
        rsp_ready_percent[p] = ($urandom_range(2) == 0) ? 100 : $urandom_range(95, 30);
      mix = mix_of($urandom_range(40, 5), $urandom_range(30), $urandom_range(20), $urandom_range(40, 5),
                   $urandom_range(20), $urandom_range(8), $urandom_range(3), $urandom_range(6, 1), $urandom_range(20));
      group = new_group();
      x = shared_addr($urandom_range(BANKS - 1), $urandom_range(SUBBANKS - 1), 200 + round);
      send(0, make(0, OP_STORE, x, random64()));
      drain();

      // ports 0-11 run traffic on their own words, ports 12-15 meet on x
      for (int p = 0; p < PORTS; p++) begin
        automatic int port = p;
        automatic int count = $urandom_range(5, 1);
        running[workers]++;
        fork
          begin
            if (port < 12) begin
              traffic(port, 120, mix);
            end else begin
              for (int i = 0; i < count; i++)
                send(port, pair_request(port, (i == 0) ? 0 : $urandom_range(4), x, $urandom_range(100)),
                     $urandom_range(2), group);
            end
            running[workers]--;
          end
        join_none
      end
      join_wait(workers);
      for (int p = 0; p < PORTS; p++)
        rsp_ready_percent[p] = 100;
      drain();
      send(1, make(1, OP_LOAD, x), 0, group, 2);
      resolve(group);
      case ($urandom_range(3))
        0: set_base(32'($urandom_range(255)) << WINDOW_LSB);
        1: begin
          reg_write(REG_CTRL, 32'd1);
          model.clear_reservations();
        end
        2: begin
          reg_write(REG_CTRL, 32'd2);
          model.clear_counters();
        end
        default: check_registers("between random rounds");
      endcase
    end
    read_back(6);
    check_registers("at the end of the random run");
  endtask

  // main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s, seed %0d, core_clk %0.3f ns, fabric_clk %0.3f ns from %0.3f ns", test_name, seed,
             core_period_ns, fabric_period_ns, fabric_offset_ns);
    power_on_reset();
    @(posedge core_clk);
    case (test_name)
      "opcodes":      test_opcodes();
      "hazards":      test_hazards();
      "resv":         test_resv();
      "latency":      test_latency();
      "hot_atomic":   test_hot_atomic();
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "regs":         test_regs();
      "resets":       test_resets();
      "random":       test_random();
      default:        report($sformatf("unknown test %s", test_name));
    endcase
    drain();
    foreach (group_items[i])
      if (group_items[i].group != 0)
        report($sformatf("group %0d left unresolved", group_items[i].group));
    for (int p = 0; p < PORTS; p++)
      if (outstanding[p] != 0)
        report($sformatf("port %0d: %0d responses outstanding at the end", p, outstanding[p]));
    end_run();
  end

endmodule
