.. ------------------------------------------------------------------
.. 009_buffers_at_the_macro_ends.rst     crossing buffers, spare flops
.. ------------------------------------------------------------------

Run 009: buffers at the open end of the edge macros
===================================================

The congestion report of run 007 was read first. Of its 888 entries, 872
had a capacity of 0 and lay over wide_table_low (x 0 to 784 um, y 1,476 to
1,595 um) in the vertical direction. The nets behind them had pins in the
wide-table channel above the macro and in the fetch channel below it, all
within the macro's width. A macro blocks Metal1 to Metal4, so such a net can
only go round the macro's east end, because its west end lies on the die
edge. The placer does not see that, and the global router does not search
that far outside the net's box. flow/crossings.tcl therefore cuts every net
with pins above and below wide_table_low or program bank 0, all within the
macro's width, by two buffers just outside the east keep-out, one level with
each side. It runs after global placement and again after setup repair.

The same run took a second spare flop into each island, because
check_floorplan gave the run 008 placement 1.96% of its cell area in spares,
under the 2% of the requirements. It also set the tree's buffer distance to
200 um. At 100 um the west end of the middle band sat 25 buffers deep and
core_clk spread 0.93 ns at the registers, against 19 buffers and 0.76 ns at
200 um (trial trees on the run 008 placement, measured by
scripts/check_clocks.tcl).

The run started from synthesis in build/r011 on eight threads, with the
files of commits a8a04f7 and 4647c1b. The cut took 173 nets at placement
and 2 more after repair::

    crossings placed   wide_table_low.macro     133 nets buffered at the open end
    crossings placed   program_memory_bank0.macro  40 nets buffered at the open end
    timing placed func slow wns 0.044 tns 0.000
    PASS  spare_area   2.37% of cell area, 24738 of 1045559 um2, 2% required
    timing repaired   slow setup wns   0.008 tns   0.000  hold wns   0.037
    hold cells total 393, of which 32 delay 22 SRAM input pins

Global routing still did not converge, and came out worse::

    Metal2          222200        140134           63.07%     548
    Metal3          406483        264109           64.97%     359
    Metal4          535425        175939           32.86%     457
    Metal5          691874        230703           33.34%     199
    Total          1855982        810885           43.69%    1563
    timing global   slow setup wns  -4.879 tns  -540.933  hold wns  -0.405

Of the 1,309 entries, 1,263 again had a capacity of 0. Most were still
vertical over wide_table_low. The nets behind them had a third group of pins
east of the macro, in the column at the inner corner, which the rule passed
over, since it required every pin to lie within the macro's width. The rest
were horizontal over the east ends of the wide table and of program bank 1,
where Metal5 is the only layer and the macro grid's straps at a 15 um pitch
held back 27% of it. The worst setup path ran from wide_decode through two
wires of 0.27 and 0.23 pF, each driven by a NOR3 with a slew of over 4 ns,
which are the detours round the macro.

The following table compares the global route with run 007.

========================  ==================  ==================
Figure                    Run 007             Run 009
========================  ==================  ==================
Crossing nets cut         none                175
Routing usage             41.6%               43.7%
Total overflow            907                 1563
Wirelength                7.1 m               7.6 m
Setup at global route     -5.883 ns           -4.879 ns
TNS at global route       -93.8 ns            -540.9 ns
========================  ==================  ==================

The fixes went into the next run: the cut takes every net with pins within
the macro's width on both sides, whatever else it has, and also the tree's
nets; the wide channel grows from 70 to 90 um and the fetch channel shrinks
from 145 to 125 um; the macro grid's Metal5 pitch goes from 15 to 30 um; and
the global route stage repairs slew and setup on its own parasitics.
Detailed routing was not started.
