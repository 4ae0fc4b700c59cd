==========================
Brassica-CAR specification
==========================

Brassica-CAR is the care-area rasterizer of the wafer-inspection image
processor. It renders four care-area layers for one tile of 2,048 x 512 pixels
at a time and gives a 3-bit region code for every pixel, 16 pixels in every
cycle of the pixel clock. It is built in two speed grades from the same RTL,
80 MHz (1.28 Gpixel/s) and 100 MHz (1.6 Gpixel/s).

The host writes each layer's edges as sorted 32-bit records over AHB-Lite into
a ping-pong pair of 512 x 32 SRAMs per layer, and commits a loaded bank. Four
copies of one hardened partition, the layer engine, turn the records into
coverage bits line by line. The top folds the four bits of each pixel into a
region code through a programmable table. The design is built in sky130hd and
timed at ss_100C_1v60 for setup, with hold also at ff_n40C_1v95.

Ports, registers and the outcome of every collision are specified in the
Brassica-CAR interface description. This note covers the design behind them.


Levels and clocks
=================

We harden the layer engine once and place it four times. Everything else is
logic of the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Routing layers
   * - top
     - ``brassica_car``
     - one
     - met1 to met5
   * - partition
     - ``layer_engine``
     - ``u_engine0`` to ``u_engine3``
     - met1 to met4

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``pix_clk``
     - 12.5 ns (80 MHz grade) or 10.0 ns (100 MHz grade)
     - sequencer, loaders, engines, combiner, BIST controller, SRAM port 1,
       SRAM port 0 during BIST and in test mode
   * - ``hclk``
     - 20.0 ns (50 MHz), asynchronous to ``pix_clk``
     - AHB-Lite slave, register file, host ends of the crossings, SRAM port 0
       in functional mode

Setup uncertainty is 0.4 ns and hold uncertainty 50 ps in every mode. In scan
shift both clock ports run at 25 MHz (40 ns) under the same clock names.

Clocks are derived only inside the ``clock_gate`` and ``clock_mux`` wrappers,
which pass the clock by a continuous assignment. No clock comes from a register
output. Data that crosses between a root clock and its gated or muxed copy then
settles in the same order in every simulator, and the RTL does not depend on
the order of events between ``hclk``, ``pix_clk`` and the port 0 clock of the
SRAMs.

The supply nets are ``vccd1`` and ``vssd1`` at both levels.


Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - What runs
   * - ``func``
     - 0
     - rendering and host access, SRAM port 0 on ``hclk``
   * - ``bist``
     - 0
     - March C- at the pixel clock on all eight SRAMs, port 0 on ``pix_clk``.
       The host side stays on ``hclk`` and can poll.
   * - ``shift``
     - 1
     - scan shift at 25 MHz with ``scan_en`` at 1, both clocks pulsing
   * - ``capture``
     - 1
     - scan capture with ``scan_en`` at 0, ``pix_clk`` at its functional
       period or ``hclk`` at 50 MHz, exactly one of the two pulsing in any one
       capture

The partition has ``func``, ``shift`` and ``capture`` only. During BIST the
engines stay in their functional configuration and see no line starts. The
constraints are written per mode. In ``capture`` the two clocks are
asynchronous to each other, which holds only because a capture never pulses
both (see the Brassica-CAR test protocol, section Scan).


Data flow and units
===================

The data flow runs west to east: AHB-Lite slave and register file, SRAMs with
their collars, edge loaders, layer engines, region combiner.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
   * - ``u_pix_reset_sync``, ``u_host_reset_sync``
     - ``reset_sync``
     - ``pix_clk``, ``hclk``
     - two-flop reset synchronizers, bypassed in test mode
   * - ``u_ahb_slave``
     - ``ahb_slave``
     - ``hclk``
     - AHB-Lite slave with wait states, drives the SRAM port 0 host bus
   * - ``u_reg_file``
     - ``reg_file``
     - ``hclk``
     - registers and the host end of every crossing
   * - ``u_host_bridge_pix``
     - ``host_bridge_pix``
     - ``pix_clk``
     - pixel end of every crossing
   * - ``u_tile_sequencer``
     - ``tile_sequencer``
     - ``pix_clk``
     - strobes, line counter, bank ownership
   * - ``u_loader0`` to ``u_loader3``
     - ``edge_loader``
     - ``pix_clk``
     - reads a layer's bank through port 1 and streams records to its engine
   * - ``u_engine0`` to ``u_engine3``
     - ``layer_engine``
     - ``pix_clk``
     - active-edge table and span fill (hardened partition)
   * - ``u_collar_l{0..3}_b{0,1}``
     - ``mem_collar``
     - ``pix_clk``, ``hclk``
     - port multiplexers, port 0 clock select, capture and compare registers,
       observation registers
   * - ``u_sram_l{0..3}_b{0,1}``
     - ``sram_512x32``
     - port 0 muxed, port 1 ``pix_clk``
     - wrapper of ``sky130_sram_2kbyte_1rw1r_32x512_8`` (instance
       ``u_macro``)
   * - ``u_bist_ctrl``
     - ``bist_ctrl``
     - ``pix_clk``
     - one March C- sequencer for all eight SRAMs
   * - ``u_region_combiner``
     - ``region_combiner``
     - ``pix_clk``
     - table lookup and output registers at the east edge

SRAM index ``i = 2*layer + bank`` names ``u_sram_l{i/2}_b{i%2}`` in every bit
vector of the design and the register map.

The host ends of the crossings sit in ``reg_file`` and their pixel ends in
``host_bridge_pix``. Commit, configuration and BIST start cross as four-phase
request and acknowledge with held data. Ownership and status cross back as
levels through two-flop synchronizers, and events as toggles. The interface
description, section Crossings, gives the scheme.


Edge records and the fill rule
==============================

The record format is given in the interface description, section Edge records.
An edge covers lines ``start_line`` to ``start_line + length - 1``. On line
``start_line + k`` its crossing column is:

* vertical: ``start_col``
* +45 degrees: ``min(start_col + k, 2048)``
* -45 degrees: ``max(start_col - k, 0)``
* right boundary: 2,048 on every line

The host clips every polygon to the tile, drops horizontal edges and writes
each layer's records sorted by start line. A right-boundary record stands for a
vertical edge at column 2,048, which the 11-bit column field cannot hold.

Pixel ``c`` (0 to 2,047) of a layer on a line is covered when the number of
active edges with ``x <= c`` is odd. This is pixel-centre sampling with ties to
the right. Two abutting polygons share an edge, which toggles the shared column
on for one and off for the other, so there is neither gap nor overlap.
Polarity is not used by the fill.

* x is held as a 12-bit value from 0 to 2,048 and saturates at both ends at
  every step. An angled edge that leaves the tile on the left stays at 0 and
  toggles from column 0. One that leaves on the right stays at 2,048.
* An edge at x = 2,048 toggles no pixel but counts for the line's parity.
* A line is odd when the number of its active edges, right-boundary edges
  included, is odd. An odd line is flagged, because it shows an unclosed
  polygon.
* An edge whose ``start_line + length`` exceeds 512 is malformed. It is drawn
  down to line 511 and dropped there, with no flag.

The region code of a pixel is ``table[{L3, L2, L1, L0}]``, one of 16 entries of
3 bits. The reset table gives layer 3 the highest priority: bit 3 set gives 4,
otherwise bit 2 gives 3, bit 1 gives 2, bit 0 gives 1, and no layer gives 0.


Layer engine
============

The engine is sized by ``ACTIVE_EDGES`` in the package (allowed 40 to 64). The
plan started at 48. Trial synthesis gave 10,800 cells at 48 entries and
14,700 at 64, so we set 64, the value nearest the estimate of 15,000 cells an
engine (see the run records, trial synthesis). It is never overridden at
instantiation, and the throughput condition follows it: no layer has more than
64 active edges or 24 new edges on a line. Every functional input is registered at the
partition boundary and every functional output leaves straight from a
register.

Working table
-------------

The table holds ``ACTIVE_EDGES`` entries of valid, x (12 bits), remaining
length (9 bits) and slope. At every line start all entries act in parallel:

* the fill bank loads valid and x of every entry, which is the state of the
  line that starts now
* in the same cycle every entry steps to the next line's state: an entry with
  remaining length 0 retires, the others decrement the remaining length and
  step x with saturation
