.. ------------------------------------------------------------------
.. 003_scan_enable_and_ties.rst     scan_en repair and macro-pin ties
.. ------------------------------------------------------------------

Run 003: scan_en repair and macro-pin ties
==========================================

Run 002 left 15 slew violations after repair, all on one net: scan_en_buffered
drives the SCE pins of the 40 clock gates, spread from x = 528 to 2,417 um,
from a single sg13g2_buf_4 at the east edge. Their slew was up to 3.54 ns
against the 2.51 ns limit. repair_design passes over a net that case analysis
holds, and scan_en is held in both modes. place.tcl now releases the case
analysis on scan_en and test_mode for a second repair_design pass and sets it
again afterwards. On the run 002 database that pass put 7 buffers on the net
and left no slew, capacitance or fanout violation, at unchanged slack.

Run 002 shared only the ties of flop pins. About 1,100 more tie cells hold
the macros' BIST, mask and delay pins, so this run let macro pins share ties
as well.

Placement was identical to run 002 up to the ties (the placer is
deterministic: 2,426 iterations, weighted congestion 1.1267), and so was the
repair::

    repair: 4 slew, 0 capacitance, 0 fanout violations left
    ties: 2081 sg13g2_tiehi cells shared as 449
    ties: 860 sg13g2_tielo cells shared as 112
    timing placed func slow wns 0.042 tns 0.000
    timing placed shift slow wns 3.080 tns 0.000

The figures are given in the following table.

=======================  ==============  ==============
Figure                   Run 002         Run 003
=======================  ==============  ==============
func WNS, core_clk       +0.042 ns       +0.042 ns
func TNS                 0               0
shift WNS                +3.080 ns       +3.080 ns
Tie cells                1,642           695
Placed cells             74,093          73,152
Cell area                1,035,781 um2   1,028,952 um2
Utilization of the L     52.6%           52.4%
Slew violations          15 (SCE)        34 (macro pins)
=======================  ==============  ==============

What failed: the shared macro-pin ties broke the slew limit of 0.38 ns on 34
pins of wide_table_low (up to 0.42 ns). The ties there are legalized away
from their pins in the wide-table channel, which the capture registers fill.
Macro pins therefore keep their own ties again (run 004). Hold, routing and
signoff --early were not run on this database.
