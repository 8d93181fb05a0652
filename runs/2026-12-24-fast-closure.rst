Release 1.3: closure of the 1.1 GHz grade
=========================================

The baseline of ``bega_bse_fast`` (``runs/2026-12-24-fast-baseline.rst``) met setup at the slow corner
once the clock-tree stage had repaired it. Three layouts followed, each from synthesis with
``make final LEVEL=bega_bse_fast`` (about 4 minutes).

.. list-table::
   :header-rows: 1
   :widths: 12 14 44 30

   * - Run
     - Commit
     - Flow
     - Result
   * - 1
     - ba95a64
     - The released flow, no setting changed
     - SIGNOFF PASS (``--record``), setup +16.1 ps, LVT 28.3% RVT 60.0% SLVT 11.7%
   * - 2
     - before ad63f24
     - Threshold recovery judged without the reset-to-ready port path
     - ECO stage stopped: 2 gcell edges over by 2 tracks after its setup repair
   * - 3
     - ad63f24
     - Recovery and the ECO's decisions judged without that path
     - timing passes, setup +14.7 ps, LVT 23.0% RVT 65.8% SLVT 11.2%

Run 1: the released flow
------------------------

The flow's own reports (both corners loaded):

.. code-block:: text

   5_route, global routes   overflow 0   SS setup -27.9 ps   FF hold -40.1 ps
   5_route, after repair    overflow 0   SS setup -25.0 ps   FF hold  -2.7 ps   0 router markers
   6_final                               SS setup -25.0 ps   FF hold  -2.7 ps   48,065 cells

Both -25.0 ps and -2.7 ps are the port path from ``rst_n`` to ``s_axis_tready`` alone. The register
paths had +12.5 ps of setup and +8.8 ps of hold. As the baseline record shows, the flow's session
with two corners gives that path no common-path credit on its reference register's clock. The
sign-off, which loads one corner at a time, gave it +16.5 ps of setup and +20.0 ps of hold.

``signoff run signoff/bega_bse_fast.toml --only timing`` passed every timing check, and the
``--record`` run (``make signoff-level LEVEL=bega_bse_fast SIGNOFF_FLAGS=--record``, 28 min 51 s) gave
SIGNOFF PASS with 29 checks passed, and every own script passed. But the threshold recovery had
barely run. It keeps a batch only while the session's worst setup stays at 5 ps or more, and the port
path read -25.0 ps, so every stepped batch was taken back. Only the rounds for cells with at least
350 ps of slack ran (3,390 cells at the tree, 32 after routing). The ECO stage also saw a setup miss
in that path and ran a setup repair.

Runs 2 and 3: judging without the port path
-------------------------------------------

``judged_worst_slack`` in ``flow/setup.tcl`` takes the worst slack of a corner over every path but
the port-to-port ones where ``judge_without_port_path`` is set, which only ``flow/config_fast.tcl``
does. The cells of the port path keep their flavour in the recovery, because their slack in the
session stays under every step. In run 2 only the recovery used it. The recovery after routing then
moved cells, the ECO stage still saw the port path as a setup miss, and its repair left two gcell
edges over capacity by two tracks, which the stage stops on. In run 3 the ECO stage judges its misses
the same way, so it repairs hold alone, as it does for ``bega_bse``. The recovery after routing moved
2,827 more cells to RVT:

.. code-block:: text

   Recovery: round 1, 32 cells with 350 ps or more moved, worst setup 12.5 ps
   Recovery: 1640 cells with 250 ps or more moved, worst setup 9.3 ps
   Recovery: 461 cells with 150 ps or more moved, worst setup 9.3 ps
   Recovery: 352 cells with 100 ps or more moved, worst setup 9.3 ps
   Recovery: 107 cells with 60 ps or more moved, worst setup 9.3 ps
   Recovery: 235 cells with 30 ps or more moved, worst setup 9.1 ps

At the tree the worst register path has +0.4 ps, under the recovery's 5 ps margin, so the tree
stage still moves only the cells with 350 ps of slack. The worst slack test of the ECO stage compares
a slack in seconds with the hold margin in ps, so its hold repair runs on every layout. That is how
``bega_bse`` was released, and it is kept, because that level's layout must not change.

``signoff run signoff/bega_bse_fast.toml --only timing -j 8 --out build/signoff/fast_t3`` on run 3
(18 min 4 s, beside other runs) passed all 8 timing checks, with setup +14.7 ps and hold +8.2 ps.
With the new settings ``bega_bse`` was rebuilt from the floorplan, and ``make layout-checksum``
passed on its final DEF.

Hold and SLVT
-------------

Hold was repaired as in release 1.2: threshold recovery before the padding, delay cells only, the
6 ps margin on the global routes. ``make delay-cells LEVEL=bega_bse_fast`` on run 3:

.. code-block:: text

   class                                  1.2 (bega_bse)   1.3 fast
   scan hops                                        463        545
   register data inputs                             663        626
   macro inputs (seven macros)                      481        495
   shared                                             6          9
   total                                          1,613      1,675   (at most 2,000)

The flow moves cells to SLVT only in its setup repair, and 51 scan flops ended there. ``make
slvt-hops`` followed each of them through delay cells and buffers on run 1: they launch 46 scan hops
and no macro input, and the smallest hold among the hops was 11.7 ps at the fast corner on the
sign-off's parasitics, above the 6 ps margin. With the margin set to 15 ps the same report failed on
five hops. On run 3, 50 SLVT scan flops launch 45 scan hops and no macro input, and the report
passed again.

The 1.0 GHz level
-----------------

The first settings change of the fast grade (``flow/setup.tcl`` reads ``LAYOUT_SETTINGS`` when it
is set) and the second (``judged_worst_slack``) each reran every layout stage of ``bega_bse``. Its
final DEF came out equal to release 1.2's both times, and ``make layout-checksum`` passed. On a copy
of that DEF with one coordinate of the die area changed, the same target failed:

.. code-block:: text

   Layout checksum: FAIL, build/checksum_probe/6_final.def has sha256 74d2375954022c46..., the released
     layout c4d81f9be9e603e7...

Its views rebuilt byte for byte as well.

Not done
--------

No SLVT selection, placement constraint or RTL change was made for the fast grade, since no class
was left failing. The flow's missing common-path credit on the port path is worked around in the
fast grade's decisions, not mended, and the flow's own reports still show that path at -25.0 ps.
The ``--record`` run of run 3 (37 min 5 s, the mutant check with the extra bench taking most of it)
gave SIGNOFF PASS with 29 checks passed, setup +14.7 ps (``u_ranker.half_bank[1]`` to
``clean_bank[1]``), hold +8.2 ps, 43.017 mW and IR drops of 1.19% and 1.09%, and renewed the fast
level's rows of ``runs/signoff.csv``. Every own script passed. ``runs/2026-12-24-release-1.3.rst``
gives the release run's figures.
