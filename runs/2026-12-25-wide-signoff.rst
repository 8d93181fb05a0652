Release 1.4: sign-off of the wide derivative (record run of 0af124f)
===================================================================

``make signoff-level LEVEL=bega_bse_wide SIGNOFF_FLAGS=--record`` on the layout of run 5 of
``runs/2026-12-25-wide-trial.rst`` (commit 0af124f), with the views it wrote copied to
``views/bega_bse_wide.lef``, ``views/bega_bse_wide_ss.lib`` and ``views/bega_bse_wide_ff.lib``. It
renewed the wide level's rows of ``runs/signoff.csv``. It ran beside a CI run of the same commit and
took 30 minutes after the views.

Sign-off report (excerpt)
-------------------------

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    6 of 6 items passed, 65 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 327 s
   PASS  bench        14 of 14 items passed, 359 s
   PASS  electrical   13 of 13 items passed, 374 s
   PASS  parasitics   3 of 3 items passed, 378 s
   PASS  corners      11 of 11 items passed, 384 s
   PASS  slack        36 of 36 items passed, 385 s
   PASS  crossings    4 of 4 items passed, 397 s
   PASS  lvs          7 of 7 items passed, 446 s
   PASS  routing      6 of 6 items passed, 730 s
   PASS  exceptions   3 of 3 items passed, 942 s
   PASS  constrained  19 of 19 items passed, 943 s
   PASS  clocks       10 of 10 items passed, 943 s
   PASS  sdc          20 of 20 items passed, 943 s
   PASS  macros       15 of 15 items passed, 953 s
   PASS  coverage     3 of 3 items passed, 955 s
   PASS  power        3 of 3 items passed, 1215 s
   PASS  gatesim      22 of 22 items passed, 1334 s
   PASS  ir           2 of 2 items passed, 1393 s
   PASS  drc          3 of 3 items passed, 1401 s
   PASS  rtl          7 of 7 items passed, 1440 s
   PASS  mutants      2 of 2 items passed, 1521 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS bega_bse_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own-script part passed: sign-off run, scan shift (16 chains of 741 to 742 flops, 12,132 bits
compared on the routed netlist), four-state reset (RTL, synthesized and routed netlists), cell report,
clock report, fixed paths, delay cells and the cells' power.

Figures
-------

.. code-block:: text

   Slack (ns)         func SS   func TT   func FF   shift SS  shift TT  shift FF
   setup              0.0329    0.1777    0.2428    7.4786    7.6278    7.7043
   hold               0.0253    0.0153    0.0052    0.0253    0.0153    0.0052
   output setup       0.0603    0.0773    0.0865    5.9103    5.9273    5.9365
   output hold        0.0395    0.0273    0.0203    0.0395    0.0273    0.0203

   worst setup, func SS   g_column[0].u_correlator.high_rows[24] to product_high[23]
   worst hold, func FF    u_filter.power_bank[0].update_stored[19] to the macro's wd_in[19]
   port paths             rst_n to s_axis_tready, +60.3 ps setup at SS, +20.3 ps hold at FF
   fixed path 1           valid copies: clock-gate enables +460.5 ps, register inputs +52.2 ps
   fixed path 2           codebook: address to macro +626.8 ps, read data to weight registers +721.5 ps
   clock, SS              registers 234.2 to 261.4 ps, macros 187.7 to 224.9 ps, insertion 261.4, skew 73.6
   clock, FF              registers 132.3 to 155.0 ps, macros 110.2 to 133.3 ps, insertion 155.0, skew 44.8
   threshold mix          LVT 15.1%, RVT 79.7%, SLVT 5.1% of 47,820 placed cells
   cell area              7,885.7 um2 (bega_bse 7,886.9 um2), utilization 55.9%
   delay cells            1,447: register inputs 734, scan hops 381, macro inputs 326, shared 6
   power, TT workload     38.928 mW: cells 10.567 mW (clock tree 2.040, registers 4.105,
                          delay cells 0.081, combinational 4.340), macros 28.361 mW (estimate)
   IR drop                VDD 1.462%, VSS 1.372%, both at the 1R1W (6.3, 71.9 um)

The worst hold at FF, +5.2 ps at filtered-power macro 0's ``wd_in[19]``, is 0.8 ps under the 6 ps
margin to which the flow pads; the flow's own timer, with both corners loaded, read that pin above the
margin. It is a macro input, timed with the macro's typical-only view, so it is an estimate. The
sign-off limit (0 ps) holds.

The cell area is 1.2 um2 below ``bega_bse``'s. Both levels lay out the same netlist, so flops, clock
gates and the mapped logic are the same cells; the difference lies in what the flow adds and sizes
(counted from both final DEFs by master name):

.. code-block:: text

   cells                 bega_bse_wide          bega_bse               difference
   delay cells (HB*)     1,447    88.9 um2      1,613   100.1 um2      -11.2 um2
   buffers (BUF*)        1,749   242.0 um2      1,712   235.6 um2       +6.5 um2
   inverters (INV*)      9,925   451.1 um2      9,853   450.1 um2       +1.0 um2
   other logic          22,643 2,728.2 um2     22,643 2,725.6 um2       +2.6 um2 (sizing)
   scan flops, gates    12,056 4,375.4 um2     12,056 4,375.4 um2        0
   total                       7,885.7 um2            7,886.9 um2       -1.2 um2

The wide level needs 166 fewer delay cells, because its macro clocks are aimed at their own launch
registers, and 37 more buffers for its longer wires (the filter's reads and the beam sums into the
correlators).
