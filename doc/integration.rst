==============================
Brassica-CAR integration notes
==============================

Brassica-CAR (``brassica_car``) is a hard block in sky130hd. It holds four
placements of the hardened layer engine (``u_engine0`` to ``u_engine3`` of
``layer_engine``) and eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It
routes on met1 to met5 and carries a complete power grid. The chip places the
block once, joins its grid at the feed points, supplies two asynchronous
clocks and two resets, and connects the AHB-Lite, strobe, region code and test
ports. The ports and their behaviour are given in the Brassica-CAR interface
description, and the design behind them in the Brassica-CAR specification.

The block comes in two speed grades, built from the same RTL and constraint
files. The 80 MHz grade (release 1.0) runs ``pix_clk`` at 12.5 ns and the
100 MHz grade (release 1.1) at 10.0 ns. Ports, clock names, modes and
hand-off files are the same in both, and where a value differs it is given
for each grade. Releases 1.1, 1.2 and 1.3 deliver both grades. Release 1.2
gives both tops a planned clock trunk. Release 1.3 gates the clocks of the
SRAM ports and of the engines' active-edge entries (see Clock gating); the
partition is narrower (1,200 sites in place of 1,342), and the top with it.

Measured figures come from the release run of commit 162db08, ``make
signoff`` for both grades and ``make handoff`` in a clean checkout with an
empty build folder and an empty HOME (run record "The 100 MHz flat setup
margin"). All four levels gave ``SIGNOFF PASS`` there, and ``signoff run
--release`` passed at all four. Three targets of the project's own are missed
by that run (the README's section Status), so the block is not signed off. A
figure named as an earlier release's comes from that release's run record. Pin
positions and wire distances were read from the final DEF of each grade's top
(``scripts/integration_figures.py``).

Outline and pins
================

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Core offset from the die edge (um)
     - Routing layers
   * - ``brassica_car``
     - 2,316.10 x 2,116.16
     - 2,295.86 x 2,094.40
     - 10.12 west and east, 10.88 south and north
     - met1 to met5
   * - ``layer_engine``
     - 557.52 x 481.44
     - 552.00 x 476.00
     - 2.76 west and east, 2.72 south and north
     - met1 to met4

Both grades have these outlines. Release 1.2's were 2,381.42 x 2,116.16 um
and 622.84 x 481.44 um: the top is 65.32 um narrower, and its east edge, its
east pins and the east feed points moved west by that much. Both grades have
the same pins on the same edges, placed from each grade's pin table at the
floorplan, at release 1.2's heights. The clock and region code pins sit at the
same heights in both grades. The host band and scan pins differ between the
grades, so the chip should take them from the grade's own abstract.

Each signal pin of the top is a 0.8 x 0.3 um rectangle on met3 that touches
the die edge. There are 137 on the west edge and 49 on the east edge, and none
on the south or north edge. The supply pins are on met5 (see Power). The pin
list is in the interface description, section Top ports, and is not repeated
here. Heights are pin centres above the south die edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Height (um)
   * - ``pix_clk``
     - west
     - 1,067.94
   * - ``hclk``
     - west
     - 1,048.22
   * - ``ahb_*``, ``strobe_*``, ``pix_rst_n``, ``hresetn``, ``test_mode``,
       ``scan_en``
     - west
     - 831.30 to 1,222.98 (80 MHz), 819.06 to 1,236.58 (100 MHz), in one band
       with the clock pins, buses in bit order
   * - ``scan_in``, ``scan_out`` bits [3:0] and [16]
     - west
     - 75.14 to 489.94
   * - ``scan_in``, ``scan_out`` bits [7:4] and [17]
     - west
     - 564.74 to 979.54
   * - ``scan_in``, ``scan_out`` bits [11:8] and [18]
     - west
     - 1,137.30 to 1,518.10
   * - ``scan_in``, ``scan_out`` bits [15:12] and [19]
     - west
     - 1,626.90 to 2,041.70
   * - ``region_code[47:0]``, ``region_valid``
     - east
     - 926.50 to 1,187.62, 5.44 um apart, bit 0 lowest and ``region_valid``
       highest

The layer engine sits inside the top, and the chip does not place or connect
it. For completeness, its signal pins are on met3 as well. The clock, reset,
sequencer and record inputs, the status outputs and the test ports are on its
west edge, and ``cov_valid`` and ``cov_bits[15:0]`` are on its east edge. Its
supply pins are eleven met4 straps for each net, 1.6 um wide and 55.2 um
apart, with the two nets 27.6 um apart. They run from 2.48 um above its south
edge to 2.48 um below its north edge, and the met5 straps of the top land on
them. The partition abstract obstructs li1 to met4 over the whole outline and
leaves met5 to the top.

Keep-out
========

We derived the keep-out from the top abstract and the final DEFs of the
release run's tops:

- The top routes on every layer up to met5, and met5 carries signal wires
  (65,317 um at 80 MHz, 87,496 um at 100 MHz, the clock trunk among them) as
  well as the supply straps. The abstract obstructs the whole outline from
  li1 to met5 and both wells. No chip wire may cross the block.
- The signal pins lie on the west and east die edges. Inside, the wires to
  them come within 0.7 um of those edges on met1 to met4.
- The met5 straps end at the west and east die edges, where the chip grid
  joins them.
- The south and north edges have no pins. The nearest signal wire centre line
  lies 3.06 um inside the south edge and 5.75 um inside the north edge at
  80 MHz, and 4.65 um and 7.60 um at 100 MHz (met2 to met4), and the rows
  start at the core edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Keep-out for chip cells (um)
     - Chip wires inside the outline
   * - west
     - 10.12
     - only to the signal pins and feed points of that edge
   * - east
     - 10.12
     - only to the signal pins and feed points of that edge
   * - south, north
     - 2.72
     - none

On the pin edges we ask for the width that the block keeps between its rows
and the die edge. Chip wires then reach the pins and feed points through a
strip as wide as the one inside. On the other two edges one row is enough. It
is the halo that the top keeps south and north of its macros (Top floorplan,
section Keep-outs and placement guides), and no signal wire of the block lies
closer to those edges than 3.06 um. Other geometry near those edges was not
measured. These are our recommendations, and no chip-level layout has tried
them.

The abstract gives the antenna gate and metal areas of each signal pin. At the
partition boundary the router's antenna check did not count the wire on the
block's pin layer, and sign-off found one met3 wire over the limit there (Top
floorplan, section Pins). Antennas should therefore be checked on the merged
stream, or a diode placed at each block input as the top does at its
partitions.

Power
=====

The supply nets are ``vccd1`` and ``vssd1`` at both levels. The top grid has
met1 rails along the rows, vertical met4 straps and horizontal met5 straps
(Top floorplan, section Power grid). The met5 straps are 3.2 um wide and run
from die edge to die edge across the SRAMs and partitions. They land on the
met4 sides of each SRAM ring and on the met4 straps of each partition.

Each end of every met5 strap is a feed point, a square pin of the strap width
on met5 at the die edge. The chip grid must join the block at both ends of
each strap, which makes 88 points for each net. These are the ``[power]``
sources in the sign-off configuration of the top, where the drop analysis
feeds the grid. A strap fed at one end only would see more drop than the
figures below.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Feed point centres, x (um)
     - Feed point centres, height (um)
     - Pitch (um)
   * - ``vccd1``
     - 44
     - 1.60 and 2,314.50
     - 45.90 to 2,092.70
     - 47.6
   * - ``vssd1``
     - 44
     - 1.60 and 2,314.50
     - 22.10 to 2,068.90
     - 47.6

The two nets alternate at 23.8 um spacing. The simplest join is a chip met5
strap pair on the same pitch and heights, continuing the block straps on both
sides. The 100 MHz top has the same feed points, and its sign-off
configuration lists them as its ``[power]`` sources. The floorplan check holds
them to the layout at both grades.

IR drop
-------

The specification gives the block 3% of 1.8 V of static drop and shares it as
1.0% inside a partition and 2.0% in the top, because the drops of the two
levels add (Brassica-CAR specification, section IR drop). Each level's
analysis takes its supply as ideal at its pins, the top at its feed points and
the partition at its met4 straps. Drop in the chip grid up to the feed points
is therefore not part of the 3% and is for the chip to budget. The shares are
the same at both grades. Each SRAM is taken at 5 mW at the 80 MHz grade and at
6.25 mW at the 100 MHz grade, which scales the same figure with the clock
frequency. The table gives the worst drop of each level in the release
run. The top's figures are estimates, because they rest on the assumed SRAM
power.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - 80 MHz grade
     - 100 MHz grade
   * - ``brassica_car``
     - 2.0%
     - 0.131% (2.35 mV), at 5 mW per SRAM
     - 0.164% (2.95 mV), at 6.25 mW per SRAM
   * - ``layer_engine``
     - 1.0%
     - 0.014% (0.253 mV)
     - 0.015% (0.267 mV)

The worst drops of the two levels, added, stay far inside the block's 3.0% at
both grades. At release 1.3 the 80 MHz top drops 0.131% on ``vccd1`` and
0.132% on ``vssd1``, worst mid-die at ``u_sram_l2_b1`` and ``u_sram_l1_b1``,
and the partition's worst drop lies at its clock tree buffers. The drops
fell from release 1.2's 0.243% and 0.296% at the tops because the SRAMs'
Liberty figure, which the analysis adds to the assumed power, fell with the
gated clock pins.

Power at the workload
---------------------

Sign-off measures the power of the whole block at tt_025C_1v80 in ``func``,
with activity from the sustained workload of the top testbench
(``+test=workload``, two tiles back to back at full rate) at the grade's pixel
period. Each layer engine counts with the figure of its own partition sign-off
run on the workload of the partition testbench. The block figures are
estimates, because each SRAM counts with an assumed 5 mW or 6.25 mW.

.. list-table::
   :header-rows: 1

   * - Figure, release run
     - 80 MHz grade
     - 100 MHz grade
   * - whole block
     - 73.9 mW, about 41 mA on each supply net (release 1.2: 142.2 mW)
     - 92.4 mW (release 1.2: 173.9 mW)
   * - each layer engine
     - 4.81 mW (14.82 mW)
     - 6.28 mW, workload at 10.0 ns (18.52 mW)
   * - each SRAM, assumed and added to its Liberty figure
     - 5 mW
     - 6.25 mW

The next table splits the totals of the release run, measured over 1.69 ms
(80 MHz) and 1.35 ms (100 MHz) of simulated time. The top's cells include the
spare cells, which do not switch, and the 16 SRAM port gates.

.. list-table::
   :header-rows: 1

   * - Part, release run
     - 80 MHz (mW)
     - 100 MHz (mW)
     - Basis
   * - cells of the top
     - 14.23 (14.05)
     - 16.74 (16.51)
     - the workload activity. Clock 6.81 and 7.96, sequential 6.77 and 8.00,
       combinational 0.64 and 0.78
   * - four layer engines
     - 19.25 (59.28)
     - 25.14 (74.08)
     - 4.81 and 6.28 each, from the partition sign-off run on the workload
       of the partition testbench
   * - eight SRAMs, from their Liberty view
     - 0.44 (28.86)
     - 0.52 (33.28)
     - the typical view at the workload activity, which charges clock pin
       energy only on the edges that the port gates pass
   * - eight SRAMs, assumed
     - 40.00
     - 50.00
     - 5 and 6.25 mW each, added by the sign-off configuration
   * - total
     - 73.92 (142.20)
     - 92.40 (173.86)
     -

Release 1.2's figures are in parentheses. The top's clock network (its clock
cells and nets and the clock pins of its registers and SRAMs) takes 13.83 mW
(80 MHz) and 16.27 mW (100 MHz) of this at tt, against 42.00 and 48.70 mW at
release 1.2 (project's power split, run record of power recovery, section
Results). The assumed SRAM figure was set for free-running clocks and was not
changed, so the block totals and the drop keep that margin.

The drop analysis of the top loads the grid with the same figures, so each
SRAM counts there with its Liberty figure and the assumed power. Glitch power is left out, because the activity
comes from a simulation without cell delays. No power figure was made at the
slow or fast corner.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``, ``bist``
     - ``capture``
     - ``shift``
   * - ``pix_clk``, 80 MHz grade
     - 12.5 ns (80 MHz)
     - 12.5 ns, alone
     - 40 ns (25 MHz)
   * - ``pix_clk``, 100 MHz grade
     - 10.0 ns (100 MHz)
     - 10.0 ns, alone
     - 40 ns (25 MHz)
   * - ``hclk``, both grades
     - 20.0 ns (50 MHz)
     - 20.0 ns, alone
     - 40 ns (25 MHz)

The two clocks are asynchronous. Every crossing between them lies inside the
block (interface description, section Crossings), and the chip needs no phase
or frequency relation between them. Both must run during BIST, when the host
polls over AHB-Lite, and during either reset. In shift both pulse together. In
a capture exactly one of them pulses and the other stays low (Brassica-CAR
test protocol, section Scan). The block was timed with 0.4 ns of setup and
50 ps of hold uncertainty on both clocks in all modes, which must cover the
jitter of the clocks that the chip delivers.

From release 1.2 each top has a planned clock trunk (Brassica-CAR top
floorplan, section Clock structure). The next table gives the mean clock
arrival at the top's registers and at the partitions' flops in ``func``,
measured from the clock pin with sign-off's parasitics and without the OCV
derate, in the release run. In ``bist`` and ``capture`` the means differ
from these by at most 0.02 ns. From release 1.3 the partitions' flops lie
behind their clock gates and arrive later than the top's registers, which the
top balances 0.18 ns (80 MHz) and 0.175 ns (100 MHz) below them.

.. list-table::
   :header-rows: 1

   * - Grade
     - Clock and sinks
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
   * - 80 MHz
     - ``pix_clk``, top registers (1,401)
     - 3.763
     - 2.125
     - 1.430
   * - 80 MHz
     - ``hclk``, top registers (875)
     - 3.205
     - 1.762
     - 1.171
   * - 80 MHz
     - ``pix_clk``, partition flops (means of the four engines)
     - 3.829 to 3.849
     - 2.143 to 2.155
     - 1.452 to 1.461
   * - 100 MHz
     - ``pix_clk``, top registers (1,401)
     - 3.977
     - 2.239
     - 1.505
   * - 100 MHz
     - ``hclk``, top registers (875)
     - 3.283
     - 1.823
     - 1.217
   * - 100 MHz
     - ``pix_clk``, partition flops (means of the four engines)
     - 4.068 to 4.092
     - 2.263 to 2.276
     - 1.526 to 1.535

Registers on port paths lie within 0.145 ns (80 MHz) and 0.151 ns (100 MHz)
of the mean arrival that their budget counts from, in every mode and corner.
The 100 MHz figure misses the block's own target of 0.15 ns by 1 ps. The
largest offsets are the partitions' scan chain ends at ss, late: at 80 MHz
``u_engine3/group_step_q[0]`` on ``scan_in[14]`` in ``shift`` (in ``func``
0.144 ns, ``u_engine3/span_active_q`` on ``scan_out[12]``), at 100 MHz ``u_engine0/record_length_q[5]`` on ``scan_out[2]`` in
every mode. The skew among the top's registers is at most 0.251 ns
(``pix_clk``) and 0.118 ns (``hclk``) at 80 MHz, and 0.247 and 0.183 ns at
100 MHz. The full tables, and the trunk's delay to each node and tap per
corner, are in the clock figures of the run record "Sign-off of the relaid
tops".

The timing views carry the insertion delay of each clock as minimum and
maximum clock tree paths, so that a chip tree builder can balance chip flops
to the registers of the block. A chip with the 100 MHz grade takes the
arrivals from that grade's own timing views.

Clock gating
------------

From release 1.3 the block gates its own clocks in three places
(specification, section Clock gating): each SRAM port (16 gates at the top),
the x, remaining length and slope registers of each active-edge entry (64 an
engine) and each parity group's fill bank (8 an engine). The gates are
``sdlclkp_4`` cells inside the block, and the chip supplies the same free
running ``pix_clk`` and ``hclk`` as before. What integration needs to know:

- Every gated SRAM port gets one deselected clock edge after each burst of
  accesses, the closing edge, so no row stays open after an access (across
  ``hresetn``, once the reset ends). The
  macro holds the word line of a selected edge until its next rising edge,
  and without that edge a host write to the row that the loader read last
  would collide. No port, cycle count or result seen at the block's pins
  changes: line latency stays 10 cycles and BIST takes 5,167 cycles at
  12.5 ns and 5,162 at 10.0 ns.
- ``scan_en`` high opens every new gate, so every scan flop shifts. In a
  capture ``scan_en`` is low and the gates follow their functional enables:
  a flop behind a closed gate keeps its shifted value. A pattern generator
  must model the gates (test protocol, section Scan, Clock gates in
  capture). The port 0 clock muxes' own gates follow ``test_mode`` as before.
- The gates need both clocks running in reset as before: port 1's gate is
  open while ``pix_rst_n`` is asserted, and the first edge of each side of a
  port 0 clock mux after a reset passes.
- The gates stand at the roots of their registers' trees. The timing views
  and the mean arrivals above include them. Each gate's enable is timed
  inside the block, and the enable of a port 0 gate is a crossing endpoint
  wherever its chip select is one.
- Power: the engines take 4.81 mW (80 MHz) and 6.28 mW (100 MHz) each at the
  workload, against 14.82 and 18.52 mW at release 1.2, and the SRAMs' Liberty
  figure falls from 28.86 and 33.28 mW to 0.44 and 0.52 mW (see Power at the
  workload). The SRAMs' assumed figure is unchanged.

Resets
------

``pix_rst_n`` and ``hresetn`` are active low. They assert asynchronously and
release through a two-flop synchronizer in their own domain. No order between
them is required. At power-up and after scan both are asserted together for at
least four cycles of each clock with both clocks running, which is 80 ns (four
``hclk`` cycles). Either reset can also be asserted alone:

- ``pix_rst_n`` alone clears the pixel side. The host side keeps its
  registers, and the host must commit its banks again. The block shows the
  reset only in STATUS ``[9]`` while it lasts, so the chip must tell the host
  of it.
- ``hresetn`` alone clears the host side registers while the pixel side keeps
  rendering. A bus master that keeps running through ``hresetn`` must repeat a
  transfer whose data phase was open when the reset asserted. That transfer
  completes with OKAY and no effect, unless it was captured during an earlier
  ``hresetn`` and is still held. Such a transfer stays held and completes
  once after the last reset. Captured during ``hresetn`` includes a transfer
  whose address phase ends at one of the first three ``hclk`` edges after
  ``hresetn`` rises. A window write that has completed is kept.

After ``pix_rst_n`` ends, window accesses, commits and BIST starts get ERROR
while STATUS ``[9]`` still shows the pixel side in reset. After ``hresetn``
ends, they are held with wait states while STATUS ``[12]`` is set. The outcome
at each port is given in the interface description, section Resets, and the
reasons in the specification, section Resets.

In ``func``, ``bist`` and ``capture`` the constraints bound the assertion path
from each reset pin to one pixel period (12.5 ns or 10.0 ns) and leave removal
untimed. Test mode bypasses the synchronizers, and in a capture the reset pins
clear the registers of their domain directly. In shift both resets are held
high.

Port budgets
============

All budgets are counted from the mean clock arrival at the block's registers,
not from the clock pin. A chip tree that balances its flops to those registers
sees the budgets as written. The input delay is the time spent outside the
block before the pin, and the output delay is the time needed outside after
the pin, with the setup of the receiving register. All minimum delays are
0.0 ns, which means an input may change as early as the clock reaches the
registers. All inputs, the clocks among them, are driven by
``sky130_fd_sc_hd__buf_2``, and all outputs drive 10 fF.

.. list-table::
   :header-rows: 1

   * - Port group
     - Mode
     - Clock
     - Delay, max, 80 MHz grade (ns)
     - Delay, max, 100 MHz grade (ns)
     - Driver or load assumed
   * - ``ahb_*`` inputs
     - all
     - ``hclk``
     - 9.0 in
     - 9.0 in
     - ``buf_2``
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - all
     - ``hclk``
     - 8.0 out
     - 8.0 out
     - 10 fF
   * - ``strobe_tile``, ``strobe_line``
     - all
     - ``pix_clk``
     - 6.0 in
     - 6.0 in
     - ``buf_2``
   * - ``region_code``, ``region_valid``
     - all
     - ``pix_clk``
     - 5.0 out
     - 5.0 out
     - 10 fF
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``shift``
     - ``pix_clk``
     - 12.0 in, 12.0 out
     - 12.0 in, 12.0 out
     - ``buf_2``, 10 fF
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``shift``
     - ``hclk``
     - 12.0 in, 12.0 out
     - 12.0 in, 12.0 out
     - ``buf_2``, 10 fF
   * - ``scan_out[18:0]``
     - ``func``, ``bist``, ``capture``
     - ``pix_clk``
     - 3.75 out
     - 3.0 out
     - 10 fF
   * - ``scan_out[19]``
     - ``func``, ``bist``, ``capture``
     - ``hclk``
     - 6.0 out
     - 6.0 out
     - 10 fF
   * - ``pix_rst_n``, ``hresetn``
     - ``func``, ``bist``, ``capture``
     - asynchronous
     - no budget (see Resets)
     - no budget (see Resets)
     - ``buf_2``
   * - ``test_mode``, ``scan_en``, and ``scan_in`` outside shift
     - all
     - static
     - held by case analysis
     - held by case analysis
     - ``buf_2``

In ``shift`` the AHB, strobe and region ports carry no data, and outside
``shift`` the scan outputs carry none (Brassica-CAR test protocol, sections
Shift and Capture). They keep the budgets in the table so that the registers
behind them stay timed. In ``shift`` these are the functional budgets, and
outside ``shift`` a scan output keeps 30% of its clock's period, the share
that the shift budget takes of the 40 ns shift period.

The constraints hold ``test_mode`` and ``scan_en`` constant in each mode, and
their changes between modes are not timed. ``scan_in`` reaches only the scan
data pins of scan cells and needs no value while ``scan_en`` is 0.

The partition's budgets are met inside the top and need nothing from the chip.
They matter only to whoever times the top again with the partition's views.
All of its ports are on ``pix_clk``, with the same driver and load. The
functional budget is half the pixel period less the setup uncertainty,
rounded down to 0.1 ns, which gives 6.0 ns at 12.5 ns and 4.8 ns at 10.0 ns.

.. list-table::
   :header-rows: 1

   * - Port group
     - Mode
     - 80 MHz grade, in / out (ns)
     - 100 MHz grade, in / out (ns)
   * - ``seq_tile_start``, ``seq_line_start``, ``edge_valid``,
       ``edge_record``
     - all
     - 6.0 in
     - 4.8 in
   * - ``pix_rst_n``
     - ``func``, ``capture`` (held high in ``shift``)
     - 6.0 in
     - 4.8 in
   * - ``cov_valid``, ``cov_bits``, ``status_*``
     - all
     - 6.0 out
     - 4.8 out
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``func``, ``capture``
     - 6.0 in, 6.0 out
     - 4.8 in, 4.8 out
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``shift``
     - 12.0 in, 12.0 out
     - 12.0 in, 12.0 out

Release 1.0 was signed off with a bound of one pixel period in place of the
budgets of the ports that carry no data, and the worst setup paths of its top
ended at those bounds, at +1.52 ns in ``shift`` (run record Pixel period of
10.0 ns on the release layouts). From release 1.1 both grades are timed
with the budgets above. The table gives the worst slacks of the release run,
setup at ss_100C_1v60 and hold at ff_n40C_1v95, over every mode. The
levels' figures are sign-off's. The flat figures are the own flat check's
(``make own-check-flat``), which takes the top with its four partitions and
sign-off's parasitics of both levels, and by which the flat targets are
judged; the worst-path report of the release run (``make own-report-paths``)
reads every figure of the table alike.

.. list-table::
   :header-rows: 1

   * - Level
     - Grade
     - Setup (ns)
     - Hold (ns)
   * - ``brassica_car``
     - 80 MHz
     - +1.467 (``capture``), +1.574 (``func``)
     - +0.119
   * - ``layer_engine``
     - 80 MHz
     - +3.851
     - +0.141
   * - flat
     - 80 MHz
     - +1.438 (``func``), +1.437 (``bist``, ``capture``), +3.485
       (``shift``)
     - +0.119
   * - ``brassica_car``
     - 100 MHz
     - +1.303 (``func``), +1.300 (``bist``), +1.194 (``capture``),
       +2.163 (``shift``)
     - +0.138
   * - ``layer_engine``
     - 100 MHz
     - +2.160
     - +0.138
   * - flat
     - 100 MHz
     - +1.206 (``func``), +1.208 (``bist``), +1.194 (``capture``),
       +2.162 (``shift``)
     - +0.117 (``func``)

The 100 MHz grade keeps its own target of +1.0 ns at the top and flat in
every mode.

The same report gives the ports that carry no data, at ss_100C_1v60 on the
100 MHz grade:

.. list-table::
   :header-rows: 1

   * - Port
     - Top (ns)
     - Flat (ns)
   * - ``ahb_hreadyout`` in ``shift``
     - +25.375
     - +25.336
   * - ``ahb_hresp`` in ``shift``
     - +25.653
     - +25.613
   * - scan outputs in ``func``
     - +1.445
     - +1.292
   * - scan outputs in ``bist`` and ``capture``
     - +1.448
     - +1.317

Hand-off views
==============

Each grade has its own hand-off folder with the views of both levels, named in
the same way. ``make handoff`` writes both folders after ``make signoff``,
and ``make handoff-grade`` writes one grade's folder.

.. list-table::
   :header-rows: 1

   * - Grade
     - Folder
     - Written by
   * - 80 MHz
     - ``build/handoff/``
     - ``make handoff`` or ``make handoff-grade``
   * - 100 MHz
     - ``build/100mhz/handoff/``
     - ``make handoff`` or ``make GRADE=100mhz handoff-grade``

The release run's layouts give both folders (``make handoff`` at commit
162db08). Each holds the GDS,
LEF, Liberty at three corners, the scan- and BIST-inserted netlists,
sign-off's SPEF at three corners and self-contained constraints for every
level, mode and corner, with that grade's partition budgets of 6.0 ns or
4.8 ns. Each constraint file carries its corner's SRAM derate. ``make
handoff`` checked the constraint files of both folders in a fresh timer
session, as at release 1.0, and compared their worst slacks with sign-off's:
all 21 agree within 5 ps at both grades, and each folder is complete with its
``MANIFEST.csv`` (41 files).

