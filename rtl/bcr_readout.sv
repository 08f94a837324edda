// Log readout. A run reads both halves of each record in slot order, one read
// at a time, from the partition picked at the start of the run. Read requests
// leave from registers on the north partition's port of the column, and the
// returned beats are written straight into a four-beat buffer that feeds the
// valid/ready port.
module bcr_readout
  import bcr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // run control
  input  logic                    go,
  input  logic [1:0]              partition,
  input  logic [SLOT_W-1:0]       start_slot,
  input  logic [SLOT_W:0]         record_count,
  output logic                    busy,

  // read requests, west and east column
  output logic                    west_req,
  output logic                    east_req,
  output logic                    rd_south,
  output logic                    rd_half,
  output logic [SLOT_W-1:0]       rd_slot,
  input  logic                    west_rvalid,
  input  logic [SRAM_DATA_W-1:0]  west_rdata,
  input  logic                    east_rvalid,
  input  logic [SRAM_DATA_W-1:0]  east_rdata,

  // readout port
  output logic [SRAM_DATA_W-1:0]  log_data,
  output logic                    log_valid,
  input  logic                    log_ready
);

  localparam int BUFFER_BEATS = 4;
  localparam int READS_W = SLOT_W + 2;

  logic [1:0]              run_partition;
  logic [SLOT_W-1:0]       next_slot;
  logic                    next_half;
  logic [READS_W-1:0]      reads_left;
  logic [READS_W-1:0]      run_reads;
  logic                    in_flight;
  logic                    issue;

  logic [SRAM_DATA_W-1:0]  buffer [BUFFER_BEATS];
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [2:0]              beats;
  logic                    beat_in;
  logic [SRAM_DATA_W-1:0]  beat_data;
  logic                    beat_out;

  // A count of zero asks for all 1024 records.
  assign run_reads = (record_count == '0) ? READS_W'(2 * (1 << SLOT_W)) : {record_count, 1'b0};

  assign issue = busy && reads_left != '0 && !in_flight && beats <= 3'd3;

  assign beat_in = in_flight && (run_partition[0] ? east_rvalid : west_rvalid);
  assign beat_data = run_partition[0] ? east_rdata : west_rdata;
  assign beat_out = log_valid && log_ready;

  // run state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      run_partition <= '0;
      next_slot <= '0;
      next_half <= 1'b0;
      reads_left <= '0;
      in_flight <= 1'b0;
    end else begin
      if (go && !busy) begin
        busy <= 1'b1;
        run_partition <= partition;
        next_slot <= start_slot;
        next_half <= 1'b0;
        reads_left <= run_reads;
      end else if (beat_in && reads_left == '0) begin
        busy <= 1'b0;
      end

      if (issue) begin
        in_flight <= 1'b1;
        reads_left <= reads_left - 1'b1;
        next_half <= !next_half;
        if (next_half) begin
          next_slot <= next_slot + 1'b1;
        end
      end else if (beat_in) begin
        in_flight <= 1'b0;
      end
    end
  end

  // request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_req <= 1'b0;
      east_req <= 1'b0;
      rd_south <= 1'b0;
      rd_half <= 1'b0;
      rd_slot <= '0;
    end else begin
      west_req <= issue && !run_partition[0];
      east_req <= issue && run_partition[0];
      if (issue) begin
        rd_south <= run_partition[1];
        rd_half <= next_half;
        rd_slot <= next_slot;
      end
    end
  end

  // beat buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < BUFFER_BEATS; i++) begin
        buffer[i] <= '0;
      end
      write_pointer <= '0;
      read_pointer <= '0;
      beats <= '0;
    end else begin
      if (beat_in) begin
        buffer[write_pointer] <= beat_data;
        write_pointer <= write_pointer + 1'b1;
      end
      if (beat_out) begin
        read_pointer <= read_pointer + 1'b1;
      end
      beats <= beats + 3'(beat_in) - 3'(beat_out);
    end
  end

  assign log_valid = beats != '0;
  assign log_data = buffer[read_pointer];

endmodule
