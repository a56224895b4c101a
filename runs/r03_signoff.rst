.. ============================================================================
.. r03_signoff.rst : first whole sign-off runs of both levels
.. ============================================================================

================================
Run 3: first whole sign-off runs
================================

The partition was judged whole at commit 64983b9 (``signoff run signoff/aln_band.toml -j 4 --record``). Every check passed but mutants, which caught 24 of the 30 drawn (80%, at least 85%). The survivors lie in sum_ship, nbr_corr, pilot_corr, band_ctrl and two carry-save multipliers, and want sharper bench checks. The report's verdict lines are below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 11 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  lvs          7 of 7 items passed, 61 s
   PASS  routing      6 of 6 items passed, 105 s
   PASS  equiv        5 of 5 items passed, 105 s
   PASS  grid         7 of 7 items passed, 159 s
   PASS  parasitics   3 of 3 items passed, 200 s
   PASS  electrical   19 of 19 items passed, 201 s
   PASS  slack        54 of 54 items passed, 201 s
   PASS  corners      14 of 14 items passed, 201 s
   PASS  rtl          6 of 6 items passed, 430 s
   PASS  crossings    8 of 8 items passed, 511 s
   PASS  exceptions   3 of 3 items passed, 538 s
   PASS  constrained  26 of 26 items passed, 538 s
   PASS  clocks       24 of 24 items passed, 538 s
   PASS  sdc          30 of 30 items passed, 538 s
   PASS  coverage     3 of 3 items passed, 547 s
   PASS  power        4 of 4 items passed, 604 s
   PASS  bench        16 of 16 items passed, 605 s
   PASS  ir           2 of 2 items passed, 646 s
   PASS  gatesim      24 of 24 items passed, 711 s
   PASS  drc          3 of 3 items passed, 757 s
   FAIL  mutants      1 of 2 items passed, 824 s

The top's whole run was made on a layout one RTL revision older. Its misses were the stale RTL comparison, one crossing from the pass-through chain to scan_out, the clock-tree and clock-pin slew items, the test_mode slew, and static drop of 3.33% on VDD and 3.07% on VSS against 2%. The flow then rebuilt the top with a buffer per clock port and SRAM clock pin, one scan chain per domain and repaired test_mode; that layout was not judged again, and the grid is unchanged, so the drop stays open.
