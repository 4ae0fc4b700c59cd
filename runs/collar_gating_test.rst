SRAM clock gates of the collar
==============================

Release 1.3 gates both SRAM port clocks in every collar: ``sram_clk1`` from
``pix_clk`` and ``sram_clk0`` from the output of the port 0 clock mux
(``port0_clk``, ``hclk`` on side a and ``pix_clk`` on side b). The macro
registers its chip select on the rising edge and keeps the word line on while
the clock is low after a selected edge, so a port whose clock stops low after
an access holds its row open until its next rising edge. Each gate therefore
passes every selected edge and the closing edge after it, with the select off.
Both gates are open while ``scan_en`` is high.

The two ports differ in their other extra edges:

- Port 1 is open while ``pix_rst_n`` is asserted.
- Port 0 keeps one access flag on ``hclk`` (set by ``h_rst_n``) and one on
  ``pix_clk`` (set by ``pix_rst_n``). Each loads the access or the closed state
  of its own side of the mux, and the gate takes the flag of the open side. The
  gate is open while ``test_mode`` is high, and it passes the first edge
  through a side after that side opens: after reset and after every switch of
  the mux in either direction. A reset of the domain whose side is closed does
  not reach the gate, so port 0 is no longer open in every edge of a host
  reset.

No other edge may reach a macro pin.

Two checks were written from that rule, without reference to the gates'
structure: a proof on the collar and a directed test of one collar with its
SRAM. ``make test-collar`` runs both on the collar at commit a8f513d and on a
copy whose gates are enabled by the access term alone
(``tests/cases/collar_gate_select_only.patch``), which must fail them. It runs
in ``make ci`` and once at the start of ``make signoff``.

The proof
---------

The proof takes ``mem_collar`` with its clock mux and the kit's ``sdlclkp_4``
model, read in place from the kit's cell library. Yosys cannot read the latch
primitive's table, so that primitive is replaced by a level-sensitive latch.
Every input is free, both clocks, both resets, ``test_mode`` and the BIST
inputs included. Each step of the proof is one instant, so the clocks may run
at any ratio and phase, switch at any time and stop. The start state is free
as well. The mux output and its two side enables (``clk_a_open``,
``clk_b_open``) have no pins, so the proof script connects those nets to the
harness after flattening.

.. list-table::
   :header-rows: 1

   * - Property
     - Statement
   * - ``port0_closing_edge``, ``port1_closing_edge``
     - after a rising edge at the macro pin with ``csb`` low before it, the
       next rising edge of the port's own clock (``port0_clk`` or
       ``pix_clk``) also rises at the pin
   * - ``port0_open_in_shift_and_test``
     - a ``port0_clk`` edge with ``scan_en`` or ``test_mode`` high before it
       reaches the pin
   * - ``port0_first_edge_from_hclk``, ``port0_first_edge_from_pix_clk``
     - the first edge through a side of the mux reaches the pin, where the
       side was closed at the previous edge of its clock or its reset has been
       asserted since
   * - ``port1_open_in_reset_and_shift``
     - a ``pix_clk`` edge with ``pix_rst_n`` low or ``scan_en`` high before it
       reaches the pin
   * - ``port0_edge_source``, ``port1_edge_source``
     - every edge at the pin comes with an edge of the port's clock
   * - four covers
     - a closing edge with ``csb`` high on each port (port 0 with the mux on
       ``pix_clk``), and the first edge through each side with ``csb`` high

PDR proves 7 of the 8 properties on the collar and the covers are reached.
``port0_closing_edge`` fails, so ``make test-collar`` fails on the collar. On
the select-only copy the proof fails both closing-edge properties, as
required:

.. code-block:: text

   Assert failed in collar_gating_props: port0_closing_edge
   Assert failed in collar_gating_props: port1_closing_edge

The port 0 closing-edge failure
-------------------------------

The counterexample starts with both sides of the mux open (``enable_a`` and
``enable_b`` both 1), ``pix_clk`` high and ``host_en`` high:

