.. ------------------------------------------------------------------
.. 001_sizing.rst     first synthesis and the choice of ACS_BUTTERFLIES
.. ------------------------------------------------------------------

Run 001: first synthesis and ACS_BUTTERFLIES
============================================

The full RTL (every unit, nine macros, sixteen spare islands) was
synthesized three times with the flow's synthesis (flow/config.mk, ABC area
script, slow Liberty, 8.547 ns), once for each allowed value of
ACS_BUTTERFLIES, in build/sizing/bN. Cells are counted from synth_stat.txt.
The synthesized netlist still holds about 58,000 buffers from ABC, which the
floorplan stage removes, so the counts below leave buffers and tie cells
out.

The counts are given in the following table.

===============  ========  =====================  =====  ==================
ACS_BUTTERFLIES  All       Without buffers, ties  Flops  Logic area (um2)
===============  ========  =====================  =====  ==================
2                111,901   53,690                 6,634  751,210
4                115,324   55,382                 6,616  769,493
8                120,661   58,136                 6,582  789,097
===============  ========  =====================  =====  ==================

All three lie far above the planned 32,000. The value that brings the count
nearest 32,000 is 2, so ACS_BUTTERFLIES is set to 2 (four cycles per trellis
step). The test programs that feed the ACS were changed to one step input
every four cycles.

The excess over the plan's unit estimates comes mostly from flops and wide
multiplexers: the register file alone is about 8,800 cells (planned 6,500),
the sample FIFO's 512 storage flops make it 1,900 cells (planned 800 with the
events), the host interface with its two 8-entry FIFOs is 3,400 (planned
2,000), and the ACS with its tables, queue and counters is 4,200 at two
butterflies (planned 2,700). No function was cut or padded to move the count.
The logic area without buffers, 0.75 mm2, is 36% above the plan's 0.55 mm2,
so the floorplan is sized from the synthesized area, as the plan requires.
