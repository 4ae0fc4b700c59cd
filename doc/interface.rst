======================
Brassica-CAR interface
======================

Brassica-CAR has two clock domains that meet only in the crossings described
below. The host loads edge records and reads status over AHB-Lite on ``hclk``.
The defect detector sends tile and line strobes and receives region codes on
``pix_clk``. The design behind these ports is described in the Brassica-CAR
specification.


Top ports
=========

All ports of ``brassica_car`` are on the west edge except ``region_code`` and
``region_valid``, which are on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``pix_clk``
     - in
     -
     - pixel clock, 80 MHz
   * - ``pix_rst_n``
     - in
     - async
     - pixel-side reset, active low
   * - ``hclk``
     - in
     -
     - AHB-Lite clock, 50 MHz, asynchronous to ``pix_clk``
   * - ``hresetn``
     - in
     - async
     - host-side reset, active low. This is the block's own reset, and the
       bus master may keep running while it is asserted.
   * - ``ahb_hsel``
     - in
     - ``hclk``
     - slave select
   * - ``ahb_haddr[14:0]``
     - in
     - ``hclk``
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - ``hclk``
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - ``hclk``
     - 1 for a write
   * - ``ahb_hsize[2:0]``
     - in
     - ``hclk``
     - 0 byte, 1 halfword, 2 word
   * - ``ahb_hwdata[31:0]``
     - in
     - ``hclk``
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - ``hclk``
     - bus HREADY, ends the previous data phase
   * - ``ahb_hrdata[31:0]``
     - out
     - ``hclk``
     - read data
   * - ``ahb_hreadyout``
     - out
     - ``hclk``
     - 0 inserts a wait state
   * - ``ahb_hresp``
     - out
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``strobe_tile``
     - in
     - ``pix_clk``
     - tile strobe, comes with the line strobe of line 0
   * - ``strobe_line``
     - in
     - ``pix_clk``
     - line strobe
   * - ``test_mode``
     - in
     - static
     - 1 in scan shift and capture, 0 otherwise
   * - ``scan_en``
     - in
     - both
     - 1 during scan shift
   * - ``scan_in[19:0]``
     - in
     - both
     - chain inputs
   * - ``scan_out[19:0]``
     - out
     - both
     - chain outputs. ``[15:0]`` come from the engines and ``[19:16]``
       from the top's own chains. All are 0 in the RTL until scan insertion.
   * - ``region_code[47:0]``
     - out
     - ``pix_clk``
     - 16 region codes of 3 bits
   * - ``region_valid``
     - out
     - ``pix_clk``
     - the block on ``region_code`` is valid

Strobes are sampled at every rising edge of ``pix_clk``, and every cycle in
which a strobe is high counts as one strobe. A strobe held for two cycles is
therefore a doubled strobe.

Every accepted line strobe gives exactly 128 consecutive cycles with
``region_valid`` high. Block ``j`` (0 to 127) of a line carries pixel
``16*j + i`` on ``region_code[3*i+2:3*i]``. The receiver samples the first
block of a line ``L`` = 10 rising edges after the edge that sampled its line
strobe (at most 13). ``region_code`` is not specified while ``region_valid`` is
low.


Layer engine ports
==================

Each ``layer_engine`` runs on ``pix_clk``. Every functional input is registered
at the partition boundary and every functional output comes straight from a
register. ``test_mode`` and ``scan_en`` are not registered.

