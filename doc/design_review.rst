.. ------------------------------------------------------------------
.. design_review.rst     findings of the plan reviews and their tests
.. ------------------------------------------------------------------

==========================================
downham-dsp design review
==========================================

The plan was reviewed twice by readers who had only the requirements and the
plan, and who worked concrete cases through it. The first review gave DR-1 to
DR-11, which were fixed in the plan before design work started. The second
gave R2-1 to R2-5, which were checked against the specification as written
and fixed there. Each finding is covered by the testbench run or the flow
run named in the last column. Bench runs are named by their plusargs
(test=NAME) and are listed in design.json.

1 Findings
==========

The findings are listed in the following table.

=====  ========  ===========================================  ===========================================  ==============================
ID     Severity  Failing case                                 Fix                                          Test or run
=====  ========  ===========================================  ===========================================  ==============================
DR-1   high      A 16-state equalizer fed eight antipodal     The ACS computes its metrics from one        Bench test=equalizer: 5-tap
                 metrics per step by the ALU slots needs 4    input word per step, with a label table in   channel, 16-state decode
                 to 8 cycles per step                         code mode and an expected-value table in     against the model
                                                              equalizer mode
DR-2   high      Candidates of +20,000 and -20,000 differ by  Branch metrics saturate to plus or minus     Bench test=acs_saturation:
                 40,000, which wraps in 16 bits and keeps     2,047, so path metrics spread by less than   directed step and full-scale
                 the wrong survivor                           2^15                                         decode against unwrapped
                                                                                                           metrics
DR-3   high      A zero detect for the respin's tie rule      Each compare-select forms lower + ~upper +   Synthesis check of the kept
                 costs 16 XOR2 per compare-select from        tie_in, with tie_in from a kept tie cell;    tie_in nets (make
                 spares, 0.9 to 1.3 ns in the ACS loop        A1 moves tie_in to a spare tie-high          check-synth). Respin
                                                                                                           rehearsal on the first routed
                                                                                                           database: not run yet
DR-4   high      A host reset mid-load lets the core-side     Either reset clears the packet engine and    Bench test=core_reset and
                 packet engine write a status request into    both FIFO sides. The host framing discards   test=host_reset with protocol
                 X. A core reset mid-read-back drops          a cut inbound packet and closes a cut reply  checkers on both host ports
                 host_out_valid without last                  with an abort word
DR-5   high      Stale system SRAM read data from before a    The outstanding count is cleared only at     Bench test=dma: 30-cycle SRAM,
                 core reset lands in Y as a new block         power-on and counts down through a core      reset with 4 reads
                                                              reset. New requests wait for zero            outstanding, Y compared
DR-6   medium    Results written at B, E2 and E4 with no      A scoreboard in D3 holds an instruction      Bench test=latency: users one
                 interlock give wrong sums after a loop       while a register it uses has an older        to five slots after a MAC, an
                                                              write pending                                ALU op and a load
DR-7   medium    A predicate used before its compare writes   Flags are in the scoreboard                  Bench test=latency: predicated
                 it reads the old flag                                                                     instructions one to five
                                                                                                           slots after the compare
DR-8   medium    Splitting taps between lanes is not          Two outputs per pass, one coefficient to     Bench test=workload, which
                 bit-exact (0x8004 against 0x0000)            both lanes, each lane a serial L_mac chain   prints fir_macs_per_cycle
DR-9   medium    An asynchronous reset clears a macro's       Every register of a domain takes the reset   Bench test=core_reset: reset
                 address and enable at different times        on a clock edge                              at several points of a store
                                                                                                           loop and a DMA burst
DR-10  medium    Soft blockages in the logic channels push    Logic channels are placement regions, soft   make macro-paths after global
                 capture registers 940 um from their macro    blockages only in empty gaps, 15 um          placement in CI: distance,
                                                              pin-edge keep-out                            load and F2, D2, M slack
DR-11  low       Hold at the SRAM pins needs about two        About 900 hold cells allowed for             Post-tree hold report at the
                 delay cells a pin at a built tree's slews                                                 SRAM pins: not run yet
R2-1   high      A core reset during a store moves the        The core reset asserts on a clock edge for   Bench test=core_reset (store
                 macro address asynchronously while the       every core register, not only the enables    loop reset, no other word
                 enable is still high                                                                      touched)
R2-2   high      Clearing the FIFO pointers directly from a   Clear handshake: both ports blocked until    Bench test=core_reset and
                 reset delivers a stale word, and a short     both sides are cleared and both resets       test=host_reset, including a
                 core reset is missed by the host side        ended                                        two-cycle core reset
R2-3   medium    A MAC that reads its own instruction's load  The MAC reads its own instruction's load     Bench test=latency, and the
                 is not stated, so RTL, model and firmware    through the B bypass, in the instruction     reference model
                 can differ                                   set's slot order
R2-4   medium    A taken branch near a loop end leaves the    The loop state counted at fetch is restored  Bench test=loops: predicated
                 loop count decremented by a discarded        from the dispatched copy on every redirect   branch one before the loop
                 fetch                                                                                     end
R2-5   high      A core reset withdraws an offered system     An offered or skid-buffered request stays    Bench test=dma: reset with
                 SRAM request, so the outstanding count       valid until accepted. Writes get no          reads outstanding and ready
                 never returns to zero                        response and are not counted                 low
=====  ========  ===========================================  ===========================================  ==============================
