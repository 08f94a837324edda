// Ring node for the reset crossing bench, with wire delays on the crossing.
//
// This is a copy of bcr_ring's wiring (its four synchronizers, its two reset
// flags and its two halves), because bcr_ring joins the halves directly and
// leaves no place for a delay. The only change is a transport delay on each
// of the 45 request field bits into the core half and on each of the 32 read
// data bits into the ring half, set per bit by the bench in field_delay and
// read_delay. The bench runs the real bcr_ring beside this copy and requires
// the same outputs while every delay is zero, so the copy cannot drift from it
// unseen.
module reset_crossing_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // serial ring
  input  logic        ring_in,
  output logic        ring_out,

  // register chain
  output logic        chain_out_valid,
  output logic [7:0]  chain_out_data,
  input  logic        chain_in_valid,
  input  logic [7:0]  chain_in_data
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int FIELD_BITS = 45;

  // per bit, in ns: {data[31:0], addr[10:0], op[1:0]} from bit 0 up
  realtime field_delay [FIELD_BITS];
  realtime read_delay [32];

  logic        request;
  logic        request_sync;
  logic [1:0]  request_op;
  logic [10:0] request_addr;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [31:0] read_data;

  // the same fields where the other half takes them
  logic [FIELD_BITS-1:0] fields_sent;
  logic [FIELD_BITS-1:0] fields_taken;
  logic [31:0] read_data_taken;

  logic        core_reset_flag;
  logic        core_in_reset;
  logic        ring_reset_flag;
  logic        ring_in_reset;

  initial begin
    for (int i = 0; i < FIELD_BITS; i++) field_delay[i] = 0.0;
    for (int i = 0; i < 32; i++) read_delay[i] = 0.0;
  end

  // Transport delays: every change arrives after its bit's delay, however
  // close behind the one before.
  assign fields_sent = {request_data, request_addr, request_op};

  for (genvar i = 0; i < FIELD_BITS; i++) begin : g_field
    always @(fields_sent[i]) fields_taken[i] <= #(field_delay[i]) fields_sent[i];
  end

  for (genvar i = 0; i < 32; i++) begin : g_read
    always @(read_data[i]) read_data_taken[i] <= #(read_delay[i]) read_data[i];
  end

  // handshake, as in bcr_ring
  bcr_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  bcr_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // reset flags, as in bcr_ring
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_flag <= 1'b1;
    end else begin
      core_reset_flag <= 1'b0;
    end
  end

  bcr_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_reset_flag),
    .q(core_in_reset)
  );

  always_ff @(posedge clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_reset_flag <= 1'b1;
    end else begin
      ring_reset_flag <= 1'b0;
    end
  end

  bcr_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ring_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ring_reset_flag),
    .q(ring_in_reset)
  );

  // halves, with the delayed fields and read data
  bcr_ring_serial u_serial (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .request(request),
    .request_op(request_op),
    .request_addr(request_addr),
    .request_data(request_data),
    .acknowledge(acknowledge_sync),
    .read_data(read_data_taken),
    .core_in_reset(core_in_reset)
  );

  bcr_ring_core u_core (
    .clk(clk),
    .rst_n(rst_n),
    .request(request_sync),
    .request_op(fields_taken[1:0]),
    .request_addr(fields_taken[12:2]),
    .request_data(fields_taken[44:13]),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .ring_in_reset(ring_in_reset),
    .chain_out_valid(chain_out_valid),
    .chain_out_data(chain_out_data),
    .chain_in_valid(chain_in_valid),
    .chain_in_data(chain_in_data)
  );

endmodule
