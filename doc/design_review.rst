.. ------------------------------------------------------------------
.. design_review.rst     findings of the plan reviews and their tests
.. ------------------------------------------------------------------

==========================================
downham-dsp design review
==========================================

The plan was reviewed twice by readers who had only the requirements and the
plan, and who worked concrete cases through it. The first review gave DR-1 to
DR-11, which were fixed in the plan before design work started. The second
gave R2-1 to R2-5, which were checked against the specification and the
design and fixed there. The 130 MHz grade (specification section 11) was
reviewed twice in the same way: its plan by one reader, who found SG-1 to
SG-3, and the specification's section by another, who had only the
requirements and that section and found SGR-1 to SGR-5. Each finding names the testbench run or the flow run
that covers it. Bench runs are named by their plusargs (test=NAME) and are
listed in design.json.

1 Findings
==========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - high
     - A 16-state equalizer fed eight antipodal metrics per step by the ALU
       slots needs 4 to 8 cycles per step.
     - The ACS computes its metrics from one input word per step, with a
       label table in code mode and an expected-value table in equalizer
       mode.
     - Bench test=equalizer: a burst through a 5-tap channel, 16-state
       decode against the model.
   * - DR-2
     - high
     - Candidates of +20,000 and -20,000 differ by 40,000, which wraps in 16
       bits and keeps the wrong survivor.
     - Branch metrics saturate to plus or minus 2,047, so path metrics
       spread by less than 2^15.
     - Bench test=acs_saturation: directed steps at the saturation limits and
       a full-scale decode whose decisions the model checks against
       unwrapped metrics.
   * - DR-3
     - high
     - A zero detect for the respin's tie rule costs 16 XOR2 per
       compare-select from spares, 0.9 to 1.3 ns in the ACS loop.
     - Each compare-select forms lower + ~upper + tie_in, with tie_in from a
       kept tie cell. A1 moves tie_in to a spare cell that gives 1.
     - flow/check_synth.tcl in make synth finds the kept tie_in cells and
       nets. The respin rehearsal (eco/respin.tcl, runs/ records) moves
       them on the A0 database and times the ACS loop.
   * - DR-4
     - high
     - A host reset mid-load lets the core-side packet engine write a status
       request into X. A core reset mid-read-back drops host_out_valid
       without last.
     - Either reset clears the packet engine and both FIFO sides. The host
       framing discards a cut inbound packet and closes a cut reply with an
       abort word.
     - Bench test=core_reset and test=host_reset, at word 20 of a 66-word
       load and word 4 of a read-back, with protocol checkers on both host
       ports.
   * - DR-5
     - high
     - Stale system SRAM read data from before a core reset lands in Y as a
       new block.
     - The outstanding count is cleared only at power-on and counts down
       through a core reset. New requests wait for zero.
     - Bench test=dma: 30-cycle SRAM model, core reset with 4 reads
       outstanding, a new transfer right after, Y compared.
   * - DR-6
     - medium
     - Results written in different stages with no interlock give wrong
       sums after a loop.
     - A scoreboard in D3 holds an instruction while a register it uses has
       an older write pending that no bypass supplies.
     - Bench test=latency: consumers one to five slots after a MAC, an ALU
       operation and a load.
   * - DR-7
     - medium
     - A predicate used before its compare writes it reads the old flag.
     - Flags are in the scoreboard.
     - Bench test=latency: predicated instructions one to five slots after
       the compare. Bench test=loops checks the exact issue spacing.
   * - DR-8
     - medium
     - Splitting taps between lanes is not bit-exact (0x8004 against
       0x0000).
     - Two outputs per pass, one coefficient to both lanes, each lane a
       serial L_mac chain.
     - Bench test=workload: the kernel with saturating inputs, which prints
       fir_macs_per_cycle.
   * - DR-9
     - medium
     - An asynchronous reset clears a macro's address and enable at
       different times.
     - Every register of a domain takes the reset on a clock edge.
     - Bench test=core_reset: reset at several points of a store loop (each
       word old or new, no other word touched) and test=dma for a DMA
       burst. make reset-sources checks in the synthesized netlist that
       every register before a macro's enable and address pins is reset
       from the core reset synchronizer or not at all (in CI, with a bad
       netlist that must fail).
   * - DR-10
     - medium
     - Soft blockages in the logic channels push capture registers 940 um
       from their macro.
     - Logic channels are placement regions, soft blockages only in empty
       gaps, 15 um pin-edge keep-out.
     - make macro-paths after global placement, in CI: distance, load and
       the slack of the F2, D2 and M reads.
   * - DR-11
     - low
     - Hold at the SRAM pins needs about two delay cells a pin at a built
       tree's slews.
     - About 900 hold cells are allowed for.
     - flow/post_cts.tcl reports hold at every SRAM input pin at both
       corners before and after repair, and the delay cells in front of
       them (runs/ records of the tree stage).
   * - R2-1
     - high
     - A core reset during a store moves the macro address asynchronously
       while the enable is still high.
     - The core reset asserts on a clock edge for every core register, not
       only the enables.
     - Bench test=core_reset: store loop reset, no other word touched.
   * - R2-2
     - high
     - Clearing the FIFO pointers straight from a reset delivers a stale
       word, and a short core reset is missed by the host side.
     - A clear handshake blocks both ports until both sides are cleared and
       both resets ended. The minimum reset is two edges of its clock.
     - Bench test=core_reset and test=host_reset, including core resets of
       two cycles between host_clk edges.
   * - R2-3
     - medium
     - Whether a MAC sees its own instruction's load is not stated, so RTL,
       model and firmware can differ.
     - A MAC reads its own instruction's load through the bypass at B, in
       the slot order of the instruction set.
     - Bench test=latency and test=workload, against the reference model.
   * - R2-4
     - medium
     - A taken branch near a loop end leaves the loop count decremented by a
       discarded fetch.
     - The loop state counted at fetch is restored from the dispatched copy
       on every redirect.
     - Bench test=loops: a predicated branch one instruction before the loop
       end, taken on some passes, with the pass count checked.
   * - R2-5
     - high
     - A core reset withdraws an offered system SRAM request, so the
       outstanding count never returns to zero.
     - An offered or skid-buffered request stays valid until accepted.
       Writes get no response and are not counted.
     - Bench test=dma: core reset with reads outstanding and ready low.
   * - R3-1
     - high
     - The wide-table read enable waited for the D3 hold of the same cycle.
       The path from the capture register through the hazard lookup and the
       hold to A_REN missed setup by 1.02 ns at the slow corner.
     - D1 reads the table whenever it holds a wide form, held or not. The
       capture registers load only in a cycle after the front end moved or
       after a host read request, through a clock gate enabled from
       registers. The copy of a held D3 word loads on the same registered
       condition. Issue timing is unchanged. The table is now also read in
       every held cycle in which D1 holds a wide form. The 130 MHz grade
       reads it in every cycle in which D1 holds a valid word, so that
       the enable comes from a register alone.
     - Bench, every run with the same output and cycle counts as before the
       change (test=latency holds a live wide D3 for 2 to 6 cycles). Bench
       test=loops holds a wide D3 for exactly one cycle, once on its
       predicate and once on a bank conflict, with wide words in D2 and
       D1, and fails when either hold is not reached. A host read of the
       table is refused by design while the front end is busy, so the
       host-read term of the capture enable is reached only with the
       planted fault that serves such a read. Bench test=loops sends 40
       READs of the wide table and program memory while a loop holds D1 on
       a wide form in ten of every twelve cycles, and fails unless every
       READ falls inside the loop. Each must return zeros and set REFUSED,
       and the results, the loop's event spacing and CYCLES must equal
       those of the same run without the reads. Bench test=packets reads
       the table from the host with the front end idle. The slow-corner
       setup of the routed layout is recorded in runs/.
   * - SG-1
     - high
     - With sram_req_ready registered, a request shown with ready high is
       taken again in the next cycle, and the request after it is skipped
       while ready is low. The system SRAM answers two reads for one, and
       every later word lands one slot off.
     - ready keeps its same-cycle use on the hold and advance selects of
       the request registers. The request and skid registers are fenced at
       the system SRAM pins, and the selects are left to fanout repair at
       the grade's period.
     - Bench test=dma and its system SRAM protocol checker on RTL and
       netlists, make cycle-exact, and the ports class of make speed-gap in
       the grade's closing run.
   * - SG-2
     - high
     - A bank conflict decided in D3 from the pointer registers misses the
       post-modify of the instruction in A, so one access conflicts
       unstalled and the next is stalled for nothing.
     - The compare stays in stage A. The registered stall has one copy per
       group of loads, each loaded from the same compare on the same clock
       as the original.
     - Bench test=conflicts and test=dma, make cycle-exact, and the
       bank-stall paths of make speed-gap in the grade's closing run.
   * - SG-3
     - low
     - The kit's clock gate has drive 1, so a tree of gates driving leaves
       directly has 2.4 to 3.0 ns of insertion, no better than release 1.2.
     - Each clock gate drives one strong buffer. The aim of about 2 ns of
       insertion is kept, and no class fix depends on its gain.
     - Insertion, levels and derate cost per class from make check-clocks
       and make speed-gap in the grade's closing run.
   * - SGR-1
     - high
     - A held copy of the fetched word in the program memory's read path
       adds a multiplexer and a load to the macro output, which the
       section's latency balance leaves out.
     - The held copies load from the bank capture registers, not from the
       macro outputs. A word fresh from the capture register passes the
       same two multiplexers into D1 as in release 1.2.
     - The fetch class of make speed-gap in the grade's closing run.
   * - SGR-2
     - medium
     - A 0.1 ns tolerance on the macro clock pins is wider than the
       balanced slack of program bank 1 (0.055 ns), and the offsets count
       from the mean register arrival, not from the registers of each
       macro's worst paths.
     - Each SRAM's clock buffer is fed for the register mean and then
       moved by half the difference between its worst output and input
       setup slacks, measured after the tree. Its paths are then repaired
       with the rest and judged by sign-off's slack at every corner.
     - Macro paths of make speed-gap and sign-off's slack in the grade's
       closing run.
   * - SGR-3
     - medium
     - The section gives no reset values for the registered fetch enable,
       the held-word select and the held word. An enable that resets to no
       read puts the first fetch a cycle late, and a hold in the first
       cycle could capture an undefined word.
     - The bank enables are set only while the core runs, which a host
       START sets, so the first read is at the same edge as in release
       1.2. The held-word select and the held words reset to 0, and a held
       copy is selected only after a hold has loaded it.
     - make cycle-exact: every port at every clock edge equal to release
       1.2 in all twelve bench runs, at 8.547 and 7.692 ns, test=core_reset
       and test=host_reset among them. Its bad input delays the first fetch
       after a start by a cycle, which the twelve bench runs pass.
   * - SGR-4
     - medium
     - If each bank-stall copy sat on its group's clock gate, a copy could
       keep a stall while its group is gated, and the two lanes of one wide
       instruction would finish a cycle apart.
     - Every copy is loaded on the original's clock from the same compare.
       Only its place follows its group of loads.
     - make cycle-exact, bench test=conflicts and test=workload.
   * - SGR-5
     - medium
     - One-hot read selects that load in every cycle change while stage B
       holds, so a held instruction reads another register. A bypass
       select folded into them would go stale the same way.
     - The selects load on stage B's own clock gate and enable, so they
       hold with it. The MAC result bypass is decided from the E4 state,
       which holds with stage B. The ALU result bypass keeps its live
       pending flag in B, and the load bypass stays in B.
     - make cycle-exact, bench test=conflicts (bank stalls hold B) and
       test=latency.
