==========================
Brassica-CAR test protocol
==========================

Brassica-CAR is tested in two ways. A memory BIST runs March C- on all eight
SRAMs at the pixel clock, started and read over AHB-Lite. Full scan covers the
logic, with 20 chains of at most 800 flops. The registers named below are
specified in the Brassica-CAR interface description, section Registers.

The procedures are the same at both speed grades, with ``pix_clk`` at 12.5 ns
(80 MHz grade) or 10.0 ns (100 MHz grade). Counts in ``pix_clk`` cycles are
the same at both, and only their times change.


BIST
====

BIST runs in functional mode (``test_mode`` at 0) with both clocks running and
both resets released. It tests every SRAM through port 0 at the pixel clock
and reads port 1 in the same cycles. A fail on either port marks the SRAM
failed and records the first failing address in march order.

Before the start
----------------

The pixel side must be idle and own no bank. We stop the strobes and wait until
STATUS bits ``[7:0]`` (owned), ``[8]`` (commit busy), ``[9]`` (pixel side in
reset), ``[10]`` (BIST requested or busy) and ``[11]`` (tile active) all
read 0. A committed bank stays owned until the tile that renders it ends or a
tile strobe finds it unprepared (Brassica-CAR specification, section Banks),
so either let the pending tiles run out or pulse ``pix_rst_n``.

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
busy, and while STATUS ``[9]`` shows the pixel side in reset. A read just
before ``[9]`` shows a pixel reset returns the held results or 0 (interface
description, section Registers).

Duration
--------

March C- takes 10 operations per address, 5,120 cycles for 512 words. The
start crossing, the clock switches, the read pipeline and the done crossing add
about 40 cycles. The limit is 8,000 cycles, which is 100 us at 12.5 ns and
80 us at 10.0 ns, and we poll with a time-out of 200 us at both grades.

.. list-table::
   :header-rows: 1

   * - Measured by
     - From, to
     - ``pix_clk`` cycles at 12.5 ns
     - ``pix_clk`` cycles at 10.0 ns
   * - top testbench on the RTL, polling STATUS and BIST_CONTROL in turn
     - start write, done seen by the testbench
     - 5,167 (64.6 us)
     - 5,162 (51.6 us)
   * - protocol check on the release 1.0 final netlists, one BIST_CONTROL
       read every 60 ns
     - end of the start write, first read of bit ``[0]`` at 0
     - 5,155 (64.4 us), to within one poll
     - 5,160 (51.6 us), to within one poll
   * - protocol check on the final netlists of the 100 MHz grade, release
       1.1, one BIST_CONTROL read every 60 ns
     - end of the start write, first read of bit ``[0]`` at 0
     - not run, the grade runs at 10.0 ns
     - 5,160 (51.60 us), to within one poll

The figures at 12.5 ns come from the release 1.0 run. Those at 10.0 ns on the
RTL and on the release 1.0 netlists come from the runs at that period (run
record Top bench at any pixel period), and the top testbench gave 5,162 cycles
again in the release 1.1 run. The last row is from the release 1.1 run (run
record "Release 1.1"). The protocol check gives what a tester sees at the ports.
The figures differ only by where the polling reads fall and by the phase at
which the start write and the done bit cross to ``hclk``.

What BIST leaves behind
-----------------------

* Every SRAM holds all zeros, because the last writes of March C- write 0.
* Every bank is released and any commit is dropped. Since BIST starts only
  with no bank owned and no commit busy, the host sees STATUS ``[7:0]`` and
  ``[8]`` at 0 afterwards, as before the start.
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
which ``make handoff`` copies with the netlists as ``<level>.scan_chains.txt``.
The file starts with a comment line and then has one line for each scan cell:
the chain number, the cell's position and its instance name, separated by
spaces. Position 0 takes ``scan_in`` of its chain, and the last position
drives ``scan_out`` through a buffer, so the first bit shifted in ends in the
last position after a full load. Instance names are written as the layout
database holds them, with brackets escaped (``u_collar_l0_b0.fail_addr_q\[4\]$_DFFE_PN0P_``).
The partition's file numbers its chains 0 to 3. In the top they are chains
``4k`` to ``4k+3`` of ``u_engine<k>``, and the top's own file numbers its
chains 16 to 19.

The chain lengths below are those of release 1.0's layouts (README, section
Release 1.0) and of the 100 MHz layouts of the release 1.1 run, which have the
same lengths. Every chain shifts end to end in netlist simulation at both
grades. The spare flops of the release 1.1 layouts are in no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops, release 1.0
     - Flops, 100 MHz grade
   * - each engine, ``scan_out[4k]`` to ``scan_out[4k+3]``
     - 658, 659, 658, 659
     - 658, 659, 658, 659
   * - top, ``scan_out[16]`` to ``scan_out[18]`` (``pix_clk``)
     - 565, 566, 566
     - 565, 566, 566
   * - top, ``scan_out[19]`` (``hclk``)
     - 521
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

