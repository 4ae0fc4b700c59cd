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
- Port 0 keeps its access flag (``port0_accessed_q``) on ``port0_clk``
  itself, without reset, and one first-edge flag on each source clock
  (``port0_first_a_q`` on ``hclk``, set by ``h_rst_n``, ``port0_first_b_q`` on
  ``pix_clk``, set by ``pix_rst_n``), which stays set while its side of the
  mux is closed. The gate takes the first-edge flag of the open side only. It
  is open while ``test_mode`` is high, and it passes the first edge through a
  side after that side opens: after reset and after every switch of the mux in
  either direction. A reset of the domain whose side is closed does not reach
  the gate, so port 0 is not open in every edge of a host reset.

No other edge may reach a macro pin.

Two checks were written from that rule, without reference to the gates'
structure: a proof on the collar and a directed test of one collar with its
SRAM. ``make test-collar`` runs both on the collar (figures below from commit
c40d698) and on a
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

PDR proves all 8 properties on the collar and reaches the covers. On the
select-only copy it fails both closing-edge properties, as required:

.. code-block:: text

   Assert failed in collar_gating_props: port0_closing_edge
   Assert failed in collar_gating_props: port1_closing_edge

Port 0's access flag on the muxed clock
---------------------------------------

The collar at commit a8f513d kept port 0's access flag on the source clocks
(one on ``hclk`` and one on ``pix_clk``, each loading while its side of the
mux was open) so that no reset could reach the gate while port 0 runs on the
other clock. The proof failed ``port0_closing_edge`` on it. In every
counterexample both sides of the mux passed edges within one stretch of time:
either the selected edge came through one side and the next edge through the
other, whose flag never saw the access, or two gated pulses overlapped or
abutted at ``port0_clk``, so that one side's flag loaded at a source edge that
never reached the port. Three sets of environment assumptions added on
scratch copies (a reset start, a select that changes only as the BIST
controller changes it, resets of four edges of each clock) still left such
traces. The last of them also had both mux enables high at one step: when
``bist_clock_select`` rises at the first ``pix_clk`` edge after both resets
release, each side of the mux opens on a stale view of the other.

The access flag was therefore moved back onto ``port0_clk``, where it follows
the edges that the macro's port sees, whichever side they come through. It has
no reset, so neither reset reaches the gate while port 0 runs, and the
first-edge flags of the two sides serve power-up and resets. The proof then
holds with every input and the start state free.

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

The collar passes it in Verilator and in the event-driven simulator at 12.5 ns
and 10.0 ns:

.. list-table::
   :header-rows: 1

   * - At 12.5 ns
     - Port 0
     - Port 1
   * - requests and selected edges
     - 38
     - 21
   * - edges at the pin
     - 66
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

Faults were tried once on scratch copies of the collar, to see the checks
fail:

.. list-table::
   :header-rows: 1

   * - Fault
     - Proof
     - Collar test
   * - ``port0_first_a_q`` cleared at every ``hclk`` edge instead of held set
       while side a is closed (c40d698)
     - ``port0_first_edge_from_hclk`` fails
     - both simulators at both periods report errors (1 in the event-driven
       simulator, 2 in Verilator)
   * - ``port0_first_a_q`` reset to 0 instead of 1 (c40d698)
     - proven
     - passes
   * - the source clock flags of a8f513d loading the access alone
     - ``port0_first_edge_from_hclk`` or ``..._pix_clk`` fails
     - the first edge after reset and after the switch back to ``hclk``
       reported as not reaching the macro
   * - ``test_mode`` taken off the port 0 gate's enable (a8f513d)
     - ``port0_open_in_shift_and_test`` fails
     - not run (the test holds ``test_mode`` at 0)

The reset value of ``port0_first_a_q`` is not observable. The mux opens a
side only after its synchronizers have seen the other side closed, at least
two edges of that side's clock after the reset ends, and the flag loads 1 at
each of them while the side is still closed. The reset value only keeps the
flag defined in simulation until then.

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

- The proof and the test use zero-delay cell models. The timing of each
  gate's enable against its clock is left to the clock-gating checks of the
  timing runs.
- The test holds ``test_mode`` at 0 and does not drive the BIST inputs, so a
  host reset during BIST is covered only by the proof.
- The kit's own SRAM model was not tried. The test uses the locked bench's
  model, which the project's benches already run in both simulators.
- The capture registers' gates are covered only through the read data checks.
- The top testbench is not part of this test. It passes on c40d698 in both
  simulators at 10.0, 11.25 and 12.5 ns (``make bench-periods``).
- The port 0 clock mux opens both sides at once in one of the traces above,
  when its select rises at the first ``pix_clk`` edge after both resets end.
  In the block the select comes from the BIST controller, which starts only
  after a host request has crossed both handshakes, so this needs a sequence
  that the block does not produce. It is not proven.