* at the start of line 511 every entry retires, so nothing continues past the
  tile

Records for the next line arrive one a cycle, never in the cycle of the
registered line start nor in the cycle after it. Each goes into the lowest free
entry with x set to ``start_col`` (2,048 for a right-boundary record) and
remaining length set to ``length - 1``. A record that finds no free entry is
dropped and the overflow status pulses for one cycle.

A tile start without a line start abandons a partly inserted tile. It clears
every valid bit in one cycle.

Fill bank and span fill
-----------------------

After each line start the engine gives exactly 128 consecutive spans of 16
coverage bits, span 0 first, with bit ``i`` of span ``s`` for column
``16*s + i``. The fill runs in two stages.

* F1 works on groups of eight entries. An entry matches span ``s`` when it is
  valid and ``x[11:4] == {0, s}``, and then sets toggle bit ``x[3:0]`` of its
  group's 16-bit partial word. Because the compare uses all 12 bits, x = 2,048
  matches no span.
* F2 XORs the ``ACTIVE_EDGES/8`` partial words into 16 toggles. Coverage bit
  ``i`` is the carry XOR the toggles 0 to ``i``. The carry is 0 at span 0 and
  takes the XOR of all 16 toggles after every span.

We group by eight so that only eight 16-bit partial words reach the final parity
trees. Each group is placed as a cluster next to its entries, which keeps the
64-to-16 fan-in from congesting at 54% utilization. The lowest-free-entry
search over 64 entries and the 16 parity trees set the cycle, and both are
split by group. Each group keeps a registered index of its lowest free entry,
and a priority pick across the groups chooses the entry for a record. Each
stage is kept to about 8 ns of logic at the slow corner, which leaves room for
the scan flops and the 0.4 ns uncertainty.

Each group also takes its own registered copy of the line start, flush and
line 511 retire controls, loaded from the partition's input pins in the same
cycle as the input register. A single register driving the enables of all 64
entries missed the cycle (see the run records, trial synthesis). The free index
is computed from the occupancy before the retirements of a line start, which
is why no record may arrive in the registered line start cycle or the one
after it.

The odd-line check counts the valid fill-bank entries and pulses once for a
line whose count is odd. ``status_busy`` is 1 while any working entry is valid
or a line is being filled.


Tile sequencing and bank ownership
==================================

Lines
-----

The sequencer registers the two strobes and turns an accepted line strobe into
a line start for the engines, loaders and combiner path. It counts lines 0 to
511 from the tile start. A tile strobe comes together with the line strobe of
its line 0.

* A line strobe less than 128 cycles after the last accepted one is ignored and
  flagged as early.
* A line strobe with no tile active is ignored and flagged as outside. Line
  strobes after the line 511 strobe and before the next tile strobe are
  outside.
* A tile strobe without a line strobe is ignored and flagged.
* A tile strobe is accepted when no tile is active, or when the active tile has
  passed its line 511 strobe and the line strobe with it is not early.
  Otherwise it is ignored and flagged, which covers a doubled tile strobe and
  one in mid-tile.
* A tile is active from its accepted tile strobe until 128 cycles after its
  line 511 strobe, when the last fill has finished.

Banks
-----

Ownership is kept on the pixel side, one owned bit per SRAM.

#. The host writes a bank of four SRAMs and commits it with the edge counts.
   From the commit write on, the host side locks that bank.
#. The pixel side takes the commit whole, marks its four SRAMs owned and holds
   it as the pending bank. The pending level crosses to the host side through
   a two-flop synchronizer (``STATUS[14]``). It is set before the commit
   handshake ends, so it reads 1 before ``STATUS[8]`` falls unless the bank
   has been taken by then. The host side refuses a COMMIT while it sees a bank
   pending, so at most one bank is pending and no commit replaces it.
#. While no other bank is taken, the pending bank is taken at once when no
   tile is active or the active tile has passed its line 511 strobe, otherwise
   at the line 511 strobe of the active tile. The loaders then start on the
   taken bank with line 0 as their target. At a tile's line 511 strobe its
   rendered bank is released (owned bits cleared), whether or not a bank is
   pending. The working table is empty after line 511's step, so line 0 loads
   during line 511 and tiles follow each other with no gap. No bank is taken
   while a tile strobe is at the strobe pins or in their input register, so a
   tile strobe always meets a settled taken bank and settled ready flags.
#. A taken bank is bound to the first accepted tile strobe after it was taken.
   The tile renders the bank if all four loaders' registered ready flags are
   set in the cycle in which its strobe is at the pins. With the take at edge
   ``t`` (the edge that loads ``ld_start``), a tile strobe sampled by the
   strobe input register at edge ``t + 128`` therefore renders line 0 only if
   it holds at most 122 records ahead of a later one, one fewer than a line of
   128 cycles sends otherwise. A take at a line 511 strobe loads ``ld_start``
   with the line start, one edge after the strobe input register samples the
   strobe, so the tile strobe 128 cycles later renders line 0 only with at
   most 121 records ahead of a later one.
#. Otherwise the tile renders empty. ``region_valid`` comes for every line as
   usual with all coverage 0 (every pixel gets table entry 0), the underrun
   flag is set, and a taken but
   unprepared bank is released unused (loaders aborted, engines flushed). The
   next tile therefore never shows the polygons of a tile that missed its
   strobe. A tile strobe with no bank taken renders an empty tile in the same
   way.

A committed bank is released only by the tile that renders it (at its line
511 strobe), by a tile strobe that finds it unprepared, or by ``pix_rst_n``.
BIST releases every bank as well, but it starts only with no bank owned.

The flush of an unprepared bank is decided one cycle ahead, from the strobe
pins rather than the strobe input register. The sequencer then sends
``seq_tile_start`` alone in the cycle before the tile's line 0 start, which
clears the partial inserts in the engines, and aborts the loaders in the same
cycle. Between the two cycles only the line spacing can change whether the
tile strobe is accepted, and the sequencer predicts it from its spacing
counter. A BIST start cannot intervene, because a taken bank is owned and the
sequencer is then not idle.

The strobe pins reach the sequencer's registers only through their AND, a tile
strobe at the pins: a flush needs it and a take needs its absence. The next
state of each register that depends on it (the owned bits, the pending and
taken bank, ``seq_tile_start``, ``ld_start`` and ``ld_abort``) is formed for
both of its values from registered state alone, and the AND selects one in a
multiplexer that synthesis keeps as a level of its own (``tile_pin_select``).
The pins' path into these registers is then the input buffer, the AND and one
multiplexer, within what the strobes' input budget leaves of the pixel period
(4.0 ns of 10.0 ns at the 100 MHz grade). The select changed no behaviour and
no register of release 1.1, as the equivalence check of release 1.2's top
netlist against release 1.1's RTL showed.

The empty tile keeps the latency and the 128 blocks per line of a normal tile.
The engines run as usual, and the combiner forces every layer bit to 0 at its
lookup stage from the tile's first block on (``render_empty``), so every pixel
gets table entry 0 whatever the engines hold.

A commit that reaches the sequencer while a tile strobe is on its way (from
the cycle before it is at the strobe pins to the cycle in which it is
accepted) becomes the pending bank, and the tile strobe sees the state before
the commit. The commit is then taken at that tile's line 511 strobe and bound
to the next tile.

Strobes are ignored and flagged while BIST runs or a BIST start is being
accepted. The sequencer and the BIST controller decide on the same idle level
(no tile active and no SRAM owned), so a BIST start that meets a strobe in the
same cycle wins, and one that meets a busy sequencer is refused. A commit that
reaches the pixel side while BIST runs or a start is being accepted is
dropped. The host checks make this impossible, and the rule is kept as a
safeguard.

Edge loader
-----------

Each loader reads its bank through port 1, one record a cycle, from address 0
up to ``count - 1``. Its target line is 0 when a bank is taken and increments
at every line start, so during line ``y`` it streams the records of line
``y + 1``.

* A record whose start line equals the target is sent.
* A record with a larger start line is not stored. The loader parks: it drops
  the reads behind the record and reads it again after the next line start.
  The loader therefore needs no record queue.
* A record that arrives in the cycle of a line start is read again as well,
  because the target changes at that edge.