The timing views and constraint files of a folder belong to its grade's pixel
period, so the two folders must not be mixed. The chip needs the top's files.
The partition's files serve to time or check the top again, since the top
netlist refers to ``layer_engine`` as a module.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Chip step
   * - ``<level>.gds``
     - merged stream. The top stream holds the four partitions and the eight
       SRAMs and lies wholly inside the die.
     - stream merge, DRC, LVS
   * - ``<level>.lef``
     - abstract: outline, signal and supply pins, antenna data of the signal
       pins, obstruction of the whole outline
     - floorplan, placement, routing
   * - ``<level>_<corner>.lib``
     - timing views at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with port
       arcs and clock insertion delay
     - synthesis, clock tree, static timing with the block as a macro
   * - ``<level>.v``
     - final netlist with scan and BIST, without supply ports
     - flat timing, netlist simulation, test pattern generation
   * - ``<level>.<corner>.spef``
     - parasitics of the final layout from sign-off's extraction, at
       ss_100C_1v60 (max RC), tt_025C_1v80 (nominal) and ff_n40C_1v95 (min RC)
     - flat timing with the netlists
   * - ``<level>.<mode>.<corner>.sdc``
     - self-contained constraints for each level, mode and corner
     - timing the block alone, deriving port constraints for the chip
   * - ``<level>.scan_chains.txt``
     - the cells of each scan chain in shift order
     - test pattern generation, tester set-up
   * - ``MANIFEST.csv``
     - each file with its level, corner or mode, the make target that built
       it, its SHA-256 and the commit
     - checking what was delivered

