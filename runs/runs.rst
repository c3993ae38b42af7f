.. ------------------------------------------------------------------
.. runs.rst     table of flow runs of downham_dsp
.. ------------------------------------------------------------------

Runs
====

Every run that decided something is listed in the following table, with a
record of its own beside this file. Slack is at the slow corner in the func
mode, from placement parasitics unless the stage says otherwise. Cells are
counted without ABC buffers at synthesis and with all cells after placement.

=====  ==========  =======  =============  ==========  ============  ==========  ========  ========  =============  ========
Run    Date        Commit   Stage          WNS (ns)    TNS (ns)      Hold        Overflow  DRC       Area (um2)     Cells
=====  ==========  =======  =============  ==========  ============  ==========  ========  ========  =============  ========
001    2026-12-19  9cd74c1  synthesis      not run     not run       not run     not run   not run   751,210        53,690
002    2026-12-20  fbd3263  placement      +0.042      0             not run     not run   not run   1,035,781      74,093
003    2026-12-20  fbd3263  placement      +0.042      0             not run     not run   not run   1,028,952      73,152
004    2026-12-20  working  placement      +0.052      0             not run     not run   not run   1,027,847      73,887
                   tree
005    2026-12-20  9c1a689  placement      +0.025      0             not run     not run   not run   1,023,389      73,501
006    2026-12-20  working  global         -5.674      -743.2        -0.789      217,402   not run   not            about
                   tree     route                                                                    recorded       75,000
007    2026-12-20  working  global         -5.883      -93.8         -0.670      907       not run   not            about
                   tree     route                                                                    recorded       75,000
008    2026-12-20  703472e  placement      +0.021      0             not run     not run   not run   1,033,852      74,906
009    2026-12-20  4647c1b  global         -4.879      -540.9        -0.405      1,563     not run   1,045,559      75,460
                            route                                                                    (placed)       (placed)
010    2026-12-20  working  global         -5.180      -992.7        -0.284      5,181     not run   not            not
                   tree     route                                                                    recorded       recorded
011    2026-12-20  0dc4e43  respin         +3.791      not run       +0.254      not run   not run   no cell        77,959
                            rehearsal      (flag)                    (flag)                          added
012    2026-12-20  51cf6dc  global         -0.008      -0.008        -0.003      0         25        1,043,184      75,022
                            route,                                   (fast)                (router)  (placed)       (placed)
                            detailed
                            route
013    2026-12-20  13e0565  detailed       -1.024      -73.45        -0.049      0         0         1,138,400      75,361
                            route,                                   (fast)                (router)  (signoff)      (placed)
                            sign-off                                                       326 M1.b
014    2026-12-20  3ee0f63  timing ECO,    -0.680      -14.22        met         0         0         1,171,300      75,606
                            sign-off                                                       signoff   (signoff)      (placed)
015    2026-12-21  cf1b47d  RC fit,        -0.764      -14.91        not run     0         not run   not            not
                            global route   (global                                                   recorded       recorded
                            study on 014   estimate)
016    2026-12-21  c63ada3  make signoff   -0.230      -0.23         -0.034      0         0         1,177,030      75,954
                            from a clean                             (fast)                          (signoff)      (placed)
                            clone
017    2026-12-21  5482d90  clock tree     not run     not run       not run     not run   not run   not            not
                            study on 014                                                             recorded       recorded
018    2026-12-21  b717d9e  second ECO     -0.082      -0.08         met         not run   not run   not            not
                            pass on 016    (signoff)                                                 recorded       recorded
019    2026-12-21  29146b7  tree stage     not run     not run       not run     not run   not run   not            not
                            and respin                                                               recorded       recorded
                            study on 016
020    2026-12-21  29146b7  make signoff   +0.024      0             +0.016      0         not read  not            not
                            from a clean   (final                    (fast)                          recorded       recorded
                            clone          stage)
021    2026-12-21  4eb435b  make signoff   +0.024      0             +0.008      0         0         1,170,947      78,545
                            from a clean   (signoff)                 (fast,                signoff   (signoff)      (signoff)
                            clone;                                   signoff)
                            release 1.0
022    2026-12-21  ad5498c  clock tree     +0.015      0             +0.030      not run   not run   not            not
                            study on 021   (tree)                    (tree)                          recorded       recorded
023    2026-12-21  ad5498c  make signoff   +0.109      0             +0.022      0         0         1,173,906      78,754
                            from a clean   (signoff)                 (fast,                signoff   (signoff)      (signoff)
                            clone;                                   signoff)
                            release 1.1
024    2026-12-21  256701f  tree to GDS    +0.095      0             +0.032      0         not run   not            not
                            trial on 023   (final                    (fast,                          recorded       recorded
                                           stage)                    final)
