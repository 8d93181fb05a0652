Second whole sign-off run
=========================

This record is superseded by ``runs/2026-12-24-release.rst``, whose layout has the clock-path
transition limit. The layout of commit f09602a that it signed off fails that limit.

After the fixes of ``runs/2026-12-24-fixes.rst`` (port buffers, a denser M7 and wider M8/M9 grid,
a grid per macro type, signals from M2), the whole sign-off ran again on the layout that
``make final`` builds from commit f09602a, with the same feed points and limits. It took 30
minutes. Every check passed but ``record``, which had no ``runs/signoff.csv`` yet and stood in the
pending list, so the verdict was SIGNOFF OPEN:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 60 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    6 of 6 items passed, 78 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 289 s
   PASS  crossings    2 of 2 items passed, 340 s
   PASS  lvs          7 of 7 items passed, 475 s
   PASS  electrical   13 of 13 items passed, 557 s
   PASS  parasitics   3 of 3 items passed, 558 s
   PASS  corners      11 of 11 items passed, 562 s
   PASS  slack        36 of 36 items passed, 562 s
   PASS  coverage     3 of 3 items passed, 670 s
   PASS  bench        14 of 14 items passed, 773 s
   PASS  power        3 of 3 items passed, 898 s
   PASS  macros       15 of 15 items passed, 1019 s
   PASS  exceptions   3 of 3 items passed, 1106 s
   PASS  constrained  19 of 19 items passed, 1107 s
   PASS  clocks       10 of 10 items passed, 1107 s
   PASS  sdc          20 of 20 items passed, 1108 s
   PASS  ir           2 of 2 items passed, 1222 s
   PASS  gatesim      22 of 22 items passed, 1224 s
   PASS  rtl          7 of 7 items passed, 1285 s
   PASS  routing      6 of 6 items passed, 1307 s
   PASS  drc          3 of 3 items passed, 1418 s
   PASS  mutants      2 of 2 items passed, 1570 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF OPEN bega_bse (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

==============================  ======================  ======================
Figure                          First run               Second run
==============================  ======================  ======================
Verdict                         SIGNOFF FAIL            SIGNOFF OPEN (record)
Setup slack, SS                 +27.0 ps                +31.1 ps
Hold slack, FF                  +7.7 ps                 +8.6 ps
Clock insertion, SS / FF        233 / 139 ps            252 / 150 ps
Clock skew                      27 ps                   35 ps
Static drop, VDD                2.05% (14.3 mV)         1.18% (8.3 mV)
DRC markers in judged rules     51                      0
Router markers                  1                       0
Ports without a buffer          2                       0
Placed cells                    51,064                  51,652
Power (workload, typical)       45.0 mW                 45.2 mW
==============================  ======================  ======================

The project's own checks ran on the same layout: the scan shift simulation passed on all 16 chains
(741 or 742 flops, 12,132 bits compared), the four-state reset simulation passed on the RTL and on
the routed netlist, the cell report gave 5.30% SLVT and 56.9% utilization, and the clock script
gave 280.4 ps insertion and 39.3 ps skew at the slow corner over every register and the eight
macro clock pins, in both modes (167.8 ps and 24.2 ps at the fast corner).

Paths that touch the macros, the macro power and therefore the IR drop are estimates: the macros
have typical-only timing views and their power is the figure the limits state. The DRC deck ran
on 56 of the die's 280 windows. The kit has no antenna rules, and LVS traced metal to the pins
without extracting devices.

Recorded run
------------

With the ``record`` row taken out of the pending list, the whole sign-off ran once more on the
same layout with ``--record`` (20 minutes at ``-j 10``). It wrote ``runs/signoff.csv`` and gave:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 60 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    6 of 6 items passed, 82 s
   PASS  grid         7 of 7 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 317 s
   PASS  parasitics   3 of 3 items passed, 320 s
   PASS  electrical   13 of 13 items passed, 320 s
   PASS  slack        36 of 36 items passed, 326 s
   PASS  corners      11 of 11 items passed, 330 s
   PASS  crossings    2 of 2 items passed, 368 s
   PASS  lvs          7 of 7 items passed, 433 s
   PASS  coverage     3 of 3 items passed, 449 s
   PASS  macros       15 of 15 items passed, 669 s
   PASS  routing      6 of 6 items passed, 675 s
   PASS  bench        14 of 14 items passed, 771 s
   PASS  exceptions   3 of 3 items passed, 891 s
   PASS  constrained  19 of 19 items passed, 891 s
   PASS  clocks       10 of 10 items passed, 892 s
   PASS  sdc          20 of 20 items passed, 892 s
   PASS  gatesim      22 of 22 items passed, 1008 s
   PASS  power        3 of 3 items passed, 1012 s
   PASS  rtl          7 of 7 items passed, 1065 s
   PASS  drc          3 of 3 items passed, 1072 s
   PASS  ir           2 of 2 items passed, 1170 s
   PASS  mutants      2 of 2 items passed, 1194 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bega_bse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
