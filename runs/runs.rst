.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

==========
Runs table
==========

Every run that decided something is listed below, newest last. Timing is at
the slow corner (SS, 0.63 V, 100 C) in full_rate mode with 5% OCV and the
specification's uncertainty. Figures at placement use estimated parasitics.
A record of each run stands beside this table.

===  ==========  =========  ===========  ========  =========  ========  ========  =====  ==========  ========================
No.  Commit      Level      Stage        WNS (ps)  TNS (ps)   Hold      Overflow  DRC    Area (um2)  Record
===  ==========  =========  ===========  ========  =========  ========  ========  =====  ==========  ========================
1    294dad9     aln_band   synthesis    --        --         --        --        --     4,197       r01_first_synthesis
2    294dad9     aln_band   placement    0         0          +4.3      --        --     4,246       r02_first_placement
3    294dad9     langur_aln placement    -337      -17,416    +31.8     --        --     5,863       r02_first_placement
4    64983b9     aln_band   sign-off     +36.7     0          +12.2     0         0      4,397       r03_signoff
5    64983b9     langur_aln route        +24.0     0          +12.9     0         0      6,065       r03_signoff
===  ==========  =========  ===========  ========  =========  ========  ========  =====  ==========  ========================
