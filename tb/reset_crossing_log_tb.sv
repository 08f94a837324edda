// Reset crossing bench of the log, written for Icarus.
//
// Case B: bcr_log on four macros modelled by reset_crossing_sram.sv, whose
// clock edge comes 1.0 ns ahead of the logic's and which check their setup and
// hold windows. Each trial updates one slot twice, a first burst and then one
// that adds to it, and a core reset is swept from before the second burst's
// write is launched to after the macros take it. The record must be written
// whole to both macros of the slot's bank at the slot's word, or not at all,
// and no macro pin may change inside its window.
module reset_crossing_log_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bcr_pkg::*;

  localparam realtime CLK_PERIOD = 8.695;
  localparam realtime LEAD = 1.0;

  // Cycles counted from the reset's release; inputs change at falling edges.
  // A burst that ends in cycle E has win_end at the log in cycle E+1, and its
  // write is taken at edge E+6.
  localparam int FIRST_ANNOUNCE = 3;
  localparam int FIRST_END = 8;
  localparam int SECOND_ANNOUNCE = 16;
  localparam int SECOND_END = 21;
  localparam int LAST_CYCLE = 34;

  // the sweep: from 9.0 ns before the macro edge of the second write, before
  // the edge that launches it, to 1.5 ns after, 0.05 ns apart
  localparam realtime SWEEP_FIRST = -9.0;
  localparam realtime SWEEP_STEP = 0.05;
  localparam int SWEEP_TRIALS = 211;

  localparam logic [63:0] BACKGROUND = 64'h5a5a_0000_0000_0000;

  logic clk;
  logic rst_n;
  logic ann_valid;
  logic [SLOT_W-1:0] ann_slot;
  logic ann_first;
  logic win_end;
  logic [QUAD_LANES*STAT_COUNT_W-1:0] stat_count;
  logic [QUAD_LANES*STAT_OFFSET_W-1:0] stat_offset;
  logic burst_done;
  logic [SLOT_W-1:0] burst_slot;
  logic rd_req;
  logic rd_half;
  logic [SLOT_W-1:0] rd_slot;
  logic rd_rvalid;
  logic [SRAM_DATA_W-1:0] rd_rdata;

  bcr_log dut (
    .clk(clk),
    .rst_n(rst_n),
    .ann_valid(ann_valid),
    .ann_slot(ann_slot),
    .ann_first(ann_first),
    .win_end(win_end),
    .stat_count(stat_count),
    .stat_offset(stat_offset),
    .burst_done(burst_done),
    .burst_slot(burst_slot),
    .rd_req(rd_req),
    .rd_half(rd_half),
    .rd_slot(rd_slot),
    .rd_rvalid(rd_rvalid),
    .rd_rdata(rd_rdata)
  );

  // the core period is exactly 8.695 ns at 1 ps resolution
  initial begin
    clk = 1'b0;
    forever begin
      #4.347 clk = 1'b1;
      #4.348 clk = 1'b0;
    end
  end

  int cycle;

  always @(posedge clk) cycle++;

  task automatic wait_cycle(int c);
    while (cycle < c) @(negedge clk);
  endtask

  // ------------------------------------------------------------ figures
  // The lane figures of each burst, and the records they make: per lane a
  // 12-bit count and a 20-bit signed offset.
  logic [QUAD_LANES*STAT_COUNT_W-1:0] first_count;
  logic [QUAD_LANES*STAT_OFFSET_W-1:0] first_offset;
  logic [QUAD_LANES*STAT_COUNT_W-1:0] second_count;
  logic [QUAD_LANES*STAT_OFFSET_W-1:0] second_offset;
  logic [RECORD_W-1:0] first_record;
  logic [RECORD_W-1:0] second_record;

  task automatic make_figures();
    for (int l = 0; l < QUAD_LANES; l++) begin
      logic [LOG_COUNT_W-1:0] count1, count2;
      logic [LOG_OFFSET_W-1:0] offset1, offset2;
      first_count[l*STAT_COUNT_W +: STAT_COUNT_W] = STAT_COUNT_W'(10 + l);
      first_offset[l*STAT_OFFSET_W +: STAT_OFFSET_W] = STAT_OFFSET_W'(1000 * (l + 1));
      second_count[l*STAT_COUNT_W +: STAT_COUNT_W] = STAT_COUNT_W'(3 + 5 * l);
      second_offset[l*STAT_OFFSET_W +: STAT_OFFSET_W] = STAT_OFFSET_W'(-(200 + 7 * l));
      count1 = LOG_COUNT_W'(10 + l);
      offset1 = LOG_OFFSET_W'(1000 * (l + 1));
      count2 = count1 + LOG_COUNT_W'(3 + 5 * l);
      offset2 = offset1 + LOG_OFFSET_W'(-(200 + 7 * l));
      first_record[l*LANE_FIELD_W +: LANE_FIELD_W] = {offset1, count1};
      second_record[l*LANE_FIELD_W +: LANE_FIELD_W] = {offset2, count2};
    end
  endtask

  // ------------------------------------------------------------ macros
  task automatic clear_macros();
    dut.log_lo_even.u_macro.clear(BACKGROUND | 64'h0000_1000_0000_0000);
    dut.log_lo_odd.u_macro.clear(BACKGROUND | 64'h0000_2000_0000_0000);
    dut.log_hi_even.u_macro.clear(BACKGROUND | 64'h0000_3000_0000_0000);
    dut.log_hi_odd.u_macro.clear(BACKGROUND | 64'h0000_4000_0000_0000);
  endtask

  task automatic set_checking(bit on);
    dut.log_lo_even.u_macro.checking = on;
    dut.log_lo_odd.u_macro.checking = on;
    dut.log_hi_even.u_macro.checking = on;
    dut.log_hi_odd.u_macro.checking = on;
  endtask

  // ------------------------------------------------------------ trial
  int trial_failures;
  string first_problem;
  int first_kind;

  // kinds of problem: 1 to 6 as the macro model numbers them, then the
  // bench's own
  localparam int WRONG_WORD = 7;
  localparam int WRONG_DATA = 8;
  localparam int WRONG_COUNT = 9;
  localparam int HALVES_DIFFER = 10;
  localparam int NEITHER_RECORD = 11;
  localparam int KINDS = 12;

  function automatic string kind_name(int kind);
    case (kind)
      1: return "A_MEN inside its window";
      2: return "A_WEN inside its window";
      3: return "A_REN inside its window";
      4: return "A_ADDR inside its window";
      5: return "A_DIN inside its window";
      6: return "other macro problem";
      WRONG_WORD: return "wrong word";
      WRONG_DATA: return "wrong data";
      WRONG_COUNT: return "writes outside the slot's bank or missing";
      HALVES_DIFFER: return "one macro written, not the other";
      NEITHER_RECORD: return "neither record at the slot's word";
      default: return "unknown";
    endcase
  endfunction

  task automatic problem(int kind, string what);
    if (trial_failures == 0) begin
      first_problem = what;
      first_kind = kind;
    end
    trial_failures++;
  endtask

  // Icarus pads the shorter string of a ?: to the longer one's length, so
  // texts are picked here instead.
  function automatic string pick(bit condition, string when_true, string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  function automatic string signed_ns(realtime value);
    if (value < 0.0) return $sformatf("-%.2f ns", -value);
    return $sformatf("+%.2f ns", value);
  endfunction

  realtime trial_start;
  realtime write_edge_offset;

  // the number of the clk edge at a time, counted from the release
  function automatic int edge_number(realtime at);
    return $rtoi((at - trial_start - 4.347) / CLK_PERIOD + 0.5) + 1;
  endfunction

  // One macro's part of a trial: its writes and reads, and its word at the
  // end. Returns how many of the two records it holds whole (1 or 2), or 0.
  task automatic check_macro(int which, bit in_bank, int word, logic [63:0] rec1, logic [63:0] rec2,
                             output int held);
    string name;
    int writes, reads;
    logic [8:0] addr;
    logic [63:0] data, now;
    realtime at;
    held = 0;
    case (which)
      0: begin
        name = dut.log_lo_even.u_macro.name;
        writes = dut.log_lo_even.u_macro.writes;
        reads = dut.log_lo_even.u_macro.reads;
        now = dut.log_lo_even.u_macro.mem[word];
      end
      1: begin
        name = dut.log_lo_odd.u_macro.name;
        writes = dut.log_lo_odd.u_macro.writes;
        reads = dut.log_lo_odd.u_macro.reads;
        now = dut.log_lo_odd.u_macro.mem[word];
      end
      2: begin
        name = dut.log_hi_even.u_macro.name;
        writes = dut.log_hi_even.u_macro.writes;
        reads = dut.log_hi_even.u_macro.reads;
        now = dut.log_hi_even.u_macro.mem[word];
      end
      default: begin
        name = dut.log_hi_odd.u_macro.name;
        writes = dut.log_hi_odd.u_macro.writes;
        reads = dut.log_hi_odd.u_macro.reads;
        now = dut.log_hi_odd.u_macro.mem[word];
      end
    endcase

    if (!in_bank && (writes != 0 || reads != 0)) begin
      problem(WRONG_COUNT, $sformatf("%s, outside the slot's bank, took %0d writes and %0d reads", name, writes, reads));
      return;
    end
    if (!in_bank) return;
    if (writes < 1 || writes > 2) begin
      problem(WRONG_COUNT, $sformatf("%s took %0d writes, not the first record's and maybe the second's", name, writes));
      return;
    end

    for (int i = 0; i < writes; i++) begin
      case (which)
        0: begin addr = dut.log_lo_even.u_macro.write_addr[i]; data = dut.log_lo_even.u_macro.write_data[i]; at = dut.log_lo_even.u_macro.write_edge[i]; end
        1: begin addr = dut.log_lo_odd.u_macro.write_addr[i]; data = dut.log_lo_odd.u_macro.write_data[i]; at = dut.log_lo_odd.u_macro.write_edge[i]; end
        2: begin addr = dut.log_hi_even.u_macro.write_addr[i]; data = dut.log_hi_even.u_macro.write_data[i]; at = dut.log_hi_even.u_macro.write_edge[i]; end
        default: begin addr = dut.log_hi_odd.u_macro.write_addr[i]; data = dut.log_hi_odd.u_macro.write_data[i]; at = dut.log_hi_odd.u_macro.write_edge[i]; end
      endcase
      if (addr !== 9'(word)) begin
        problem(WRONG_WORD, $sformatf("%s wrote the %s record to word 0x%03h at edge %0d, the slot is at word 0x%03h",
                          name, pick(i == 0, "first", "second"), addr, edge_number(at), 9'(word)));
        return;
      end
      if (data !== (i == 0 ? rec1 : rec2)) begin
        problem(WRONG_DATA, $sformatf("%s wrote 0x%016h as the %s record, not 0x%016h", name, data,
                          pick(i == 0, "first", "second"), i == 0 ? rec1 : rec2));
        return;
      end
    end
    for (int i = 0; i < reads && i < 16; i++) begin
      case (which)
        0: addr = dut.log_lo_even.u_macro.read_addr[i];
        1: addr = dut.log_lo_odd.u_macro.read_addr[i];
        2: addr = dut.log_hi_even.u_macro.read_addr[i];
        default: addr = dut.log_hi_odd.u_macro.read_addr[i];
      endcase
      if (addr !== 9'(word)) begin
        problem(WRONG_WORD, $sformatf("%s read word 0x%03h, the slot is at word 0x%03h", name, addr, 9'(word)));
        return;
      end
    end
    if (now === rec1) held = 1;
    else if (now === rec2) held = 2;
    else problem(NEITHER_RECORD, $sformatf("%s holds 0x%016h at the slot's word, neither record", name, now));
  endtask

  // One trial on a slot: reset, two bursts, and a core reset at the second
  // write's macro edge plus offset when with_reset is set. Returns 1 when the
  // second record was written, 0 when not.
  task automatic trial(logic [SLOT_W-1:0] slot, bit with_reset, realtime offset, output bit written,
                       output realtime second_edge);
    int bank, word;
    int held [4];
    realtime reset_at;

    trial_failures = 0;
    written = 1'b0;
    second_edge = 0.0;
    bank = slot[0];
    word = slot[SLOT_W-1:1];

    // reset, inputs idle, macros cleared
    @(negedge clk);
    rst_n = 1'b0;
    ann_valid = 1'b0;
    ann_slot = '0;
    ann_first = 1'b0;
    win_end = 1'b0;
    rd_req = 1'b0;
    rd_half = 1'b0;
    rd_slot = '0;
    stat_count = first_count;
    stat_offset = first_offset;
    repeat (3) @(negedge clk);
    clear_macros();
    set_checking(1'b1);
    rst_n = 1'b1;
    trial_start = $realtime;
    cycle = 0;

    fork
      begin
        // the two bursts
        wait_cycle(FIRST_ANNOUNCE);
        ann_valid = 1'b1;
        ann_slot = slot;
        ann_first = 1'b1;
        @(negedge clk);
        ann_valid = 1'b0;
        wait_cycle(FIRST_END + 1);
        win_end = 1'b1;
        @(negedge clk);
        win_end = 1'b0;
        wait_cycle(FIRST_END + 5);
        stat_count = second_count;
        stat_offset = second_offset;
        wait_cycle(SECOND_ANNOUNCE);
        ann_valid = 1'b1;
        ann_slot = slot;
        ann_first = 1'b0;
        @(negedge clk);
        ann_valid = 1'b0;
        wait_cycle(SECOND_END + 1);
        win_end = 1'b1;
        @(negedge clk);
        win_end = 1'b0;
        wait_cycle(LAST_CYCLE);
      end
      begin
        if (with_reset) begin
          reset_at = trial_start + write_edge_offset - LEAD + offset;
          #(reset_at - $realtime);
          rst_n = 1'b0;
        end
      end
    join

    // window problems, first found first
    for (int m = 0; m < 4; m++) begin
      case (m)
        0: if (dut.log_lo_even.u_macro.problems != 0) problem(dut.log_lo_even.u_macro.first_kind, dut.log_lo_even.u_macro.first_problem);
        1: if (dut.log_lo_odd.u_macro.problems != 0) problem(dut.log_lo_odd.u_macro.first_kind, dut.log_lo_odd.u_macro.first_problem);
        2: if (dut.log_hi_even.u_macro.problems != 0) problem(dut.log_hi_even.u_macro.first_kind, dut.log_hi_even.u_macro.first_problem);
        default: if (dut.log_hi_odd.u_macro.problems != 0) problem(dut.log_hi_odd.u_macro.first_kind, dut.log_hi_odd.u_macro.first_problem);
      endcase
    end

    // what the macros did
    for (int m = 0; m < 4; m++) begin
      int macro_held;
      // macro m: lo_even, lo_odd, hi_even, hi_odd
      check_macro(m, (m % 2) == bank, word, m < 2 ? first_record[63:0] : first_record[127:64],
                  m < 2 ? second_record[63:0] : second_record[127:64], macro_held);
      held[m] = macro_held;
    end
    if (trial_failures == 0 && held[bank] != held[bank + 2]) begin
      problem(HALVES_DIFFER, $sformatf("the slot's word holds the %s record in the low macro and the %s in the high",
                        pick(held[bank] == 2, "second", "first"), pick(held[bank + 2] == 2, "second", "first")));
    end
    written = held[bank] == 2;
    if (bank == 0) begin
      if (dut.log_lo_even.u_macro.writes == 2) second_edge = dut.log_lo_even.u_macro.write_edge[1] - trial_start;
    end else begin
      if (dut.log_lo_odd.u_macro.writes == 2) second_edge = dut.log_lo_odd.u_macro.write_edge[1] - trial_start;
    end

  endtask

  // ------------------------------------------------------------ sweep
  int trials;
  int failed_trials;

  task automatic sweep(logic [SLOT_W-1:0] slot);
    bit written;
    realtime second_edge;
    realtime offset;
    int whole, none, failed;
    int by_kind [KINDS];
    string kinds;
    whole = 0;
    none = 0;
    failed = 0;
    for (int k = 0; k < KINDS; k++) by_kind[k] = 0;

    // without a reset, to find the write's edge
    write_edge_offset = 0.0;
    trial(slot, 1'b0, 0.0, written, second_edge);
    if (trial_failures != 0 || !written) begin
      if (trial_failures == 0) first_problem = "the second record was not written";
      $display("reset-crossing: B FAIL slot 0x%03h, no reset: %s", slot, first_problem);
      failed_trials++;
      trials++;
      return;
    end
    // the second burst ends in cycle SECOND_END, so its write is at that edge plus 6
    if (second_edge - (SECOND_END + 6 - 1) * CLK_PERIOD - 4.347 > 0.001
        || (SECOND_END + 6 - 1) * CLK_PERIOD + 4.347 - second_edge > 0.001) begin
      $display("reset-crossing: B FAIL slot 0x%03h, no reset: the second record was written %.3f ns after the release, not at edge %0d",
               slot, second_edge, SECOND_END + 6);
      failed_trials++;
      trials++;
      return;
    end
    write_edge_offset = second_edge;
    whole++;
    trials++;

    for (int n = 0; n < SWEEP_TRIALS; n++) begin
      offset = SWEEP_FIRST + n * SWEEP_STEP;
      trial(slot, 1'b1, offset, written, second_edge);
      trials++;
      if (trial_failures != 0) begin
        // the first failing trial of each kind
        failed++;
        if (by_kind[first_kind] == 0) begin
          $display("reset-crossing: B FAIL slot 0x%03h, core reset at the write's macro edge %s: %s",
                   slot, signed_ns(offset), first_problem);
        end
        by_kind[first_kind]++;
      end else if (written) begin
        whole++;
      end else begin
        none++;
      end
    end
    if (failed == 0 && (whole == 1 || none == 0)) begin
      failed++;
      $display("reset-crossing: B FAIL slot 0x%03h: the sweep did not cross the write (%0d written, %0d not)",
               slot, whole, none);
    end
    kinds = "";
    for (int k = 0; k < KINDS; k++) begin
      if (by_kind[k] != 0) kinds = {kinds, pick(kinds.len() == 0, " (", ", "), $sformatf("%s %0d", kind_name(k), by_kind[k])};
    end
    if (kinds.len() != 0) kinds = {kinds, ")"};
    $display("reset-crossing: B slot 0x%03h (bank %0d, word 0x%03h): %0d trials, record written whole in %0d, not at all in %0d, %0d failed%s",
             slot, slot[0], slot[SLOT_W-1:1], SWEEP_TRIALS + 1, whole, none, failed, kinds);
    failed_trials += failed;
  endtask

  // ------------------------------------------------------------ run
  initial begin
    trials = 0;
    failed_trials = 0;
    make_figures();
    dut.log_lo_even.u_macro.name = "log_lo_even";
    dut.log_lo_odd.u_macro.name = "log_lo_odd";
    dut.log_hi_even.u_macro.name = "log_hi_even";
    dut.log_hi_odd.u_macro.name = "log_hi_odd";

    // Every input starts unknown; the first edges in reset set the macro pins.
    rst_n = 1'b0;
    repeat (4) @(negedge clk);

    // Slots with many address bits set, one in each bank, so that a cleared
    // address shows.
    sweep(10'h2a7);
    sweep(10'h1d6);

    $display("reset-crossing: B %s (%0d trials, %0d failed)", pick(failed_trials == 0, "PASS", "FAIL"), trials, failed_trials);
    $finish;
  end

endmodule