The constraint files need nothing outside the hand-off folder. They source no
other file, set propagated clocks and give each port delay as a plain number
that holds the arrival of the final clock tree at the budget's reference
register for that corner, early for a minimum and late for a maximum. The
arrival is added to an input delay and taken from an output delay, where it
moves the capturing edge. Each file therefore belongs to one corner, and its
delays count from the clock pin. The crossing exceptions name their endpoints,
as in sign-off. ``make handoff`` reads every file in a fresh timer session with
only the hand-off folder's netlists, views and parasitics, and compares its
slacks with sign-off's (run record "Self-contained hand-off constraints").

The SRAM views come from the PDK's ``sky130_sram_macros`` and are not copied.
That Liberty view limits the transition at the SRAM address and mask pins to
0.04 ns, which no kit cell meets. The block holds those pins to 0.5 ns instead
(Brassica-CAR specification, section Floorplan), and a flat timing run with
the kit's view will report them. In the release run, with the SRAM derate
of each corner, every SRAM pin keeps at least 0.5 ns of setup slack at both
grades, with the worst at the 100 MHz grade, +2.624 ns at an input
(``u_sram_l0_b0`` ``addr0[7]``, ``bist``) and +2.833 ns at a read-data
capture register (``u_collar_l3_b0`` ``dout0_q[28]``, ``bist``). These slacks are estimates, and the
specification, section Speed grades, gives them per grade.

