Sustained workload run
======================

The workload run (``+test=workload``) plays the case ``tests/cases/workload`` into the block at the
full clock of 1.0 GHz. The case has 20,656 beats: 128 codebook writes (512 beats), 64 user
configurations and 2,510 sample vectors (20,080 beats), which end 271 occasions. Before each beat
the source leaves a one-cycle gap with a probability of 10%, and the sink drives
``m_axis_tready`` high with a probability of 60% in each cycle. The throughput figure counts the
cycles in which a vector beat is on the bus, so 8.00 cycles per vector means that no vector beat
ever waited on ``s_axis_tready``.

Until now the testbench printed only that figure and the counts of beats and reports. It now also
counts the gaps, the back-pressure and the reports that waited, and it checks the ingest port on
its own. Every beat that is offered must stay on the bus unchanged until it is taken, and each
beat taken must be the next beat of the case. Otherwise the beat counts as dropped and the run
fails at once. The packets taken are framed as the interface states, and every occasion end of a
good vector taken after the last reset must give one report, or the run fails. These checks apply
to all eleven runs. The workload run also fails when it saw no input gap or no report that waited
on ``m_axis_tready``. The existing lines of every run, the ``FIGURE`` line and ``BENCH PASS`` are
unchanged.

Figures
-------

The figures come from the release run (``make signoff SIGNOFF_FLAGS=--release`` at commit 8df093f,
``runs/2026-12-24-release.rst``). Its bench check ran the workload on the RTL, and its power check
ran the same test on the routed netlist to collect the activity. Both printed the same lines.

=========================================  ===================================================
Figure                                     Release run, RTL and routed netlist
=========================================  ===================================================
Beats offered and taken                    20,656 of 20,656
Input gaps                                 2,349 of 23,005 cycles (10.21%)
Cycles a beat waited on ``s_axis_tready``  0
``m_axis_tready`` low                      9,474 of 23,360 cycles (40.56%)
Reports that waited on ``m_axis_tready``   102, for 160 cycles
Vectors and occasion ends taken            2,510 and 271
Reports, bit-exact to the model            271 of 271
Dropped beats                              0
Occasion ends without a report             0
``FIGURE cycles_per_vector``               8.00
Run length                                 23,364 cycles (23,363.5 ns)
=========================================  ===================================================

The gap share is counted from the first cycle with ``s_axis_tready`` high to the cycle that takes
the last beat. The back-pressure is counted over every cycle after the reset, including the 300
quiet cycles at the end.

.. code-block:: text

   workload: input gaps in 2349 of 23005 cycles (10.21%), 0 cycles waiting on s_axis_tready
   workload: m_axis_tready low in 9474 of 23360 cycles (40.56%), 102 reports waited 160 cycles
   workload: 2510 vectors and 271 occasion ends taken, 271 of 271 reports bit-exact
   workload: 0 beats dropped, 0 occasion ends without a report
   FIGURE cycles_per_vector 8.00
   workload: 20656 beats sent, 271 reports checked in 23364 cycles
   BENCH PASS

The bench check passed with all eleven runs at ``BENCH PASS`` and gave
``bench_cycles_per_vector`` = 8. Before the release run, Verilator run by hand with the sign-off's
options and the simulator in four states printed the same lines for the workload run, and seeds 2
to 5 gave gap shares of 9.66% to 10.27%, back-pressure of 39.97% to 40.28% and 8.00 cycles per
vector.

Activity of the power analysis
------------------------------

The power check took its activity from the run ``test=workload`` on the routed netlist, built in
Verilator in the sign-off's ``activity/`` folder. No VCD or SAIF file is written. The sign-off
command counts the toggles and the high time of every net during the simulation and writes them
as ``activity/activity.tcl``, which ``power/power.tcl`` sources after the parasitics. The
configuration sets no window, so the activity covers the whole run from 0 to 23,363.5 ns
(``workload_ns``). Every pin was annotated, and the power at the typical corner is 45.2 mW, of
which 28.3 mW is the macros' stated figure, so the power and the IR drop are estimates.

The new checks on a bad input
-----------------------------

A temporary copy of the testbench outside the repository took a fault number as a plusarg. Each
fault failed the workload run:

.. code-block:: text

   skip beat 10000 after beat 9999 is taken
   BENCH FAIL workload: beat 10000 of the case was not the next beat taken (cycle 11153, ...)
   withdraw beat 0 while s_axis_tready is low after the reset
   BENCH FAIL workload: beat 0 left s_axis before it was taken (cycle 6, ...)
   take the last report at the sink and do not count it (+verilator+error+limit+10)
   BENCH FAIL workload: missing reports in the last segment (cycle 28012, ...)
   BENCH FAIL workload: 271 occasion ends taken after the last reset gave 270 reports (cycle 28012, ...)
   workload: 0 beats dropped, 1 occasion ends without a report
   no input gaps and the sink always ready
   BENCH FAIL workload: the source left no input gap (cycle 21014, ...)
   input gaps kept and the sink always ready
   BENCH FAIL workload: no report met m_axis_tready low (cycle 23363, ...)

Not checked
-----------

- The dropped-beat check sees only the ports, because the testbench must not reach inside the
  block. A beat lost inside the block shows only in the reports, through the bit-exact comparison
  and the count of occasion ends.
- The faults above were planted in a copy of the testbench before the release run and are not
  kept.
