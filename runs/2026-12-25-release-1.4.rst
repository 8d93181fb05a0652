Release 1.4: make signoff of all three levels from a clean checkout
===================================================================

Release 1.4 is commit 0d1e3ce. It was cloned into an empty folder beside the locked copy of the
limits and the bench, with no build folder, and run with an empty ``HOME``:

.. code-block:: text

   $ git clone <repository> release && cd release        # at 0d1e3ce
   $ HOME=<empty folder> make signoff SIGNOFF_FLAGS=--release

``make signoff`` built and judged ``bega_bse``, ``bega_bse_fast`` and ``bega_bse_wide`` in turn,
each from synthesis (the wide level lays out ``bega_bse``'s netlist, its design file being the same)
through the layout, the GDS and the hand-off views to ``signoff run ... --release -j 8`` and the
project's own checks. No level was open, so ``OPEN_LEVELS`` stayed empty and every level was judged
with ``--release`` (R7-11). It took 99.6 minutes of wall time on 8 jobs; the three sign-off runs
with their own checks took 25.5, 31.3 and 29.3 minutes after the views.

.. code-block:: text

   SIGNOFF PASS bega_bse: 30 passed; not applicable: frozen, antenna, levels, faults
   Sign-off summary of bega_bse, 1530 s after the views:
     PASS sign-off run, scan shift, four-state reset, cell report, clock report,
          fixed paths, delay cells, cell-power, layout-checksum

   SIGNOFF PASS bega_bse_fast: 30 passed; not applicable: frozen, antenna, levels, faults
   Sign-off summary of bega_bse_fast, 1879 s after the views:
     PASS sign-off run, scan shift, four-state reset, cell report, clock report,
          fixed paths, delay cells, cell-power, slvt-hops, layout-checksum

   SIGNOFF PASS bega_bse_wide: 30 passed; not applicable: frozen, antenna, levels, faults
   Sign-off summary of bega_bse_wide, 1757 s after the views:
     PASS sign-off run, scan shift, four-state reset, cell report, clock report,
          fixed paths, delay cells, cell-power

The final DEFs of ``bega_bse`` and ``bega_bse_fast`` equal those of releases 1.2 and 1.3
(``make layout-checksum``: c4d81f9b... and 5a7238e2...). The wide level's final DEF equals that of
its ``--record`` run of 0af124f (sha256 ab1abed8...), and its rebuilt views equal the committed
``views/bega_bse_wide.lef`` and ``views/bega_bse_wide_*.lib``. Each run passed the record check
against ``runs/signoff.csv`` (16, 15 and 16 items) and the lock. At a release the extra bench does
not count, so the mutants were 29 of 30 and 17 of 20 in each run, with survivors 8, 90, 93 and 95,
as in release 1.3.

Figures
-------

Sign-off figures of this run, unless a row names an own script. Both columns are from this run;
``bega_bse``'s layout is release 1.2's, so its figures are also those of the 1.2 and 1.3 release runs.
Paths are named by start and end register; ``$_DFF_P_`` is left out.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Figure
     - ``bega_bse``
     - ``bega_bse_wide``
   * - Setup, func, SS
     - +19.5 ps, ``u_ranker.final_merge_list[2]`` to ``u_ranker.final_list[1]``
     - +32.9 ps, ``g_column[0].u_correlator.high_rows[24]`` to ``product_high[23]``
   * - Setup, func, TT and FF
     - +166.9 and +234.3 ps, ``m_axis_tready`` to ``u_report.count[4]``
     - +177.7 and +242.8 ps, the same path
   * - Hold, func, SS and TT
     - +27.6 and +16.1 ps, ``g_column[1].u_array_column.sum_im[6]`` to ``accumulator_im[20]/SI``
     - +25.3 and +15.3 ps, ``g_column[1].u_array_column.g_lane[2].select_s4_copy[0]`` to
       ``select_s4_copy[1]/SI``
   * - Hold, func, FF
     - +8.6 ps, the same scan hop
     - +5.2 ps, ``u_filter.power_bank[0].update_stored[19]`` to the macro's ``wd_in[19]``
       (estimate: typical-only macro view)
   * - Shift mode
     - setup +7,462.4 ps (``scan_en`` to a table clock gate's SE), hold as func
     - setup +7,478.6 ps (the same kind of path), hold as func
   * - Port paths: ``rst_n`` to ``s_axis_tready``
     - +59.7 ps setup at SS, +20.8 ps hold at FF
     - +60.3 ps setup at SS, +20.3 ps hold at FF
   * - Fixed path 1, valid copies (``make fixed-paths``)
     - clock-gate enables +530.2 ps, register inputs +42.6 ps
     - clock-gate enables +460.5 ps, register inputs +52.2 ps
   * - Fixed path 2, codebook read (``make fixed-paths``)
     - address to macro +535.9 ps, read data to weight registers +725.9 ps (estimates)
     - address to macro +626.8 ps, read data to weight registers +721.5 ps (estimates)
   * - Clock at SS (clock script): registers, macro pins, insertion, skew
     - 254.8 to 286.4 ps, 224.7 to 249.0 ps, 286.4 ps, 61.6 ps
     - 234.2 to 261.4 ps, 187.7 to 224.9 ps, 261.4 ps, 73.6 ps
   * - Clock at FF (clock script)
     - 149.4 to 170.3 ps, 136.4 to 149.4 ps, 170.3 ps, 33.9 ps
     - 132.3 to 155.0 ps, 110.2 to 133.3 ps, 155.0 ps, 44.8 ps
   * - Threshold mix (cell report)
     - LVT 20.5%, RVT 73.6%, SLVT 5.9%
     - LVT 15.1%, RVT 79.7%, SLVT 5.1%
   * - Cell area, utilization, placed cells
     - 7,886.9 um2, 55.9%, 47,877
     - 7,885.7 um2, 55.9%, 47,820
   * - Delay cells by class (``make delay-cells``)
     - 1,613: register inputs 663, scan hops 463, macro inputs 481, shared 6
     - 1,447: register inputs 734, scan hops 381, macro inputs 326, shared 6
   * - Power by group, workload, TT (``make cell-power``)
     - cells 10.854 mW: clock tree 2.232, registers 4.087, delay cells 0.096, combinational
       4.440; macros 28.340 mW (estimate); 39.194 mW in all
     - cells 10.567 mW: clock tree 2.040, registers 4.105, delay cells 0.081, combinational
       4.340; macros 28.361 mW (estimate); 38.928 mW in all
   * - Static IR drop, VDD and VSS
     - 1.10% and 1.01%, at the 1R1W (87.0, 96.5 um); 16 feed points a rail
     - 1.46% and 1.37%, at the 1R1W (6.3, 71.9 um); 18 feed points a rail

``bega_bse_fast``'s figures are those of release 1.3 (``runs/2026-12-24-release-1.3.rst``), since its
layout is unchanged; this run reproduced them.

Checks written for this release, each seen failing once
-------------------------------------------------------

.. code-block:: text

   make layout-checksum LEVEL=bega_bse_fast   a copy of the DEF with one changed byte       FAIL
   make build-checksums                       a placed DEF with one byte added               FAIL
   make design-inputs LEVEL=bega_bse_wide     a wide design file with a define: own synthesis,
                                              and the configuration names the shared netlist FAIL
   make power-sources                         a configuration with one point moved 1 um      FAIL
   flow/scripts/check_floorplan.py            16 edited DEFs (pins moved to the east or west
                                              edge, a macro flipped or moved, a chain end in
                                              the south half, a row removed, another plan)   FAIL
   make hold-breakdown-cts                    a DEF without a tree, an unknown parasitics mode FAIL
   make trial-paths                           a pattern that matches nothing, unplaced cells  FAIL
   make congestion-map                        a map that the viewer did not fill (GUI-0072),
                                              an unparsed line of the map                     FAIL
