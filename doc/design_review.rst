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
ECO, and R3-4, which release 1.2 takes up. The plan review of release 1.2 added
R4-1 to R4-4, and the review of release 1.1 R4-5. The plan's changes after the
first 1.2 layout were reviewed again from the requirements and the plan alone,
which added R5-1 to R5-11. The review of release 1.2 added R6-1, and the plan
review of release 1.3 R6-2 to R6-7. The review of release 1.3 added R7-1 to R7-3, and the plan
review of release 1.4 R7-4 to R7-12. The review of release 1.4 added R8-1 to R8-3, and the plan review
of release 1.5 R8-4 to R8-7, the review of release 1.5 R9-1 and R9-2, and the review of its follow-up R10-1. Each row gives the failing case, its severity, the change made to the
specification and the test or run that covers it. The specification
contains every fix.

Bench runs are named by their ``test`` argument. The testbench has eleven runs,
and what each one holds is listed with the test cases. The extra bench
``tests/table_blocks_tb.sv`` runs the cases ``table_blocks``, ``reset_restart``,
``report_full`` and ``long_occasion``, and the derivative's
macro-access bench ``tests/pair_access_tb.sv`` the cases ``reset_beats`` and
``table_blocks``. ``make long-sim`` runs the case ``long_saturation`` in the
replay bench, outside CI and the sign-off configurations. A row stays open until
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
   * - R3-4
     - The final layout of release 1.0 holds 5,063 delay cells (HB1 to HB4),
       about 10% of its cells, for hold. They cost area, routing room at the
       codebook pins and some power.
     - medium
     - Release 1.2 (*Bega-BSE specification*, section Release 1.2): at most
       2,000 delay cells, with the changes that the breakdown of the first 1.2
       layout chose.
     - ``make delay-cells`` (at most 2,000) in ``make signoff``; the counts of
       the first and final 1.2 layouts in ``runs/2026-12-24-recovery.rst``.
     - passes
   * - R4-1
     - The early macro clock was sized at the slow corner: the 40 ps that the
       skew limit leaves there are worth about 24 ps at the fast corner, where
       the hold is padded.
     - high
     - The plan states the gain at the fast corner (about 0.6 of the slow
       figure) and takes the rest from the common path and the data path.
     - The hold breakdown of the macro inputs and the clock script's insertion
       and skew at SS and FF, before and after, in
       ``runs/2026-12-24-recovery.rst``: macro pins 4 to 29 ps before their
       launch registers at FF without OCV, for 50 ps aimed at SS. The common
       path was not lengthened: the macros' chains still branch near the root.
     - passes
   * - R4-2
     - The 70 ps of hold padding per macro input was not derived; 15 to 30 ps
       of it came from a term that the plan did not name.
     - medium
     - The need is broken down from the hold reports first (``make
       hold-breakdown``), and the changes follow the sizes of its terms. The
       breakdown also showed that only 17% of the delay cells pad macro
       inputs, and two thirds scan hops.
     - The breakdown tables of the first and final 1.2 layouts
       (``runs/2026-12-24-baseline-1.2.rst``, ``runs/2026-12-24-recovery.rst``).
     - passes
   * - R4-3
     - The area target of 7,750 um2 was out of reach of the planned cuts,
       since threshold recovery saves no area.
     - medium
     - The target is 7,900 um2, held by a goal of the sign-off configuration.
     - ``[[goal]] cell_area_um2`` in ``signoff/bega_bse.toml``.
     - passes
   * - R4-4
     - A power target on the total would be met or missed by the macros'
       typical-only models, whose clock-pin energy is most of the 45.2 mW.
     - medium
     - The target is on the cells' power, set from the cuts that the first 1.2
       layout's report by group names; the macros' share is reported apart as
       an estimate.
     - ``make cell-power`` and the ``cell_power_mw`` goal; the reports by group
       of the first and final 1.2 layouts.
     - passes
   * - R4-5
     - The 1.1 ECO's run record quoted the layout tool's own intake messages,
       which belong in ``tools/``.
     - low
     - The record describes the netlist intake in plain terms and points to
       ``tools/README.rst``.
     - A search of the project outside ``tools/`` for the four tools' names
       and messages (``runs/2026-12-24-recovery.rst``).
     - passes
   * - R5-1
     - A hold margin set from the worst flow and sign-off endpoints alone can
       miss an endpoint whose own difference is larger, in either mode or
       corner.
     - high
     - The margin comes from the largest difference endpoint by endpoint, for
       every endpoint under 30 ps at sign-off, both modes and corners, by
       class (5.7 ps; margin 6 ps), and is checked again on the final layout.
     - The comparisons in ``runs/2026-12-24-baseline-1.2.rst`` and
       ``runs/2026-12-24-recovery.rst``.
     - passes
   * - R5-2
     - A gate enable that decodes the port's user, not the vector's effective
       user, leaves a block shut when an occasion end falls inside another
       user's PRB, and the table keeps a stale entry.
     - medium
     - The enable decodes ``held.user`` and the configured user, as the next
       state does. Each table block asserts that its gate is open for a reset,
       a configuration or a vector commit of its users.
     - The locked bench (``test=occasions``, ``test=sweeps``, ``test=framing``),
       the case ``table_blocks`` in the extra bench ``tests/table_blocks_tb.sv``
       and the mutants. The assertion fails on a copy of the RTL whose enable
       leaves out user 29 (``runs/2026-12-24-table-gate-test.rst``).
     - passes
   * - R5-3
     - HB4 everywhere costs setup and area on ends that need little hold.
     - medium
     - The repair takes the smallest delay cell that covers an end (HB1 to
       HB4, RVT); plain buffers are barred only so that every padding cell is
       counted.
     - Delay cells by size and setup slack in ``runs/2026-12-24-recovery.rst``.
     - passes
   * - R5-4
     - The 7,900 um2 target did not follow from the plan's figures if the
       removed delay cells were mostly HB1.
     - medium
     - The recovery record derives the area from the layouts: delay cells,
       the scan-enable tree and the RTL change, with their sizes.
     - ``runs/2026-12-24-recovery.rst`` and the ``cell_area_um2`` goal.
     - passes
   * - R5-5
     - Threshold recovery could use up the correlation margin or slow clock
       buffers, which no slack shows.
     - medium
     - The clock network stays; recovery keeps 5 ps of setup in the flow's
       timing, which ran 15 ps below the sign-off's on the first 1.2 layout;
       the clock script runs after it.
     - The sign-off's setup slack and the clock report of the final layout.
     - passes
   * - R5-6
     - A clock-path slew check at the typical corner against 68 ps would pass
       a register clock pin over the 60 ps that the sign-off holds.
     - low
     - No own check takes this role: the sign-off measures the register clock
       pins against 60 ps at the typical corner, and the clock script keeps its
       68 ps bound on every tree pin at the slow corner only.
     - The sign-off's clocks check.
     - passes
   * - R5-7
     - Removing delay cells raises the SLVT share.
     - low
     - The cell report holds the share against 32% of the new count.
     - ``make cell-report`` in ``make signoff``.
     - passes
   * - R5-8
     - The plan did not say that the chains are reordered before the hold
       repair, nor that their lengths stay.
     - low
     - Tree, then chain order, then hold repair; each chain keeps its flops,
       ports, first and last flop.
     - ``make scan-sim`` on the routed netlist with ``4_cts.chains``.
     - passes
   * - R5-9
     - The targets said that most delay cells stand ahead of the macros, which
       the breakdown contradicts.
     - low
     - The plan's text follows the breakdown.
     - *Bega-BSE specification*, section Release 1.2.
     - passes
   * - R5-10
     - The 3,556 ungated ingest flops are not all table flops, so the cut was
       overstated.
     - low
     - The cut counts the 3,520 table flops only (3.90 mW named).
     - The power reports by group in the run records.
     - passes
   * - R5-11
     - The Clocking and Reset sections still said that the table is not gated.
     - low
     - Both sections describe the table's gates.
     - *Bega-BSE specification*, sections Clocking and Reset.
     - passes
   * - R6-1
     - The table gate left two control mutants alive with no test (a pointer
       value in block 3, a has-sum condition in block 7), and the closed gate
       had no assertion.
     - medium
     - The case ``table_blocks``, written from the model, makes both visible
       in a report for each of the 64 users. The locked bench takes only its
       eleven runs and stops at any other name, so the case runs in an extra
       bench of both sign-off configurations. Each table block carries the
       assertion ``closed_gate_holds``.
     - The mutant check with the extra bench (29 of 30, 19 of 20, both
       caught), the extra bench seen to fail on a changed expected report
       (``runs/2026-12-24-table-gate-test.rst``). An extra bench does not
       count at a release, where the eleven locked runs give 17 of 20.
     - passes
   * - R6-2
     - A pipeline register for the ranker reaches ``bega_bse``, whose new
       placement misses its 13.1 um2 area margin and fails the rebuilt views
       and the record.
     - high
     - ``bega_bse`` keeps 7,900 um2, 12.97 mW and 2,000 delay cells. A shared
       RTL change lands only with ``bega_bse``'s new views and record;
       otherwise it stands behind a parameter of the fast design file. No RTL
       change was needed: the fast grade closed with the released flow.
     - Both levels' sign-off runs and the layout checksum of R6-6
       (``runs/2026-12-24-release-1.3.rst``).
     - passes
   * - R6-3
     - The early macro clock spends 62 of the 80 ps of skew, so clock
       scheduling can give a late register at most 18 ps.
     - medium
     - The 50 ps advance stays. Every class is planned to close without
       scheduling, and none was used.
     - The clock script on the fast final layout at SS and FF, and the
       baseline's classes (``runs/2026-12-24-fast-baseline.rst``).
     - passes
   * - R6-4
     - The reset budget of 455 ps is a new requirement on the chip: a chip that
       keeps the 1.0 GHz reset timing gets ``s_axis_tready`` out too late while
       both sign-offs pass.
     - medium
     - 455 ps stays, stated as a requirement of the fast grade on the chip, for
       the path of about 60 ps from ``rst_n`` to ``s_axis_tready``.
     - The port budgets in the fast level's sign-off, *Bega-BSE integration
       notes*, section Speed grades, and *Bega-BSE specification*, section
       Release 1.3.
     - passes
   * - R6-5
     - SLVT for setup shortens scan hops and macro-input paths, and the delay
       cells that 1.2 kept under 2,000 return.
     - medium
     - A flop that launches a scan hop or a macro input with less than the
       6 ps margin at the fast corner stays off SLVT; hold is repaired with
       1.2's methods, and the target stays 2,000.
     - ``make slvt-hops`` and ``make delay-cells`` in the fast level's
       sign-off, and the hold breakdown by class before and after
       (``runs/2026-12-24-fast-baseline.rst``, ``runs/2026-12-24-fast-closure.rst``).
     - passes
   * - R6-6
     - Nothing notices a changed ``bega_bse`` layout: the rebuilt views pass
       within 1% or 0.5 ps, the record within 2%, and the LEF does not depend
       on the layout.
     - low
     - Every step or setting of the fast grade is off for ``bega_bse``, and
       ``make signoff`` compares its final DEF with the committed checksum of
       release 1.2's (``make layout-checksum``).
     - The checksum in ``make signoff``, seen to fail on a DEF with one
       changed coordinate (``runs/2026-12-24-fast-closure.rst``).
     - passes
   * - R6-7
     - The size check allows 1.5 times ``cells``, so ``cells = 100000`` lets
       150,000 synthesized cells pass against about 50,000 planned.
     - low
     - None in the limits: ``cells`` stays twice the plan in both levels, and
       the cell report holds the plan.
     - ``make cell-report`` in ``make signoff`` for both levels.
     - passes
   * - R7-1
     - The ECO stage compares a hold slack in seconds with a margin in ps, so
       it always pads and routes again; corrected, it would copy the
       recovered database and both released final DEFs would change.
     - low
     - None now: the comparison stays as released, and the README lists the
       fault. It is corrected at the next release that lays out both released
       levels again.
     - The README's open list; ``make layout-checksum`` of both released levels
       in ``make signoff`` and ``make build-checksums`` in CI, which show the
       stage still behaving as released.
     - open: kept as released
   * - R7-2
     - The table-gate case was meant to run by name in the locked bench, which
       accepts only its eleven runs.
     - low
     - The case stays in its extra bench, which counts outside a release only.
       At a release the control mutants are 17 of 20, with both table-gate
       survivors alive there.
     - The extra bench's mutant run (19 of 20) and the release run's figure,
       both stated in the README.
     - open: kept as released
   * - R7-3
     - No checksum held the fast level's released layout, so a shared-script
       change could move it while its models pass within 1%.
     - medium
     - ``views/bega_bse_fast.def.sha256`` holds the final DEF of a clean
       rebuild of 90027f8 (equal to the 1.3 release run's), committed before
       any other change of release 1.4, and ``make signoff`` compares it.
     - ``make layout-checksum LEVEL=bega_bse_fast``, seen to fail on a DEF
       with one changed byte (commit 72663f4).
     - passes
   * - R7-4
     - The 1R1W (35.8 um with its halo) fits nowhere on the over-full center
       line of the wide outline.
     - medium
     - The 1R1W stands at the west edge in the slot above codebook macro 0,
       with the accumulate unit beside it.
     - The wide trial placement's record, with its congestion map and unit
       picture (``runs/2026-12-25-wide-trial.rst``).
     - passes
   * - R7-5
     - A shared-script edit for the wide level could move a released layout,
       and nothing in CI would see it.
     - medium
     - CI compares the synthesized netlist and the placed DEF of both released
       levels with ``views/LEVEL.build.sha256`` (``make build-checksums``). A
       landing that changes a later stage's input also brings a passing
       ``make layout-checksum`` of both released levels and says so.
     - ``make build-checksums`` in ``make ci``, seen to fail on a placed DEF
       with one byte added (commit e8fab2a); the commit messages of 72e6e50
       and 0af124f.
     - passes
   * - R7-6
     - Scan pins on the east edge would face the other instance of the row,
       whose abstract blocks every layer.
     - medium
     - The wide level's scan pins stand on the north edge east of the report
       pins, and its east and west edges carry no pin.
     - ``make check_floorplan LEVEL=bega_bse_wide`` (pin sides, east and west
       edges empty), in CI.
     - passes
   * - R7-7
     - The scan script's chains start and end at the south edge, 130 um or
       more from north-edge scan pins.
     - low
     - The wide level's chains start and end at the north edge
       (``scan_chain_edge``), and the floorplan check reports each chain end's
       distance to its pin and fails a chain end in the south half.
     - ``make check_floorplan LEVEL=bega_bse_wide`` and the scan shift
       simulation on the routed netlist in ``make signoff``.
     - passes
   * - R7-8
     - A shared netlist without a design file of its own leaves no route for
       an RTL change of the wide level.
     - medium
     - ``designs/bega_bse_wide.json`` is the level's own. While it equals
       ``design.json`` the level lays out ``bega_bse``'s netlist and takes its
       bench results; any difference gives it its own synthesis and bench run.
     - ``make design-inputs`` and the wide level's placed-netlist proof in CI.
     - passes
   * - R7-9
     - The hold at the macro inputs cannot be broken down at placement, since
       its clock terms exist only after the tree.
     - low
     - The clock-tree stage writes ``4_cts_tree.def`` before any repair, and
       ``make hold-breakdown-cts`` breaks the hold down by term there, on
       estimated wires.
     - The breakdowns in ``runs/2026-12-25-wide-trial.rst``.
     - passes
   * - R7-10
     - A fix of a layout stage from the 1.3 review (R7-1) would move both
       released layouts.
     - low
     - Such a fix stays off for the released levels unless it lands with their
       new views, records and checksums; none was made.
     - The checksums of R7-3 and R7-5.
     - passes
   * - R7-11
     - ``make signoff --release`` is rejected by make, and an open wide target
       would fail the whole release run.
     - low
     - The command is ``make signoff SIGNOFF_FLAGS=--release``. A level named
       in ``OPEN_LEVELS`` is judged without ``--release``, with its pending
       list, while the released levels keep it.
     - The release record (``runs/2026-12-25-release-1.4.rst``): no level was
       open, so all three were judged with ``--release``.
     - passes
   * - R7-12
     - The wide level's outline and pin edges depart from the requirements'
       outline.
     - low
     - The outline and pin edges are the derivative chip's requirement, and
       the specification records both outlines; the released levels keep the
       requirements' outline.
     - *Bega-BSE specification*, section Release 1.4: the wide derivative, subsection Outlines.
     - passes
   * - R8-1
     - The README runs to about 330 lines with two layout pictures and a
       section for each release.
     - low
     - The README opens with the design and one small picture and keeps the
       release table, the targets by level, what is open and how to build; the
       release history is in *Bega-BSE release notes*.
     - The README read from the top after the release 1.5 landing.
     - passes
   * - R8-2
     - The wide level's correlators stand away from their columns, and no
       trial class measures the beam-sum hop.
     - low
     - ``make trial-paths`` has the classes ``beam_sum_column1`` and
       ``beam_sum_column0``; the released wide layout is not changed.
     - ``runs/2026-12-25-256x128-trial.rst``: 10.1 and 19.3 um in
       ``bega_bse``, 14.7 and 36.1 um in the derivative, 60.1 um for column 1
       of the wide level's placement.
     - passes
   * - R8-3
     - Neither ``make signoff`` nor CI compares the wide level's released
       layout.
     - medium
     - ``views/bega_bse_wide.def.sha256`` from a clean rebuild of 0d1e3ce, a
       layout-checksum part of the wide level in ``make signoff``, and its
       placed DEF in ``views/bega_bse_wide.build.sha256`` for CI.
     - Both comparisons seen failing once on a changed DEF (3c721bf); the
       release run.
     - passes
   * - R8-4
     - The layout setup names ``bega_bse``'s macro masters and the clock-tree
       stage expects 8 macro clock pins; generalising them can move a released
       layout unseen.
     - medium
     - ``macro_masters`` and ``macro_clock_pin_count`` are settings with
       defaults that keep the released inputs; each landing that changes a
       released level's clock-tree or later input brings the three layout
       checksums.
     - ``make layout-checksum`` of all three released levels in 7f5d6ee and
       4f8139e; the release run.
     - passes
   * - R8-5
     - CI never mutates the derivative's RTL, and a fourth level run after the
       others would take about 27 minutes.
     - medium
     - The derivative runs its own mutants and coverage in CI, and three chains
       run side by side at four jobs each.
     - A measured CI run of the four levels from a clean clone (README).
     - passes
   * - R8-6
     - The plan gave ``bega_bse``'s IR feed points as 18 a rail; it has 16.
     - low
     - The derivative takes ``bega_bse``'s 16 points a rail.
     - ``make power-sources LEVEL=bega_bse_256x128``.
     - passes
   * - R8-7
     - The basis of the 0.6 mW figure of each 128-bit macro was stated wrongly.
     - low
     - 0.6 mW a macro stays an estimate, the 1.2 mW of the requirements'
       four 64-bit macros; per occasion the reads take 8 accesses instead of 16
       and the measured write 128 bits instead of 64.
     - *Bega-BSE integration notes*, section The 256x128 derivative.
     - passes
   * - R9-1
     - Five hand-written mutants of the derivative's pair logic and one drawn
       mutant of ``write_next`` survive every bench, since no port sees them,
       and no record lists the probe.
     - low
     - The specification states the macro accesses as rules (Macro accesses).
       The macro-access bench checks them at the macro pins through a monitor
       bound to the macro model, on the RTL and on both netlists. The 28
       mutants are committed as diffs, with ``make pair-mutants``.
     - ``runs/2026-12-25-pair-mutants.rst``: 28 of 28 caught (23 before), the
       seed-3 mutant caught, each check seen failing once; one drawn survivor
       with its reason.
     - passes
   * - R9-2
     - CI does not hold the derivative's netlist and placed DEF, so a shared
       script could move them unseen until the next release run.
     - medium
     - The derivative is a released level, with
       ``views/bega_bse_256x128.build.sha256`` from a clean build of 54561c5.
     - The comparison seen failing on an RTL change under the define and on a
       macro orientation (e9ac6ab); CI's measured time (README).
     - passes
   * - R10-1
     - A drawn survivor of seed 3, ``u_accumulate.normalized[51]`` stuck at 0
       in the saturation test, has a legal input that shows it (shift 0 and an
       occasion sum in [2^51, 2^51 + 2^16)), and no run.
     - low
     - The case ``long_saturation`` (2^20 PRBs of power 2^31, then a short
       occasion) runs on the RTL in ``make long-sim``, outside CI and the
       sign-off configurations, with the bench's beat limit raised for that run
       alone; ``make signoff`` runs it for both RTL configurations. The model
       writes its reports with a shortcut for long loops, which
       ``make model-test`` compares with the plain model. The mutant is a diff
       that ``make long-mutant`` writes into a copy of the RTL.
     - ``runs/2026-12-25-long-saturation.rst`` (f97d3db): clean RTL passes and
       the mutant fails on report 0, in both configurations; each new check
       seen failing once.
     - passes