.. list-table::
   :header-rows: 1
   :widths: 22 6 72

   * - Port
     - Dir
     - Function
   * - ``pix_clk``
     - in
     - pixel clock
   * - ``pix_rst_n``
     - in
     - reset from the top's pixel reset synchronizer
   * - ``seq_tile_start``
     - in
     - with ``seq_line_start``: line 0 of a tile. Alone: clear every working
       entry in one cycle.
   * - ``seq_line_start``
     - in
     - start of the next line
   * - ``edge_valid``
     - in
     - a record for the next line is on ``edge_record``
   * - ``edge_record[31:0]``
     - in
     - edge record
   * - ``cov_valid``
     - out
     - ``cov_bits`` holds a span
   * - ``cov_bits[15:0]``
     - out
     - coverage of one span, bit ``i`` for column ``16*span + i``
   * - ``status_overflow``
     - out
     - one-cycle pulse for every record dropped on a full table
   * - ``status_odd_line``
     - out
     - one-cycle pulse for every line with an odd number of active edges
   * - ``status_busy``
     - out
     - a working entry is valid or a line is being filled
   * - ``test_mode``, ``scan_en``
     - in
     - test controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - four chains, ``scan_out`` tied to 0 in the RTL

At the pins, a line start sampled at edge ``k`` gives ``cov_valid`` from the
output register loaded at edge ``k + 4``, for exactly 128 consecutive cycles
with spans 0 to 127 in order. ``edge_valid`` is never high in the cycle in
which ``seq_line_start`` is high, nor in the cycle after it, nor together with
``seq_tile_start`` alone (the loaders are aborted in that cycle, and the engine
does not define what such a record does). At most one record arrives in a
cycle.


Edge records
============

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - ``[10:0]``
     - start column
     - 0 to 2,047
   * - ``[19:11]``
     - start line
     - 0 to 511
   * - ``[28:20]``
     - length - 1
     - the edge covers lines ``start`` to ``start + length - 1``, length 1 to
       512
   * - ``[30:29]``
     - slope
     - 0 vertical, 1 +45 degrees (x grows by one per line), 2 -45 degrees
       (x falls by one per line), 3 right boundary (vertical at column 2,048)
   * - ``[31]``
     - polarity
     - kept for the host, ignored by the fill

Each layer's records are written from word 0 of its SRAM, sorted by start line.
The fill rule is given in the Brassica-CAR specification, section Edge records
and the fill rule.


AHB-Lite slave
==============

A transfer is taken when ``ahb_hsel`` is 1, ``ahb_htrans`` is NONSEQ or SEQ
and ``ahb_hready`` is 1 in its address phase. SEQ is treated as NONSEQ. IDLE
and BUSY transfers, and cycles without ``ahb_hsel``, get a zero-wait OKAY and
change nothing.

* ``ahb_hreadyout`` is 1 whenever no data phase is open, also during
  ``hresetn``.
* ERROR is the two-cycle response (``ahb_hreadyout`` 0 and ``ahb_hresp`` 1,
  then both 1) and changes nothing.
* A master should not depend on the number of wait states. Outside the
  settling after a reset, every transfer completes within 8 ``hclk`` cycles
  of its address phase.
* The address-phase registers have no reset and load whenever ``ahb_hready``
  is 1. ``ahb_hreadyout`` is defined from the first ``hclk`` edge with
  ``ahb_hready`` at 1.
* Register bits with no field read 0 and ignore writes.

The design inserts these wait states:

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Transfer
     - Wait states
     - Note
   * - window write
     - 0
     - the edge that ends the data phase loads the request registers, and the
       SRAM takes the write at the next ``hclk`` edge, also when ``hresetn``
       asserts between the two
   * - register read or write
     - 1
     - a read returns the register as it stands after the edge that ends the
       address phase, and a write acts at the edge that ends the data phase
   * - window read
     - 4
     - request register, macro, capture register, read data register
   * - ERROR on a window access, a size or alignment fault, or an offset
       from ``0x4100``
     - 0
     - then the two-cycle ERROR response
   * - ERROR on an unmapped register or a refused COMMIT or BIST_CONTROL
       write
     - 1
     - then the two-cycle ERROR response

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Byte address
     - Target
   * - ``0x0000`` to ``0x3FFF``
     - edge windows, SRAM ``i = haddr[13:11]`` (``2*layer + bank``), word
       ``haddr[10:2]``. SRAM ``i`` starts at ``0x800 * i``.
   * - ``0x4000`` to ``0x40FF``
     - registers
   * - ``0x4100`` to ``0x7FFF``
     - no target, ERROR

