======================
Bega-BSE documentation
======================

Bega-BSE is a 32-antenna sounding-reference beam-sweep engine, built as an
ASAP7 hard macro at 1.0 GHz. Its documents are these:

* *Bega-BSE specification* gives the design, its formats and arithmetic, the
  per-user table, reset, latency, the timing plan, clocking, floorplan, power
  grid and test.
* *Bega-BSE interface* gives the ports, the ingest and report streams, and the
  outcomes where requests meet on one address or resource.
* *Bega-BSE design review* lists the faults found in the plan, their fixes and
  the runs that cover them.
* The integration notes give what chip integration needs, such as the power
  connection points and the IR drop of the block.
* *Bega-BSE release notes* give each release, its commit, what it changed and
  its records, newest first.
