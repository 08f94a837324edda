// Core half of the register ring node. A synchronized request is copied into a
// six-byte chain frame, which is shifted out onto the register chain and
// shifted back in from its far end. The returned frame holds the read data
// until the next request is taken. After a reset of either domain the half waits
// to see the request low before it takes a new one.
module bcr_ring_core
  import bcr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // handshake with the ring half
  input  logic                request,
  input  logic [1:0]          request_op,
  input  logic [10:0]         request_addr,
  input  logic [31:0]         request_data,
  output logic                acknowledge,
  output logic [31:0]         read_data,
  input  logic                ring_in_reset,

  // register chain
  output logic                chain_out_valid,
  output logic [7:0]          chain_out_data,
  input  logic                chain_in_valid,
  input  logic [7:0]          chain_in_data
);

  localparam int FRAME_W = 8 * CHAIN_BYTES;
  localparam int LAST_BYTE = CHAIN_BYTES - 1;

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    RETURN,
    ACKNOWLEDGE
  } state_t;

  state_t              state;
  logic [2:0]          byte_count;
  logic [FRAME_W-1:0]  frame;
  logic                wait_low;
  logic                drop;
  logic                take;
  logic                write;

  assign write = request_op[1];
  assign take = state == IDLE && request && !wait_low && !ring_in_reset;

  assign chain_out_data = frame[7:0];
  assign read_data = frame[FRAME_W-1:16];

  // wait for the request to fall after a reset of either domain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_low <= 1'b1;
    end else if (ring_in_reset) begin
      wait_low <= 1'b1;
    end else if (!request) begin
      wait_low <= 1'b0;
    end
  end

  // The frame has no reset, because the ring half may still load the read
  // data from it after a core reset (the acknowledge was already crossing).
  always_ff @(posedge clk) begin
    if (take) begin
      frame <= {write ? request_data : 32'd0,
                request_addr[7:0],
                write, 1'b0, 3'b000, request_addr[10:8]};
    end else if (state == SEND) begin
      frame <= {8'd0, frame[FRAME_W-1:8]};
    end else if (state == RETURN && chain_in_valid) begin
      frame <= {chain_in_data, frame[FRAME_W-1:8]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      byte_count <= '0;
      drop <= 1'b0;
      acknowledge <= 1'b0;
      chain_out_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= SEND;
            byte_count <= '0;
            drop <= 1'b0;
            chain_out_valid <= 1'b1;
          end
        end

        SEND: begin
          if (byte_count == 3'(LAST_BYTE)) begin
            state <= RETURN;
            byte_count <= '0;
            chain_out_valid <= 1'b0;
          end else begin
            byte_count <= byte_count + 1'b1;
          end
          if (ring_in_reset) begin
            drop <= 1'b1;
          end
        end

        // A ring reset lets the frame come back and drops it.
        RETURN: begin
          if (chain_in_valid) begin
            byte_count <= byte_count + 1'b1;
            if (byte_count == 3'(LAST_BYTE)) begin
              byte_count <= '0;
              if (drop || ring_in_reset) begin
                state <= IDLE;
              end else begin
                state <= ACKNOWLEDGE;
                acknowledge <= 1'b1;
              end
            end
          end
          if (ring_in_reset) begin
            drop <= 1'b1;
          end
        end

        ACKNOWLEDGE: begin
          if (!request) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: begin
        end
      endcase
    end
  end

endmodule
