=============
Top floorplan
=============

The top is built from its macros outward. Data flow west to east in four
horizontal lanes, one for each layer: the west strip with the host side and
the sequencer, the SRAM block, the loader channel, the engine column and the
east strip with the region combiner. Row ``r`` of the SRAM block and partition
``u_engine<r>`` form lane ``r``, with lane 0 at the south. The floorplan stage
reads the SRAM and partition outlines from their LEF views, so the outline
follows the partition when it changes size. The scripts find the macros by
master and name pattern and report every width and height they end with.

The figures below are those of the layout built with the hardened partition
(622.84 x 481.44 um), the 80 MHz grade of release 1.0. The die is
2,381.4 x 2,116.2 um and the core 2,361.2 x 2,094.4 um. The 100 MHz grade
follows the same plan and has the same outline (section 100 MHz grade).

Outline
=======

Widths along a lane, west to east. Every macro position keeps to two sites
(0.92 um, the met4 track pitch), so each width is its setting rounded up to
that grid. The core margin is 10.9 um (four rows) to the south and north.

.. list-table::
   :header-rows: 1

   * - Zone
     - Width (um)
     - Holds
   * - core margin
     - 10.1
     - pins and their wires
   * - west strip
     - 130.6
     - AHB slave, register file, crossings, reset synchronizers, BIST
       controller, sequencer
   * - SRAM column 0
     - 683.1
     - bank 0 of each layer
   * - inner gap
     - 80.5
     - port 1 side pins of column 0, port 0 side pins and clock muxes of
       column 1
   * - SRAM column 1
     - 683.1
     - bank 1 of each layer
   * - loader channel
     - 90.6
     - four edge loaders, one in each lane
   * - engine column
     - 622.8
     - ``u_engine0`` to ``u_engine3``
   * - east strip
     - 70.4
     - region combiner and output registers
   * - core margin
     - 10.1
     -

Heights, south to north. Rows alternate R0 and MX, so the port 1 edges of rows
0 and 1 face each other across one channel, and so do those of rows 2 and 3.
Port 0 faces the outer channels and the channel between rows 1 and 2.

.. list-table::
   :header-rows: 1

   * - Channel
     - Carries
     - Minimum (um)
     - Built (um)
   * - below row 0
     - port 0 of row 0
     - 60
     - 63.3
   * - rows 0 and 1
     - port 1 of rows 0 and 1
     - 70
     - 73.4
   * - rows 1 and 2
     - port 0 of rows 1 and 2
     - 150
     - 156.2
   * - rows 2 and 3
     - port 1 of rows 2 and 3
     - 70
     - 73.4
   * - above row 3
     - port 0 of row 3
     - 60
     - 62.1

Each SRAM row starts at its channel's minimum and moves north until its top
edge lies 0.8 to 1.5 um above a multiple of 6.9 um (the global-route gcell).
SRAM columns in sky130 are known to route in that position, and to overflow
with edges 2.5 and 3.6 um above the line. Before that rounding, which adds up
to 6.9 um to a channel, the stack is
4 x 416.54 + 60 + 70 + 150 + 70 + 60 = 2,076.2 um.

The partition channels are nine whole rows, 24.48 um, under the 25 um limit.
The partition stack is 4 x 481.44 + 3 x 24.48 = 1,999.2 um. It is centred in
the core on the row grid and leaves 46.2 um of rows at the south end and
49.0 um at the north end, more than the 19.0 um that a tap and the 2.7 um halo
need. The core height follows from the SRAM stack, and any height that the
partitions would add beyond it goes to the channel between rows 1 and 2.
Partition centres lie within 36 um of their SRAM row's centre.

These widths replace the first plan's 60 um for the channel between rows 1
and 2 and for the inner gap, 80 um for the port 1 channels and 20 um for the
partition channels. The evidence is under Channel widths below.

Keep-outs and placement guides
==============================

* Every macro has a halo of 2.76 um (six sites) east and west and 2.72 um
  (one row) north and south. Rows end at the halo, and row pieces under
  14 um are removed, because they would get no tap.
* Every macro edge either lies on the core edge or leaves at least 14 um of
  rows.
* Soft blockages cover both open ends of each SRAM channel, 40 um into the
  channel and the 20 um of rows outside it, so the wires that leave a channel
  keep met1 and met3 free there.
* Soft blockages cover the three partition channels. They carry the wires
  between the west half and the east strip (the region table among them), and
  the placer had filled the middle one with sequencer, register file and
  crossing logic.