025    2026-12-22  e12dff8  make signoff   +0.077      0             +0.025      0         0         1,174,708      78,804
                            from a clean   (signoff)                 (fast,                signoff   (signoff)      (signoff)
                            clone;                                   signoff)
                            release 1.2
026    2026-12-22  9b7d487  global         -0.428      -2.16         +0.047      0         not run   not            76,990
                            route, at      (global                   (fast)                          recorded       (placed)
                            7.692 ns       route)
027    2026-12-22  a3dfb72  stopped in     not run     not run       not run     not run   not run   not            not
                   + tree   placement                                                                recorded       recorded
028    2026-12-22  073ee0e  placement;     -0.75       -0.97         not run     not run   not run   not            not
                            stopped in     (placed)    (placed)                                      recorded       recorded
                            the tree
029    2026-12-22  274c80c  make signoff,  +0.070      0             +0.025      0         not run   not            not
                   to       resumed        (final)                   (fast,                (run      recorded       recorded
                   17ce80c  twice;                                   final)                stopped)
                            sign-off
                            failed (SRAM
                            on host_clk)
030    2026-12-22  bf6cb60  global         -0.018      -0.018        +0.050      0         not run   not            not
                            route, on      (global     (global       (fast)                          recorded       recorded
                            029's          route)      route)
                            placement;
                            stopped for
                            run 031
031    2026-12-22  e6c6ab8  timing ECO     -0.164      -0.361        +0.001      0         0         not            not
                            on 029's       (after the                (fast,                (router)  recorded       recorded
                            placement;     first ECO                 extracted)
                            stopped        pass)
032    2026-12-22  11cb92e  make signoff;  +0.039      0             +0.008      0         0         1,214,253      79,789
                            die area       (7.692 ns)                (fast)                          (signoff)
                            goal failed;
                            130 MHz runs
                            out of memory
033    2026-12-22  9a5f9f6  make signoff,  -0.011      -0.017        +0.050      0         not run   not            not
                            outline of     (global                   (fast)                          recorded       recorded
                            release 1.2;   route,
                            unfinished     repaired)
034    2026-12-22  9914b5f  global         -0.011      -0.017        +0.050      0         not run   not            not
                            route,         (global                   (fast)                          recorded       recorded
                            repeats 033;   route,
                            stopped        repaired)
035    2026-12-22  40aab8d  extracted      -0.475      -3.299        -0.001      0         0         not            not
                            before the     (before                   (fast,                (router)  recorded       recorded
                            ECO;           the ECO)                  extracted)
                            stopped
036    2026-12-22  8fdfba4  make signoff;  +0.020      0             -0.026      0         0         not            not
                            hold failed    (final)                   (fast,                (router)  recorded       recorded
                            at sign-off                              signoff,
                            (130 MHz);                               130 MHz)
                            clock spread
                            0.691 ns
037    2026-12-23  640e2c1  timing ECO     +0.020      0             +0.022      0         0         1,213,028      not
                            on run 036's   (signoff)                 (fast,                          (signoff)      recorded
                            ECO result;                              signoff)
                            signed off
                            but for the
                            pending row
                            (130 MHz)
038    2026-12-23  640e2c1  make signoff;  +0.020      0             +0.022      0         0         1,213,028      79,625
                            SIGNOFF PASS   (signoff)                 (fast,                signoff   (signoff)      (placed)
                            downham_dsp                              signoff)
                            _130; clock
                            spread
                            0.691 ns
039    2026-12-23  4ef4065  global         -0.426      -3.610        +0.034      0         not run   not            76,843
                            route,                                   (fast)                          recorded       (placed)
                            stopped in
                            routing
040    2026-12-23  64537c7  global         -0.738      -11.544       +0.028      0         not run   not            76,843
                            route,                                   (fast)                          recorded       (placed)
                            stopped in
                            routing
041    2026-12-23  fd28dea  global         -0.798      -9.212        +0.054      0         not run   not            76,843
                            route,                                   (fast)                          recorded       (placed)
                            stopped in
                            routing
042    2026-12-23  79da35a  final stage;   +0.014      0             -0.002      0         0         not            not
                   d4f5a46  hold missed    (final)                   (fast,                router    recorded       recorded
                   69f89b9                                           final)
043    2026-12-23  609a4d6  make signoff;  +0.013      0             +0.023      0         0         1,229,975      80,633
                            SIGNOFF PASS   (signoff)                 (fast,                signoff   (signoff)      (placed)
                            downham_dsp                              signoff)
                            _130; clock
                            spread
                            0.570 ns
=====  ==========  =======  =============  ==========  ============  ==========  ========  ========  =============  ========