* A record whose start line is smaller than that of the last record not
  dropped as an order error is an order error and is dropped.
* A record that is not an order error but starts before the target is late
  and is dropped. So is a record that is still in the loader's output
  register when the line starts.

Counts above 512 are taken as 512. A loader is ready when it has parked on a
record that starts after the target line, or when it has decided all
``count`` records. The read data come from the collar's capture register two
cycles after the registered read address.

After a line start the loader's reads resume one cycle later, and the first
record reaches its output register after the read pipeline. With line starts
``N`` cycles apart the loader decides ``N - 4`` records in a line, the last of
them late if it is sent, so it sends at most ``N - 5`` (123 at 128 cycles).
After a take it starts with the same delay.

Region combiner
---------------

The combiner registers the four coverage words, looks up the code of each of
the 16 pixels and registers ``region_code`` and ``region_valid`` at the east
edge. ``region_valid`` follows engine 0's ``cov_valid``, because all four
engines run in lockstep.

The pixel side keeps the last received region table as pending. Every block
of one tile is coded with one table, so the switch takes effect when the
tile's first block reaches the lookup stage, not at the sequencer, because the
last blocks of the previous tile are still in the pipeline for a few cycles
after its fill ends. The sequencer delays an accepted tile start by six cycles
and loads the applied table and ``render_empty`` at edge 8 of the latency
table, together with the tile's first coverage word in the combiner input
register. While no tile is active a pending table is applied 134 cycles after
the last accepted line strobe, so the last lookup of that line (edge 136) still
uses the old table.

The combiner drives ``region_code`` to 0 outside valid blocks from the first
``pix_clk`` edge after ``pix_rst_n`` asserts, so the port shows no unknown
value after reset. ``region_valid`` clears at once with the reset, and
``region_code`` keeps its last code until that edge, because its register has
no reset.


Latency
=======

A line strobe sampled by the input register at edge ``n`` gives a first
``region_valid`` that the receiver samples at edge ``n + L``. The defect
detector's image delay is matched to ``L``, which must not exceed 13. We plan
``L`` = 10 and keep three cycles for repeaters.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 1
     - strobe input register
   * - 2
     - sequencer line start
   * - 3
     - partition input register
   * - 4
     - fill bank load, span 0
   * - 5
     - F1 partial parity
   * - 6
     - F2 coverage bits
   * - 7
     - partition output register
   * - 8
     - combiner input register
   * - 9
     - region table lookup
   * - 10
     - ``region_code`` output register

The output register loads at edge 10 and the receiver samples it at edge 11,
so ``L = 11 - 1 = 10``. ``L`` is counted in cycles, so it is the same at both
speed grades. The top testbench measures the same ``L`` at every pixel period
from 10.0 to 12.5 ns (see the project README, section Targets and results, and
the run record Top bench at any pixel period).


Throughput
==========

Every accepted line strobe gives exactly 128 consecutive blocks with
``region_valid`` high. With line strobes 128 cycles apart that is
16 x 80 MHz = 1.28 Gpixel/s at the 80 MHz grade and 16 x 100 MHz =
1.6 Gpixel/s at the 100 MHz grade. A tile takes 512 x 128 = 65,536 cycles
(819.2 us at 12.5 ns, 655.4 us at 10.0 ns), and the rate holds across tile
boundaries because the next bank loads during line 511.
Only the first tile after idle must wait for its line 0, which is ready within
128 cycles after the pixel side takes the bank. While no tile is active and no
bank is owned, the pixel side takes a committed bank before ``STATUS[8]``
falls, so a first tile strobe 128 or more ``pix_clk`` cycles after
``STATUS[8]`` reads 0 renders it (line 0 within the throughput condition).

The rate and the output are exact while no layer has more than
``ACTIVE_EDGES`` active edges or more than 24 new edges on a line. The loader
can send at most 123 records in a line of 128 cycles (see Edge loader), so a
busier line still loads in most cases. Records that miss their line are
dropped as late and flagged, and records beyond the table's capacity are
dropped as overflow and flagged. The output rate never falls, and the
reference model with the engine's capacity and insert order predicts the
coverage in both cases.


Memories and test
=================

The eight SRAMs are ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x 416.5 um).
Only a typical Liberty model exists for them, and they give read data after the
falling edge of their clock. Port 0 (read and write) takes host writes and
read-back on ``hclk`` and BIST on ``pix_clk``. Port 1 (read only) feeds the
loader on ``pix_clk``.

Collar
------

Each SRAM has its own ``mem_collar``, placed at the macro's pins. It contains:

* the port 0 clock select, a glitch-free ``clock_mux`` of ``hclk`` and
  ``pix_clk`` at the ``clk0`` pin, switched only while port 0 is deselected and
  held to ``pix_clk`` when ``test_mode`` is 1
* input multiplexers for both ports (functional or BIST), with both chip
  selects forced off in test mode
* capture registers for ``dout0`` and ``dout1`` beside the pins, with at most
  one multiplexer (the scan bypass) between pin and register, because read data
  have only half a period
* two registered comparators after the capture registers, one for each port.
  The port 0 comparator runs on the port 0 clock, which is ``pix_clk``
  whenever BIST compares, and the port 1 comparator on ``pix_clk``.
* one sticky fail flag and the first failing address on ``pix_clk``, set by
  either comparator and cleared when the march begins
* observation registers that take an XOR-compressed view of every input pin of
  both ports in test mode: 8 bits for the 47 port 0 pins on the port 0 clock,
  and 4 bits for the 10 port 1 pins on ``pix_clk``

In test mode the ``dout0`` capture register loads ``din0``. The ``dout1``
capture register loads the 10 port 1 input pins, filled up to 32 bits with
port 0's address, chip select, write enable, mask and ``din0[6:0]``, which also
run on ``pix_clk`` in test mode.

The port 0 chip select is formed as an AND-OR of the BIST and host enables
rather than as a multiplexer of chip selects, because ``bist_active`` changes
while port 0 runs on ``hclk``. Both enables are low then, so the select cannot
pulse.

Everything on the port 0 side of a collar runs on the muxed port 0 clock. The
port 1 side runs on ``pix_clk``.

BIST clock select
-----------------

The clock mux has two clock gates whose enables come through synchronizers in
their own clock domains. One side is enabled only after the other side's
enable has been seen off, and the output is the OR of the two gated clocks.
Each side takes the other side's enable as set during its own reset, so a
reset of one domain alone never opens its gate while the other gate is open.
The ``hclk`` side is reset by the host reset and the ``pix_clk`` side by the
pixel reset. In test mode the ``hclk`` gate is held closed and the ``pix_clk``
gate open through its test enable. The ``selected_b`` status rises once the
``pix_clk`` gate is open and falls only after the ``hclk`` enable has been seen
again.

The BIST controller drives two levels. ``bist_clock_select`` switches the muxes
to ``pix_clk`` at the start and back to ``hclk`` after the march has drained.
``bist_active`` switches the collars' input multiplexers to the controller. It
rises with the clock select and falls only when all eight muxes report ``hclk``
again, so port 0 never sees the host bus on ``pix_clk``. The controller holds
it in eight equal registers, one for each collar, so each copy drives only its
own collar's multiplexers. A proof (``make test-bist-copies``) holds the copies
equal from reset on. The controller waits
until all eight muxes report the pixel clock selected before its first access.

March C-
--------

BIST runs March C- through port 0 on all eight SRAMs in parallel, with
all-zero and all-one data:

``{(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); (r0)}``

Port 1 reads the same address only in port 0's read cycles and is deselected
when port 0 writes. The two ports therefore never meet at one address while one
of them writes, and no result depends on the order of ``clk0`` and ``clk1``.
A start is accepted only while the sequencer is idle and owns no bank. At the
end every bank is released, any commit is dropped, every SRAM holds all
zeros, and the host must reload its banks. The Brassica-CAR test protocol
gives the procedure.

Scan
----

