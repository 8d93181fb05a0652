=========================================================
Trial placement and clock tree of the 256x128 derivative
=========================================================

The derivative ``bega_bse_256x128`` synthesizes its own netlist from
``designs/bega_bse_256x128.json`` (43,500 cells, two ``fakeram_256x128``) and lays
it out in the outline, pins and arrangement of ``bega_bse``, with one 128-bit
macro where each pair of 64-bit macros stood on the east edge. Each run below
was laid out with ``make final LEVEL=bega_bse_256x128`` or, for the clock-tree
trials, taken to ``make cts`` and ``make hold-breakdown-cts`` in a scratch
build folder with a copy of ``flow/config_256x128.tcl``. Runs 1 to 6 share the
placement of run 1, except run 4. A run takes about 40 s to placement and
3 minutes to the final layout on 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 8 14 44 34

   * - Run
     - Commit
     - Change
     - Result
   * - 1
     - 9358b9c
     - First arrangement: macro 0 north-east (R0), macro 1 south-east mirrored
       (MX), read pins toward the middle; ``bega_bse``'s clock settings
     - placement passes every class; chains to the filtered-power macros 30.5
       and 22.3 ps after their aim, 68.4 ps edge at macro 0's clock pin
   * - 2
     - before 4f8139e
     - chains from a branch 1 to 3 stages ahead (``macro_branch_window``)
     - macro 1 on its aim, macro 0 35.4 ps late (its chain runs 81 um)
   * - 3
     - before 4f8139e
     - run 2 with each macro aimed at its own launch registers
       (``macro_clock_reference inputs``)
     - aims within 5 ps of run 2's (237.0 to 242.4 ps against 238.4), the
       same late chains; dropped
   * - 4
     - before 4f8139e
     - the orientations swapped (macro 0 MX, macro 1 R0), clock pins toward
       the middle
     - chains 10 and 6 um long but 17 to 20 ps late; valid fan-out 6.8 ps and
       filter reads 12.8 ps worse at placement; codebook macro 0's clock
       40 ps late; dropped
   * - 5
     - before 4f8139e
     - run 2 with late chains hung again from an earlier branch
       (``macro_rehang_rounds``)
     - both chains on their aim, but macro 0's runs 84.6 um: 72.5 ps edge at
       its pin, the clock script fails
   * - 6
     - 4f8139e
     - run 5 with a second buffer beside a pin whose chain runs farther than
       60 um (``macro_end_buffer_beyond``)
     - chains at 247.5 and 238.8 ps (aim 238.4), every tree pin within 68 ps,
       every macro input +3.2 ps or more of hold before repair

Trial placement (run 1)
=======================

Read on ``3_place.def`` before any routing: ``make congestion-map``,
``make trial-paths`` (wires estimated from the placement, ideal clocks) and the
unit picture (``flow/scripts/floorplan_image.py --placed``). ``bega_bse``'s
released placement was read with the same scripts.

.. code-block:: text

   Router's table at placement (make congestion-map)  usage   max H / max V / total overflow
   bega_bse (released, record of release 1.4)          11.98%  0 / 0 / 0
   bega_bse_256x128, run 1                              12.09%  0 / 0 / 0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class (make trial-paths, 3_place), endpoints
     - ``bega_bse``: setup / hold / longest
     - ``bega_bse_256x128``, run 1
   * - Valid fan-out (fixed path 1), 481
     - +64.5 / +26.5 ps / 58.9 um
     - +99.0 / +26.2 ps / 61.3 um
   * - Codebook read (fixed path 2), 512
     - +698.5 / +186.0 ps / 31.3 um
     - +696.2 / +186.0 ps / 40.6 um
   * - Codebook write, 512
     - +749.7 / +29.6 ps / 45.5 um
     - +773.6 / +30.5 ps / 48.4 um
   * - Filter reads, macros to the ranker, 1104
     - +105.2 / +23.7 ps / 81.8 um
     - +109.5 / +23.5 ps / 63.2 um
   * - Filter writes, update registers to ``wd_in``, 256
     - +710.3 / -6.9 ps / 59.8 um
     - +615.2 / -4.9 ps / 95.3 um
   * - PRB power, correlator 1 to the accumulate unit, 32
     - +838.4 / +26.7 ps / 12.8 um
     - +821.0 / +24.1 ps / 23.2 um
   * - PRB power, correlator 0, 67
     - +692.3 / +23.4 ps / 42.8 um
     - +676.6 / +23.1 ps / 24.4 um
   * - Beam-sum hop, column 1 to its correlator, 64
     - +778.5 / +23.6 ps / 10.1 um
     - +775.3 / +24.1 ps / 14.7 um
   * - Beam-sum hop, column 0 to its correlator, 64
     - +765.0 / +25.1 ps / 19.3 um
     - +746.4 / +23.5 ps / 36.1 um

