=====================================================
Release 1.1: functional ECO on the layout of 1.0
=====================================================

Release 1.1 keeps ``m_axis_tvalid`` low through reset (review finding R3-1),
times ``scan_en`` in shift mode (R3-2) and runs the four-state reset check on
the routed netlist (R3-3). It is a functional ECO on the routed database of
release 1.0, built by ``make eco-layout eco-views`` into ``build/eco``. The
released RTL, bench, constraints and layout scripts are unchanged, so ``make``
still rebuilds the 1.0 layout and ``signoff/bega_bse.toml`` still judges it.

The ECO's patches, scripts, make targets and configuration named here are those
of commit a4aa925, from which release 1.1 is rebuilt. The main line has since
folded the patches into its sources and dropped the ECO (release 1.2), so they
are no longer in later commits.

The figures below come from ``signoff run signoff/bega_bse_eco.toml --record``
on the working tree that became commit fc47fee (25 min 44 s, SIGNOFF PASS, 30
passed, not applicable antenna, levels, faults and record). That tree differed
from the commit only in which unchanged sources ``build/eco/design.json``
names by their path in the checkout rather than in the patched copy; the
synthesized netlist and the ECO's layout were byte for byte the same after the
change.

Release run
===========

``make signoff SIGNOFF_FLAGS=--release`` ran at commit a4aa925 from a clean
clone beside the locked limits, with an empty build folder and an empty
``HOME``, in 55 min 35 s. It rebuilt both releases from synthesis to GDS and
views, and ran both sign-off runs and the own scripts::

    SIGNOFF PASS bega_bse: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS bega_bse_eco: 31 passed; not applicable: antenna, levels, faults
    Sign-off summary, 3045 s after the views:
      PASS 1.0 sign-off run
      PASS 1.0 scan shift
      PASS 1.0 four-state reset
      PASS 1.0 cell report
      PASS 1.0 clock report
      PASS 1.0 fixed paths
      PASS 1.1 sign-off run
      PASS 1.1 scan shift
      PASS 1.1 four-state reset
      PASS 1.1 cell report
      PASS 1.1 clock report
      PASS 1.1 fixed paths

In both runs lock, rebuilt and record passed (record 15 of 15 against
``runs/signoff.csv``), and in the ECO's run frozen (7 of 7) and goals (7 of 7).
The figures equal those of the ``--record`` run below.

How the ECO is built
====================

The patches in ``eco/`` apply to a copy of ``rtl/``, ``tb/`` and
``flow/constraints/`` in ``build/eco/src``:

- ``rtl.patch`` clears the ``m_axis_tvalid`` register from ``rst_n`` at every
  edge of a reset (one input of ``bse_report`` more).
- ``tb.patch`` adds the R3-1 check to the bench.
- ``constraints.patch`` drops the case value on ``scan_en`` in shift mode.
- ``xprop.patch`` lets the four-state bench take its evidence of an unknown
  start state from ``m_axis_tdata``, because the valid is now known after the
  first edge.

Synthesis of the patched RTL uses the release's script. ``flow/eco_netlist.tcl``
swaps its flops for scan flops and stitches the 16 chains in the order of the
released chain file, which gives the target netlist. ``flow/functional_eco.tcl``
then reads ``build/layout/6_final.odb``, takes in the target netlist, places
only the new cells where fillers stood (every other cell locked), routes only
the changed nets, times the result on extracted parasitics, repairs what it
shows, fills and saves ``5_eco.odb``. ``flow/final.tcl`` and the GDS merge
follow, unchanged, in ``build/eco/layout``. The layout tool's netlist intake
compared the target netlist with the released one and found one register input
(of 49,070 inputs of registers, macros and output ports) with another signal,
two gates to add and two to remove, no input of a kept gate moved, and eight
nets with other pins; it proved the other nets of the change's cone equal.
``tools/README.rst``, section Functional ECO, quotes its report.

The first timing after routing missed setup by 16.5 ps on ``rst_n`` to
``s_axis_tready``. The new gate in the report unit had loaded the net of the
``rst_n`` port buffer with a wire across the die (20.1 fF, 45.5 ps through the
buffer). The timing repair found nothing to change on a port path, so the
script gives new loads of a failing released net a buffer of their own beside
the net's driver::

    Timing: slow corner, setup worst slack -16.5 ps, TNS -16.5 ps, hold worst slack 25.2 ps
    ECO: eco_isolation_1 takes 1 new loads off net2, whose driver has -16.5 ps
    ECO: 4 filler and decap cells cleared: FILLER_321_7 FILLER_322_12 FILLER_322_2 FILLER_322_6
    ECO: 0 cells of the released layout moved
    DRC: 0 markers after the ECO
    Timing: slow corner, setup worst slack 20.9 ps, TNS 0.0 ps, hold worst slack 7.9 ps

The whole ECO, from synthesis to GDS, takes about 75 s.

Targets and frozen figures
==========================

The goals in ``signoff/bega_bse_eco.toml`` were set from the intake's report
before the sign-off run: 2 gates come and 2 go, 8 nets change pins, and one
isolation buffer with its own net serves the one released port net that gains a
new load. That makes at most 3 cells added, 2 removed, 0 resized, 0 moved and 9
nets routed again. ``[frozen]`` keeps ports, pins, pin order, outline,
placement and clock tree against ``build/layout/6_final.def``, with the two
removed gates under ``except``.

