// Four-state reset check of skathi_bcr, written for Icarus
module skathi_bcr_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bcr_pkg::*;

  // Lane outputs hold zero up to the fifth edge after the core domain leaves
  // reset at the second edge, so up to edge 7 counted from the release.
  localparam int LANE_ZERO_EDGES = 7;
  localparam int RESET_RING_CYCLES = 10;
  localparam int REPLY_TIMEOUT = 400;
  localparam int OUTPUTS = 7;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic [LANES*SLOTS-1:0] ts_edge_mask;
  logic [LANES*SLOTS*FINE_W-1:0] ts_fine_time;
  logic seq_valid;
  logic [SLOT_W-1:0] seq_slot;
  logic [LENGTH_W-1:0] seq_length;
  logic seq_first;
  logic log_ready;
  logic ring_in;
  logic scan_en;
  logic test_mode;
  logic [BLOCK_CHAINS-1:0] scan_in;

  logic [LANES*REC_PHASE_W-1:0] rec_phase;
  logic [LANES*REC_PERIOD_W-1:0] rec_period;
  logic [LANES*SLOTS-1:0] rec_edge_mask;
  logic [2*LANES-1:0] rec_lock;
  logic [SRAM_DATA_W-1:0] log_data;
  logic log_valid;
  logic ring_out;
  logic [BLOCK_CHAINS-1:0] scan_out;

  skathi_bcr dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ts_edge_mask(ts_edge_mask),
    .ts_fine_time(ts_fine_time),
    .rec_phase(rec_phase),
    .rec_period(rec_period),
    .rec_edge_mask(rec_edge_mask),
    .rec_lock(rec_lock),
    .seq_valid(seq_valid),
    .seq_slot(seq_slot),
    .seq_length(seq_length),
    .seq_first(seq_first),
    .log_data(log_data),
    .log_valid(log_valid),
    .log_ready(log_ready),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  // The core half periods are rounded apart so that the period is exactly
  // 8.695 ns at 1 ps resolution.
  initial begin
    clk = 1'b0;
    forever begin
      #4.347 clk = 1'b1;
      #4.348 clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // edges since the core reset pin rose
  int core_edges;

  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      core_edges <= 0;
    end else begin
      core_edges <= core_edges + 1;
    end
  end

  // output checks
  bit checking;
  bit lanes_zero;
  bit ring_quiet;
  bit [OUTPUTS-1:0] reported;
  int failures;
  int window_words;

  function automatic int unknown_bits(logic [1023:0] value, int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string phase_name();
    if (rst_n !== 1'b1 || ring_rst_n !== 1'b1) begin
      return "in reset";
    end
    return $sformatf("at core edge %0d after release", core_edges);
  endfunction

  task automatic report(int index, string name, string what);
    if (!reported[index]) begin
      $display("reset-sim: %s %s at %.3f ns, %s", name, what, $realtime, phase_name());
    end
    reported[index] = 1'b1;
    failures++;
  endtask

  task automatic check_known(int index, string name, logic [1023:0] value, int width);
    int count;
    count = unknown_bits(value, width);
    if (count != 0) begin
      report(index, name, $sformatf("has %0d of %0d bits unknown", count, width));
    end
  endtask

  task automatic check_zero(int index, string name, logic [1023:0] value, int width);
    if (unknown_bits(value, width) == 0 && value != '0) begin
      report(index, name, "is not zero");
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_known(0, "rec_lock", rec_lock, 2 * LANES);
      check_known(1, "rec_edge_mask", rec_edge_mask, LANES * SLOTS);
      check_known(2, "log_valid", log_valid, 1);
      check_known(3, "ring_out", ring_out, 1);
      check_known(4, "scan_out", scan_out, BLOCK_CHAINS);
      check_zero(2, "log_valid", log_valid, 1);
      check_zero(4, "scan_out", scan_out, BLOCK_CHAINS);
      if (ring_quiet) begin
        check_zero(3, "ring_out", ring_out, 1);
      end
      if (lanes_zero) begin
        check_zero(0, "rec_lock", rec_lock, 2 * LANES);
        check_zero(1, "rec_edge_mask", rec_edge_mask, LANES * SLOTS);
        check_known(5, "rec_phase", rec_phase, LANES * REC_PHASE_W);
        check_zero(5, "rec_phase", rec_phase, LANES * REC_PHASE_W);
        check_known(6, "rec_period", rec_period, LANES * REC_PERIOD_W);
        check_zero(6, "rec_period", rec_period, LANES * REC_PERIOD_W);
      end
      if (rec_lock[0] === 1'b1) begin
        window_words++;
      end
    end
  end

  // stimulus
  logic [51:0] frame;
  logic [51:0] reply;
  bit replied;

  initial begin
    checking = 1'b0;
    lanes_zero = 1'b0;
    ring_quiet = 1'b1;
    reported = '0;
    failures = 0;
    window_words = 0;
    replied = 1'b0;

    // Every input but the clocks starts unknown, as at power-up.
    #2.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // inputs known while both resets are asserted
    @(negedge clk);
    ts_edge_mask = {LANES{8'h55}};
    ts_fine_time = {LANES*SLOTS{8'h80}};
    seq_valid = 1'b0;
    seq_slot = '0;
    seq_length = '0;
    seq_first = 1'b0;
    log_ready = 1'b1;
    ring_in = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    @(negedge clk);
    checking = 1'b1;
    lanes_zero = 1'b1;

    // release both resets together, off every clock edge
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #7.3;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // One burst with a fresh log record, started once the core domain is out of reset.
    wait (core_edges == 3);
    @(negedge clk);
    seq_valid = 1'b1;
    seq_slot = 10'd5;
    seq_length = 4'd3;
    seq_first = 1'b1;
    @(negedge clk);
    seq_valid = 1'b0;
    seq_first = 1'b0;
  end

  always @(posedge clk) begin
    if (core_edges == LANE_ZERO_EDGES) begin
      lanes_zero <= 1'b0;
    end
  end

  // Read of the top's ID register over the ring, once the ring domain is out of reset
  initial begin
    frame = '0;
    frame[7:6] = 2'd1;
    wait (ring_rst_n === 1'b1);
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in = 1'b1;
    for (int i = 0; i < 52; i++) begin
      @(negedge ring_clk);
      ring_in = frame[i];
    end
    @(negedge ring_clk);
    ring_in = 1'b0;
    ring_quiet = 1'b0;

    for (int waited = 0; waited < REPLY_TIMEOUT && !replied; waited++) begin
      @(negedge ring_clk);
      replied = ring_out === 1'b1;
    end
    if (replied) begin
      for (int i = 0; i < 52; i++) begin
        @(negedge ring_clk);
        reply[i] = ring_out;
      end
      $display("reset-sim: ring read of ID returned 0x%h with ack %b", reply[50:19], reply[51]);
    end
    repeat (4) @(negedge ring_clk);
    finish_run();
  end

  // verdict
  task automatic finish_run();
    checking = 1'b0;
    if (!replied) begin
      $display("reset-sim: ring_out gave no reply to a read of ID");
      failures++;
    end
    if (window_words != 4) begin
      $display("reset-sim: rec_lock marked %0d words of lane 0 as in a window, expected 4", window_words);
      failures++;
    end
    if (failures == 0) begin
      $display("reset-sim: PASS");
      $finish;
    end
    $display("reset-sim: FAIL");
    $fatal(1);
  endtask

endmodule
