// Skathi-BCR block top. Four partitions hold the lanes and logs. The top adds
// the burst-window generator, the cross-lane skew, the log readout, the
// register ring node with its own registers, and the reset synchronizers.
// East partitions get their timestamps through the west partner, and the west
// partitions' recovered timing reaches the east edge through the east partner.
module skathi_bcr
  import bcr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           ring_clk,
  input  logic                           ring_rst_n,

  // timestamps
  input  logic [LANES*SLOTS-1:0]         ts_edge_mask,
  input  logic [LANES*SLOTS*FINE_W-1:0]  ts_fine_time,

  // recovered timing
  output logic [LANES*REC_PHASE_W-1:0]   rec_phase,
  output logic [LANES*REC_PERIOD_W-1:0]  rec_period,
  output logic [LANES*SLOTS-1:0]         rec_edge_mask,
  output logic [2*LANES-1:0]             rec_lock,

  // read commands
  input  logic                           seq_valid,
  input  logic [SLOT_W-1:0]              seq_slot,
  input  logic [LENGTH_W-1:0]            seq_length,
  input  logic                           seq_first,

  // log readout
  output logic [SRAM_DATA_W-1:0]         log_data,
  output logic                           log_valid,
  input  logic                           log_ready,

  // register ring
  input  logic                           ring_in,
  output logic                           ring_out,

  // test
  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic [BLOCK_CHAINS-1:0]        scan_in,
  output logic [BLOCK_CHAINS-1:0]        scan_out
);

  localparam int QUADS = 4;
  localparam int NW = 0;
  localparam int NE = 1;
  localparam int SW = 2;
  localparam int SE = 3;
  localparam int QUAD_MASK_W = QUAD_LANES * SLOTS;
  localparam int QUAD_FINE_W = QUAD_LANES * SLOTS * FINE_W;
  localparam int LANE_TS_W = SLOTS + SLOTS * FINE_W;
  localparam int THRU_W = QUAD_LANES * LANE_TS_W;
  localparam int QUAD_PHASE_W = QUAD_LANES * REC_PHASE_W;
  localparam int CHAIN_W = 8;

  logic core_rst_n;
  logic ring_sync_rst_n;
  logic test_enable;

  // partition pins, indexed by position
  logic [QUAD_MASK_W-1:0]               quad_edge_mask [QUADS];
  logic [QUAD_FINE_W-1:0]               quad_fine_time [QUADS];
  logic [THRU_W-1:0]                    quad_thru_in [QUADS];
  logic [THRU_W-1:0]                    quad_thru_out [QUADS];
  logic [QUAD_PHASE_W-1:0]              quad_rec_phase [QUADS];
  logic [QUAD_LANES*REC_PERIOD_W-1:0]   quad_rec_period [QUADS];
  logic [QUAD_MASK_W-1:0]               quad_rec_edge_mask [QUADS];
  logic [2*QUAD_LANES-1:0]              quad_rec_lock [QUADS];

  logic                                 up_reg_in_valid [QUADS];
  logic [CHAIN_W-1:0]                   up_reg_in_data [QUADS];
  logic                                 up_reg_out_valid [QUADS];
  logic [CHAIN_W-1:0]                   up_reg_out_data [QUADS];
  logic                                 up_rd_req [QUADS];
  logic                                 up_rd_south [QUADS];
  logic                                 up_rd_half [QUADS];
  logic [SLOT_W-1:0]                    up_rd_slot [QUADS];
  logic                                 up_rd_rvalid [QUADS];
  logic [SRAM_DATA_W-1:0]               up_rd_rdata [QUADS];
  logic [2*QUAD_PHASE_W-1:0]            north_lane_phase [2];
  logic [2*QUAD_PHASE_W-1:0]            south_lane_phase [2];
  logic [2*QUAD_CHAINS-1:0]             up_scan_in [QUADS];
  logic [2*QUAD_CHAINS-1:0]             up_scan_out [QUADS];

  logic                                 dn_win_ann [QUADS];
  logic [SLOT_W-1:0]                    dn_win_slot [QUADS];
  logic                                 dn_win_first [QUADS];
  logic                                 dn_win_active [QUADS];
  logic                                 dn_win_start [QUADS];
  logic                                 dn_win_end [QUADS];
  logic                                 dn_reg_out_valid [QUADS];
  logic [CHAIN_W-1:0]                   dn_reg_out_data [QUADS];
  logic                                 dn_reg_in_valid [QUADS];
  logic [CHAIN_W-1:0]                   dn_reg_in_data [QUADS];
  logic                                 dn_rd_req [QUADS];
  logic                                 dn_rd_half [QUADS];
  logic [SLOT_W-1:0]                    dn_rd_slot [QUADS];
  logic                                 dn_rd_rvalid [QUADS];
  logic [SRAM_DATA_W-1:0]               dn_rd_rdata [QUADS];
  logic [QUAD_CHAINS-1:0]               dn_scan_out [QUADS];
  logic [QUAD_CHAINS-1:0]               dn_scan_in [QUADS];

  // top units
  logic                                 win_ann;
  logic [SLOT_W-1:0]                    win_slot;
  logic                                 win_first;
  logic                                 win_active;
  logic                                 win_start;
  logic                                 win_end;
  logic [SLOT_W-1:0]                    burst_slot;
  logic                                 window_dropped;
  logic [LATENCY_W-1:0]                 read_latency;
  logic                                 window_enable;

  logic [LANES-1:0][REC_PHASE_W-1:0]    lane_phase;
  logic [$clog2(LANES)-1:0]             reference_lane;
  logic [SLOT_W-1:0]                    snap_slot;
  logic                                 snap_arm;
  logic                                 snap_armed;
  logic                                 snap_valid;
  logic [LANES-1:0][REC_PHASE_W-1:0]    snap_min;
  logic [LANES-1:0][REC_PHASE_W-1:0]    snap_max;
  logic [LANES-1:0][SKEW_SUM_W-1:0]     snap_sum;

  logic [1:0]                           readout_partition;
  logic [SLOT_W-1:0]                    readout_start;
  logic [SLOT_W:0]                      readout_count;
  logic                                 readout_go;
  logic                                 readout_busy;
  logic                                 west_req;
  logic                                 east_req;
  logic                                 rd_south;
  logic                                 rd_half;
  logic [SLOT_W-1:0]                    rd_slot;

  logic                                 ring_chain_valid;
  logic [CHAIN_W-1:0]                   ring_chain_data;
  logic                                 node_chain_valid;
  logic [CHAIN_W-1:0]                   node_chain_data;

  // resets
  bcr_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  bcr_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(ring_sync_rst_n)
  );

  assign test_enable = scan_en | test_mode;

  // Timestamps. A west partition takes its own lanes and carries its east
  // partner's lanes on thru_in, and the east partner takes them from thru_out.
  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int l = 0; l < QUAD_LANES; l++) begin
        for (int column = 0; column < 2; column++) begin
          int lane;
          lane = 8 * row + 2 * l + column;
          if (column == 0) begin
            quad_edge_mask[2*row][SLOTS*l +: SLOTS] = ts_edge_mask[SLOTS*lane +: SLOTS];
            quad_fine_time[2*row][SLOTS*FINE_W*l +: SLOTS*FINE_W] = ts_fine_time[SLOTS*FINE_W*lane +: SLOTS*FINE_W];
          end else begin
            quad_thru_in[2*row][LANE_TS_W*l +: LANE_TS_W] = {ts_fine_time[SLOTS*FINE_W*lane +: SLOTS*FINE_W], ts_edge_mask[SLOTS*lane +: SLOTS]};
            quad_edge_mask[2*row+1][SLOTS*l +: SLOTS] = quad_thru_out[2*row][LANE_TS_W*l +: SLOTS];
            quad_fine_time[2*row+1][SLOTS*FINE_W*l +: SLOTS*FINE_W] = quad_thru_out[2*row][LANE_TS_W*l+SLOTS +: SLOTS*FINE_W];
          end
        end
      end
    end
  end

  // Recovered timing. A west partition's bundle crosses its east partner on
  // thru_in, and the unused thru bits of an east partition are tied low.
  always_comb begin
    for (int row = 0; row < 2; row++) begin
      quad_thru_in[2*row+1] = '0;
      for (int l = 0; l < QUAD_LANES; l++) begin
        quad_thru_in[2*row+1][REC_BUNDLE_W*l +: REC_BUNDLE_W] = {
          quad_rec_lock[2*row][2*l +: 2],
          quad_rec_edge_mask[2*row][SLOTS*l +: SLOTS],
          quad_rec_period[2*row][REC_PERIOD_W*l +: REC_PERIOD_W],
          quad_rec_phase[2*row][REC_PHASE_W*l +: REC_PHASE_W]
        };
      end
    end
  end

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int l = 0; l < QUAD_LANES; l++) begin
        for (int column = 0; column < 2; column++) begin
          int lane;
          lane = 8 * row + 2 * l + column;
          if (column == 0) begin
            {rec_lock[2*lane +: 2], rec_edge_mask[SLOTS*lane +: SLOTS], rec_period[REC_PERIOD_W*lane +: REC_PERIOD_W], rec_phase[REC_PHASE_W*lane +: REC_PHASE_W]}
              = quad_thru_out[2*row+1][REC_BUNDLE_W*l +: REC_BUNDLE_W];
          end else begin
            rec_lock[2*lane +: 2] = quad_rec_lock[2*row+1][2*l +: 2];
            rec_edge_mask[SLOTS*lane +: SLOTS] = quad_rec_edge_mask[2*row+1][SLOTS*l +: SLOTS];
            rec_period[REC_PERIOD_W*lane +: REC_PERIOD_W] = quad_rec_period[2*row+1][REC_PERIOD_W*l +: REC_PERIOD_W];
            rec_phase[REC_PHASE_W*lane +: REC_PHASE_W] = quad_rec_phase[2*row+1][REC_PHASE_W*l +: REC_PHASE_W];
          end
        end
      end
    end
  end

  // Register chain: ring node, node 0, the west column, the east column, back.
  always_comb begin
    up_reg_in_valid[NW] = node_chain_valid;
    up_reg_in_data[NW] = node_chain_data;
    up_reg_in_valid[NE] = up_reg_out_valid[NW];
    up_reg_in_data[NE] = up_reg_out_data[NW];
    for (int column = 0; column < 2; column++) begin
      up_reg_in_valid[column+2] = dn_reg_out_valid[column];
      up_reg_in_data[column+2] = dn_reg_out_data[column];
      dn_reg_in_valid[column] = up_reg_out_valid[column+2];
      dn_reg_in_data[column] = up_reg_out_data[column+2];
      dn_reg_in_valid[column+2] = 1'b0;
      dn_reg_in_data[column+2] = '0;
    end
  end

  // Log reads. The north partition of the column takes every request, and a
  // south partition only sees what its north neighbour passes on.
  always_comb begin
    up_rd_req[NW] = west_req;
    up_rd_req[NE] = east_req;
    for (int column = 0; column < 2; column++) begin
      up_rd_south[column] = rd_south;
      up_rd_half[column] = rd_half;
      up_rd_slot[column] = rd_slot;
      up_rd_req[column+2] = dn_rd_req[column];
      up_rd_south[column+2] = 1'b1;
      up_rd_half[column+2] = dn_rd_half[column];
      up_rd_slot[column+2] = dn_rd_slot[column];
      dn_rd_rvalid[column] = up_rd_rvalid[column+2];
      dn_rd_rdata[column] = up_rd_rdata[column+2];
      dn_rd_rvalid[column+2] = 1'b0;
      dn_rd_rdata[column+2] = '0;
    end
  end

  // Lane phases for the skew, in block lane order.
  always_comb begin
    for (int column = 0; column < 2; column++) begin
      for (int row = 0; row < 2; row++) begin
        for (int l = 0; l < QUAD_LANES; l++) begin
          lane_phase[8*row + 2*l + column] = north_lane_phase[column][QUAD_PHASE_W*row + REC_PHASE_W*l +: REC_PHASE_W];
        end
      end
    end
  end

  // Scan. Chains stay open in the RTL, south chains run through the north.
  always_comb begin
    for (int column = 0; column < 2; column++) begin
      up_scan_in[column] = scan_in[2*QUAD_CHAINS*column +: 2*QUAD_CHAINS];
      up_scan_in[column+2] = {QUAD_CHAINS'(0), dn_scan_out[column]};
      dn_scan_in[column] = up_scan_out[column+2][QUAD_CHAINS-1:0];
      dn_scan_in[column+2] = '0;
    end
    scan_out = {4'd0, up_scan_out[NE], up_scan_out[NW]};
  end

  // window generator
  bcr_window u_window (
    .clk(clk),
    .rst_n(core_rst_n),
    .seq_valid(seq_valid),
    .seq_slot(seq_slot),
    .seq_length(seq_length),
    .seq_first(seq_first),
    .read_latency(read_latency),
    .enable(window_enable),
    .dropped(window_dropped),
    .win_ann(win_ann),
    .win_slot(win_slot),
    .win_first(win_first),
    .win_active(win_active),
    .win_start(win_start),
    .win_end(win_end),
    .burst_slot(burst_slot)
  );

  // cross-lane skew
  bcr_skew u_skew (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .win_active(win_active),
    .win_start(win_start),
    .win_end(win_end),
    .burst_slot(burst_slot),
    .lane_phase(lane_phase),
    .reference_lane(reference_lane),
    .snap_slot(snap_slot),
    .snap_arm(snap_arm),
    .snap_armed(snap_armed),
    .snap_valid(snap_valid),
    .snap_min(snap_min),
    .snap_max(snap_max),
    .snap_sum(snap_sum)
  );

  // log readout
  bcr_readout u_readout (
    .clk(clk),
    .rst_n(core_rst_n),
    .go(readout_go),
    .partition(readout_partition),
    .start_slot(readout_start),
    .record_count(readout_count),
    .busy(readout_busy),
    .west_req(west_req),
    .east_req(east_req),
    .rd_south(rd_south),
    .rd_half(rd_half),
    .rd_slot(rd_slot),
    .west_rvalid(up_rd_rvalid[NW]),
    .west_rdata(up_rd_rdata[NW]),
    .east_rvalid(up_rd_rvalid[NE]),
    .east_rdata(up_rd_rdata[NE]),
    .log_data(log_data),
    .log_valid(log_valid),
    .log_ready(log_ready)
  );

  // register ring node
  bcr_ring u_ring (
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .chain_out_valid(ring_chain_valid),
    .chain_out_data(ring_chain_data),
    .chain_in_valid(up_reg_out_valid[NE]),
    .chain_in_data(up_reg_out_data[NE])
  );

  // registers, node 0
  bcr_top_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .chain_in_valid(ring_chain_valid),
    .chain_in_data(ring_chain_data),
    .chain_out_valid(node_chain_valid),
    .chain_out_data(node_chain_data),
    .read_latency(read_latency),
    .window_enable(window_enable),
    .window_dropped(window_dropped),
    .reference_lane(reference_lane),
    .snap_slot(snap_slot),
    .snap_arm(snap_arm),
    .snap_armed(snap_armed),
    .snap_valid(snap_valid),
    .snap_min(snap_min),
    .snap_max(snap_max),
    .snap_sum(snap_sum),
    .readout_partition(readout_partition),
    .readout_start(readout_start),
    .readout_count(readout_count),
    .readout_go(readout_go),
    .readout_busy(readout_busy)
  );

  // Partitions. The window bus enters both north partitions, which relay it south.
  // Each partition takes the top's synchronized reset into its own
  // synchronizer, so every partition leaves reset two edges after the top.
  bcr_quad u_quad_nw (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .up_position(2'(NW)),
    .ts_edge_mask(quad_edge_mask[NW]),
    .ts_fine_time(quad_fine_time[NW]),
    .thru_in(quad_thru_in[NW]),
    .thru_out(quad_thru_out[NW]),
    .rec_phase(quad_rec_phase[NW]),
    .rec_period(quad_rec_period[NW]),
    .rec_edge_mask(quad_rec_edge_mask[NW]),
    .rec_lock(quad_rec_lock[NW]),
    .up_win_ann(win_ann),
    .up_win_slot(win_slot),
    .up_win_first(win_first),
    .up_win_active(win_active),
    .up_win_start(win_start),
    .up_win_end(win_end),
    .up_reg_in_valid(up_reg_in_valid[NW]),
    .up_reg_in_data(up_reg_in_data[NW]),
    .up_reg_out_valid(up_reg_out_valid[NW]),
    .up_reg_out_data(up_reg_out_data[NW]),
    .up_rd_req(up_rd_req[NW]),
    .up_rd_south(up_rd_south[NW]),
    .up_rd_half(up_rd_half[NW]),
    .up_rd_slot(up_rd_slot[NW]),
    .up_rd_rvalid(up_rd_rvalid[NW]),
    .up_rd_rdata(up_rd_rdata[NW]),
    .up_lane_phase(north_lane_phase[0]),
    .up_scan_in(up_scan_in[NW]),
    .up_scan_out(up_scan_out[NW]),
    .dn_win_ann(dn_win_ann[NW]),
    .dn_win_slot(dn_win_slot[NW]),
    .dn_win_first(dn_win_first[NW]),
    .dn_win_active(dn_win_active[NW]),
    .dn_win_start(dn_win_start[NW]),
    .dn_win_end(dn_win_end[NW]),
    .dn_reg_out_valid(dn_reg_out_valid[NW]),
    .dn_reg_out_data(dn_reg_out_data[NW]),
    .dn_reg_in_valid(dn_reg_in_valid[NW]),
    .dn_reg_in_data(dn_reg_in_data[NW]),
    .dn_rd_req(dn_rd_req[NW]),
    .dn_rd_half(dn_rd_half[NW]),
    .dn_rd_slot(dn_rd_slot[NW]),
    .dn_rd_rvalid(dn_rd_rvalid[NW]),
    .dn_rd_rdata(dn_rd_rdata[NW]),
    .dn_lane_phase(south_lane_phase[0][QUAD_PHASE_W-1:0]),
    .dn_scan_out(dn_scan_out[NW]),
    .dn_scan_in(dn_scan_in[NW])
  );

  bcr_quad u_quad_ne (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .up_position(2'(NE)),
    .ts_edge_mask(quad_edge_mask[NE]),
    .ts_fine_time(quad_fine_time[NE]),
    .thru_in(quad_thru_in[NE]),
    .thru_out(quad_thru_out[NE]),
    .rec_phase(quad_rec_phase[NE]),
    .rec_period(quad_rec_period[NE]),
    .rec_edge_mask(quad_rec_edge_mask[NE]),
    .rec_lock(quad_rec_lock[NE]),
    .up_win_ann(win_ann),
    .up_win_slot(win_slot),
    .up_win_first(win_first),
    .up_win_active(win_active),
    .up_win_start(win_start),
    .up_win_end(win_end),
    .up_reg_in_valid(up_reg_in_valid[NE]),
    .up_reg_in_data(up_reg_in_data[NE]),
    .up_reg_out_valid(up_reg_out_valid[NE]),
    .up_reg_out_data(up_reg_out_data[NE]),
    .up_rd_req(up_rd_req[NE]),
    .up_rd_south(up_rd_south[NE]),
    .up_rd_half(up_rd_half[NE]),
    .up_rd_slot(up_rd_slot[NE]),
    .up_rd_rvalid(up_rd_rvalid[NE]),
    .up_rd_rdata(up_rd_rdata[NE]),
    .up_lane_phase(north_lane_phase[1]),
    .up_scan_in(up_scan_in[NE]),
    .up_scan_out(up_scan_out[NE]),
    .dn_win_ann(dn_win_ann[NE]),
    .dn_win_slot(dn_win_slot[NE]),
    .dn_win_first(dn_win_first[NE]),
    .dn_win_active(dn_win_active[NE]),
    .dn_win_start(dn_win_start[NE]),
    .dn_win_end(dn_win_end[NE]),
    .dn_reg_out_valid(dn_reg_out_valid[NE]),
    .dn_reg_out_data(dn_reg_out_data[NE]),
    .dn_reg_in_valid(dn_reg_in_valid[NE]),
    .dn_reg_in_data(dn_reg_in_data[NE]),
    .dn_rd_req(dn_rd_req[NE]),
    .dn_rd_half(dn_rd_half[NE]),
    .dn_rd_slot(dn_rd_slot[NE]),
    .dn_rd_rvalid(dn_rd_rvalid[NE]),
    .dn_rd_rdata(dn_rd_rdata[NE]),
    .dn_lane_phase(south_lane_phase[1][QUAD_PHASE_W-1:0]),
    .dn_scan_out(dn_scan_out[NE]),
    .dn_scan_in(dn_scan_in[NE])
  );

  bcr_quad u_quad_sw (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .up_position(2'(SW)),
    .ts_edge_mask(quad_edge_mask[SW]),
    .ts_fine_time(quad_fine_time[SW]),
    .thru_in(quad_thru_in[SW]),
    .thru_out(quad_thru_out[SW]),
    .rec_phase(quad_rec_phase[SW]),
    .rec_period(quad_rec_period[SW]),
    .rec_edge_mask(quad_rec_edge_mask[SW]),
    .rec_lock(quad_rec_lock[SW]),
    .up_win_ann(dn_win_ann[NW]),
    .up_win_slot(dn_win_slot[NW]),
    .up_win_first(dn_win_first[NW]),
    .up_win_active(dn_win_active[NW]),
    .up_win_start(dn_win_start[NW]),
    .up_win_end(dn_win_end[NW]),
    .up_reg_in_valid(up_reg_in_valid[SW]),
    .up_reg_in_data(up_reg_in_data[SW]),
    .up_reg_out_valid(up_reg_out_valid[SW]),
    .up_reg_out_data(up_reg_out_data[SW]),
    .up_rd_req(up_rd_req[SW]),
    .up_rd_south(up_rd_south[SW]),
    .up_rd_half(up_rd_half[SW]),
    .up_rd_slot(up_rd_slot[SW]),
    .up_rd_rvalid(up_rd_rvalid[SW]),
    .up_rd_rdata(up_rd_rdata[SW]),
    .up_lane_phase(south_lane_phase[0]),
    .up_scan_in(up_scan_in[SW]),
    .up_scan_out(up_scan_out[SW]),
    .dn_win_ann(dn_win_ann[SW]),
    .dn_win_slot(dn_win_slot[SW]),
    .dn_win_first(dn_win_first[SW]),
    .dn_win_active(dn_win_active[SW]),
    .dn_win_start(dn_win_start[SW]),
    .dn_win_end(dn_win_end[SW]),
    .dn_reg_out_valid(dn_reg_out_valid[SW]),
    .dn_reg_out_data(dn_reg_out_data[SW]),
    .dn_reg_in_valid(dn_reg_in_valid[SW]),
    .dn_reg_in_data(dn_reg_in_data[SW]),
    .dn_rd_req(dn_rd_req[SW]),
    .dn_rd_half(dn_rd_half[SW]),
    .dn_rd_slot(dn_rd_slot[SW]),
    .dn_rd_rvalid(dn_rd_rvalid[SW]),
    .dn_rd_rdata(dn_rd_rdata[SW]),
    .dn_lane_phase('0),
    .dn_scan_out(dn_scan_out[SW]),
    .dn_scan_in(dn_scan_in[SW])
  );

  bcr_quad u_quad_se (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .up_position(2'(SE)),
    .ts_edge_mask(quad_edge_mask[SE]),
    .ts_fine_time(quad_fine_time[SE]),
    .thru_in(quad_thru_in[SE]),
    .thru_out(quad_thru_out[SE]),
    .rec_phase(quad_rec_phase[SE]),
    .rec_period(quad_rec_period[SE]),
    .rec_edge_mask(quad_rec_edge_mask[SE]),
    .rec_lock(quad_rec_lock[SE]),
    .up_win_ann(dn_win_ann[NE]),
    .up_win_slot(dn_win_slot[NE]),
    .up_win_first(dn_win_first[NE]),
    .up_win_active(dn_win_active[NE]),
    .up_win_start(dn_win_start[NE]),
    .up_win_end(dn_win_end[NE]),
    .up_reg_in_valid(up_reg_in_valid[SE]),
    .up_reg_in_data(up_reg_in_data[SE]),
    .up_reg_out_valid(up_reg_out_valid[SE]),
    .up_reg_out_data(up_reg_out_data[SE]),
    .up_rd_req(up_rd_req[SE]),
    .up_rd_south(up_rd_south[SE]),
    .up_rd_half(up_rd_half[SE]),
    .up_rd_slot(up_rd_slot[SE]),
    .up_rd_rvalid(up_rd_rvalid[SE]),
    .up_rd_rdata(up_rd_rdata[SE]),
    .up_lane_phase(south_lane_phase[1]),
    .up_scan_in(up_scan_in[SE]),
    .up_scan_out(up_scan_out[SE]),
    .dn_win_ann(dn_win_ann[SE]),
    .dn_win_slot(dn_win_slot[SE]),
    .dn_win_first(dn_win_first[SE]),
    .dn_win_active(dn_win_active[SE]),
    .dn_win_start(dn_win_start[SE]),
    .dn_win_end(dn_win_end[SE]),
    .dn_reg_out_valid(dn_reg_out_valid[SE]),
    .dn_reg_out_data(dn_reg_out_data[SE]),
    .dn_reg_in_valid(dn_reg_in_valid[SE]),
    .dn_reg_in_data(dn_reg_in_data[SE]),
    .dn_rd_req(dn_rd_req[SE]),
    .dn_rd_half(dn_rd_half[SE]),
    .dn_rd_slot(dn_rd_slot[SE]),
    .dn_rd_rvalid(dn_rd_rvalid[SE]),
    .dn_rd_rdata(dn_rd_rdata[SE]),
    .dn_lane_phase('0),
    .dn_scan_out(dn_scan_out[SE]),
    .dn_scan_in(dn_scan_in[SE])
  );

endmodule
