// Phase detector of one lane. Each word is predicted from a phase base, which is
// the NCO phase, or for the three words after a relock word the relock phase
// stepped on by eight periods per word. The eight slot predictions add the
// registered multiples of the period, and the edge errors are registered one
// cycle after the port register. In the next cycle the errors of a relock word
// are shifted to the relock phase before they leave for the loop and statistics.
module bcr_phase_det
  import bcr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [SLOTS-1:0][TIME_W-1:0]    times,
  input  logic [PHASE_W-1:0]              phase,
  input  logic [SLOTS-1:0][PHASE_W-1:0]   multiple,
  input  logic                            relock_found,
  input  logic [PHASE_W-1:0]              relock_phase,
  input  logic [ERROR_W-1:0]              relock_delta,
  output logic [TIME_W-1:0]               base_high,
  output logic [SLOTS-1:0][ERROR_W-1:0]   error
);

  logic [1:0] bypass_age;
  logic [1:0] bypass_age_next;
  logic take_phase;
  logic take_relock;
  logic take_bypass;
  logic take_step;
  logic [PHASE_W-1:0] bypass_phase;
  logic [PHASE_W-1:0] base_start;
  logic [PHASE_W-1:0] base_step;
  logic [PHASE_W-1:0] base;
  logic [SLOTS-1:0][PHASE_W-1:0] difference;
  logic [SLOTS-1:0][ERROR_W-1:0] raw_error;

  // phase base
  // Age 1 is the word after a relock word, predicted from the relock phase, and
  // ages 2 and 3 step on from the previous base. The selects are decoded a cycle
  // early and registered, because they fan out to every bit of the base.
  always_comb begin
    if (relock_found) begin
      bypass_age_next = 2'd1;
    end else if (bypass_age == 2'd1 || bypass_age == 2'd2) begin
      bypass_age_next = bypass_age + 2'd1;
    end else begin
      bypass_age_next = 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_age <= 2'd0;
      take_phase <= 1'b1;
      take_relock <= 1'b0;
      take_bypass <= 1'b0;
      take_step <= 1'b0;
    end else begin
      bypass_age <= bypass_age_next;
      take_phase <= bypass_age_next == 2'd0;
      take_relock <= bypass_age_next == 2'd1;
      take_bypass <= bypass_age_next[1];
      take_step <= bypass_age_next != 2'd0;
    end
  end

  assign base_start = ({PHASE_W{take_phase}} & phase)
                    | ({PHASE_W{take_relock}} & relock_phase)
                    | ({PHASE_W{take_bypass}} & bypass_phase);
  assign base_step = {PHASE_W{take_step}} & {multiple[1][PHASE_W-4:0], 3'd0};
  assign base = base_start + base_step;
  assign base_high = base[PHASE_W-1:7];

  // slot errors
  // Filling the fraction of the edge time with ones makes the integer part of
  // the difference equal to the edge time minus the integer prediction, so one
  // adder forms each error.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      difference[k] = {times[k], 7'h7f} - base_start - base_step - multiple[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_phase <= '0;
      raw_error <= '0;
    end else begin
      bypass_phase <= base;
      for (int k = 0; k < SLOTS; k++) begin
        raw_error[k] <= ERROR_W'(difference[k] >> 7);
      end
    end
  end

  // relock correction
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      error[k] = raw_error[k] + relock_delta;
    end
  end

endmodule
