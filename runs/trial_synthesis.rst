Trial synthesis of the layer engine
===================================

The trial synthesized ``layer_engine`` alone at ss_100C_1v60 with the technology LEF
(no wire-load model), a 12.5 ns clock, 0.4 ns setup uncertainty and 6.0 ns
port budgets, once for each legal ``ACTIVE_EDGES`` value. The runs used scratch
copies of the package under the build folder and two threads. No scan flops,
clock tree or placement were involved, so the slack is an early estimate.

=============  ======  =====  ==========  ===========
ACTIVE_EDGES   cells   flops  area (um2)  worst slack
=============  ======  =====  ==========  ===========
40             9,276   1,662  80,231      +3.72 ns
48             10,836  1,978  94,781      +3.95 ns
56             12,925  2,294  111,394     +4.33 ns
64             14,687  2,610  127,006     +0.43 ns
=============  ======  =====  ==========  ===========

Cause and fix
-------------

* The plan's estimate is 15,000 cells an engine. 64 entries come nearest
  (14,687), so the package now sets ``ACTIVE_EDGES`` to 64 and the throughput
  condition follows it (64 active edges, 24 new edges a line). The flop count
  (2,610) stays inside the 3,000 budget.
* At 64 entries the worst path ran from the registered line start through a
  chain of inverters driving about 1,800 enables (6.2 ns) into the x step of an
  entry. The fix gave each group of eight entries its own registered copy of the line
  controls (step, flush, retire all). The placed run that followed shows
  +3.33 ns in ``func`` (see the partition's first placement record).
* An earlier version lost 0.3 ns to a 12-bit ripple adder that synthesis built
  for the x step, and a serial 48-entry lowest-free search. The step is written
  as bit flips and the free search is split into a registered index for each
  group and a priority pick across groups.

The top's own logic
-------------------

The first synthesis of the integrated top (engines as black boxes) gave 8,043
cells and 2,215 registers, against the plan's 13,000 cells, with a worst slack
of -2.02 ns. All ten failing endpoints were in the edge loaders: the bank
select of the read data, the start-line compares and a 10-bit add and compare
for the end of the bank ran in series into ``ld_ready``. The fix moved the end-of-
bank compares onto registers alone, so the late consume decision only selects
between two ready results, and made the record register load every cycle. The
worst slack became +0.70 ns (commit 0d4d4a6). With the collars, loaders and
host units kept as modules for the floorplan regions the count is 9,475 cells;
the specification's section Final outlines gives the breakdown. No logic was padded
or cut to reach the estimate.

=================  =========  =========
Top synthesis      before     after
=================  =========  =========
worst slack        -2.02 ns   +0.70 ns
total negative     -12.20 ns  0
cells              8,045      8,043
=================  =========  =========

Not covered here: timing with scan flops and wires, which the placement and
routing records give.
