.. ------------------------------------------------------------------
.. 014_closure_changes.rst     wide-table fix, corner RC, grid and ECO
.. ------------------------------------------------------------------

Run 014: the closure changes from synthesis to sign-off
=======================================================

The run took the RTL of commit 094c957 (the wide-table read taken off
the stall path) and the flow files of commit 3ee0f63 from an empty build
folder (build/flow) to the GDS, on twelve threads at every stage, and
was then signed off. It was made by several make calls: four starts
stopped on faults of the new flow code and were restarted from the stage
that failed, each after a commit that names the fault. Every stage that
the final database comes from ran once on its final inputs, as make's
content stamps show. It is not the single make signoff from a clean
clone that closing asks for.

Starting point: sign-off of run 013 by class
--------------------------------------------

The failing setup endpoints of run 013's sign-off (func, slow corner,
extracted, 5% OCV) fall into these classes, read from sign-off's
endpoint table of that run:

==================================  =========  =========  ===============================================================
Class                               Endpoints  Worst ns   Worst path
==================================  =========  =========  ===============================================================
Macro control and address pins      4          -1.024     wide_table_high.read_data[8] to wide_table_low A_REN
Register to register, operand_stage 65         -0.887     operand_stage.b_mac0[8] to e2_mac0_operand_a[8]
Register to register, address units 23         -0.705     wide_decode.d3_instruction[2] to address_unit_0 store data
Register to register, MAC lanes     62         -0.656     mac_lane_1.e4_accumulator_select[4] to saturation_registered
Register to register, wide_decode   42         -0.632     wide_table_high.read_data[8] to wide_skid_clock_gate GATE
Register to register, register file 74         -0.594     data_memory.b_load1_register[0] to register_file.entry[8]
Register to register, fetch         67         -0.440     wide_table_high.read_data[8] to program_control.fetch_count
Other register to register          6          -0.210     host_interface, alu_lane_0 and alu_lane_1
Macro data pins, ports              0          met
==================================  =========  =========  ===============================================================

Hold at the fast corner failed at 4 survivor_memory data pins (-0.049 ns)
and by less than 10 ps at 3 scan inputs and one X-bank address pin.

Two causes stand out. The wide table's read enable waited for the D3
hold of the same cycle (the first class). And the operand-stage path ran
through a chain of five sg13g2_buf_1 cells that timing-driven placement
had built, with slews of 1.3 ns on 210 fF at the slow corner::

     6  210.4976    1.3280    1.1146    5.0294 ^ place33320/X (sg13g2_buf_1)
     8  109.7078    0.6962    0.8999    5.9293 ^ place33310/X (sg13g2_buf_1)

The flow had timed both paths with nominal RC, where sign-off uses
maximum RC at the slow corner.

Changes
-------

- RTL (094c957): D1 reads the wide table whenever it holds a wide form,
  and the capture registers load from a registered condition through a
  clock gate of their own (design review R3-1). The bench gives the same
  outputs and cycle counts as before.
- Every stage from placement on estimates and extracts at the corner's
  RC: 1.11 times nominal at the slow corner and 0.89 at the fast one
  (flow/load.tcl). Repair builds no buffer tree of sg13g2_buf_1. The
  margins at global route are 0.05 ns for setup and hold, with 20% of
  slew and capacitance kept for the diodes that come after routing.
- The SDC sets the kit's fanout limit of 8. The clock tree splits any
  tree net over it and moves late clock gates up a level.
- The grid leaves out the supply stacks within 1 um of a macro pin edge
  (11) or a port pin (2), and cuts the Metal1 rail ends back to 0.3 um
  from the macros' side edges (342 rails). Route repair and the final
  stage now only check that no such stack is left.
- The ACS spare island trades places with the island nearest the
  compare-selects' tie_in loads after global placement.
- The timing ECO is in the chain to the GDS. It extracts in a session of
  its own and repairs in the next.

Failed starts
-------------

- Placement stopped on ODB-0359 (moving a FIRM cell). The island's cells
  are now released while they move.
- The clock tree stage stopped on EST-0104 after a clock gate was moved
  through the database. The parasitics are now estimated again first.
- Moved alone to its loads (553.9 um), the ACS island left 261 cells
  beyond the 150 um reach (check-floorplan: farthest 199.0 um). It now
  trades places with the nearest island, which keeps the floorplan's
  proof of reach: farthest cell 142.9 um.
- The route repair's rounds could not clear one short on Metal3 between
  VDD and net710, the net of x_memory_bank1's A_BIST_EN pin, which lies
  under the stack of a rail 1.2 um from the macro's pin edge, beyond the
  grid's 1 um rule. The stage now takes out a supply stack that shorts a
  signal net before it routes the net again::

    round 1: 1 router violations, 47 antenna nets
    round 1: 1 supply stacks in shorts with signal nets taken out (6 shapes)
    round 2: 0 router violations, 4 antenna nets
    router violations: 0
    antenna nets left: 0

Timing ECO tried on run 013's database
--------------------------------------

