// Top-level testbench of skathi_bcr against the reference model bcr_model
module skathi_bcr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bcr_pkg::*;

  // ------------------------------------------------------------ ports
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

  // ------------------------------------------------------------ clocks
  real period_ns;
  string test_name;

  // clk_hold stops clk low, as an upstream clock gate would
  bit clk_hold;

  initial begin
    clk = 1'b0;
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (clk || !clk_hold) clk = ~clk;
    end
  end

  // ring_clk runs apart from clk, from an odd offset
  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // ------------------------------------------------------------ common state
  longint cyc;
  bit judge;
  bit judge_ring;
  int unsigned rnd_state;

  function automatic int unsigned rnd();
    rnd_state ^= rnd_state << 13;
    rnd_state ^= rnd_state >> 17;
    rnd_state ^= rnd_state << 5;
    return rnd_state;
  endfunction

  function automatic int sext(int value, int width);
    int sign;
    sign = 1 << (width - 1);
    value = value & ((1 << width) - 1);
    return (value ^ sign) - sign;
  endfunction

  function automatic int popcount8(logic [7:0] m);
    int k, count;
    count = 0;
    for (k = 0; k < 8; k++) count += int'(m[k]);
    return count;
  endfunction

  function automatic int lane_part(int n);
    return 2 * (n / 8) + (n % 2);
  endfunction

  function automatic int part_lane(int p, int l);
    return 8 * (p / 2) + 2 * l + (p % 2);
  endfunction

  bit failed;

  task automatic fail(string message);
    if (!failed) begin
      $display("cycle %0d: %s", cyc, message);
      $display("BENCH FAIL");
    end
    failed = 1'b1;
    $finish;
  endtask

  // ------------------------------------------------------------ core reset as seen from the pins
  // up_count counts the edges since the core domain left reset, which test
  // mode makes as soon as rst_n rises
  logic tb_sync1, tb_sync2;
  logic tb_core_up;
  int up_count;

  assign tb_core_up = test_mode ? rst_n : tb_sync2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tb_sync1 <= 1'b0;
      tb_sync2 <= 1'b0;
      up_count <= 0;
    end else begin
      tb_sync1 <= 1'b1;
      tb_sync2 <= tb_sync1;
      up_count <= tb_core_up ? up_count + 1 : 0;
    end
  end

  // ------------------------------------------------------------ windows predicted from the commands
  typedef struct {
    longint s;
    longint e;
    int slot;
    bit first;
    bit logged;
  } burst_t;

  burst_t bursts[$];
  int tb_latency;
  bit tb_enable;
  longint last_s, last_e;
  int taken_count, dropped_count;
  longint taken_first_s, taken_last_e, max_spacing;

  // expected log counts, applied at the write-back edge
  int exp_count[4][1024][4];
  logic [127:0] mask_hist[256];

  function automatic int find_window(longint w);
    foreach (bursts[i])
      if (bursts[i].s <= w && w <= bursts[i].e) return i;
    return -1;
  endfunction

  always @(negedge rst_n) begin
    bursts.delete();
    last_s = -100;
    last_e = -100;
  end

  // ------------------------------------------------------------ traffic generator
  longint gen_phase[16];
  longint gen_period[16];
  longint gen_ui[16];
  int gen_jitter[16];
  int gen_mode[16];
  int gen_lead[16];
  logic [7:0] gen_mask[16];
  bit gen_always[16];
  bit gen_fill;
  longint bump_cycle;
  int bump_u;
  logic [15:0] sched[longint];

  task automatic lane_setup(int n, int fine, longint period, int jitter, int mode);
    gen_phase[n] = ((cyc + 1) <<< 18) + 128 * fine;
    gen_period[n] = period;
    gen_ui[n] = 0;
    gen_jitter[n] = jitter;
    gen_mode[n] = mode;
  endtask

  function automatic logic [7:0] pattern_mask(int slot, int index, int n);
    int unsigned h;
    h = (slot * 2654435761) ^ (index * 40503) ^ (n * 97) ^ 32'h5bd1e995;
    h ^= h >> 15;
    h *= 32'h2c1b3c6d;
    h ^= h >> 12;
    return 8'(h) | 8'h01;
  endfunction

  task automatic gen_word(longint c, output logic [127:0] mask, output logic [1023:0] fine);
    longint lo, hi, t, tj, rel;
    int n, k, i, index, slot;
    bit win, present;
    logic [7:0] pattern;
    lo = c <<< 18;
    hi = (c + 1) <<< 18;
    i = find_window(c);
    win = (i >= 0);
    slot = win ? bursts[i].slot : 0;
    index = win ? int'(c - bursts[i].s) : 0;
    mask = '0;
    for (n = 0; n < 16; n++) begin
      for (k = 0; k < 8; k++) fine[64*n + 8*k +: 8] = gen_fill ? 8'(rnd()) : 8'd0;
      t = gen_phase[n] + gen_ui[n] * gen_period[n];
      while (t < hi) begin
        if (t >= lo) begin
          tj = t;
          if (gen_jitter[n] > 0) tj = tj + 128 * (int'(rnd() % (2 * gen_jitter[n] + 1)) - gen_jitter[n]);
          if (c == bump_cycle) tj = tj + 128 * bump_u;
          if (tj < lo) tj = lo;
          if (tj >= hi) tj = hi - 1;
          rel = tj - lo;
          k = int'(rel >>> 15);
          pattern = pattern_mask(slot, index, n);
          case (gen_mode[n])
            0: present = 1'b1;
            1: present = (rnd() & 1) != 0;
            // the first gen_lead words of a burst carry no edge
            3: present = pattern[k] && index >= gen_lead[n];
            4: present = gen_mask[n][k] && index >= gen_lead[n];
            default: present = pattern[k];
          endcase
          if (!(win || gen_always[n])) present = 1'b0;
          if (present && !mask[8*n + k]) begin
            mask[8*n + k] = 1'b1;
            fine[64*n + 8*k +: 8] = 8'(rel >>> 7);
          end
        end
        gen_ui[n]++;
        t = gen_phase[n] + gen_ui[n] * gen_period[n];
      end
    end
  endtask

  // ------------------------------------------------------------ input driver, at the falling edge
  int ready_mode;
  int ready_percent;

  // time of each lane's first edge in the word, in whole u from the word start, -1 for none
  int first_time_hist[256][16];

  always @(negedge clk) begin
    logic [127:0] mask;
    logic [1023:0] fine;
    logic [15:0] command;
    gen_word(cyc, mask, fine);
    ts_edge_mask <= mask;
    ts_fine_time <= fine;
    mask_hist[cyc & 255] = mask;
    for (int n = 0; n < 16; n++) begin
      first_time_hist[cyc & 255][n] = -1;
      for (int k = 7; k >= 0; k--)
        if (mask[8*n + k]) first_time_hist[cyc & 255][n] = 256 * k + int'(fine[64*n + 8*k +: 8]);
    end
    if (sched.exists(cyc)) begin
      command = sched[cyc];
      sched.delete(cyc);
      seq_valid <= 1'b1;
      seq_slot <= command[9:0];
      seq_length <= command[13:10];
      seq_first <= command[14];
    end else begin
      seq_valid <= 1'b0;
    end
    case (ready_mode)
      0: log_ready <= 1'b1;
      1: log_ready <= (rnd() % 100) < ready_percent;
      default: ;
    endcase
  end

  // ------------------------------------------------------------ window prediction and expected log, at the rising edge
  always @(posedge clk) begin
    longint s, e;
    burst_t b;
    int n, p, l, count;
    if (seq_valid) begin
      s = cyc + tb_latency;
      e = s + longint'(seq_length);
      if (tb_core_up && tb_enable && s >= last_s + 2 && s > last_e) begin
        b.s = s;
        b.e = e;
        b.slot = int'(seq_slot);
        b.first = seq_first;
        b.logged = 1'b0;
        bursts.push_back(b);
        if (taken_count > 0 && s - last_s > max_spacing) max_spacing = s - last_s;
        if (taken_count == 0) taken_first_s = s;
        taken_last_e = e;
        taken_count++;
        last_s = s;
        last_e = e;
      end else begin
        dropped_count++;
      end
    end
    // write-back at edge E+6
    foreach (bursts[i]) begin
      if (!bursts[i].logged && bursts[i].e + 6 == cyc + 1) begin
        bursts[i].logged = 1'b1;
        for (p = 0; p < 4; p++) begin
          for (l = 0; l < 4; l++) begin
            n = part_lane(p, l);
            count = 0;
            for (longint w = bursts[i].s; w <= bursts[i].e; w++) count += popcount8(mask_hist[w & 255][8*n +: 8]);
            if (bursts[i].first) exp_count[p][bursts[i].slot][l] = count;
            else exp_count[p][bursts[i].slot][l] = (exp_count[p][bursts[i].slot][l] + count) & 12'hFFF;
          end
        end
      end
    end
    while (bursts.size() > 0 && bursts[0].e + 40 < cyc) void'(bursts.pop_front());
    cyc <= cyc + 1;
  end

  // ------------------------------------------------------------ comparison with the model
  function automatic string lane_note(logic [1023:0] a, logic [1023:0] b, int width);
    for (int n = 0; n < 16; n++)
      if ((a[width*n +: 32] & 32'((64'd1 << width) - 1)) != (b[width*n +: 32] & 32'((64'd1 << width) - 1))) return $sformatf(" (lane %0d)", n);
    return "";
  endfunction

  task automatic mismatch(string port, logic [1023:0] expected, logic [1023:0] got, int width, int lanes);
    if (!failed) begin
      $display("MISMATCH cycle %0d port %s%s expected 0x%0h got 0x%0h", cyc, port,
               (lanes > 0) ? lane_note(expected, got, width) : "", expected, got);
      $display("BENCH FAIL");
    end
    failed = 1'b1;
    $finish;
  endtask

  always @(negedge clk) begin
    if (judge) begin
      if (rec_phase !== model_rec_phase) mismatch("rec_phase", 1024'(model_rec_phase), 1024'(rec_phase), 11, 1);
      if (rec_period !== model_rec_period) mismatch("rec_period", 1024'(model_rec_period), 1024'(rec_period), 12, 1);
      if (rec_edge_mask !== model_rec_edge_mask) mismatch("rec_edge_mask", 1024'(model_rec_edge_mask), 1024'(rec_edge_mask), 8, 1);
      if (rec_lock !== model_rec_lock) mismatch("rec_lock", 1024'(model_rec_lock), 1024'(rec_lock), 2, 1);
      if (log_valid !== model_log_valid) mismatch("log_valid", 1024'(model_log_valid), 1024'(log_valid), 1, 0);
      if (model_log_valid && log_data !== model_log_data) mismatch("log_data", 1024'(model_log_data), 1024'(log_data), 64, 0);
    end
  end

  always @(negedge ring_clk) begin
    if (judge_ring && ring_out !== model_ring_out) mismatch("ring_out", 1024'(model_ring_out), 1024'(ring_out), 1, 0);
  end

  // ------------------------------------------------------------ own checks on every cycle
  logic [63:0] held_data;
  bit held;

  always @(negedge clk) begin
    logic [127:0] mask;
    bit win;
    if (judge) begin
      // rec_* carry word c-6, and are zero before the first word has gone through
      if (up_count < 6) begin
        if (rec_phase !== '0 || rec_period !== '0 || rec_edge_mask !== '0 || rec_lock !== '0)
          fail($sformatf("rec_* not zero %0d cycles after reset", up_count));
      end else begin
        mask = mask_hist[(cyc - 6) & 255];
        win = find_window(cyc - 6) >= 0;
        if (rec_edge_mask !== mask)
          fail($sformatf("rec_edge_mask 0x%0h is not the mask of word %0d (0x%0h)", rec_edge_mask, cyc - 6, mask));
        for (int n = 0; n < 16; n++)
          if (rec_lock[2*n] !== win) fail($sformatf("lane %0d window flag %0b for word %0d, expected %0b", n, rec_lock[2*n], cyc - 6, win));
      end
      // a beat holds until taken
      if (held && rst_n && log_valid !== 1'b1) fail("log_valid fell before the beat was taken");
      if (held && rst_n && log_data !== held_data) fail("log_data changed while log_valid was waiting for log_ready");
    end
  end

  // beats taken from the readout port
  logic [63:0] beats[$];

  always @(posedge clk) begin
    held <= log_valid && !log_ready && judge && rst_n;
    held_data <= log_data;
    if (judge && log_valid === 1'b1 && log_ready) beats.push_back(log_data);
  end

  // ------------------------------------------------------------ ring master
  bit ring_abort;
  bit ring_at_once;
  int last_delay;

  // time of the ring_clk edge that sent the last returned start bit
  realtime ring_edge_time;
  realtime return_time;

  always @(posedge ring_clk) ring_edge_time = $realtime;

  task automatic ring_access(input int op, input int hop, input int node, input int index, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit ack, output bit returned);
    logic [51:0] frame, back;
    int waited, bit_index;
    frame = '0;
    frame[5:0] = 6'(hop);
    frame[7:6] = 2'(op);
    frame[18:8] = {3'(node), 8'(index)};
    frame[50:19] = wdata;
    // ring_at_once sends the start bit right behind the last returned bit
    if (ring_at_once) ring_at_once = 1'b0;
    else @(negedge ring_clk);
    ring_in = 1'b1;
    for (bit_index = 0; bit_index < 52; bit_index++) begin
      @(negedge ring_clk);
      ring_in = frame[bit_index];
    end
    @(negedge ring_clk);
    ring_in = 1'b0;
    returned = 1'b0;
    ack = 1'b0;
    rdata = '0;
    waited = 53;
    while (!returned && waited < 2000 && !ring_abort) begin
      if (ring_out === 1'b1) begin
        returned = 1'b1;
        return_time = ring_edge_time;
      end else begin
        @(negedge ring_clk);
        waited++;
      end
    end
    last_delay = waited;
    if (!returned) return;
    for (bit_index = 0; bit_index < 52; bit_index++) begin
      @(negedge ring_clk);
      back[bit_index] = ring_out;
    end
    ack = back[51];
    rdata = back[50:19];
    if (back[5:0] !== 6'(hop - 1)) fail($sformatf("ring frame came back with hop %0d, expected %0d", back[5:0], 6'(hop - 1)));
    if (back[18:6] !== frame[18:6]) fail("ring frame came back with another op or addr");
    if ((op != 1 || !ack) && back[50:19] !== wdata) fail("ring frame came back with other data");
  endtask

  task automatic ring_write(int node, int index, logic [31:0] wdata);
    logic [31:0] rdata;
    bit ack, returned;
    ring_access(2, 0, node, index, wdata, rdata, ack, returned);
    if (!returned || !ack) fail($sformatf("ring write node %0d index 0x%0h not acknowledged", node, index));
  endtask

  task automatic ring_read(int node, int index, output logic [31:0] rdata);
    bit ack, returned;
    ring_access(1, 0, node, index, 32'd0, rdata, ack, returned);
    if (!returned || !ack) fail($sformatf("ring read node %0d index 0x%0h not acknowledged", node, index));
  endtask

  task automatic ring_expect(int node, int index, logic [31:0] expected, string what);
    logic [31:0] rdata;
    ring_read(node, index, rdata);
    if (rdata !== expected) fail($sformatf("%s: node %0d index 0x%0h read 0x%0h, expected 0x%0h", what, node, index, rdata, expected));
  endtask

  // ------------------------------------------------------------ scheduling helpers
  longint plan_s, plan_e;
  bit side_done;
  bit traffic_stop;

  // returns in cycle c, at its falling edge unless already there
  task automatic wait_cycle(longint c);
    while (cyc < c) @(negedge clk);
  endtask

  task automatic plan(int slot, int len, bit first, int spacing);
    longint s, c;
    s = plan_s + spacing;
    if (s <= plan_e) s = plan_e + 1;
    if (s < cyc + tb_latency + 3) s = cyc + tb_latency + 3;
    c = s - tb_latency;
    if (sched.exists(c)) fail("two commands planned in one cycle");
    sched[c] = {1'b0, first, 4'(len - 1), 10'(slot)};
    plan_s = s;
    plan_e = s + len - 1;
  endtask

  task automatic plan_idle(int cycles);
    plan_s = plan_s + cycles;
    plan_e = plan_e + cycles;
  endtask

  task automatic finish_plan();
    wait_cycle(plan_e + 12);
  endtask

  // ------------------------------------------------------------ log readout
  int readout_count_reg;

  // A count of 0 reads 1024 records.
  task automatic readout(int part, int start, int count, bit check, output logic [127:0] records[$]);
    longint limit;
    logic [127:0] record;
    int length;
    length = (count == 0) ? 1024 : count;
    beats.delete();
    records.delete();
    ring_write(0, 5, {6'd0, 10'(start), 14'd0, 2'(part)});
    if (count != readout_count_reg) begin
      ring_write(0, 6, 32'(count));
      readout_count_reg = count;
    end
    ring_write(0, 7, 32'd1);
    limit = cyc + 40 * length + 400;
    while (beats.size() < 2 * length) begin
      if (cyc > limit) fail($sformatf("readout of %0d records gave %0d beats", length, beats.size()));
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (beats.size() != 2 * length) fail($sformatf("readout of %0d records gave %0d beats", length, beats.size()));
    for (int r = 0; r < length; r++) begin
      record = {beats[2*r + 1], beats[2*r]};
      records.push_back(record);
      if (check) begin
        for (int l = 0; l < 4; l++) begin
          if (int'(record[32*l +: 12]) != exp_count[part][(start + r) & 1023][l])
            fail($sformatf("partition %0d slot %0d lane %0d log count %0d, expected %0d", part, (start + r) & 1023, l,
                           record[32*l +: 12], exp_count[part][(start + r) & 1023][l]));
        end
      end
    end
  endtask

  // ------------------------------------------------------------ reset and start
  task automatic start_run();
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
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    judge = 1'b1;
    @(posedge ring_clk);
    #1;
    judge_ring = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait (tb_sync2 === 1'b1);
    repeat (3) @(posedge ring_clk);
    @(posedge clk);
  endtask

  task automatic pass_run();
    if (failed) return;
    $display("FIGURE cycles %0d", cyc);
    $display("BENCH PASS");
    $finish;
  endtask

  // runs that track over many words without a relock use kp 6 and ki 12
  localparam logic [31:0] LOOP_TRACKING = 32'h0000_40C6;

  task automatic set_loop(logic [31:0] value);
    for (int node = 1; node <= 4; node++) ring_write(node, 2, value);
  endtask

  task automatic all_lanes(int fine_base, int fine_step, longint period, int jitter, int mode);
    for (int n = 0; n < 16; n++) lane_setup(n, fine_base + fine_step * n, period, jitter, mode);
  endtask

  // ------------------------------------------------------------ run: workload
  task automatic run_workload();
    localparam int LOOP_SLOTS = 32;
    localparam int LOOPS = 6;
    logic [127:0] records[$];
    longint edges;
    real updates;
    int bursts_driven;
    all_lanes(40, 11, 32768, 5, 0);
    side_done = 1'b0;
    fork
      begin
        ring_write(0, 6, 32'(LOOP_SLOTS));
        readout_count_reg = LOOP_SLOTS;
        side_done = 1'b1;
      end
    join_none
    for (int loop = 0; loop < LOOPS; loop++)
      for (int slot = 0; slot < LOOP_SLOTS; slot++) plan(slot, 2, loop == 0, 2);
    bursts_driven = LOOP_SLOTS * LOOPS;
    finish_plan();
    wait (side_done);
    ready_mode = 1;
    ready_percent = 85;
    edges = 0;
    updates = 0.0;
    for (int p = 0; p < 4; p++) begin
      readout(p, 0, LOOP_SLOTS, 1'b1, records);
      foreach (records[r])
        for (int l = 0; l < 4; l++) begin
          edges += records[r][32*l +: 12];
          updates += real'(records[r][32*l +: 12]) / 16.0;
        end
    end
    updates = updates / 16.0;
    if (taken_count != bursts_driven || dropped_count != 0) fail("workload commands were dropped");
    ring_expect(0, 2, 32'd0, "no command dropped");
    $display("FIGURE edges_per_cycle %0.2f", real'(edges) / real'(taken_last_e - taken_first_s + 1));
    $display("FIGURE log_updates_per_burst %0.3f", updates / real'(bursts_driven));
    $display("FIGURE burst_spacing_cycles %0d", max_spacing);
    if (real'(edges) / real'(taken_last_e - taken_first_s + 1) < 128.0) fail("fewer than 128 edges per cycle");
  endtask

  // ------------------------------------------------------------ run: latency
  task automatic run_latency();
    int base[16];
    longint s0, w;
    logic [127:0] records[$];
    logic [31:0] expected_beat[$];
    int probe_slot[6] = '{202, 202, 203, 203, 204, 204};
    int probe_shift[6] = '{-1, 0, 1, -2, 0, -1};
    logic [31:0] rdata;
    bit ack, returned;

    // timestamp to rec_* and to the NCO update: every edge of word w comes
    // 40 u late, so |S| = 320 exceeds lock_tol and the lock flag falls with
    // the NCO update of word w alone. At kp 6 a 10 u step moved rec_phase by
    // less than 1 u, which the output truncates away.
    for (int n = 0; n < 16; n++) base[n] = 64 + 8 * n;
    all_lanes(64, 8, 32768, 0, 0);
    plan(5, 16, 1'b1, 2);
    s0 = plan_s;
    w = s0 + 6;
    bump_cycle = w;
    bump_u = 40;
    wait_cycle(w + 5);
    for (int n = 0; n < 16; n++)
      if (int'(rec_phase[11*n +: 11]) != base[n] || rec_period[12*n +: 12] != 12'h800 || rec_lock[2*n +: 2] != 2'b11)
        fail($sformatf("latency: lane %0d moved before word %0d came out", n, w));
    wait_cycle(w + 6);
    for (int n = 0; n < 16; n++)
      if (int'(rec_phase[11*n +: 11]) == base[n] || rec_lock[2*n +: 2] != 2'b01)
        fail($sformatf("latency: lane %0d shows no NCO update of word %0d at its rec_* (phase %0d, lock %b)", n, w, rec_phase[11*n +: 11], rec_lock[2*n +: 2]));
    wait_cycle(w + 7);
    for (int n = 0; n < 16; n++)
      if (rec_lock[2*n +: 2] != 2'b11)
        fail($sformatf("latency: lane %0d word %0d was not predicted from the old phase", n, w + 1));
    finish_plan();
    bump_cycle = -1;

    // burst end to write-back, by reads timed around the write
    plan_idle(10);
    for (int slot = 200; slot < 208; slot++) plan(slot, 1, 1'b1, 2);
    finish_plan();
    ready_mode = 2;
    log_ready = 1'b0;
    beats.delete();
    ring_write(0, 5, {6'd0, 10'd200, 14'd0, 2'd0});
    ring_write(0, 6, 32'd8);
    readout_count_reg = 8;
    ring_write(0, 7, 32'd1);
    wait (log_valid === 1'b1);
    repeat (40) @(posedge clk);
    for (int i = 0; i < 6; i++) begin
      longint c, e, t;
      int half;
      c = cyc + 4;
      half = i % 2;
      plan_s = c + tb_latency - 2;
      plan_e = plan_s;
      plan(probe_slot[i], 1, 1'b0, 2);
      e = plan_s;
      // the beat leaves at edge t+1, the read loads at t+2 and is served at t+4
      t = e + 2 + probe_shift[i];
      for (int l = 0; l < 2; l++)
        expected_beat.push_back(32'(exp_count[0][probe_slot[i]][2*half + l] + ((probe_shift[i] >= 0) ? 8 : 0)));
      wait_cycle(t);
      log_ready = 1'b1;
      wait_cycle(t + 1);
      log_ready = 1'b0;
      wait_cycle(e + 20);
    end
    ready_mode = 0;
    while (beats.size() < 16) @(posedge clk);
    for (int i = 0; i < 6; i++) begin
      logic [63:0] beat;
      beat = beats[4 + i];
      for (int l = 0; l < 2; l++)
        if (32'(beat[32*l +: 12]) != expected_beat[2*i + l])
          fail($sformatf("write-back: slot %0d half %0d read at E+%0d shows count %0d, expected %0d",
                         probe_slot[i], i % 2, 6 + probe_shift[i], beat[32*l +: 12], expected_beat[2*i + l]));
    end

    // read latency from WINDOW_CTRL, low values act as 6
    ring_write(0, 1, 32'h103);
    ring_expect(0, 1, 32'h106, "read_latency below 6");
    tb_latency = 6;
    plan(20, 2, 1'b1, 4);
    plan(21, 1, 1'b1, 2);
    finish_plan();
    ring_write(0, 1, 32'h11F);
    tb_latency = 31;
    plan(22, 3, 1'b1, 4);
    plan(23, 1, 1'b1, 3);
    finish_plan();
    ring_write(0, 1, 32'h01F);
    tb_enable = 1'b0;
    plan(24, 1, 1'b1, 4);
    finish_plan();
    ring_expect(0, 2, 32'd1, "dropped command flag");
    ring_write(0, 2, 32'd1);
    ring_expect(0, 2, 32'd0, "dropped command flag cleared");
    ring_write(0, 1, 32'h108);
    tb_latency = 8;
    tb_enable = 1'b1;

    // commands too close to the last burst are dropped
    dropped_count = 0;
    plan(25, 1, 1'b1, 4);
    sched[plan_s + 1 - tb_latency] = {1'b0, 1'b1, 4'd0, 10'd26};
    plan(27, 3, 1'b1, 3);
    sched[plan_e - tb_latency] = {1'b0, 1'b1, 4'd0, 10'd28};
    plan(29, 1, 1'b1, 4);
    finish_plan();
    if (dropped_count != 2) fail($sformatf("spacing rule: %0d commands dropped, expected 2", dropped_count));
    ring_expect(0, 2, 32'd1, "dropped command flag after close commands");
    ring_write(0, 2, 32'd1);

    // identity, a missing node, an unused index and a frame passed through
    ring_expect(0, 0, 32'h42435201, "top ID");
    for (int node = 1; node <= 4; node++) ring_expect(node, 0, {24'h424351, 6'd0, 2'(node - 1)}, "partition ID");
    ring_expect(6, 0, 32'd0, "missing node");
    ring_expect(0, 'h09, 32'd0, "unused index");
    ring_access(1, 2, 0, 0, 32'hA5A5_0000, rdata, ack, returned);
    if (!returned || ack || last_delay != 54) fail($sformatf("passed frame: back %0b ack %0b after %0d ring cycles", returned, ack, last_delay));

    // frames back to back, each start bit at the first edge that the node samples again
    ring_at_once = 1'b1;
    ring_access(1, 0, 0, 0, 32'd0, rdata, ack, returned);
    if (!returned || !ack || rdata !== 32'h42435201) fail($sformatf("read behind a passed frame: back %0b ack %0b data 0x%0h", returned, ack, rdata));
    ring_at_once = 1'b1;
    ring_access(2, 0, 0, 3, 32'd9, rdata, ack, returned);
    if (!returned || !ack) fail($sformatf("write behind a carried-out frame: back %0b ack %0b", returned, ack));
    ring_expect(0, 3, 32'd9, "SKEW_CTRL written behind a carried-out frame");
  endtask

  // ------------------------------------------------------------ run: log hazards
  task automatic run_hazards();
    logic [127:0] records[$];
    for (int n = 0; n < 16; n++) begin
      lane_setup(n, 40 + (rnd() % 170), 32768, 4, 1);
      gen_always[n] = (n < 4 || n >= 12);
    end
    gen_fill = 1'b1;

    // first loop of every slot used
    for (int slot = 20; slot < 96; slot++) plan(slot, 1 + (slot % 2), 1'b1, 2);
    plan_idle(12);

    // one-word bursts on one bank at every spacing
    for (int spacing = 2; spacing <= 10; spacing++) plan(20 + 2 * (spacing - 2), 1, 1'b0, spacing);
    for (int spacing = 2; spacing <= 10; spacing++) plan(20 + 2 * (spacing - 2), 1, 1'b0, spacing);
    plan_idle(12);

    // two updates of the same slot at every distance
    for (int distance = 2; distance <= 10; distance++) begin
      plan(40, 1, 1'b0, 12);
      plan(40, 1, 1'b0, distance);
    end
    for (int distance = 2; distance <= 10; distance++) begin
      plan(41, 2, 1'b0, 12);
      plan(41, 2, 1'b0, distance);
    end
    for (int distance = 2; distance <= 10; distance++) begin
      plan(42, 1, 1'b0, 12);
      plan(44, 1, 1'b0, 2);
      plan(42, 1, 1'b0, distance);
    end
    plan_idle(12);

    // loops of one to three slots, bursts of one and two words
    for (int len = 1; len <= 2; len++) begin
      for (int loop_length = 1; loop_length <= 3; loop_length++) begin
        for (int loop = 0; loop < 6; loop++)
          for (int i = 0; i < loop_length; i++) plan(50 + 4 * loop_length + i + 16 * (len - 1), len, 1'b0, 2);
        plan_idle(4);
        for (int loop = 0; loop < 6; loop++)
          for (int i = 0; i < loop_length; i++) plan(80 + 2 * i + 6 * (len - 1), len, 1'b0, 2);
        plan_idle(4);
      end
    end

    // pattern change at loop lengths 1 and 3
    for (int len = 1; len <= 2; len++) begin
      for (int loop = 0; loop < 6; loop++) plan(90 + len, len, loop == 3, 2);
      for (int loop = 0; loop < 6; loop++)
        for (int i = 0; i < 3; i++) plan(93 + i, len, loop == 2 + i, 2);
    end

    // Runs of two or three slots on one bank at the minimum spacing. Each
    // prefetch lands while the burst before still holds its old record, and
    // the run lengths walk the bursts over every table entry.
    for (int bank = 1; bank >= 0; bank--)
      for (int group = 0; group < 12; group++) begin
        plan_idle(6);
        for (int i = 0; i < 2 + group % 2; i++) plan(20 + bank + 2 * ((7 * group + 3 * i) % 38), 1 + group / 6, 1'b0, 2);
      end
    finish_plan();

    readout(0, 20, 76, 1'b1, records);
    readout(3, 38, 10, 1'b1, records);

    // readout while both banks are busy, so reads of either half wait
    ring_write(0, 5, {6'd0, 10'd20, 14'd0, 2'd0});
    ring_write(0, 6, 32'd24);
    readout_count_reg = 24;
    for (int loop = 0; loop < 24; loop++)
      for (int slot = 20; slot < 52; slot++) plan(slot, 1 + slot % 2, 1'b0, 2);
    wait_cycle(plan_s - 1400);
    ready_mode = 1;
    ready_percent = 80;
    beats.delete();
    ring_write(0, 7, 32'd1);
    while (beats.size() < 48) begin
      if (cyc > plan_e) fail("hazards: traffic ended before the readout");
      @(posedge clk);
    end
    finish_plan();
    ready_mode = 0;
    readout(0, 20, 32, 1'b1, records);

    // Readout of NE while one-word bursts on alternate banks run at the
    // minimum spacing. Four bursts are then in flight, and each new burst's
    // prefetch is chosen from the fourth table entry behind the oldest.
    ring_write(0, 5, {6'd0, 10'd20, 14'd0, 2'd1});
    ring_write(0, 6, 32'd24);
    readout_count_reg = 24;
    for (int loop = 0; loop < 32; loop++)
      for (int slot = 20; slot < 52; slot++) plan(slot, 1, 1'b0, 2);
    wait_cycle(plan_s - 1800);
    ready_mode = 1;
    ready_percent = 80;
    beats.delete();
    ring_write(0, 7, 32'd1);
    while (beats.size() < 48) begin
      if (cyc > plan_e) fail("hazards: traffic ended before the NE readout");
      @(posedge clk);
    end
    finish_plan();
    ready_mode = 0;
    readout(1, 20, 32, 1'b1, records);
  endtask

  // ------------------------------------------------------------ run: relock
  task automatic run_relock();
    logic [127:0] records[$];
    int fine[16], step[16];
    int phase_now[16];

    for (int n = 0; n < 16; n++) begin
      fine[n] = 30 + 12 * n;
      step[n] = (n % 2) ? -29 : 37;
      phase_now[n] = fine[n];
    end
    all_lanes(30, 12, 32768, 0, 0);
    ring_write(1, 4, 32'h0001_0000 | 32'd308);
    ring_write(4, 4, 32'h0001_0000 | 32'd313);

    // phase steps across read gaps
    for (int part = 0; part < 3; part++) begin
      for (int i = 0; i < 6; i++) begin
        longint s;
        plan(300 + 6 * part + i, (part == 0) ? 1 : 2, 1'b1, 4);
        s = plan_s;
        wait_cycle(s + 6);
        for (int n = 0; n < 16; n++)
          if (int'(rec_phase[11*n +: 11]) != phase_now[n])
            fail($sformatf("relock: lane %0d shows rec_phase %0d after the relock word, expected %0d", n, rec_phase[11*n +: 11], phase_now[n]));
        if (i == 2) begin
          wait_cycle(plan_e + 1);
          for (int n = 0; n < 16; n++) begin
            gen_phase[n] += 128 * (part == 1 ? -step[n] : step[n]);
            phase_now[n] += (part == 1 ? -step[n] : step[n]);
          end
        end
      end
    end
    finish_plan();

    // edges and offsets through the log and the snapshots
    readout(0, 300, 18, 1'b1, records);
    foreach (records[r])
      for (int l = 0; l < 4; l++)
        if (records[r][32*l + 12 +: 20] != 0) fail($sformatf("relock: slot %0d lane %0d logged offset %0d", 300 + r, l, sext(int'(records[r][32*l + 12 +: 20]), 20)));
    ring_expect(1, 4, 32'h0002_0000 | 32'd308, "snapshot valid");
    ring_expect(1, 'h10, 32'd16, "snapshot count");
    ring_expect(1, 'h11, 32'd0, "snapshot offset");
    ring_expect(1, 'h12, 32'(fine[0] + step[0]), "snapshot first");
    ring_expect(4, 'h10 + 5 * 3, 32'd16, "snapshot count");
    ring_expect(4, 'h11 + 5 * 3, 32'd0, "snapshot offset");
    ring_expect(4, 'h13 + 5 * 3, 32'(2048 + 1792 + fine[15]), "snapshot last");

    s2_back_to_back();

    // two-word bursts back to back with a wrong starting period
    core_reset(4);
    ring_write(1, 1, 32'h0000_0000);
    set_loop(LOOP_TRACKING);
    // NW relocks on every burst, and ki 8 keeps its small sums from rounding to zero
    ring_write(1, 2, 32'h0000_4084);
    for (int n = 0; n < 16; n++) lane_setup(n, 4 + n, 32768 + 32, 0, 0);
    for (int loop = 0; loop < 3; loop++)
      for (int slot = 0; slot < 16; slot++) plan(slot, 2, loop == 0, 2);
    finish_plan();
    for (int n = 0; n < 16; n++)
      if (rec_period[12*n +: 12] < 12'h801 || rec_period[12*n +: 12] > 12'h803)
        fail($sformatf("relock: lane %0d period 0x%0h has not converged to 0x802", n, rec_period[12*n +: 12]));

    // Period limits. With ki 0, a word whose eight edges all come 40 u off
    // the prediction moves P by 320 u, far past either limit.
    for (int side = 0; side < 2; side++) begin
      longint w;
      logic [11:0] limit;
      core_reset(4);
      set_loop(32'h0000_400F);
      for (int n = 0; n < 16; n++) lane_setup(n, 60 + 8 * n, 32768, 0, 0);
      plan(320 + side, 2, 1'b1, 4);
      w = plan_s + 1;
      bump_cycle = w;
      bump_u = side ? -40 : 40;
      limit = side ? 12'h400 : 12'hBFF;
      wait_cycle(w + 5);
      if (rec_period !== {16{12'h800}}) fail($sformatf("relock: the period moved before word %0d came out", w));
      wait_cycle(w + 6);
      for (int n = 0; n < 16; n++)
        if (rec_period[12*n +: 12] !== limit)
          fail($sformatf("relock: lane %0d period 0x%0h, expected the limit 0x%0h", n, rec_period[12*n +: 12], limit));

      // words predicted from the clamped period, logged with their offsets
      plan(322 + side, 3, 1'b1, 4);
      finish_plan();
      bump_cycle = -1;
    end
    readout(0, 320, 4, 1'b1, records);

    core_reset(4);
    first_edge_sweep();
  endtask

  // ------------------------------------------------------------ review case S2
  // Burst B starts in the cycle after burst A's last word, and every first word
  // relocks (PREAMBLE care 0). B's first word steps the phase, so the last two
  // words of A must still show A's phase and B's first word the new one.
  task automatic s2_back_to_back();
    int lengths[4] = '{2, 3, 2, 16};
    int phase_before[16], phase_after[16], step[16];
    longint s_a, e_a, s_b;
    int got, expected;

    for (int node = 1; node <= 4; node++) ring_write(node, 1, 32'h0000_0000);
    all_lanes(30, 12, 32768, 0, 0);
    for (int n = 0; n < 16; n++) phase_after[n] = 30 + 12 * n;

    for (int pair = 0; pair < 4; pair++) begin
      plan(330 + 2 * pair, lengths[pair], 1'b1, 8);
      s_a = plan_s;
      e_a = plan_e;
      plan(331 + 2 * pair, 2, 1'b1, 2);
      s_b = plan_s;
      if (s_b != e_a + 1) fail($sformatf("S2 check: burst B starts at %0d, A ends at %0d", s_b, e_a));
      for (int n = 0; n < 16; n++) begin
        step[n] = ((n + pair) % 2) ? -29 : 37;
        phase_before[n] = phase_after[n];
        phase_after[n] = phase_before[n] + step[n];
      end

      // the step takes effect from word s_b on, which the driver forms in cycle s_b
      while (cyc < s_b) begin
        @(posedge clk);
        #1;
      end
      for (int n = 0; n < 16; n++) gen_phase[n] += 128 * step[n];

      for (longint w = e_a - 1; w <= s_b; w++) begin
        wait_cycle(w + 6);
        for (int n = 0; n < 16; n++) begin
          got = int'(rec_phase[11*n +: 11]);
          expected = (w < s_b) ? phase_before[n] : phase_after[n];
          if (rec_phase[11*n +: 11] !== model_rec_phase[11*n +: 11] || got != expected)
            fail($sformatf("S2 check: lane %0d word %0d (%s) rec_phase %0d, model %0d, expected %0d", n, w,
                           (w < s_b) ? "last words of A" : "relock word of B", got, model_rec_phase[11*n +: 11], expected));
        end
      end
    end
    finish_plan();
    $display("CHECK S2 back-to-back relock: 4 bursts, their last two words and the next relock word on 16 lanes agree with the model");
  endtask

  // ------------------------------------------------------------ first edges of sparse words
  task automatic first_edge_sweep();
    logic [7:0] masks[10] = '{8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'h06, 8'hFA, 8'h0B};
    int lanes[2];
    int fine[2], first[2];
    int slot, lead, lowest;
    logic [7:0] mask;

    lanes[0] = part_lane(0, 2);
    lanes[1] = part_lane(0, 3);
    for (int i = 0; i < 10; i++) begin
      slot = 340 + i;
      lead = (i % 3 == 2) ? 1 : 0;
      ring_write(1, 4, 32'h0001_0000 | 32'(slot));

      // fine times keep bit 1 set, so a lost bit shows in the first figure
      for (int j = 0; j < 2; j++) begin
        mask = masks[(i + 4 * j) % 10];
        fine[j] = 'h32 + 8 * i + 'h44 * j;
        lane_setup(lanes[j], fine[j], 32768, 0, 4);
        gen_mask[lanes[j]] = mask;
        gen_lead[lanes[j]] = lead;
        lowest = 0;
        while (!mask[lowest]) lowest++;
        first[j] = 2048 * lead + 256 * lowest + fine[j];
      end
      plan(slot, 3, 1'b1, 4);
      finish_plan();

      ring_expect(1, 4, 32'h0002_0000 | 32'(slot), "first edges: snapshot valid");
      for (int j = 0; j < 2; j++) ring_expect(1, 'h12 + 5 * (2 + j), 32'(first[j]), $sformatf("first edges: NW lane %0d first", 2 + j));
    end
    for (int j = 0; j < 2; j++) gen_lead[lanes[j]] = 0;
  endtask

  // ------------------------------------------------------------ run: frequency offset
  task automatic run_frequency();
    int offset[16];
    set_loop(LOOP_TRACKING);
    for (int n = 0; n < 16; n++) begin
      offset[n] = (n % 7) - 3;
      lane_setup(n, (offset[n] >= 0) ? 20 + n : 230 - n, 32768 + offset[n] * 2, 2, 0);
    end
    for (int loop = 0; loop < 8; loop++)
      for (int slot = 0; slot < 32; slot++) plan(slot, 2, loop == 0, 2);
    wait_cycle(plan_e - 200);
    for (int i = 0; i < 150; i++) begin
      wait_cycle(cyc + 1);
      for (int n = 0; n < 16; n++) begin
        longint word_start, ui;
        int expected, diff;
        word_start = (cyc - 6) <<< 18;
        ui = (word_start - gen_phase[n] + gen_period[n] - 1) / gen_period[n];
        expected = int'(((gen_phase[n] + ui * gen_period[n] - word_start) >>> 7) & 2047);
        diff = sext(int'(rec_phase[11*n +: 11]) - expected, 11);
        if (diff > 4 || diff < -4)
          fail($sformatf("frequency: lane %0d rec_phase %0d, input phase %0d", n, rec_phase[11*n +: 11], expected));
        if (rec_period[12*n +: 12] != 12'((32768 + offset[n] * 2) >> 4) && rec_period[12*n +: 12] != 12'(((32768 + offset[n] * 2) >> 4) + 1)
            && rec_period[12*n +: 12] != 12'(((32768 + offset[n] * 2) >> 4) - 1))
          fail($sformatf("frequency: lane %0d period 0x%0h", n, rec_period[12*n +: 12]));
      end
    end
    finish_plan();
  endtask

  // ------------------------------------------------------------ loop operating range
  // Limits at the reset gains: an offset of at most 16/32768 of the 256 u UI
  // either way, 16 words between relocks with every edge at 32 u to 223 u at
  // the relock word, or 112 words with no relock after the first when the
  // first edge was at 128 u.
  localparam int RANGE_OFFSET = 16;
  localparam logic [31:0] LOOP_RESET = 32'h0000_40C6;

  // NW and SE relock on every burst (PREAMBLE care 0). NE and SW keep the reset
  // PREAMBLE, which needs an empty word before the first word of a window, so
  // with windows back to back they relock at the first burst alone.
  function automatic bit every_burst(int n);
    return lane_part(n) == 0 || lane_part(n) == 3;
  endfunction

  // even local lanes have the long UI, so their edges move later every word
  function automatic int lane_sign(int n);
    return (((n % 8) / 2) % 2 == 0) ? 1 : -1;
  endfunction

  // the lane's first edge at fine time u of word w, every UI an edge, no jitter
  task automatic lane_at(int n, longint w, int fine, longint period);
    gen_phase[n] = (w <<< 18) + 128 * fine;
    gen_period[n] = period;
    gen_ui[n] = 0;
    gen_jitter[n] = 0;
    gen_mode[n] = 0;
  endtask

  // First word that carries an edge outside the slot it had at the relock
  // word w0, for a lane set with lane_at(n, w0, fine, period); -1 if none
  // within the given words.
  function automatic longint leave_word(longint w0, int fine, longint period, int words);
    longint t;
    for (longint j = 0; j < 8 * words; j++) begin
      t = (w0 <<< 18) + 128 * fine + j * period;
      if ((t >>> 15) != 8 * w0 + j) return t >>> 18;
    end
    return -1;
  endfunction

  // Bursts of 16 words back to back. Lanes relocking once start with their
  // first edge at 128 u. Lanes relocking on every burst are set at each burst
  // start to every_fine (long UI) or 255 - every_fine (short UI). Inside the
  // range every word after a relock word must keep locked and a rec_phase
  // within 4 u of its first edge. Past it, locked must fall with the first
  // word that carries an edge outside its relock slot.
  task automatic loop_train(string name, int train_bursts, int once_offset, int every_offset, int every_fine, bit hold);
    longint starts[$];
    longint first_word, last_word, w;
    longint relock_word[16], leave[16], period[16];
    int fine[16], range_words[16];
    int time_now, phase, falls, early_falls, words_checked;
    bit fallen[16];

    for (int node = 1; node <= 4; node++) ring_expect(node, 2, LOOP_RESET, {name, ": LOOP at its reset value"});
    ring_write(1, 1, 32'h0000_0000);
    ring_write(4, 1, 32'h0000_0000);

    plan(400, 16, 1'b1, 8);
    starts.push_back(plan_s);
    for (int b = 1; b < train_bursts; b++) begin
      plan(400 + b, 16, 1'b1, 2);
      starts.push_back(plan_s);
    end
    first_word = starts[0];
    last_word = plan_e;
    for (int n = 0; n < 16; n++) begin
      if (every_burst(n)) begin
        fine[n] = (lane_sign(n) > 0) ? every_fine : 255 - every_fine;
        period[n] = 32768 + lane_sign(n) * every_offset;
        range_words[n] = (every_offset <= RANGE_OFFSET && every_fine <= 223) ? 16 : 0;
      end else begin
        fine[n] = 128;
        period[n] = 32768 + lane_sign(n) * once_offset;
        range_words[n] = (once_offset <= RANGE_OFFSET) ? 112 : 0;
      end
      lane_at(n, first_word, fine[n], period[n]);
    end

    words_checked = 0;
    falls = 0;
    early_falls = 0;
    while (cyc < last_word + 6) begin
      @(posedge clk);
      #1;

      // lanes relocking on every burst start each burst from the same edge time
      foreach (starts[b])
        if (b > 0 && cyc == starts[b])
          for (int n = 0; n < 16; n++)
            if (every_burst(n)) lane_at(n, cyc, fine[n], period[n]);

      // rec_* of word w are at the pins now
      w = cyc - 6;
      if (w < first_word || w > last_word) continue;
      for (int n = 0; n < 16; n++) begin
        if (w == first_word || (every_burst(n) && bursts[find_window(w)].s == w)) begin
          relock_word[n] = w;
          leave[n] = leave_word(w, fine[n], period[n], every_burst(n) ? 16 : train_bursts * 16);
          fallen[n] = 1'b0;
          continue;
        end
        time_now = first_time_hist[w & 255][n];
        phase = sext(int'(rec_phase[11*n +: 11]) - time_now, 11);
        if (w - relock_word[n] < range_words[n]) begin
          if (leave[n] >= 0 && w >= leave[n]) fail($sformatf("%s: lane %0d word %0d has left the operating range (stimulus)", name, n, w));
          if (rec_lock[2*n + 1] !== 1'b1 || phase > 4 || phase < -4)
            fail($sformatf("%s check: lane %0d word %0d (%0d after its relock) locked %0b, rec_phase %0d against a first edge at %0d u",
                           name, n, w, w - relock_word[n], rec_lock[2*n + 1], rec_phase[11*n +: 11], time_now));
          words_checked++;
        end else if (hold) begin
          fail($sformatf("%s: lane %0d word %0d is past the words the range allows (stimulus)", name, n, w));
        end else if (w == leave[n]) begin
          if (rec_lock[2*n + 1] !== 1'b0)
            fail($sformatf("%s check: lane %0d word %0d (%0d after its relock) carries an edge outside its slot, and locked is still set",
                           name, n, w, w - relock_word[n]));
          falls++;
        end else if (!fallen[n] && (leave[n] < 0 || w < leave[n]) && rec_lock[2*n + 1] === 1'b0) begin
          early_falls++;
        end
        if (rec_lock[2*n + 1] === 1'b0) fallen[n] = 1'b1;
      end
    end
    finish_plan();
    $display("CHECK %s: %0d lane words inside the range kept locked, with rec_phase within 4 u of the first edge", name, words_checked);
    if (!hold) begin
      $display("CHECK %s: locked was clear in each of the %0d words that first carried an edge outside its slot; in %0d segments it had fallen earlier, past the range",
               name, falls, early_falls);
      if (falls == 0) fail({name, ": no lane left its slots"});
    end
  endtask

  // ------------------------------------------------------------ run: loop_hold
  // reset gains at the largest offset, six bursts after the first relock
  task automatic run_loop_hold();
    loop_train("loop_hold", 6, RANGE_OFFSET, RANGE_OFFSET, 128, 1'b1);
  endtask

  // ------------------------------------------------------------ run: loop_edge
  // The edge of the range: 112 words with no relock after the first, and 16-word
  // bursts relocking with their edges at 223 u (long UI) or 32 u (short UI).
  task automatic run_loop_edge();
    loop_train("loop_edge", 7, RANGE_OFFSET, RANGE_OFFSET, 223, 1'b1);
  endtask

  // ------------------------------------------------------------ run: loop_beyond
  // Past the range: ten bursts with no relock after the first, where the edges
  // leave their slots at word 128, and bursts relocking at 223 u or 32 u with
  // three times the largest offset, where they leave them at word 11.
  task automatic run_loop_beyond();
    loop_train("loop_beyond", 10, RANGE_OFFSET, 3 * RANGE_OFFSET, 223, 1'b0);
  endtask

  // ------------------------------------------------------------ run: resets
  longint release_cycle;

  // rst_n rises after the given clk edges, and traffic planned before the reset is dropped
  task automatic core_release(int cycles);
    repeat (cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
    release_cycle = cyc;
    plan_s = -100;
    plan_e = -100;
    sched.delete();
    readout_count_reg = 1;
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    core_release(cycles);
  endtask

  task automatic run_resets();
    logic [31:0] rdata;
    bit ack, returned;
    int taken_before;
    longint limit;
    all_lanes(50, 9, 32768, 3, 0);

    // readout during traffic
    ring_write(0, 5, 32'd0);
    ring_write(0, 6, 32'd16);
    readout_count_reg = 16;
    for (int loop = 0; loop < 40; loop++)
      for (int slot = 0; slot < 16; slot++) plan(slot, 2, loop == 0, 2);
    wait_cycle(cyc + 40);
    ready_mode = 1;
    ready_percent = 70;
    beats.delete();
    ring_write(0, 7, 32'd1);
    limit = cyc + 600;
    while (beats.size() < 32) begin
      if (cyc > limit) fail("resets: readout during traffic did not finish");
      @(posedge clk);
    end
    if (cyc > plan_e) fail("resets: traffic ended before the readout");
    for (int r = 0; r < 16; r++)
      for (int h = 0; h < 2; h++)
        for (int l = 0; l < 2; l++)
          if (beats[2*r + h][32*l +: 12] % 16 != 0 || beats[2*r + h][32*l +: 12] == 0)
            fail($sformatf("resets: slot %0d lane %0d count %0d during traffic", r, 2*h + l, beats[2*r + h][32*l +: 12]));

    // core reset alone in mid traffic and mid ring access
    fork
      ring_access(2, 0, 0, 1, 32'h10A, rdata, ack, returned);
      begin
        repeat (53 + 4) @(posedge ring_clk);
        if (cyc > plan_e) fail("resets: traffic ended before the core reset");
        core_reset(5);
        // a command in the first cycle after the reset
        taken_before = taken_count;
        sched[release_cycle + 2] = {1'b0, 1'b1, 4'd1, 10'd7};
        wait_cycle(release_cycle + 4);
        if (taken_count != taken_before + 1) fail("resets: the command right after the reset was not taken");
      end
    join
    if (!returned || ack) fail("resets: an access during a core reset came back acknowledged");
    ring_expect(0, 1, 32'h108, "WINDOW_CTRL after a core reset");
    for (int slot = 8; slot < 12; slot++) plan(slot, 2, 1'b1, 2);
    finish_plan();

    // core reset during a readout
    for (int loop = 0; loop < 2; loop++)
      for (int slot = 0; slot < 16; slot++) plan(slot, 1, loop == 0, 3);
    finish_plan();
    ready_mode = 2;
    log_ready = 1'b0;
    ring_write(0, 5, 32'd0);
    ring_write(0, 6, 32'd16);
    ring_write(0, 7, 32'd1);
    repeat (40) @(posedge clk);
    if (log_valid !== 1'b1) fail("resets: readout did not start");
    core_reset(3);
    wait_cycle(cyc + 1);
    if (log_valid !== 1'b0) fail("resets: log_valid still high after a core reset");
    ready_mode = 0;
    wait (tb_sync2 === 1'b1);
    ring_expect(0, 7, 32'd0, "READOUT_GO after a core reset");

    // a frame that arrives during a core reset passes unaccepted
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    sched.delete();
    ring_access(1, 0, 0, 0, 32'd0, rdata, ack, returned);
    if (!returned || ack || last_delay != 54)
      fail($sformatf("resets: frame during a core reset came back %0b, ack %0b, after %0d ring cycles", returned, ack, last_delay));
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    plan_s = -100;
    plan_e = -100;
    wait (tb_sync2 === 1'b1);

    // ring reset alone in mid ring access, then an access at once
    fork
      ring_access(2, 0, 0, 3, 32'h5, rdata, ack, returned);
      begin
        repeat (53 + 3) @(posedge ring_clk);
        #1;
        ring_abort = 1'b1;
        ring_rst_n = 1'b0;
      end
    join
    if (returned) fail("resets: a frame came back through a ring reset");
    repeat (3) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    ring_abort = 1'b0;
    repeat (2) @(posedge ring_clk);
    ring_expect(0, 3, 32'd5, "write that landed before a ring reset");
    ring_expect(0, 0, 32'h42435201, "top ID after a ring reset");

    // Core clock stopped while the acknowledge is high. The request rises at
    // r53 and the acknowledge 40 clk cycles later, just before r62, and the
    // request falls at r64. Stopping clk at r63 holds the acknowledge high, so
    // the next frame must wait until clk runs again and the acknowledge falls.
    fork
      ring_read(0, 0, rdata);
      begin
        @(posedge ring_in);
        repeat (64) @(posedge ring_clk);
        #1;
        clk_hold = 1'b1;
      end
    join
    fork
      ring_access(1, 0, 0, 1, 32'd0, rdata, ack, returned);
      begin
        repeat (120) @(posedge ring_clk);
        #1;
        clk_hold = 1'b0;
      end
    join
    if (!returned || !ack || rdata !== 32'h108 || last_delay < 120)
      fail($sformatf("resets: frame behind a stopped clk came back %0b, ack %0b, data 0x%0h, after %0d ring cycles",
                     returned, ack, rdata, last_delay));

    // Ring reset while clk is stopped and a read is on the chain. The core half
    // learns of the reset when clk runs again and then waits for the request to
    // fall, so a read raised in the meantime is not taken until the next ring
    // reset, and the old read never completes it.
    fork
      ring_access(1, 0, 0, 0, 32'd0, rdata, ack, returned);
      begin
        @(posedge ring_in);
        repeat (56) @(posedge ring_clk);
        #1;
        clk_hold = 1'b1;
        repeat (2) @(posedge ring_clk);
        #1;
        ring_abort = 1'b1;
        ring_rst_n = 1'b0;
      end
    join
    if (returned) fail("resets: a frame came back through a ring reset with clk stopped");
    repeat (3) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    ring_abort = 1'b0;
    repeat (2) @(posedge ring_clk);
    fork
      ring_access(1, 0, 0, 1, 32'd0, rdata, ack, returned);
      begin
        repeat (60) @(posedge ring_clk);
        #1;
        clk_hold = 1'b0;
        repeat (150) @(posedge ring_clk);
        ring_abort = 1'b1;
      end
    join
    if (returned)
      fail($sformatf("resets: a read raised with clk stopped after a ring reset came back, ack %0b, data 0x%0h", ack, rdata));
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    ring_abort = 1'b0;
    repeat (2) @(posedge ring_clk);
    ring_expect(0, 1, 32'h108, "WINDOW_CTRL read after the second ring reset");

    // test mode takes the core out of reset as rst_n rises, two edges early
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    test_mode = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    release_cycle = cyc;
    wait_cycle(release_cycle + 5);
    if (rec_period !== '0) fail("resets: rec_period before edge 6 of a release in test mode");
    wait_cycle(release_cycle + 6);
    if (rec_period !== {16{12'h800}}) fail("resets: rec_period not out at edge 6 of a release in test mode");
    // the clock gates stood open meanwhile, so the registers are reset again
    test_mode = 1'b0;
    core_reset(4);
    wait (tb_sync2 === 1'b1);
    ring_expect(0, 1, 32'h108, "WINDOW_CTRL after test mode");

    reset_read_sweep();
  endtask

  // ------------------------------------------------------------ core reset at the end of a read
  // The ring half loads a read's data two ring_clk edges after the acknowledge
  // enters its synchronizer. A core reset that falls between the two still gives
  // ack 1, and the data must then be the register's. Each trial drops rst_n once,
  // 5 ns later in the access than the trial before, and the reads alternate
  // between the SW partition's ID and the top's.
  task automatic reset_read_sweep();
    localparam int TRIALS = 35;
    localparam realtime STEP_NS = 5.0;
    int nodes[2] = '{3, 0};
    logic [31:0] ids[2] = '{{24'h424351, 6'd0, 2'd2}, 32'h42435201};
    int in_window[2] = '{0, 0};
    int refused, after_leave, which;
    logic [31:0] rdata;
    bit ack, returned;
    realtime start, fall, leave, first_offset, offset;

    // leave time of a read without reset
    fork
      ring_expect(nodes[0], 0, ids[0], "partition ID before the reset sweep");
      begin
        @(posedge ring_in);
        start = $realtime;
      end
    join
    leave = return_time - start;

    // The acknowledge can enter its synchronizer one ring_clk edge earlier or
    // later than in the first read, with the phase of clk, so the sweep runs
    // from 120 ns before that leave time to 40 ns after it. The offset keeps
    // rst_n at least 1.4 ns away from every ring_clk edge.
    first_offset = leave - 126.4;
    refused = 0;
    after_leave = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      which = trial % 2;
      offset = first_offset + STEP_NS * trial;
      fork
        ring_access(1, 0, nodes[which], 0, 32'd0, rdata, ack, returned);
        begin
          @(posedge ring_in);
          start = $realtime;
          #(offset);
          rst_n = 1'b0;
          fall = $realtime;
          core_release(3);
        end
      join
      if (!returned)
        fail($sformatf("resets: read of node %0d with rst_n falling %0.1f ns after the start bit did not come back", nodes[which], offset));
      if (ack && rdata !== ids[which])
        fail($sformatf("resets: read of node %0d ID with rst_n falling %0.1f ns after the start bit (%0.1f ns before a read without reset left) came back with ack 1 and data 0x%08h, expected 0x%08h",
                       nodes[which], offset, leave - offset, rdata, ids[which]));
      if (!ack) refused++;
      else if (fall < return_time) in_window[which]++;
      else after_leave++;
      wait (tb_sync2 === 1'b1);
    end

    // a trial before the window, one inside it for each register, and one after it
    if (refused == 0) fail("resets: the reset sweep starts inside the acknowledge window, no read came back refused");
    if (after_leave == 0) fail("resets: the reset sweep ends before any read had left with its data");
    for (int i = 0; i < 2; i++)
      if (in_window[i] == 0)
        fail($sformatf("resets: no read of node %0d came back acknowledged with rst_n falling before it left, the sweep missed the window", nodes[i]));
    if (!failed)
      $display("CHECK core reset at the end of a read: %0d reads with rst_n falling %0.1f to %0.1f ns after the start bit in steps of %0.1f ns, %0d refused, %0d acknowledged with a reset before leaving (%0d SW, %0d top), %0d after leaving, every ID correct",
             TRIALS, first_offset, first_offset + STEP_NS * (TRIALS - 1), STEP_NS, refused, in_window[0] + in_window[1], in_window[0], in_window[1], after_leave);
  endtask

  // ------------------------------------------------------------ run: snapshots
  // fixed_mask 0 takes the traffic generator's pattern, else that mask in every word
  task automatic expect_stats(int n, int slot, int len, int fine, int falls, output int figures[5],
                              input logic [7:0] fixed_mask = 8'h00);
    int count, first, last, a;
    bit rising;
    count = 0;
    first = 0;
    last = 0;
    a = 0;
    for (int i = 0; i < len; i++)
      for (int k = 0; k < 8; k++)
        if ((fixed_mask != 0) ? fixed_mask[k] : pattern_mask(slot, i, n)[k]) begin
          int t;
          t = 2048 * i + 256 * k + fine;
          rising = ((count & 1) == falls);
          if (count == 0) first = t;
          last = t;
          a += rising ? -t : t;
          count++;
        end
    // a falling first edge has no rise before it inside the burst
    if ((((count - 1) & 1) == falls)) a += last;
    if (falls != 0) a -= first;
    figures = '{count, 0, first, last, a};
  endtask

  task automatic run_snapshots();
    int fine[16];
    int figures[5];
    int ref_lane, slot, len;
    string names[5] = '{"count", "offset", "first", "last", "high"};
    ref_lane = 3;
    slot = 6;
    len = 3;
    for (int n = 0; n < 16; n++) begin
      fine[n] = 20 + ((n * 53) % 211);
      lane_setup(n, fine[n], 32768, 0, 2);
    end

    // bursts keep running over eight slots until the reads are done
    side_done = 1'b0;
    traffic_stop = 1'b0;
    fork
      begin
        for (int loop = 0; !traffic_stop; loop++) begin
          for (int i = 0; i < 8; i++) plan(i, (i == slot) ? len : 1 + (i % 2), loop == 0, 4);
          wait_cycle(plan_s - 20);
        end
        finish_plan();
        side_done = 1'b1;
      end
    join_none
    ring_write(0, 3, 32'(ref_lane));
    ring_write(0, 4, 32'h0001_0000 | 32'(slot));
    ring_write(1, 4, 32'h0001_0000 | 32'(slot));
    ring_write(2, 2, 32'h0010_4074);
    ring_write(2, 4, 32'h0001_0000 | 32'(slot));
    ring_expect(0, 4, 32'h0002_0000 | 32'(slot), "skew snapshot valid");
    ring_expect(1, 4, 32'h0002_0000 | 32'(slot), "snapshot valid");
    for (int f = 0; f < 5; f++) begin
      expect_stats(part_lane(0, 1), slot, len, fine[part_lane(0, 1)], 0, figures);
      ring_expect(1, 'h10 + 5 + f, 32'(figures[f]), {"NW lane 1 ", names[f]});
    end
    expect_stats(part_lane(1, 2), slot, len, fine[part_lane(1, 2)], 1, figures);
    ring_expect(2, 'h10 + 10 + 4, 32'(figures[4]), "NE lane 2 high, first edge falling");
    ring_expect(2, 'h10 + 10 + 2, 32'(figures[2]), "NE lane 2 first");
    for (int n = 0; n < 16; n += 5) begin
      int d;
      d = sext(fine[n] - fine[ref_lane], 11);
      ring_expect(0, 'h10 + 3 * n, 32'(d), "skew min");
      ring_expect(0, 'h12 + 3 * n, 32'(len * d), "skew sum");
    end
    ring_expect(0, 'h11 + 3 * 13, 32'(sext(fine[13] - fine[ref_lane], 11)), "skew max");
    traffic_stop = 1'b1;
    wait (side_done);
    odd_word_sweep();
    run_readback();
  endtask

  // ------------------------------------------------------------ odd edge counts on every lane
  // Every word has an odd edge count, so the edge parity carried from word to
  // word decides the sign of each later word in the high figure.
  task automatic odd_word_sweep();
    logic [7:0] masks[6] = '{8'h0B, 8'h07, 8'h13, 8'h31, 8'hE0, 8'h15};
    int fine[16];
    int figures[5];
    int slot, len, n;
    slot = 70;
    len = 3;
    for (n = 0; n < 16; n++) begin
      fine[n] = 24 + ((n * 37) % 200);
      lane_setup(n, fine[n], 32768, 0, 4);
      gen_mask[n] = masks[n % 6];
      gen_lead[n] = 0;
    end
    for (int node = 1; node <= 4; node++) ring_write(node, 4, 32'h0001_0000 | 32'(slot));
    plan(slot, len, 1'b1, 6);
    finish_plan();
    for (int node = 1; node <= 4; node++) begin
      ring_expect(node, 4, 32'h0002_0000 | 32'(slot), "odd words: snapshot valid");
      for (int l = 0; l < 4; l++) begin
        n = part_lane(node - 1, l);
        // NE was given first_edge_falls above
        expect_stats(n, slot, len, fine[n], (node == 2) ? 1 : 0, figures, masks[n % 6]);
        ring_expect(node, 'h10 + 5 * l, 32'(figures[0]), $sformatf("odd words: lane %0d count", n));
        ring_expect(node, 'h13 + 5 * l, 32'(figures[3]), $sformatf("odd words: lane %0d last", n));
        ring_expect(node, 'h14 + 5 * l, 32'(figures[4]), $sformatf("odd words: lane %0d high", n));
      end
    end
  endtask

  // ------------------------------------------------------------ run: register readback
  // The model judges every ring_out bit, so the run only has to make the
  // snapshot figures varied and read them back.
  task automatic run_readback();
    logic [127:0] records[$];
    logic [31:0] rdata;
    bit ack, returned;
    int ref_lanes[3] = '{5, 12, 0};
    int ref_fine[3] = '{40, 200, 97};
    logic [31:0] loop_values[2][4] = '{'{32'h0010_40B5, 32'h0010_40B5, 32'h0010_40B5, 32'h0010_40B5},
                                      '{32'h0000_40B5, 32'h0010_40B5, 32'h0000_40B5, 32'h0010_40B5}};
    int slot, ref_lane;

    for (int round = 0; round < 3; round++) begin
      ref_lane = ref_lanes[round];
      slot = 60 + 3 - round;

      // settings between bursts, then every snapshot armed on one slot
      ring_write(0, 3, 32'(ref_lane));
      if (round < 2)
        for (int node = 1; node <= 4; node++) ring_write(node, 2, loop_values[round][node - 1]);
      ring_write(0, 4, 32'h0001_0000 | 32'(slot));
      for (int node = 1; node <= 4; node++) ring_write(node, 4, 32'h0001_0000 | 32'(slot));

      // skews of either sign, and lanes whose first words are empty
      for (int n = 0; n < 16; n++) begin
        lane_setup(n, rnd() % 256, 32768, 5, 3);
        gen_lead[n] = rnd() % 3;
      end
      lane_setup(ref_lane, ref_fine[round], 32768, 5, 3);
      gen_lead[ref_lane] = 0;
      // lane 14's largest skew stays within 80 to 95 u, or -80 to -65 u
      lane_setup(14, ref_fine[round] + ((round == 1) ? -72 : 88), 32768, 5, 3);
      gen_lead[14] = 0;
      gen_lead[15] = 1 + round % 2;

      for (int loop = 0; loop < 2; loop++)
        for (int i = 0; i < 8; i++) plan(60 + i, 1 + (i + round) % 5, round == 0 && loop == 0, 3);
      finish_plan();

      ring_expect(0, 4, 32'h0002_0000 | 32'(slot), "readback: skew snapshot valid");
      for (int n = 0; n < 16; n++) begin
        ring_read(0, 'h10 + 3 * n, rdata);
        ring_read(0, 'h11 + 3 * n, rdata);
        if (round == 0) ring_read(0, 'h12 + 3 * n, rdata);
      end
      if (round < 2) begin
        for (int node = 1; node <= 4; node++) begin
          ring_expect(node, 4, 32'h0002_0000 | 32'(slot), "readback: snapshot valid");
          for (int index = 'h10; index < 'h24; index++)
            if (round == 0 || (index - 'h10) % 5 == 2 || (index - 'h10) % 5 == 4) ring_read(node, index, rdata);
          // unused indices that differ from the last lane's in bit 4 alone
          if (round == 0)
            for (int index = 'h30; index < 'h34; index++) ring_expect(node, index, 32'd0, "readback: unused index");
        end
      end
    end

    // slots updated again long after their last write
    readout(1, 60, 8, 1'b1, records);
    readout(2, 60, 8, 1'b1, records);

    // op none and reserved frames pass on, and a read leaves the register as it was
    ring_write(0, 3, 32'd7);
    for (int op = 0; op < 4; op++) begin
      if (op == 2) continue;
      ring_access(op, 0, 0, 3, 32'd9, rdata, ack, returned);
      if (!returned || (op != 1 && (ack || last_delay != 54)) || (op == 1 && (!ack || rdata != 32'd7)))
        fail($sformatf("readback: op %0d frame came back %0b, ack %0b, data 0x%0h, after %0d ring cycles", op, returned, ack, rdata, last_delay));
      ring_expect(0, 3, 32'd7, "readback: SKEW_CTRL after a frame that must not write");
    end

    // ring reset alone, then core reset alone, each followed by accesses
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_write(0, 3, 32'd11);
    ring_expect(0, 3, 32'd11, "readback: SKEW_CTRL after a ring reset");
    core_reset(6);
    wait (tb_sync2 === 1'b1);
    ring_expect(0, 3, 32'd0, "readback: SKEW_CTRL after a core reset");
    ring_write(0, 3, 32'd2);
    ring_expect(0, 3, 32'd2, "readback: SKEW_CTRL written after a core reset");

    // ring resets at every ring edge from the last frame bit to the answer, then accesses at once
    for (int delay = 54; delay <= 66; delay++) begin
      fork
        ring_access(2, 0, 0, 3, 32'(delay), rdata, ack, returned);
        begin
          repeat (delay) @(posedge ring_clk);
          #1;
          ring_abort = 1'b1;
          ring_rst_n = 1'b0;
        end
      join
      if (returned) fail("readback: a frame came back through a ring reset");
      repeat (1 + delay % 5) @(posedge ring_clk);
      #1;
      ring_rst_n = 1'b1;
      ring_abort = 1'b0;
      repeat (2) @(posedge ring_clk);
      ring_read(0, 3, rdata);
      ring_write(0, 3, 32'd1);
      ring_expect(0, 3, 32'd1, "readback: SKEW_CTRL after a ring reset in mid access");
    end
  endtask

  // ------------------------------------------------------------ run: long_readout
  // Every slot is written before the readouts, because a record that was never
  // written reads as undefined and the netlist runs start from random SRAM contents.
  task automatic run_long_readout();
    logic [127:0] records[$];
    logic [31:0] rdata;
    all_lanes(40, 11, 32768, 0, 2);
    for (int slot = 0; slot < 1024; slot++) plan(slot, 1, 1'b1, 2);
    finish_plan();

    // count 0 reads all 1024 records, from a start that wraps
    readout(2, 700, 0, 1'b1, records);
    ring_expect(0, 7, 32'd0, "long readout: READOUT_GO after 1024 records");

    // 128 records, or 256 reads
    readout(1, 1000, 128, 1'b1, records);

    // a count above 1024 wraps over the slots
    readout(3, 1020, 1030, 1'b1, records);
    ring_read(0, 6, rdata);
    if (rdata != 32'd1030) fail($sformatf("long readout: READOUT_COUNT read 0x%0h", rdata));
  endtask

  // ------------------------------------------------------------ main
  initial begin
    cyc = 0;
    failed = 1'b0;
    judge = 1'b0;
    judge_ring = 1'b0;
    rnd_state = 32'h1234_5678;
    ring_abort = 1'b0;
    ring_at_once = 1'b0;
    tb_latency = 8;
    tb_enable = 1'b1;
    last_s = -100;
    last_e = -100;
    taken_count = 0;
    dropped_count = 0;
    max_spacing = 0;
    plan_s = -100;
    plan_e = -100;
    bump_cycle = -1;
    bump_u = 0;
    gen_fill = 1'b0;
    ready_mode = 0;
    ready_percent = 100;
    readout_count_reg = 1;
    held = 1'b0;
    for (int n = 0; n < 16; n++) begin
      gen_phase[n] = 0;
      gen_period[n] = 32768;
      gen_ui[n] = 0;
      gen_jitter[n] = 0;
      gen_mode[n] = 0;
      gen_lead[n] = 0;
      gen_mask[n] = '0;
      gen_always[n] = 1'b0;
    end
    for (int i = 0; i < 256; i++) mask_hist[i] = '0;
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 1024; s++)
        for (int l = 0; l < 4; l++) exp_count[p][s][l] = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    start_run();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "hazards": run_hazards();
      "relock": run_relock();
      "frequency": run_frequency();
      "resets": run_resets();
      "snapshots": run_snapshots();
      "loop_hold": run_loop_hold();
      "loop_edge": run_loop_edge();
      "loop_beyond": run_loop_beyond();
      "long_readout": run_long_readout();
      default: fail({"unknown test ", test_name});
    endcase
    repeat (20) @(posedge clk);
    pass_run();
  end

  // watchdog
  initial begin
    #4ms;
    fail("watchdog: the run did not finish");
  end

endmodule
