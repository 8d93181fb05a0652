======================
Bega-BSE release notes
======================

Bega-BSE, the 32-antenna sounding-reference beam-sweep engine, is released as an ASAP7 hard macro in
levels built from the same RTL. Each release is one commit. To rebuild it, check out that commit and run
``make signoff SIGNOFF_FLAGS=--release``, which builds and judges every level of the release from
synthesis to the whole sign-off run and the project's own checks. The releases are listed newest first.

Release 1.5
===========

Release 1.5 is commit 54561c5. It adds the level ``bega_bse_256x128`` for a chip whose memory set
holds the filtered-power memory as a 256 x 128 macro. The level keeps the function, ports, clock,
outline, pins and LEF of ``bega_bse`` and holds the filtered power in two ``fakeram_256x128`` macros
instead of four 64-bit ones (*Bega-BSE specification*, section Release 1.5: the 256x128 derivative).
The final layouts of the three released levels stay those of releases 1.2, 1.3 and 1.4 byte for byte.
In order:

1. The review of release 1.4: the wide level's final DEF and its placed DEF are compared with
   checksums from a clean rebuild of 0d1e3ce (R8-3); the macro masters and the expected number of macro
   clock pins are settings (R8-4), and every landing that touched a released level's clock-tree or
   later input brought a passing layout checksum of all three released levels (7f5d6ee, 4f8139e);
   ``make trial-paths`` gets the beam-sum hop of each column and the filter's writes (R8-2); the
   README is short again, with this document beside it (R8-1).
2. The define through the flow: synthesis, the equivalence proof, the scan-shift and four-state
   simulations take the defines and macros of the level's design file. The released netlists stay
   byte for byte as they were, which CI's build checksums show.
3. The RTL change: under ``BSE_POWER_256X128`` the filter holds the filtered power in two macros with
   one address register a pair, and every write takes both halves. The locked bench passes all eleven
   runs on it, bit-exact; the derivative's mutants are 29 of 30 and 19 of 20 in control logic, and its
   coverage 100% of lines and 99.4% of branches.
4. The floorplan of ``bega_bse`` with one 128-bit macro where each pair stood, and the clock chains
   that reach their aim from the corners (``runs/2026-12-25-256x128-trial.rst``).
5. The sign-off of the derivative on 4f8139e (``runs/2026-12-25-256x128-signoff.rst``): setup
   +23.0 ps, hold +9.2 ps, 1,273 delay cells, 7,834.3 um2 of cells, 10.713 mW of cells' power.
6. CI runs the four levels in three chains side by side and took 13.8 minutes on a clean clone.

The release run is recorded in ``runs/2026-12-25-release-1.5.rst``.

Release 1.4
===========

Release 1.4 is commit 0d1e3ce. It adds the wide derivative ``bega_bse_wide``: the same RTL at 1.0 GHz
in the die turned, pins on the long edges, and its own LEF and timing models
(``runs/2026-12-25-wide-trial.rst``). The final layouts of the two released levels stay those of
releases 1.2 and 1.3 byte for byte, and checksums hold them. ``make signoff SIGNOFF_FLAGS=--release``
from a clean clone of 0d1e3ce built and judged all three levels, gave SIGNOFF PASS for each, and every
own script passed on each (``runs/2026-12-25-release-1.4.rst``).

The plan and its review are in *Bega-BSE specification*, section Release 1.4: the wide derivative, and
*Bega-BSE design review* (R7-1 to R7-12). In order:

- A clean rebuild of 90027f8 gave the fast level's final DEF, whose checksum
  ``views/bega_bse_fast.def.sha256`` holds (R7-3), and CI compares both released levels' synthesized
  netlists and placed DEFs with ``views/LEVEL.build.sha256`` (R7-5). Each later change of a shared layout
  script landed with a passing ``make layout-checksum`` of both released levels.
- The wide level has its own configuration (``signoff/bega_bse_wide.toml`` with the locked
  ``signoff/bega_bse_wide.limits.toml``), design file, settings file (``flow/config_wide.tcl``), build
  folder (``build/wide``), LEF and timing models. The floorplan script chooses outline, pins and
  arrangement by level and finds every object by query. ``make power-sources`` derives the IR feed
  points from the grid.
- The trial placement (``runs/2026-12-25-wide-trial.rst``) read the congestion, both fixed paths, the
  codebook write, the filter's reads and the PRB power (``make congestion-map``, ``make trial-paths``),
  and the hold at the macro inputs by term at the tree (``make hold-breakdown-cts``). It led to a 0.5 um
  gap within each pair of filtered-power macros, a band for each macro's input cone along its pin edge,
  and macro clocks aimed at their own launch registers.