Full scan uses ``sdfxtp``, ``sdfrtp`` and ``sdfstp`` flops and ``sdlclkp``
clock gates. There are 20 chains of at most 800 flops, four in every engine
(``scan_in[4k+3:4k]`` for ``u_engine<k>``) and four in the top
(``scan_in[18:16]`` on ``pix_clk``, ``scan_in[19]`` on ``hclk``). The layout
stitches each clock's flops into its chains by location, from south to north.
The flops behind the port 0 clock muxes go to ``pix_clk`` chains, because test
mode holds the muxes on ``pix_clk``. No chain changes clock, so none needs a
lock-up latch, and no chain ends on a synchronizer's first stage. In test mode
the reset synchronizers are bypassed from the reset pins, and the SRAM chip
selects are held off. ``scan_en`` is not registered at the partition boundary
and gets a buffer tree.


Resets
======

``pix_rst_n`` and ``hresetn`` assert asynchronously and release through a
two-flop synchronizer in their own domain. Each domain also publishes a
running flag, a register that its own reset clears and that rises one cycle
after the release. The other domain takes the flag through a two-flop
synchronizer and uses it as a synchronous clear of its end of every handshake,
on assertion and on release. A domain that keeps running therefore never sees
its state change between its own clock edges, which an asynchronous clear from
the foreign reset would cause.

No port accepts a transfer while the logic behind it is in reset.

* ``pix_rst_n`` alone clears the pixel side. The sequencer goes idle, every
  owned bit and any pending or taken bank is dropped, BIST stops and its
  results clear, and the port 0 clocks return to ``hclk``. Strobes are ignored
  and ``region_valid`` stays low. On the host side commit busy and the bank
  locks clear. Window accesses, commits and BIST starts get ERROR while the
  host side sees the pixel side in reset, and register accesses answer as
  usual. When the pixel side leaves reset the host side sends the region table
  again.
* ``hresetn`` alone clears the host side registers to their reset values. The
  pixel side keeps rendering the tile that it owns and keeps its banks, and a
  running BIST goes on. A commit in flight is taken whole or not at all. A
  transfer presented during the reset is captured and held with wait states
  until the host side has left reset. A window access, commit or BIST start
  waits three ``hclk`` cycles more, until the synchronizers have refilled. A
  transfer whose data phase was already open when the reset asserted completes
  with OKAY and no effect, except one captured during an earlier reset and
  still held, which stays held and completes once after the last release.
  Captured during ``hresetn`` includes a transfer whose address phase ends at
  one of the first three ``hclk`` edges after ``hresetn`` rises. A
  window write that has completed is kept: the SRAM request registers have no
  reset, and the port 0 clock mux passes the next ``hclk`` edge, which takes
  the write into the SRAM, before it closes for the reset. After the reset the host side relearns
  ownership from the synchronized owned bits and sends its (reset) region
  table, which the pixel side applies from the next tile on.
* Both resets together bring the whole block to its reset state.

Each reset must last at least four cycles of each clock with both clocks
running. With ``hclk`` the slower clock, that is 4 x 20 ns = 80 ns for either
reset. This covers the two-flop reset synchronizers of both domains and every
two-flop stage of the handshakes, so that no request, acknowledge or toggle in
flight survives the reset. The interface description, section Resets, gives
the outcome at every port.


Floorplan
=========

At both speed grades the top is a rectangle of 2,381.4 x 2,116.2 um (see Final
outlines below). The data flow runs west to east in four horizontal lanes, one
per layer.

* The west strip, about 130 um wide, holds the AHB slave, the register file,
  the crossings, the reset synchronizers, the BIST controller and the
  sequencer, next to the west pins. The AHB, strobe, reset, clock and test
  ports are on the west edge.
* The SRAM block has two columns of four macros, each row holding one layer's
  pair. Rows alternate R0 and MX, so the channels between rows 0 and 1 and
  between rows 2 and 3 carry port 1 and lead east to the loaders. The channel
  between rows 1 and 2 and the outer channels below row 0 and above row 3
  carry port 0 and lead west. ``addr1[8:7]`` sit on the macro's bottom edge at
  x = 616 um, so every port 0 channel also carries them from the loaders. The
  80 um gap between the two columns carries the west column's port 1 side pins
  and the east column's port 0 side pins and clock muxes.
* The loader channel, about 90 um wide, lies between the SRAM block and the
  engines.
* The engine column holds the four partitions stacked, each in line with its
  lane, with 24.5 um channels (nine rows, 25 um at most). Inputs and control pins are on a
  partition's west edge and coverage pins on its east edge.
* The east strip, about 70 um wide, holds the combiner and the output
  registers at the ``region_`` pins on the east edge.

Partitions are rectangular, route on met1 to met4 and have their power pins on
met4. Macros and partitions get halos, soft blockages keep logic out of the
SRAM channel mouths, and every macro edge is flush with the core or leaves a
row of at least 14 um for taps.

The SRAM address and mask pins carry a 0.04 ns slew limit that no kit cell
meets. The constraints set a maximum transition on them with that reason, and
the 0.5 ns setup margin at those pins is measured with the final drivers in
place.


Clocking and power
==================

``pix_clk`` enters on the west edge and runs on a planned trunk to the SRAM
rows, the loaders, the engine column and the combiner. The top tree is balanced
to the partitions' insertion delay taken from their timing views, so that the
skew at the partition ports stays inside the port budgets. ``hclk`` has a
trunk of its own to the west strip, the collars and the eight port 0 clock
muxes. The trunk's points, cells and rule are given in the top floorplan,
section Clock structure.

Trunk delay budget
------------------

From release 1.2 the clock arrival at the top's registers has these targets,
at ss_100C_1v60 with nominal arrivals (no OCV derate) and sign-off's
parasitics: a mean of at most 4.0 ns for each clock, at most 0.3 ns of skew
among the top's registers in ``func``, ``bist`` and ``capture``, each SRAM's
``clk0`` pin and port 0 register within 0.3 ns of the mean of the clock that
drives it, at most 0.4 ns of flat skew over every ``pix_clk`` register of the
top and the partitions, and every register on a port path within 0.15 ns of
the mean that its budget counts from.

The budget follows from the partitions. Their flops lie the partition's own
insertion delay behind its clock pin, 1.69 to 1.78 ns at ss in the timing
views of both grades with the slew that the trunk delivers, and the top's
``pix_clk`` registers are balanced to them. The trunk must therefore bring
``pix_clk`` to the four engine pins by 4.0 - 1.78 = 2.22 ns at most, and every other group of sinks is delayed to the engines'
arrival. The path to the engines has a buffer at the pin and four inverter
stages (root, east node, loader node, loader channel half). A clkinv_16
driving up to about 1,000 um of the trunk's rule takes about 0.4 ns at ss,
so the budget is set as:

.. list-table:: ``pix_clk`` delay budget at ss_100C_1v60 (ns, nominal)
   :header-rows: 1

   * - From the pin to
     - Budget
   * - the output of the buffer at the pin
     - 0.40
   * - the root's output
     - 0.80
   * - the east node, the inner gap node, the west nodes and the port 0 mux
       drivers
     - 1.30
   * - the loader node and the port 1 channel nodes
     - 1.70
   * - the loader channel's halves, which drive the engine pins
     - 2.00
   * - the partitions' flops (2.00 + 1.78)
     - 3.78
   * - every other group's sinks, after its balance delay, tap and leaves
     - the engines' arrival, 3.78

This leaves 0.22 ns of the 4.0 ns target for the difference between the
flow's extraction and sign-off's and for the repairs after the tree.

From release 1.3 the partitions' flops lie behind their clock gates, 2.08 ns
(80 MHz) and 2.31 ns (100 MHz) behind the clock pin at ss in the views, so the
engines' group comes 0.3 to 0.5 ns later than this budget. The top's
``pix_clk`` groups are therefore balanced below the engines' arrival, 0.18 ns
at 80 MHz and 0.175 ns at 100 MHz. The top's registers then keep a mean under
4.0 ns, and the flat skew over the top and the partitions stays within its
0.4 ns. The offset is bounded from above as well: the partitions' scan chains
end on their input registers, which drive the top's ``scan_out`` ports, and
those registers may lie at most 0.15 ns after the top's mean. At 100 MHz the
two bounds leave a window of about 0.02 ns for the mean, narrower than the
engines' arrival varies from one layout to the next (up to 0.06 ns), and the
released 100 MHz top lies 0.001 ns outside it: mean 3.977 ns, the latest
chain end 0.151 ns after it. The 100 MHz grade also keeps six times the
spacing between the trunk's met4 wires and other nets, since the loader
channel's signal wires had doubled the coupling of the engines' branch. The
skew
target of 0.3 ns is shared by the balance of the groups (each within about
0.1 ns of the target, the step of the smallest delay cell) and the spread of
the leaves inside a group. ``hclk`` has no partition behind it, so its
groups are balanced to the latest of them and its mean is lower. The record of
the trunk's runs gives the measured delay to each node and tap at every
corner.

