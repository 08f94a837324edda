// Cross-lane skew. In the cycle in which the partitions show the recovered
// phases of a word, we register each lane's difference to the reference lane.
// One cycle later, with the window flags delayed to match, the difference of
// every word in a window updates the lane's minimum, maximum and sum. The
// snapshot takes the figures of an armed slot's burst one edge after its last
// word has been added.
module bcr_skew
  import bcr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_enable,

  // window flags, in the word's own cycle
  input  logic                                   win_active,
  input  logic                                   win_start,
  input  logic                                   win_end,
  input  logic [SLOT_W-1:0]                      burst_slot,

  // recovered phases, six cycles after the word
  input  logic [LANES-1:0][REC_PHASE_W-1:0]      lane_phase,
  input  logic [$clog2(LANES)-1:0]               reference_lane,

  // snapshot control
  input  logic [SLOT_W-1:0]                      snap_slot,
  input  logic                                   snap_arm,
  output logic                                   snap_armed,
  output logic                                   snap_valid,
  output logic [LANES-1:0][REC_PHASE_W-1:0]      snap_min,
  output logic [LANES-1:0][REC_PHASE_W-1:0]      snap_max,
  output logic [LANES-1:0][SKEW_SUM_W-1:0]       snap_sum
);

  // flags meet the phases after six stages, the differences after seven and
  // the snapshot decision after eight
  localparam int PHASE_DELAY = 6;
  localparam int SKEW_DELAY = PHASE_DELAY + 1;
  localparam int DELAY = SKEW_DELAY + 1;

  logic [DELAY-1:0]                    delay_active;
  logic [DELAY-1:0]                    delay_start;
  logic [DELAY-1:0]                    delay_end;
  logic [SLOT_W-1:0]                   delay_slot [DELAY];

  logic [LANES-1:0]                    reference_select;
  logic [REC_PHASE_W-1:0]              reference_phase;
  logic [LANES-1:0][REC_PHASE_W-1:0]   difference;
  logic [LANES-1:0][REC_PHASE_W-1:0]   skew;
  logic [LANES-1:0][REC_PHASE_W-1:0]   skew_min;
  logic [LANES-1:0][REC_PHASE_W-1:0]   skew_max;
  logic [LANES-1:0][SKEW_SUM_W-1:0]    skew_sum;

  logic                                accumulate;
  logic                                snap_load;
  logic                                skew_clk;
  logic                                accumulate_clk;
  logic                                snap_clk;

  // flag delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_active <= '0;
      delay_start <= '0;
      delay_end <= '0;
    end else begin
      delay_active <= {delay_active[DELAY-2:0], win_active};
      delay_start <= {delay_start[DELAY-2:0], win_start};
      delay_end <= {delay_end[DELAY-2:0], win_end};
    end
  end

  // The slot is only looked at together with a delayed end flag.
  always_ff @(posedge clk) begin
    delay_slot[0] <= burst_slot;
    for (int i = 1; i < DELAY; i++) begin
      delay_slot[i] <= delay_slot[i-1];
    end
  end

  // The reference lane is decoded into a register of its own, so the select
  // is an AND-OR of one-hot lines instead of a sixteen-way mux tree on the
  // critical path. The lane is programmed between bursts, so the extra cycle
  // is never seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_select <= LANES'(1);
    end else begin
      reference_select <= LANES'(1) << reference_lane;
    end
  end

  // phase differences
  always_comb begin
    reference_phase = '0;
    for (int n = 0; n < LANES; n++) begin
      reference_phase = reference_phase | (lane_phase[n] & {REC_PHASE_W{reference_select[n]}});
    end
  end

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      difference[n] = lane_phase[n] - reference_phase;
    end
  end

  // Every gate also opens while the reset is asserted, so a gated register
  // sees a clock edge in reset. A reset held from power-up has no falling
  // edge, and the register would otherwise keep its power-up value.
  bcr_clock_gate u_skew_gate (
    .clk(clk),
    .enable(delay_active[PHASE_DELAY-1] || !rst_n),
    .test_enable(test_enable),
    .gated_clk(skew_clk)
  );

  // The phases reach the top late in the cycle, so the differences are
  // registered before the compares and the sum.
  always_ff @(posedge skew_clk or negedge rst_n) begin
    if (!rst_n) begin
      skew <= '0;
    end else begin
      skew <= difference;
    end
  end

  // burst figures, clocked only for words in a window
  assign accumulate = delay_active[SKEW_DELAY-1];

  bcr_clock_gate u_accumulate_gate (
    .clk(clk),
    .enable(accumulate || !rst_n),
    .test_enable(test_enable),
    .gated_clk(accumulate_clk)
  );

  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_min <= '0;
      skew_max <= '0;
      skew_sum <= '0;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        if (delay_start[SKEW_DELAY-1] || $signed(skew[n]) < $signed(skew_min[n])) begin
          skew_min[n] <= skew[n];
        end
        if (delay_start[SKEW_DELAY-1] || $signed(skew[n]) > $signed(skew_max[n])) begin
          skew_max[n] <= skew[n];
        end
        if (delay_start[SKEW_DELAY-1]) begin
          skew_sum[n] <= SKEW_SUM_W'($signed(skew[n]));
        end else begin
          skew_sum[n] <= skew_sum[n] + SKEW_SUM_W'($signed(skew[n]));
        end
      end
    end
  end

  // snapshot
  assign snap_load = snap_armed && delay_end[DELAY-1] && delay_slot[DELAY-1] == snap_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_armed <= 1'b0;
      snap_valid <= 1'b0;
    end else if (snap_arm) begin
      snap_armed <= 1'b1;
      snap_valid <= 1'b0;
    end else if (snap_load) begin
      snap_armed <= 1'b0;
      snap_valid <= 1'b1;
    end
  end

  bcr_clock_gate u_snap_gate (
    .clk(clk),
    .enable(snap_load || !rst_n),
    .test_enable(test_enable),
    .gated_clk(snap_clk)
  );

  always_ff @(posedge snap_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_min <= '0;
      snap_max <= '0;
      snap_sum <= '0;
    end else begin
      snap_min <= skew_min;
      snap_max <= skew_max;
      snap_sum <= skew_sum;
    end
  end

endmodule
