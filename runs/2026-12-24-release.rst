Release 1.0: make signoff from a clean checkout
===============================================

Release 1.0 is commit 8df093f. It was cloned into an empty folder beside the locked copy of the
limits, with no build folder, and run with an empty ``HOME``:

.. code-block:: text

   $ git clone <repository> release && cd release        # at 8df093f
   $ HOME=<empty folder> make signoff SIGNOFF_FLAGS=--release

``make signoff`` rebuilt synthesis, the layout from the floorplan to the GDS and the hand-off
views, then ran ``signoff run signoff/bega_bse.toml --release -j 8`` and the project's own checks.
It took 30 minutes 25 seconds of wall time on 8 jobs: about 3 minutes for synthesis, layout and
views, and 27 minutes for the sign-off run and the own checks. The sign-off run's verdict was
SIGNOFF PASS in release mode, with nothing pending:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 463 s
   PASS  clocks       10 of 10 items passed, 1013 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  ir           2 of 2 items passed, 1318 s
   PASS  mutants      2 of 2 items passed, 1423 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_cycles_per_vector=8 synth_cells=43541 die_area_um2=26764 core_area_um2=25351
     cell_area_um2=8153.3 wire_length_um=3.0194e+05 power_mw=45.2 period_ns=1 setup_slack_ns=0.025675
     hold_slack_ns=0.008596 timed_endpoints=49778 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS bega_bse: 30 passed; not applicable: frozen, antenna, levels, faults

The checks that were not applicable are the same as before: nothing is frozen, the kit has no
antenna rules, no macro is a hardened block, and no fault is listed. An earlier clean run of the
same commit, in a folder with no locked copy beside it, took 30 minutes 59 seconds and gave the
same verdict and figures, with the lock check not applicable there.

The own checks ended the run with this summary:

.. code-block:: text

   SCAN PASS: 16 chains of 741 to 742 flops, 12132 bits compared in 3017 shift cycles
   XPROP PASS: control outputs known from cycle 4 through 3127 cycles
   PASS SLVT share: 5.82% of 51810 cells, limit 32%
   PASS utilization: 57.0%, at most the placement density 64%
   Clock: every tree pin within the clock-path slew limit of 68 ps
   Fixed paths: PASS
   Sign-off summary, 1604 s after the views:
     PASS sign-off run
     PASS scan shift
     PASS four-state reset
     PASS cell report
     PASS clock report
     PASS fixed paths

The scan shift runs on the routed netlist, and the four-state reset check on the RTL and the
synthesized netlist. The clock report ran in both modes at the slow, typical and fast corners.

Figures
-------

The layout, its SPEF and the three committed views came out equal to those of the working
checkout, so the clean run repeats the ``--record`` run at 70f8b77 exactly, and every figure of
``runs/signoff.csv`` was met within its 2%.

==========================================  ===================================================
Figure                                      Release run
==========================================  ===================================================
Setup slack, SS, func and shift             +25.7 ps
Hold slack, FF, func and shift              +8.6 ps
Clock insertion and skew (sign-off, SS)     241 ps, 32 ps
Clock insertion and skew (clock script)     276.4 ps, 35.3 ps at SS; 164.6 ps, 20.7 ps at FF
Slowest clock edge on the tree              54.9 ps at SS, limit 68 ps
Clock-pin slew at registers, TT             39.8 ps, limit 60 ps
Placed cells, SLVT, utilization             51,810, 5.8%, 57.0%
Die                                         138.834 x 192.78 um, 26,764 um2
Static IR drop                              VDD 1.28% (8.96 mV), VSS 1.07% (7.52 mV)
Power, workload at TT                       45.2 mW, 28.3 mW of it in the macros
DRC (judged rules), router markers          0, 0
Mutants, control mutants                    29 of 30, 19 of 20
Coverage                                    100% of lines, 99.4% of branches
Fixed paths                                 valid copies +56.7 ps, codebook +551.6 ps
``FIGURE cycles_per_vector``                8.00
==========================================  ===================================================

The worst paths of this layout are quoted and explained in ``runs/2026-12-24-closure.rst``.

Views
-----

``make views`` wrote the GDS, the LEF, the Liberty models at SS and FF, the routed netlist, the
SPEF and the SDC of each mode into ``build/views``. Each Liberty model was written in a session
with its corner alone, from the func SDC without ``set_driving_cell``. The rebuilt check found
the committed ``views/bega_bse.lef`` equal to the new one and no entry of either Liberty model
changed.

Not checked
-----------

The sign-off's DRC deck ran on 56 of the die's 280 windows. LVS traced the GDS's metal and vias to
the cells' pins without extracting devices. The macros have typical-only views, so the paths
through them, their power and the IR drop are estimates.
