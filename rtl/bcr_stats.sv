// Burst statistics of one lane. Every word of a window contributes its edge count,
// the sum of its corrected errors, its first and last edge time and the sum of
// its edge times with alternating sign. The word's sums are formed from the
// timestamps first, the next stage places the word in its burst, and the burst
// figures, including the high time, are registered three cycles after the port
// register. A first word restarts the figures, so a burst that follows the
// previous one directly is kept apart.
module bcr_stats
  import bcr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [SLOTS-1:0]                mask,
  input  logic [SLOTS-1:0][TIME_W-1:0]    times,
  input  logic [SLOTS-1:0]                mask_s2,
  input  logic                            active_s2,
  input  logic                            start_s2,
  input  logic                            end_s2,
  input  logic [SLOTS-1:0][ERROR_W-1:0]   error,
  input  logic signed [SUM_W-1:0]         tap_sum,
  input  logic                            first_edge_falls,
  output logic                            stat_valid,
  output logic [STAT_COUNT_W-1:0]         stat_count,
  output logic [STAT_OFFSET_W-1:0]        stat_offset,
  output logic [STAT_TIME_W-1:0]          stat_first,
  output logic [STAT_TIME_W-1:0]          stat_last,
  output logic [STAT_HIGH_W-1:0]          stat_high
);

  localparam int COUNT_W = $clog2(SLOTS + 1);
  localparam int HALF = SLOTS / 2;
  localparam int SWING_W = TIME_W + 1;
  localparam int WORD_INDEX_W = STAT_TIME_W - TIME_W;

  logic [SLOTS-1:0] odd_rank;
  logic [COUNT_W-1:0] word_count;
  logic [SWING_W-1:0] low_swing;
  logic [SWING_W-1:0] high_swing;
  logic [TIME_W-1:0] word_first;
  logic [TIME_W-1:0] word_last;

  logic [COUNT_W-1:0] count_s2;
  logic [SWING_W-1:0] low_swing_s2;
  logic [SWING_W-1:0] high_swing_s2;
  logic low_odd_s2;
  logic [TIME_W-1:0] first_s2;
  logic [TIME_W-1:0] last_s2;

  logic [WORD_INDEX_W-1:0] word_index;
  logic edge_parity;
  logic edge_seen;
  logic [WORD_INDEX_W-1:0] index_base;
  logic parity_base;
  logic seen_base;
  logic parity_after;
  logic word_has_edge;
  logic [STAT_HIGH_W-1:0] word_term;
  logic [STAT_HIGH_W-1:0] word_swing;
  logic signed [SUM_W-1:0] rest_sum_next;

  logic [COUNT_W-1:0] count_s3;
  logic [STAT_HIGH_W-1:0] swing_s3;
  logic [STAT_TIME_W-1:0] first_s3;
  logic [STAT_TIME_W-1:0] last_s3;
  logic take_first_s3;
  logic take_last_s3;
  logic last_rises_s3;
  logic signed [SUM_W-1:0] rest_sum_s3;
  logic active_s3;
  logic start_s3;
  logic end_s3;

  logic [STAT_HIGH_W-1:0] alternating;
  logic [STAT_COUNT_W-1:0] count_base;
  logic [STAT_HIGH_W-1:0] alternating_base;
  logic [STAT_TIME_W-1:0] first_base;
  logic [STAT_TIME_W-1:0] last_base;
  logic [STAT_OFFSET_W-1:0] offset_base;
  logic [STAT_TIME_W-1:0] first_next;
  logic [STAT_TIME_W-1:0] last_next;

  // word sums from the timestamps
  // Each half of the word gets its own alternating sum, with ranks counted
  // within the half, to keep the rank parity off the long path. The next stage
  // flips the upper half when the lower half has an odd count.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      odd_rank[k] = 1'b0;
      for (int j = (k / HALF) * HALF; j < k; j++) begin
        odd_rank[k] = odd_rank[k] ^ mask[j];
      end
    end
  end

  always_comb begin
    word_count = '0;
    low_swing = '0;
    high_swing = '0;
    word_first = '0;
    word_last = '0;
    for (int k = 0; k < SLOTS; k++) begin
      word_count = word_count + COUNT_W'(mask[k]);
      if (k < HALF) begin
        low_swing = low_swing
                  + ((mask[k] && !odd_rank[k]) ? SWING_W'(times[k]) : '0)
                  - ((mask[k] && odd_rank[k]) ? SWING_W'(times[k]) : '0);
      end else begin
        high_swing = high_swing
                   + ((mask[k] && !odd_rank[k]) ? SWING_W'(times[k]) : '0)
                   - ((mask[k] && odd_rank[k]) ? SWING_W'(times[k]) : '0);
      end
      if (mask[k]) begin
        word_last = times[k];
      end
    end
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (mask[k]) begin
        word_first = times[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_s2 <= '0;
      low_swing_s2 <= '0;
      high_swing_s2 <= '0;
      low_odd_s2 <= 1'b0;
      first_s2 <= '0;
      last_s2 <= '0;
    end else begin
      count_s2 <= word_count;
      low_swing_s2 <= low_swing;
      high_swing_s2 <= high_swing;
      low_odd_s2 <= ^mask[HALF-1:0];
      first_s2 <= word_first;
      last_s2 <= word_last;
    end
  end

  // word in its burst
  // The word index and the parity of the edges so far are tracked here, one
  // stage ahead of the burst figures, so the signed word term is ready for them.
  // Edges alternate in sign, and a word with an odd count also carries its word
  // time once, with the sign of its first edge.
  assign index_base = start_s2 ? '0 : word_index;
  assign parity_base = start_s2 ? 1'b0 : edge_parity;
  assign seen_base = start_s2 ? 1'b0 : edge_seen;
  assign word_has_edge = count_s2 != '0;
  assign parity_after = parity_base ^ count_s2[0];

  always_comb begin
    word_term = STAT_HIGH_W'(signed'(low_swing_s2));
    if (low_odd_s2) begin
      word_term = word_term - STAT_HIGH_W'(signed'(high_swing_s2));
    end else begin
      word_term = word_term + STAT_HIGH_W'(signed'(high_swing_s2));
    end
    if (count_s2[0]) begin
      word_term = word_term + STAT_HIGH_W'({index_base, TIME_W'(0)});
    end
    word_swing = (parity_base == first_edge_falls) ? -word_term : word_term;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      edge_parity <= 1'b0;
      edge_seen <= 1'b0;
    end else if (active_s2) begin
      word_index <= index_base + 1'b1;
      edge_parity <= parity_after;
      edge_seen <= seen_base || word_has_edge;
    end
  end

  // errors of the slots outside the loop taps
  always_comb begin
    rest_sum_next = '0;
    for (int k = LOOP_TAPS; k < SLOTS; k++) begin
      rest_sum_next = rest_sum_next + (mask_s2[k] ? SUM_W'(signed'(error[k])) : '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_s3 <= '0;
      swing_s3 <= '0;
      first_s3 <= '0;
      last_s3 <= '0;
      take_first_s3 <= 1'b0;
      take_last_s3 <= 1'b0;
      last_rises_s3 <= 1'b0;
      rest_sum_s3 <= '0;
      active_s3 <= 1'b0;
      start_s3 <= 1'b0;
      end_s3 <= 1'b0;
    end else begin
      count_s3 <= count_s2;
      swing_s3 <= word_swing;
      first_s3 <= {index_base, first_s2};
      last_s3 <= {index_base, last_s2};
      take_first_s3 <= !seen_base && word_has_edge;
      take_last_s3 <= word_has_edge;
      last_rises_s3 <= (seen_base || word_has_edge) && (parity_after != first_edge_falls);
      rest_sum_s3 <= rest_sum_next;
      active_s3 <= active_s2;
      start_s3 <= start_s2;
      end_s3 <= end_s2;
    end
  end

  // burst figures
  assign count_base = start_s3 ? '0 : stat_count;
  assign alternating_base = start_s3 ? '0 : alternating;
  assign first_base = start_s3 ? '0 : stat_first;
  assign last_base = start_s3 ? '0 : stat_last;
  assign offset_base = start_s3 ? '0 : stat_offset;
  assign first_next = take_first_s3 ? first_s3 : first_base;
  assign last_next = take_last_s3 ? last_s3 : last_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alternating <= '0;
      stat_count <= '0;
      stat_offset <= '0;
      stat_first <= '0;
      stat_last <= '0;
      stat_high <= '0;
      stat_valid <= 1'b0;
    end else begin
      if (active_s3) begin
        alternating <= alternating_base + swing_s3;
        stat_count <= count_base + STAT_COUNT_W'(count_s3);
        stat_offset <= offset_base + STAT_OFFSET_W'(tap_sum) + STAT_OFFSET_W'(rest_sum_s3);
        stat_first <= first_next;
        stat_last <= last_next;
        stat_high <= alternating_base + swing_s3
                   + (last_rises_s3 ? STAT_HIGH_W'(last_next) : '0)
                   - (first_edge_falls ? STAT_HIGH_W'(first_next) : '0);
      end
      stat_valid <= active_s3 && end_s3;
    end
  end

endmodule
