// Registers of the top, chain node 0. Configuration registers sit on clock
// gates opened by their own write, so they need no hold logic. Status bits,
// the snapshot figures and the readout state live in the units and are only
// read back here.
module bcr_top_regs
  import bcr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,

  // register chain
  input  logic                                chain_in_valid,
  input  logic [7:0]                          chain_in_data,
  output logic                                chain_out_valid,
  output logic [7:0]                          chain_out_data,

  // window generator
  output logic [LATENCY_W-1:0]                read_latency,
  output logic                                window_enable,
  input  logic                                window_dropped,

  // skew
  output logic [$clog2(LANES)-1:0]            reference_lane,
  output logic [SLOT_W-1:0]                   snap_slot,
  output logic                                snap_arm,
  input  logic                                snap_armed,
  input  logic                                snap_valid,
  input  logic [LANES-1:0][REC_PHASE_W-1:0]   snap_min,
  input  logic [LANES-1:0][REC_PHASE_W-1:0]   snap_max,
  input  logic [LANES-1:0][SKEW_SUM_W-1:0]    snap_sum,

  // readout
  output logic [1:0]                          readout_partition,
  output logic [SLOT_W-1:0]                   readout_start,
  output logic [SLOT_W:0]                     readout_count,
  output logic                                readout_go,
  input  logic                                readout_busy
);

  localparam logic [31:0] ID_VALUE = 32'h4243_5201;
  localparam logic [INDEX_W-1:0] INDEX_ID = 8'h00;
  localparam logic [INDEX_W-1:0] INDEX_WINDOW_CTRL = 8'h01;
  localparam logic [INDEX_W-1:0] INDEX_WINDOW_STATUS = 8'h02;
  localparam logic [INDEX_W-1:0] INDEX_SKEW_CTRL = 8'h03;
  localparam logic [INDEX_W-1:0] INDEX_SKEW_SNAP = 8'h04;
  localparam logic [INDEX_W-1:0] INDEX_READOUT_CTRL = 8'h05;
  localparam logic [INDEX_W-1:0] INDEX_READOUT_COUNT = 8'h06;
  localparam logic [INDEX_W-1:0] INDEX_READOUT_GO = 8'h07;
  localparam int INDEX_SKEW = 'h10;
  localparam logic [LATENCY_W-1:0] LATENCY_RESET = 5'd8;

  logic                   reg_write;
  logic [INDEX_W-1:0]     reg_index;
  logic [31:0]            reg_wdata;
  logic [31:0]            reg_rdata;

  logic                   window_ctrl_clk;
  logic                   skew_ctrl_clk;
  logic                   skew_snap_clk;
  logic                   readout_ctrl_clk;
  logic                   readout_count_clk;
  logic                   window_status;

  bcr_reg_node u_node (
    .clk(clk),
    .rst_n(rst_n),
    .node_id(3'd0),
    .in_valid(chain_in_valid),
    .in_data(chain_in_data),
    .out_valid(chain_out_valid),
    .out_data(chain_out_data),
    .reg_write(reg_write),
    .reg_read(),
    .reg_index(reg_index),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  // Every gate also opens while the reset is asserted, so a gated register
  // sees a clock edge in reset. A reset held from power-up has no falling
  // edge, and the register would otherwise keep its power-up value.
  // WINDOW_CTRL
  bcr_clock_gate u_window_ctrl_gate (
    .clk(clk),
    .enable((reg_write && reg_index == INDEX_WINDOW_CTRL) || !rst_n),
    .test_enable(test_enable),
    .gated_clk(window_ctrl_clk)
  );

  // latencies below the minimum are stored as the minimum
  always_ff @(posedge window_ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_latency <= LATENCY_RESET;
      window_enable <= 1'b1;
    end else begin
      read_latency <= (reg_wdata[4:0] < 5'(LATENCY_MIN)) ? 5'(LATENCY_MIN) : reg_wdata[4:0];
      window_enable <= reg_wdata[8];
    end
  end

  // WINDOW_STATUS, a drop in the same cycle as the clearing write wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_status <= 1'b0;
    end else if (window_dropped) begin
      window_status <= 1'b1;
    end else if (reg_write && reg_index == INDEX_WINDOW_STATUS && reg_wdata[0]) begin
      window_status <= 1'b0;
    end
  end

  // SKEW_CTRL
  bcr_clock_gate u_skew_ctrl_gate (
    .clk(clk),
    .enable((reg_write && reg_index == INDEX_SKEW_CTRL) || !rst_n),
    .test_enable(test_enable),
    .gated_clk(skew_ctrl_clk)
  );

  always_ff @(posedge skew_ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_lane <= '0;
    end else begin
      reference_lane <= reg_wdata[3:0];
    end
  end

  // SKEW_SNAP slot, armed and valid are kept by the skew unit
  bcr_clock_gate u_skew_snap_gate (
    .clk(clk),
    .enable((reg_write && reg_index == INDEX_SKEW_SNAP) || !rst_n),
    .test_enable(test_enable),
    .gated_clk(skew_snap_clk)
  );

  always_ff @(posedge skew_snap_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_slot <= '0;
    end else begin
      snap_slot <= reg_wdata[SLOT_W-1:0];
    end
  end

  assign snap_arm = reg_write && reg_index == INDEX_SKEW_SNAP && reg_wdata[16];

  // READOUT_CTRL
  bcr_clock_gate u_readout_ctrl_gate (
    .clk(clk),
    .enable((reg_write && reg_index == INDEX_READOUT_CTRL) || !rst_n),
    .test_enable(test_enable),
    .gated_clk(readout_ctrl_clk)
  );

  always_ff @(posedge readout_ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_partition <= '0;
      readout_start <= '0;
    end else begin
      readout_partition <= reg_wdata[1:0];
      readout_start <= reg_wdata[25:16];
    end
  end

  // READOUT_COUNT
  bcr_clock_gate u_readout_count_gate (
    .clk(clk),
    .enable((reg_write && reg_index == INDEX_READOUT_COUNT) || !rst_n),
    .test_enable(test_enable),
    .gated_clk(readout_count_clk)
  );

  always_ff @(posedge readout_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_count <= (SLOT_W+1)'(1);
    end else begin
      readout_count <= reg_wdata[SLOT_W:0];
    end
  end

  // READOUT_GO
  assign readout_go = reg_write && reg_index == INDEX_READOUT_GO && reg_wdata[0];

  // read back
  always_comb begin
    reg_rdata = '0;
    case (reg_index)
      INDEX_ID: reg_rdata = ID_VALUE;
      INDEX_WINDOW_CTRL: reg_rdata = {23'd0, window_enable, 3'd0, read_latency};
      INDEX_WINDOW_STATUS: reg_rdata = {31'd0, window_status};
      INDEX_SKEW_CTRL: reg_rdata = {28'd0, reference_lane};
      INDEX_SKEW_SNAP: reg_rdata = {14'd0, snap_valid, snap_armed, 6'd0, snap_slot};
      INDEX_READOUT_CTRL: reg_rdata = {6'd0, readout_start, 14'd0, readout_partition};
      INDEX_READOUT_COUNT: reg_rdata = {21'd0, readout_count};
      INDEX_READOUT_GO: reg_rdata = {31'd0, readout_busy};
      default: begin
      end
    endcase
    for (int n = 0; n < LANES; n++) begin
      if (reg_index == INDEX_W'(INDEX_SKEW + 3 * n)) begin
        reg_rdata = 32'($signed(snap_min[n]));
      end
      if (reg_index == INDEX_W'(INDEX_SKEW + 3 * n + 1)) begin
        reg_rdata = 32'($signed(snap_max[n]));
      end
      if (reg_index == INDEX_W'(INDEX_SKEW + 3 * n + 2)) begin
        reg_rdata = 32'($signed(snap_sum[n]));
      end
    end
  end

endmodule
