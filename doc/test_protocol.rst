==========================
Brassica-CAR test protocol
==========================

Brassica-CAR is tested in two ways. A memory BIST runs March C- on all eight
SRAMs at the pixel clock, started and read over AHB-Lite. Full scan covers the
logic, with 20 chains of at most 800 flops. The registers named below are
specified in the Brassica-CAR interface description, section Registers.


BIST
====

BIST runs in functional mode (``test_mode`` at 0) with both clocks running and
both resets released. It tests every SRAM through port 0 at 80 MHz and reads
port 1 in the same cycles. A fail on either port marks the SRAM failed and
records the first failing address in march order.

Before the start
----------------

The pixel side must be idle and own no bank. We stop the strobes and wait until
STATUS bits ``[7:0]`` (owned), ``[8]`` (commit busy), ``[9]`` (pixel side in
reset), ``[10]`` (BIST requested or busy) and ``[11]`` (tile active) all
read 0. A committed bank stays owned until a tile renders it or is released
unused at a tile strobe, so either let the pending tiles run out or pulse
``pix_rst_n``.

Procedure
---------

#. Write ``0x20`` to FLAGS to clear the refused flag.
#. Write ``0x1`` to BIST_CONTROL. An ERROR response means that one of the
   STATUS bits above was not 0, and BIST does not start.
#. Poll BIST_CONTROL until bit ``[0]`` reads 0. Bit ``[0]`` covers the request
   in flight as well as the run, so it is never 0 between the start write and
   the end of BIST.
#. Read FLAGS. If bit ``[5]`` is set, the pixel side refused the start because
   a tile had begun in the meantime, and BIST did not run.
#. Check that BIST_CONTROL ``[1]`` (done) reads 1, then read BIST_RESULT. A
   good block reads ``0xFF00`` (all eight pass, none failed).
#. For every set fail bit ``i``, read BIST_FAIL_ADDR_i.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Meaning after BIST
   * - BIST_CONTROL
     - ``[0]``, ``[1]``
     - busy, done
   * - BIST_RESULT
     - ``[7:0]``
     - fail per SRAM ``i = 2*layer + bank``
   * - BIST_RESULT
     - ``[15:8]``
     - pass per SRAM
   * - BIST_FAIL_ADDR_i
     - ``[8:0]``
     - first failing address of SRAM ``i``, 0 when it passed

The results read 0 until a BIST has finished, while BIST is requested or
busy, and while STATUS ``[9]`` shows the pixel side in reset.

Duration
--------

March C- takes 10 operations per address, 5,120 cycles for 512 words. With the
start crossing, the clock switches, the read pipeline and the done crossing,
the top testbench measured 5,167 ``pix_clk`` cycles (64.6 us) from the start
write to done. The limit is 8,000 cycles (100 us). We poll with a time-out of
200 us.

What BIST leaves behind
-----------------------

* Every SRAM holds all zeros, because the last writes of March C- write 0.
* Every bank is released and any commit is dropped.
* EDGE_COUNT and the region table keep their values. The records are gone, so
  the host must write every bank again and commit it before the next tile.
* Strobes that arrived during BIST were ignored and set FLAGS ``[4]``.


Scan
====

There are 20 chains, each on one clock, so no chain needs a lock-up latch.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Clock
   * - ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``, ``k`` = 0 to 3
     - the four chains of ``u_engine<k>``
     - ``pix_clk``
   * - ``scan_in[18:16]``, ``scan_out[18:16]``
     - top logic
     - ``pix_clk``
   * - ``scan_in[19]``, ``scan_out[19]``
     - top logic
     - ``hclk``

The layout stitches the chains by location after the first global placement
and writes each chain's cells in order to ``scan_chains.txt`` of its level,
which ``make handoff`` copies with the netlists. The routed layouts of commit
80ee3ed have these lengths, and every chain shifts end to end in netlist
simulation.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
   * - each engine, ``scan_out[4k]`` to ``scan_out[4k+3]``
     - 658, 659, 658, 659
   * - top, ``scan_out[16]`` to ``scan_out[18]`` (``pix_clk``)
     - 565, 566, 566
   * - top, ``scan_out[19]`` (``hclk``)
     - 521

A load therefore takes 659 shift cycles (26.4 us).

Set-up
------

* ``test_mode`` is 1 from before the first shift to after the last capture.
* The reset synchronizers are bypassed, so ``pix_rst_n`` and ``hresetn`` act
  directly as asynchronous resets. They are held high unless a pattern drives
  them.
* Every SRAM chip select is held off, so the memories neither read nor write
  and keep their contents.
* Every port 0 clock mux is held on ``pix_clk``, so the port 0 side of every
  collar belongs to the ``pix_clk`` chains.

Shift
-----

``scan_en`` is 1 and both clocks run together at 25 MHz (40 ns). The only
clock gates are the two of every port 0 clock mux, and they follow
``test_mode`` rather than ``scan_en``. The ``pix_clk`` gate is held open and
the ``hclk`` gate closed through shift and capture. ``scan_in`` is driven at
most 12 ns after a rising edge, and ``scan_out`` is valid 12 ns before the next
one. A load takes as many cycles as the longest chain.

Capture
-------

``scan_en`` is 0 and exactly one clock pulses: ``pix_clk`` at its 12.5 ns
period, or ``hclk`` at its 20 ns period. The other clock is held low for the
whole capture, and the two clocks never pulse in one capture. The port 0 inputs
of every SRAM come from ``hclk`` registers in the AHB slave, while test mode
puts the collar registers that observe them on ``pix_clk``, so a capture with
both clocks would give results that depend on their phase. The capture
constraints time the two clocks as asynchronous for the same reason.

Observation around the SRAMs
----------------------------

* The observation registers of every collar take an XOR-compressed view of
  every input pin of both ports, which makes the logic feeding each macro
  observable.
* In test mode the ``dout0`` and ``dout1`` capture registers load input pins
  instead of the read data, which makes the logic after each macro
  controllable. ``dout0`` loads ``din0``. ``dout1`` loads the ten port 1 input
  pins, filled up to 32 bits with port 0's address, chip select, write enable,
  mask and ``din0[6:0]``.
* The memories themselves are covered by BIST, not by scan.

After scan
----------

Set ``test_mode`` and ``scan_en`` to 0 and assert both resets for at least
80 ns with both clocks running. The block then starts from its reset state,
with no bank owned, and the host must commit its banks again.
