Release 1.5: the release run of 54561c5
=======================================

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 54561c5 beside the lock, with an
empty build folder and an empty ``HOME``, built the four levels one after the other from synthesis to
GDS and their views, ran the whole sign-off with ``--release`` on each and every own-script part. It
took 122.8 minutes (7,370 s) and exited 0. No level was judged without ``--release``.

.. code-block:: text

   SIGNOFF PASS bega_bse: 30 passed; not applicable: frozen, antenna, levels, faults
   Layout checksum: PASS, build/layout/6_final.def is the released layout (c4d81f9be9e603e7)
   SIGNOFF PASS bega_bse_fast: 30 passed; not applicable: frozen, antenna, levels, faults
   Layout checksum: PASS, build/fast/layout/6_final.def is the released layout (5a7238e2900a8848)
   SIGNOFF PASS bega_bse_wide: 30 passed; not applicable: frozen, antenna, levels, faults
   Layout checksum: PASS, build/wide/layout/6_final.def is the released layout (ab1abed8620c4746)
   SIGNOFF PASS bega_bse_256x128: 30 passed; not applicable: frozen, antenna, levels, faults
   Layout checksum: PASS, build/256x128/layout/6_final.def is the released layout (09d70f050c6035f8)
   Sign-off summary of bega_bse_256x128, 1563 s after the views:
     PASS sign-off run, scan shift, four-state reset, cell report, clock report, fixed paths,
     PASS delay cells, cell-power, layout-checksum
   release rc=0 7370 s

Every own-script part passed on each level. The final DEFs of ``bega_bse``, ``bega_bse_fast`` and
``bega_bse_wide`` equal those of releases 1.2, 1.3 and 1.4 byte for byte, so their figures are those of
their releases. The derivative's final DEF equals that of its ``--record`` run of 4f8139e
(``runs/2026-12-25-256x128-signoff.rst``), whose rows of ``runs/signoff.csv`` the run was held to.

``bega_bse`` beside the derivative
----------------------------------

Slack is the sign-off's, in ps; SS is 0.63 V and 100 C. The worst path of each class is named below the
table. Clock figures are the clock report's on the final layout (``make clock_report``), delay cells
``make delay-cells``, power ``make cell-power`` on the sign-off's workload power at TT, and the cell
kinds were counted from the final DEFs with the kit's LEF sizes.

.. code-block:: text

   Figure                                   bega_bse                 bega_bse_256x128
   setup func SS / TT / FF                  +19.5 / +166.9 / +234.3  +23.0 / +177.2 / +249.2
   hold func SS / TT / FF                   +27.6 / +16.1 / +8.6     +29.9 / +16.7 / +9.2
   setup shift SS / TT / FF                 +7462 / +7611 / +7686    +7465 / +7611 / +7684
   hold shift SS / TT / FF                  +27.6 / +16.1 / +8.6     +29.9 / +16.7 / +9.2
   rst_n to s_axis_tready, setup SS         +59.7                    +60.2
   rst_n to s_axis_tready, hold FF          +20.8                    +20.6
   fixed path 1, valid fan-out (481)        +42.6                    +82.6
   fixed path 2, codebook read (524)        +535.9                   +573.4
   insertion / skew SS                      286.4 / 61.6             288.7 / 77.6
   insertion / skew FF                      170.3 / 33.9             172.7 / 43.4
   registers / macro pins SS                254.8-286.4 / 224.7-249  254.6-288.7 / 211.1-230.3
   LVT / RVT / SLVT                         20.5 / 73.6 / 5.9%       20.7 / 73.6 / 5.7%
   cell area (goal 7,900 um2)               7,886.9 um2              7,834.3 um2
   utilization / placed cells               55.9% / 47,877           55.7% / 47,146
   IR drop VDD / VSS (limit 2%)             1.10 / 1.01%             1.03 / 0.95%

   Worst paths
   setup func SS   bega_bse   u_ranker.final_merge_list[2] to u_ranker.final_list[1]
                   256x128    g_column[0].u_array_column.g_lane[3].select_s4_copy[3] to product_iq[16]
   hold func FF    bega_bse   g_column[1].u_array_column.sum_im[6] to accumulator_im[20]/SI
                   256x128    g_column[1].u_correlator.partial[13] to coherent_re[18]/SI
   hold func SS    bega_bse   g_column[1].u_array_column.sum_im[6] to accumulator_im[20]/SI
                   256x128    u_accumulate.result_bank[1].result[11] to result_bank[0].result[0]/SI
   setup func FF   both       m_axis_tready to u_report.count
   setup shift     both       scan_en to a clock gate's SE in u_ingest.g_table_block

.. code-block:: text

   Placed cells by kind        bega_bse             bega_bse_256x128     difference
   scan flops, gates           12,056  4,375.4 um2  12,034  4,367.6 um2    -7.8 um2
   other logic                 22,565  2,722.2 um2  22,538  2,712.5 um2    -9.7 um2
   inverters (INV*)             9,853    450.1 um2   9,547    437.5 um2   -12.6 um2
   buffers (BUF*)               1,712    235.6 um2   1,676    233.8 um2    -1.8 um2
   delay cells (HB*)            1,613    100.1 um2   1,273     79.5 um2   -20.6 um2
   tie cells                       78      3.4 um2      78      3.4 um2       0
   total                       47,877  7,886.9 um2  47,146  7,834.3 um2   -52.6 um2

The derivative has 22 fewer flops and clock gates: two banks' address registers, chip and write
enables and address clock gates, which the pairs share. Its macro inputs took 171 delay cells against
481 in ``bega_bse``.

.. code-block:: text

   Delay cells by class              bega_bse   bega_bse_256x128
   register data inputs                 663        662
   scan hops                            463        433
   1R1W inputs                           84         64
   codebook macro 1 inputs              167         37
   filtered power, by macro          0: 41  1: 71  2: 71  3: 47   0: 18  1: 52
   shared classes                         6          7
   total (target 2,000)               1,613      1,273

.. code-block:: text

   Power at TT on test=workload (mW)   bega_bse   bega_bse_256x128
   clock tree                            2.232      2.137
   registers                             4.087      4.071
   delay cells                           0.096      0.061
   combinational                         4.440      4.444
   cells (goal 12.97)                   10.854     10.713
   macro models                         22.540     16.913
   stated macro figures                  5.800      5.800
   total                                39.194     33.426

   Macro models by macro (estimates)
   codebook 0 / 1                  2.886 / 2.862        2.899 / 2.862
   1R1W                                5.511                5.511
   filtered power               4 x 2.820 = 11.280   2 x 2.821 = 5.641

The macro figures are estimates. The models are typical-only and charge the clock pin's internal energy
at every edge, so each filtered-power macro takes the same 2.82 mW whatever its width; the stated figure
of a 128-bit macro is 0.6 mW, the 0.3 mW of each of the two 64-bit macros that it replaces. Per occasion
the two macros read the same 1,024 bits in 8 accesses instead of 16, and the measured write takes 128
bits instead of 64, because the macro has no write mask.

The hold margin was checked endpoint by endpoint: the sign-off's worst hold at FF is +9.2 ps, over the
flow's 6 ps margin at every endpoint, and ``make hold-breakdown`` on the derivative's sign-off
parasitics gives +13.3 ps as the worst macro input (filtered-power macro 0, ``wd_in``).

What was not checked
--------------------

The macros' timing and power are typical-only estimates, the DRC deck ran on 56 of the die's 280
windows, the kit has no antenna rules, and LVS traced the metal to the cells' pins without device
extraction, on every level. The release run does not rerun CI's build checksums, which CI compares on
every landing.
