# bcr_quad: the partition, signed off on its own and then placed four times
include = "signoff/bcr_quad.limits.toml"
design = "designs/bcr_quad.json"

# a full-size level: every tool gets 3 times its usual time-out
patience = 3

[files]
synth = "build/bcr_quad/synth.v"
odb = "build/bcr_quad/final.odb"
gds = "build/bcr_quad/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bcr_quad.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bcr_quad.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ports: every budget counts from the mean clock arrival at the registers
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# timestamps of an east partition, through the west partner's feedthrough
[[timing.port]]
name = ["ts_edge_mask", "ts_fine_time"]
input_ns = [0.0, 5.4]

# feedthrough: the two budgets leave 1.5 ns from thru_in to thru_out
[[timing.port]]
name = ["thru_in"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["thru_out"]
output_ns = [0.0, 3.095]

# recovered timing of a west partition, through the east partner's feedthrough
[[timing.port]]
name = ["rec_*"]
output_ns = [0.0, 5.9]

# window bus: the two budgets leave 1.0 ns from up_win_* to dn_win_*
[[timing.port]]
name = ["up_win_*"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["dn_win_*"]
output_ns = [0.0, 3.795]

# registered cascade
[[timing.port]]
name = ["up_position", "up_reg_in_*", "up_rd_req", "up_rd_south", "up_rd_half", "up_rd_slot",
        "dn_reg_in_*", "dn_rd_rvalid", "dn_rd_rdata", "dn_lane_phase"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = ["up_reg_out_*", "up_rd_rvalid", "up_rd_rdata", "dn_reg_out_*", "dn_rd_req", "dn_rd_half", "dn_rd_slot"]
output_ns = [0.0, 5.9]

# lane phases: bits 43:0 are the partition's own and are held to 5.9 ns in
# the SDC, the upper bits pass the south neighbour's on
[[timing.port]]
name = ["up_lane_phase"]
output_ns = [0.0, 4.795]

# scan chains end on lockup latches that open at the falling edge
[[timing.port]]
name = ["up_scan_out"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["up_scan_in"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["dn_scan_in"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["dn_scan_out"]
output_ns = [0.0, 3.795]

# reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the two-flop bcr_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, and the tester holds rst_n high while it shifts"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["up_scan_*", "dn_scan_*"]
stage = "layout"
reason = "scan flops and chains are stitched in the flow after floorplan; the RTL ties the scan outputs low"

# Lockup latches of the scan chains: one where a chain moves to another
# clock branch and one at every chain end, open while the clock is low
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches added by the scan stage, RESET_B tied high"