* For the first global placement, each collar (``u_collar_l<r>_b<b>``) is held
  in a region at its macro's pins: its half of the two neighbouring channels,
  its half of the inner gap, and a 20 um strip along the block's outer edge,
  where column 0 has its port 0 side pins and column 1 its port 1 side pins.
  Each loader (``u_loader<r>``) is held in the loader channel beside its lane.
  The AHB slave, register file, pixel-side bridge, sequencer, BIST controller
  and both reset synchronizers are held in the west strip. Left free, they
  settled in the channel between rows 1 and 2 and took the tracks of the host
  and read data buses there. The placement stage releases all regions after
  the first placement.
* Each port 0 clock mux (its two clock gates and the gate that joins them) is
  placed 6 um outside its macro's ``clk0`` pin, so the muxed clock has no
  trunk of its own. For column 0 that is in the west strip, for column 1 in the
  inner gap.
* Every ``dout0`` and ``dout1`` capture register, with the gates of its scan
  bypass, is placed 8 um outside its SRAM pin after placement. Left to the
  placer, the port 0 registers stood beside the opposite edge of the macro,
  400 um from their pins, and their muxed clock broke the slew limit.

The regions find their cells by instance path, so synthesis keeps the
boundaries of ``mem_collar``, ``edge_loader``, ``ahb_slave``, ``reg_file``,
``host_bridge_pix``, ``tile_sequencer`` and ``bist_ctrl``. This costs about
1,400 cells against a flat synthesis (9,487 against 8,043), all within the
timing margin.

Pins
====

All signal pins are on met3, the lowest horizontal layer above the rails, as
on the partitions.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``pix_clk``, ``hclk``
     - west
     - mid-height, 20 um apart, where the clock trunks start
   * - ``ahb_*``, ``strobe_*``, ``pix_rst_n``, ``hresetn``, ``test_mode``,
       ``scan_en``
     - west
     - a 480 um band at mid-height, in front of the port 0 channel between
       rows 1 and 2, buses in bit order
   * - ``scan_in``, ``scan_out`` [4r+3:4r] and [16+r]
     - west
     - beside SRAM row ``r``, level with partition ``r`` and its chains
   * - ``region_code[47:0]``, ``region_valid``
     - east
     - one pin every 5.44 um, centred on the engine column, bit 0 at the south

Each grade has a table of release 1.1's pin positions
(``flow/settings/pins/``), and from release 1.3 every signal pin stands at its
table position from the floorplan on, so placement, the trunk and routing see
the pins where the layout keeps them. A pin of the east edge keeps its table
height on the die's east edge, which follows the partitions. Until release 1.2
the pin placer put the host band and scan pins inside their bands and the
balance stage moved them to the table after routing (run record of the clock
trunk, sections Pins and Pin decode). The host band and scan pins differ
between the grades. The integration notes give the positions.

The coverage pins of each partition sit in bit order at mid-height on its east
edge. Pixel ``i`` leaves on ``region_code[3i+2:3i]``, so its output pins lie
in the same order, near the mean height of its four coverage inputs.

Each partition input that has a gate in the partition's abstract gets an
antenna diode 4 um outside the partition's edge (124 diodes). The router's own
antenna check counts no wire on a block's pin layer, and sign-off found one
met3 wire into a partition input at a side-area ratio of 408 against 400.

Power grid
==========

Supply nets are ``vccd1`` and ``vssd1``, the SRAM pin names.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Joins
   * - met1
     - horizontal
     - 0.48
     - row
     - cell rails
   * - met4
     - vertical
     - 1.6
     - 27.6 (30 tracks)
     - rails, cut at every macro
   * - met5
     - horizontal
     - 3.2
     - 47.6 (14 tracks)
     - met4 straps, the met4 sides of each SRAM ring, each partition's met4
       straps

Strap centre lines lie on routing tracks. A met5 pair fits inside the rows of
every SRAM channel (47.6 + 3.2 < 60 - 2 x 2.72), and a met4 pair inside every
row piece of 29 um or more, so no channel depends on rails alone. The grid
generator adds short met5 straps in the partition channels.

The met5 straps run from die edge to die edge and are fed at both ends, where
the chip grid joins them. Each end is a pin of its own, a 3.2 um square on
met5: 44 straps and 88 points for each net. The floorplan stage writes the
points to ``power_sources.toml`` in the level's build folder, and the sign-off
configuration repeats them as its ``[power]`` sources. The floorplan check
fails where the two differ.