Edge windows
------------

Writes may be byte, aligned halfword or word, and write only the addressed
bytes (byte 0 on ``[7:0]``). Reads of any legal size return the whole word. A
read after a write to the same word returns the new data. A window access gets
ERROR when any of the following holds:

* SRAM ``i`` is owned by the pixel side (``STATUS[i]``)
* SRAM ``i`` belongs to a bank that a COMMIT write has locked and whose
  handshake has not finished
* BIST is requested or running
* the host side sees the pixel side in reset (``STATUS[9]``)
* the size is over a word, or the address is not aligned to the size

Registers
---------

Registers take aligned word access only, and any other size or an address
that is not a multiple of 4 gets ERROR. An address in the register range with
no register gets ERROR, for reads and writes alike. Writes to read-only
registers (STATUS, BIST_RESULT, BIST_FAIL_ADDR_i) are ignored and answered
OKAY.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 14 44

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - COMMIT
     - W, R
     - ``0x0``
     - Write ``[0]`` bank ``b``: commits SRAMs ``2*l + b`` for ``l`` = 0 to 3
       with their EDGE_COUNT values. Read ``[0]`` last bank written,
       ``[1]`` commit handshake busy.
   * - ``0x04``
     - STATUS
     - R
     - see below
     - pixel-side state, below
   * - ``0x08``
     - FLAGS
     - R, W1C
     - ``0x0``
     - sticky event flags, below
   * - ``0x0C``
     - BIST_CONTROL
     - W, R
     - ``0x0``
     - Write ``[0]`` = 1 starts BIST. Read ``[0]`` BIST requested or busy
       (as ``STATUS[10]``), ``[1]`` done (a BIST has finished since the last
       ``pix_rst_n``).
   * - ``0x10``
     - BIST_RESULT
     - R
     - ``0x0``
     - ``[7:0]`` fail per SRAM, ``[15:8]`` pass per SRAM (done and not
       failed)
   * - ``0x20 + 4*i``
     - BIST_FAIL_ADDR_i
     - R
     - ``0x0``
     - ``[8:0]`` first failing address of SRAM ``i``, ``i`` = 0 to 7
   * - ``0x40 + 4*i``
     - EDGE_COUNT_i
     - R/W
     - ``0x0``
     - ``[9:0]`` number of records in SRAM ``i``. Values above 512 act as 512.
   * - ``0x60``
     - REGION_TABLE_LO
     - R/W
     - ``0x6DB488``
     - entries 0 to 7, entry ``n`` at ``[3n+2:3n]``
   * - ``0x64``
     - REGION_TABLE_HI
     - R/W
     - ``0x924924``
     - entries 8 to 15, entry ``n`` at ``[3(n-8)+2:3(n-8)]``

BIST_RESULT and BIST_FAIL_ADDR_i are read from pixel-side registers. They
read 0 until a BIST has finished, while BIST is requested or busy, because the
pixel side may change them, and while the host side sees the pixel side in
reset. ``pix_rst_n`` clears the fail bits, pass bits and fail addresses at
once, so a read taken in the ``hclk`` cycles before ``STATUS[9]`` shows the
reset returns the held results or 0, never a pass for an SRAM that failed. The
fail bits and fail addresses also clear when an accepted BIST start begins its
march, so a fail address reads 0 for an SRAM that has not failed. ``hresetn``
alone leaves the results and the done bit as they are.

A COMMIT write gets ERROR when a commit handshake is busy, when a bank is
pending (``STATUS[14]``), when any SRAM of that bank is owned or locked, when
BIST is requested or busy, or when the pixel side is in reset. The counts are
taken at the COMMIT write, so a later EDGE_COUNT write does not change a commit
in flight.

