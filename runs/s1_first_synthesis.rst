S1: first synthesis and the size
================================

ORFS synthesis at the slow corner with ``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1`` and
hierarchy kept (``make quad-synth top-synth``):

==============  ===============  ==============  ======  ===========
Level           Instances        Cell area um2   Flops   Clock gates
==============  ===============  ==============  ======  ===========
``bcr_quad``    42,990 (4 SRAM)  569,228         4,442   4
``skathi_bcr``  11,864           195,405         2,264   7
==============  ===============  ==============  ======  ===========

The partition is 2.5 times the planned 17,000 cells. Yosys alone puts one lane at
6,315 cells (90,711 um2) and the log at 6,500, against 3,500 and 2,000 planned. The
eight predictions, the relock correction on every slot, the statistics' alternating
sums and the pipeline registers of a 4-cycle loop make the lane, and the burst table
with its 128-bit held records makes the log.

``LOOP_TAPS`` was to be set within 4 to 8 to come nearest 17,000 cells. We
synthesized the lane alone both ways (Yosys, ``abc -D 8695``, slow library):

==========  =======  ==========
LOOP_TAPS   Cells    Area um2
==========  =======  ==========
4           6,333    91,021
8           6,315    90,711
==========  =======  ==========

The loop sum is a small part of the lane, and 4 taps gives no fewer cells, so
``LOOP_TAPS`` stays at 8 and the relock keeps its planned speed. The planned size
is corrected to the measured one instead. The partition outline and the block
outline are derived from these areas (runs P2 and P3). The top, at 11,864 cells,
is within its plan of 13,000.
