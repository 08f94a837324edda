// Reset crossing bench of the register ring node, written for Icarus.
//
// Case A1: a ring reset swept across the edge at which the core half takes a
// write, with transport delays spread over the 45 request field bits. The
// write must land whole at the register the master named, or not at all.
// Case A2: a core reset swept across the acknowledge's crossing into the ring
// domain. A read that comes back acknowledged must carry the register's value.
//
// The node is reset_crossing_ring, a copy of bcr_ring's wiring with the
// delays; the real bcr_ring runs beside it on the same pins and must give the
// same outputs while no delay is set. The register chain is closed through
// node 0 (bcr_top_regs) and a delay line standing for the rest of the chain.
module reset_crossing_ring_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bcr_pkg::*;

  localparam realtime CLK_PERIOD = 8.695;
  localparam realtime RING_PERIOD = 40.0;
  localparam int FIELD_BITS = 45;
  localparam int REPLY_TIMEOUT = 400;
  // failing trials shown per spread; the rest are counted
  localparam int A1_REPORT_LIMIT = 20;
  localparam int A2_REPORT_LIMIT = 3;

  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [31:0] ID_VALUE = 32'h4243_5201;
  localparam logic [7:0] INDEX_ID = 8'h00;
  localparam logic [7:0] INDEX_WINDOW_CTRL = 8'h01;

  // A1: WINDOW_CTRL is set to PRIOR before each trial, and the trial writes
  // WRITE_VALUE. As latency and enable they hold 12 and 0, then 8 and 1.
  localparam logic [31:0] PRIOR_VALUE = 32'h0000_000C;
  localparam logic [31:0] WRITE_VALUE = 32'h0000_0108;

  // A1 sweep: ring reset from 19 ns before the take edge, before the first
  // clk edge that sees the request, to 2 ns after it; 1 ns apart up to 10 ns
  // before the edge, where any field bit's delay up to 8.0 ns can still
  // reach the edge, and 0.25 ns apart from there.
  localparam realtime A1_FIRST = -19.0;
  localparam int A1_COARSE = 10;
  localparam realtime A1_FINE_FIRST = -9.5;
  localparam realtime A1_STEP = 0.25;
  localparam int A1_FINE = 47;
  localparam int A1_TRIALS = A1_COARSE + A1_FINE;

  // A2 sweep: core reset from 119 ns before the ring edge at which the frame
  // leaves with the acknowledge to 4 ns after it. The acknowledge rises 80
  // to 120 ns before that edge; a reset planned before its rise comes with it.
  localparam realtime A2_FIRST = -119.0;
  localparam realtime A2_STEP = 1.0;
  localparam int A2_TRIALS = 124;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in;

  logic ring_out;
  logic chain_out_valid;
  logic [7:0] chain_out_data;
  logic chain_in_valid;
  logic [7:0] chain_in_data;

  logic real_ring_out;
  logic real_chain_out_valid;
  logic [7:0] real_chain_out_data;
  logic real_chain_in_valid;
  logic [7:0] real_chain_in_data;

  // node under test, with the delays
  reset_crossing_ring u_node (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .chain_out_valid(chain_out_valid),
    .chain_out_data(chain_out_data),
    .chain_in_valid(chain_in_valid),
    .chain_in_data(chain_in_data)
  );

  reset_crossing_chain u_chain (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(chain_out_valid),
    .in_data(chain_out_data),
    .out_valid(chain_in_valid),
    .out_data(chain_in_data)
  );

  // The real node, compared while no delay is set. Its clocks stop once the
  // sweeps without delays are done.
  logic real_on;
  logic real_clk;
  logic real_ring_clk;

  assign real_clk = clk & real_on;
  assign real_ring_clk = ring_clk & real_on;

  bcr_ring u_real (
    .clk(real_clk),
    .rst_n(rst_n),
    .ring_clk(real_ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(real_ring_out),
    .chain_out_valid(real_chain_out_valid),
    .chain_out_data(real_chain_out_data),
    .chain_in_valid(real_chain_in_valid),
    .chain_in_data(real_chain_in_data)
  );

  reset_crossing_chain u_real_chain (
    .clk(real_clk),
    .rst_n(rst_n),
    .in_valid(real_chain_out_valid),
    .in_data(real_chain_out_data),
    .out_valid(real_chain_in_valid),
    .out_data(real_chain_in_data)
  );

  // clocks; the core period is exactly 8.695 ns at 1 ps resolution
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

  realtime clk_edge;
  realtime ring_edge;
  realtime take_edge;
  realtime leave_edge;

  always @(posedge clk) clk_edge = $realtime;
  always @(posedge ring_clk) ring_edge = $realtime;

  // the edge at which the core half last took a request, and the ring edge at
  // which the last frame for the node left with its acknowledge
  always @(posedge clk) begin
    if (u_node.u_core.take === 1'b1 && take_edge == 0.0) take_edge = $realtime;
  end

  always @(posedge ring_clk) begin
    if (u_node.u_serial.leave === 1'b1 && u_node.u_serial.leave_ack === 1'b1 && leave_edge == 0.0) leave_edge = $realtime;
  end

  // ------------------------------------------------------------ checks
  int trial_failures;
  int reported;
  string trial_name;
  string first_problem;

  task automatic problem(string what);
    if (trial_failures == 0) first_problem = what;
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

  // Writes that node 0 carries out
  int node_writes;
  logic [7:0] node_write_index;
  logic [31:0] node_write_data;

  always @(posedge clk) begin
    if (u_chain.u_regs.reg_write === 1'b1) begin
      node_writes++;
      node_write_index = u_chain.u_regs.reg_index;
      node_write_data = u_chain.u_regs.reg_wdata;
    end else if (u_chain.u_regs.reg_write !== 1'b0 && rst_n === 1'b1) begin
      problem("node 0's register write strobe is unknown");
    end
  end

  // Chain frames that the core half sends, decoded
  int chain_bytes;
  logic [7:0] chain_frame [6];
  int chain_writes;
  logic [2:0] chain_write_node;
  logic [7:0] chain_write_index;
  logic [31:0] chain_write_data;

  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      chain_bytes = 0;
    end else if (chain_out_valid === 1'b1) begin
      chain_frame[chain_bytes] = chain_out_data;
      chain_bytes++;
      if (chain_bytes == 6) begin
        chain_bytes = 0;
        if (chain_frame[0][7] !== 1'b0) begin
          chain_writes++;
          chain_write_node = chain_frame[0][2:0];
          chain_write_index = chain_frame[1];
          chain_write_data = {chain_frame[5], chain_frame[4], chain_frame[3], chain_frame[2]};
        end
      end
    end
  end

  // A write that leaves the core half for a node other than node 0 lands
  // where this bench cannot see it, so it is checked against the named write
  // here; node 0's own writes are checked where it carries them out.
  bit check_writes;
  logic [10:0] named_addr;
  logic [31:0] named_data;

  always @(chain_writes) begin
    if (check_writes && chain_writes > 0 && chain_write_node !== 3'd0 && (chain_write_node !== named_addr[10:8]
        || chain_write_index !== named_addr[7:0] || chain_write_data !== named_data)) begin
      problem($sformatf("the core half sent a write of 0x%08h to node %0d register 0x%02h",
                        chain_write_data, chain_write_node, chain_write_index));
    end
  end

  // the copy must match bcr_ring while no delay is set
  bit compare_real;
  int copy_differs;

  always @(negedge clk) begin
    if (compare_real && (chain_out_valid !== real_chain_out_valid
        || (real_chain_out_valid === 1'b1 && chain_out_data !== real_chain_out_data))) begin
      copy_differs++;
    end
  end

  always @(negedge ring_clk) begin
    if (compare_real && ring_out !== real_ring_out) copy_differs++;
  end

  // ------------------------------------------------------------ ring master
  task automatic ring_access(input logic [1:0] op, input logic [10:0] addr, input logic [31:0] wdata,
                             output bit returned, output bit ack, output logic [31:0] rdata, output bit aborted);
    logic [51:0] frame, back;
    int waited;
    frame = '0;
    frame[7:6] = op;
    frame[18:8] = addr;
    frame[50:19] = wdata;
    returned = 1'b0;
    ack = 1'b0;
    rdata = 'x;
    aborted = 1'b0;
    @(negedge ring_clk);
    ring_in = 1'b1;
    for (int i = 0; i < 52; i++) begin
      @(negedge ring_clk);
      ring_in = frame[i];
    end
    @(negedge ring_clk);
    ring_in = 1'b0;
    waited = 0;
    while (ring_out !== 1'b1 && waited < REPLY_TIMEOUT) begin
      if (ring_rst_n !== 1'b1) begin
        aborted = 1'b1;
        return;
      end
      @(negedge ring_clk);
      waited++;
    end
    if (ring_out !== 1'b1) return;
    for (int i = 0; i < 52; i++) begin
      @(negedge ring_clk);
      back[i] = ring_out;
    end
    returned = 1'b1;
    ack = back[51];
    rdata = back[50:19];
    if (back[5:0] !== 6'h3f || back[18:6] !== frame[18:6]) begin
      problem($sformatf("a frame came back with hop %0d, op %0d and addr 0x%03h", back[5:0], back[7:6], back[18:8]));
    end
  endtask

  // a clean access that must be acknowledged
  task automatic ring_checked(input logic [1:0] op, input logic [10:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    bit returned, ack, aborted;
    ring_access(op, addr, wdata, returned, ack, rdata, aborted);
    if (!returned || !ack) begin
      problem($sformatf("a clean %s of node %0d register 0x%02h was %s", pick(op == OP_WRITE, "write", "read"),
                        addr[10:8], addr[7:0], pick(returned, "not acknowledged", "not answered")));
    end
  endtask

  task automatic settle();
    repeat (12) @(negedge ring_clk);
  endtask

  // ------------------------------------------------------------ delays
  int seed;

  // Spreads of the delays. Icarus cannot compare strings in a case
  // statement, so they go by number.
  localparam int NONE = 0;
  localparam int OP_ADDR_LATE = 1;
  localparam int DATA_LATE = 2;
  localparam int OP_LATE = 3;
  localparam int ADDR_LATE = 4;
  localparam int ALL_8NS = 5;
  localparam int RANDOM_1 = 6;
  localparam int RANDOM_3 = 8;
  localparam int READ_RANDOM = 9;

  function automatic string spread_name(int spread);
    case (spread)
      NONE: return "none";
      OP_ADDR_LATE: return "op-addr-late";
      DATA_LATE: return "data-late";
      OP_LATE: return "op-late";
      ADDR_LATE: return "addr-late";
      ALL_8NS: return "all-8ns";
      READ_RANDOM: return "read-random";
      default: return $sformatf("random-%0d", spread - RANDOM_1 + 1);
    endcase
  endfunction

  // field bits: op 0 and 1, addr 2 to 12, data 13 to 44
  task automatic set_spread(int spread);
    for (int i = 0; i < FIELD_BITS; i++) u_node.field_delay[i] = 0.0;
    for (int i = 0; i < 32; i++) u_node.read_delay[i] = 0.0;
    compare_real = spread == NONE;
    // each spread draws from its own seed, so that its delays do not hang on the part
    seed = 1000 + spread;
    for (int i = 0; i < FIELD_BITS; i++) begin
      case (spread)
        OP_ADDR_LATE: if (i < 13) u_node.field_delay[i] = 2.0;
        DATA_LATE: if (i >= 13) u_node.field_delay[i] = 2.0;
        OP_LATE: if (i < 2) u_node.field_delay[i] = 2.0;
        ADDR_LATE: if (i >= 2 && i < 13) u_node.field_delay[i] = 2.0;
        ALL_8NS: u_node.field_delay[i] = 8.0;
        default: begin
          // every bit anywhere from 0 to the 8.0 ns bound, 1 ps apart
          if (spread >= RANDOM_1 && spread <= RANDOM_3) begin
            u_node.field_delay[i] = ($unsigned($random(seed)) % 8001) / 1000.0;
          end
        end
      endcase
    end
    if (spread == READ_RANDOM) begin
      for (int i = 0; i < 32; i++) u_node.read_delay[i] = ($unsigned($random(seed)) % 8001) / 1000.0;
    end
  endtask

  // ------------------------------------------------------------ A1
  int a1_trials;
  int a1_failed;

  // One write of WRITE_VALUE to WINDOW_CTRL, with a ring reset at the take
  // edge plus offset when with_reset is set. Returns whether it landed.
  task automatic a1_trial(int spread, bit with_reset, realtime offset, output bit landed);
    logic [31:0] rdata;
    bit returned, ack, aborted;
    realtime predicted;
    realtime target;

    trial_failures = 0;
    landed = 1'b0;
    if (with_reset) trial_name = $sformatf("spread %s, ring reset at take edge %s", spread_name(spread), signed_ns(offset));
    else trial_name = $sformatf("spread %s, no reset", spread_name(spread));
    ring_checked(OP_WRITE, {3'd0, INDEX_WINDOW_CTRL}, PRIOR_VALUE, rdata);

    node_writes = 0;
    chain_writes = 0;
    named_addr = {3'd0, INDEX_WINDOW_CTRL};
    named_data = WRITE_VALUE;
    check_writes = 1'b1;
    take_edge = 0.0;
    predicted = 0.0;

    fork
      ring_access(OP_WRITE, {3'd0, INDEX_WINDOW_CTRL}, WRITE_VALUE, returned, ack, rdata, aborted);
      begin
        // The request reaches the core half's synchronizer at the next clk
        // edge, and the half takes it two edges later.
        @(posedge u_node.request);
        predicted = clk_edge + 3.0 * CLK_PERIOD;
        if (with_reset) begin
          target = predicted + offset;
          if (target > $realtime) #(target - $realtime);
          ring_rst_n = 1'b0;
          repeat (3) @(posedge ring_clk);
          @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
      end
    join

    if (with_reset) begin
      if (returned) problem("the frame came back although the ring reset came before its acknowledge");
      settle();
      repeat (40) @(negedge clk);
    end else if (!returned || !ack) begin
      problem("the write without a reset was not acknowledged");
    end

    check_writes = 1'b0;

    if (!with_reset && (take_edge == 0.0 || take_edge - predicted > 0.001 || predicted - take_edge > 0.001)) begin
      problem($sformatf("the core half took the write at %.3f ns, the bench predicted %.3f ns", take_edge, predicted));
    end
    if (node_writes > 1) problem($sformatf("node 0 carried out %0d writes", node_writes));
    if (node_writes >= 1 && (node_write_index !== INDEX_WINDOW_CTRL || node_write_data !== WRITE_VALUE)) begin
      problem($sformatf("node 0 register 0x%02h took 0x%08h, the master wrote 0x%08h to node 0 register 0x%02h",
                        node_write_index, node_write_data, WRITE_VALUE, INDEX_WINDOW_CTRL));
    end
    landed = node_writes == 1;

    // WINDOW_CTRL as the next access through the ring would read it
    rdata = {23'd0, u_chain.u_regs.window_enable, 3'd0, u_chain.u_regs.read_latency};
    if (rdata !== (landed ? WRITE_VALUE : PRIOR_VALUE)) begin
      problem($sformatf("WINDOW_CTRL holds 0x%08h after %s", rdata, pick(landed, "the write landed", "no write landed")));
    end
    if (!with_reset && !landed) problem("the write without a reset did not land");
  endtask

  task automatic a1_sweep(int spread);
    bit landed;
    int whole, none, failed;
    set_spread(spread);
    whole = 0;
    none = 0;
    failed = 0;
    copy_differs = 0;
    reported = 0;
    for (int n = -1; n < A1_TRIALS; n++) begin
      a1_trial(spread, n >= 0, n < A1_COARSE ? A1_FIRST + n : A1_FINE_FIRST + (n - A1_COARSE) * A1_STEP, landed);
      if (trial_failures != 0) begin
        failed++;
        if (reported < A1_REPORT_LIMIT) $display("reset-crossing: A1 FAIL %s: %s", trial_name, first_problem);
        reported++;
      end else if (landed) begin
        whole++;
      end else begin
        none++;
      end
      a1_trials++;
    end
    if (copy_differs != 0) begin
      failed++;
      $display("reset-crossing: A1 FAIL spread %s: the copy of bcr_ring's wiring differs from bcr_ring at %0d edges",
               spread_name(spread), copy_differs);
    end
    if (failed == 0 && (whole == 0 || none == 0)) begin
      failed++;
      $display("reset-crossing: A1 FAIL spread %s: the sweep did not cross the take (%0d landed, %0d not)",
               spread_name(spread), whole, none);
    end
    $display("reset-crossing: A1 spread %s: %0d trials, write landed whole in %0d, not at all in %0d, %0d failed",
             spread_name(spread), A1_TRIALS + 1, whole, none, failed);
    a1_failed += failed;
  endtask

  // ------------------------------------------------------------ A2
  int a2_trials;
  int a2_failed;

  // One read of the ID register, with a core reset at the ring edge that
  // takes the acknowledge plus offset when with_reset is set.
  task automatic a2_trial(int spread, bit with_reset, realtime offset, output bit acked);
    logic [31:0] rdata;
    bit returned, ack, aborted;
    realtime predicted;
    realtime target;

    trial_failures = 0;
    if (with_reset) trial_name = $sformatf("spread %s, core reset at ack leave edge %s", spread_name(spread), signed_ns(offset));
    else trial_name = $sformatf("spread %s, no reset", spread_name(spread));
    node_writes = 0;
    chain_writes = 0;
    named_addr = {3'd0, INDEX_ID};
    named_data = 32'd0;
    check_writes = 1'b1;
    leave_edge = 0.0;
    predicted = 0.0;

    fork
      ring_access(OP_READ, {3'd0, INDEX_ID}, 32'd0, returned, ack, rdata, aborted);
      begin
        // The acknowledge reaches the ring half's synchronizer at the next
        // ring edge, and the frame leaves two edges later.
        @(posedge u_node.acknowledge);
        predicted = ring_edge + 3.0 * RING_PERIOD;
        if (with_reset) begin
          target = predicted + offset;
          if (target > $realtime) #(target - $realtime);
          rst_n = 1'b0;
          repeat (4) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
      end
    join
    check_writes = 1'b0;
    acked = ack;

    if (!returned) begin
      problem("the read was not answered");
    end else if (ack && rdata !== ID_VALUE) begin
      problem($sformatf("the read of node 0 register 0x%02h came back with ack 1 and data 0x%08h, the register holds 0x%08h",
                        INDEX_ID, rdata, ID_VALUE));
    end else if (!ack && rdata !== 32'd0) begin
      problem($sformatf("the read came back with ack 0 and data 0x%08h, not the 0 it was sent with", rdata));
    end
    if (!with_reset && (!ack || leave_edge - predicted > 0.001 || predicted - leave_edge > 0.001)) begin
      problem($sformatf("the read without a reset left at %.3f ns with ack %0d, the bench predicted %.3f ns",
                        leave_edge, ack, predicted));
    end
    if (node_writes != 0 || chain_writes != 0) problem("a read turned into a write");
    settle();
  endtask

  task automatic a2_sweep(int spread);
    bit acked;
    int with_ack, without, failed;
    set_spread(spread);
    with_ack = 0;
    without = 0;
    failed = 0;
    copy_differs = 0;
    reported = 0;
    for (int n = -1; n < A2_TRIALS; n++) begin
      a2_trial(spread, n >= 0, A2_FIRST + n * A2_STEP, acked);
      if (trial_failures != 0) begin
        failed++;
        if (reported < A2_REPORT_LIMIT) $display("reset-crossing: A2 FAIL %s: %s", trial_name, first_problem);
        reported++;
      end else if (acked) begin
        with_ack++;
      end else begin
        without++;
      end
      a2_trials++;
    end
    if (copy_differs != 0) begin
      failed++;
      $display("reset-crossing: A2 FAIL spread %s: the copy of bcr_ring's wiring differs from bcr_ring at %0d edges",
               spread_name(spread), copy_differs);
    end
    if (failed == 0 && (with_ack == 0 || without == 0)) begin
      failed++;
      $display("reset-crossing: A2 FAIL spread %s: the sweep did not cross the acknowledge (%0d with ack, %0d without)",
               spread_name(spread), with_ack, without);
    end
    $display("reset-crossing: A2 spread %s: %0d trials, ack 1 with the register's value in %0d, ack 0 in %0d, %0d failed",
             spread_name(spread), A2_TRIALS + 1, with_ack, without, failed);
    a2_failed += failed;
  endtask

  // ------------------------------------------------------------ run
  // +part=1 runs A1 without delays (beside the real node) and with the first
  // three spreads, +part=2 A1 with the other spreads, +part=3 A2; without
  // +part all of them run. The script runs the parts side by side.
  int part;

  initial begin
    logic [31:0] rdata;
    reported = 0;
    a1_trials = 0;
    a1_failed = 0;
    a2_trials = 0;
    a2_failed = 0;
    check_writes = 1'b0;
    compare_real = 1'b0;
    node_writes = 0;
    chain_writes = 0;
    if (!$value$plusargs("part=%d", part)) part = 0;
    real_on = part != 2;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    settle();

    // the bench itself: the ID register reads back through the ring
    trial_failures = 0;
    ring_checked(OP_READ, {3'd0, INDEX_ID}, 32'd0, rdata);
    if (trial_failures != 0 || rdata !== ID_VALUE) begin
      if (trial_failures == 0) first_problem = "no other problem seen";
      $display("reset-crossing: A bench FAIL: the ID register read 0x%08h through the ring (%s)", rdata, first_problem);
      $finish;
    end

    // the sweeps without delays first, beside the real node
    if (part == 0 || part == 1) a1_sweep(NONE);
    if (part == 0 || part == 3) a2_sweep(NONE);
    real_on = 1'b0;
    if (part == 0 || part == 1) begin
      for (int spread = OP_ADDR_LATE; spread <= OP_LATE; spread++) a1_sweep(spread);
    end
    if (part == 0 || part == 2) begin
      for (int spread = ADDR_LATE; spread <= RANDOM_3; spread++) a1_sweep(spread);
    end
    if (part == 0 || part == 3) a2_sweep(READ_RANDOM);

    if (a1_trials > 0) begin
      $display("reset-crossing: A1 %s (%0d trials, %0d failed)", pick(a1_failed == 0, "PASS", "FAIL"), a1_trials, a1_failed);
    end
    if (a2_trials > 0) begin
      $display("reset-crossing: A2 %s (%0d trials, %0d failed)", pick(a2_failed == 0, "PASS", "FAIL"), a2_trials, a2_failed);
    end
    $finish;
  end

endmodule

// The register chain behind the ring node: node 0 with its registers, then a
// delay line for the partitions' nodes, so that a frame comes back 32 cycles
// after it left. The delay line is reset with the core domain, as the
// partitions' nodes are.
module reset_crossing_chain (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic [7:0] out_data
);

  import bcr_pkg::*;

  localparam int REST = 26;

  logic       node_valid;
  logic [7:0] node_data;
  logic [REST-1:0] rest_valid;
  logic [8*REST-1:0] rest_data;

  bcr_top_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .chain_in_valid(in_valid),
    .chain_in_data(in_data),
    .chain_out_valid(node_valid),
    .chain_out_data(node_data),
    .read_latency(),
    .window_enable(),
    .window_dropped(1'b0),
    .reference_lane(),
    .snap_slot(),
    .snap_arm(),
    .snap_armed(1'b0),
    .snap_valid(1'b0),
    .snap_min('0),
    .snap_max('0),
    .snap_sum('0),
    .readout_partition(),
    .readout_start(),
    .readout_count(),
    .readout_go(),
    .readout_busy(1'b0)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rest_valid <= '0;
      rest_data <= '0;
    end else begin
      rest_valid <= {rest_valid[REST-2:0], node_valid};
      rest_data <= {rest_data[8*REST-9:0], node_data};
    end
  end

  assign out_valid = rest_valid[REST-1];
  assign out_data = rest_data[8*REST-1 -: 8];

endmodule