A BIST_CONTROL write with ``[0]`` = 1 gets ERROR when any SRAM is owned, a
commit is busy, a tile is active, BIST is already requested or busy, or the
pixel side is in reset. A write with ``[0]`` = 0 does nothing.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 12 60 28

   * - Bits
     - Field
     - After reset
   * - ``[7:0]``
     - owned: the pixel side owns SRAM ``i`` (synchronized)
     - 0
   * - ``[8]``
     - commit handshake busy
     - 0
   * - ``[9]``
     - pixel side in reset, as seen through the synchronizer of the pixel
       side's running flag
     - 1 during ``pix_rst_n`` and for a few ``hclk`` cycles after its
       release
   * - ``[10]``
     - BIST requested or busy
     - 0
   * - ``[11]``
     - tile active
     - 0
   * - ``[12]``
     - waiting for the synchronizers to refill after ``hresetn``
     - 1 for three ``hclk`` cycles after the host side leaves reset
   * - ``[13]``
     - engines busy: an engine holds active edges (a taken bank's line 0
       included) or is filling a line
     - 0
   * - ``[14]``
     - a committed bank waits to be taken (synchronized). It reads 1 before
       ``[8]`` falls, unless the bank has been taken by then.
     - 0

While ``STATUS[12]`` is 1 the other bits still show their synchronizers'
reset values, so commit busy (``[8]``, also COMMIT ``[1]``), BIST requested
(``[10]``, also BIST_CONTROL ``[0]``) and pixel side in reset (``[9]``) may
read 1. Window accesses and COMMIT and BIST_CONTROL writes wait until the
refill has finished, and register reads answer at once.

.. list-table:: FLAGS (each bit sticky, cleared by writing 1)
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Event
   * - ``[0]``
     - underrun: an accepted tile strobe found no prepared bank
   * - ``[1]``
     - line strobe early (less than 128 cycles after the last accepted one)
   * - ``[2]``
     - line strobe outside a tile
   * - ``[3]``
     - tile strobe ignored
   * - ``[4]``
     - strobe during BIST
   * - ``[5]``
     - BIST start refused by the pixel side
   * - ``[6]``
     - an ERROR response was given
   * - ``[11:8]``
     - active-edge table overflow, one bit per layer
   * - ``[15:12]``
     - odd line, one bit per layer
   * - ``[19:16]``
     - record order error, one bit per layer
   * - ``[23:20]``
     - late record, one bit per layer

An event in the same cycle as a W1C write to its bit sets the bit. FLAGS is
cleared by ``hresetn`` and kept through ``pix_rst_n``. An event is lost when it
occurs while either end of its crossing is held in reset. A pixel-side event is
also lost when its toggle reaches the host side while the host side sees the
pixel side in reset (``STATUS[9]``) or while its synchronizers refill after
``hresetn`` (``STATUS[12]``).

After ``pix_rst_n`` alone this never happens. A toggle changes at the earliest
on the fourth ``pix_clk`` edge after the pixel side leaves reset, three cycles
(37.5 ns) after its running flag is set, and the running flag reaches
``STATUS[9]`` through a synchronizer of the same depth. The host side thus
sees the pixel side running before any toggle, or in the same cycle, and every
event that the pixel side raises after its reset is kept, also while
``STATUS[9]`` still reads 1. This holds for any ``hclk`` period under 37.5 ns.
With ``hresetn``, events that the pixel side raises before ``hresetn`` ends,
or less than three ``hclk`` cycles (60 ns) after, can be lost in this way,
whichever reset ends first. Every event raised later is kept.

The toggle of a pixel-side flag changes only at a slot, one in four
``pix_clk`` cycles, so that every level lasts longer than an ``hclk`` period
and the synchronizer's setup window. A change carries every event of its flag
since the last slot, so a burst of events sets the flag again after a W1C. A
flag is set within about four ``pix_clk`` cycles plus four ``hclk`` cycles of
its event.


