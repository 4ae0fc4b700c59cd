Top, first pass to GDS and sign-off
===================================

The top ran from synthesis through the floorplan, placement with scan, the clock trees,
routing on met1 to met5, finish and the GDS merge with the partition's and the SRAMs'
streams, and then through four whole sign-off runs. Each run's failures went into the flow
before the next one. The fourth run fails only on ``record`` (no row for the top in
``runs/signoff.csv`` yet) and on a pending row for ``mutants`` that no longer fails. Every
timing, electrical, layout and deck check passes. The partition was rebuilt with the changed
flow scripts after each change and came out byte for byte the same (DEF, GDS, netlist, abstract
and all three timing views). Its own sign-off, run again at the end, passes
(``SIGNOFF PASS layer_engine: 28 passed``).

What ran
--------

.. code-block:: sh

   make synth-brassica_car
   make finish-brassica_car gds-brassica_car
   make check-floorplan-brassica_car
   signoff run signoff/brassica_car.toml -j 8 --out build/signoff/brassica_car
   make own-check-sram-pins own-check-flat own-check-scan-brassica_car \
        own-check-clocks-brassica_car own-check-reset-brassica_car
   make check-place-brassica_car
   make ci-flow
   make finish-layer_engine views-layer_engine gds-layer_engine

Synthesis takes 6 s, the layout stages about 70 s together at eight threads, the stream 6 s
and a whole sign-off run 11 to 12 minutes at ``-j 8``.

- Synthesis keeps the boundaries of the collars, loaders and west strip units so that the
  floorplan regions find their cells: 9,487 cells, 2,218 registers.
- Placement swaps 2,218 flops for scan cells and stitches the top's four chains by clock:
  ports 16 to 18 on ``pix_clk`` (565, 566 and 566 cells) and port 19 on ``hclk`` (521).
  The cells behind the port 0 clock muxes go to ``pix_clk`` chains, because test mode holds
  the muxes there.
- Clock trees: 317 buffers on ``pix_clk`` (18 levels) and 98 on ``hclk`` (15 levels).
  Sign-off reads a mean arrival of 5.38 ns on ``pix_clk`` and 5.89 ns on ``hclk`` at
  ss_100C_1v60, registers on port paths within 180 ps of the mean, and at most 140 ps of
  clock slew at typical.
- Routing: 124 diodes at the partition inputs, antenna repair on global routes, detailed
  routing clean, 2.30 m of wire and 190,312 vias.

Global route
------------

The first global route of the top used the partition's layer adjustments (0.6, 0.45, 0.2,
0.15 and 0.15 on met1 to met5). It exceeded the adjusted capacity by 33,536 tracks on 14,707
gcell edges, two thirds of it in the channel between SRAM rows 1 and 2. The placement showed
why: the AHB slave, register file, bridge and sequencer had settled in that channel, and the
sequencer and region table logic filled the middle partition channel, so the cells took the
tracks that the host write bus, the read data of four collars and the region table need.

The first placement held those units in the west strip (a region, as for the collars),
put soft blockages over the three partition channels, and took the same 0.2 adjustment on
every layer, because the top's rows are sparse outside the channels and its detailed route
takes well under a minute.

=========================================  ==================  ==============
Run                                        Over adj. capacity  Gcell edges
=========================================  ==================  ==============
partition adjustments, units free          33,536              14,707
0.2 on every layer, units in west strip    2,104               1,721
with the 124 partition input diodes        2,764               2,277
final (capture registers at the pins)      5,252               4,159
=========================================  ==================  ==============

In every run the router reports that all of these edges still had free tracks
(``GRT-9010 ... all have free tracks``), nothing overflows with no adjustment, and detailed
routing ended with no violation. The last step added load near the SRAM pins, where the
capture registers now stand (see below), in exchange for the read data and muxed clock
wires.

Sign-off runs
-------------

==========================  ===========  ===========  ===========  ===========
Check                       Run 1        Run 2        Run 3        Run 4
==========================  ===========  ===========  ===========  ===========
setup WNS (ns)              +2.298       +2.309       +2.864       +1.517
hold WNS (ns)               -1.306       +0.075       +0.085       +0.150
antenna                     1 net        pass         pass         pass
crossings                   3 unlisted   2 entries    pass         pass
                                         unmatched
