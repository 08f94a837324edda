// Burst-window generator. A read command is registered, checked against the
// spacing of the last taken burst and queued with the cycle of its
// announcement, counted on a free-running cycle counter. The queue head is
// announced three cycles before the burst, and the announcement then walks down
// a short delay line that starts the word flags of the burst.
module bcr_window
  import bcr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // command port
  input  logic                 seq_valid,
  input  logic [SLOT_W-1:0]    seq_slot,
  input  logic [LENGTH_W-1:0]  seq_length,
  input  logic                 seq_first,

  // configuration
  input  logic [LATENCY_W-1:0] read_latency,
  input  logic                 enable,
  output logic                 dropped,

  // window bus
  output logic                 win_ann,
  output logic [SLOT_W-1:0]    win_slot,
  output logic                 win_first,
  output logic                 win_active,
  output logic                 win_start,
  output logic                 win_end,
  output logic [SLOT_W-1:0]    burst_slot
);

  localparam int QUEUE_DEPTH = 16;
  localparam int POINTER_W = $clog2(QUEUE_DEPTH);
  localparam int TIME_COUNT_W = 6;

  typedef struct packed {
    logic [TIME_COUNT_W-1:0] fire_time;
    logic [SLOT_W-1:0]       slot;
    logic [LENGTH_W-1:0]     length;
    logic                    first;
  } entry_t;

  logic                    command_valid;
  logic                    command_enabled;
  logic [SLOT_W-1:0]       command_slot;
  logic [LENGTH_W-1:0]     command_length;
  logic                    command_first;
  logic [LATENCY_W-1:0]    command_latency;

  logic [TIME_COUNT_W-1:0] now;
  logic [TIME_COUNT_W-1:0] gap;
  logic [TIME_COUNT_W-1:0] lead;
  logic [TIME_COUNT_W-1:0] busy_span;
  logic                    taken;

  entry_t                  queue [QUEUE_DEPTH];
  entry_t                  command_entry;
  entry_t                  head;
  logic [POINTER_W-1:0]    write_pointer;
  logic [POINTER_W-1:0]    read_pointer;
  logic [POINTER_W:0]      fill;
  logic                    fire;

  logic [LENGTH_W-1:0]     announce_length;
  logic                    delay_valid [2];
  logic [LENGTH_W-1:0]     delay_length [2];
  logic [SLOT_W-1:0]       delay_slot [2];
  logic [LENGTH_W-1:0]     words_left;

  // command register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_enabled <= 1'b0;
      command_slot <= '0;
      command_length <= '0;
      command_first <= 1'b0;
      command_latency <= LATENCY_W'(LATENCY_MIN);
    end else begin
      command_valid <= seq_valid;
      command_enabled <= enable;
      command_slot <= seq_slot;
      command_length <= seq_length;
      command_first <= seq_first;
      command_latency <= read_latency;
    end
  end

  // Spacing check. The command sits one cycle after its pins, so its burst
  // starts lead = L-1 cycles from now, and gap is the smallest lead that keeps
  // two cycles to the last start and clears the last burst's end.
  assign lead = TIME_COUNT_W'(command_latency) - 1'b1;
  assign taken = command_valid && command_enabled && lead >= gap;
  assign dropped = command_valid && !taken;
  assign busy_span = (command_length == '0) ? TIME_COUNT_W'(2) : TIME_COUNT_W'(command_length) + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
      gap <= '0;
    end else begin
      now <= now + 1'b1;
      if (taken) begin
        gap <= lead + busy_span - 1'b1;
      end else if (gap != '0) begin
        gap <= gap - 1'b1;
      end
    end
  end

  // command queue, in burst order
  assign head = queue[read_pointer];
  assign fire = fill != '0 && head.fire_time == now;

  assign command_entry.fire_time = now + lead - TIME_COUNT_W'(ANNOUNCE_LEAD + 1);
  assign command_entry.slot = command_slot;
  assign command_entry.length = command_length;
  assign command_entry.first = command_first;

  always_ff @(posedge clk) begin
    if (taken) begin
      queue[write_pointer] <= command_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (taken) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (fire) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + (POINTER_W+1)'(taken) - (POINTER_W+1)'(fire);
    end
  end

  // announcement
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_ann <= 1'b0;
      win_slot <= '0;
      win_first <= 1'b0;
      announce_length <= '0;
    end else begin
      win_ann <= fire;
      if (fire) begin
        win_slot <= head.slot;
        win_first <= head.first;
        announce_length <= head.length;
      end
    end
  end

  // announcement to first word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        delay_valid[i] <= 1'b0;
        delay_length[i] <= '0;
        delay_slot[i] <= '0;
      end
    end else begin
      delay_valid[0] <= win_ann;
      delay_length[0] <= announce_length;
      delay_slot[0] <= win_slot;
      delay_valid[1] <= delay_valid[0];
      delay_length[1] <= delay_length[0];
      delay_slot[1] <= delay_slot[0];
    end
  end

  // word flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_active <= 1'b0;
      win_start <= 1'b0;
      win_end <= 1'b0;
      words_left <= '0;
      burst_slot <= '0;
    end else if (delay_valid[1]) begin
      win_active <= 1'b1;
      win_start <= 1'b1;
      win_end <= delay_length[1] == '0;
      words_left <= delay_length[1];
      burst_slot <= delay_slot[1];
    end else if (words_left != '0) begin
      win_active <= 1'b1;
      win_start <= 1'b0;
      win_end <= words_left == LENGTH_W'(1);
      words_left <= words_left - 1'b1;
    end else begin
      win_active <= 1'b0;
      win_start <= 1'b0;
      win_end <= 1'b0;
    end
  end

endmodule