Crossings
=========

.. list-table::
   :header-rows: 1
   :widths: 18 14 30 38

   * - Crossing
     - Direction
     - Scheme
     - Data
   * - commit
     - host to pixel
     - four-phase request and acknowledge, held data
     - bank and four 10-bit counts
   * - configuration
     - host to pixel
     - four-phase request and acknowledge, held data
     - 48-bit region table
   * - BIST start
     - host to pixel
     - four-phase request and acknowledge
     - none
   * - owned, bank pending, tile active, engines busy, BIST busy, BIST done
     - pixel to host
     - levels through two-flop synchronizers
     - 13 bits
   * - events
     - pixel to host
     - one toggle register per flag, changed at most every fourth
       ``pix_clk`` cycle, synchronized, sets the sticky flag on every change
     - FLAGS ``[5:0]`` and ``[23:8]``
   * - BIST results
     - pixel to host
     - held data in pixel-side registers that ``pix_rst_n`` clears at once,
       read only while BIST is done, neither requested nor busy, and the pixel
       side is seen running
     - fail bits, pass bits, fail addresses
   * - resets
     - both ways
     - the other domain's running flag through a ``sync_cell``
     - clears this domain's end of every handshake synchronously

Held data sit in holding registers without reset, loaded only while no request
is in flight. Only the request and acknowledge bits have a reset. The pixel end
takes the data in the cycle after its synchronized request rises, so a
transfer arrives whole or not at all, whichever side is reset. The pixel side
learns that the host side is in reset through its own synchronizer of the host
side's running flag, and the host side shows the pixel reset in ``STATUS[9]``.

Region table updates
--------------------

The host side sends the 48-bit table whenever REGION_TABLE_LO or
REGION_TABLE_HI is written. If a transfer is in flight, one more transfer with
the current values follows it, so the last written table always arrives. After
either reset ends, the host side sends the table in full once both sides are
out of reset.

The pixel side keeps the last received table as pending. It applies it with
the first block of the next accepted tile, or, while no tile is active, as
soon as the last block of the last line has passed the lookup (134 cycles
after the last accepted line strobe). Every block of a tile is coded with one
table, and a tile in progress keeps its codes. From the
next tile on, the table in use equals what the host reads. The two registers
travel as one word, so a tile that starts between a write to LO and a write to
HI is coded with the new LO and the old HI.


Where requests meet
===================

Bank ownership and host access
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - window access to an owned SRAM
     - ERROR, nothing written
   * - window access to a bank locked by a COMMIT write
     - ERROR until the handshake finishes, then ERROR while the pixel side
       owns it
   * - window write completed before a COMMIT write of its bank
     - included in the committed bank
   * - window write and the release of that SRAM by the pixel side
     - order free. The host sees the release in ``STATUS[7:0]`` a few
       ``hclk`` cycles later. Before that the access gets ERROR, after it
       OKAY.
   * - COMMIT of one bank while the other bank renders
     - accepted. The bank becomes pending (``STATUS[14]``) and is taken at the
       line 511 strobe.
   * - COMMIT while a commit is busy, of an owned or locked bank, or while a
       bank is pending (``STATUS[14]``)
     - ERROR. At most one bank is pending, and no commit releases it.
   * - EDGE_COUNT write while a commit is in flight
     - the commit keeps the counts of its COMMIT write
   * - port 0 and port 1 on one SRAM
     - port 1 never reads an address that port 0 writes in the same cycle. In
       functional mode the host and the loaders use disjoint SRAMs, and in BIST
       port 1 reads only in port 0's read cycles.
   * - read right after a write to the same word
     - returns the new data