Drop estimate. A strap fed at both ends and loaded evenly drops
``I x R / 8`` at its middle. With ``R`` = 0.0285 x 2,381 / 3.2 = 21.2 ohm and
250 mW for the whole block spread over 44 straps (3.2 mA each), that is
8.5 mV, 0.47% of 1.8 V, against the top's share of 2.0%. The sign-off drop
analysis with the partitions' own power is the judge. In the release 1.1 run
it gives 0.244% for the 80 MHz top at 5 mW per SRAM and 0.297% for the
100 MHz top at 6.25 mW per SRAM, estimates because the SRAM power is
assumed.

Clock structure
===============

Each clock runs from its west pin on a planned trunk, and the tree builder
builds only the leaves below the trunk's taps. The floorplan stage lays the
trunk before placement (``flow/clock_trunk.tcl``), with its points, cells and
taps in the settings (``flow/settings/brassica_car.tcl``, section CLOCK
TRUNK), and both grades share it.

.. list-table:: ``pix_clk`` trunk (points in um, die coordinates)
   :header-rows: 1

   * - Node
     - Point
     - Cell
     - Drives
   * - ``pix_trunk_port``
     - 14, 1075
     - clkbuf_16
     - both roots, beside the pin
   * - ``pix_trunk_root``
     - 30, 1064
     - clkinv_16
     - the east wire along the channel between rows 1 and 2, the inner gap
       node and the channel's first two taps
   * - ``pix_trunk_east``
     - 800, 1071
     - clkinv_16
     - the loader node and the channel's third tap
   * - ``pix_trunk_loader``
     - 1632, 1071
     - clkinv_16
     - the loader channel's two halves and the east strip
   * - ``pix_trunk_loader_s``, ``_n``
     - 1632, 810 and 1320
     - clkinv_16
     - the four engines' clock pins and the four loader taps
   * - ``pix_trunk_east_strip``
     - 1990, 1056
     - clkinv_16
     - the east strip's tap, over the channel between engines 1 and 2
   * - ``pix_trunk_gap``
     - 858, 1110
     - clkinv_16
     - the inner gap, north and south
   * - ``pix_trunk_channel_s``, ``_n``
     - 858, 527 and 1590
     - clkinv_16
     - four taps along each port 1 channel
   * - ``pix_trunk_root_west``
     - 30, 1085
     - clkinv_16
     - the west strip node and the four port 0 mux drivers
   * - ``pix_trunk_west``
     - 120, 1064
     - clkinv_8
     - the west strip's two taps
   * - ``pix_trunk_mux_west_s``, ``_n``, ``_gap_s``, ``_gap_n``
     - 120 and 858, 1040 and 1090
     - clkinv_8
     - the ``pix_clk`` gate of two port 0 clock muxes each

``hclk`` has a trunk of the same kind: a buffer at the pin, a root, a west
strip node with two taps, a node at x = 440 um with the collars' tap, and
four mux drivers for the ``hclk`` gates of the port 0 clock muxes.

Most nodes are inverters. A clkinv_16 takes about half the delay of a
clkbuf_16 over the same wire (0.21 against 0.39 ns at the slow corner for
650 um of met5), and every sink lies behind an even number of them, which the
floorplan stage checks. A tap inverts where its parent leaves the clock
inverted. The trunk's nets run on met4 and met5 with a rule of double width
(met1 to met4) and double spacing, at every routing step. The 100 MHz grade
keeps six times the spacing on met4, where the loader channel's signal wires
otherwise doubled the coupling of the engines' branch. Routed, they carry
about 0.25 fF/um, half again the placement estimate, so each node drives at
most about 1,000 um of wire. The trunk's cells and nets are dont_touch.

Taps. There are 19 ``pix_clk`` taps (two in the west strip, three in the
channel between rows 1 and 2, four in each port 1 channel, one in each loader
lane and one in the east strip) and three ``hclk`` taps. A register may go to
any tap of its clock whose patterns name it (by instance path), and at the
tree stage it moves to the nearest of them. The engines' clock pins hang on
the loader channel's halves, and each port 0 clock mux takes each clock from
a driver of its own, since the mux and its leaves add about 1.9 ns. The
registers that a mux clocks are placed beside it, so that its leaves stay at
the macro's port 0 edge.