Test access
===========

The block has full scan and a memory BIST. The Brassica-CAR test protocol
gives both procedures.

- ``test_mode`` is 1 from before the first shift to after the last capture,
  and 0 in functional operation and during BIST.
- There are 20 chains of at most 800 flops, each on one clock. Chains
  ``scan_in[4k+3:4k]`` to ``scan_out[4k+3:4k]`` run through ``u_engine<k>``.
  Chains 16 to 18 belong to the top on ``pix_clk`` and chain 19 to the top on
  ``hclk``. The protocol's section Scan gives the lengths.
- The top's chain list holds chains 16 to 19. The partition's list holds its
  chains 0 to 3, which appear in the top as chains ``4k`` to ``4k+3`` of each
  ``u_engine<k>``.
- Test mode holds the SRAM chip selects off, and scan does not cover the
  memories.
- BIST runs March C- on all eight SRAMs at the pixel clock, started and read
  over AHB-Lite (BIST_CONTROL, BIST_RESULT, BIST_FAIL_ADDR_i). The top
  testbench measured 5,167 ``pix_clk`` cycles from the start write to done at
  12.5 ns, and 5,162 at 10.0 ns (run record Top bench at any pixel period),
  which the release run gave again. The protocol check on the 100 MHz
  final netlists reads done after 5,160 cycles (51.60 us). The limit is 8,000
  cycles at both grades.

