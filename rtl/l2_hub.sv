// Hub in the middle of the spine.
// Each port's queue shows its two oldest requests to the eight bank arbiters, whose registered grants drive the
// request muxes in the next cycle together with the drops of the cores whose LR or SC was granted. On the way back
// each bank's station holds announced responses, and each port's arbiter picks among the stations' two oldest entries.
// Both crossbars read only the front slots, where queues and stations keep their two oldest entries.
module l2_hub
  import l2_pkg::*;
#(
  parameter int ENTRY_BITS = 1 + OP_BITS + BANK_BITS + LOCAL_WORD_BITS + BE_BITS + DATA_BITS
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // from the port request stations
  input  logic [PORTS-1:0]                        port_valid,
  input  logic [PORTS-1:0][ENTRY_BITS-1:0]        port_entry,
  output logic [PORTS-1:0][1:0]                   port_credit,

  // to the port response buffers
  output logic [PORTS-1:0]                        out_valid,
  output logic [PORTS-1:0][DATA_BITS-1:0]         out_data,
  output logic [PORTS-1:0][OP_BITS-1:0]           out_op,
  output logic [PORTS-1:0][BANK_BITS-1:0]         out_bank,
  output logic [PORTS-1:0]                        out_err,
  input  logic [PORTS-1:0]                        out_credit,

  // requests to the banks
  output logic [BANKS-1:0]                        bank_req_valid,
  output logic [BANKS-1:0]                        bank_req_reject,
  output logic [BANKS-1:0][PORT_BITS-1:0]         bank_req_port,
  output logic [BANKS-1:0][OP_BITS-1:0]           bank_req_op,
  output logic [BANKS-1:0][LOCAL_WORD_BITS-1:0]   bank_req_word,
  output logic [BANKS-1:0][BE_BITS-1:0]           bank_req_be,
  output logic [BANKS-1:0][DATA_BITS-1:0]         bank_req_wdata,
  output logic [BANKS-1:0][PORTS-1:0]             bank_drop_core,
  input  logic [BANKS-1:0]                        bank_req_credit,

  // responses from the banks
  input  logic [BANKS-1:0]                        bank_rsp_next_valid,
  input  logic [BANKS-1:0][PORT_BITS-1:0]         bank_rsp_next_port,
  input  logic [BANKS-1:0]                        bank_rsp_valid,
  input  logic [BANKS-1:0][OP_BITS-1:0]           bank_rsp_op,
  input  logic [BANKS-1:0]                        bank_rsp_err,
  input  logic [BANKS-1:0][DATA_BITS-1:0]         bank_rsp_data,
  output logic [BANKS-1:0]                        bank_rsp_credit,

  // from the register block
  input  logic                                    clear_all
);

  localparam int REQ_BITS = 1 + OP_BITS + LOCAL_WORD_BITS + BE_BITS + DATA_BITS;
  localparam int RSP_BITS = 1 + OP_BITS + DATA_BITS;

  // request side
  logic [PORTS-1:0]                     port_reject;
  logic [PORTS-1:0][OP_BITS-1:0]        port_op;
  logic [PORTS-1:0][BANK_BITS-1:0]      port_bank;
  logic [PORTS-1:0][REQ_BITS-1:0]       queue_payload;
  logic [PORTS-1:0]                     queue_fence;
  logic [PORTS-1:0]                     queue_drop;
  logic [PORTS-1:0][BANKS-1:0]          queue_request;
  logic [PORTS-1:0][BANKS-1:0]          queue_second;
  logic [PORTS-1:0]                     queue_head_drop;
  logic [PORTS-1:0][BANK_BITS-1:0]      queue_head_bank;
  logic [PORTS-1:0]                     queue_take_first;
  logic [PORTS-1:0]                     queue_take_second;
  logic [PORTS-1:0][1:0][REQ_BITS-1:0]  queue_front_n;
  logic [PORTS-1:0]                     queue_first_front;
  logic [PORTS-1:0]                     queue_second_front;

  logic [BANKS-1:0][PORTS-1:0]          bank_request;
  logic [BANKS-1:0][PORTS-1:0]          bank_second;
  logic [BANKS-1:0][PORTS-1:0]          bank_grant;
  logic [BANKS-1:0][PORTS-1:0][1:0]     bank_grant_select_q;
  logic [BANKS-1:0][REQ_BITS-1:0]       bank_payload;
  logic [PORTS-1:0]                     drop_valid;
  logic                                 clear_all_q;

  // response side
  logic [BANKS-1:0][PORTS-1:0]          station_request;
  logic [BANKS-1:0][PORTS-1:0]          station_second;
  logic [BANKS-1:0]                     station_take_first;
  logic [BANKS-1:0]                     station_take_second;
  logic [BANKS-1:0][1:0][RSP_BITS-1:0]  station_front_n;
  logic [BANKS-1:0]                     station_first_front;
  logic [BANKS-1:0]                     station_second_front;

  logic [PORTS-1:0][BANKS-1:0]          port_request;
  logic [PORTS-1:0][BANKS-1:0]          port_second;
  logic [PORTS-1:0][BANKS-1:0]          port_grant;
  logic [PORTS-1:0][BANKS-1:0][1:0]     port_grant_select_q;
  logic [PORTS-1:0][RSP_BITS-1:0]       port_payload;

  // port queues
  // The entry arrives as {reject, op, bank, word, be, wdata}, and the queue keeps all but the bank.
  for (genvar p = 0; p < PORTS; p++) begin : gen_queue
    localparam int BANK_LSB_IN = LOCAL_WORD_BITS + BE_BITS + DATA_BITS;

    assign port_bank[p] = port_entry[p][BANK_LSB_IN +: BANK_BITS];
    assign port_op[p] = port_entry[p][BANK_LSB_IN + BANK_BITS +: OP_BITS];
    assign port_reject[p] = port_entry[p][ENTRY_BITS-1];
    assign queue_payload[p] = {port_entry[p][ENTRY_BITS-1 -: 1 + OP_BITS], port_entry[p][BANK_LSB_IN-1:0]};
    assign queue_fence[p] = (port_op[p] == OP_LR) | (port_op[p] == OP_SC);
    assign queue_drop[p] = queue_fence[p] & !port_reject[p];

    l2_hub_queue #(
      .WIDTH(REQ_BITS)
    ) u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_valid  (port_valid[p]),
      .write_bank   (port_bank[p]),
      .write_fence  (queue_fence[p]),
      .write_drop   (queue_drop[p]),
      .write_payload(queue_payload[p]),
      .bank_request (queue_request[p]),
      .bank_second  (queue_second[p]),
      .head_drop    (queue_head_drop[p]),
      .head_bank    (queue_head_bank[p]),
      .take_first   (queue_take_first[p]),
      .take_second  (queue_take_second[p]),
      .front_n      (queue_front_n[p]),
      .first_front  (queue_first_front[p]),
      .second_front (queue_second_front[p]),
      .credit       (port_credit[p])
    );
  end

  // grants back to the queues
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      queue_take_first[p] = 1'b0;
      queue_take_second[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        bank_request[b][p] = queue_request[p][b];
        bank_second[b][p] = queue_second[p][b];
        queue_take_first[p] = queue_take_first[p] | (bank_grant[b][p] & !queue_second[p][b]);
        queue_take_second[p] = queue_take_second[p] | (bank_grant[b][p] & queue_second[p][b]);
      end
      drop_valid[p] = queue_take_first[p] & queue_head_drop[p];
    end
  end

  // bank arbiters
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank_arbiter
    l2_bank_arbiter u_arbiter (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .request       (bank_request[b]),
      .second        (bank_second[b]),
      .first_front   (queue_first_front),
      .second_front  (queue_second_front),
      .grant         (bank_grant[b]),
      .bank_credit   (bank_req_credit[b]),
      .grant_valid_q (bank_req_valid[b]),
      .grant_select_q(bank_grant_select_q[b]),
      .grant_port_q  (bank_req_port[b])
    );
  end

  // clear of every reservation, a long wire from the register block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_all_q <= 1'b0;
    end else begin
      clear_all_q <= clear_all;
    end
  end

  l2_req_xbar #(
    .WIDTH(REQ_BITS)
  ) u_req_xbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .grant_select(bank_grant_select_q),
    .front_n       (queue_front_n),
    .bank_payload  (bank_payload),
    .drop_valid    (drop_valid),
    .drop_bank     (queue_head_bank),
    .clear_all     (clear_all_q),
    .drop_core     (bank_drop_core)
  );

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank_request
    assign {bank_req_reject[b], bank_req_op[b], bank_req_word[b], bank_req_be[b], bank_req_wdata[b]} = bank_payload[b];
  end

  // response stations
  for (genvar b = 0; b < BANKS; b++) begin : gen_station
    l2_rsp_station #(
      .WIDTH(RSP_BITS)
    ) u_station (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .tag_valid   (bank_rsp_next_valid[b]),
      .tag_port    (bank_rsp_next_port[b]),
      .data_valid  (bank_rsp_valid[b]),
      .data        ({bank_rsp_err[b], bank_rsp_op[b], bank_rsp_data[b]}),
      .bank_credit (bank_rsp_credit[b]),
      .port_request(station_request[b]),
      .port_second (station_second[b]),
      .take_first  (station_take_first[b]),
      .take_second (station_take_second[b]),
      .front_n     (station_front_n[b]),
      .first_front (station_first_front[b]),
      .second_front(station_second_front[b])
    );
  end

  // grants back to the stations
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      station_take_first[b] = 1'b0;
      station_take_second[b] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        port_request[p][b] = station_request[b][p];
        port_second[p][b] = station_second[b][p];
        station_take_first[b] = station_take_first[b] | (port_grant[p][b] & !station_second[b][p]);
        station_take_second[b] = station_take_second[b] | (port_grant[p][b] & station_second[b][p]);
      end
    end
  end

  // port arbiters
  for (genvar p = 0; p < PORTS; p++) begin : gen_port_arbiter
    l2_port_arbiter u_arbiter (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .request       (port_request[p]),
      .second        (port_second[p]),
      .first_front   (station_first_front),
      .second_front  (station_second_front),
      .grant         (port_grant[p]),
      .port_credit   (out_credit[p]),
      .grant_valid_q (out_valid[p]),
      .grant_select_q(port_grant_select_q[p]),
      .grant_bank_q  (out_bank[p])
    );
  end

  l2_rsp_xbar #(
    .WIDTH(RSP_BITS)
  ) u_rsp_xbar (
    .grant_select(port_grant_select_q),
    .front_n       (station_front_n),
    .port_payload  (port_payload)
  );

  for (genvar p = 0; p < PORTS; p++) begin : gen_port_response
    assign {out_err[p], out_op[p], out_data[p]} = port_payload[p];
  end

endmodule
