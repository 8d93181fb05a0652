Release 1.2: make signoff from a clean checkout
================================================

Release 1.2 is commit 3827b01. It was cloned into an empty folder beside the locked copy of the
limits and the bench, with no build folder, and run with an empty ``HOME``:

.. code-block:: text

   $ git clone <repository> release && cd release        # at 3827b01
   $ HOME=<empty folder> make signoff SIGNOFF_FLAGS=--release

``make signoff`` rebuilt synthesis, the layout from the floorplan to the GDS and the hand-off views,
then ran ``signoff run signoff/bega_bse.toml --release -j 8`` and the project's own checks. It took
28 minutes 56 seconds of wall time on 8 jobs; the sign-off run and the own checks took 1,482 s of it.
The final DEF equals that of the candidate run at d14e1b0 (``runs/2026-12-24-recovery.rst``) byte for
byte. The sign-off run's verdict was SIGNOFF PASS in release mode, with nothing pending:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  electrical   13 of 13 items passed, 256 s
   PASS  slack        36 of 36 items passed, 263 s
   PASS  clocks       10 of 10 items passed, 711 s
   PASS  ir           2 of 2 items passed, 1176 s
   PASS  mutants      2 of 2 items passed, 1355 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_vector=8 synth_cells=43588 die_area_um2=26764 core_area_um2=25351
     cell_area_um2=7886.9 wire_length_um=3.0681e+05 power_mw=39.194 period_ns=1 setup_slack_ns=0.019453
     hold_slack_ns=0.008618 timed_endpoints=61850 exceptions=1 excepted_endpoints=0 cell_power_mw=10.854
   SIGNOFF PASS bega_bse: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks, in the summary that ``make signoff`` prints:

.. code-block:: text

   SCAN PASS: 16 chains of 741 to 742 flops, 12132 bits compared in 3017 shift cycles
   xprop-sim: PASS on the RTL and build/synth/bega_bse.synth.v build/layout/6_final.v
   CELL REPORT PASS: 6_final.def, 6 passed, 0 failed
   Fixed paths: PASS
   Delay cells: PASS 1613 delay cells, 100.1 um2, at most 2000
   Cell power: PASS 10.854 mW of cells, at most 12.97 mW, 39.194 mW in total
   Sign-off summary, 1482 s after the views:
     PASS sign-off run
     PASS scan shift
     PASS four-state reset
     PASS cell report
     PASS clock report
     PASS fixed paths
     PASS delay cells
     PASS cell power

The goals hold the release's targets: cell area 7,886.9 um2 (at most 7,900) and cells' power
10.854 mW (at most 12.97), beside the locked ones (throughput, die area). The record check compared
the 16 figures with ``runs/signoff.csv`` as the candidate's ``--record`` run wrote it.

Open or unchecked, as the README lists: the two new control mutants in the table's per-block logic
and the two older survivors (the locked bench takes no new test), no assertion on a closed table gate,
the area margin of 13.1 um2, the macro clock chains still branching near the root, the macros'
typical-only views (their paths, power and the IR drop are estimates), the DRC deck's sampled windows,
LVS without device extraction, and the locked ``cells = 100000`` against about 50,000 planned.
