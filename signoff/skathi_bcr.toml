# skathi_bcr: the block, with the four bcr_quad partitions as hardened blocks
include = "signoff/skathi_bcr.limits.toml"
design = "designs/skathi_bcr.json"

# a full-size level: every tool gets 4 times its usual time-out
patience = 4

[files]
synth = "build/skathi_bcr/synth.v"
odb = "build/skathi_bcr/final.odb"
gds = "build/skathi_bcr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/skathi_bcr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/skathi_bcr.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "bcr_quad"
lef = "build/bcr_quad/abstract/bcr_quad.lef"
gds = "build/bcr_quad/final.gds"
lib = { slow = "build/bcr_quad/abstract/bcr_quad_slow.lib", typical = "build/bcr_quad/abstract/bcr_quad_typ.lib", fast = "build/bcr_quad/abstract/bcr_quad_fast.lib" }

# Port budgets beyond the specification's: the scan ports in both modes, and
# the functional ports in scan shift, where they keep their functional values.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.5]

# chains end on lockup latches that open at the falling edge
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["ts_*"]
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["seq_*", "log_ready"]
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["rec_*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["log_data", "log_valid"]
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["ring_in"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["ring_out"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# core_clk and ring_clk crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge"]
reason = "four-phase handshake of the register ring, each direction through a two-flop bcr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_op", "u_ring.request_addr", "u_ring.request_data", "u_ring.read_data"]
reason = "frame fields and read data are held from before the request or acknowledge rises until the other side has taken them, and neither frame register has a reset, so a reset of either domain leaves them as they are"

# resets
# The partitions' rst_n pins take the synchronized core reset, a core_clk
# register path that flat timing checks for recovery and removal.
[[crossing]]
scheme = "reset"
from = ["u_core_reset.u_sync.q", "u_ring_reset.u_sync.q"]
reason = "each domain's synchronized reset clears its own request or acknowledge and sets the other domain's reset flag, single flags that the other domain takes only through a two-flop bcr_sync; no held field or read data has a reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the two-flop bcr_reset_sync of each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets high while it shifts"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched in the flow after floorplan; the RTL ties scan_out low"

# Lockup latches of the scan chains: one where a chain moves to another
# clock branch and one at every chain end, open while the clock is low
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches added by the scan stage, RESET_B tied high"

# pin orders handed to the neighbours, rebuilt from the routed DEF by make pin-orders
[[rebuilt]]
committed = "pins/*.csv"
built = "build/pin_orders/*.csv"
