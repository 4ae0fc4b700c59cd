ECO stage on the signed-off layouts
===================================

The ECO stage (``make eco-LEVEL``, ``flow/eco.tcl``) starts from a level's
``final.odb``, times it with the sign-off run's parasitics of the same
``final.def``, and takes out the fill. It then runs the level's repairs inside an
incremental global route, legalizes only new, resized and moved cells, clears the
wires of every net whose pins changed or moved, and routes in detail. Fill goes
back in after the antenna check, and the stage writes ``eco.odb``, ``eco.def`` and
``eco.v``. It starts from ``final.odb`` and not ``route.odb`` because sign-off's
parasitics and the frozen check's start layout both describe the final layout.
``make gds-eco-LEVEL`` streams ``eco.def`` as the flow streams ``final.def``.
Neither level needs the stage on its way to GDS.

The stage ran once on each level with 4 threads, and once more on the partition with
a forced change so that the repair and reroute path was exercised.

Partition, nothing to repair
----------------------------

The partition closes with margin, so no repair changed anything::

   eco: cells added 0, removed 0, resized 0, moved 0; nets rerouted 0, of which 0 cleared by the stage; antenna rounds 0
   eco: timing before from sign-off parasitics, after from this stage's extraction
   eco: ss_100C_1v60  setup wns   3.572 ->   3.580 ns, tns 0.000 -> 0.000 ns, hold wns 0.547 -> 0.562 ns
   eco: ff_n40C_1v95  setup wns   5.106 ->   5.122 ns, tns 0.000 -> 0.000 ns, hold wns 0.145 -> 0.145 ns

The detailed route left every wire in place, and fill came back under the same
names, so ``eco.def`` is byte-identical to ``final.def`` (the same SHA-256) and
``eco.v`` to ``final.v``. The streamed ``eco.gds`` differs from ``final.gds`` only
in its header time stamp, and ``strmcmp`` finds no difference in content. The
changes between the "before" and "after" columns are the gap between sign-off's
extraction and the flow's own, at most 16 ps, on one and the same layout.

Sign-off with ``signoff/layer_engine.eco.toml`` and ``--only
frozen,slack,electrical`` passed slack (57 of 57) and electrical (19 of 19) with
the figures of the signed-off run (setup +3.570 ns, hold +0.145 ns). The frozen
check refuses to compare a layout with itself::

   ERROR frozen       0 of 1 items passed, 2 s
           error run: frozen.start is the final layout itself

That error stands for a null ECO. The frozen check therefore had to be shown on
the trial below.

Partition, trial with a forced hold repair
------------------------------------------

A trial ran a scratch copy of the stage, with the routed hold margin raised from
0.05 to 0.25 ns, on copies of the partition's final database in
``build/eco_try/layer_engine_trial``. Neither the copy nor its sign-off
configuration, which differs from the committed one only in the paths of
``def`` and ``gds``, is kept in the project. With no sign-off run beside it, the
stage took the finish stage's parasitics. Hold repair added 1,128 delay buffers
at 888 endpoints and resized 7 cells. Legalization displaced no cell, and the
router needed three iterations to clear 266 first-pass violations. No antenna
round was needed. Sign-off passed frozen (logic, pins and outline: 0 changes),
slack and electrical.

=============================  ==============  ==============
Figure                         Signed off      After the ECO
=============================  ==============  ==============
Setup WNS (func, ss)           +3.570 ns       +3.568 ns
Hold WNS (func, tt)            +0.255 ns       +0.426 ns
Hold WNS (func, ff)            +0.145 ns       +0.247 ns
Cells added / resized          0 / 0           1,128 / 7
Cells moved (sign-off)         0               3
Nets rerouted (sign-off)       0               2,501
Cell area (stage)              159,415 um2     164,285 um2
Router DRC markers, antennas   0, 0            0, 0
=============================  ==============  ==============

The stage's own hold figure at ff was +0.252 ns, 5 ps above sign-off's. It
reported 2,435 rerouted nets, of which 2,266 were cleared by the stage and the
rest were moved by the router to make way. Sign-off counts 2,501, because the
stage compares each net's wire length and extent only, and sign-off compares
every shape. The three moved cells are a gate that the repair shifted by one
site and two earlier hold buffers that it resized.

Top level
---------

At the top the stage is not a null ECO. The level's settings send every routed
layout through slew repair with 30% of each limit in hand, and on sign-off's
parasitics 168 drivers and 3 long wires fall inside that margin::

   [INFO RSZ-0034] Found 168 slew violations.
   [INFO RSZ-0037] Found 3 long wires.
   [INFO RSZ-0039] Resized 139 instances.
   [INFO RSZ-0038] Inserted 189 buffers in 184 nets.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: cells added 202, removed 0, resized 104, moved 4; nets rerouted 1076, of which 450 cleared by the stage; antenna rounds 0

The hold buffers pad 10 endpoints that met hold narrowly. The detailed route
found 22 antenna nets and cured them itself with jumpers, five diodes and one
repeater, so the stage's antenna check found none, and the router's DRC check
was clean. The run took 25 s. A scratch copy of the top's configuration,
pointed at ``eco.def`` and given the same ``[frozen]`` table, judged this
layout. Frozen, slack (87 of 87) and electrical (37 of 37) passed.

============================  ==============  ==============
Figure (sign-off)             Signed off      After the ECO
============================  ==============  ==============
Setup WNS (func, ss)          +1.622 ns       +1.625 ns
Setup WNS (shift, ss)         +1.517 ns       +1.448 ns
Hold WNS (func, ff)           +0.150 ns       +0.159 ns
Cells added / resized         0 / 0           197 / 104
Nets rerouted                 0               1,318
============================  ==============  ==============

Sign-off's 197 added cells are the stage's 202 without the router's five
antenna diodes. On the shift path the stage's own extraction read +1.598 ns,
150 ps more than sign-off's, so after an ECO the stage's "after" column is only
a guide and sign-off's slack check decides.

Not checked
-----------

Only frozen, slack and electrical were run on any ECO layout. KLayout DRC, LVS,
sign-off's routing and antenna checks, equivalence of ``eco.v`` and gate-level
simulation were not run, and must be run in full on any ECO that is kept. The
top's ECO layout and the partition trial are kept only under ``build/eco_try``
and in ``build/brassica_car``. Neither is a hand-off layout.
