Scan, reset and cell checks
===========================

The figures of this record are superseded by the runs of the same checks inside ``make signoff``, in
``runs/2026-12-24-release.rst``. The description of each check and of its failing inputs still
stands.

Three checks of the project's own cover what the sign-off command does not measure: a shift
simulation through every scan chain of the layout netlist, a four-state simulation in which no
control output may be unknown after reset, and a report of the cell count, the SLVT share and the
utilization read from a DEF. Each is a make target, prints its progress, ends on a ``PASS`` or
``FAIL`` line and exits non-zero when it fails. A missing input, a crash or a run past
``CHECK_TIMEOUT`` (600 s) is a failure. Every file that a run writes goes to ``build/checks``
(``CHECKS_DIR``), and the simulations use at most four threads (``CHECK_THREADS``).

The runs below were made on 2026-12-24 on the layout of 00:53 (``6_final.v`` with sha256
``2e189f5372f863bc``, chain list of the same placement) and the synthesized netlist of 00:32
(``cfd99aaa41953090``).

========================  ==============================================  ========  ========
Target                    Input                                           Result    Time
========================  ==============================================  ========  ========
``make scan-sim``         ``build/layout/6_final.v``, ``3_place.chains``  PASS      4 s
``make xprop-sim``        RTL and ``build/synth/bega_bse.synth.v``        PASS      3 s
``make cell-report``      ``6_final.def`` (and ``3_place``, ``5_route``)  PASS      2 s a DEF
========================  ==============================================  ========  ========

Times are wall-clock on an idle machine. While the router ran beside them, the scan simulation
took up to 19 s.

Cell models for the netlists
----------------------------

Both simulations of a netlist build their cell models at run time with ``tb/cell_models.py``. It
copies the kit's RVT model of every master that the netlist uses, renamed to the netlist's flavour
(``_L``, ``_R`` or ``_SL``), takes every size of clock gate from the project's own model in
``tb/cells`` and gives fill, decap and tap cells an empty module. The macros use the models in
``tb/macros``. The netlist runs with its timing paths off, so every buffer of the clock tree has
no delay. Each register model therefore gets a clock-to-output delay of 10 ps, to avoid a flop
behind a deeper branch of the tree loading the value that its neighbour has just taken. The scan
simulation of ``4_cts.v`` passed without the delay as well, so it is a precaution. A master with no
model stops the run.

Scan shift simulation
---------------------

``make scan-sim`` simulates ``tb/scan_shift_tb.sv`` in four states on a copy of ``SCAN_NETLIST``
(default ``build/layout/6_final.v``) and of ``SCAN_CHAINS`` (default
``build/layout/3_place.chains``, one line a chain from ``scan_in[i]`` through its flops in shift
order to ``scan_out[i]``). With ``SCAN_FALLBACK=yes`` and no final netlist, the newest of
``5_route.v``, ``4_cts.v`` and ``3_place.v`` is taken instead, and the run says which. With
``scan_en`` high and a 10 ns period, the testbench takes these steps:

1. It shifts zeros for the longest listed chain plus 16 cycles. Because the scan flop has only an
   inverted output, a chain of L flops must then show L mod 2 at its ``scan_out``. An unknown
   output fails.
2. It shifts ones for as long and counts the cycles until each ``scan_out`` turns. The count is
   the chain's length, which must equal the listed length, and its parity must match step 1.
3. It shifts a pseudo-random pattern, a different bit stream into each ``scan_in``, for twice the
   longest chain plus 16 cycles, and compares every ``scan_out`` bit with the bit shifted in L
   cycles before, inverted when L is odd.
4. In each of the last 32 pattern cycles it reads the output of every flop in the list and
   compares it with the bit that should have reached that position. This ties the order of the
   list, which every test pattern relies on, to the netlist.

A broken chain, two chains on each other's ports, a chain one flop short or long, an added
inversion and two neighbouring flops listed in the wrong order each fail one of these steps.

Result on ``6_final.v``:

.. code-block:: text

   scan: shifting 1500 cycles of a pseudo-random pattern, seed 1
   scan: 379776 flop positions compared with the chain list over the last 32 cycles
   SCAN PASS: 16 chains of 741 to 742 flops, 12132 bits compared in 3017 shift cycles

The chains hold 741 or 742 flops. The 11,868 scan flops do not divide by 16, so four chains are one
flop shorter.

The simulator's two-state mode with a random start state was tried on ``3_place.v`` and passed,
but took 4 min 4 s against 3 s in four states. The check runs in four states, where a broken link
also shows as an unknown value.

Bad inputs, each a copy of ``6_final.v`` or of the chain list in ``build/checks/bad``, run with
``SCAN_NETLIST`` or ``SCAN_CHAINS`` pointing at it:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failing lines
   * - ``SI`` of flop 300 of chain 5 tied to 0
     - ``SCAN FAIL: chain 5: the ones never reached scan_out[5]``, with 376 pattern bits and 7171 flop positions wrong
   * - ``scan_out[1]`` and ``scan_out[2]`` buffers swapped (both chains have 742 flops)
     - ``SCAN FAIL: chain 1: 367 of the pattern bits differ at scan_out[1]``, the same for chain 2
   * - flop 201 of chain 9 fed from the ``SI`` net of flop 200, so flop 200 drops out
     - ``SCAN FAIL: chain 9 measures 741 flops, the list gives 742``
   * - ``scan_out`` buffer of chain 11 replaced by INVx2
     - ``SCAN FAIL: chain 11 of 742 flops gives 1 after zeros, not one inversion a flop``, with 758 pattern bits wrong
   * - positions 100 and 101 of chain 7 exchanged in the list
     - ``SCAN FAIL: chain 7: 26 flop positions disagree with the chain list``
   * - ``SCAN_NETLIST`` naming a missing file
     - ``SCAN FAIL: missing build/layout/none.v or build/layout/3_place.chains``