::

    PASS  frozen       7 of 7 items passed, 274 s
            note: placement: frozen.except allows 2 changes
    figures: cells_added=3 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=9

Before and after
================

The 1.0 column is the sign-off of the 1.0 layout that ``make`` builds (the same
figures as the release run of 8df093f). Slacks are in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1 (ECO)
   * - Cells added, removed, resized, moved
     - 
     - 3, 2, 0, 0
   * - Nets routed again
     - 
     - 9
   * - Placed cells
     - 51,810
     - 51,811
   * - Setup, func, SS and FF
     - +25.7, +85.5
     - +25.7, +84.4
   * - Setup, shift, SS and FF
     - +5,908.7, +5,935.5
     - +5,906.8, +5,934.4
   * - Hold, func, SS and FF
     - +24.4, +8.6
     - +24.4, +8.6
   * - Hold, shift, SS and FF
     - +24.4, +8.6
     - +24.4, +8.6
   * - ``rst_n`` to ``s_axis_tready``, setup SS and hold FF (func)
     - +58.7, +21.1
     - +56.8, +22.0
   * - Worst ``scan_en`` setup, shift (SS, FF)
     - not timed
     - +7,486.1, +7,704.8 (clock-gate SE pins)
   * - Worst ``scan_en`` hold, shift (SS, FF)
     - not timed
     - +114.3, +52.3 (scan flop SE pins)
   * - ``scan_en`` endpoints timed in shift mode
     - 0
     - 12,048
   * - Timed endpoints
     - 49,778
     - 61,826
   * - Static IR drop, VDD and VSS
     - 1.28%, 1.07%
     - 1.28%, 1.07%
   * - Power (``test=workload``, TT)
     - 45.2 mW
     - 45.2 mW
   * - Wire length
     - 301,938 um
     - 302,114 um

The worst ``scan_en`` path of the sign-off's shift timing at SS::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_filter.power_bank[0].u_delta_gate.u_cell
              (rising clock gating-check end-point clocked by clk)
                                  2.0000    2.2600 ^ input external delay
        16   27.0649    0.1181    0.0590    2.3190 ^ scan_en (in)
        32   49.8432    0.1708    0.1024    2.4213 ^ scan_en_strip_buffer_15/Y (BUFx4_ASAP7_75t_L)
        24   41.9387    0.1397    0.1425    2.5638 ^ scan_en_leaf_buffer_15_384/Y (BUFx4_ASAP7_75t_L)
                        0.1413    0.0086    2.5724 ^ u_filter.power_bank[0].u_delta_gate.u_cell/SE (ICGx1_ASAP7_75t_L)
                                           10.0586   data required time
                                            7.4861   slack (MET)

Nothing in the ``scan_en`` paths needed a fix. The shift mode now also times
every functional path at the 10 ns shift period, and all 36,855 endpoints meet.

Checks seen to fail
===================

- R3-1: the patched bench on the 1.0 RTL, in Verilator::

      BENCH FAIL reset_beats: m_axis_tvalid is high at edge r+1 of the reset before beat 2129 (cycle 2352, 2129 of 6126 beats sent, 45 of 135 reports checked)
      BENCH FAIL reset_random: m_axis_tvalid is high at edge r+1 of the reset before beat 1081 (cycle 1184, 1081 of 4054 beats sent, 2 of 46 reports checked)

  In the four-state simulator every run of the patched bench fails on the 1.0
  RTL at the power-on reset (``m_axis_tvalid is unknown at edge r+1``). On the
  1.1 RTL all 11 runs pass (3.2 s in Verilator). test=reset_beats met 10 resets
  with a report waiting and 33 with the consumer ready, test=reset_random 3
  and 4. A variant that never held reports failed with ``no reset met a report
  waiting with m_axis_tready low``, and one that always held them with ``no
  reset met the consumer ready with reports outstanding``.
- R3-3: the four-state check on a copy of the routed 1.1 netlist in which the
  valid register's reset gate had both reset inputs tied high::

      XPROP FAIL: m_axis_tvalid is x (cycle 4, 0 of 2720 beats taken, 0 reports, 0 unknown cycles)
      XPROP FAIL: 2 failed checks

  The RTL, the synthesized netlist and the routed netlist of 1.1 pass, and so
  do those of 1.0.

Own checks on the ECO's layout
==============================

Run one by one on the ECO's layout before the release run: scan shift (16 chains of
741 to 742 flops, 12,132 bits compared), four-state reset (RTL, synthesized and
routed netlists), cell report (57.0% utilization, 6 of 6 passed) and the clock
report (every tree pin within 68 ps in both modes at SS, TT and FF), and the
fixed-path check on the sign-off's SS parasitics (PASS; codebook group +551.6 ps
over 524 endpoints, as in 1.0). The release run above ran them all again as
parts of ``make signoff``.

Open
====

- The unpatched 1.0 bench passes on the 1.1 RTL, so only the patched bench tells
  the releases apart.
- The ECO's mutants ran on the patched bench: 29 of 30 and 19 of 20 caught,
  with the same two survivors as release 1.0.
