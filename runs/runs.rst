.. ------------------------------------------------------------------
.. runs.rst     table of flow runs of downham_dsp
.. ------------------------------------------------------------------

Runs
====

Every run that decided something is listed in the following table, with a
record of its own beside this file. Slack is at the slow corner in the func
mode, from placement parasitics unless the stage says otherwise. Cells are
counted without ABC buffers at synthesis and with all cells after placement.

=====  ==========  =======  ===========  ========  ==========  ========  ========  =======  ===========  =======
Run    Date        Commit   Stage        WNS (ns)  TNS (ns)    Hold      Overflow  DRC      Area (um2)   Cells
=====  ==========  =======  ===========  ========  ==========  ========  ========  =======  ===========  =======
001    2026-12-19  9cd74c1  synthesis    not run   not run     not run   not run   not run  751,210      53,690
=====  ==========  =======  ===========  ========  ==========  ========  ========  =======  ===========  =======
