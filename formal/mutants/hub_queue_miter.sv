// Miter of l2_hub_queue against l2_hub_queue_mutant, in the hub's surroundings
module hub_queue_miter
  import l2_pkg::*;
#(
  parameter int WIDTH = 88
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 write_valid,
  input  logic [BANK_BITS-1:0] write_bank,
  input  logic                 write_fence,
  input  logic                 write_drop,
  input  logic [WIDTH-1:0]     write_payload,
  input  logic                 take_first,
  input  logic                 take_second
);

  // Every input reaches the queues through a flop of clk, as the port strip and the arbiters drive them, so that
  // nothing changes between rising edges while the clock gates' latches are open.
  logic                 rst_n_q;
  logic                 write_valid_q;
  logic [BANK_BITS-1:0] write_bank_q;
  logic                 write_fence_q;
  logic                 write_drop_q;
  logic [WIDTH-1:0]     write_payload_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    write_valid_q <= write_valid;
    write_bank_q <= write_bank;
    write_fence_q <= write_fence;
    write_drop_q <= write_drop;
    write_payload_q <= write_payload;
  end

  // the two copies
  logic [1:0][BANKS-1:0]           bank_request;
  logic [1:0][BANKS-1:0]           bank_second;
  logic [1:0]                      head_drop;
  logic [1:0][BANK_BITS-1:0]       head_bank;
  logic [1:0][1:0][WIDTH-1:0]      front_n;
  logic [1:0]                      first_front;
  logic [1:0]                      second_front;
  logic [1:0][1:0]                 credit;

  l2_hub_queue #(
    .WIDTH(WIDTH)
  ) u_original (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (1'b0),
    .write_valid  (write_valid_q),
    .write_bank   (write_bank_q),
    .write_fence  (write_fence_q),
    .write_drop   (write_drop_q),
    .write_payload(write_payload_q),
    .bank_request (bank_request[0]),
    .bank_second  (bank_second[0]),
    .head_drop    (head_drop[0]),
    .head_bank    (head_bank[0]),
    .take_first   (take_first),
    .take_second  (take_second),
    .front_n      (front_n[0]),
    .first_front  (first_front[0]),
    .second_front (second_front[0]),
    .credit       (credit[0])
  );

  l2_hub_queue_mutant #(
    .WIDTH(WIDTH)
  ) u_mutant (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (1'b0),
    .write_valid  (write_valid_q),
    .write_bank   (write_bank_q),
    .write_fence  (write_fence_q),
    .write_drop   (write_drop_q),
    .write_payload(write_payload_q),
    .bank_request (bank_request[1]),
    .bank_second  (bank_second[1]),
    .head_drop    (head_drop[1]),
    .head_bank    (head_bank[1]),
    .take_first   (take_first),
    .take_second  (take_second),
    .front_n      (front_n[1]),
    .first_front  (first_front[1]),
    .second_front (second_front[1]),
    .credit       (credit[1])
  );

  // port strip credits, as l2_port_req counts them
  logic [2:0] credits = 3'(HUB_QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      credits <= 3'(HUB_QUEUE_DEPTH);
    end else begin
      credits <= credits - 3'(write_valid_q) + 3'(credit[0][0]) + 3'(credit[0][1]);
    end
  end

  // The grants come straight from the bank arbiters and stay free in every step, since the queues only sample them
  // at the edge. A bank takes the oldest entry only as its candidate, and the second-oldest only when so flagged.
  always_comb begin
    assume (!write_drop_q || write_fence_q);
    assume (!write_valid_q || credits != '0);
    assume (!take_first || |(bank_request[0] & ~bank_second[0]));
    assume (!take_second || |bank_second[0]);
  end

  // front slot reads of the request mux, one cycle after the grant
  logic read_first_q;
  logic read_second_q;
  logic slot_first_q;
  logic slot_second_q;

  always_ff @(posedge clk) begin
    read_first_q <= rst_n_q & take_first;
    read_second_q <= rst_n_q & take_second;
    slot_first_q <= first_front[0];
    slot_second_q <= second_front[0];
  end

  // compare once a reset edge has passed
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      checking <= 1'b1;
    end
  end

  always_comb begin
    if (checking) begin
      assert (bank_request[0] == bank_request[1]);
      assert (bank_second[0] == bank_second[1]);
      assert (head_drop[0] == head_drop[1]);
      assert (first_front[0] == first_front[1]);
      assert (second_front[0] == second_front[1]);
      assert (credit[0] == credit[1]);
      assert (!(take_first && head_drop[0]) || head_bank[0] == head_bank[1]);
      assert (!read_first_q || front_n[0][slot_first_q] == front_n[1][slot_first_q]);
      assert (!read_second_q || front_n[0][slot_second_q] == front_n[1][slot_second_q]);
    end
  end

endmodule
