// Node of the internal register chain. Bytes pass through a six-stage shift
// register. In the cycle that the last byte of a frame for this node is on the
// input, the frame is decoded from the stages, and at the next edge the done
// flag and, for a read, the register value are put into the bytes in flight.
module bcr_reg_node
  import bcr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [NODE_W-1:0] node_id,
  input  logic in_valid,
  input  logic [7:0] in_data,
  output logic out_valid,
  output logic [7:0] out_data,
  output logic reg_write,
  output logic reg_read,
  output logic [INDEX_W-1:0] reg_index,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam int LAST_BYTE = CHAIN_BYTES - 1;

  // stage 0 holds the byte that entered last
  logic [CHAIN_BYTES-1:0] stage_valid;
  logic [7:0] stage_data [CHAIN_BYTES];
  logic [2:0] byte_count;

  logic frame_end;
  logic frame_hit;
  logic frame_write;
  logic [7:0] header;

  // byte position inside the frame on the input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= '0;
    end else if (!in_valid || byte_count == 3'(LAST_BYTE)) begin
      byte_count <= '0;
    end else begin
      byte_count <= byte_count + 3'd1;
    end
  end

  // decode
  assign header = stage_data[LAST_BYTE-1];
  assign frame_end = in_valid && byte_count == 3'(LAST_BYTE);
  assign frame_hit = frame_end && header[NODE_W-1:0] == node_id;
  assign frame_write = header[7];

  assign reg_write = frame_hit && frame_write;
  assign reg_read = frame_hit && !frame_write;
  assign reg_index = stage_data[LAST_BYTE-2];
  assign reg_wdata = {in_data, stage_data[0], stage_data[1], stage_data[2]};

  // delay line, with done and read data put in as the frame leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      for (int i = 0; i < CHAIN_BYTES; i++) begin
        stage_data[i] <= '0;
      end
    end else begin
      stage_valid <= {stage_valid[CHAIN_BYTES-2:0], in_valid};
      stage_data[0] <= in_data;
      for (int i = 1; i < CHAIN_BYTES; i++) begin
        stage_data[i] <= stage_data[i-1];
      end

      if (frame_hit) begin
        stage_data[LAST_BYTE] <= header | 8'h40;
      end

      if (reg_read) begin
        stage_data[0] <= reg_rdata[31:24];
        stage_data[1] <= reg_rdata[23:16];
        stage_data[2] <= reg_rdata[15:8];
        stage_data[3] <= reg_rdata[7:0];
      end
    end
  end

  assign out_valid = stage_valid[LAST_BYTE];
  assign out_data = stage_data[LAST_BYTE];

endmodule
