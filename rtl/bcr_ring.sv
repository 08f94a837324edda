// Register ring node: the ring_clk half, the core half and the crossing between
// them. Request and acknowledge cross as a four-phase handshake while the frame
// fields and the read data are held. Each reset sets a flag in the other
// domain asynchronously, and the synchronized flag clears that side's access.
module bcr_ring (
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

  logic        request;
  logic        request_sync;
  logic [1:0]  request_op;
  logic [10:0] request_addr;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [31:0] read_data;

  logic        core_reset_flag;
  logic        core_in_reset;
  logic        ring_reset_flag;
  logic        ring_in_reset;

  // handshake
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

  // Reset flags. Each is set by the other domain's reset and cleared by its
  // own clock, and its synchronizer starts at 1 so that after its own reset a
  // domain treats the other as in reset until the flag is seen clear.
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

  // halves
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
    .read_data(read_data),
    .core_in_reset(core_in_reset)
  );

  bcr_ring_core u_core (
    .clk(clk),
    .rst_n(rst_n),
    .request(request_sync),
    .request_op(request_op),
    .request_addr(request_addr),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .ring_in_reset(ring_in_reset),
    .chain_out_valid(chain_out_valid),
    .chain_out_data(chain_out_data),
    .chain_in_valid(chain_in_valid),
    .chain_in_data(chain_in_data)
  );

endmodule