Commits and tiles
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - commit reaches the sequencer while an accepted tile strobe is on its
       way: in the cycle before the strobe is at the strobe pins, while it is
       at the pins, or in the cycle in which it is accepted
     - the commit becomes pending, because no bank is taken while a tile
       strobe is on its way. The tile strobe sees the previous state, renders
       empty if no prepared bank was taken, and the commit is taken at that
       tile's line 511 strobe for the next tile.
   * - commit reaches the sequencer two or more cycles before the tile
       strobe is at the strobe pins, but too late for line 0 to be prepared
     - the bank is taken and bound to that strobe. Its line 0 is not prepared
       in time, so the tile renders empty with underrun and the bank is
       released unused. At the ports the two commit cases cannot be told apart
       in time, and either outcome is correct.
   * - accepted tile strobe with a taken bank whose line 0 is prepared
     - the tile renders the bank
   * - accepted tile strobe with no taken bank
     - empty tile (all coverage 0, ``region_valid`` as usual), FLAGS ``[0]``
   * - accepted tile strobe with a taken bank not prepared
     - empty tile, FLAGS ``[0]``, the bank is released unused and the host
       must commit it again
   * - tile strobe without a line strobe
     - ignored, FLAGS ``[3]``
   * - tile strobe before the active tile's line 511 strobe (early, mid-tile
       or the second cycle of a doubled strobe)
     - ignored, FLAGS ``[3]``. The line strobe with it is handled on its own
       (accepted as the next line if not early, otherwise FLAGS ``[1]``).
   * - tile strobe after line 511 with an early line strobe
     - both ignored, FLAGS ``[1]`` and ``[3]``
   * - line strobe less than 128 cycles after the last accepted one
     - ignored, FLAGS ``[1]``
   * - line strobe with no tile active, or after line 511 and before the next
       tile strobe
     - ignored, FLAGS ``[2]``. One that is also early sets FLAGS ``[1]`` as
       well. A line strobe that comes with a tile strobe never sets ``[2]``.
   * - any strobe while BIST runs or a BIST start is being accepted
     - ignored, FLAGS ``[4]`` only
   * - any strobe while the pixel side is in reset
     - ignored, no flag
   * - strobes while ``hresetn`` alone is asserted
     - handled as usual. Flags that they raise while the host end is in reset
       are lost.