Estimates
=========

These figures rest on models or assumptions rather than on a full
characterization:

- The SRAM has a typical-only timing view. From release 1.3 the constraints
  derate its delays and checks by factors derived from process, voltage and
  temperature for each corner: late 1.48 and early 0.90 at ss_100C_1v60,
  late 1.10 and early 0.90 at tt_025C_1v80, late 1.10 and early 0.73 at
  ff_n40C_1v95 (run record of the SRAM derate), never less than sign-off's
  10%. Every slack through an SRAM, the SRAM pin slacks
  among them, and any arc of the top's timing views that passes one, is an
  estimate.
- The SRAM power is the figure of the typical view plus an assumed figure for
  each macro, 5 mW at the 80 MHz grade and 6.25 mW at the 100 MHz grade (see
  Power at the workload). The block's power and the top's IR drop are estimates
  for that reason.
- Each layer engine counts in the power of the top with the workload of the
  partition testbench, not with the activity that it sees in the top.
- Power leaves out glitches and was made at the typical corner only.
- The keep-out is a recommendation derived from the layout, not a result.

What was run and what was not
=============================

The measured figures above come from the release run named at the start.
It ran the sign-off of all four levels and the project's own checks on the same
layouts and netlists. Every level gave ``SIGNOFF PASS``, every own check
passed, and ``make handoff`` wrote and checked both folders. The block's own
targets that the run misses are named where their figures stand (port
registers, flat setup at 100 MHz) and in the README's section Status.
Figures named as an earlier release's come from that release's run. For this
note we also read the final DEFs of both tops, the sign-off configurations and
the sign-off reports. The pin positions and wire distances of the section
Outline and pins and of the section Keep-out were read from the release run's
final DEFs with ``scripts/integration_figures.py``.

Not run or not covered:

- No chip-level layout has tried the keep-out, the grid join or the clock
  balancing.
- Layer density was not checked at either level, and no metal fill is drawn.
  Metal fill at chip level will not enter the block, since the abstract
  obstructs the whole outline.
- The DRC of the top treated the partitions and SRAMs as black boxes. The
  partition passed DRC in its sign-off run, and the SRAM is the kit's. DRC of
  the merged chip stream will be the first DRC run over the complete block.
- Only static drop was analysed, with ideal supplies at the feed points.
  Dynamic drop and electromigration were not analysed.
