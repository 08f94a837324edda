// Model of the kit's RM_IHPSG13_1P_512x64_c2_bm_bist for the reset crossing
// bench, with the macro's clock ahead of the logic's and its setup and hold
// windows checked on every pin that bcr_log drives.
//
// In the layout the macro's clock edge comes LEAD ns before the edge of the
// logic that drives it; in the RTL both take clk. The model sees every pin
// LEAD ns late instead, which puts the macro's edge at the logic's clk edge.
// A pin that changes inside its window around the macro edge is a problem;
// so is an unknown enable at an edge. Each pin is taken at the start of its
// window, so a pin with a negative setup takes the value it has that long
// after the edge.
//
// Windows in ns around the macro edge, from the kit's slow-corner Liberty at
// the smallest slews, the wider of the rise and fall constraints: a change at
// t after the edge is inside when -SETUP < t < HOLD. A_WEN, A_REN and A_ADDR
// are checked at an edge that has A_MEN high, and A_DIN at a write, as the
// kit's model does; A_MEN at every edge.
//
// The bench reads the problems, the write and read logs and the memory
// through hierarchical names.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  timeunit 1ns;
  timeprecision 1ps;

  parameter realtime LEAD = 1.0;

  parameter realtime MEN_SETUP = 0.4582;
  parameter realtime MEN_HOLD = 0.3762;
  parameter realtime WEN_SETUP = 0.4504;
  parameter realtime WEN_HOLD = 0.3762;
  parameter realtime REN_SETUP = 0.1262;
  parameter realtime REN_HOLD = 0.4152;
  parameter realtime ADDR_SETUP = -0.5926;
  parameter realtime ADDR_HOLD = 0.8488;
  parameter realtime DIN_SETUP = -0.8222;
  parameter realtime DIN_HOLD = 1.0513;

  // the access is carried out once every window has closed
  localparam realtime DECIDE = 1.1;
  localparam int LOG_SIZE = 16;

  // set by the bench
  string name = "macro";
  bit checking = 1'b0;

  // read by the bench
  // first_kind: 1 to 5 a change inside the window of A_MEN, A_WEN, A_REN,
  // A_ADDR or A_DIN, 6 anything else
  int problems = 0;
  string first_problem = "";
  int first_kind = 0;
  logic [63:0] mem [512];
  int writes = 0;
  logic [8:0] write_addr [LOG_SIZE];
  logic [63:0] write_data [LOG_SIZE];
  realtime write_edge [LOG_SIZE];
  int reads = 0;
  logic [8:0] read_addr [LOG_SIZE];

  // pins as the macro sees them
  logic men_d;
  logic wen_d;
  logic ren_d;
  logic [8:0] addr_d;
  logic [63:0] din_d;

  always @(A_MEN) men_d <= #(LEAD) A_MEN;
  always @(A_WEN) wen_d <= #(LEAD) A_WEN;
  always @(A_REN) ren_d <= #(LEAD) A_REN;
  always @(A_ADDR) addr_d <= #(LEAD) A_ADDR;
  always @(A_DIN) din_d <= #(LEAD) A_DIN;

  // the last edge, what it saw, and which pins changed inside their windows
  realtime edge_time = -1.0e9;
  logic men_e;
  logic wen_e;
  logic ren_e;
  bit bad_men;
  bit bad_wen;
  bit bad_ren;
  bit bad_addr;
  bit bad_din;
  realtime men_changed = -1.0e9;
  realtime wen_changed = -1.0e9;
  realtime ren_changed = -1.0e9;

  // Icarus pads the shorter string of a ?: to the longer one's length, so
  // texts are picked here instead.
  function automatic string pick(bit condition, string when_true, string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  task automatic changed_inside(int kind, string pin, realtime after_edge, realtime setup, realtime hold);
    if (!checking) return;
    problems++;
    if (problems == 1) begin
      first_kind = kind;
      first_problem = $sformatf("%s %s changed %.3f ns %s the macro edge, inside its window from %.2f to %.2f ns",
                                name, pin, after_edge < 0.0 ? -after_edge : after_edge,
                                pick(after_edge < 0.0, "before", "after"), -setup, hold);
    end
  endtask

  task automatic wrong(string what);
    if (!checking) return;
    problems++;
    if (problems == 1) begin
      first_kind = 6;
      first_problem = $sformatf("%s %s", name, what);
    end
  endtask

  // a change after the last edge, against that edge's window
  function automatic bit in_window(realtime after_edge, realtime setup, realtime hold);
    return after_edge > -setup && after_edge < hold;
  endfunction

  always @(men_d) begin
    if (in_window($realtime - edge_time, MEN_SETUP, MEN_HOLD)) begin
      bad_men = 1'b1;
      changed_inside(1, "A_MEN", $realtime - edge_time, MEN_SETUP, MEN_HOLD);
    end
    men_changed = $realtime;
  end

  always @(wen_d) begin
    if (men_e !== 1'b0 && in_window($realtime - edge_time, WEN_SETUP, WEN_HOLD)) begin
      bad_wen = 1'b1;
      changed_inside(2, "A_WEN", $realtime - edge_time, WEN_SETUP, WEN_HOLD);
    end
    wen_changed = $realtime;
  end

  always @(ren_d) begin
    if (men_e !== 1'b0 && in_window($realtime - edge_time, REN_SETUP, REN_HOLD)) begin
      bad_ren = 1'b1;
      changed_inside(3, "A_REN", $realtime - edge_time, REN_SETUP, REN_HOLD);
    end
    ren_changed = $realtime;
  end

  always @(addr_d) begin
    if (men_e !== 1'b0 && (wen_e !== 1'b0 || ren_e !== 1'b0)
        && in_window($realtime - edge_time, ADDR_SETUP, ADDR_HOLD)) begin
      bad_addr = 1'b1;
      changed_inside(4, "A_ADDR", $realtime - edge_time, ADDR_SETUP, ADDR_HOLD);
    end
  end

  always @(din_d) begin
    if (men_e !== 1'b0 && wen_e !== 1'b0 && in_window($realtime - edge_time, DIN_SETUP, DIN_HOLD)) begin
      bad_din = 1'b1;
      changed_inside(5, "A_DIN", $realtime - edge_time, DIN_SETUP, DIN_HOLD);
    end
  end

  // one macro edge
  always @(posedge A_CLK) begin : access
    logic men, wen, ren;
    logic [8:0] addr;
    logic [63:0] din;

    // setup sides, for the windows that open before the edge
    bad_men = $realtime - men_changed < MEN_SETUP;
    bad_wen = men_d !== 1'b0 && $realtime - wen_changed < WEN_SETUP;
    bad_ren = men_d !== 1'b0 && $realtime - ren_changed < REN_SETUP;
    if (bad_men) changed_inside(1, "A_MEN", men_changed - $realtime, MEN_SETUP, MEN_HOLD);
    if (bad_wen) changed_inside(2, "A_WEN", wen_changed - $realtime, WEN_SETUP, WEN_HOLD);
    if (bad_ren) changed_inside(3, "A_REN", ren_changed - $realtime, REN_SETUP, REN_HOLD);
    bad_addr = 1'b0;
    bad_din = 1'b0;
    edge_time = $realtime;
    men_e = men_d;
    wen_e = wen_d;
    ren_e = ren_d;
    if (men_e !== 1'b0 && men_e !== 1'b1) wrong("A_MEN is unknown at the macro edge");
    if (men_e === 1'b1 && A_BIST_EN !== 1'b0) wrong("takes an access with A_BIST_EN not low");

    // the address and data at the start of their windows, after the edge
    #(-ADDR_SETUP);
    addr = addr_d;
    #(ADDR_SETUP - DIN_SETUP);
    din = din_d;
    #(DECIDE + DIN_SETUP);

    men = bad_men ? 1'bx : men_e;
    wen = bad_wen ? 1'bx : wen_e;
    ren = bad_ren ? 1'bx : ren_e;
    if (bad_addr) addr = 'x;
    if (bad_din) din = 'x;

    if (men === 1'b1 && wen === 1'b1 && ren === 1'b0) begin
      if ($isunknown(addr)) begin
        wrong("writes to an unknown word");
      end else begin
        mem[addr] = (mem[addr] & ~A_BM) | (din & A_BM);
        if (writes < LOG_SIZE) begin
          write_addr[writes] = addr;
          write_data[writes] = din;
          write_edge[writes] = edge_time;
        end
        writes++;
      end
    end else if (men === 1'b1 && ren === 1'b1 && wen === 1'b0) begin
      A_DOUT = $isunknown(addr) ? 'x : mem[addr];
      if (reads < LOG_SIZE) read_addr[reads] = addr;
      reads++;
    end else if (men !== 1'b0 && (wen !== 1'b0 || ren !== 1'b0)) begin
      if (men === 1'b1 && wen === 1'b1 && ren === 1'b1) wrong("has A_WEN and A_REN both high");
      else wrong("has an access it cannot tell");
      A_DOUT = 'x;
    end
  end

  task automatic clear(logic [63:0] background);
    for (int i = 0; i < 512; i++) mem[i] = background | 64'(i);
    problems = 0;
    first_problem = "";
    first_kind = 0;
    writes = 0;
    reads = 0;
  endtask

endmodule
