// Core side of the register block.
// BASE, the counters and the error status live here alone. An access from the AHB side is performed once per rise of
// the synchronized request and acknowledged until the request falls. After a core reset a request that is already
// high is ignored until it has fallen once, because the AHB side abandons it with an ERROR.
module l2_reg_core
  import l2_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // handshake with the AHB side
  input  logic                              request_sync,
  input  logic [2:0]                        command_index,
  input  logic                              command_write,
  input  logic [31:0]                       command_wdata,
  output logic                              ack,
  output logic                              core_active,
  output logic [31:0]                       rdata,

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

  localparam int COUNT_STEP_BITS = $clog2(PORTS + 1);

  localparam logic [2:0] INDEX_CTRL = 3'd1;
  localparam logic [2:0] INDEX_BASE = 3'd2;
  localparam logic [2:0] INDEX_ERR_STATUS = 3'd3;
  localparam logic [2:0] INDEX_ERR_ADDR = 3'd4;
  localparam logic [2:0] INDEX_COUNT_REQ = 3'd5;
  localparam logic [2:0] INDEX_COUNT_AMO = 3'd6;
  localparam logic [2:0] INDEX_COUNT_REJECT = 3'd7;

  logic                            armed_q;
  logic                            perform;
  logic                            release_ack;
  logic                            write_ctrl;
  logic                            clear_counters;
  logic                            handshake_clk;
  logic                            armed_clk;
  logic                            rdata_clk;
  logic                            base_clk;
  logic [31:0]                     read_value;

  logic [PORTS-1:0]                accept_q;
  logic [PORTS-1:0]                amo_q;
  logic [PORTS-1:0]                reject_q;
  logic [PORTS-1:0][1:0]           cause_q;
  logic [PORTS-1:0][ADDR_BITS-1:0] addr_q;
  logic [PORTS-1:0]                addr_clk;

  logic [COUNT_STEP_BITS-1:0]      accept_step;
  logic [COUNT_STEP_BITS-1:0]      amo_step;
  logic [COUNT_STEP_BITS-1:0]      reject_step;
  logic [31:0]                     count_req_q;
  logic [31:0]                     count_amo_q;
  logic [31:0]                     count_reject_q;
  logic                            count_clk;

  logic                            any_reject;
  logic [PORT_BITS-1:0]            first_port;
  logic [1:0]                      first_cause;
  logic [ADDR_BITS-1:0]            first_addr;
  logic                            err_valid_q;
  logic [1:0]                      err_cause_q;
  logic [PORT_BITS-1:0]            err_port_q;
  logic [ADDR_BITS-1:0]            err_addr_q;
  logic                            err_clk;

  // handshake
  assign perform = request_sync & !ack & armed_q;
  assign release_ack = ack & !request_sync;
  assign write_ctrl = perform & command_write & (command_index == INDEX_CTRL);
  assign clear_counters = write_ctrl & command_wdata[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_active <= 1'b0;
      clear_all <= 1'b0;
    end else begin
      core_active <= 1'b1;
      clear_all <= write_ctrl & command_wdata[0];
    end
  end

  l2_clock_gate u_armed_gate (
    .clk        (clk),
    .enable     ((!armed_q & !request_sync) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (armed_clk)
  );

  always_ff @(posedge armed_clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else begin
      armed_q <= 1'b1;
    end
  end

  l2_clock_gate u_handshake_gate (
    .clk        (clk),
    .enable     (perform | release_ack | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (handshake_clk)
  );

  always_ff @(posedge handshake_clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= perform;
    end
  end

  // read data
  always_comb begin
    case (command_index)
      INDEX_BASE: read_value = {base, {WINDOW_LSB{1'b0}}};
      INDEX_ERR_STATUS: read_value = {24'd0, err_port_q, 1'b0, err_cause_q, err_valid_q};
      INDEX_ERR_ADDR: read_value = err_addr_q;
      INDEX_COUNT_REQ: read_value = count_req_q;
      INDEX_COUNT_AMO: read_value = count_amo_q;
      INDEX_COUNT_REJECT: read_value = count_reject_q;
      default: read_value = 32'd0;
    endcase
  end

  // The read data is not cleared by reset, because the AHB side may be sampling it when a core reset arrives.
  l2_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (perform & !command_write),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= read_value;
  end

  // window base
  l2_clock_gate u_base_gate (
    .clk        (clk),
    .enable     ((perform & command_write & (command_index == INDEX_BASE)) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (!rst_n) begin
      base <= '0;
    end else begin
      base <= command_wdata[ADDR_BITS-1:WINDOW_LSB];
    end
  end

  // events, long wires from the port strips
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= '0;
      amo_q <= '0;
      reject_q <= '0;
      cause_q <= '0;
    end else begin
      accept_q <= event_accept;
      amo_q <= event_amo;
      reject_q <= event_reject;
      cause_q <= event_cause;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : gen_event_addr
    l2_clock_gate u_addr_gate (
      .clk        (clk),
      .enable     (event_reject[p] | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (addr_clk[p])
    );

    logic [ADDR_BITS-1:0] value_q;

    always_ff @(posedge addr_clk[p]) begin
      value_q <= event_addr[p];
    end

    assign addr_q[p] = value_q;
  end

  // counters
  always_comb begin
    accept_step = '0;
    amo_step = '0;
    reject_step = '0;
    for (int p = 0; p < PORTS; p++) begin
      accept_step = accept_step + COUNT_STEP_BITS'(accept_q[p]);
      amo_step = amo_step + COUNT_STEP_BITS'(amo_q[p]);
      reject_step = reject_step + COUNT_STEP_BITS'(reject_q[p]);
    end
  end

  l2_clock_gate u_count_gate (
    .clk        (clk),
    .enable     ((|accept_q) | clear_counters | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  // a clear counts the events of its own cycle
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count_req_q <= '0;
      count_amo_q <= '0;
      count_reject_q <= '0;
    end else begin
      count_req_q <= (clear_counters ? 32'd0 : count_req_q) + 32'(accept_step);
      count_amo_q <= (clear_counters ? 32'd0 : count_amo_q) + 32'(amo_step);
      count_reject_q <= (clear_counters ? 32'd0 : count_reject_q) + 32'(reject_step);
    end
  end

  // error status, lowest rejecting port first
  always_comb begin
    any_reject = |reject_q;
    first_port = '0;
    first_cause = 2'd0;
    first_addr = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (reject_q[p]) begin
        first_port = PORT_BITS'(p);
        first_cause = cause_q[p];
        first_addr = addr_q[p];
      end
    end
  end

  l2_clock_gate u_err_gate (
    .clk        (clk),
    .enable     (any_reject | clear_counters | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (err_clk)
  );

  always_ff @(posedge err_clk) begin
    if (!rst_n) begin
      err_valid_q <= 1'b0;
      err_cause_q <= 2'd0;
      err_port_q <= '0;
      err_addr_q <= '0;
    end else if (any_reject) begin
      err_valid_q <= 1'b1;
      err_cause_q <= first_cause;
      err_port_q <= first_port;
      err_addr_q <= first_addr;
    end else begin
      err_valid_q <= 1'b0;
      err_cause_q <= 2'd0;
      err_port_q <= '0;
      err_addr_q <= '0;
    end
  end

endmodule
