.. ------------------------------------------------------------------
.. 011_respin_rehearsal.rst     A1 change on the A0 tree database
.. ------------------------------------------------------------------

Run 011: respin rehearsal on the A0 clock-tree database
=======================================================

The A1 change of the specification (section 10) was made by
eco/respin.tcl, with `make eco-rehearsal`, on the clock-tree database of
build/r015. No routed A0 database existed yet, so only the touched nets
were routed, globally and incrementally, and detailed routing was not run.
The A1 RTL is eco/a1.patch applied to a copy of the sources, which eco.mk
synthesizes and benches in build/eco.

A first rehearsal, on the unstitched tree of an earlier placement, found
three faults in A0:

- The lane 1 saturation event reached the flag's spare flop at the status
  logic 2.085 ns late, because the event is the end of the E4 accumulate
  path and lane 1 lies 750 um away. Each lane now registers the event on
  the free clock (rtl/mac_lane.v), so the wire has a cycle of its own.
- Tie repair and buffer removal in the floorplan merged the prepared nets
  (mac0_saturated, mac1_saturated, saturation_clear and the tie of STATUS
  bit 9) into others. The floorplan now keeps them with dont_touch.
- The ACS spare island lies 530 to 549 um from the compare-selects, out of
  the 150 um reach, so its tie-high cells cannot serve Change 1. Spare
  inverters whose inputs are tied low give the constant 1 instead, which
  the specification now allows.

The second rehearsal, on the tree of build/r015 (commit 0dc4e43 files),
gave::

    spare  spare_island_05.inverter_1/Y -> acs_unit.butterfly\[0\].tie_in_even, loads within 92.1 um
    spare  spare_island_37.inverter_1/Y -> acs_unit.butterfly\[1\].tie_in_odd, loads within 76.1 um
    reach  spare_island_35 at (913.2, 842.8): STATUS logic within 136.9 um of flop spare_island_35.flop_0
    reach  mac_lane_0.saturation_registered$_DFF_PN0_/Q to spare_island_35: 447.6 um of input wire
    spare  8 spares used, 20 nets touched, cells 77959 after and 77959 before

The following table gives the results, at the slow corner with placement
parasitics, and of `signoff --only equiv,frozen,goals` on the rehearsal
netlist against the synthesis of the patched RTL.

==============================  ===============================
Item                            Result
==============================  ===============================
Spares used                     8 (4 inverters, flop, NOR2,
                                NAND2, OR2), no cell added,
                                removed, moved or resized
Setup into the flag, worst      +3.791 ns (from the clear)
Setup from mac0, mac1 events    +6.568 ns, +7.009 ns
Setup out of the flag           +4.803 ns (core read)
Hold into the flag, fast        +0.254 ns
ACS recursion                   +1.322 ns, unchanged
equiv                           6 of 6 items pass
frozen                          9 of 9 items pass
goals (cells added and so on)   8 of 8 items pass
A1 bench on the A1 RTL          16 of 16 items pass
A1 bench on the A0 RTL          12 of 16 (the four runs that see
                                the changes fail, as they must)
==============================  ===============================

Left open: the flag's island is 136.9 um from its loads, only 13 um
inside the reach, and the ACS island serves no purpose where it is. The
rehearsal has not been repeated on a routed A0 database, and the A1
layout has not been signed off.