Clock gating
------------

From release 1.3 the registers that load rarely and the SRAM ports run on
gated clocks. Every gate is a ``clock_gate`` (the kit's ``sdlclkp_4``), whose
latch holds the enable through the high phase, so a gated clock rises exactly
at the clock edges where the enable was high before the edge. Every new gate's
test enable is ``scan_en``. The port 0 clock mux keeps its two gates as
before.

.. list-table:: Clock gates
   :header-rows: 1

   * - Gate
     - Count
     - Behind it
     - Enable
   * - ``u_group[g].u_slice.u_fill_gate``
     - 8 an engine
     - ``fill_valid_q`` and ``fill_x_q`` of the group's eight entries (104
       flops)
     - the group's line start (``step``)
   * - ``u_group[g].u_slice.g_entry[k].u_entry.u_entry_gate``
     - 64 an engine
     - ``x_q``, ``remaining_q`` and ``slope_q`` of the entry (23 flops)
     - ``step`` or an insert into the entry
   * - ``u_collar_l<r>_b<b>.u_port1_gate``
     - 8
     - the SRAM's ``clk1``
     - port 1 access (``!csb1``) or ``port1_accessed_q``
   * - ``u_collar_l<r>_b<b>.u_port0_gate``
     - 8
     - the SRAM's ``clk0``, behind the port 0 clock mux
     - port 0 access (``!csb0``), ``port0_accessed_q``, the first-edge flag
       of the open side of the mux, or ``test_mode``

Each entry's valid bit stays on the free clock, because a flush clears it
without a step or an insert. In a gated entry the step and insert values need
no hold path, and the slope loads on an insert alone. The fill pipeline, the
parity registers, the merge, the line control and the output registers load
nearly every cycle and stay ungated. The collars' read capture and compare
registers stay on the ungated port clocks. Gating the capture registers was
tried: each group of 32 spans the 680 um of its macro's edge, so its tree below
the gate made its tap 0.5 ns later than the rest of the top. The access term of each port is its chip
select taken after ``test_mode``, and each access flag is that term registered
one cycle earlier on the port's own clock (``port0_accessed_q`` on the port 0
clock, ``port1_accessed_q`` on ``pix_clk``).

**Closing edge.** The macro registers its chip select on the rising edge and
keeps the word line of a selected edge on through the following low phase, so
a port whose clock stops low after a selected edge keeps its row open until
its next rising edge. Each port's gate therefore also passes the edge after
every selected edge, with the select off, and every burst ends with a closing
edge that deselects the macro. Without it the loader's last read would keep a
row of port 1 open until the bank is read again, and a later host write to
that row would collide. In March C- the read of an address on both ports and
the write of port 0 in the next cycle meet the same way.

**Reset.** ``port1_accessed_q`` is set while the pixel reset is asserted, so
port 1's gate is open in reset and the macro's select register is cleared
after power-up. A reset stops port 0's clock at its mux instead. Port 0 keeps
a first-edge flag for each side of the mux (``port0_first_a_q`` on ``hclk``,
set by the host reset, ``port0_first_b_q`` on ``pix_clk``, set by the pixel
reset), which stays set while its side is closed, so the gate passes the first
edge of a side after it opens: after power-up, after a reset and after every
switch between the host and BIST. The gate takes only the flag of the open
side, so a reset of the other domain, such as a host reset during BIST, never
reaches its enable. ``port0_accessed_q`` has no reset, because the first-edge
flag passes the first edge after power-up whatever it holds.

A window write is answered OKAY at the ``hclk`` edge that loads the SRAM
request registers and reaches the macro at the next one. Those registers have
no reset, so a host reset between the two edges keeps the write, and the mux
keeps its ``hclk`` gate open for that edge (``hold_a``, from the collar's
``host_en`` and ``host_write``) where the gate was open at the last edge
(``enable_a_last``, no reset) and no switch to ``pix_clk`` is seen. The edge
after it, which would close the row, comes only when the host reset ends and
the first-edge flag opens the side again, so the row of the last write stays
open through the reset. Nothing reads that SRAM meanwhile: it was neither
owned nor locked, and no commit or BIST start can reach it without the host.
At power-up these registers start unknown, so the first ``hclk`` edge in the
power-up reset may pass one access of undefined address and data to one SRAM,
whose contents are undefined then anyway. The engines'
gates are closed in reset, since their enables come from registers cleared by
the pixel reset.

**Test.** In shift ``scan_en`` opens every new gate, so the chains reach every
flop. In capture the functional enables decide. Test mode holds both chip
selects off, opens the port 0 gate, and leaves the port 1 gate and the
engines' gates to their enables. The test protocol, section
Scan, gives which flops hold in a capture.

**Read data.** The macro drives ``dout`` unknown after every rising edge,
selected or not, and after the last edge of a burst the output is not
defined. No logic and no check relies on read data holding between reads.

**Enable timing.** Each gate stands at the root of its leaves, so its clock
arrives earlier than its registers' by the tree below it. The enable is timed
to the gate's own clock pin, where the latch closes. At 10.0 ns the enable
path has the period less the gate's advance, the 0.4 ns setup uncertainty and
the latch's setup, which is below zero at ss_100C_1v60 in the kit's view. In
the partition the gates stand at the centre of their registers, and the tree
builder reported them up to 1.07 ns ahead of the registers, which leaves about
8.5 ns from the launching register's clock pin.
The entry gates' enables (a registered line start, or a registered record
valid through the group pick and the entry's index compare) and the fill
gates' (a registered line start) need a fraction of that. In the top the port
gates stand beside their macro pins at the end of the SRAM leaves, so the
select path to them is timed like the path to ``csb``. Each enable pin is a
crossing endpoint wherever the chip select that it follows is one, with the
same reason.

The top grid uses met4 vertical straps and met5 horizontal straps. The macro
grids join the SRAM rings, and the partitions' met4 straps join the top's met5.
The top is fed at both ends of every met5 strap, where the chip grid joins it.
Each SRAM is taken at a fixed power for the drop analysis, which depends on
the speed grade (see Speed grades).


Speed grades
============

We build one design in two speed grades. Both grades are built from the RTL
of the same commit, the one checked out, with the same testbenches, the same
constraint files and the same clock, mode and port names. Only the pixel period and the figures that follow from it differ.
Release 1.0 is the 80 MHz grade, and release 1.1 adds the 100 MHz grade.

