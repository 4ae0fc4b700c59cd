SRAM clock gates of the collar
==============================

Release 1.3 gates both SRAM port clocks in every collar: ``sram_clk1`` from
``pix_clk`` and ``sram_clk0`` from the output of the port 0 clock switch
(``port0_clk``). The macro registers its chip select on the rising edge and
keeps the word line on while the clock is low after a selected edge, so a
port whose clock stops low after an access holds its row open until its next
rising edge. Each gate is therefore enabled by the port's access term or the
same term one cycle earlier, and every burst ends with one closing edge at the
macro with the select off. The gates are also open in reset and while
``scan_en`` is high.

Two checks were written from that rule, without reference to the gates'
structure: a proof on the collar and a directed test of one collar with its
SRAM. ``make test-collar`` runs both on the collar at commit 0849b69 and on a
copy whose gates are enabled by the access term alone
(``tests/cases/collar_gate_select_only.patch``), which must fail them. It runs
in ``make ci`` and once at the start of ``make signoff``.

The proof
---------

The proof takes ``mem_collar`` with its clock switch and the kit's
``sdlclkp_4`` model, read in place from the kit's cell library. Yosys cannot
read the latch primitive's table, so that primitive is replaced by a
level-sensitive latch. Every input is free, both clocks included, and each
step of the proof is one instant, so the clocks may run at any ratio and
phase, switch at any time and stop. The start state is free as well. The
output of the clock switch has no pin, so the proof script connects the
collar's ``port0_clk`` net to the harness after flattening.

.. list-table::
   :header-rows: 1

   * - Property
     - Statement
   * - ``port0_closing_edge``, ``port1_closing_edge``
     - after a rising edge at the macro pin with ``csb`` low before it, the
       next rising edge of the port's own clock (``port0_clk`` or
       ``pix_clk``) also rises at the pin
   * - ``port0_open_in_reset_and_shift``, ``port1_open_in_reset_and_shift``
     - an edge of the port's clock with the port's reset low or ``scan_en``
       high before it reaches the pin
   * - ``port0_edge_source``, ``port1_edge_source``
     - every edge at the pin comes with an edge of the port's clock
   * - two covers
     - a closing edge with ``csb`` high is reached on port 1, and on port 0
       with the switch on ``pix_clk``

PDR (``abc pdr`` in SymbiYosys) proves all six properties on the collar in
under a second, and the covers are reached. On the select-only copy it fails
both closing-edge properties and both reset properties:

.. code-block:: text

   Assert failed in collar_gating_props: port0_closing_edge
   Assert failed in collar_gating_props: port0_open_in_reset_and_shift
   Assert failed in collar_gating_props: port1_open_in_reset_and_shift
   Assert failed in collar_gating_props: port1_closing_edge

A trial with the port 1 flag cleared in reset instead of set also failed
``port1_closing_edge``: a reset that falls during a read leaves the row open.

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
- an edge of the port's clock that does not reach the pin while the port is
  selected, in reset, in shift or at the first edge after reset, and an edge
  that reaches it at any other time except the closing edge
- selected edges at the pin that differ in number from the requests
- ``rd_data`` and ``host_rdata`` after the edge that follows each read, against
  the words written

On the collar the test passes in Verilator and in the event-driven simulator
at 12.5 ns and 10.0 ns. At 12.5 ns port 0 takes 38 requests, and 64 edges
reach its pin. Port 1 takes 21 requests, and 52 edges reach its pin. Every
read is checked (19 on port 0 and 21 on port 1), and 7 and 19 edges in reset
or shift are checked.

On the select-only copy the test fails in both simulators at both periods.
At 12.5 ns the event-driven simulator reports 48 errors: 31 missing closing
edges, 10 edges in reset that did not reach a pin, and 7 open-row collisions.
The run script requires one message of each case:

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

Run times
---------

================================================  ==========
Step                                              Time (s)
================================================  ==========
proof and covers on the collar                    0.9
proof on the select-only copy                     1.1
Verilator build of the test, each copy            6.6
one simulation run, either simulator              0.1
``make test-collar``, everything above            16.4
================================================  ==========

The locked testbench's ``bist`` run also passed in Verilator on commit 0849b69,
with 5,167 cycles at 12.5 ns and 5,162 at 10.0 ns.

What was not checked
--------------------

- The proof and the test use zero-delay cell models. The timing of each
  gate's enable against its clock is left to the clock-gating checks of the
  timing runs.
- The test holds ``test_mode`` at 0 and does not drive the BIST inputs. The
  proof leaves both free.
- The kit's own SRAM model was not tried. The test uses the locked bench's
  model, which the project's benches already run in both simulators.
- The capture registers' gates are covered only through the read data checks.
- The top testbench's other runs and the event-driven simulator's ``bist``
  run were not repeated for this record.