``scan_en`` is 1 and both clocks run together at 25 MHz (40 ns). Every clock
gate in front of a scan flop takes ``scan_en`` as its test enable, so every
flop shifts. The two gates of every port 0 clock mux follow ``test_mode``
instead. Its ``pix_clk`` gate is held open and its ``hclk`` gate closed through
shift and capture. ``scan_in`` is driven at
most 12 ns after a rising edge, and ``scan_out`` is valid 12 ns before the next
one. A load takes as many cycles as the longest chain. The shift clock is the
same at both speed grades.

The AHB, strobe and region ports carry no data while shifting. The shift
constraints still time the registers behind them with their functional
budgets (Brassica-CAR specification, section Speed grades).

Capture
-------

``scan_en`` is 0 and exactly one clock pulses: ``pix_clk`` at the grade's
pixel period (12.5 ns or 10.0 ns), or ``hclk`` at its 20 ns period. The other
clock is held low for the whole capture, and the two clocks never pulse in one
capture. The port 0 inputs
of every SRAM come from ``hclk`` registers in the AHB slave, while test mode
puts the collar registers that observe them on ``pix_clk``, so a capture with
both clocks would give results that depend on their phase. The capture
constraints time the two clocks as asynchronous for the same reason.

The scan outputs carry no data in the capture cycle, because the tester
unloads them in the next shift. The constraints keep them timed outside
``shift`` with 30% of their clock's period (Brassica-CAR specification,
section Speed grades).

Clock gates in capture
----------------------

``scan_en`` is 0 in the capture cycle, so a flop behind a clock gate captures
only if the gate's functional enable (``GATE``) is high at the capture edge.
Otherwise the flop keeps the value that was shifted in. The gate's latch is
transparent while its clock is low and holds through the high phase, so the
enable that counts is the one settled before the rising edge. It follows from
the loaded state like any D value. A pattern generator must therefore model the gates, and an expected
value that ignores them is wrong for every gated flop whose D differs from its
load.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Flops behind each gate
     - In capture
   * - ``u_entry_gate`` of every engine entry, 64 in each engine
     - ``step`` or ``insert`` of the entry
     - ``x_q``, ``remaining_q`` and ``slope_q`` (23)
     - captures only if the entry steps or inserts
   * - ``u_fill_gate`` of every engine group, 8 in each engine
     - ``step`` of the group
     - the fill bank, ``fill_valid_q`` and ``fill_x_q`` of the group's eight
       entries (104)
     - captures only if the group steps
   * - ``u_port0_gate`` and ``u_port1_gate`` of every collar
     - the port's chip select and access flag, and for port 0 also its
       first-edge flag and ``test_mode``
     - none, they clock the SRAM macros
     - no scan flop

The gates of the port 0 clock mux are described under Shift. Every other scan
flop has no gate on its clock path.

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

Set ``test_mode`` and ``scan_en`` to 0 no later than both resets assert. The
clocks may be stopped at that moment. Then hold both resets asserted for at
least 80 ns with both clocks running, and release them. The block starts from
its reset state, with no bank owned, and the host must commit its banks again.
Until the host side's synchronizers have refilled, STATUS reads ``0x00001700``
(pixel side in reset, commit and BIST bits pending, ``[12]`` set), and the
wait described under Before the start covers it.


Timing of each phase
====================

The table gives the phases as the netlist checks drive them, at the pixel
period of each grade. The shift and capture limits come from the shift and
capture constraints, which time shift at 40 ns with 12 ns on ``scan_in`` and
``scan_out`` at both grades, and capture at the functional periods. Phases
counted in ``pix_clk`` cycles keep their counts, and their times follow the
period.