Each of these runs exited with status 2 from make. The simulation checks neither shift timing,
which the sign-off timing covers in mode ``shift``, nor capture.

Four-state simulation after reset
---------------------------------

``make xprop-sim`` runs ``tb/xprop_tb.sv`` twice in four states, on the RTL files of
``design.json`` and on a copy of ``XPROP_NETLIST`` (default ``build/synth/bega_bse.synth.v``). Every
register and macro word starts unknown, while every input is known from time zero. ``rst_n`` is
held low for the minimum of four clock edges with ``scan_en`` at 0, then the beats of
``XPROP_STIMULUS`` (default ``tests/cases/occasions/stimulus.hex``) are sent without gaps up to
its first reset line, or ``XPROP_BEATS`` of them, while ``m_axis_tready`` follows a fixed
pseudo-random pattern with 25% stalls. Between the edges of every cycle from the fourth edge after
``rst_n`` falls, ``s_axis_tready`` and ``m_axis_tvalid`` must be known, and ``m_axis_tdata`` must be
known whenever ``m_axis_tvalid`` is high.

The run also fails when ``m_axis_tvalid`` was known before reset took effect (the start state
would not have been unknown), when no report came out (``m_axis_tdata`` would go unchecked) and when
no beat or report moves for 2000 cycles. It stops after eight failed checks.

Results:

==========================  ==========  ===========  ==============  ======
Design                      Beats       Reports      Unknown cycles  Result
==========================  ==========  ===========  ==============  ======
RTL                         2720        223 of 223   0               PASS
``bega_bse.synth.v``        2720        223 of 223   0               PASS
``6_final.v`` (extra run)   2720        223 of 223   0               PASS
==========================  ==========  ===========  ==============  ======

.. code-block:: text

   xprop: m_axis_tvalid unknown in 3 of the 3 cycles before reset took effect
   XPROP PASS: control outputs known from cycle 4 through 3127 cycles

Bad inputs:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failing lines
   * - RTL with the reset of ``m_tvalid`` removed from a copy of ``bse_report.sv`` (``DESIGN_JSON`` naming the copy)
     - ``XPROP FAIL: m_axis_tvalid is x (cycle 4, ...)`` through cycle 7, then ``XPROP FAIL: 4 failed checks``
   * - synthesized netlist with the ``D`` pin of ``u_report.m_tvalid`` tied to its own ``QN``
     - ``XPROP FAIL: m_axis_tvalid is x`` from cycle 4, stopped after 8 failed checks

The RTL shows the missing reset only while the unit's own reset level is high, because
``m_tvalid`` reloads at the first free cycle after it. The netlist copy holds the unknown for good.

Cell report
-----------

``make cell-report`` runs ``flow/scripts/cell_report.py`` on ``build/layout/STAGE.def`` for each
stage in ``CELL_REPORT_STAGES`` (default ``6_final``). The script reads the cell and macro sizes
from the kit's LEF folder and the settings from ``flow/config.tcl``. It can be run by hand on any
DEF::

    python3 flow/scripts/cell_report.py build/layout/3_place.def --config flow/config.tcl

It counts as cells every placed standard cell except taps (LEF class ``CORE WELLTAP``) and fill and
decap cells (``CORE SPACER`` or ``filler_cells``). The flavour comes from the name's suffix
(``_L``, ``_R``, ``_SL``). The core is the box of the rows, and the utilization is the area of the
cells, taps and macros over it. It fails on:

* an SLVT share above 32% of the cells (the specification's limit),
* a cell outside ``threshold_flavours`` or a master missing from the LEF files,
* an unplaced component,
* a utilization above ``place_density``, at which placement could not spread the cells,
* a cell of ``dont_use_cells`` other than the scan flops, clock gates and ``hold_delay_cells``,
  which the flow inserts on purpose.

Results:

==========  ======  =====  ======  ======  ======  ===========  =====
DEF         Cells   Taps   LVT     RVT     SLVT    Utilization  Result
==========  ======  =====  ======  ======  ======  ===========  =====
3_place     45,815  2,858  74.5%   20.1%   5.36%   55.0%        PASS
5_route     51,064  2,858  32.8%   61.9%   5.30%   56.7%        PASS
6_final     51,064  2,858  32.8%   61.9%   5.30%   56.7%        PASS
==========  ======  =====  ======  ======  ======  ===========  =====

The core is 134.514 by 188.460 um, with 8,080 um2 of cells, 83 um2 of taps and 6,202 um2 of macros
at ``6_final``, 2.7 points above the floorplan's 54%. Most of the shift from LVT to RVT happens
between placement and the clock tree stage, and the final layout carries 66,622 fill and decap
cells.

Bad inputs:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failing lines
   * - copy of ``6_final.def`` with every SDFH, AO32 and AO21 cell renamed to ``_SL``
     - ``FAIL SLVT share: 47.32% of 51064 cells, limit 32%``
   * - copy of ``flow/config.tcl`` with ``place_density`` 0.55
     - ``FAIL utilization: 56.7%, at most the placement density 55%``
   * - a DEF path that does not exist
     - ``CELL REPORT FAIL: build/layout/7_none.def is missing``