Balance. Every group of sinks (a tap with its leaves, one side of a mux with
its leaves, or an engine's clock pin, whose flops lie the view's insertion
delay behind it) is brought to one arrival for its clock by delay cells laid
in front of the group's root pin (clkdlybuf4s50, 25 and 15, clkbuf_2 and 1).
The engines' pins set the ``pix_clk`` arrival, since the partitions' flops
lie 1.78 ns behind them. The tree stage balances on a global route of the
placed design. The balance stage, between routing and finish, measures every
group again on the routed layout's extraction and takes out, adds or swaps
delay cells, in up to four rounds with incremental routes. A step back to a
chain of cells that a group has had before, in the same order, is priced by
that chain's measurement, and after the last round each group that ended
further from its target than with an earlier chain gets the best measured
chain back in its order. The order counts because only the chain's first cell
takes the trunk's slow edge. Only then do
the routed timing repairs run, so that setup and hold are repaired against
the clocks as they stay.

Delay budget. The specification (section Trunk delay budget) derives the
budget from the 4.0 ns mean arrival target and the partitions' insertion
delay. The table gives it with the arrival of the clock's rising edge at each
node's output, from sign-off's parasitics without the OCV derate, on the
layouts of the release 1.2 run (``make clock-figures``; every node and tap, at all
three corners, is in ``runs/excerpts/clock_figures_release_1_2.txt``).

.. list-table:: Trunk delay at ss_100C_1v60 (ns, nominal)
   :header-rows: 1

   * - Node output
     - Budget
     - 80 MHz
     - 100 MHz
   * - ``pix_trunk_port``
     - 0.40
     - 0.388
     - 0.384
   * - ``pix_trunk_root``, ``pix_trunk_root_west``
     - 0.80
     - 0.623, 0.767
     - 0.755, 0.780
   * - ``pix_trunk_east``, ``_gap``, ``_west`` and the four mux drivers
     - 1.30
     - 1.131 to 1.261
     - 1.151 to 1.241
   * - ``pix_trunk_loader``, ``_channel_s``, ``_channel_n``
     - 1.70
     - 1.614 to 1.698
     - 1.579 to 1.609
   * - ``pix_trunk_loader_s``, ``_n`` (the engines' pins), ``_east_strip``
     - 2.00
     - 1.884 to 1.912
     - 1.846 to 1.863
   * - taps, after their balance delay
     - the engines' arrival less the leaves
     - 2.693 to 3.531
     - 2.584 to 3.326
   * - ``hclk_trunk_port``, ``_root``, ``_west``, ``_east1``
     - none set
     - 0.338 to 0.862
     - 0.336 to 0.879
   * - ``hclk`` taps, after their balance delay
     - none set
     - 2.346 to 2.434
     - 2.101 to 2.415

Channel widths
==============

We chose the channel widths in trials before the partition was hardened, on a
netlist of 8,806 cells and a stand-in abstract of 640.3 x 495.0 um, with a
0.2 adjustment on met1 to met5. The first trial used the widths of the first
plan. It overflowed by 20,622 tracks, most of it in the channel between rows
1 and 2 (7,855), over the SRAMs (7,104) and in the inner gap (4,419). That
channel carries the port 0 pins of four macros and the host write bus, the
BIST bus and the read data of those four collars, where an outer channel
serves two. The port 1 channels stayed under 200 tracks at 80 um and under 10
at 70 um.

.. list-table::
   :header-rows: 1

   * - Rows 1 and 2 (um)
     - Inner gap (um)
     - Port 1 (um)
     - Partition channel (um)
     - Overflow (tracks)
   * - 60
     - 60
     - 80
     - 21.8
     - 20,622
   * - 94
     - 60
     - 80
     - 21.8
     - 3,693
   * - 129
     - 80
     - 80
     - 21.8
     - 395
   * - 156
     - 80
     - 70
     - 24.5
     - 349

Runs with these widths and other met5 strap pitches differed by a few hundred
tracks, so only the first two steps are clear effects.

Results
=======

On the hardened partition, the global router reports its overflow against
the capacity that is left after each layer's adjustment. Every gcell edge
counted there still had free tracks, and with no adjustment nothing
overflows. The run record of the first pass gives the full history.

.. list-table::
   :header-rows: 1

   * - Step
     - Over adjusted capacity (tracks, edges)
     - Where
   * - partition's adjustments (0.6, 0.45, 0.2, 0.15, 0.15)
     - 33,536, 14,707
     - channel between rows 1 and 2 (22,014), port 1 channels, middle
       partition channel
   * - 0.2 on every layer, host units in the west strip, partition channels
       blocked for placement
     - 2,104, 1,721
     - channel between rows 1 and 2, port 1 channels
   * - as above, with the 124 partition input diodes
     - 2,764, 2,277
     - as above
   * - as above, with the SRAM capture registers beside their pins
     - 5,252, 4,159
     - as above, and at the SRAM edges

Detailed routing finished with no violation in each case.

* Cells fill 15.5% of the rows beside the macros after placement of release
  1.0's final layout (floorplan check in the run record of the top's first
  pass). The west strip and the loader channel have room for the 13,000 cells
  of the first estimate.
