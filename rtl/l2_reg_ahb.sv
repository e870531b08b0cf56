// AHB-Lite side of the register block.
// Every address phase is recorded in flops that the synchronized reset leaves alone, so a transfer that starts while
// that reset is still active waits in its data phase and is performed once the block is out of reset. ID is answered
// here; every other register is reached through a four-phase request and acknowledge with the core side. While the
// core domain is in reset an access ends with the two-cycle ERROR response.
module l2_reg_ahb
  import l2_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,
  input  logic        scan_en,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // handshake with the core side
  output logic        request,
  output logic [2:0]  command_index,
  output logic        command_write,
  output logic [31:0] command_wdata,
  input  logic        ack_sync,
  input  logic        core_active_sync,
  input  logic [31:0] core_rdata
);

  typedef enum logic [2:0] {
    START,
    WAIT_ACK,
    DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  logic        address_phase;
  logic        data_phase_q;
  logic [11:0] address_q;
  logic        write_q;
  logic [2:0]  size_q;
  logic        phase_clk;
  logic        capture_clk;

  state_t      state_q;
  state_t      state_next;
  logic        request_next;
  logic        issue;
  logic        load_rdata;
  logic [31:0] rdata_next;
  logic        legal;
  logic        control_clk;
  logic        rdata_clk;
  logic        command_clk;

  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;

  // address phase capture, kept through the synchronized reset
  l2_clock_gate u_phase_gate (
    .clk        (clk),
    .enable     (ahb_hready),
    .test_enable(scan_en),
    .gated_clk  (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    data_phase_q <= ahb_hsel & ahb_htrans[1];
  end

  l2_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (address_phase),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    address_q <= ahb_haddr;
    write_q <= ahb_hwrite;
    size_q <= ahb_hsize;
  end

  // decode
  assign legal = (address_q[11:5] == 7'd0) & (address_q[1:0] == 2'd0) & (size_q == 3'b010);

  // data phase
  always_comb begin
    state_next = state_q;
    request_next = request;
    issue = 1'b0;
    load_rdata = 1'b0;
    rdata_next = core_rdata;

    if (request & (ack_sync | !core_active_sync)) begin
      request_next = 1'b0;
    end

    if (address_phase) begin
      state_next = START;
    end else if (data_phase_q) begin
      case (state_q)
        START: begin
          if (!legal | !core_active_sync) begin
            state_next = ERROR_FIRST;
          end else if (address_q[4:2] == 3'd0) begin
            state_next = DONE;
            load_rdata = 1'b1;
            rdata_next = ID_VALUE;
          end else if (!ack_sync & !request) begin
            // The raw pin holds the request down in the two edges before the synchronized reset arrives, because
            // the master is already in reset and the data loaded with the command is no longer its own.
            state_next = WAIT_ACK;
            request_next = pin_rst_n;
            issue = 1'b1;
          end
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            state_next = DONE;
            load_rdata = 1'b1;
          end else if (!core_active_sync) begin
            state_next = ERROR_FIRST;
          end
        end
        ERROR_FIRST: begin
          state_next = ERROR_SECOND;
        end
        default: begin
        end
      endcase
    end
  end

  l2_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (address_phase | data_phase_q | request | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      state_q <= START;
      request <= 1'b0;
    end else begin
      state_q <= state_next;
      request <= request_next;
    end
  end

  l2_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (load_rdata | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= rdata_next;
    end
  end

  // The command is loaded only while the request and the synchronized acknowledge are both low, because the core
  // side may still sample it for two of its cycles after the request falls.
  l2_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_index <= address_q[4:2];
    command_write <= write_q;
    command_wdata <= ahb_hwdata;
  end

  // the asserted pin reset releases the bus before the next edge
  assign ahb_hreadyout = !pin_rst_n | !data_phase_q | (state_q == DONE) | (state_q == ERROR_SECOND);
  assign ahb_hresp = pin_rst_n & data_phase_q & ((state_q == ERROR_FIRST) | (state_q == ERROR_SECOND));

endmodule
