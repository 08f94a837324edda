// Partition of four lanes with their share of the log. Besides the lanes, the
// log and the registers, it relays the window bus, the register chain, the
// log reads and the scan chains between the top and its south neighbour.
module bcr_quad
  import bcr_pkg::*;
(
  // west
  input  logic [QUAD_LANES*SLOTS-1:0] ts_edge_mask,
  input  logic [QUAD_LANES*SLOTS*FINE_W-1:0] ts_fine_time,
  input  logic [287:0] thru_in,

  // east
  output logic [QUAD_LANES*REC_PHASE_W-1:0] rec_phase,
  output logic [QUAD_LANES*REC_PERIOD_W-1:0] rec_period,
  output logic [QUAD_LANES*SLOTS-1:0] rec_edge_mask,
  output logic [QUAD_LANES*2-1:0] rec_lock,
  output logic [287:0] thru_out,

  // north
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [1:0] up_position,
  input  logic up_win_ann,
  input  logic [SLOT_W-1:0] up_win_slot,
  input  logic up_win_first,
  input  logic up_win_active,
  input  logic up_win_start,
  input  logic up_win_end,
  input  logic up_reg_in_valid,
  input  logic [7:0] up_reg_in_data,
  output logic up_reg_out_valid,
  output logic [7:0] up_reg_out_data,
  input  logic up_rd_req,
  input  logic up_rd_south,
  input  logic up_rd_half,
  input  logic [SLOT_W-1:0] up_rd_slot,
  output logic up_rd_rvalid,
  output logic [SRAM_DATA_W-1:0] up_rd_rdata,
  output logic [2*QUAD_LANES*REC_PHASE_W-1:0] up_lane_phase,
  input  logic [2*QUAD_CHAINS-1:0] up_scan_in,
  output logic [2*QUAD_CHAINS-1:0] up_scan_out,

  // south
  output logic dn_win_ann,
  output logic [SLOT_W-1:0] dn_win_slot,
  output logic dn_win_first,
  output logic dn_win_active,
  output logic dn_win_start,
  output logic dn_win_end,
  output logic dn_reg_out_valid,
  output logic [7:0] dn_reg_out_data,
  input  logic dn_reg_in_valid,
  input  logic [7:0] dn_reg_in_data,
  output logic dn_rd_req,
  output logic dn_rd_half,
  output logic [SLOT_W-1:0] dn_rd_slot,
  input  logic dn_rd_rvalid,
  input  logic [SRAM_DATA_W-1:0] dn_rd_rdata,
  input  logic [QUAD_LANES*REC_PHASE_W-1:0] dn_lane_phase,
  output logic [QUAD_CHAINS-1:0] dn_scan_out,
  input  logic [QUAD_CHAINS-1:0] dn_scan_in
);

  logic rst_sync_n;
  logic test_enable;
  logic south;

  logic win_active;
  logic win_start;
  logic win_end;

  logic [15:0] preamble_value;
  logic [15:0] preamble_care;
  logic [3:0] kp_shift;
  logic [3:0] ki_shift;
  logic [9:0] lock_tol;
  logic first_edge_falls;

  logic [QUAD_LANES-1:0] locked;
  logic [QUAD_LANES*STAT_COUNT_W-1:0] stat_count;
  logic [QUAD_LANES*STAT_OFFSET_W-1:0] stat_offset;
  logic [QUAD_LANES*STAT_TIME_W-1:0] stat_first;
  logic [QUAD_LANES*STAT_TIME_W-1:0] stat_last;
  logic [QUAD_LANES*STAT_HIGH_W-1:0] stat_high;
  logic burst_done;
  logic [SLOT_W-1:0] burst_slot;

  logic node_out_valid;
  logic [7:0] node_out_data;
  logic return_valid;
  logic [7:0] return_data;
  logic reg_write;
  logic [INDEX_W-1:0] reg_index;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  logic local_req;
  logic own_rvalid;
  logic [SRAM_DATA_W-1:0] own_rdata;
  logic south_rvalid;
  logic [SRAM_DATA_W-1:0] south_rdata;

  // reset and test
  bcr_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  assign test_enable = scan_en | test_mode;
  assign south = up_position[1];

  // feedthroughs
  assign thru_out = thru_in;
  assign up_lane_phase = {dn_lane_phase, rec_phase};

  assign dn_scan_out = up_scan_in[2*QUAD_CHAINS-1:QUAD_CHAINS];
  assign up_scan_out = {dn_scan_in, {QUAD_CHAINS{1'b0}}};

  assign dn_win_ann = up_win_ann;
  assign dn_win_slot = up_win_slot;
  assign dn_win_first = up_win_first;
  assign dn_win_active = up_win_active;
  assign dn_win_start = up_win_start;
  assign dn_win_end = up_win_end;

  // window flags for the lanes and the log
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      win_active <= 1'b0;
      win_start <= 1'b0;
      win_end <= 1'b0;
    end else begin
      win_active <= up_win_active;
      win_start <= up_win_start;
      win_end <= up_win_end;
    end
  end

  // lanes
  bcr_lane u_lane0 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .ts_edge_mask(ts_edge_mask[7:0]),
    .ts_fine_time(ts_fine_time[63:0]),
    .win_active(win_active),
    .win_start(win_start),
    .win_end(win_end),
    .preamble_value(preamble_value),
    .preamble_care(preamble_care),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .lock_tol(lock_tol),
    .first_edge_falls(first_edge_falls),
    .rec_phase(rec_phase[10:0]),
    .rec_period(rec_period[11:0]),
    .rec_edge_mask(rec_edge_mask[7:0]),
    .rec_lock(rec_lock[1:0]),
    .locked(locked[0]),
    .stat_valid(),
    .stat_count(stat_count[7:0]),
    .stat_offset(stat_offset[17:0]),
    .stat_first(stat_first[14:0]),
    .stat_last(stat_last[14:0]),
    .stat_high(stat_high[17:0])
  );

  bcr_lane u_lane1 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .ts_edge_mask(ts_edge_mask[15:8]),
    .ts_fine_time(ts_fine_time[127:64]),
    .win_active(win_active),
    .win_start(win_start),
    .win_end(win_end),
    .preamble_value(preamble_value),
    .preamble_care(preamble_care),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .lock_tol(lock_tol),
    .first_edge_falls(first_edge_falls),
    .rec_phase(rec_phase[21:11]),
    .rec_period(rec_period[23:12]),
    .rec_edge_mask(rec_edge_mask[15:8]),
    .rec_lock(rec_lock[3:2]),
    .locked(locked[1]),
    .stat_valid(),
    .stat_count(stat_count[15:8]),
    .stat_offset(stat_offset[35:18]),
    .stat_first(stat_first[29:15]),
    .stat_last(stat_last[29:15]),
    .stat_high(stat_high[35:18])
  );

  bcr_lane u_lane2 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .ts_edge_mask(ts_edge_mask[23:16]),
    .ts_fine_time(ts_fine_time[191:128]),
    .win_active(win_active),
    .win_start(win_start),
    .win_end(win_end),
    .preamble_value(preamble_value),
    .preamble_care(preamble_care),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .lock_tol(lock_tol),
    .first_edge_falls(first_edge_falls),
    .rec_phase(rec_phase[32:22]),
    .rec_period(rec_period[35:24]),
    .rec_edge_mask(rec_edge_mask[23:16]),
    .rec_lock(rec_lock[5:4]),
    .locked(locked[2]),
    .stat_valid(),
    .stat_count(stat_count[23:16]),
    .stat_offset(stat_offset[53:36]),
    .stat_first(stat_first[44:30]),
    .stat_last(stat_last[44:30]),
    .stat_high(stat_high[53:36])
  );

  bcr_lane u_lane3 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .ts_edge_mask(ts_edge_mask[31:24]),
    .ts_fine_time(ts_fine_time[255:192]),
    .win_active(win_active),
    .win_start(win_start),
    .win_end(win_end),
    .preamble_value(preamble_value),
    .preamble_care(preamble_care),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .lock_tol(lock_tol),
    .first_edge_falls(first_edge_falls),
    .rec_phase(rec_phase[43:33]),
    .rec_period(rec_period[47:36]),
    .rec_edge_mask(rec_edge_mask[31:24]),
    .rec_lock(rec_lock[7:6]),
    .locked(locked[3]),
    .stat_valid(),
    .stat_count(stat_count[31:24]),
    .stat_offset(stat_offset[71:54]),
    .stat_first(stat_first[59:45]),
    .stat_last(stat_last[59:45]),
    .stat_high(stat_high[71:54])
  );

  // log
  assign local_req = up_rd_req && (south || !up_rd_south);

  bcr_log u_log (
    .clk(clk),
    .rst_n(rst_sync_n),
    .ann_valid(up_win_ann),
    .ann_slot(up_win_slot),
    .ann_first(up_win_first),
    .win_end(win_end),
    .stat_count(stat_count),
    .stat_offset(stat_offset),
    .burst_done(burst_done),
    .burst_slot(burst_slot),
    .rd_req(local_req),
    .rd_half(up_rd_half),
    .rd_slot(up_rd_slot),
    .rd_rvalid(own_rvalid),
    .rd_rdata(own_rdata)
  );

  // log reads for the south neighbour
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      dn_rd_req <= 1'b0;
      dn_rd_half <= 1'b0;
      dn_rd_slot <= '0;
      south_rvalid <= 1'b0;
      south_rdata <= '0;
    end else begin
      dn_rd_req <= up_rd_req && up_rd_south && !south;
      dn_rd_half <= up_rd_half;
      dn_rd_slot <= up_rd_slot;
      south_rvalid <= dn_rd_rvalid;
      south_rdata <= dn_rd_rdata;
    end
  end

  // Both response registers are zero outside their valid cycle, so they can
  // be merged with an OR.
  assign up_rd_rvalid = own_rvalid | south_rvalid;
  assign up_rd_rdata = own_rdata | south_rdata;

  // register chain
  bcr_reg_node u_node (
    .clk(clk),
    .rst_n(rst_sync_n),
    .node_id(3'({1'b0, up_position} + 3'd1)),
    .in_valid(up_reg_in_valid),
    .in_data(up_reg_in_data),
    .out_valid(node_out_valid),
    .out_data(node_out_data),
    .reg_write(reg_write),
    .reg_read(),
    .reg_index(reg_index),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  assign dn_reg_out_valid = node_out_valid;
  assign dn_reg_out_data = node_out_data;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      return_valid <= 1'b0;
      return_data <= '0;
    end else begin
      return_valid <= dn_reg_in_valid;
      return_data <= dn_reg_in_data;
    end
  end

  assign up_reg_out_valid = south ? node_out_valid : return_valid;
  assign up_reg_out_data = south ? node_out_data : return_data;

  // registers
  bcr_quad_regs u_regs (
    .clk(clk),
    .rst_n(rst_sync_n),
    .test_enable(test_enable),
    .position(up_position),
    .reg_write(reg_write),
    .reg_index(reg_index),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .preamble_value(preamble_value),
    .preamble_care(preamble_care),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .lock_tol(lock_tol),
    .first_edge_falls(first_edge_falls),
    .locked(locked),
    .burst_done(burst_done),
    .burst_slot(burst_slot),
    .stat_count(stat_count),
    .stat_offset(stat_offset),
    .stat_first(stat_first),
    .stat_last(stat_last),
    .stat_high(stat_high)
  );

endmodule
