// Four-state reset check: no control output may be unknown once the resets have acted
`timescale 1ns/1ps
module l2_reset_xcheck_tb;
  import l2_pkg::*;

  // minimum reset lengths of the specification, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 8;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int AHB_TIMEOUT_CYCLES = 64;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_BASE = 12'h008;
  localparam logic [11:0] ADDR_COUNT_REQ = 12'h014;

  logic                         core_clk = 1'b0;
  logic                         fabric_clk = 1'b0;
  logic                         core_rst_n;
  logic                         fabric_rst_n;
  logic                         scan_en = 1'b0;
  logic                         test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]       scan_in = '0;
  logic [SCAN_CHAINS-1:0]       scan_out;
  logic [PORTS-1:0]             req_valid;
  logic [PORTS-1:0]             req_ready;
  logic [PORTS*ADDR_BITS-1:0]   req_addr;
  logic [PORTS*DATA_BITS-1:0]   req_wdata;
  logic [PORTS*BE_BITS-1:0]     req_be;
  logic [PORTS*OP_BITS-1:0]     req_op;
  logic [PORTS*PORT_BITS-1:0]   req_core;
  logic [PORTS-1:0]             rsp_valid;
  logic [PORTS-1:0]             rsp_ready;
  logic [PORTS*DATA_BITS-1:0]   rsp_data;
  logic [PORTS*OP_BITS-1:0]     rsp_op;
  logic [PORTS*BANK_BITS-1:0]   rsp_bank;
  logic [PORTS-1:0]             rsp_err;
  logic                         ahb_hsel = 1'b0;
  logic [11:0]                  ahb_haddr = '0;
  logic [1:0]                   ahb_htrans = 2'b00;
  logic                         ahb_hwrite = 1'b0;
  logic [2:0]                   ahb_hsize = 3'b010;
  logic [31:0]                  ahb_hwdata = '0;
  logic                         ahb_hready;
  logic                         ahb_hreadyout;
  logic [31:0]                  ahb_hrdata;
  logic                         ahb_hresp;

  int errors = 0;
  bit watching = 1'b0;
  bit gates_watched = 1'b0;
  bit traffic = 1'b0;
  int traffic_cycle = 0;

  stronsay_l2 dut (.*);

  // The register port is the only slave on its bus, so its own hreadyout closes each transfer.
  assign ahb_hready = ahb_hreadyout;

  // clocks
  always #0.4165 core_clk = ~core_clk;
  initial begin
    #0.7;
    forever #1.6665 fabric_clk = ~fabric_clk;
  end

  // checks
  task automatic check_known(input string phase);
    if ($isunknown(req_ready)) begin
      $error("%s: req_ready unknown: %b", phase, req_ready);
      errors++;
    end
    if ($isunknown(rsp_valid)) begin
      $error("%s: rsp_valid unknown: %b", phase, rsp_valid);
      errors++;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (rsp_valid[p] === 1'b1 && $isunknown({rsp_err[p], rsp_op[p*OP_BITS +: OP_BITS],
                                               rsp_bank[p*BANK_BITS +: BANK_BITS]})) begin
        $error("%s: port %0d response with unknown err, op or bank", phase, p);
        errors++;
      end
    end
  endtask

  task automatic check_ahb_known(input string phase);
    if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
      $error("%s: AHB control unknown: hreadyout %b hresp %b", phase, ahb_hreadyout, ahb_hresp);
      errors++;
    end
  endtask

  task automatic check_quiet(input string phase);
    if (req_ready !== '0) begin
      $error("%s: req_ready %b during core reset", phase, req_ready);
      errors++;
    end
    if (rsp_valid !== '0) begin
      $error("%s: rsp_valid %b during core reset", phase, rsp_valid);
      errors++;
    end
  endtask

  task automatic check_bus_released(input string phase);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      $error("%s: hreadyout %b hresp %b during fabric reset", phase, ahb_hreadyout, ahb_hresp);
      errors++;
    end
  endtask

  // Once the first resets are over, every edge is watched, not only the points the sequence names.
  always @(posedge core_clk) begin
    if (watching) begin
      check_known("core edge");
      if (core_rst_n === 1'b0)
        check_quiet("core edge in core reset");
    end
  end

  always @(posedge fabric_clk) begin
    if (watching) begin
      check_ahb_known("fabric edge");
      if (fabric_rst_n === 1'b0)
        check_bus_released("fabric edge in fabric reset");
    end
  end

  // loads and atomics to every bank from every port, new each cycle while traffic runs
  task automatic offer_traffic(input int seed);
    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] = 1'b1;
      req_addr[p*ADDR_BITS +: ADDR_BITS] = 32'((p * 8 + seed) * 8);
      req_wdata[p*DATA_BITS +: DATA_BITS] = {32'(p), 32'(seed)};
      req_be[p*BE_BITS +: BE_BITS] = 8'hff;
      req_op[p*OP_BITS +: OP_BITS] = (p % 2 == 0) ? OP_STORE : OP_ADD;
      req_core[p*PORT_BITS +: PORT_BITS] = PORT_BITS'(p);
    end
  endtask

  task automatic idle_ports();
    req_valid = '0;
    req_addr = '0;
    req_wdata = '0;
    req_be = '0;
    req_op = '0;
    req_core = '0;
  endtask

  always @(negedge core_clk) begin
    if (traffic) begin
      offer_traffic(traffic_cycle);
      traffic_cycle++;
    end
  end

  // One AHB transfer: the address phase from now if the clock is low, else from its next fall, then the
  // data phase until hreadyout, bounded. Called right after a reset is released, it starts in the first cycle.
  task automatic ahb_access(input string phase, input logic write, input logic [11:0] address,
                            input logic [31:0] data);
    int waited;
    if (fabric_clk !== 1'b0)
      @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    waited = 0;
    do begin
      @(posedge fabric_clk);
      waited++;
    end while (ahb_hready !== 1'b1 && waited < AHB_TIMEOUT_CYCLES);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    waited = 0;
    do begin
      @(posedge fabric_clk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < AHB_TIMEOUT_CYCLES);
    if (ahb_hreadyout !== 1'b1) begin
      $error("%s: AHB %s of 0x%03h still waits after %0d cycles", phase, write ? "write" : "read", address,
             waited);
      errors++;
    end
  endtask

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #0.05;
    check_quiet("core reset asserted");
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset(input int cycles);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    #0.05;
    check_bus_released("fabric reset asserted");
    repeat (cycles) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
  endtask

  initial begin
    idle_ports();
    rsp_ready = '1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;

    // With +test_mode_power_up the reset comes straight from the pins, as in test mode, so it is known from the
    // first edge. Every gate whose registers are reset has the reset in its enable, so its clock must be known
    // from then on. Gates are watched in this run only, since the synchronizers leave the reset unknown for the
    // first edges of a functional power-up.
    if ($test$plusargs("test_mode_power_up")) begin
      test_mode = 1'b1;
      gates_watched = 1'b1;
      fork
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
      join
      #0.1;
      check_quiet("test-mode power-up reset");
      check_bus_released("test-mode power-up reset");
      @(negedge fabric_clk);
      core_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
      repeat (8) @(posedge core_clk);
      #0.1;
      check_known("after test-mode power-up reset");
      check_ahb_known("after test-mode power-up reset");
      if (errors == 0)
        $display("XCHECK PASS");
      else
        $display("XCHECK FAIL %0d", errors);
      $finish;
    end

    // power-up: both resets from time 0, each released after its own minimum
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #0.1;
        check_quiet("power-up reset");
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
        #0.1;
        check_bus_released("power-up reset");
        @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join
    check_known("after power-up reset");
    check_ahb_known("after power-up reset");
    watching = 1'b1;

    // an access in the first cycle after both resets, then traffic
    ahb_access("first access", 1'b1, ADDR_BASE, 32'h0);
    repeat (6) @(posedge core_clk);
    traffic = 1'b1;
    repeat (40) @(posedge core_clk);

    // fabric reset alone in mid-traffic, with a register read in flight
    fork
      ahb_access("read across fabric reset", 1'b0, ADDR_COUNT_REQ, 32'h0);
      begin
        repeat (2) @(posedge fabric_clk);
        fabric_reset(FABRIC_RESET_CYCLES);
      end
    join
    ahb_access("first access after fabric reset", 1'b0, ADDR_ID, 32'h0);
    repeat (20) @(posedge core_clk);

    // core reset alone in mid-traffic, with a register read in flight
    fork
      ahb_access("read across core reset", 1'b0, ADDR_COUNT_REQ, 32'h0);
      core_reset(CORE_RESET_CYCLES);
    join
    ahb_access("first access after core reset", 1'b1, ADDR_BASE, 32'h0);
    repeat (20) @(posedge core_clk);

    // both resets together in mid-traffic, each at its own minimum
    fork
      core_reset(CORE_RESET_CYCLES);
      fabric_reset(FABRIC_RESET_CYCLES);
    join
    ahb_access("first access after both resets", 1'b0, ADDR_COUNT_REQ, 32'h0);
    repeat (20) @(posedge core_clk);

    // a last core reset with the ports idle: nothing may answer afterwards
    traffic = 1'b0;
    @(negedge core_clk);
    idle_ports();
    core_reset(CORE_RESET_CYCLES);
    repeat (16) @(posedge core_clk);
    #0.1;
    if (rsp_valid !== '0) begin
      $error("a response appeared after reset with no request: %b", rsp_valid);
      errors++;
    end

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d", errors);
    $finish;
  end

endmodule

// An unknown gated clock still clocks its registers in simulation, since 0 to X counts as an edge, but on silicon it
// may not pulse, and the registers behind it then miss their reset. The partitions register their reset once more,
// so their gates are watched from the second edge. The register block's read data gate has no reset term and its
// registers need none.
module l2_gated_clock_watch (
  input logic clk,
  input logic gated_clk
);

  int edges = 0;
  string path = $sformatf("%m");

  function automatic bit path_has(input string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    #0.05;
    edges++;
    if (l2_reset_xcheck_tb.gates_watched && !path_has("u_regs.u_core.u_rdata_gate")
        && edges > (path_has(".u_bank") ? 1 : 0) && $isunknown(gated_clk)) begin
      $error("%m: gated clock unknown at edge %0d while the reset is known", edges);
      l2_reset_xcheck_tb.errors++;
    end
  end

endmodule

bind l2_clock_gate l2_gated_clock_watch u_gated_clock_watch (
  .clk      (clk),
  .gated_clk(gated_clk)
);
