S2: scan chains at both levels, and the shift simulation
========================================================

The scan stage (flow/scripts/scan.tcl) stitched both levels after global
placement::

    bcr_quad:   clk has 4442 flops on 5 branches, cut into 4 chains
                chain0..chain3: 1111, 1110, 1111, 1110 flops
                8 lockup latches (4 at branch crossings, all in chain3, 4 at chain ends)
    skathi_bcr: clk has 2208 flops on 8 branches, cut into 3 chains (736 each)
                ring_clk has 72 flops on 1 branch, cut into 1 chain (chain19)
                11 lockup latches, 6 synchronizer pairs kept together

The shift simulation (``make scan-sim``, Icarus with the kit's cell models and 10 ps on
every flop and latch output) ran on netlists written from the global-route databases of
run G4, because no level had a final netlist yet. Its first run failed chain 0 of the
partition::

    chain0: ... FAIL, the netlist feeds u_lane0/u_loop/rec_phase[1]$_DFFE_PN0N_/SCD
            from rec_phase[0]14727, not from u_lane0/u_loop/rec_phase[0]$_DFFE_PN0N_

``write_verilog`` had printed the flop-side net of the buffered output ``rec_phase[0]``
under the port bit's own name, so the netlist read as the flop driving the port pin
beside its buffer. The final stage now renames such nets (two in the partition), and
nets named like an instance (88 at the top, from the feed and clock-branch chains), which
Icarus rejected at the top. The script also keeps escaped names apart from bus bits.
After both fixes:

==============  ======================  ===========================  ==========
Level           Netlist                 Result                       Time
==============  ======================  ===========================  ==========
``bcr_quad``    global route (G4)       4 chains passed, 0 failed    24 s
``skathi_bcr``  global route (T1), the  20 chains passed, 0 failed   139 s
                partition's linked in
==============  ======================  ===========================  ==========

The broken-chain case (``make scan-sim-selftest``, tests/cases/scan/) cuts the scan input
of flop 555 of chain 2. On the partition's global-route netlist it failed on chain 2
alone ("3 chains passed, 1 failed") and the whole netlist passed, so the self-test
passed. Not run: the final netlists, which do not exist yet.