- The wide level's record run passed on 0af124f (``runs/2026-12-25-wide-signoff.rst``).

.. image:: images/layout_wide.png
   :width: 480px
   :alt: Routed layout of bega_bse_wide, the north and south edges long

The wide derivative (above) stands in a row with its twin. Its codebook macros are in the south corners,
the 1R1W on the west edge and the filtered-power macros as two pairs in the north band. The ingest pins
are on the south edge, and the clock, report and scan pins on the north edge.

Other results of the release run
--------------------------------

The README gives the targets that matter for integration. The others follow here, from the same release
run of 0d1e3ce, with the report that gives each figure named under the target. Corners are SS for setup
and FF for hold unless named.

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 20 20

   * - Target
     - Limit
     - ``bega_bse``, 1.0 GHz
     - ``bega_bse_fast``, 1.1 GHz
     - ``bega_bse_wide``, 1.0 GHz
   * - Clock transition (sign-off run and clock report)
     - 60 ps at register clock pins (TT), 68 ps on every tree pin (SS)
     - 38.4 ps, every tree pin within 68 ps
     - 39.4 ps, every tree pin within 68 ps
     - 38.5 ps, every tree pin within 68 ps (62.6 ps at most)
   * - Fixed paths, one cycle, no exception (fixed-path check)
     - setup met at SS in func
     - valid copies +42.6 ps, codebook read +535.9 ps (estimate)
     - valid copies +91.8 ps, codebook read +466.8 ps (estimate)
     - valid copies +52.2 ps, codebook read +626.8 ps (estimate)
   * - Delay cells (``make delay-cells``)
     - at most 2,000
     - 1,613
     - 1,675
     - 1,447
   * - Cell area (sign-off goal)
     - at most 7,900 um2 (1.0 GHz), stated only (fast, wide)
     - 7,886.9 um2
     - 7,946.9 um2
     - 7,885.7 um2 (``runs/2026-12-25-wide-signoff.rst`` gives the cause)
   * - Placed cells and thresholds (cell report)
     - about 50,000 and seven macros, SLVT at most 32%
     - 47,877, LVT 20.5%, RVT 73.6%, SLVT 5.9%
     - 48,065, LVT 23.0%, RVT 65.8%, SLVT 11.2%
     - 47,820, LVT 15.1%, RVT 79.7%, SLVT 5.1%
   * - Hold behind SLVT flops, fast grade (``make slvt-hops``)
     - 6 ps at every scan hop and macro input that an SLVT flop launches
     - not run
     - 45 scan hops, no macro input, all above 6 ps
     - not run
   * - Released layouts (``make signoff``)
     - final DEF equal to the release's
     - equal to release 1.2's (``make layout-checksum``)
     - equal to release 1.3's (``make layout-checksum``)
     - not applicable
   * - Mutants and coverage (sign-off run)
     - 85% of 30 and 70% of 20, 90% of lines and branches
     - 29 of 30 and 17 of 20 (locked runs), 19 of 20 with the extra bench
     - the same RTL and benches
     - the same RTL and benches

Continuous integration at release 1.4
-------------------------------------

CI ran the three levels one after another, with ``mutants`` and ``coverage`` once, since the levels
shared the RTL and the benches. A clean clone of 6da3230 with an empty ``HOME`` passed ``.ci/run`` in
17.7 minutes on an otherwise idle machine (19.5 minutes for dcb4907 with a sign-off run beside it),
against an aim of 20 minutes. A define in the wide level's design file would also have needed synthesis
to read it, which its script did not do yet.

Release 1.3
===========

Release 1.3 is commit 90027f8. It adds the 1.1 GHz grade ``bega_bse_fast`` from the same RTL behind the
same LEF, with its own timing models, and leaves ``bega_bse`` unchanged. It also brings a test and an
assertion for the table gate (``runs/2026-12-24-fast-closure.rst``). Its release run built and judged
both levels (``runs/2026-12-24-release-1.3.rst``).

The plan and its review are in *Bega-BSE specification*, section Release 1.3, and *Bega-BSE design
review* (R6-1 to R6-7). In order:

- The table gate of release 1.2 got the case ``table_blocks``, written from the model, and an assertion
  in each table block that a closed gate drops no commit (``runs/2026-12-24-table-gate-test.rst``).
