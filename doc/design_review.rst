======================
Bega-BSE design review
======================

The plan of Bega-BSE, which *Bega-BSE specification* now states, was reviewed
before design work from the requirements and the plan alone. The review looked
for faults in normal operation, at limits, on errors and mode changes, and
against the budgets. A second reading of the revised plan added three cases,
RC-1 to RC-3. A review of the layout of commit f09602a and its records
added R2-1 to R2-5, which concern the flow and the records. A review of release
1.0 (commit 8df093f) added R3-1 to R3-3, which release 1.1 closes by a functional
ECO. Each row gives the failing case, its severity, the change made to the
specification and the test or run that covers it. The specification
contains every fix.

Bench runs are named by their ``test`` argument. The testbench has eleven runs,
and what each one holds is listed with the test cases. A row stays open until
its runs or its run record have been seen to pass.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - In an occasion of 3 PRBs nothing opened the occasion, and each PRB end
       overwrote the sum. Nothing reset the history-cleared bit, and each
       occasion set the other 62 beams of the user to 0.
     - high
     - Event table for the per-user table. The occasion-end vector carries the
       shifts.
     - ``test=occasions``, ``test=sweeps``
     - passes
   * - DR-2
     - A full-scale occasion of 273 PRBs could pass 2^64 and wrap, and a PRB
       of unbounded length could wrap the coherent sum.
     - high
     - 10-bit reference of amplitude 511, saturating 32-bit coherent sum,
       then ``>>> 13`` and 16-bit saturation before the square. An occasion
       stays below 2^40.
     - ``test=fullscale``
     - passes
   * - DR-3
     - A reset during beats 0 to 2 of a vector let two more beats in, and after
       it the ingest counted from the wrong beat. No occasion ended again.
     - high
     - TLAST framing, with misframed packets discarded. ``s_axis_tready`` is
       its register ANDed with ``rst_n``.
     - ``test=reset_beats``, ``test=framing``, ``test=reset_random``
     - passes
   * - DR-4
     - A configuration in the middle of an occasion moved the rest of it to
       another group, and the mixed sum was credited to the new beams.
     - medium
     - The group is fixed when the occasion opens, and the pointer advances
       then.
     - ``test=occasions``
     - passes
   * - DR-5
     - A vector of a second user inside a PRB read the table of that user while
       its products went into the sum of the first user.
     - medium
     - The ingest tracks the user of the open PRB and processes such a vector
       as that user.
     - ``test=occasions``
     - passes
   * - DR-6
     - Pointer 40 at B = 2 was truncated in the codebook address. Group 8 was
       measured while the report said group 40.
     - medium
     - The pointer is taken modulo 64 / B.
     - ``test=occasions``
     - passes
   * - DR-7
     - The sizing rule allowed B = 3 or 4, which the memories cannot hold. It
       compared a synthesized count with a placed target and missed about
       4,800 hold buffers on the macro inputs.
     - medium
     - B is 1 or 2, chosen on the placed count with the hold allowance.
     - Run record *Trial synthesis*
     - passes
   * - DR-8
     - The correlator was sized for full rate, with more partial products than
       the whole combining array.
     - medium
     - One multiplier per column, shared over the 8 cycles of a vector, and a
       square of the 16-bit coherent result.
     - Area by unit in the run record *Trial synthesis*
     - passes
   * - DR-9
     - Feeding the IR analysis at every M9 strap hides the drop caused by the
       connection points of the chip, and the drops of block and chip add.
     - medium
     - The analysis feeds the block at stated connection points, and the
       integration notes give the drop of the block alone.
     - The IR-drop check of sign-off, with the feed points of the integration
       notes
     - passes: 1.18% on VDD in the second whole run (2.05% in the first)
   * - DR-10
     - With one-vector occasions, a FIFO shorter than the occasion ends in
       flight throttles the input although the consumer is always ready.
     - medium
     - Depth by the credit rule, 16 entries.
     - ``test=back_to_back``
     - passes
   * - DR-11
     - The 1R1W has ``rclk`` and ``wclk``, so the macros have eight clock pins.
       A tree script that moved seven pins named ``clk`` left the 1R1W on a
       separate tree.
     - low
     - Each macro is named, and the clock plan counts eight pins on the
       register tree.
     - Clock insertion and skew report (``flow/scripts/clock_report.tcl``),
       all eight macro clock pins at both corners in both modes
     - passes
   * - DR-12
     - A port register on ``scan_en`` would shift chain data onto the
       scan-enable pins. The 800 ps stage budget holds only between
       neighbouring flops.
     - low
     - ``scan_en`` has a buffer tree and no register. The timing plan gives
       both stage budgets.
     - Timing in the ``shift`` mode (sign-off slack check) and the scan shift
       simulation through all 16 chains
     - passes
   * - DR-13
     - The filter delivers beams 0 to 3, 16 to 19, 32 to 35 and 48 to 51
       first. Ties broken by arrival rank beam 16 ahead of beam 4.
     - low
     - Ties rank the lower beam index first.
     - ``test=ties``, ``test=occasions``
     - passes
   * - RC-1
     - After a history clear, the first group measured took its full power and
       all other beams started at 0. A stronger beam of a later group rose by
       only (S - P) >>> shift per sweep. It needed about 11 sweeps to lead at
       shift 4 and never led at shift 11.
     - high
     - A measured bit per user and group, cleared with the history. The first
       measurement of a group after a clear writes S.
     - ``test=sweeps``, ``test=occasions``
     - passes
   * - RC-2
     - A vector that turned out truncated had already opened an occasion and
       advanced the pointer at its first beat. A later occasion of that user
       was measured on the wrong group.
     - high
     - The table and the PRB tracking change only on a good last beat, and the
       selected group travels with the packet. A discarded packet changes no
       state.
     - ``test=framing``, ``test=reset_beats``
     - passes
   * - RC-3
     - Both parts of the coherent result can be -32768, which gives a PRB power
       of 2^31. A 31-bit or signed 32-bit register turns the strongest beam
       into the weakest.
     - medium
     - The bound is at most 2^31, and the power is carried as 32-bit unsigned
       into the accumulate unit.
     - ``test=fullscale``
     - passes
   * - R2-1
     - ``make signoff`` had never run as one target, and most rows of
       ``runs/runs.csv`` named no commit.
     - medium
     - ``make signoff`` runs from a clean checkout and ends with a line for
       each part. Every row of ``runs/runs.csv`` names the commit of the
       scripts that made it, and earlier rows the commit that they preceded.
     - ``make signoff`` from a clean clone, recorded in
       ``runs/2026-12-24-release.rst``
     - passes
   * - R2-2
     - The ECO script called ``repair_timing`` with an option that stock
       OpenROAD does not have, and other layout scripts did the same.
     - medium
     - Every command and option of the flow, the clock script and the views
       was read against OpenROAD's help and run in stock OpenROAD on a small
       design. The tool's own options and steps come from a hooks file in
       ``tools/``.
     - ``make final`` with the hooks gives the same layout, recorded in
       ``runs/2026-12-24-closure.rst``
     - passes
   * - R2-3
     - The constraints set no clock transition target. The slowest edge of
       the tree was 73.7 ps at the slow corner in an earlier layout and
       68.3 ps in that of f09602a.
     - medium
     - A clock-path limit of 68 ps at the slow corner is derived from the
       sign-off's 60 ps at the typical corner (specification, Clock
       transition) and set in both SDCs. The clock script reads every pin of
       the tree at three corners in both modes.
     - ``make clock_report`` in ``make signoff``; the layout of f09602a fails
       it
     - passes
   * - R2-4
     - No run record gave the worst paths of the signed-off layout.
     - low
     - The five worst setup paths at SS in ``func`` and the worst hold paths
       at FF in ``func`` and ``shift`` are quoted from the sign-off's timing,
       with what limits each one.
     - ``runs/2026-12-24-closure.rst``
     - passes
   * - R2-5
     - Run records quoted layouts that later runs had replaced.
     - low
     - A superseded record says so in its first paragraph and names the
       record that replaced it. The README quotes only the latest run.
     - ``runs/`` and ``README.rst``
     - passes
   * - R3-1
     - A report waits in the output register when ``rst_n`` falls at edge r.
       ``m_axis_tvalid`` stays high after edges r to r + 2, and a consumer
       that is ready takes a report at edge r + 1, during reset, which the
       AMBA AXI4-Stream Protocol Specification (section on reset) does not
       allow.
     - medium
     - Release 1.1 clears the ``m_axis_tvalid`` register from ``rst_n`` at
       every edge of the reset (*Bega-BSE specification*, section Reset;
       *Bega-BSE interface*, section Reports during reset). The change is an
       ECO on the layout of release 1.0.
     - The patched bench checks, in every run, that ``m_axis_tvalid`` is low
       at every edge after r while ``rst_n`` is low. test=reset_beats and
       test=reset_random hold ``m_axis_tready`` low before some resets and
       fail if no reset meets a waiting report or a ready consumer. The check
       fails on the 1.0 RTL (``runs/2026-12-24-eco.rst``).
     - passes
   * - R3-2
     - ``scan_en`` is held by case analysis in both modes, so its tree to
       about 12,000 scan-mux select pins and every clock-gate test pin is
       never timed.
     - medium
     - The shift constraints of release 1.1 leave ``scan_en`` free, so its
       paths are timed from its port budget against the shift clock. The 1.0
       constraints stay as they are, and the gap stays open for 1.0.
     - The 1.1 sign-off run in shift mode, with the worst ``scan_en`` path
       quoted in ``runs/2026-12-24-eco.rst``.
     - passes
   * - R3-3
     - The four-state reset check ran on the RTL and the synthesized netlist
       only, so a reset value lost in layout or in an ECO would not show.
     - low
     - ``make signoff`` runs the four-state check on the routed netlist as
       well, for both releases.
     - ``make xprop-sim`` with ``XPROP_NETLISTS``; it fails on a routed 1.1
       netlist whose valid register lost its reset
       (``runs/2026-12-24-eco.rst``).
     - passes
