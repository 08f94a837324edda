// Preamble matcher of one lane. The edge masks of the current and the previous
// word are compared with the configured preamble, and the first word of a window
// that matches and has an edge becomes a relock word. Its relock phase puts the
// lowest edge of the word on the NCO phase. The flag, the phase and the shift
// that moves the word's errors to the new phase are registered one cycle after
// the port register.
module bcr_preamble
  import bcr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [SLOTS-1:0]                mask,
  input  logic [SLOTS-1:0]                mask_prev,
  input  logic [SLOTS-1:0][TIME_W-1:0]    times,
  input  logic                            win_start,
  input  logic [2*SLOTS-1:0]              preamble_value,
  input  logic [2*SLOTS-1:0]              preamble_care,
  input  logic [SLOTS-1:0][PHASE_W-1:0]   multiple,
  input  logic [TIME_W-1:0]               base_high,
  output logic                            relock_found,
  output logic                            relock,
  output logic [PHASE_W-1:0]              relock_phase,
  output logic [ERROR_W-1:0]              relock_delta
);

  logic [2*SLOTS-1:0] history;
  logic match;
  logic [SLOTS-1:0] first_edge;
  logic [TIME_W-1:0] first_time;
  logic [PHASE_W-1:0] first_offset;
  logic [PHASE_W-1:0] phase_next;
  logic [PHASE_W-1:0] delta_full;

  // history compare
  assign history = {mask, mask_prev};
  assign match = ((history ^ preamble_value) & preamble_care) == '0;

  // lowest edge, one-hot
  assign first_edge = mask & (~mask + 1'b1);

  always_comb begin
    first_time = '0;
    first_offset = '0;
    for (int k = 0; k < SLOTS; k++) begin
      first_time = first_time | (first_edge[k] ? times[k] : '0);
      first_offset = first_offset | (first_edge[k] ? multiple[k] : '0);
    end
  end

  assign phase_next = {first_time, 7'd0} - first_offset;
  assign relock_found = win_start && match && (mask != '0);

  // error shift
  // The integer part of the base minus the integer part of the relock phase,
  // formed in one sum with the fraction of the base filled with ones.
  assign delta_full = {base_high, 7'h7f} - {first_time, 7'd0} + first_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relock <= 1'b0;
      relock_phase <= '0;
      relock_delta <= '0;
    end else begin
      relock <= relock_found;
      relock_phase <= phase_next;
      relock_delta <= relock_found ? delta_full[PHASE_W-1:7] : '0;
    end
  end

endmodule
