// Loop filter and NCO of one lane. The corrected errors of the first LOOP_TAPS
// slots are summed, scaled by the proportional and integral shifts and applied to
// the NCO four cycles after the port register. The NCO keeps the phase, the period
// and the odd multiples of the period that the predictions need. The output stage
// takes back the four words of extrapolation and registers the recovered timing.
module bcr_loop
  import bcr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [SLOTS-1:0]                mask,
  input  logic                            active,
  input  logic                            relock,
  input  logic [PHASE_W-1:0]              relock_phase,
  input  logic [SLOTS-1:0][ERROR_W-1:0]   error,
  input  logic [3:0]                      kp_shift,
  input  logic [3:0]                      ki_shift,
  input  logic [9:0]                      lock_tol,
  output logic [PHASE_W-1:0]              phase,
  output logic [SLOTS-1:0][PHASE_W-1:0]   multiple,
  output logic signed [SUM_W-1:0]         tap_sum,
  output logic [REC_PHASE_W-1:0]          rec_phase,
  output logic [REC_PERIOD_W-1:0]         rec_period,
  output logic [SLOTS-1:0]                rec_edge_mask,
  output logic [1:0]                      rec_lock,
  output logic                            locked
);

  localparam int SCALED_W = SUM_W + 7;
  localparam int PERIOD_SUM_W = SCALED_W + 1;
  localparam int WARM_CYCLES = 5;

  logic signed [SUM_W-1:0] tap_term [SLOTS];
  logic signed [SUM_W-1:0] tap_pair [SLOTS/2];
  logic signed [SUM_W-1:0] tap_sum_next;
  logic [SLOTS-1:0] mask_s3;
  logic active_s3;
  logic relock_s3;
  logic [PHASE_W-1:0] relock_phase_s3;

  logic signed [SCALED_W-1:0] scaled;
  logic signed [SUM_W-1:0] tolerance;
  logic [PHASE_W-1:0] prop;
  logic signed [SCALED_W-1:0] integ;
  logic lock_ok;
  logic [SLOTS-1:0] mask_s4;
  logic active_s4;
  logic relock_s4;
  logic [PHASE_W-1:0] relock_phase_s4;

  logic [PERIOD_W-1:0] period;
  logic signed [PERIOD_SUM_W-1:0] period_sum;
  logic below;
  logic above;
  logic [PHASE_W-1:0] integ_phase;
  logic [PHASE_W-1:0] tracked_free;
  logic [PHASE_W-1:0] tracked_base;
  logic [PHASE_W-1:0] tracked_min;
  logic [PHASE_W-1:0] tracked_max;
  logic [PHASE_W-1:0] relocked_free;
  logic [PHASE_W-1:0] relocked_min;
  logic [PHASE_W-1:0] relocked_max;
  logic [PHASE_W-1:0] triple_free;
  logic [PHASE_W-1:0] quintuple_free;
  logic [PHASE_W-1:0] septuple_free;
  logic [PERIOD_W-1:0] period_new;
  logic [PHASE_W-1:0] tracked_phase;
  logic [PHASE_W-1:0] relocked_phase;
  logic [PHASE_W-1:0] triple_new;
  logic [PHASE_W-1:0] quintuple_new;
  logic [PHASE_W-1:0] septuple_new;
  logic [PHASE_W-1:0] triple_reg;
  logic [PHASE_W-1:0] quintuple_reg;
  logic [PHASE_W-1:0] septuple_reg;
  logic [SLOTS-1:0] mask_s5;
  logic active_s5;

  logic [2:0] warm_count;
  logic [PHASE_W-1:0] rec_phase_full;

  // loop sum, as a balanced tree of the eight slots with the unused taps at zero
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      tap_term[k] = (k < LOOP_TAPS && mask[k]) ? SUM_W'(signed'(error[k])) : '0;
    end
    for (int k = 0; k < SLOTS / 2; k++) begin
      tap_pair[k] = tap_term[2*k] + tap_term[2*k+1];
    end
    tap_sum_next = (tap_pair[0] + tap_pair[1]) + (tap_pair[2] + tap_pair[3]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_sum <= '0;
      mask_s3 <= '0;
      active_s3 <= 1'b0;
      relock_s3 <= 1'b0;
      relock_phase_s3 <= '0;
    end else begin
      tap_sum <= tap_sum_next;
      mask_s3 <= mask;
      active_s3 <= active;
      relock_s3 <= relock;
      relock_phase_s3 <= relock_phase;
    end
  end

  // proportional and integral terms
  assign scaled = {tap_sum, 7'd0};
  assign tolerance = signed'(SUM_W'(lock_tol));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prop <= '0;
      integ <= '0;
      lock_ok <= 1'b0;
      mask_s4 <= '0;
      active_s4 <= 1'b0;
      relock_s4 <= 1'b0;
      relock_phase_s4 <= '0;
    end else begin
      prop <= PHASE_W'(scaled >>> kp_shift);
      integ <= scaled >>> ki_shift;
      lock_ok <= (tap_sum <= tolerance) && (tap_sum >= -tolerance);
      mask_s4 <= mask_s3;
      active_s4 <= active_s3;
      relock_s4 <= relock_s3;
      relock_phase_s4 <= relock_phase_s3;
    end
  end

  // NCO
  // Every value that depends on the new period is formed three times, for the
  // unclamped period and for both limits, while the clamp is being decided.
  // The unclamped forms add the integral term to the registered multiples.
  assign period_sum = signed'(PERIOD_SUM_W'(period)) + PERIOD_SUM_W'(integ);
  assign below = period_sum < signed'(PERIOD_SUM_W'(PERIOD_MIN));
  assign above = period_sum > signed'(PERIOD_SUM_W'(PERIOD_MAX));
  assign integ_phase = integ[PHASE_W-1:0];

  assign tracked_free = phase + prop + {period[PHASE_W-4:0], 3'd0} + {integ_phase[PHASE_W-4:0], 3'd0};
  assign tracked_base = phase + prop;
  assign tracked_min = tracked_base + PHASE_W'(8 * PERIOD_MIN);
  assign tracked_max = tracked_base + PHASE_W'(8 * PERIOD_MAX);
  assign relocked_free = relock_phase_s4 + {period[PHASE_W-6:0], 5'd0} + {integ_phase[PHASE_W-6:0], 5'd0};
  assign relocked_min = relock_phase_s4 + PHASE_W'(32 * PERIOD_MIN);
  assign relocked_max = relock_phase_s4 + PHASE_W'(32 * PERIOD_MAX);
  assign triple_free = triple_reg + {integ_phase[PHASE_W-2:0], 1'b0} + integ_phase;
  assign quintuple_free = quintuple_reg + {integ_phase[PHASE_W-3:0], 2'd0} + integ_phase;
  assign septuple_free = septuple_reg + {integ_phase[PHASE_W-4:0], 3'd0} - integ_phase;

  always_comb begin
    if (below) begin
      period_new = PERIOD_MIN;
      tracked_phase = tracked_min;
      relocked_phase = relocked_min;
      triple_new = PHASE_W'(3 * PERIOD_MIN);
      quintuple_new = PHASE_W'(5 * PERIOD_MIN);
      septuple_new = PHASE_W'(7 * PERIOD_MIN);
    end else if (above) begin
      period_new = PERIOD_MAX;
      tracked_phase = tracked_max;
      relocked_phase = relocked_max;
      triple_new = PHASE_W'(3 * PERIOD_MAX);
      quintuple_new = PHASE_W'(5 * PERIOD_MAX);
      septuple_new = PHASE_W'(7 * PERIOD_MAX);
    end else begin
      period_new = period_sum[PERIOD_W-1:0];
      tracked_phase = tracked_free;
      relocked_phase = relocked_free;
      triple_new = triple_free;
      quintuple_new = quintuple_free;
      septuple_new = septuple_free;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      period <= PERIOD_RESET;
      triple_reg <= 3 * PHASE_W'(PERIOD_RESET);
      quintuple_reg <= 5 * PHASE_W'(PERIOD_RESET);
      septuple_reg <= 7 * PHASE_W'(PERIOD_RESET);
      locked <= 1'b0;
      mask_s5 <= '0;
      active_s5 <= 1'b0;
    end else begin
      if (relock_s4) begin
        phase <= relocked_phase;
      end else if (active_s4) begin
        phase <= tracked_phase;
      end
      if (active_s4 || relock_s4) begin
        period <= period_new;
        triple_reg <= triple_new;
        quintuple_reg <= quintuple_new;
        septuple_reg <= septuple_new;
        locked <= lock_ok;
      end
      mask_s5 <= mask_s4;
      active_s5 <= active_s4;
    end
  end

  assign multiple[0] = '0;
  assign multiple[1] = PHASE_W'(period);
  assign multiple[2] = PHASE_W'({period, 1'b0});
  assign multiple[3] = triple_reg;
  assign multiple[4] = PHASE_W'({period, 2'd0});
  assign multiple[5] = quintuple_reg;
  assign multiple[6] = {triple_reg[PHASE_W-2:0], 1'b0};
  assign multiple[7] = septuple_reg;

  // recovered timing
  // The output register stays at zero until the first word after reset reaches
  // it, so the reset period does not show early.
  assign rec_phase_full = phase - {period[PHASE_W-6:0], 5'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warm_count <= '0;
      rec_phase <= '0;
      rec_period <= '0;
      rec_edge_mask <= '0;
      rec_lock <= '0;
    end else begin
      if (warm_count != 3'(WARM_CYCLES)) begin
        warm_count <= warm_count + 3'd1;
      end else begin
        rec_phase <= rec_phase_full[PHASE_W-1:7];
        rec_period <= period[PERIOD_W-1:4];
        rec_edge_mask <= mask_s5;
        rec_lock <= {locked, active_s5};
      end
    end
  end

endmodule