- The fast level has its own configuration (``signoff/bega_bse_fast.toml`` with the locked
  ``signoff/bega_bse_fast.limits.toml``), design file (``designs/bega_bse_fast.json``), func SDC at
  909 ps, settings file and build folder (``build/fast``). ``LEVEL=bega_bse_fast`` selects it for every
  target.
- The baseline at 909 ps (``runs/2026-12-24-fast-baseline.rst``) failed only in the array columns'
  multiply before the tree stage's repair, and met setup after it. The released flow closed the fast
  grade with one added setting, which keeps the reset-to-ready port path out of the flow's decisions
  (``runs/2026-12-24-fast-closure.rst``). No SLVT step, placement change or RTL change was needed.
- ``make signoff`` judges both levels and checks ``bega_bse``'s final DEF against
  ``views/bega_bse.def.sha256``.
- The *Bega-BSE integration notes* say which timing models go with which grade and state the fast
  grade's reset requirement.

Release 1.2
===========

Release 1.2 is commit 3827b01, a new layout of the 1.1 function with table clock gates, an early macro
clock, scan chains by clock leaf, a 6 ps hold margin and threshold recovery. It keeps the LEF and brings
new timing models (``runs/2026-12-24-recovery.rst``). Its release run is recorded in
``runs/2026-12-24-release-1.2.rst``.

The plan and its review are in *Bega-BSE specification*, section Release 1.2, and *Bega-BSE design
review* (R3-4, R4-1 to R4-5, R5-1 to R5-11). In order:

- The 1.1 change is folded into ``rtl/``, ``tb/`` and ``flow/constraints/``, and the bench and its cases
  are now locked. The floorplan keeps the released outline and pins, so the rebuilt LEF equals release
  1.1's.
- The first 1.2 layout (``runs/2026-12-24-baseline-1.2.rst``) broke the delay cells down by check (two
  thirds on scan hops), the hold at the macro inputs by term, and the power by group, which showed the
  ungated per-user table drawing 4.4 mW of clock-pin energy. It set the power target at 12.97 mW.
- The table's clock is gated by block of eight users (RTL, after the plan review), the scan chains are
  ordered by clock leaf after the tree, and the macro clock pins aim 50 ps early. Hold is padded once on
  the global routes, with delay cells only, to a 6 ps margin that a per-endpoint comparison with the
  sign-off justifies. Cells move to RVT before hold is padded and again after routing
  (``runs/2026-12-24-recovery.rst``).
- ``views/`` holds the 1.2 timing models and the unchanged LEF. The *Bega-BSE integration notes* list
  what changed for the chip team.
- ``doc/images/delay_cells_baseline.png`` and ``doc/images/delay_cells.png`` show where the delay cells
  stand before and after (``make delay_cell_image``).

Release 1.1
===========

Release 1.1 is commit a4aa925, a functional ECO on the routed layout of release 1.0, recorded in
``runs/2026-12-24-eco.rst``. Its release record is in ed3c219. The ECO keeps ``m_axis_tvalid`` low
through reset (R3-1), times ``scan_en`` in shift mode (R3-2) and runs the reset check on the routed
netlist (R3-3).

At that commit, ``eco/`` holds the patches of the RTL, the bench, the four-state bench and the shift
constraints, ``make eco-layout eco-views`` builds the ECO and its views into ``build/eco``, and
``signoff/bega_bse_eco.toml`` judges it. ``make signoff SIGNOFF_FLAGS=--release`` at a4aa925 builds and
judges 1.0 and then its ECO. Its release run (55 min 35 s) rebuilt both releases and passed both sign-off
runs and all twelve own-script parts. The main line has folded the four patches into its sources. The
ECO's patches, scripts and configuration stay in commit a4aa925, from which a next functional ECO on the
1.1 layout would start.

Release 1.0
===========

Release 1.0 is commit 8df093f, the first release, which takes the RTL to a signed-off layout.
``runs/2026-12-24-release.rst`` records its run: ``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone, with an empty build folder and an empty ``HOME``, rebuilt synthesis, the layout and the views, ran
the whole sign-off and the project's own checks in 30 minutes, and gave SIGNOFF PASS with 30 checks
passed.

RTL freeze
==========

The RTL is frozen at commit 7279709. Its netlist fixes the outline: a core of 134.5 by 188.5 um and a die
of 138.8 by 192.8 um (*Bega-BSE specification*, section Floorplan). From here on an RTL change needs a
reason from a report, a review finding or a failing test, and the reason is recorded with the change.
