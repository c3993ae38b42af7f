.. ------------------------------------------------------------------
.. 002_placement_repair.rst     timing-driven placement and setup repair
.. ------------------------------------------------------------------

Run 002: timing-driven placement and setup repair
=================================================

The run before this one, on the same floorplan and nearly the same RTL
(16 spare islands), ended placement at a func WNS of -6.85 ns and a TNS of
-835 ns at the slow corner. Its worst paths all ran through fanout chains that
repair_design had built. Each chain buffer drove seven loads and the next
buffer, so a select of a few hundred loads went through 10 to 15 buffers in
series, 0.5 to 1.1 ns each. The worst path started at wide_decode.d3_form[17]
and reached address_unit_0.slot_store_data[13] at 14.73 ns, with 10.4 ns of
it in one chain. The same chains sat in front of
program_control.pushed_count, wide_decode.busy_any and load_a, and
operand_stage.e2_mac0_operand_a. place.tcl had no repair_timing, and global
placement ran without timing, so the units were spread over the whole L
(address_unit_0 from x = 0 to 1,536 um, wide_decode over 860 um in y).

Three side runs on the old global placement, in build folders of their own,
showed which part mattered. With repair_timing -setup -setup_margin 0.1 after
the repair, the plain pass of repair_design reached -1.54 ns after
legalization, and the gain pass with the plain pass reached -0.50 ns. Balanced
fanout trees built from the placed loads reached -0.71 ns, before
legalization. In all three the
worst path left was the E4 accumulate loop into mac_lane_0.e5_result[23],
whose last o21ai_1 (the kit has no larger one) drove 630 um of wire to a
register that its loads had pulled away.

This run is the first on the RTL with 56 spare islands. place.tcl now
places with -timing_driven as well as -routability_driven, so the placer runs
repair_design twice during placement, keeps its buffers and weights the
critical nets. After placement a single repair_design pass takes the place of
the gain pass, and repair_timing -setup -setup_margin 0.1 runs ahead of
legalization. The tie cells that the floorplan gives every tied flop pin are
shared after global placement: the loads are binned on a 40 um grid and each
bin keeps one tie for up to eight loads, which took 1,847 tie-high cells to
414.

The placer packed the logic to a target density of 0.74 in its second
timing-driven pass, against 0.60 asked, and the slack at global placement was
-1.21 ns. repair_timing needed only 27 resizes and 6 pin swaps to clear the 88
endpoints left::

    0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -0.814 | -35.1 | -11.9 | 88 | address_unit_0.slot_store_data[31]
 final |  0 | 27 | 0 | 0 | 6 | +0.0% |  0.102 | -32.0 |   0.0 |  0 | address_unit_0.slot_store_data[31]

    timing placed func slow wns 0.042 tns 0.000
    timing placed shift slow wns 3.080 tns 0.000

A side run on this run's floorplan without timing-driven placement (gain pass
and plain pass, repair_timing before legalization and again after it) ended
at -0.59 ns and a TNS of -1.2 ns, with address_unit_0.areg_pending worst. The
timing-driven placement is therefore what closed the last 0.6 ns.

The figures before and after are given in the following table (slow corner,
ideal clocks, 5% derates and setup uncertainty in).

===========================  ===============  ===============
Figure                       Before           Run 002
===========================  ===============  ===============
func WNS, core_clk           -6.85 ns         +0.042 ns
func TNS                     -835 ns          0
shift WNS                    +4.5 ns          +3.080 ns
func WNS at global place     -304 ns (no      -1.211 ns
                             buffers yet)
Placed cells                 72,680           74,093
Buffers after placement      about 9,700      11,528
Tie cells                    about 3,000      1,642
Utilization of the L         not recorded     52.6%
Place stage time             19 min           22 min
===========================  ===============  ===============

What failed or went unchecked: the placer's routing estimate did not reach its
target (weighted congestion 1.127 at the end, as before), so global and
detailed routing are still open. After repair, 15 clock-gate SCE pins on the
scan_en net kept a slew of up to 3.54 ns against the 2.51 ns limit, because
repair passes over a net held by case analysis. Hold was not run. signoff
--early was not run on this database.
