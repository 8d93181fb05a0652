Release 1.5: sign-off of the 256x128 derivative (record run of 4f8139e)
========================================================================

``signoff run signoff/bega_bse_256x128.toml --record -j 8`` on the layout of run 6 of
``runs/2026-12-25-256x128-trial.rst`` (commit 4f8139e), with the Liberty models that ``make views``
wrote copied to ``views/bega_bse_256x128_ss.lib`` and ``_ff.lib``. The LEF that it wrote equals
``views/bega_bse.lef`` byte for byte, which the ``rebuilt`` check compares. The run renewed the
derivative's rows of ``runs/signoff.csv`` and took 26 minutes. The project's own scripts then ran on
the same layout and the run's parasitics, one at a time (``make scan-sim``, ``xprop-sim``,
``cell-report``, ``clock_report``, ``fixed-paths``, ``delay-cells``, ``cell-power`` and
``hold-breakdown`` with ``LEVEL=bega_bse_256x128``); ``make cell-power`` failed first, because it read
the stated macro figures from ``bega_bse``'s limits, and passed once it read the level's own
(33286e4).

Sign-off report (excerpt)
-------------------------

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  crossings    4 of 4 items passed, 205 s
   PASS  equiv        6 of 6 items passed, 288 s
   PASS  bench        14 of 14 items passed, 306 s
   PASS  electrical   13 of 13 items passed, 311 s
   PASS  parasitics   3 of 3 items passed, 312 s
   PASS  corners      11 of 11 items passed, 316 s
   PASS  slack        36 of 36 items passed, 317 s
   PASS  lvs          7 of 7 items passed, 353 s
   PASS  routing      6 of 6 items passed, 892 s
   PASS  macros       15 of 15 items passed, 902 s
   PASS  exceptions   3 of 3 items passed, 1035 s
   PASS  constrained  19 of 19 items passed, 1036 s
   PASS  clocks       10 of 10 items passed, 1036 s
   PASS  sdc          20 of 20 items passed, 1036 s
   PASS  power        3 of 3 items passed, 1118 s
   PASS  rtl          7 of 7 items passed, 1125 s
   PASS  coverage     3 of 3 items passed, 1152 s
   PASS  gatesim      22 of 22 items passed, 1226 s
   PASS  ir           2 of 2 items passed, 1284 s
   PASS  drc          3 of 3 items passed, 1391 s
   PASS  mutants      2 of 2 items passed, 1534 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS bega_bse_256x128: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures
-------

.. code-block:: text

   Slack (ns)         func SS   func TT   func FF   shift SS  shift TT  shift FF
   setup              0.0230    0.1772    0.2492    7.4646    7.6106    7.6844
   hold               0.0299    0.0167    0.0092    0.0299    0.0167    0.0092
   output setup       0.0602    0.0771    0.0862    5.9102    5.9271    5.9362
   output hold        0.0399    0.0276    0.0206    0.0399    0.0276    0.0206

   worst setup  g_column[0].u_array_column.g_lane[3].select_s4_copy[3] to product_iq[16] (func SS)
   worst hold   g_column[1].u_correlator.partial[13] to coherent_re[18]/SI (func FF)
   port paths   rst_n to s_axis_tready, +60.2 ps setup at SS, +20.6 ps hold at FF

   Cells        47,146 placed, 7,834.3 um2 (goal 7,900), utilization 55.7%
                LVT 20.7%, RVT 73.6%, SLVT 5.7% (limit 32%)
   Delay cells  1,273 (target 2,000): register data 662, scan hops 433, macro inputs 171
                (1R1W 64, codebook 1 37, filtered power 0 18, filtered power 1 52, codebook 0 none)
   Fixed paths  valid fan-out +82.6 ps over 481 endpoints, codebook read +573.4 ps over 524
   Clock (own)  SS: registers 254.6 to 288.7 ps, macros 211.1 to 230.3 ps, skew 77.6 ps
                FF: registers 151.0 to 172.7 ps, macros 129.4 to 138.5 ps, skew 43.4 ps
   Power (TT)   33.426 mW on test=workload: cells 10.713 mW (goal 12.97), macro models 16.913 mW,
                stated macro figures 5.800 mW (estimates)
   IR drop      VDD 1.032% at the 1R1W, VSS 0.946% (limit 2%), 16 feed points a rail
   Scan         16 chains of 740 to 741 flops, 12,120 bits compared on the routed netlist
   Reset        control outputs known from cycle 4 on the RTL and both netlists

The sign-off's worst hold, +9.2 ps, is over the flow's 6 ps margin at every endpoint, the macro inputs
included: ``make hold-breakdown`` on the run's FF parasitics gives the worst macro input +13.3 ps
(filtered-power macro 0, ``wd_in``), and +17.7, +43.5, +19.4 and +23.0 ps at the 1R1W, the codebook
macros and filtered-power macro 1. The flow's own timing had read -2.4 ps on ``rst_n`` to
``s_axis_tready``, which the sign-off reads as +20.6 ps against its own reference; ``bega_bse``'s
released layout shows the same difference (-0.7 and +20.8 ps).

Macro power by macro (estimates)
--------------------------------

The power check takes each macro's typical-only model, which charges the clock pin's internal energy
at every edge, and the limits state a figure of their own for each macro. Both are estimates. The
derivative's figure for each 128-bit macro is 0.6 mW, the 0.3 mW of the two 64-bit macros that it
replaces; per occasion the two macros read the same 1,024 bits in 8 accesses instead of 16, and the
measured write takes 128 bits instead of 64, because the macro has no write mask.

.. code-block:: text

   Macro (model, mW at TT on the workload)   bega_bse                  bega_bse_256x128
   codebook 0, 1 (fakeram7_64x256)           2.886, 2.862              2.899, 2.862
   1R1W (fakeregfile_128x64)                 5.511                     5.511
   filtered power                            4 x 2.820 = 11.280        2 x 2.821 = 5.641
   stated figures                            2 x 2.0 + 0.6 + 4 x 0.3   2 x 2.0 + 0.6 + 2 x 0.6
                                             = 5.8                     = 5.8

The release run of 54561c5 gave the same figures for both levels (``runs/2026-12-25-release-1.5.rst``).

What was not checked
--------------------

As for the other levels: the macros' timing and power are typical-only estimates, the DRC deck ran on
56 of the die's 280 windows, the kit has no antenna rules, and LVS traced the metal to the cells' pins
without device extraction.
