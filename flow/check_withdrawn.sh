#!/usr/bin/env bash
# An instance of the withdrawn 1024x64 SRAM must stop synthesis on the kit copy
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kit_dir=$root/build/kit/ihp-sg13g2
work=$root/build/kit_check
withdrawn=RM_IHPSG13_1P_1024x64_c2_bm_bist

[ -f "$kit_dir/kit.stamp" ] || "$root/flow/setup_kit.sh"
rm -rf "$work"
mkdir -p "$work"

cat >"$work/withdrawn_user.sv" <<VERILOG
module withdrawn_user (
  input  logic clk,
  input  logic [9:0] addr,
  output logic [63:0] rdata
);
  $withdrawn u_macro (
    .A_CLK(clk), .A_MEN(1'b1), .A_WEN(1'b0), .A_REN(1'b1), .A_ADDR(addr),
    .A_DIN(64'd0), .A_DLY(1'b1), .A_DOUT(rdata), .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0), .A_BIST_ADDR(10'd0), .A_BIST_DIN(64'd0), .A_BIST_BM(64'd0)
  );
endmodule
VERILOG
echo "create_clock -name core_clk -period 8.695 [get_ports clk]" >"$work/withdrawn_user.sdc"

cat >"$work/config.mk" <<MAKE
export DESIGN_NAME = withdrawn_user
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $kit_dir
export VERILOG_FILES = $work/withdrawn_user.sv
export SDC_FILE = $work/withdrawn_user.sdc
export SYNTH_HDL_FRONTEND = slang
export LIB_FILES = $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MAKE

TMPDIR=/tmp make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$work/config.mk" WORK_HOME="$work" synth \
  >"$work/synth.log" 2>&1
status=$?
grep -E "ERROR|Error" "$work/synth.log" | head -4

# the flow's log leaves out the elaboration message, so ask the frontend directly
yosys -p "read_liberty -lib $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib; read_slang $work/withdrawn_user.sv" \
  >"$work/elaborate.log" 2>&1
grep -E "error: |Build failed" "$work/elaborate.log" | head -4
if [ $status -eq 0 ]; then
  echo "check_withdrawn: FAIL, synthesis accepted an instance of $withdrawn" >&2
  exit 1
fi
echo "check_withdrawn: synthesis of an instance of $withdrawn failed as it must (log $work/synth.log)"
