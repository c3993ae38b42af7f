.. ------------------------------------------------------------------
.. 014_closure_changes.rst     wide-table fix, corner RC, grid and ECO
.. ------------------------------------------------------------------

Run 014: the closure changes from synthesis to sign-off
=======================================================

The run took the RTL of commit 094c957 (the wide-table read taken off
the stall path) and the flow of commits 2552291 to 71d8ca7 from an empty
build folder (build/flow) to the routed database, on twelve threads at
every stage. It was made by several make calls: three starts stopped on
errors of the new flow code and were restarted from the stage that
failed, each after a commit that names the error. Every stage that the
final database comes from ran once on its final inputs; make's content
stamps show that none of them is stale.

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
