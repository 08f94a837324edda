// One lane of the burst-clock recovery. The timestamps are registered at the
// lane's port, the preamble matcher and phase detector form the edge errors in
// the next cycle, and the loop closes through the NCO four cycles after the port
// register. The recovered timing leaves six cycles after the word, and the burst
// statistics four cycles after the last word of a burst.
module bcr_lane
  import bcr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  ts_edge_mask,
  input  logic [63:0] ts_fine_time,
  input  logic        win_active,
  input  logic        win_start,
  input  logic        win_end,
  input  logic [15:0] preamble_value,
  input  logic [15:0] preamble_care,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,
  input  logic [9:0]  lock_tol,
  input  logic        first_edge_falls,
  output logic [10:0] rec_phase,
  output logic [11:0] rec_period,
  output logic [7:0]  rec_edge_mask,
  output logic [1:0]  rec_lock,
  output logic        locked,
  output logic        stat_valid,
  output logic [7:0]  stat_count,
  output logic [17:0] stat_offset,
  output logic [14:0] stat_first,
  output logic [14:0] stat_last,
  output logic [17:0] stat_high
);

  logic [SLOTS-1:0] mask;
  logic [SLOTS-1:0] mask_prev;
  logic [SLOTS-1:0][FINE_W-1:0] fine;
  logic [SLOTS-1:0][TIME_W-1:0] times;

  logic [SLOTS-1:0] mask_s2;
  logic active_s2;
  logic start_s2;
  logic end_s2;

  logic relock_found;
  logic relock;
  logic [PHASE_W-1:0] relock_phase;
  logic [ERROR_W-1:0] relock_delta;
  logic [TIME_W-1:0] base_high;
  logic [SLOTS-1:0][ERROR_W-1:0] error;
  logic [PHASE_W-1:0] phase;
  logic [SLOTS-1:0][PHASE_W-1:0] multiple;
  logic signed [SUM_W-1:0] tap_sum;

  // port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
      mask_prev <= '0;
      fine <= '0;
    end else begin
      mask <= ts_edge_mask;
      mask_prev <= mask;
      fine <= ts_fine_time;
    end
  end

  // edge times
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      times[k] = {3'(k), fine[k]};
    end
  end

  // word and window flags, one cycle on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_s2 <= '0;
      active_s2 <= 1'b0;
      start_s2 <= 1'b0;
      end_s2 <= 1'b0;
    end else begin
      mask_s2 <= mask;
      active_s2 <= win_active;
      start_s2 <= win_start;
      end_s2 <= win_end;
    end
  end

  bcr_preamble u_preamble (
    .clk            (clk),
    .rst_n          (rst_n),
    .mask           (mask),
    .mask_prev      (mask_prev),
    .times          (times),
    .win_start      (win_start),
    .preamble_value (preamble_value),
    .preamble_care  (preamble_care),
    .multiple       (multiple),
    .base_high      (base_high),
    .relock_found   (relock_found),
    .relock         (relock),
    .relock_phase   (relock_phase),
    .relock_delta   (relock_delta)
  );

  bcr_phase_det u_phase_det (
    .clk          (clk),
    .rst_n        (rst_n),
    .times        (times),
    .phase        (phase),
    .multiple     (multiple),
    .relock_found (relock_found),
    .relock_phase (relock_phase),
    .relock_delta (relock_delta),
    .base_high    (base_high),
    .error        (error)
  );

  bcr_loop u_loop (
    .clk           (clk),
    .rst_n         (rst_n),
    .mask          (mask_s2),
    .active        (active_s2),
    .relock        (relock),
    .relock_phase  (relock_phase),
    .error         (error),
    .kp_shift      (kp_shift),
    .ki_shift      (ki_shift),
    .lock_tol      (lock_tol),
    .phase         (phase),
    .multiple      (multiple),
    .tap_sum       (tap_sum),
    .rec_phase     (rec_phase),
    .rec_period    (rec_period),
    .rec_edge_mask (rec_edge_mask),
    .rec_lock      (rec_lock),
    .locked        (locked)
  );

  bcr_stats u_stats (
    .clk              (clk),
    .rst_n            (rst_n),
    .mask             (mask),
    .times            (times),
    .mask_s2          (mask_s2),
    .active_s2        (active_s2),
    .start_s2         (start_s2),
    .end_s2           (end_s2),
    .error            (error),
    .tap_sum          (tap_sum),
    .first_edge_falls (first_edge_falls),
    .stat_valid       (stat_valid),
    .stat_count       (stat_count),
    .stat_offset      (stat_offset),
    .stat_first       (stat_first),
    .stat_last        (stat_last),
    .stat_high        (stat_high)
  );

endmodule