.. code-block:: text

   step  hclk  pix_clk  h_rst_n  pix_rst_n  enable_a  enable_b  port0_clk  sram_clk0  sram_csb0  flag_a  flag_b
   0     0     1        1        1          1         1         0          0          0          0       0
   1     1     1        1        1          1         1         1          1          1          1       0
   2     0     0        0        1          0         1         0          0          1          1       0
   3     0     1        0        0          0         0         1          0          1          1       1

The selected edge at step 1 comes through the ``hclk`` side, so only the
``hclk`` flag sees it. The host reset at step 2 closes that side, and the gate
then follows the ``pix_clk`` flag, which is clear. The ``pix_clk`` edge at
step 3 is the next ``port0_clk`` edge, and it is held off with the row open.

That start state comes from the free start, but it is also reachable. Each
of the following runs on a scratch copy of the harness still failed
``port0_closing_edge``:

.. list-table::
   :header-rows: 1

   * - Added to the proof
     - How the counterexample runs
   * - both resets asserted in the first step
     - ``bist_clock_select`` is high for one step after the release. Only the
       ``pix_clk`` side samples it, and both enables rise at the same step.
   * - the reset start, ``bist_clock_select`` changed only at ``pix_clk``
       edges, rising only with ``clock_selected_b`` low and falling only with
       it high or in pixel reset, ``csb0`` high while the two differ,
       ``test_mode`` held, and the two mux enables never high together
     - ``pix_rst_n`` pulses low for one step while ``pix_clk`` is high, and
       ``pix_clk`` stays high over three ``hclk`` edges. The ``hclk`` side
       opens, and its first pulse starts as the last ``pix_clk`` pulse ends.
   * - the same without the enable assumption, but each reset held for four
       rising edges of each clock and ``pix_clk`` one to two times as fast as
       ``hclk``
     - ``bist_clock_select`` rises at the first ``pix_clk`` edge after both
       resets release. Each side of the mux opens on a stale view of the
       other, and both enables are high at one step.

In every trace both sides of the mux pass edges within one stretch of time.
Either the selected edge comes through one side and the next edge through the
other, whose flag never saw the access, or two gated pulses overlap or abut at
``port0_clk``, so that one side's flag loads at a source edge that never
reaches the port and clears while the row is open. The earlier collar kept a
single flag on ``port0_clk`` and could miss neither. The chip itself may never
produce these sequences, because the BIST controller holds
``bist_clock_select`` until the muxes report and a BIST start comes long after
a reset. The collar alone cannot show that, and no environment assumption was
added to the proof.

The collar test
---------------

``tests/collar/collar_tb.sv`` connects the collar to the SRAM wrapper with
the locked bench's SRAM model and drives the host and loader ports directly,
1 ns after the rising edge of the port's clock. ``hclk`` runs at 20 ns and
``pix_clk`` at the pixel period, 3.1 ns later. ``test_mode`` and the BIST
inputs stay at 0. The sequence is:

- both resets for 100 ns with both clocks running
- host writes and reads on ``hclk``, one write with a partial mask
- a loader burst, then a host write of the row that the loader read last
- a host write, then a loader read of that row
- single requests one idle cycle apart on both ports
- ``scan_en`` high for ten ``pix_clk`` cycles
- port 0 switched to ``pix_clk``, then three cases in which both ports read a
  row and port 0 writes it in the next cycle with port 1 deselected, as in
  March C- element 1
- port 0 switched back to ``hclk``, then a write and reads on both ports

The checker follows each port at the macro pins: the select, write enable and
address registered at each rising edge, and whether the pin has been low
since. It reports:

- a port 0 write to a row that port 1 holds open, and a port 1 read of a row
  that port 0 holds open for a write, each checked when its window opens at a
  falling edge
- a closing edge that does not reach the pin, as a concurrent assertion on
  each port's own clock (port 0's is taken from ``u_dut.port0_clk``)
- a port 1 edge that does not reach the pin while selected, in reset, in shift
  or at the first edge after reset
