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
     - port 1 side pins of column 0, port 0 side pins and clock switches of
       column 1
   * - SRAM column 1
     - 683.1
     - bank 1 of each layer
   * - loader channel
     - 90.6
     - four edge loaders, one in each lane
   * - engine column
     - ``w`` of the partition
     - ``u_engine0`` to ``u_engine3``
   * - east strip
     - 70.4
     - region combiner and output registers
   * - core margin
     - 10.1
     -

With the partition at 640.3 x 495.0 um the core is 2,378.7 um wide and the
die 2,398.9 um. A partition of 660.6 x 478.7 um gives 2,419.1 um.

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
At 495.0 um a partition stack is
4 x 495.0 + 3 x 24.5 = 2,053.6 um. The stack is centred in the core, and the
core grows where that would leave fewer than 19.0 um of rows at its ends
(14 um for a tap and the 2.7 um halo, in whole rows). Any height that the
partitions add beyond the SRAM stack goes to the channel between rows 1 and
2. Both partition sizes above give a core 2,094.4 um high and a die
2,116.2 um high.

A partition centre lies within 29 um of its SRAM row's centre at
640.3 x 495.0 um, and within 37 um at 660.6 x 478.7 um.

Keep-outs and placement guides
==============================

* Every macro has a halo of 2.76 um (six sites) east and west and 2.72 um
  (one row) north and south. Rows end at the halo, and row pieces under
  14 um are removed, because they would get no tap.
* Every macro edge either lies on the core edge or leaves at least 14 um of
  rows. The partitions touch the core edge only when the engine column is the
  taller stack.
* Soft blockages cover both open ends of each SRAM channel, 40 um into the
  channel and the 20 um of rows outside it, so the wires that leave a channel
  keep met1 and met3 free there.
* For the first global placement, each collar (``u_collar_l<r>_b<b>``) is held
  in a region at its macro's pins: its half of the two neighbouring channels,
  its half of the inner gap, and a 20 um strip along the block's outer edge,
  where column 0 has its port 0 side pins and column 1 its port 1 side pins.
  Each loader (``u_loader<r>``) is held in the loader channel beside its lane.
  The placement stage releases these regions after the first placement.

The regions find their cells by instance path, so synthesis must keep the
``mem_collar`` and ``edge_loader`` boundaries. In a flat netlist only the
registers carry the path, and the logic between them is kept out of the
regions.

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

The coverage pins of each partition sit in bit order at mid-height on its east
edge. Pixel ``i`` leaves on ``region_code[3i+2:3i]``, so its output pins lie
in the same order, near the mean height of its four coverage inputs.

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
met5, and the floorplan stage writes the same points as ``[power]`` sources
(``power_sources.toml`` in the level's build folder): 44 straps and 88 points
for each net.

Drop estimate. A strap fed at both ends and loaded evenly drops
``I x R / 8`` at its middle. With ``R`` = 0.0285 x 2,399 / 3.2 = 21.4 ohm and
250 mW for the whole block spread over 44 straps (3.2 mA each), that is
8.5 mV, 0.47% of 1.8 V, against the top's share of 2.0%. The 250 mW is an
assumption, with each SRAM at 5 mW. The sign-off drop analysis with the
partitions' own power is the judge.

Trial results
=============

The figures below rest on a trial netlist of the top (8,652 cells, 93,000 um2
of cells, partitions as black boxes) and on a stand-in abstract of the
partition: a rectangle with its pins on the west and east edges and met4
supply straps. They are estimates until the hardened partition's abstract is
in place. The trial ran the floorplan, the first global placement inside the
regions, the release of the regions, an incremental placement,
legalization and a global route with a 0.2 adjustment on met1 to met5.

.. list-table::
   :header-rows: 1

   * - Check
     - 640.3 x 495.0 um
     - 660.6 x 478.7 um
   * - die (um)
     - 2,398.9 x 2,116.2
     - 2,419.1 x 2,116.2
   * - macros inside the die, on grid, apart, planned orientation
     - pass
     - pass
   * - pins on planned edge and layer (137 west, 49 east)
     - pass
     - pass
   * - supply nets whole (``check_power_grid``)
     - pass
     - pass
   * - legal placement (``check_placement``)
     - pass
     - pass
   * - every cell and row within 15 um of a tap
     - pass
     - pass
   * - global-route overflow, whole die (tracks, gcells)
     - 586, 309
     - 402, 198
   * - overflow at the channel mouths
     - 0
     - 0
   * - overflow in the channel between rows 1 and 2
     - 219
     - 52
   * - tightest area
     - 136%, middle partition channel
     - 146%, middle partition channel

We chose the channel widths in earlier trials on a netlist of 8,806 cells
(two status inputs still open in the top's RTL) with the 640.3 x 495.0 um
abstract. The first used the widths of the specification, section Floorplan:
60 um for the channel between rows 1 and 2 and for the inner gap, and 80 um
for the port 1 channels. They overflowed by 20,622 tracks, most of it in that
channel (7,855), over the SRAMs (7,104) and in the inner gap (4,419). That channel carries the port 0 pins of four
macros and the host write bus, the BIST bus and the read data of those four
collars, where an outer channel serves two. The port 1 channels stayed under
200 tracks at 80 um and under 10 at 70 um.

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

The remaining overflow lies where the 48 bits of the region table cross from
the sequencer in the west strip to the combiner in the east strip, through
the partition channel between lanes 1 and 2 (the partition channels may not
exceed 25 um), and in the channel between rows 1 and 2, where much of the host
logic joins the collars.

Open points
===========

* The strips are sized for the 13,000-cell estimate of the top. In the trial
  the cells fill about 5% of the west strip, 11% of the loader channel and 6%
  of the east strip. The strips can shrink once the top's RTL and scan are
  final.
* The grid generator warns where a met5 strap overlaps the end of a met4
  strap by less than a via (about 80 places at halo edges). Those met4
  pieces are joined through other straps.
* The trial does not cover the clock tree, repair or detailed routing, and
  the drop figure is a hand estimate.