What the readings showed:

- The congestion is that of ``bega_bse``, with no overflow. The router's map
  (``doc/images/256x128_trial_congestion.png``; red and orange cells are full
  or blocked, as over the macros and the M7 straps) is warmest along the pin
  edges of the codebook macros and along the filter's lane beside the two
  filtered-power macros. The unit picture is
  ``doc/images/256x128_trial_units.png``.
- Both fixed paths stand where they stand in ``bega_bse``. The filter's reads
  are the tightest class, as in ``bega_bse``: the worst is hop 3,
  ``delta_previous`` to an update register, +109.5 ps over 63.2 um. The hop
  from the macros' read data to the read registers runs at most 26.5 um, so
  read pins that span 37 um of each macro edge cost nothing there.
- The filter's writes run at most 95.3 um (update register of bank 1 to
  ``wd_in[115]`` of macro 0), because the update registers also feed the ranker,
  which stands south of the middle, and the placer draws them toward it. The
  writes have the whole cycle (+615.2 ps), and their hold (-4.9 ps on ideal
  clocks) is a macro input's hold, read at the tree below.
- The beam-sum hops (R8-2) run at most 14.7 and 36.1 um, near ``bega_bse``'s.

The arrangement was kept. The swap of run 4 moved the clock pins toward the
middle but put the read pins at the corners, and the filter reads and valid
fan-out both lost slack.

Hold at the macro inputs by term, at the clock tree
===================================================

``make hold-breakdown-cts`` reads ``4_cts_tree.def``, the tree before any
repair, at FF with wires estimated from the placement. The last column is the
macro clock pin's arrival less that of its own launch registers, at FF
without the derates (negative: the macro is clocked first).

.. code-block:: text

   Clock pin              run 1: worst slack   clock vs registers   run 6: worst slack   clock vs registers
   1R1W wclk                     +3.2           -38.9 to -20.9            +3.2            -38.9 to -20.9
   codebook 0 clk               +29.0           -29.2 to -20.8           +29.0            -29.2 to -20.8
   codebook 1 clk               +11.2           -29.8 to -15.7           +11.2            -29.8 to -15.7
   power 0 clk (wd_in[21])       -4.2           -13.0 to  -3.2           +15.5            -31.8 to -21.9
   power 1 clk (wd_in[85])       -4.9           -25.4 to  -7.9            +8.7            -38.4 to -20.8

Every row has 50 ps of macro hold and 8 ps of uncertainty. With ``bega_bse``'s
aim, 50 ps before the registers' mean, the codebook and 1R1W macros already
stand 16 to 39 ps before their own launch registers. Only the filtered-power
macros did not, and the cause was their chains, which arrived 22 to 30 ps after
the aim, not the aim: the wide level's aim at each macro's own launch registers
(run 3) moved the aims by at most 5 ps. The breakdown therefore favours
``bega_bse``'s aim, kept with chains that reach it (run 6).

Macro 0's clock pin stands in the north-east corner, and the nearest branch
that comes early enough lies 67 to 85 um away. A chain of one buffer halfway
then drives a long wire into the 25 fF pin. Run 6 starts the chains two to
three stages ahead, hangs a chain that still comes late again from the nearest
branch as much earlier (at most two rounds), and gives a chain that runs
farther than 60 um a second buffer beside its pin. The three settings are in
``flow/config_256x128.tcl`` only.

Run 6 through routing
=====================

``make final`` on run 6 (commit 4f8139e) gave, in the flow's own timing on
extracted wires: setup +7.2 ps at SS, and hold -2.4 ps at FF on
``rst_n`` to ``s_axis_tready`` only, the port path whose hold the flow reads
against a register's clock and the sign-off against its own reference
(``bega_bse``'s released layout reads -0.7 ps there in the flow and +20.8 ps in
its sign-off). Insertion 288.7 ps and skew 77.6 ps at SS, every tree pin within
the slew limit, 1,273 delay cells (18 at macro 0's and 52 at macro 1's
``wd_in``), 7,834.3 um2 of cells and 47,146 placed cells, SLVT 5.7%, 0 router
DRC markers. The LEF written by ``make views`` equals ``views/bega_bse.lef``
byte for byte. The sign-off of this layout is recorded in
``runs/2026-12-25-256x128-signoff.rst``.