* The grid generator warns where a met5 strap overlaps the end of a met4
  strap by less than a via (about 80 places at halo edges). Those met4
  pieces are joined through other straps.

100 MHz grade
=============

The 100 MHz grade uses this floorplan as it stands. Its top has the same
lanes, SRAM rows, channels, halos, regions and pin edges, and its partitions
have their pins on the same edges. The first 100 MHz partition layout met
10.0 ns in the outline of release 1.0 at 54% utilization, and the final one
keeps that outline with its spare cells at 54.5% (Brassica-CAR specification,
sections Speed grades and Spare cells).

The final outlines of the release 1.1 run are unchanged from release 1.0.

.. list-table::
   :header-rows: 1

   * - Level, 100 MHz grade
     - Die (um)
     - Core (um)
     - Die area (um2)
     - Goal (um2)
   * - ``layer_engine``
     - 622.84 x 481.44
     - 617.32 x 476.00
     - 299,860
     - 315,000
   * - ``brassica_car``
     - 2,381.42 x 2,116.16
     - 2,361.18 x 2,094.40
     - 5,039,466
     - 5,100,000

The partition did not grow, so the top did not widen. Its partition channels
are 24.48 um as at the 80 MHz grade, and its feed points are those of the
80 MHz grade. The floorplan check passes on the 100 MHz top (channels, pin
sides, orientations, feed points, chains).

The growth rule stays in the plan. If the partition grows, it grows in height
first. Up to about 495 um the partition stack still fits the present core with
the 19.0 um of rows that a tap and the halo need at each end, so the top's
height, channels and SRAM rows do not change. Beyond that height the partition grows in width instead.
The top then widens only by the partitions' added width, in the engine
column, and by at most 15 um for its strips. The Brassica-CAR specification,
section Outline of the 100 MHz grade, gives the limits of this growth against
the outline goals.

Release 1.3
===========

The gated partition is smaller, so its core is 1,200 sites by 175 rows
(552.00 x 476.00 um, die 557.52 x 481.44 um) at the same 54%, at both grades.
The top's widths and heights follow from the macros as above, with the engine
column 65.3 um narrower: the die is 2,316.10 x 2,116.16 um (4,901,224 um2)
and the core 2,295.86 x 2,094.40 um. The heights, the SRAM rows, the channels
and the partition channels do not change.

The trunk's nodes and taps and the spare clusters of the top are written
against anchors that the floorplan finds from the placed macros and the core
(``flow/anchors.tcl``), not as die coordinates, so they move with the outline.

.. list-table::
   :header-rows: 1

   * - Anchor
     - Found from
   * - ``core_x0``, ``core_x1``, ``core_y0``, ``core_y1``
     - the core box
   * - ``column0_x0`` to ``column1_x1``
     - the boxes of SRAM banks 0 and 1 of every layer
   * - ``row0_y0`` to ``row3_y1``
     - the boxes of each layer's two SRAMs
   * - ``lane0_y`` to ``lane3_y``
     - the centre of each partition
   * - ``engine_x0``, ``engine_x1``, ``engine_x``
     - the engine column's box and centre
   * - ``gap_x``, ``loader_x``, ``east_x``
     - the middle of the inner gap, the loader channel and the east strip
   * - ``south_y``, ``middle_y``, ``north_y``
     - the middle of the port 1 channel of rows 0 and 1, the port 0 channel of
       rows 1 and 2, and the port 1 channel of rows 2 and 3

Each point of the settings is an expression of these anchors, such as
``{$loader_x - 0.8} {$middle_y + 12.3}``, which gives release 1.2's point
within 1 um on release 1.2's outline. The table of trunk points above gives
those points.

Each SRAM port gate stands 6 um outside its clock pin, port 0's with its mux,
at the end of the SRAM's leaf. The tree builder builds the trees below the
gates first and then the taps' and the muxes' trees, which count the time
behind each gate. The top's ``pix_clk`` groups are balanced 0.18 ns (80 MHz)
and 0.175 ns (100 MHz) below the engines' group, because the gated partitions'
flops lie 2.08 ns (80 MHz) and 2.31 ns (100 MHz) behind their clock pin
(specification, section Trunk delay budget).
