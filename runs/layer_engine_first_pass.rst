Layer engine, first pass to GDS
===============================

The partition ran from its placed database through the clock tree, routing and finish to a
merged GDS, its abstract and three timing views, and then through a full sign-off run. Every
layout step ran on met1 to met4 with the parity group placement of the placement stage. The
sign-off verdict is FAIL on one item, ``structure:unread_input``, which the flow can't mend.
All timing, electrical, layout and deck checks pass.

What ran
--------

.. code-block:: sh

   make finish-layer_engine views-layer_engine gds-layer_engine image-layer_engine
   make equiv-layer_engine
   make equiv-layer_engine EQUIV_STAGE=final
   signoff run signoff/layer_engine.toml -j 6 --out build/signoff/layer_engine --record

The layout stages take about 10 s together at four threads, the views 5 s each and the stream
2 s. The sign-off run took 4 min 48 s.

- Clock tree: 338 clock buffers, five levels, skew 37.5 ps and insertion 1.83 to 1.87 ns at
  ss_100C_1v60 as the tree builder reports it. Sign-off reads 51 ps of skew, 1.87 ns of mean
  arrival and 101 ps of clock slew at typical.
- Repair after the tree with the port budgets read again: 5 hold buffers at the clock tree
  stage and 3 on global routes. Setup needed no buffer.
- Global route: no overflow. Two gcell edges exceed the adjusted capacity, within the real
  tracks (``GRT-9010 ... all have free tracks``).
- Antennas: 5 found on global routes (one diode), 50 cured by jumpers in detailed routing, none
  left.
- Detailed route: clean after the third iteration, 478,082 um of wire and 130,036 vias.
- Equivalence: the placed and the final netlists are both proved equal to the RTL, register by
  register, with ``scan_en`` and ``test_mode`` held at 0 and ``scan_out`` removed.

Sign-off
--------

Lines from the run::

   FAIL  structure    5 of 6 items passed, 11 s
           fail unread_input: 11 unread inputs not listed under [[allow]] what = "unread_input":
           edge_record[11], edge_record[12], edge_record[13], edge_record[14], edge_record[15] and 6 more
   PASS  electrical   19 of 19 items passed
   PASS  slack        57 of 57 items passed
   PASS  drc          3 of 3 items passed, 275 s
   PASS  lvs          8 of 8 items passed
   SIGNOFF FAIL layer_engine (not signed off): 26 passed; failed: structure

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup WNS                       +3.842 ns (func, ss_100C_1v60)
Setup TNS                       0
Hold WNS                        +0.118 ns (every mode, ff_n40C_1v95)
Hold TNS                        0
Shift setup WNS                 +25.46 ns (ss_100C_1v60)
Router DRC markers              0
Deck DRC markers                0
Global route overflow           0
Cells (no fill or taps)         16,685
Cell area                       154,150 um2
Core / die area                 310,798 / 316,984 um2
Utilization                     51.2 %
Power                           14.70 mW
IR drop                         0.0125 % (0.23 mV)
==============================  ==========================================

The eleven unread inputs are ``edge_record[11]`` to ``edge_record[19]`` (start line),
``edge_record[31]`` (polarity) and ``test_mode``. The loader sends each record in the line
before it starts, so the engine never reads its start line, the fill ignores polarity (the
Brassica-CAR interface, section Edge records), and ``test_mode`` has no load in the
partition. They need an ``[[allow]]`` entry with that reason in the partition's sign-off
configuration, which the layout can't supply.

First run and fix
-----------------

The first sign-off run failed ``electrical:port_buffers`` on 22 ports. The twenty outputs left
straight from their registers, and ``seq_line_start`` and ``seq_tile_start`` met logic gates at
the port. The flow now places a ``buf_2`` on every port before the clock tree and sets
``set_opt_config -keep_port_buffers 1`` so that later repairs keep them. The run also gave
``record`` an error because ``runs/signoff.csv`` had no row for the partition, and the second
run was made with ``--record``.

==================  ===========  ============
Figure              First run    Second run
==================  ===========  ============
electrical          FAIL (22)    PASS
Setup WNS           +3.763 ns    +3.842 ns
Hold WNS            +0.148 ns    +0.118 ns
Cell area           154,080 um2  154,150 um2
Wire length         477,800 um   478,082 um
==================  ===========  ============

Not checked
-----------

- Layer density: the decks ran without ``density = true``, and no metal fill is drawn.
- The partition's views were not yet read by the top, so ``levels`` there and flat timing
  across the boundary are open. The views hold no case analysis, and their ``scan_in`` checks
  were timed with an ideal input edge (hold +0.097 ns at ff_n40C_1v95 in the view session).
- The routed repair of the route stage did not run, since extracted timing met at both corners.
  It extracts with the max-RC rules alone and is untried.
- Shift mode was not searched for crossings, and glitch power is not counted.
