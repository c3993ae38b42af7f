.. ------------------------------------------------------------------
.. 037_fast_hold_eco_trial.rst     timing ECO of 640e2c1 on run 036
.. ------------------------------------------------------------------

Run 037: the timing ECO's one-corner sessions, tried on run 036's layout
========================================================================

Commit 640e2c1 changes the timing ECO (flow/timing_eco.tcl,
flow/backend.mk). Once a pass's session with both corners loaded finds
nothing missed, sessions with one corner each, as sign-off loads them
(slow func, fast func, fast shift), read the same database on the same
extraction, and the first that finds a miss repairs it and routes the
touched nets; the stage ends at the first pass in which no session
finds a miss. Run 036 had shown why: the port budgets count from the
register nearest the mean clock arrival, which with both corners
loaded is not the register that sign-off takes at the fast corner
alone.

The trial ran in a clone of 640e2c1 on a copy of run 036's flow folder,
with run 036's ECO result (routed_eco.odb) as the routed database, so
that the ECO started where run 036's had ended: ``make -o
build/flow/routed.odb build/flow/final/downham_dsp.gds NUM_CORES=3``,
00:12 to 01:07 UTC on 2026-12-23, beside the first stages of run 038.

Timing ECO sessions, extracted, worst slack in ns (setup / hold):

====  ===========  ======  ================  ================
Pass  Session      Corner  Before            After
====  ===========  ======  ================  ================
1     slow+fast    slow    +0.020 / +0.175   nothing missed
      func         fast    +1.982 / +0.023
1     slow func    slow    +0.020 / +0.108   nothing missed
1     fast func    fast    +2.112 / -0.033   +2.112 / +0.030
                                             (in session)
2     slow+fast    slow    +0.020 / +0.175   nothing missed
      func         fast    +1.982 / +0.030
2     slow func    slow    +0.020 / +0.175   nothing missed
2     fast func    fast    +2.111 / +0.030   nothing missed
2     fast shift   fast    +6.036 / +0.030   nothing missed
====  ===========  ======  ================  ================

The fast-corner session found 58 endpoints under its 0.03 ns hold
margin (TNS -0.250 ns) and inserted 60 hold buffers (RSZ-0032); with
79,574 cells locked, the 120 touched nets routed with no router
violation and no antenna net. The final stage, one corner a session,
read setup +0.020 ns slow and hold +0.022 ns fast, func and shift.

``signoff run signoff/downham_dsp_130.toml -D build=build/flow -j 3``
on the result (01:08 to 02:46 UTC, beside run 038): setup +0.020327 ns,
hold +0.022204 ns, 42,226 timed endpoints. The slack check failed only
on "nothing fails under the pending row downham_dsp_130:slack: remove
the row", and record on the clone's runs/signoff.csv, which had no row
for the configuration (the run had no --record). Every other check
passed: design, size, structure, crossings, antenna, placement, equiv,
grid, electrical, parasitics, corners, routing, coverage, power,
exceptions, clocks, constrained, sdc, lvs, bench, macros, ir, rtl,
gatesim, drc, mutants, goals and faults; lock, frozen, rebuilt and
levels were not applicable. Commit 4f965c0 then removed the pending
row.

Power on the workload, 83.383 mW; cell area 1,213,000 um2 (sign-off's
figures). The 117 MHz configuration and the A1 respin were not run on
this trial.
