// Ring half of the register ring node, on ring_clk. One 52-bit register
// receives a frame, holds it while the core domain carries out an access for
// this node, and shifts it out again behind a new start bit. Frames for other
// nodes, and frames for this node while the core domain is in reset, leave
// at once.
module bcr_ring_serial (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // serial ring
  input  logic        ring_in,
  output logic        ring_out,

  // handshake with the core half
  output logic        request,
  output logic [1:0]  request_op,
  output logic [10:0] request_addr,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        core_in_reset
);

  localparam int FRAME_W = 52;
  localparam int HOP_W = 6;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    WAIT_ACK_LOW,
    REQUEST,
    SEND
  } state_t;

  state_t              state;
  logic [5:0]          bit_count;
  logic [FRAME_W-1:0]  frame;
  logic                frame_done;
  logic                for_node;
  logic                start_seen;

  logic                leave;
  logic                leave_ack;
  logic                leave_data;

  assign request_op = frame[7:6];
  assign request_addr = frame[18:8];
  assign request_data = frame[50:19];

  assign frame_done = bit_count == 6'(FRAME_W);
  assign for_node = frame[HOP_W-1:0] == '0 && (request_op == OP_READ || request_op == OP_WRITE);

  // a start bit is looked for while idle and in the edge that ends a send
  assign start_seen = ring_in && (state == IDLE || (state == SEND && frame_done));

  // When and how the frame leaves: at once for a pass-through, with the ack
  // of the access, or with ack cleared when the core domain is in reset.
  always_comb begin
    leave = 1'b0;
    leave_ack = frame[FRAME_W-1];
    leave_data = 1'b0;
    case (state)
      RECEIVE: begin
        if (frame_done && !(for_node && !core_in_reset)) begin
          leave = 1'b1;
          if (for_node) begin
            leave_ack = 1'b0;
          end
        end
      end
      REQUEST: begin
        if (core_in_reset) begin
          leave = 1'b1;
          leave_ack = 1'b0;
        end else if (acknowledge) begin
          leave = 1'b1;
          leave_ack = 1'b1;
          leave_data = request_op == OP_READ;
        end
      end
      default: begin
      end
    endcase
  end

  // The frame has no reset, because the core half may still take the request
  // fields from it after a ring reset (the request was already crossing).
  always_ff @(posedge ring_clk) begin
    if (leave) begin
      frame[HOP_W-1:0] <= frame[HOP_W-1:0] - 1'b1;
      frame[FRAME_W-1] <= leave_ack;
      if (leave_data) begin
        frame[50:19] <= read_data;
      end
    end else if (state == RECEIVE && !frame_done) begin
      frame <= {ring_in, frame[FRAME_W-1:1]};
    end else if (state == SEND && !frame_done) begin
      frame <= {1'b0, frame[FRAME_W-1:1]};
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      bit_count <= '0;
      request <= 1'b0;
      ring_out <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_seen) begin
            state <= RECEIVE;
            bit_count <= '0;
          end
        end

        RECEIVE: begin
          if (!frame_done) begin
            bit_count <= bit_count + 1'b1;
          end else if (!leave) begin
            if (acknowledge) begin
              state <= WAIT_ACK_LOW;
            end else begin
              state <= REQUEST;
              request <= 1'b1;
            end
          end
        end

        WAIT_ACK_LOW: begin
          if (!acknowledge) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end

        SEND: begin
          if (!frame_done) begin
            ring_out <= frame[0];
            bit_count <= bit_count + 1'b1;
          end else begin
            ring_out <= 1'b0;
            bit_count <= '0;
            if (start_seen) begin
              state <= RECEIVE;
            end else begin
              state <= IDLE;
            end
          end
        end

        default: begin
        end
      endcase

      // start bit and the edited frame
      if (leave) begin
        state <= SEND;
        bit_count <= '0;
        request <= 1'b0;
        ring_out <= 1'b1;
      end
    end
  end

endmodule
