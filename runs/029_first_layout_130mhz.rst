.. ------------------------------------------------------------------
.. 029_first_layout_130mhz.rst     first routed layout of the grade
.. ------------------------------------------------------------------

Run 029: the grade's first routed layout
========================================

``make signoff NUM_CORES=12 SIGNOFF_JOBS=8`` from a clean clone of commit
274c80c with an empty build folder, started at 02:59 UTC on 2026-12-22. It
stopped twice in the timing ECO and was resumed in the same clone and
build folder after each fix (commits 45c6808 and 17ce80c, pulled into the
clone), so that make redid the ECO and everything after it. The third
start, at 04:43, ran to the end of the sign-off runs. It is therefore not
a clean run, and it is not signed off: the tree fed one SRAM from the
wrong clock.

Flow
----

The flow's own timing lines at the slow corner, func mode, are listed in
the following table. Global routing had no overflow.

====================================  ====================  ====================
Stage                                 Setup WNS / TNS (ns)  Hold WNS (ns)
====================================  ====================  ====================
Synthesis                             59,998 cells without  not run
                                      ABC buffers
Tree, after repair                    -0.199 / -0.306       +0.030 (fast)
Global route, before repair           -0.668 / -81.66       -0.018 (fast)
Global route, after repair            -0.033 / -0.054       +0.050 (fast)
Extracted, before the timing ECO      -0.363 / -1.605       -0.211 (slow)
Extracted, after the first ECO pass   -0.004 / -0.004       +0.033 (fast)
Final                                 +0.070 / 0            +0.025 (fast)
====================================  ====================  ====================

The first routing pass left no violation and 49 antenna nets; the route
repair left one, which the timing ECO's rerouting cleared. The first ECO
pass added 88 cells and resized or moved 29.

make speed-gap, one of the own checks that had run, timed the final
database with the flow's extraction at 7.692 ns: WNS +0.0701 ns, TNS 0, 0
failing of 21,112 endpoints (run 025, release 1.2's layout: WNS
-0.778 ns, 344 failing). Each class's worst path is listed in the
following table, with the derate on the clock tree that launch and
capture do not share.

==============================  ==========  =========  ==========  ===========
Class                           Run 025 ns  Run 029    Stages,     Derate cost
                                            ns         wire um     (run 025)
==============================  ==========  =========  ==========  ===========
Accumulate loop                 -0.778      +0.070     25, 1,388   0.167 (0.255)
Register index into lane 0      -0.696      +0.297     13, 3,461   0.127 (0.160)
Register index into lane 1      -0.712      +0.267     10, 2,682   0.127 (0.160)
Program and wide-table fetch    -0.676      +0.266     22, 4,195   0.157 (0.228)
Register file to lane 0 / 1     +0.161 /    +0.748 /   15, 2,536   0.198 (0.255)
                                +0.092      +0.547
X and Y memories to the lanes   +0.613 to   +1.560 to  8 to 12     0.147 to 0.155
                                +1.265      +2.030                 (0.254 to 0.262)
ACS recursion                   +0.368      +0.588     30, 1,335   0.121 (0.133)
Other macro paths               +0.243      +0.177     0, 28       0.146 (0.081)
Ports                           -0.134      +0.621     8, 1,007    none
Other                           -0.776      +0.099     23, 4,301   0.152 (0.261)
==============================  ==========  =========  ==========  ===========

The tree's levels above the registers on these paths are 7 to 10, against
13 to 19 in run 025, and the launch and capture insertions 1.53 to
2.59 ns, against 2.35 to 2.78 ns.

The ECO's second pass stopped twice::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'mac_lane_0.e4_accumulator_select_byte1\[13\]$_DFF_PN0_/Q' and net
    'mac0_accumulator_select\[29\]' at grid (1803600, 853200): found route
    to 1 pins, expected 4

The first time in rebuffering, the second time, with buffering left out,
while it moved on toward its 0.15 ns margin after one resize had already
made +0.070 ns. The second pass now repairs by sizing and pin swaps only
and aims at 0.05 ns, since it adds no wire (commit 17ce80c).

Sign-off
--------

Both A0 configurations (downham_dsp_130 and downham_dsp) failed the same
four checks and passed slack, clocks, electrical, routing, antenna, LVS,
parasitics, bench, coverage, mutants, grid, corners, sdc and exceptions.
The run was stopped before DRC, IR drop, power and the A1 sign-off
ended: the four sign-off runs of make signoff (two grades of A0, then
two of A1 after the respin) with eight jobs each, beside the next run's
routing, filled the 47 GB of the machine, and the kernel killed the
downham_dsp_130 run (Out of memory: Killed process 5949, 7.4 GB). The
failures were::

    fail macros: 1 of 1680 macro inputs differ from the synthesised
    netlist: program_memory_bank0.macro/A_CLK

gatesim failed every run on the final netlist (a program write read back
wrong, cores that never halted), and crossings and the RTL comparison
failed with it. The tree stage's SRAM feed had hung program bank 0 on a
leaf of host_clk::

    cts: program_memory_bank0   slack in 1.535 out 0.472 ns, clock at
    1.658 ns, wanted 1.126, fed from clknet_3_3__leaf_host_clk

Its search for a feed took any clock net in reach. Commit bf6cb60 takes
only nets of core_clk's tree. The own clock check also failed at the slow
corner::

    FAIL  core_clk_spread   slow 1.232 ns, spare_island_38.flop_1/CLK
          1.638 to operand_stage.e2_mac0_operand_b[12]$_DFF_PN0_/CLK 2.870
    FAIL  host_clk_spread   slow 0.561 ns

The 32 late registers hang below a copy of the mac0 gate's buffer that
the tree builder made for a cluster 500 um from the gate and fed from the
gate's own net through a long-wire buffer, so the gate (drive 1) drove
that wire. The host_clk spread was 0.167 ns in release 1.2 (run 025); in
this run host_clk also clocked program bank 0.

The respin script was rehearsed on the tree database of run 028's
placement (the same placement as this run) before the run: the flag's
inputs leave the lanes through spare inverters 4.8 and 14.2 um from the
saturation registers, in the islands that placement put there, and the
ACS tie-high moves and the flag's 16 spares passed its own checks.