electrical (slew)           5 pins       20 pins      pass         pass
clocks (slew at typical)    pass         pass         61 pins      pass
gatesim                     10 items     2 items      pass         pass
drc, lvs, ir, routing       pass         pass         pass         pass
==========================  ===========  ===========  ===========  ===========

Run 1. Hold missed by up to 1.306 ns in ``bist``, ``shift`` and ``capture``, on 25
endpoints, for example::

   fail hold/bist/ss_100C_1v60: -1.3063 ns (at least 0),
   u_collar_l3_b0.u_port0_clock_mux.enable_b$_DFF_PN0_/Q to u_collar_l3_b0.dout0_q[10]$_DFF_P_/SCD

The tree had been built in the main mode, where the case analysis closes the ``pix_clk``
gate of every port 0 clock mux, so the ``pix_clk`` side of the muxes was never balanced and
reached the port 0 registers over 1 ns after the rest of ``pix_clk``. Repair saw only the
main mode. Fix: the tree is built with that case analysis lifted, and hold repair also runs
in scenes of ``bist`` and ``shift``. The same run found one antenna (``net2280 on met3 at
u_engine0/edge_record[5] (ratio 407.87, at most 400.00)``) that the router's check does not
count, since it sees no wire on the partition's own pin layer. Fix: a diode beside each
partition input that has a gate. Three crossings were new or unlisted: the engines' busy
level (a two-flop synchronizer like the other status levels), and two paths that the case
analysis blocks in functional mode (the scan bypass of the port 1 capture register and the
BIST chip select). They were listed with their reasons.

Run 2. The clock tree's inner nets (``clkbuf_1_1__f__2127_/A 0.5687 ns (at most 0.5)``)
broke the slew limit. The worst net came from a muxed clock whose capture registers stood
400 um from their SRAM pins, beside the opposite edge of the macro. Fix: every ``dout0`` and
``dout1`` capture register and its bypass gates move beside their pin after placement, and
the tree gets a slew aim on its own nets. Further slew misses in this and later checks came
from weak repeaters on long nets (an ``inv_1`` in the scan enable tree, a 1,640 um scan input
across an SRAM row, two tie nets that crossed the die). Fix: no ``inv_1``, ``clkinv_1`` or
``buf_1`` as repeaters, a 500 um cut on wire length, one tie cell per load, and a routed
repair with 30% of the slew limit in hand. This flow's timer reads routed slews up to a
quarter below sign-off's, hence the margin.

Run 3. The slew aim of 0.35 ns on the tree also loosened the aim at the register pins, and
61 clock pins reached 167 ps at typical against 150. Fix: 0.25 ns at ss_100C_1v60 for both.

