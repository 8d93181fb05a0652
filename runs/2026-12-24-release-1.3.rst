Release 1.3: make signoff of both levels from a clean checkout
==============================================================

Release 1.3 is commit 90027f8. It was cloned into an empty folder beside the locked copy of the
limits and the bench, with no build folder, and run with an empty ``HOME``:

.. code-block:: text

   $ git clone <repository> release && cd release        # at 90027f8
   $ HOME=<empty folder> make signoff SIGNOFF_FLAGS=--release

``make signoff`` built and judged ``bega_bse`` and then ``bega_bse_fast``, each from synthesis
through the layout, the GDS and the hand-off views to ``signoff run ... --release -j 8`` and the
project's own checks. It took 78 minutes of wall time on 8 jobs, 32 and 31 minutes of it in the two levels' sign-off
runs and own checks. The final DEF of ``bega_bse`` equals release
1.2's (``make layout-checksum``), and that of ``bega_bse_fast`` equals the one of the ``--record``
run of ad63f24 (``runs/2026-12-24-fast-closure.rst``), byte for byte.

.. code-block:: text

   SIGNOFF PASS bega_bse: 30 passed; not applicable: frozen, antenna, levels, faults
   Sign-off summary of bega_bse, 1918 s after the views:
     PASS sign-off run, scan shift, four-state reset, cell report, clock report,
          fixed paths, delay cells, cell-power, layout-checksum

.. code-block:: text

   SIGNOFF PASS bega_bse_fast: 30 passed; not applicable: frozen, antenna, levels, faults
   Sign-off summary of bega_bse_fast, 1837 s after the views:
     PASS sign-off run, scan shift, four-state reset, cell report, clock report,
          fixed paths, delay cells, cell-power, slvt-hops

Both runs passed the record check against ``runs/signoff.csv`` (16 items for ``bega_bse``, 15 for
``bega_bse_fast``), the rebuilt views (the shared LEF and each grade's Liberty models) and the
lock. At a release the extra bench does not count, so the mutants were 29 of 30 and 17 of 20 in
each run, with the two table-gate survivors (90 and 93) and the two older ones alive; coverage was
745 of 745 lines and 176 of 177 branches.

Figures
-------

The fast baseline is the clock-tree stage of ba95a64 with the flow's estimated wires, read in a
session with one corner (``runs/2026-12-24-fast-baseline.rst``). The other two columns are the
sign-off's, from this run, unless a row names an own script. The row of ``m_axis_tready`` comes from
``make endpoint-classes`` on the final DEFs with this run's SS parasitics, in a session with one
corner.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``bega_bse`` (release 1.2)
     - fast baseline (``4_cts``)
     - fast release
   * - Setup, func, SS
     - +19.5 ps, ``u_ranker.final_merge_list[2]`` to ``final_list[1]``
     - +0.4 ps after repair, ``g_lane[0].select_s4_copy[3]`` to ``product_qq[16]``;
       -62.1 ps before it
     - +14.7 ps, ``u_ranker.half_bank[1].stored[59]`` to ``clean_bank[1].stored[66]``
   * - Setup, func, FF
     - +234.3 ps, ``m_axis_tready`` to ``u_report.count[4]``
     - not run
     - +187.5 ps, ``m_axis_tready`` to ``u_report.count[4]``
   * - Hold, func, FF
     - +8.6 ps, a scan hop in ``g_column[1].u_array_column``
     - -53.4 ps before padding, 224 endpoints under 0
     - +8.2 ps, a scan hop in ``u_accumulate.result_bank``
   * - Hold, func, SS
     - +27.6 ps
     - not run
     - +27.2 ps
   * - Shift, SS setup and FF hold
     - +7,462 ps (``scan_en`` to a table gate), +8.6 ps
     - not run
     - +7,471 ps (``scan_en`` to a table gate), +8.2 ps
   * - ``rst_n`` to ``s_axis_tready``
     - +59.7 ps setup (SS), +20.8 ps hold (FF)
     - +15.7 ps setup (SS)
     - +16.5 ps setup (SS), +20.0 ps hold (FF)
   * - ``m_axis_tready`` into the report counter, SS
     - +39.4 ps of 470 ps
     - +20.2 ps
     - +36.1 ps of 379 ps
   * - Insertion and skew, SS (clock script)
     - 286.4 ps, 61.6 ps
     - 316.0 ps, 60.8 ps
     - 305.7 ps, 65.7 ps
   * - Insertion and skew, FF (clock script)
     - 170.3 ps, 33.9 ps
     - 188.9 ps, 36.0 ps
     - 182.3 ps, 39.0 ps
   * - Threshold mix, LVT / RVT / SLVT
     - 20.5% / 73.6% / 5.9%
     - 31.0% / 59.3% / 9.7%
     - 23.0% / 65.8% / 11.2%
   * - Cell area, utilization, placed cells
     - 7,886.9 um2, 55.9%, 47,877
     - 7,834 um2, 55.7%, 46,450
     - 7,946.9 um2, 56.1%, 48,065
   * - Delay cells (scan hops, register inputs, macro inputs, shared)
     - 1,613 (463, 663, 481, 6)
     - none yet
     - 1,675 (545, 626, 495, 9)
   * - Power at TT on the workload: clock tree, registers, delay cells,
       combinational, cells
     - 2.232, 4.087, 0.096, 4.440, 10.854 mW
     - not run
     - 2.459, 4.555, 0.082, 5.431, 12.526 mW (at 909 ps)
   * - Power with the macros (estimate)
     - 39.194 mW
     - not run
     - 43.017 mW
   * - IR drop, VDD and VSS
     - 1.10%, 1.01%
     - not run
     - 1.19%, 1.09%

The worst setup class of the baseline, the array columns' multiply, keeps +16.1 ps in the fast
release (``g_lane[2].select_s4_copy[3]`` to ``product_ii[16]``). The fixed paths at 909 ps: valid
copies +91.8 ps over 481 endpoints, codebook read +466.8 ps over 524 (estimate). ``make slvt-hops``:
50 SLVT flops launch 45 scan hops and no macro input, all above the 6 ps margin. After the threshold recovery the ranker's half-to-clean merge is the worst path, as the
final merge is in ``bega_bse``.

Open or unchecked, as the README lists: the table-gate case counts only outside a release, the
two older mutant survivors, the flow's reading of the reset-to-ready port path with two corners,
the recovery at the tree stage, the ECO stage's unit mismatch, the macros' typical-only views
(their paths, power and the IR drop are estimates), the DRC deck's sampled windows, LVS without
device extraction, and the locked ``cells = 100000`` against about 50,000 planned.