The RTL changed in release 1.2 (the tile sequencer's pin select), in release
1.3 (the clock gates) and again after release 1.3: the host side refuses a
COMMIT while a bank is pending, a window write answered OKAY reaches its SRAM
when ``hresetn`` asserts before the next ``hclk`` edge, and the BIST pass bits
come from the pixel side. A figure named for a release comes
from that release's RTL and run.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``pix_clk`` period
     - Throughput
     - Sign-off configurations
     - Build folder
     - Outline goals, partition and top
   * - 80 MHz
     - 12.5 ns
     - 1.28 Gpixel/s
     - ``signoff/layer_engine.toml``, ``signoff/brassica_car.toml``
     - ``build/``
     - 302,000 um2, 5,040,000 um2
   * - 100 MHz
     - 10.0 ns
     - 1.6 Gpixel/s
     - ``signoff/layer_engine_100mhz.toml``,
       ``signoff/brassica_car_100mhz.toml``
     - ``build/100mhz/``
     - 315,000 um2, 5,100,000 um2

Each configuration has its own locked limits and design description
(``designs/<level>.json`` and ``designs/<level>_100mhz.json``). ``make
<target>`` builds and checks the 80 MHz grade, and ``make GRADE=100mhz
<target>`` the 100 MHz grade. ``make signoff`` and ``make handoff`` run both.

Pixel period and partition budget
---------------------------------

The pixel period is given once per grade. Every mode of the grade's sign-off
configuration passes it to the constraints as ``PIX_PERIOD_NS``, and the build
reads it from there for synthesis, the layout and the own checks. A constraint
file read without it stops with an error rather than timing at a guessed
period.

The constraints derive the partition budget from the period by one rule: each
side of the partition boundary gets half the period less the setup
uncertainty, rounded down to 0.1 ns. That is 6.0 ns at 12.5 ns and 4.8 ns at
10.0 ns (see Port budgets under Derived sizes and margins).

What the period leaves unchanged
--------------------------------

Everything counted in ``pix_clk`` cycles stays as it is at both grades:

* the line latency ``L``, at most 13 cycles (10 in the design)
* 128 blocks a line, and record inserts within one 128-cycle line
* BIST within 8,000 ``pix_clk`` cycles

Every time in ns other than the pixel period stays as well:

* ``hclk`` at 20.0 ns, and both clocks at 40.0 ns in ``shift``
* clock uncertainty of 0.4 ns for setup and 0.05 ns for hold
* the budgets of the top's ports (next section)
* resets of at least 80 ns, four ``hclk`` cycles

The longest ``set_max_delay`` is one pixel period, 12.5 ns or 10.0 ns, and the
100 MHz value is a locked limit. It is used only for the crossings between
``hclk`` and ``pix_clk`` and for the assertion of the asynchronous resets.

Port budgets by grade
---------------------

Budgets count from the mean arrival of the port's own clock at the block's
registers. All minimum delays are 0.0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Clock
     - 80 MHz grade (ns)
     - 100 MHz grade (ns)
   * - ``ahb_*`` in
     - all
     - ``hclk``
     - 9.0
     - 9.0
   * - ``ahb_*`` out
     - all
     - ``hclk``
     - 8.0
     - 8.0
   * - ``strobe_*`` in
     - all
     - ``pix_clk``
     - 6.0
     - 6.0
   * - ``region_*`` out
     - all
     - ``pix_clk``
     - 5.0
     - 5.0
   * - ``scan_in``, ``scan_out`` (all 20)
     - ``shift``
     - own chain clock
     - 12.0
     - 12.0
   * - ``scan_out[18:0]``
     - ``func``, ``bist``, ``capture``
     - ``pix_clk``
     - 3.75
     - 3.0
   * - ``scan_out[19]``
     - ``func``, ``bist``, ``capture``
     - ``hclk``
     - 6.0
     - 6.0
   * - partition ports, in and out
     - all (the partition's scan ports take 12.0 in ``shift``)
     - ``pix_clk``
     - 6.0
     - 4.8

Ports that carry no data
------------------------

In ``shift`` the AHB, strobe and region ports carry no data, and outside
``shift`` the scan outputs carry none (Brassica-CAR test protocol, sections
Shift and Capture). The registers behind them still time their data inputs,
so these ports must stay timed. A bound of one pixel period would count the
clock's whole insertion delay against the path, and at 10.0 ns such bounds
fail on the insertion delay alone (Brassica-CAR design review, row V1).

Each of these ports therefore keeps an input or output delay from the mean
arrival of its own clock, as the budgeted ports do:

* In ``shift`` the AHB, strobe and region ports keep their functional
  budgets.
* In ``func``, ``bist`` and ``capture`` the scan outputs keep 30% of their own
  clock's period, the share that the shift budget takes of the shift period
  (see Port budgets under Derived sizes and margins).

The sign-off configurations of the top list these as port entries of those
modes. The test ports stay on the west edge. No port is left untimed, and the
ports that a mode holds constant (``test_mode``, ``scan_en``, and ``scan_in``
outside ``shift``) are set by case analysis.

Partition and RTL at 10.0 ns
----------------------------

The partition keeps the release outline at 10.0 ns. Synthesis at 10.0 ns gives
15,731 cells (2,634 registers), against 15,810 at 12.5 ns. The first layout in
the release outline met 10.0 ns at 54% utilization before the spare cells were
added, with +2.458 ns of setup slack by the layout tool's own extraction. The
final layout of release 1.1 keeps that outline (617.32 x 476.00 um core,
622.84 x 481.44 um die, 299,860 um2) with its spare cells in place.

.. list-table::
   :header-rows: 1

   * - 100 MHz partition, release 1.1 run
     - Result
   * - utilization, spare cells included
     - 54.5% (54.53% in sign-off)
   * - cell area
     - 155,356 um2
   * - setup slack, ``func`` at ss_100C_1v60
     - +2.127 ns
   * - hold slack at ff_n40C_1v95
     - +0.157 ns
   * - power at tt_025C_1v80, workload at 10.0 ns
     - 18.52 mW
   * - static IR drop, against 1.0%
     - 0.017% (0.303 mV)

The outline did not grow, so the top did not widen either. The growth rule
stays in the plan for a later change. A partition that must grow grows in
height first, up to about 495 um, and then in width. The top keeps its height,
lanes, channels and pin edges and widens only by the partitions' added width
and at most 15 um for its strips (Brassica-CAR design review, row V2). Outline
of the 100 MHz grade, under Derived sizes and margins, gives the limits of this
growth.

The ``ld_start`` broadcast from the sequencer to the loaders missed by
0.257 ns when the release layout was timed at 10.0 ns (run record Pixel period
of 10.0 ns on the release layouts). On a layout built at 10.0 ns the miss is
gone. The first 100 MHz top already showed +1.299 ns on its worst placed
``ld_start`` path. On the signed-off 100 MHz top of the release 1.1 run, with
sign-off's extraction, the worst ``ld_start`` path has +2.002 ns (to
``u_engine3/edge_valid``) and +2.141 ns to loader 0, and the worst ``ld_abort``
path +1.653 ns. No RTL change was made for it.

.. list-table::
   :header-rows: 1

   * - 100 MHz top, release 1.1 run
     - Result
   * - setup slack at ss_100C_1v60
     - +0.596 ns (``func``), +0.597 ns (``bist``, ``capture``), +1.748 ns
       (``shift``)
   * - hold slack at ff_n40C_1v95
     - +0.143 ns
   * - flat timing with the four partitions, 4 modes and 2 corners
     - setup +0.709 ns (``capture``, ss), hold +0.098 ns (``func``, ff)
   * - power at tt_025C_1v80 (estimate)
     - 174.4 mW, each partition counted with its own 18.52 mW
   * - static IR drop, against 2.0% (estimate)
     - 0.297% (5.34 mV) at 6.25 mW per SRAM
   * - top testbench at 10.0 ns
     - 1.6 Gpixel/s, ``L`` = 10, BIST in 5,162 cycles

At release 1.1 the 80 MHz top carries spare cells and the new constraints of
the ports without data. Its setup slack is +1.994 ns (release 1.0 had
+1.516 ns), its hold slack +0.143 ns, and flat timing gives +1.709 ns of setup
and +0.136 ns of hold.

Both 100 MHz layouts and the 80 MHz top carry spare cells. The 80 MHz
partition carries none and stays the layout of release 1.0 (see Spare cells).

SRAMs and power
---------------

Read data have half a period to their capture register on ``pix_clk``. Every
SRAM input pin and every read-data capture register must keep at least 0.5 ns
of setup slack. The own SRAM pin check measures it in ``func`` and in ``bist``
at the slow corner with the collars in place, at both grades. These slacks are
estimates, because the SRAM has a typical-only timing view.

.. list-table::
   :header-rows: 1

   * - Figure
     - 80 MHz grade
     - 100 MHz grade
   * - read-data half period on ``pix_clk``
     - 6.25 ns
     - 5.0 ns
   * - power of each SRAM, for the drop analysis and the power figures
     - 5 mW
     - 6.25 mW
   * - static IR drop share, partition and top
     - 1.0%, 2.0%
     - 1.0%, 2.0%
   * - worst SRAM input pin slack at release 1.1 (estimate)
     - +6.569 ns (``func``), +4.219 ns (``bist``)
     - +4.879 ns (``func``, ``u_sram_l2_b1`` ``addr1[2]``), +1.994 ns
       (``bist``, ``u_sram_l0_b1`` ``din0[30]``)
   * - worst read-data capture register slack at release 1.1 (estimate)
     - +4.035 ns
     - +2.582 ns (``func`` and ``bist``,
       ``u_collar_l0_b0.dout1_q[23]``)
   * - block power at tt_025C_1v80 at release 1.1 (estimate)
     - 143.0 mW
     - 174.4 mW
   * - top static IR drop at release 1.1 (estimate)
     - 0.244% (4.40 mV)
     - 0.297% (5.34 mV)

Both grades keep the 0.5 ns margin at every SRAM pin in both modes. In
``bist`` the 32 ``wmask0`` pins are held constant by the case analysis,
because BIST writes whole words, and the check counts them apart.

Spare cells
-----------

The 100 MHz layouts are the base for later metal-only changes, so both levels carry a planned
set of spare cells. A spare is an unused standard cell with its inputs tied, placed near the
logic that it would serve, which a change in the metal layers alone can wire into the design.

Every cluster holds the same ten cells:

============  ===================================================================
Cell          Reason
============  ===================================================================
``inv_2``     polarity fixes and a spare inversion on an enable or status pulse
``nand2_2``   general gating, and with ``inv_2`` any AND function
``nor2_2``    general gating, and qualifying a pulse or a reset term
``xor2_2``    the even-odd parity fill of the engines, and the BIST data compare
``mux2_2``    select and bypass fixes, the region table and the collars' port selection
``a21oi_2``   two-level and-or fixes in comparators and next-state logic, in one cell
``o21ai_2``   the or-and form of the same
``buf_4``     a repeater for slew or hold on a long wire
``dfrtp_1``   one state bit or retiming stage, with the design's asynchronous reset
``conb_1``    the cluster's tie cell
============  ===================================================================

The logic cells are size 2 because a spare that takes over a function usually drives a new and
longer wire than the cell that it replaces. The spare flop is a plain flop, not a scan cell. It
is added after the scan chains are stitched, so a change that uses it adds a register outside
the chains.

Count and spread
~~~~~~~~~~~~~~~~

Each cluster has a planned point in the level's settings, and every cell of the cluster must
lie within 30 um of it.

=================  ========  =====  ===========  ==================================================
Level              Clusters  Cells  Area (um2)   Points
=================  ========  =====  ===========  ==================================================
``layer_engine``   10        100    976          the centre of each of the eight parity-group boxes,
                                                 and one in or beside each of the west and east strips
``brassica_car``   17        170    1,659        four along the west strip (host interface, register
                                                 file, sequencer, BIST), one by each lane's loader in
                                                 the loader channel, one in the port 0 channel of
                                                 each SRAM's collar, one by the region combiner
=================  ========  =====  ===========  ==================================================

A parity-group box in the partition is 149 um wide and 237 um tall, so no cell of a group lies
more than about 140 um from its cluster. The collar clusters sit in the channel that the SRAM's
port 0 pins face (south of row 0, north of row 3, and in the middle channel for rows 1 and 2),
where the collar logic is densest.

Tie-off
~~~~~~~

Every input of a cluster, including the flop's ``D``, ``CLK`` and ``RESET_B``, is tied low by the
``LO`` output of the cluster's own ``conb_1``. The spare flop is therefore held in reset with its
clock stopped, and no spare switches. Spare outputs are left unconnected. The logic spares and
the tie cells are ``dont_touch``, so that no repair resizes or removes them. The spare flops are
not, because a ``dont_touch`` flop stops the clock tree builder.

The spares are created after the final global placement, when the scan chains are stitched and
the placement repairs are done, and are legalized with the rest of the design. The tie cells
keep one free site on either side through every legalization, as every ``conb_1`` does.

Utilization
~~~~~~~~~~~

Utilization counts the spares like any other cell, as the floorplan check does. In
the 100 MHz partition they add 976 um2, 0.33 points of the 293,844 um2 core. The final layout of
release 1.1 reads 54.5% (54.53% in sign-off) against the 54% target, inside the check's tolerance
of 2 points. At the top they add
1,659 um2 to 1,380,204 um2 of rows, where the cells fill 15.6%.

Grades and levels
~~~~~~~~~~~~~~~~~

=================  ============  ============
Level              80 MHz        100 MHz
=================  ============  ============
``layer_engine``   none          10 clusters
``brassica_car``   17 clusters   17 clusters
=================  ============  ============

The 80 MHz partition has no room for spares, because its outline is locked at 54% utilization,
and its layout is that of release 1.0. The top's outline follows from its macros and leaves room,
so the top carries the same set in both grades.

The spare check (``make own-check-spares-LEVEL``) holds a level's final layout to its plan. It
fails when a planned cell is missing or outside its radius, when a spare input is on a net that
anything but a tie cell drives, when a spare output has a load, and when a level without a plan
carries spares.


Derived sizes and margins
=========================

Figures marked as estimates rest on the typical-only SRAM model. All other
figures are planned values, to be replaced by measured ones in the run records.

Partition outline
-----------------

The core area of a partition is ``A = N x a / U`` for ``N`` cells of average
area ``a`` at utilization ``U``. We take ``N`` = 15,000 cells and assume
``a`` = 11.5 um2 until trial synthesis gives the real figure. About 3,000 of
the cells are scan flops of 26.3 um2 (``sdfxtp_1``), and the rest is mostly
XOR, multiplexer and compare logic.

* ``A`` = 15,000 x 11.5 / 0.54 = 319,400 um2
* The lane pitch sets the height. Four partitions and three 20 um channels fit
  in the SRAM stack height, so ``h`` = (2,006 - 3 x 20) / 4 = 486 um.
* ``w`` = 319,400 / 486 = 657 um

The first partition outline is therefore about 657 x 486 um. The engine column
is 4 x 486 + 3 x 20 = 2,004 um tall, inside the 2,006 um SRAM stack.

Top outline
-----------

The SRAM stack holds four rows, two port 1 channels of 80 um and three port 0
channels of 60 um (the outer two included):

  4 x 416.5 + 2 x 80 + 3 x 60 = 2,006 um

The core width is the sum of the strips and columns along a lane:

  130 + 2 x 683.1 + 60 + 90 + 657 + 70 = 2,373 um

With 40 um on every side for the ring and pin access, the first outline was
2,453 x 2,086 um. The channel widths were first values, to be confirmed by the
global-route congestion of the top, and that changed them (see Final
outlines).

The top's own logic, about 13,000 cells at 11.5 um2 (150,000 um2), is placed in
the west strip (260,800 um2), the loader channel (180,500 um2) and the east
strip (140,400 um2), about 26% of those strips together. The whole block is
4 x 15,000 + 13,000 = 73,000 cells.

Final outlines
--------------

Trial synthesis set ``ACTIVE_EDGES`` to 64 (14,687 cells an engine). The
partition's final layout holds 154,540 um2 of cells and taps at 54% of its
core, and the top's own logic came out at 9,475 cells, against the 13,000 of
the estimate, with the collars, loaders and host units kept as modules for the
floorplan regions. The eight collars take 4,250 of them, the four loaders
1,558, the register file 1,101, the AHB slave 543, the sequencer 367, the pixel
end of the crossings 332, the BIST controller 170 and the combiner and glue
logic 1,154. Synthesis reports 9,487 cells, which include the four
partitions and the eight SRAMs. We neither padded nor cut logic to reach the
estimate. Sign-off of release 1.0 counts 72,689 cells over both levels.

Global routing of the top moved the channel widths: the host logic had first
settled in the channel between SRAM rows 1 and 2, and the first routes
overflowed there and in the partition channels. The final widths are 63.3 and
62.1 um for the outer port 0 channels, 73.4 um for the port 1 channels, 156.2
um for the port 0 channel between rows 1 and 2, 80.5 um for the gap between
the columns, 90.6 um for the loader channel and 24.5 um between partitions.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Die area (um2)
   * - ``layer_engine``, 80 MHz
     - 622.84 x 481.44
     - 617.32 x 476.00
     - 299,860
   * - ``brassica_car``, 80 MHz
     - 2,381.42 x 2,116.16
     - 2,361.18 x 2,094.40
     - 5,039,466
   * - ``layer_engine``, 100 MHz
     - 622.84 x 481.44
     - 617.32 x 476.00
     - 299,860
   * - ``brassica_car``, 100 MHz
     - 2,381.42 x 2,116.16
     - 2,361.18 x 2,094.40
     - 5,039,466

Both grades have the same outlines, those of release 1.0. They are now
frozen, and the specification's goals hold each level's die area (at most
302,000 um2 for ``layer_engine`` and 5,040,000 um2 for ``brassica_car`` at the
80 MHz grade, 315,000 um2 and 5,100,000 um2 at the 100 MHz grade). All four
levels meet their goals in the release 1.1 run. At the 100 MHz grade synthesis
gives 15,731 cells for the partition and 9,585 for the top, and the final
layouts hold 155,356 um2 and 203,754 um2 of cells. The 80 MHz top of
release 1.1 holds 196,003 um2. The partition's
floorplan takes its core size from its layout settings as an input. It no
longer sizes the core from the synthesized cell area, which it prints only for
comparison. The top's outline follows from its macros and strips, as before.

Outline of the 100 MHz grade
----------------------------

The 100 MHz grade starts from the release outlines. The partition may grow in
height until the partition stack fills the top's present core, less the
19.0 um at each end that a tap and the halo need:

  h = (2,094.40 - 2 x 19.0 - 3 x 24.48) / 4 = 495.7 um

That is 180 rows, a die height of 495.04 um. Up to this height the top keeps
its core height, channels and lanes. Beyond it the partition grows in width,
and the engine column widens the top by the same amount. The top may add at
most 15 um for its own strips.

At the full height the partition goal of 315,000 um2 allows a die width of
315,000 / 495.04 = 636.3 um, 13.5 um more than the release partition. The top
then widens by at most 13.5 + 15 = 28.5 um, to 2,409.9 um, which gives
2,409.9 x 2,116.16 = 5,099,700 um2 against its goal of 5,100,000 um2.

The 100 MHz partition did not need to grow. With its spare cells it fills
54.5% of the release core, so both 100 MHz outlines are those of release 1.0
(see Final outlines).


Port budgets
------------

Every functional partition port has an external delay of half the period less
the uncertainty, rounded down to 0.1 ns, in and out:

* 80 MHz grade: ``(12.5 - 0.4) / 2`` = 6.05 ns, rounded to 6.0 ns
* 100 MHz grade: ``(10.0 - 0.4) / 2`` = 4.8 ns

Inside, an input port then has 12.5 - 0.4 - 6.0 = 6.1 ns or
10.0 - 0.4 - 4.8 = 4.8 ns to its input register, and an output register has
the same to its port. The top's side of each partition path, including the
skew between the top's clock and the partition's, must fit in the partition
budget. Flat timing with the parasitics of both levels is the final judge.

The shift budget of the scan ports takes 12.0 ns of the 40.0 ns shift period,
which is 30%. Outside ``shift`` a scan output keeps the same share of its own
clock's period, 0.3 x 12.5 = 3.75 ns or 0.3 x 10.0 = 3.0 ns on ``pix_clk`` and
0.3 x 20.0 = 6.0 ns on ``hclk``.

.. list-table::
   :header-rows: 1

   * - Port group
     - Clock
     - Left inside, 80 MHz grade
     - Left inside, 100 MHz grade
   * - ``strobe_*`` in
     - ``pix_clk``
     - 12.5 - 0.4 - 6.0 = 6.1 ns
     - 10.0 - 0.4 - 6.0 = 3.6 ns
   * - ``region_*`` out
     - ``pix_clk``
     - 12.5 - 0.4 - 5.0 = 7.1 ns
     - 10.0 - 0.4 - 5.0 = 4.6 ns
   * - ``ahb_*`` in
     - ``hclk``
     - 20.0 - 0.4 - 9.0 = 10.6 ns
     - 10.6 ns
   * - ``ahb_*`` out
     - ``hclk``
     - 20.0 - 0.4 - 8.0 = 11.6 ns
     - 11.6 ns
   * - partition ports in and out
     - ``pix_clk``
     - 12.5 - 0.4 - 6.0 = 6.1 ns
     - 10.0 - 0.4 - 4.8 = 4.8 ns
   * - ``scan_out[18:0]`` outside ``shift``
     - ``pix_clk``
     - 12.5 - 0.4 - 3.75 = 8.35 ns
     - 10.0 - 0.4 - 3.0 = 6.6 ns
   * - ``scan_out[19]`` outside ``shift``
     - ``hclk``
     - 20.0 - 0.4 - 6.0 = 13.6 ns
     - 13.6 ns
   * - ``scan_*`` (shift)
     - both
     - 40.0 - 0.4 - 12.0 = 27.6 ns
     - 27.6 ns
   * - ``ahb_*``, ``strobe_*``, ``region_*`` (shift)
     - both
     - at least 40.0 - 0.4 - 9.0 = 30.6 ns
     - 30.6 ns or more

Read-data budget (estimate)
---------------------------

Read data leave the SRAM after the falling edge, so they have half a period to
reach their capture register. On ``pix_clk`` (port 1, and port 0 in BIST) that
is 6.25 ns at the 80 MHz grade. The typical model gives 0.38 to 0.53 ns from
the falling edge to data, about 0.41 ns at a short wire. With a 10% derate
(0.45 ns) and the setup uncertainty:

  6.25 - 0.45 - 0.40 = 5.40 ns

After the required 0.5 ns margin, 4.9 ns remain for the wire, the scan bypass
multiplexer and the capture register's setup. At the 100 MHz grade the half
period is 5.0 ns:

  5.0 - 0.45 - 0.40 = 4.15 ns

and 3.65 ns remain after the margin. On ``hclk`` in functional mode the half
period is 10 ns at both grades. These figures are estimates until a slow-corner
model of the SRAM exists.

BIST cycles
-----------

March C- has 1 + 2 + 2 + 2 + 2 + 1 = 10 operations per address, so
10 x 512 = 5,120 cycles. The rest is set by the RTL:

.. list-table::
   :header-rows: 1

   * - Step
     - ``pix_clk`` cycles
   * - start crossing, from the register write to the controller's start
     - about 5
   * - switch to ``pix_clk``, through the synchronizers of both sides
     - about 9
   * - March C-
     - 5,120
   * - drain of the read and compare pipeline
     - 4
   * - switch back to ``hclk``
     - about 11
   * - done crossing to the host side
     - about 4

That is about 5,153 cycles. The top testbench measured 5,167 cycles at 12.5 ns
from its start write to the poll that saw done, which includes its own polling
(see the project README, section Targets and results), and 5,162 cycles at
10.0 ns (run record Top bench at any pixel period), which the release 1.1 run
gave again. The protocol check on the final 100 MHz netlists reads done after
5,160 cycles (51.60 us) at 10.0 ns. The limit is 8,000 cycles,
which leaves about 2,800 cycles (35%). It is 100 us at 12.5 ns and 80 us at
10.0 ns.

Scan flops
----------

The 20 chains of 800 flops hold 16,000 flops, against a budget of
4 x 3,000 + 2,400 = 14,400. An engine's four chains take 3,000 / 4 = 750 flops
each. At 64 entries the working table and fill bank hold 64 x (24 + 13) =
2,368 flops, and the rest of an engine about 250, so about 2,600 in all
(trial synthesis: 2,610), inside 3,000. The top's 2,400 flops
are split over three ``pix_clk`` chains and one ``hclk`` chain, and the
``hclk`` side (slave, register file, host ends) stays well under 800.

The routed layouts of release 1.0 hold 2,634 scan flops in each engine (chains
of 658 and 659) and 2,218 in the top (565, 566 and 566 on ``pix_clk``, 521 on
``hclk``), 12,754 in all (see the project README, section Targets and results,
and the run record of the top's first pass). The 100 MHz layouts of release 1.1
have the same chains, 658, 659, 658 and 659 flops in each engine and 565, 566,
566 and 521 at the top. The spare flops are in no chain.

IR drop
-------

The static drop limit is 3% of 1.8 V for both levels together. We give 1.0%
(18 mV) to a partition and 2.0% (36 mV) to the top, because the drops of the
two levels add. The shares are the same at both grades. Every SRAM is taken at
5 mW at the 80 MHz grade. At the 100 MHz grade its power is scaled with the
clock frequency, 5 x 100 / 80 = 6.25 mW.

In the release 1.1 run the partitions drop 0.020% at the 80 MHz grade and
0.017% at the 100 MHz grade, and the tops 0.244% and 0.297%. The top figures
are estimates, because they rest on the assumed SRAM power.


Status
======

Figures in the derived sections above are the planning figures, and measured
figures, with what was run and what was not, are kept in the run records. The
section Speed grades gives the RTL that both grades are built from.
