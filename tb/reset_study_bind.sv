// Forced resolution of reset releases close before a clock edge

package reset_study_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  string near_names[$];
  int errors;
  bit pattern_read;
  logic [31:0] pattern;

  function automatic logic [31:0] late_pattern();
    if (!pattern_read) begin
      if (!$value$plusargs("pattern=%d", pattern)) pattern = '0;
      pattern_read = 1'b1;
    end
    return pattern;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("reset-study: MISMATCH pattern %0d %s", late_pattern(), message);
  endfunction

  // rank among the near instances, by hierarchical name
  function automatic int near_rank(string name);
    int rank;
    rank = 0;
    foreach (near_names[i]) begin
      if (near_names[i] < name) rank++;
    end
    return rank;
  endfunction

  function automatic bit goes_late(string name);
    logic [31:0] bits;
    int rank;
    bits = late_pattern();
    rank = near_rank(name);
    return rank < 32 && bits[rank] === 1'b1;
  endfunction

endpackage

// Bound into every bcr_sync. When rst_n rises within near_ns before the next
// clk edge, we treat the first stage as able to resolve on either edge. The
// pattern then either leaves the RTL alone (early) or forces the first stage to
// hold its reset value through that edge and take d at the following one (late).
module reset_study_watch #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] d,
  input logic [WIDTH-1:0] first_stage,
  input logic [WIDTH-1:0] q
);
  timeunit 1ns;
  timeprecision 1ps;

  import reset_study_pkg::*;

  realtime last_edge;
  realtime clock_period;
  realtime near_window;
  string name;

  function automatic string parent_path(string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path.getc(i) == ".") return path.substr(0, i - 1);
    end
    return path;
  endfunction

  initial begin
    last_edge = 0.0;
    clock_period = 0.0;
    near_window = 1.0;
    void'($value$plusargs("near_ns=%f", near_window));
    name = parent_path($sformatf("%m"));
  end

  always @(posedge clk) begin
    if (last_edge > 0.0) clock_period = $realtime - last_edge;
    last_edge = $realtime;
  end

  // We judge each rise of rst_n against the edge that the last two edges
  // predict. A rise in the same time step as an edge is never near.
  initial begin
    realtime next_edge;
    realtime ahead;
    logic [WIDTH-1:0] taken;
    bit late;
    string choice;

    forever begin
      @(posedge rst_n);
      next_edge = last_edge + clock_period;
      ahead = next_edge - $realtime;
      if (clock_period > 0.0 && ahead > 0.0005 && ahead <= near_window) begin
        near_names.push_back(name);

        @(posedge clk);
        if ($realtime - next_edge > 0.0005 || next_edge - $realtime > 0.0005)
          fail($sformatf("near %s clk edge at %.3f ns, predicted %.3f ns", name, $realtime, next_edge));
        late = goes_late(name);
        choice = late ? "late" : "early";
        $display("reset-study: near %0d %s %s (rst_n %.3f ns before the edge)", near_rank(name), name, choice, ahead);

        if (late) begin
          force bcr_sync.first_stage = RESET_VALUE;
          @(negedge clk);
          if (first_stage !== RESET_VALUE)
            fail($sformatf("near %s first stage 0x%0h after the late edge", name, first_stage));

          // We release before the next edge instead of forcing d after it. A
          // released variable keeps the forced value until its next assignment,
          // and Verilator 5.046 loads a forced variable's new value into the
          // force before the force statement runs.
          release bcr_sync.first_stage;
          @(posedge clk);
          taken = d;
          @(negedge clk);
          if (first_stage !== taken)
            fail($sformatf("near %s first stage 0x%0h one edge after the late edge, expected 0x%0h", name,
                           first_stage, taken));
          if (q !== RESET_VALUE)
            fail($sformatf("near %s q 0x%0h one edge after the late edge, expected 0x%0h", name, q, RESET_VALUE));
          @(negedge clk);
          if (q !== taken)
            fail($sformatf("near %s q 0x%0h two edges after the late edge, expected 0x%0h", name, q, taken));
        end
      end
    end
  end

endmodule

bind bcr_sync reset_study_watch #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) u_reset_study (
  .clk(clk),
  .rst_n(rst_n),
  .d(d),
  .first_stage(first_stage),
  .q(q)
);