Run 4, lines from the report::

   PASS  slack        87 of 87 items passed, 152 s
   PASS  electrical   37 of 37 items passed, 147 s
   PASS  clocks       32 of 32 items passed, 230 s
   PASS  antenna      1 of 1 items passed, 72 s
   PASS  lvs          11 of 11 items passed, 395 s
   FAIL  mutants      2 of 3 items passed, 434 s
           fail pending/*: nothing fails under the pending row brassica_car:mutants: remove the row

Slack by mode and corner in run 4 (ns):

=========  ===============  ===============  ===============  ===============  ===============  ===============
Mode       Setup ss         Hold ss          Setup tt         Hold tt          Setup ff         Hold ff
=========  ===============  ===============  ===============  ===============  ===============  ===============
func       +1.622           +0.506           +4.521           +0.279           +4.966           +0.150
bist       +1.622           +0.534           +4.516           +0.284           +4.966           +0.150
shift      +1.517           +0.624           +6.584           +0.286           +8.649           +0.150
capture    +1.622           +0.534           +4.516           +0.284           +5.112           +0.150
=========  ===============  ===============  ===============  ===============  ===============  ===============

The worst setup path in every mode but ``shift`` is the partition's scan output to the
top's ``scan_out[4]`` across the die (``u_engine1`` to ``scan_out[4]``), which carries no
data outside scan and is bounded to one period. Functional paths have more slack. DRC
(``drc 3 of 3 items passed``), LVS, routing, antennas, the grid and static drop (0.24% with
each SRAM at 5 mW) pass, and the partition's level is taken from its own passing run.

Own checks
----------

Run on the layout of sign-off run 4, with sign-off's extracted parasitics.

==========================  ======  ==========================================================
Check                       Result  Figures
==========================  ======  ==========================================================
own-check-sram-pins         pass    worst SRAM input pin +7.18 ns (``csb1``), worst read
                                    capture +4.01 ns (``u_collar_l2_b1.dout1_q[22]``), margin
                                    0.5 ns, func at ss_100C_1v60
own-check-flat              pass    setup +1.515 ns (shift, ss), hold +0.137 ns (func, ff),
                                    top and four partitions with their own SPEF, 4 modes x 2
                                    corners
own-check-clocks            pass    ``pix_clk`` 1,717 sinks, mean latency 5.77 ns at ss, max
                                    slew 0.287 ns; ``hclk`` 857 sinks, 6.19 ns, 0.323 ns
own-check-reset             pass    every control output known after reset, RTL and netlist
own-check-scan              FAIL    event-driven: all 20 chains pass; Verilator: chains 16 to
                                    19 measure 562, 562, 564 and 514 cells against 565, 566,
                                    566 and 521
check-floorplan             pass    cells 15.5% of the rows, partition channels 24.48 um,
                                    rows R0, MX, R0, MX, 88 feed points per net as configured
check-place (top)           FAIL    26 findings in func: ``check_setup`` asks for I/O delays
                                    on ``scan_out[*]`` and both resets, which the SDC bounds by
                                    ``set_max_delay`` instead, and two internal ``-quiet``
                                    queries of the port budget procedures count as matching nothing
==========================  ======  ==========================================================

What failed or was not checked
------------------------------

- ``record`` fails until the top's figures are recorded with ``--record``.
- ``gatesim`` failed on ``bist_fault``, ``resets_pix``, ``resets_host``, ``resets_both`` and
  ``collisions`` in run 1, on ``bist_fault`` alone in run 2, and passed in runs 3 and 4,
  each time on the synthesized and the final netlist alike, with the same synthesized
  netlist. The failures do not follow the layout and are not explained here.
- The project's scan shift check passes all 20 chains in the event-driven simulator. In
  Verilator the top's own chains come out 3, 4, 2 and 7 cells short (ports 16 to 19), with
  the same counts on three different layouts, while the partitions' chains pass. Neither the
  clock tree depth nor the gated clocks along a chain account for the counts (port 19 has no
  gated clock), so the cause is open.
- Global route exceeds the adjusted capacity as shown above, though not the real tracks.
- The clock trees are deep: 18 levels and a mean arrival of 5.4 ns on ``pix_clk`` at
  ss_100C_1v60, because the tree is balanced to the partitions' own 1.77 ns and held to a
  0.25 ns slew aim across a 2.4 mm die. Every slack above includes it.
- The Makefile's picture rule reads no macro LEF, so it can't draw the top. The picture
  in ``reports`` was drawn from the final DEF with the macro LEFs read as well.

Later findings
--------------

- The recorded sign-off run (commit 80ee3ed) passed every check: ``SIGNOFF PASS
  brassica_car: 30 passed`` (excerpt in ``excerpts/brassica_car_signoff.txt``).
- The ``gatesim`` failures of runs 1 and 2 came from the testbench, not the netlists. In run
  1 the AHB master still wrote its first address phase from a class method, which Verilator
  does not propagate into a netlist's input multiplexers (fixed in commit 1e8ef6a). In run
  2 the SRAM model did not recognize its fault plusarg on the flat netlist's prefixed and
  escaped instance name, so ``bist_fault`` had no fault to find (fixed in commit 643dfa2).
- The Verilator shortfall of the scan check came from the check's simulation models. Every
  cell that came out missing follows a register whose output reaches a clock-gate enable or
  the reset bypass without another register between. Verilator evaluated the kit's flop
  table of that register in the region where it computes clock triggers, so the next cell of
  the chain captured the new value one edge early. Probing all 2,218 cells of chains 16 to
  19 in the event-driven simulator showed each at its listed position. The check now writes
  non-blocking models of the kit's flops for its Verilator run, and both simulators pass all
  20 chains (565, 566, 566 and 521 on the top's own chains).
- The two "matches nothing" findings of the placement constraint check came from the
  layout tool's own ``-quiet`` queries behind ``set_max_transition 0.5 [current_design]``,
  not from the project's constraints. The check now judges only the project's queries and
  accepts a port whose every path a ``set_max_delay`` bounds. It passes on the top in all
  four modes, and its two new bad inputs still fail it.