.. list-table::
   :header-rows: 1

   * - Phase
     - As driven in the checks
     - Requirement
   * - functional clocks
     - ``pix_clk`` 12.5 ns (80 MHz grade) or 10.0 ns (100 MHz grade),
       ``hclk`` 20 ns, ``pix_clk`` 3.1 ns after ``hclk``
     - any phase, the clocks are asynchronous
   * - reset at power-up and after scan
     - both resets low for 80 ns with both clocks running
     - at least 80 ns (four ``hclk`` cycles) with both clocks running
   * - BIST run
     - about 5,160 ``pix_clk`` cycles from the start write to done, 64.5 us at
       12.5 ns and 51.6 us at 10.0 ns
     - at most 8,000 cycles, 100 us at 12.5 ns and 80 us at 10.0 ns
   * - BIST polling
     - one BIST_CONTROL read every 60 ns
     - time-out of 200 us
   * - entry to scan
     - clocks stopped low, ``test_mode`` and ``scan_en`` to 1, first shift
       edge 20 ns later
     - the clocks stopped no earlier than one ``hclk`` edge after the last AHB
       transfer has completed, since a window write reaches its SRAM at the
       edge after its data phase and test mode holds the chip selects off, and
       ``test_mode`` and ``scan_en`` settled before the first shift edge
   * - shift
     - both clocks together at 40 ns at both grades, high for 20 ns,
       ``scan_in`` changed 5 ns after the rising edge, ``scan_out`` sampled
       12 ns before the next one
     - period at least 40 ns, ``scan_in`` valid at most 12 ns after the edge,
       ``scan_out`` valid 12 ns before the next edge
   * - load or unload
     - 700 shift cycles (28.0 us) at both grades
     - at least as many cycles as the longest chain (659)
   * - capture
     - ``scan_en`` low 10 ns before the pulse, which comes 50 ns after the
       last shift edge. One ``pix_clk`` pulse at the grade's period, high
       6.25 ns at 12.5 ns or 5.0 ns at 10.0 ns, or one ``hclk`` pulse, high
       10 ns, with the other clock low. ``scan_en`` high again 10 ns after
       the pulse, next shift edge 20 ns after it.
     - the pulse at least one functional period (the grade's ``pix_clk``
       period, or 20 ns for ``hclk``) after the last shift edge, exactly one
       clock pulsed, ``scan_en`` settled before the pulse and held until
       after it
   * - exit from scan
     - ``test_mode``, ``scan_en`` and ``scan_in`` to 0 and both resets low at
       one instant with the clocks at rest, then both clocks running and the
       resets held 80 ns
     - as under After scan

``scan_en`` and ``test_mode`` are held constant in the constraints of each
mode, so their changes between phases are not timed. The settling times in the
table leave several nanoseconds over the ``scan_en`` buffer tree.


Checks on the final netlists
============================

``make signoff`` runs both procedures at each grade's pixel period on that
grade's final netlists, in the event-driven simulator and in Verilator, by the
project's own checks. It also runs the four-state reset check and the top
testbench on the final netlists of each grade, in the event-driven simulator.
The results below are those of the release 1.1 run, on the final netlists of
the 80 MHz grade at 12.5 ns and of the 100 MHz grade at 10.0 ns. The release
1.0 netlists passed the same checks at both periods before (run record Top
bench at any pixel period).

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Result
   * - protocol check (``make own-check-protocol-brassica_car``)
     - the BIST procedure above step by step, on a good block and with a
       stuck bit planted in ``u_sram_l1_b0`` at word 137, bit 21, then a scan
       session of random shifts and the steps under After scan, then the BIST
       procedure again
     - passes in both simulators at both grades. ``BIST_RESULT`` reads
       ``0xFF00`` on the good block and after scan and ``0xFB04`` with the
       fault, first failing address 137, as a March C- model of the fault
       predicts. At 10.0 ns the good run reads done 5,160 cycles (51.60 us)
       after the start write.
   * - scan shift check (``make own-check-scan-<level>``)
     - a flush through every chain of both levels
     - every one of the 20 chains shifts end to end in both simulators at
       both grades
   * - scan capture check (``make own-check-capture``)
     - two random loads through every chain, a capture with ``pix_clk`` alone
       and one with ``hclk`` alone, and the unloads, each flop compared with
       its D value before the pulse (pulsed clock) or its loaded value (held
       clock)
     - passes on both levels in both simulators at both grades, every chain
       capturing on its own clock
   * - four-state reset check
     - reset of the final netlist in four-state simulation, every control
       output checked for a known value
     - passes on both levels of the 100 MHz grade and at the 80 MHz grade
   * - top testbench on the final netlists
     - the top testbench's runs in the event-driven simulator at the grade's
       pixel period
     - 12 passed, 0 failed at both grades

Each check has a bad netlist that must fail it: the protocol check one with
the faulty SRAM's name swapped with its bank partner, and the capture check
one with a ``pix_clk`` flop on the ``hclk`` tree at the top, one with
gated capture clocks in the partition and one with a partition flop outside
every chain. The capture check leaves out the spare flops by name and stops
before simulating when any other flop is in no chain.

What these checks do not show:

* With a single stuck bit the first failing address in March C- order is the
  faulty address itself, so the address check cannot tell the march order
  from the plain address. The SRAM model plants no coupling fault, and it
  applies the stuck bit to both ports, so a fail on one port alone is not
  tested.
* Strobes during BIST, a refused start (ERROR and FLAGS ``[5]``) and the
  results reading 0 while BIST is busy are not exercised on the netlists. The
  top testbench covers them on the RTL and in sign-off's netlist runs.
* The checks run without delays, with one scan state for each simulator.
  They show the cycle behaviour of each grade's final netlists, not the
  timing of its layouts, which sign-off judges.
* A trial without the resets after scan still passed, because the scanned
  host reset synchronizer happened to hold 0. The check shows that the steps
  recover the block, not that each of them is needed.