Before run 014 reached it, the new timing ECO ran on run 013's final
database in a folder of its own (build/ecotest), on three threads. Its
corner-scaled extraction came within 42 ps of sign-off's setup and 13 ps
of its hold on the same layout:

==============================  ==========  ==========
func, run 013 database          Flow (ns)   Sign-off
==============================  ==========  ==========
Setup, slow corner              -0.982      -1.024
Hold, fast corner               -0.062      -0.049
==============================  ==========  ==========

Its repair reached +0.035 ns of setup at the slow corner and +0.030 ns of
hold at the fast one (203 cells added, 164 resized or moved, 843 nets
routed again). With extraction in a session of its own, the router
converged in four passes where run 013's ECO had stopped at 1,030,116
violations::

    [INFO DRT-0199]   Number of violations = 5823.
    [INFO DRT-0199]   Number of violations = 772.
    [INFO DRT-0199]   Number of violations = 611.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

Antenna rounds then took the antenna nets from 17 to 1 and to 0. The
session failed at its very end on a fragment of the script ('invalid
command name "ions"'), because the script had been edited while the
session ran (OpenROAD reads a script as it goes). No database from it is
used. The electrical count of that session showed that OpenSTA's fanout
count crashed once parasitics were read (signal 11), so fanout is now
counted from the database.

Placement to the GDS
--------------------

::

    place: ACS spare island traded places with spare_island_05, now at (2408.6, 108.7), 70.1 um from the middle of 8 tie_in loads
    timing placed func slow wns 0.037 tns 0.000
    PASS  utilization        53.8% of the L (cells 1074644 um2, macros 722201 um2)
    PASS  spare_reach        69 islands, farthest cell 142.9 um, 0 cells beyond 150 um
    pdn: 11 stacks within 1 um of a macro pin edge left out (66 shapes)
    pdn: 2 stacks within 1 um of a port pin left out (12 shapes)
    pdn: 342 rails cut back from macro side edges, 0 stacks on the cut ends (0 shapes)
    clock gate balancing: 49 buffers in front of clock gates, 1 gates moved up a level
    hold cells total 349, of which 63 delay 44 SRAM input pins
    timing repaired   slow setup wns   0.003 tns      0.000  hold wns   0.119
    timing repaired   fast setup wns   2.588 tns      0.000  hold wns   0.031
    overflow global route: horizontal 0 vertical 0 total 0
    timing global     slow setup wns  -0.874 tns    -45.922  hold wns  -0.084
    timing repaired   slow setup wns   0.031 tns      0.000  hold wns   0.172
    timing repaired   fast setup wns   2.544 tns      0.000  hold wns   0.050
    antenna diodes after global route: 234
    router violations first pass: 1
    antenna nets first pass: 47

No tree net drove more than 8 sinks, so the fanout split added nothing.
The detailed router's first pass (18:22 to 19:45) ended at one
violation, against 25 in run 013, since the grid no longer has stacks at
the pin edges.

The timing ECO then read its own extraction of the routed layout::

    timing extracted  slow setup wns  -1.005 tns     -6.332  hold wns   0.089
    timing extracted  fast setup wns   2.692 tns      0.000  hold wns  -0.013
    eco: extracted slew 17 capacitance 0 fanout 0
    timing repaired   slow setup wns   0.033 tns      0.000  hold wns   0.146
    timing repaired   fast setup wns   2.692 tns      0.000  hold wns   0.032
    eco: repaired slew 4 capacitance 0 fanout 0
    eco: 81 cells added, 25 resized or moved, 78486 locked
    eco: 255 nets routed again
    eco: router violations: 0
    eco: round 1 antenna nets: 10
    eco: round 2 antenna nets: 0

The final stage's extraction, one mode and corner a session::

    timing extracted func  slow setup wns  -0.651 tns   -13.194  hold wns   0.147
    timing extracted func  fast setup wns   2.615 tns     0.000  hold wns   0.030
    timing extracted shift slow setup wns   3.390 tns     0.000  hold wns   0.147
    timing extracted shift fast setup wns   6.580 tns     0.000  hold wns   0.030

Sign-off
--------

The sign-off run (signoff run signoff/downham_dsp.toml -D
build=build/flow -j 8 --record) passed every check but slack,
electrical, clocks::

    fail setup/func/slow_1p08V_125C: -0.68024 ns (at least 0), mac_lane_0.e4_accumulator_select[5]$_DFF_PN0_/Q to mac_lane_0.e5_result[26]$_DFF_PN0_/D; 43 of 14671 endpoints miss, by 14.22 ns in all
    fail slew/func/slow_1p08V_125C: 2 pins over; worst program_memory_bank0.macro/A_DIN[24] 0.6571 ns (at most 0.5952), program_memory_bank0.macro/A_DIN[30] 0.6368 ns (at most 0.5952)
    fail slew/func/typ_1p20V_25C: 166.68 ps (at most 150), operand_stage.a_mac1[10]$_DFF_PN0_/CLK; 1 of 7094 pins over
    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

DRC is clean; its one failing item was the run-013 row for M1.b left in
signoff/pending ("nothing fails under the pending row downham_dsp:drc:
remove the row"), which is now removed. Hold passes at every mode and
corner, and LVS, IR drop (0.09%, 1.11 mV at 66.9 mW), routing, antenna,
crossings, equivalence, gate-level simulation, bench, coverage and
mutants pass.

========================================  ============  ============
Figure                                    Run 013       Run 014
========================================  ============  ============
Setup, func, slow (ns)                    -1.024        -0.680
Setup TNS (ns)                            -73.45        -14.22
Failing setup endpoints                   343           43
Hold, fast (ns)                           -0.049        met
Slew misses                               53            2
Capacitance misses                        6             0
Fanout misses                             4             0
Clock slew misses (typical)               3 pins        1 pin
DRC                                       326 M1.b      clean         
LVS                                       clean         clean
========================================  ============  ============

Flow against sign-off
---------------------

On the same final layout the flow's extraction read -0.651 ns of setup
in func at the slow corner where sign-off read -0.680 ns, on the same
path, 29 ps apart. Both hold figures are met. Sign-off's note says that it
scales capacitance alone (1.12 and 0.88), where the flow scaled
resistance and capacitance (1.11 and 0.89). After the run flow/load.tcl
was changed to sign-off's factors, and the final stage's extraction of
the same layout then agreed with sign-off to the picosecond::

    timing extracted func  slow setup wns  -0.680 tns   -14.221  hold wns   0.140
    sign-off: setup/func/slow_1p08V_125C: -0.68024 ns ... 43 of 14671 endpoints miss, by 14.22 ns in all

The database of run 014 was built with the old factors. The margins at
global route (0.05 ns for setup and hold) and in the ECO (0.03 ns) stay
as set: with extraction now equal to sign-off's, they cover only the
step from estimate to extraction, which the next run measures.

Worst path
----------

The whole remaining setup miss lies in the MAC lanes' E4 accumulate
stage, on a fanout buffer that the ECO itself added::

     3    0.046    0.249    0.508    3.494 v mac_lane_0.e4_accumulator_select[5]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     2    0.302    0.182    0.279    3.774 v place35813/X (sg13g2_buf_8)
     8    0.493    1.274    1.059    4.833 v fanout40910/X (sg13g2_buf_2)
     7    0.171    0.457    0.960    5.792 v place35809/X (sg13g2_buf_2)

The ECO reads the extracted parasitics of every net that exists, but a
net that its repair creates has none in the session, so it is timed as
an ideal wire: the session read +0.033 ns where extraction after routing
read -0.651 ns.

Operand buses
-------------

make operand-paths on the final database (flow extraction, slow corner):

::

    operand X  to lane 0        slack   1.597 ns   8 stages   1420.1 um
    operand X  to lane 1        slack   1.834 ns  11 stages   2166.4 um
    operand Y  to lane 0        slack   1.831 ns  11 stages   2649.7 um
    operand Y  to lane 1        slack   1.956 ns  11 stages   2954.6 um
    operand RF to lane 0        slack   1.700 ns  13 stages   1765.6 um
    operand RF to lane 1        slack   1.426 ns  14 stages   2045.9 um
    operand RI to lane 0        slack   0.155 ns  20 stages   2614.0 um
    operand RI to lane 1        slack   0.106 ns  15 stages   3488.5 um

Wire is the summed half-perimeter of the path's nets. RI is the register
read index of stage B, the path that failed by 0.887 ns in run 013.

Own checks
----------

All own checks pass with their bad cases except check-clocks::

    FAIL  core_clk_insertion     slow 2.509 to 3.899 ns, 3.5 ns allowed
    FAIL  core_clk_spread        slow 1.390 ns, acs_unit.labels[5]$_DFFE_PN0P_/CLK 2.509 to spare_island_00.flop_0/CLK 3.899, 0.50 ns allowed
    FAIL  core_clk_spread        fast 0.581 ns

At the tree stage, by placement estimate, the latest registers were the
spare flops of spare_island_00, 63 and 34 (4.07, 4.01 and 3.82 ns); the
latest working registers were program_memory_bank1's capture registers
at 3.46 ns. The gated groups lay between 2.67 and 3.22 ns. The spread is
within the free tree, not between gates.

A second ECO pass, after the run
--------------------------------

The ECO was run once more on run 014's ECO output (build/eco2, five
threads), with one change: before repair, every net is estimated from
placement and the extracted parasitics are read again over it, so that a
net that the repair creates has an estimate instead of none. Estimating
from the global routes stopped on RSZ-0074 (a net whose global route
reaches 2 of its 3 pins). The pass added 11 cells, resized or moved 18
and routed 81 nets again with no router or antenna violation left, and
its layout, extracted as the final stage extracts, read::

    timing extracted func  slow setup wns  -0.214 tns    -1.008  hold wns   0.147

against -0.651 ns before it. This change is now in flow/timing_eco.tcl;
no run has yet built a database with it from the start, and sign-off did
not time the pass.