- a port 0 edge that does not reach the pin while selected, in shift, or as
  the first edge through a side of the mux that has just opened (read from
  the mux's side enables on the falling edges of each clock)
- an edge that reaches a pin at any other time except the closing edge
- a count of first edges other than three (reset, switch to ``pix_clk``,
  switch back)
- selected edges at the pin that differ in number from the requests
- ``rd_data`` and ``host_rdata`` after the edge that follows each read, against
  the words written

Before the change the collar failed this test twice per run, at the first
edge after each switch of the mux ("port 0 clock edge reached the macro with
no access"). It now passes in Verilator and in the event-driven simulator at
12.5 ns and 10.0 ns:

.. list-table::
   :header-rows: 1

   * - At 12.5 ns
     - Port 0
     - Port 1
   * - requests and selected edges
     - 38
     - 21
   * - edges at the pin
     - 66 (64 before the change)
     - 52
   * - reads checked
     - 19
     - 21
   * - required extra edges (reset, shift, first of a side)
     - 9, of which 3 are first edges
     - 19

On the select-only copy the test fails in both simulators at both periods.
At 12.5 ns the event-driven simulator reports 50 errors: 31 missing closing
edges, 12 required extra edges that did not reach a pin (3 on port 0, 9 on
port 1) and 7 open-row collisions. The run script requires one message of each
case:

.. code-block:: text

   port 0 writes row 23, which port 1 holds open since its edge at 871.85 ns, at 960.00 ns
   port 1 reads row 40, which port 0 holds open for a write since its edge at 1070.00 ns, at 1153.10 ns
   port 0 writes row 16, which port 1 holds open since its edge at 2046.85 ns, at 2065.60 ns
   port 0 clock edge after a selected edge did not reach the macro, at 460.00 ns
   port 1 clock edge after a selected edge did not reach the macro, at 890.60 ns

The SRAM model's own collision check reported nothing on either collar. Its
window is one measured period of the port's clock from the read's edge, which
here ends exactly at the next edge, so a row held open past that edge is
outside it.

Faults in the port 0 flags
--------------------------

Three faults were tried once on scratch copies of the collar, to see the new
checks fail:

.. list-table::
   :header-rows: 1

   * - Fault
     - Proof
     - Collar test
   * - ``hclk`` flag loads the access alone
       (``port0_accessed_a_q <= port0_access``)
     - ``port0_first_edge_from_hclk`` fails
     - both simulators at both periods report the first edge after reset
       (180.00 ns) and after the switch back to ``hclk`` (2520.00 ns at
       12.5 ns) as not reaching the macro
   * - ``pix_clk`` flag loads the access alone
     - ``port0_first_edge_from_pix_clk`` fails
     - not run
   * - ``test_mode`` taken off the port 0 gate's enable
     - ``port0_open_in_shift_and_test`` fails
     - not run (the test holds ``test_mode`` at 0)

``port0_closing_edge`` fails on each of them too, as it does on the collar.

Run times
---------

================================================  ==========
Step                                              Time (s)
================================================  ==========
proof and covers on the collar                    1.0
proof on the select-only copy                     1.4
Verilator build of the test, each copy            7.1
one simulation run, either simulator              0.2
``make test-collar``, everything above            17.9
================================================  ==========

What was not checked
--------------------

- ``port0_closing_edge`` is not proven on the collar at a8f513d. The traces
  above need the mux's two gated clocks to pulse at overlapping times, and
  whether the chip can produce that has not been decided.
- The proof and the test use zero-delay cell models. The timing of each
  gate's enable against its clock is left to the clock-gating checks of the
  timing runs.
- The test holds ``test_mode`` at 0 and does not drive the BIST inputs, so a
  host reset during BIST is covered only by the proof.
- The kit's own SRAM model was not tried. The test uses the locked bench's
  model, which the project's benches already run in both simulators.
- The capture registers' gates are covered only through the read data checks.
- The top testbench was not run for this record.