BIST
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - BIST start while a tile is active, an SRAM is owned, a commit is busy,
       BIST is requested or busy, or the pixel side is in reset
     - ERROR
   * - BIST start accepted by the host while the pixel side has a tile active
       or owns a bank (the host's view was stale)
     - refused by the pixel side, FLAGS ``[5]``, BIST does not run, the done
       bit and the results do not change
   * - BIST start meets a tile strobe in the same pixel cycle
     - BIST starts, the strobe is ignored with FLAGS ``[4]``
   * - commit that reaches the pixel side while BIST runs
     - dropped (the host checks prevent it)
   * - end of BIST
     - every bank released, every SRAM holds zeros, the host must reload

Records
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - more active edges on a line than ``ACTIVE_EDGES``
     - the records that find no free entry are dropped in the order the
       loader sends them, FLAGS ``[8 + layer]``
   * - more than 24 new edges on a line
     - the loader sends at most 123 records in a line of 128 cycles. Records
       that miss their line are dropped as late, FLAGS ``[20 + layer]``. On
       line 0 of a tile, more records than the specification's section Banks
       allows leave the bank unprepared, and the tile renders empty (FLAGS
       ``[0]``).
   * - record with a start line below that of the last record not dropped as
       an order error
     - dropped, FLAGS ``[16 + layer]``
   * - edge whose start line plus length exceeds 512
     - drawn to line 511, then dropped, no flag
   * - line with an odd number of active edges
     - drawn as the fill rule gives, FLAGS ``[12 + layer]``

The output in all these cases equals that of the reference model with
``ACTIVE_EDGES`` entries, the engine's insert order and the loader's drop
rules.

Register accesses
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - event and W1C write to the same FLAGS bit in one cycle
     - the bit is set
   * - REGION_TABLE write while a configuration transfer is in flight
     - sent after it, the last value arrives
   * - register access while the other domain is in reset
     - answers as usual (COMMIT and BIST_CONTROL writes get ERROR while the
       pixel side is in reset)


Clock gating
============

From release 1.3 the SRAM ports and the engines' active-edge entries run on
gated clocks (specification, section
Clock gating). No port, register, cycle count or result seen at the ports
changes with it:

* Line latency stays 10 cycles and BIST takes 5,167 cycles at 12.5 ns and
  5,162 at 10.0 ns.
* A window read returns the data of its own access. Read data are not held
  between reads inside the block, and nothing outside it sees them.
* Each SRAM port gets one deselected clock edge after every burst, so no row
  stays open after an access. A host write may follow the loader's last read
  of the same row in any cycle. Across ``hresetn`` the closing edge of the
  last host access comes when the reset ends (specification, section Clock
  gating).
* ``scan_en`` high opens every clock gate. In a capture the gates follow their
  enables, so the entries' registers hold unless the loaded state enables them
  (test protocol, section Scan).

Resets
======

No port accepts a transfer while the logic behind it is in reset.

* The AHB slave captures a transfer presented during ``hresetn`` and holds its
  data phase with wait states until its own synchronized reset has released.
  Window accesses and COMMIT and BIST_CONTROL writes also wait until the
  synchronizers have refilled (``STATUS[12]``). The transfer then completes
  with the outcome given above, so it gets ERROR if it is a window access, a
  COMMIT write or a BIST start and the pixel side is not yet seen running
  (both resets released together, for example).
* A transfer whose data phase is open when ``hresetn`` asserts completes with
  OKAY and has no effect, and a read then returns undefined data. A master
  that keeps running through ``hresetn`` must repeat such a transfer. The
  exception is a transfer captured during an earlier ``hresetn`` and still
  held, which stays held and completes once after the last reset. Captured
  during ``hresetn`` includes a transfer whose address phase ends at one of
  the first three ``hclk`` edges after ``hresetn`` rises. A
  transfer that has completed keeps its effect. A window write included: the
  SRAM request registers have no reset, and the port 0 clock gate passes the
  next ``hclk`` edge to the SRAM. A commit or BIST start still in its crossing
  is taken whole or not at all (table below).
* While the host side sees the pixel side in reset (``STATUS[9]``), window
  accesses, COMMIT writes and BIST starts get ERROR, and register reads and
  writes answer.
* While the pixel side is in reset, strobes are ignored and ``region_valid`` is
  0. The pixel side leaves reset at the second rising edge of ``pix_clk`` after
  ``pix_rst_n`` rises, so strobes are taken from the third edge on.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - During the reset
     - After the reset
   * - ``pix_rst_n`` alone
     - ``STATUS[9]`` is 1, owned and pending bits 0, commit busy and bank
       locks cleared.
       A commit or BIST start in flight is dropped, also one answered OKAY
       just before the host side saw the reset. BIST stops. Host registers
       keep their values.
     - no bank is owned, BIST done and results are 0, the applied table is
       the reset table until the host side's resend arrives (a few cycles).
       The host must commit again. The block keeps no record of the reset
       for the host beyond ``STATUS[9]`` while it lasts, so the system must
       tell the host.
   * - ``hresetn`` alone
     - the pixel side keeps rendering, keeps its banks and its applied table,
       and a running BIST goes on. A commit or BIST start in flight is taken
       whole or not at all. AHB transfers are held.
     - host registers hold their reset values and FLAGS is 0. Ownership is
       relearned from the owned bits. The reset table is sent and applied
       from the next tile on, or at once while no tile is active.
   * - both
     - everything as above
     - the whole block is in its reset state

Each reset must last at least four cycles of each clock with both clocks
running, which is 80 ns (four ``hclk`` cycles) for either reset. A shorter
pulse is outside this specification.
