First whole sign-off run
========================

This record is superseded by ``runs/2026-12-24-signoff-2.rst`` and then by
``runs/2026-12-24-release.rst``.

The whole sign-off (``signoff run signoff/bega_bse.toml -j 8``) ran once on the routed layout
that ``make final`` builds from commit 88b6d04, in both modes and at the slow, typical and fast
corners. It took 31 minutes. The verdict is SIGNOFF FAIL, with 24 checks passed and five failed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: s_axis_tready, s_axis_tvalid
   FAIL  routing      5 of 6 items passed
           fail rules/Corner_Spacing/M1: 1 in routing/violations.txt: u_accumulate.u_sums._011_ at 79.767 101.623 um
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 2.0466 % (at most 2), 14.3 mV at clock_macro_buffer_6_0 (117.18, 86.13)
   FAIL  drc          3 of 5 items passed
           fail rule/M5.W.3: 50 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
                at (35.13, 143.83) ... and 47 more; stock blocks have none
           fail rule/V0.M1.AUX.3: 1 at (70.28, 158.89)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for bega_bse

Figures
-------

==============================  ===============
Figure                          Value
==============================  ===============
Setup slack, func, SS           +27.0 ps
Hold slack, func, FF            +7.7 ps
Clock insertion, SS / TT / FF   233 / 173 / 139 ps
Clock skew                      27 ps
Placed cells                    51,064
Utilization                     56.7%
Power (workload, typical)       45.0 mW (macros 28.3 mW)
Static drop, VDD                14.3 mV, 2.05%
Mutants caught                  29 of 30, 19 of 20
Lines and branches covered      100%, 99.4%
==============================  ===============

Diagnosis
---------

- ``s_axis_tready`` is the AND of its register and ``rst_n`` and drives the pin directly, and
  ``s_axis_tvalid`` feeds the accept gate ahead of the port registers and clock gates. The flow
  puts no buffer on ports, so these two meet logic at the pin. A buffer on each is the fix, at a
  cost of some 15 ps on the 150 ps ``rst_n`` path, which has 83 ps to spare in synthesis.
- The VDD drop peaks at a macro clock buffer on the east side, between feed points. The grid's
  M8 and M9 straps are 1.6 um wide at a 10.8 um pitch per rail; widening them lowers the
  block's own drop without changing the feed points that the integration notes state.
- The M5.W.3 markers lie along x = 35.1 um, the pin edge of the two codebook macros, where the
  router widens M5 for the pin access. The V0 marker and the router's M1 marker are single.

Not run or not judged here: antenna rules (the kit has none), frozen and rebuilt views (none are
listed), and the hand-off LEF and Liberty views, which the flow does not write yet.
