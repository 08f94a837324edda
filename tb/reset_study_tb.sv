// Reset study bench. We release rst_n just before a clk edge while the bound
// reset_study_watch instances resolve that release early or late by the
// pattern, and run skathi_bcr against bcr_model from the top's first cycle out
// of reset. Every output port is compared cycle by cycle, and the edges at which
// the top and each partition leave reset are checked against the expected lag.
module reset_study_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bcr_pkg::*;
  import reset_study_pkg::*;

  localparam realtime CLK_PERIOD = 8.695;
  localparam realtime RING_PERIOD = 40.0;
  localparam int READ_LATENCY = 8;
  localparam int READOUT_START = 5;
  localparam int READOUT_RECORDS = 3;

  // Ports

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic [127:0] ts_edge_mask;
  logic [1023:0] ts_fine_time;
  logic seq_valid;
  logic [9:0] seq_slot;
  logic [3:0] seq_length;
  logic seq_first;
  logic log_ready;
  logic ring_in;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;

  logic [175:0] rec_phase, model_rec_phase;
  logic [191:0] rec_period, model_rec_period;
  logic [127:0] rec_edge_mask, model_rec_edge_mask;
  logic [31:0] rec_lock, model_rec_lock;
  logic [63:0] log_data, model_log_data;
  logic log_valid, model_log_valid;
  logic ring_out, model_ring_out;
  logic [19:0] scan_out, model_scan_out;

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

  bcr_model model (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ts_edge_mask(ts_edge_mask),
    .ts_fine_time(ts_fine_time),
    .rec_phase(model_rec_phase),
    .rec_period(model_rec_period),
    .rec_edge_mask(model_rec_edge_mask),
    .rec_lock(model_rec_lock),
    .seq_valid(seq_valid),
    .seq_slot(seq_slot),
    .seq_length(seq_length),
    .seq_first(seq_first),
    .log_data(model_log_data),
    .log_valid(model_log_valid),
    .log_ready(log_ready),
    .ring_in(ring_in),
    .ring_out(model_ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(model_scan_out)
  );

  // Clocks

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Settings and results

  int pattern;
  int lag;
  realtime ahead;
  int mismatches;
  bit seen[string];
  string part_names[4] = '{"u_quad_nw", "u_quad_ne", "u_quad_sw", "u_quad_se"};
  string readout_part;

  function automatic void report(string message);
    mismatches++;
    $display("reset-study: MISMATCH pattern %0d %s", pattern, message);
  endfunction

  // Edges and reset releases. Each *_edge holds the index of the clk edge that
  // raised its signal, and stays -1 until then.

  int edges;
  int rise_edge;
  int first_edge;
  int top_edge;
  int model_edge;
  int part_edge[4];
  logic part_reset_n[4];

  assign part_reset_n[0] = dut.u_quad_nw.rst_sync_n;
  assign part_reset_n[1] = dut.u_quad_ne.rst_sync_n;
  assign part_reset_n[2] = dut.u_quad_sw.rst_sync_n;
  assign part_reset_n[3] = dut.u_quad_se.rst_sync_n;

  always @(posedge clk) edges <= edges + 1;

  function automatic string edge_name(int edge_index);
    if (first_edge < 0) return $sformatf("edge %0d", edge_index);
    if (edge_index < first_edge) return $sformatf("F-%0d", first_edge - edge_index);
    return $sformatf("F+%0d", edge_index - first_edge);
  endfunction

  task automatic observe_resets();
    if (rise_edge < 0) return;
    if (first_edge < 0 && dut.u_core_reset.u_sync.first_stage === 1'b1) first_edge = edges;
    if (top_edge < 0 && dut.core_rst_n === 1'b1) top_edge = edges;
    if (model_edge < 0 && model.core_reset_n === 1'b1) model_edge = edges;
    for (int p = 0; p < 4; p++) begin
      if (part_edge[p] < 0 && part_reset_n[p] === 1'b1) part_edge[p] = edges;
    end
  endtask

  task automatic check_resets();
    if (first_edge < 0 || top_edge < 0 || model_edge < 0) begin
      report($sformatf("part top never left reset (first stage %0d, core_rst_n %0d, model %0d)",
                       first_edge, top_edge, model_edge));
      return;
    end
    if (first_edge != rise_edge && first_edge != rise_edge + 1)
      report($sformatf("part u_core_reset first stage took 1 at edge %0d, rst_n rose before edge %0d",
                       first_edge, rise_edge));
    if (top_edge != first_edge + 1)
      report($sformatf("cycle %0d part top left reset dut %s expected F+1", top_edge - first_edge - 1,
                       edge_name(top_edge)));
    if (model_edge != top_edge)
      report($sformatf("cycle %0d part model left reset model %s expected %s", model_edge - first_edge - 1,
                       edge_name(model_edge), edge_name(top_edge)));
    for (int p = 0; p < 4; p++) begin
      if (part_edge[p] < 0)
        report($sformatf("part %s never left reset", part_names[p]));
      else if (part_edge[p] != first_edge + 1 + lag)
        report($sformatf("cycle %0d part %s left reset dut %s expected F+%0d", part_edge[p] - first_edge - 1,
                         part_names[p], edge_name(part_edge[p]), 1 + lag));
    end
  endtask

  // The model's first stage goes late with the top's, forced the same way
  string top_sync;

  initial top_sync = {$sformatf("%m"), ".dut.u_core_reset.u_sync"};

  task automatic follow_top_sync();
    bit near;
    @(posedge clk);
    near = 1'b0;
    foreach (near_names[i]) begin
      if (near_names[i] == top_sync) near = 1'b1;
    end
    if (!near || !goes_late(top_sync)) return;
    force model.core_sync_first = 1'b0;
    @(negedge clk);
    release model.core_sync_first;
  endtask

  // Traffic. Each lane has its own first edge and a UI a little off 256 u,
  // counted in u/128. The word before each burst start carries no edge, so
  // that the default preamble relocks every lane at the start.

  typedef struct {
    int cycle;
    int slot;
    int length;
    bit first;
  } command_t;

  command_t commands[4] = '{
    '{0, READOUT_START, 4, 1'b1},
    '{5, READOUT_START + 1, 3, 1'b1},
    '{9, READOUT_START, 5, 1'b0},
    '{15, READOUT_START + 2, 2, 1'b1}
  };

  longint lane_start[16];
  longint lane_ui[16];

  function automatic bit preamble_gap(int cycle);
    foreach (commands[i]) begin
      if (cycle == commands[i].cycle + READ_LATENCY - 1) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic make_word(int cycle, output logic [127:0] mask, output logic [1023:0] fine);
    longint position;
    mask = '0;
    fine = '0;
    for (int n = 0; n < 16; n++) begin
      for (int k = 0; k < 8; k++) begin
        position = lane_start[n] + longint'(8 * cycle + k) * lane_ui[n];
        fine[64 * n + 8 * k +: 8] = 8'((position >>> 7) - 256 * longint'(8 * cycle + k));
        mask[8 * n + k] = !preamble_gap(cycle) && (n + 3 * cycle + k) % 7 != 0;
      end
    end
  endtask

  task automatic drive(int cycle);
    logic [127:0] mask;
    logic [1023:0] fine;
    make_word(cycle, mask, fine);
    ts_edge_mask <= mask;
    ts_fine_time <= fine;
    log_ready <= cycle % 3 != 2;
    seq_valid <= 1'b0;
    foreach (commands[i]) begin
      if (commands[i].cycle == cycle) begin
        seq_valid <= 1'b1;
        seq_slot <= 10'(commands[i].slot);
        seq_length <= 4'(commands[i].length - 1);
        seq_first <= commands[i].first;
      end
    end
  endtask

  // Comparison

  function automatic int field(logic [1023:0] bus, int width, int index);
    return int'((bus >> (width * index)) & ((1024'(1) << width) - 1));
  endfunction

  task automatic compare_lanes(string port, int cycle, logic [1023:0] got, logic [1023:0] want, int width);
    string key;
    for (int n = 0; n < 16; n++) begin
      if (field(got, width, n) != field(want, width, n)) begin
        key = {port, " ", part_names[2 * (n / 8) + n % 2]};
        if (!seen.exists(key)) begin
          seen[key] = 1'b1;
          report($sformatf("cycle %0d port %s part %s lane %0d dut 0x%0h model 0x%0h", cycle, port,
                           part_names[2 * (n / 8) + n % 2], n, field(got, width, n), field(want, width, n)));
        end else begin
          mismatches++;
        end
      end
    end
  endtask

  task automatic compare_port(string port, string part, int cycle, logic [63:0] got, logic [63:0] want);
    string key;
    if (got === want) return;
    key = {port, " ", part};
    if (!seen.exists(key)) begin
      seen[key] = 1'b1;
      report($sformatf("cycle %0d port %s part %s dut 0x%0h model 0x%0h", cycle, port, part, got, want));
    end else begin
      mismatches++;
    end
  endtask

  bit judge;
  bit judge_ring;
  bit traffic;
  int cycle_now;
  int locked_cycles;
  int window_cycles;

  always @(negedge clk) begin
    observe_resets();
    if (top_edge >= 0) cycle_now = edges - top_edge;
    else if (rise_edge >= 0) cycle_now = edges - rise_edge - 1;

    if (judge) begin
      compare_lanes("rec_phase", cycle_now, 1024'(rec_phase), 1024'(model_rec_phase), REC_PHASE_W);
      compare_lanes("rec_period", cycle_now, 1024'(rec_period), 1024'(model_rec_period), REC_PERIOD_W);
      compare_lanes("rec_edge_mask", cycle_now, 1024'(rec_edge_mask), 1024'(model_rec_edge_mask), SLOTS);
      compare_lanes("rec_lock", cycle_now, 1024'(rec_lock), 1024'(model_rec_lock), 2);
      compare_port("log_valid", readout_part, cycle_now, 64'(log_valid), 64'(model_log_valid));
      if (model_log_valid === 1'b1) compare_port("log_data", readout_part, cycle_now, log_data, model_log_data);
      if ((rec_lock & 32'hAAAA_AAAA) != 0) locked_cycles++;
      if ((rec_lock & 32'h5555_5555) != 0) window_cycles++;
    end

    if (top_edge >= 0) traffic = 1'b1;
    if (traffic) drive(cycle_now);
  end

  always @(negedge ring_clk) begin
    if (judge_ring) compare_port("ring_out", "top", cycle_now, 64'(ring_out), 64'(model_ring_out));
  end

  int beats;
  int beats_total;

  always @(posedge clk) begin
    if (log_valid === 1'b1 && log_ready) begin
      beats++;
      beats_total++;
    end
  end

  // Ring master

  task automatic ring_write(int node, int index, logic [31:0] data);
    logic [51:0] frame;
    logic [51:0] back;
    int waited;

    frame = '0;
    frame[7:6] = 2'd2;
    frame[18:8] = {3'(node), 8'(index)};
    frame[50:19] = data;

    @(negedge ring_clk);
    ring_in = 1'b1;
    for (int i = 0; i < 52; i++) begin
      @(negedge ring_clk);
      ring_in = frame[i];
    end
    @(negedge ring_clk);
    ring_in = 1'b0;

    waited = 0;
    while (ring_out !== 1'b1) begin
      if (waited == 2000) begin
        report($sformatf("cycle %0d port ring_out part top write node %0d index 0x%0h never came back",
                         cycle_now, node, index));
        return;
      end
      @(negedge ring_clk);
      waited++;
    end
    for (int i = 0; i < 52; i++) begin
      @(negedge ring_clk);
      back[i] = ring_out;
    end
    if (back[51] !== 1'b1)
      report($sformatf("cycle %0d port ring_out part top write node %0d index 0x%0h not acknowledged",
                       cycle_now, node, index));
  endtask

  // Readout of the logged slots of every partition

  task automatic read_log();
    int limit;
    ring_write(0, 'h06, READOUT_RECORDS);
    for (int p = 0; p < 4; p++) begin
      ring_write(0, 'h05, {6'd0, 10'(READOUT_START), 14'd0, 2'(p)});
      readout_part = part_names[p];
      beats = 0;
      ring_write(0, 'h07, 32'd1);
      limit = cycle_now + 200;
      while (beats < 2 * READOUT_RECORDS && cycle_now < limit) @(posedge clk);
      if (beats != 2 * READOUT_RECORDS)
        report($sformatf("cycle %0d port log_valid part %s dut %0d beats expected %0d", cycle_now,
                         part_names[p], beats, 2 * READOUT_RECORDS));
      repeat (8) @(posedge clk);
    end
  endtask

  // Run

  task automatic finish_run(string reason);
    if (reason != "") report(reason);
    check_resets();

    // traffic that never reached the loops or the log proves nothing
    if (window_cycles == 0 || locked_cycles == 0)
      report($sformatf("cycle %0d port rec_lock part all lanes %0d cycles in a window, %0d locked", cycle_now,
                       window_cycles, locked_cycles));
    if (beats_total != 4 * 2 * READOUT_RECORDS)
      report($sformatf("cycle %0d port log_valid part all %0d beats taken, expected %0d", cycle_now, beats_total,
                       4 * 2 * READOUT_RECORDS));

    $display("%s%s", $sformatf("reset-study: pattern %0d lag %0d near instances %0d, F at edge %0d, ", pattern, lag,
                               near_names.size(), first_edge),
             $sformatf("%0d cycles compared, %0d in a window, %0d locked, %0d log beats, %0d mismatches", cycle_now,
                       window_cycles, locked_cycles, beats_total, mismatches + errors));
    if (near_names.size() == 0)
      $display("reset-study: no near instance, the release did not fall close before an edge");
    if (mismatches + errors == 0 && near_names.size() > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("pattern=%d", pattern)) pattern = 0;
    if (!$value$plusargs("lag=%d", lag)) lag = 0;
    ahead = 0.1;
    void'($value$plusargs("ahead_ns=%f", ahead));
    $display("reset-study: pattern %0d lag %0d rst_n released %.3f ns before a clk edge", pattern, lag, ahead);

    for (int n = 0; n < 16; n++) begin
      lane_start[n] = 128 * (72 + 9 * n);
      lane_ui[n] = 32768 + 3 * (n % 5 - 2);
    end

    edges = 0;
    rise_edge = -1;
    first_edge = -1;
    top_edge = -1;
    model_edge = -1;
    foreach (part_edge[p]) part_edge[p] = -1;
    mismatches = 0;
    judge = 1'b0;
    judge_ring = 1'b0;
    traffic = 1'b0;
    readout_part = "none";
    beats = 0;
    beats_total = 0;
    locked_cycles = 0;
    window_cycles = 0;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in = 1'b0;
    seq_valid = 1'b0;
    seq_slot = '0;
    seq_length = '0;
    seq_first = 1'b0;
    log_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ts_edge_mask = '0;
    ts_fine_time = '0;

    // ring domain first, released away from its edges
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    judge_ring = 1'b1;
    repeat (4) @(posedge ring_clk);

    // core release, just before a clk edge
    @(negedge clk);
    #(CLK_PERIOD / 2.0 - ahead);
    rst_n = 1'b1;
    rise_edge = edges + 1;
    fork
      follow_top_sync();
    join_none
    @(negedge clk);
    judge = 1'b1;
    $display("reset-study: near instances %0d", near_names.size());

    wait (top_edge >= 0);
    while (cycle_now < 40) @(negedge clk);
    read_log();
    repeat (20) @(negedge clk);
    finish_run("");
  end

  initial begin
    #200us;
    finish_run("watchdog: the run did not finish");
  end

endmodule
