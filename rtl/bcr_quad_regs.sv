// Partition registers: identity, lane configuration, lock status and the burst
// snapshot of the four lanes. The configuration and snapshot flops sit behind
// clock gates that open for a register write or a snapshot load.
module bcr_quad_regs
  import bcr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic [1:0] position,

  // register chain node
  input  logic reg_write,
  input  logic [INDEX_W-1:0] reg_index,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // lane configuration
  output logic [15:0] preamble_value,
  output logic [15:0] preamble_care,
  output logic [3:0] kp_shift,
  output logic [3:0] ki_shift,
  output logic [9:0] lock_tol,
  output logic first_edge_falls,
  input  logic [QUAD_LANES-1:0] locked,

  // burst figures in cycle E+4
  input  logic burst_done,
  input  logic [SLOT_W-1:0] burst_slot,
  input  logic [QUAD_LANES*STAT_COUNT_W-1:0] stat_count,
  input  logic [QUAD_LANES*STAT_OFFSET_W-1:0] stat_offset,
  input  logic [QUAD_LANES*STAT_TIME_W-1:0] stat_first,
  input  logic [QUAD_LANES*STAT_TIME_W-1:0] stat_last,
  input  logic [QUAD_LANES*STAT_HIGH_W-1:0] stat_high
);

  localparam logic [INDEX_W-1:0] ID = 8'h00;
  localparam logic [INDEX_W-1:0] PREAMBLE = 8'h01;
  localparam logic [INDEX_W-1:0] LOOP = 8'h02;
  localparam logic [INDEX_W-1:0] STATUS = 8'h03;
  localparam logic [INDEX_W-1:0] SNAP = 8'h04;
  localparam logic [INDEX_W-1:0] SNAP_BASE = 8'h10;
  localparam int SNAP_FIGURES = 5;
  localparam logic [23:0] ID_VALUE = 24'h424351;

  logic preamble_gclk;
  logic loop_gclk;
  logic snap_slot_gclk;
  logic snapshot_gclk;

  logic preamble_write;
  logic loop_write;
  logic snap_write;
  logic snapshot_load;

  logic [SLOT_W-1:0] snap_slot;
  logic snap_armed;
  logic snap_valid;

  logic [QUAD_LANES*STAT_COUNT_W-1:0] snap_count;
  logic [QUAD_LANES*STAT_OFFSET_W-1:0] snap_offset;
  logic [QUAD_LANES*STAT_TIME_W-1:0] snap_first;
  logic [QUAD_LANES*STAT_TIME_W-1:0] snap_last;
  logic [QUAD_LANES*STAT_HIGH_W-1:0] snap_high;

  assign preamble_write = reg_write && reg_index == PREAMBLE;
  assign loop_write = reg_write && reg_index == LOOP;
  assign snap_write = reg_write && reg_index == SNAP;
  assign snapshot_load = burst_done && snap_armed && burst_slot == snap_slot;

  // Every gate also opens while the reset is asserted, so a gated register
  // sees a clock edge in reset. A reset held from power-up has no falling
  // edge, and the register would otherwise keep its power-up value.
  // clock gates
  bcr_clock_gate u_preamble_gate (
    .clk(clk),
    .enable(preamble_write || !rst_n),
    .test_enable(test_enable),
    .gated_clk(preamble_gclk)
  );

  bcr_clock_gate u_loop_gate (
    .clk(clk),
    .enable(loop_write || !rst_n),
    .test_enable(test_enable),
    .gated_clk(loop_gclk)
  );

  bcr_clock_gate u_snap_slot_gate (
    .clk(clk),
    .enable(snap_write || !rst_n),
    .test_enable(test_enable),
    .gated_clk(snap_slot_gclk)
  );

  bcr_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot_load || !rst_n),
    .test_enable(test_enable),
    .gated_clk(snapshot_gclk)
  );

  // configuration
  always_ff @(posedge preamble_gclk or negedge rst_n) begin
    if (!rst_n) begin
      preamble_value <= 16'h0000;
      preamble_care <= 16'h00FF;
    end else begin
      preamble_value <= reg_wdata[15:0];
      preamble_care <= reg_wdata[31:16];
    end
  end

  always_ff @(posedge loop_gclk or negedge rst_n) begin
    if (!rst_n) begin
      kp_shift <= 4'd6;
      ki_shift <= 4'd12;
      lock_tol <= 10'd64;
      first_edge_falls <= 1'b0;
    end else begin
      kp_shift <= reg_wdata[3:0];
      ki_shift <= reg_wdata[7:4];
      lock_tol <= reg_wdata[17:8];
      first_edge_falls <= reg_wdata[20];
    end
  end

  always_ff @(posedge snap_slot_gclk or negedge rst_n) begin
    if (!rst_n) begin
      snap_slot <= '0;
    end else begin
      snap_slot <= reg_wdata[SLOT_W-1:0];
    end
  end

  // snapshot flags
  // A write that arms at the same edge as a snapshot load wins, so the
  // snapshot stays armed for the next burst of the new slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_armed <= 1'b0;
      snap_valid <= 1'b0;
    end else if (snap_write && reg_wdata[16]) begin
      snap_armed <= 1'b1;
      snap_valid <= 1'b0;
    end else if (snapshot_load) begin
      snap_armed <= 1'b0;
      snap_valid <= 1'b1;
    end
  end

  // snapshot
  always_ff @(posedge snapshot_gclk or negedge rst_n) begin
    if (!rst_n) begin
      snap_count <= '0;
      snap_offset <= '0;
      snap_first <= '0;
      snap_last <= '0;
      snap_high <= '0;
    end else begin
      snap_count <= stat_count;
      snap_offset <= stat_offset;
      snap_first <= stat_first;
      snap_last <= stat_last;
      snap_high <= stat_high;
    end
  end

  // read mux
  always_comb begin
    reg_rdata = '0;
    case (reg_index)
      ID: reg_rdata = {ID_VALUE, 6'd0, position};
      PREAMBLE: reg_rdata = {preamble_care, preamble_value};
      LOOP: reg_rdata = {11'd0, first_edge_falls, 2'd0, lock_tol, ki_shift, kp_shift};
      STATUS: reg_rdata = {28'd0, locked};
      SNAP: reg_rdata = {14'd0, snap_valid, snap_armed, 6'd0, snap_slot};
      default: begin
        for (int l = 0; l < QUAD_LANES; l++) begin
          if (reg_index == SNAP_BASE + INDEX_W'(SNAP_FIGURES * l)) begin
            reg_rdata = 32'(snap_count[l*STAT_COUNT_W +: STAT_COUNT_W]);
          end
          if (reg_index == SNAP_BASE + INDEX_W'(SNAP_FIGURES * l + 1)) begin
            reg_rdata = 32'(signed'(snap_offset[l*STAT_OFFSET_W +: STAT_OFFSET_W]));
          end
          if (reg_index == SNAP_BASE + INDEX_W'(SNAP_FIGURES * l + 2)) begin
            reg_rdata = 32'(snap_first[l*STAT_TIME_W +: STAT_TIME_W]);
          end
          if (reg_index == SNAP_BASE + INDEX_W'(SNAP_FIGURES * l + 3)) begin
            reg_rdata = 32'(snap_last[l*STAT_TIME_W +: STAT_TIME_W]);
          end
          if (reg_index == SNAP_BASE + INDEX_W'(SNAP_FIGURES * l + 4)) begin
            reg_rdata = 32'(signed'(snap_high[l*STAT_HIGH_W +: STAT_HIGH_W]));
          end
        end
      end
    endcase
  end

endmodule
