Top bench at any pixel period
=============================

The next speed grade runs ``pix_clk`` at 10.0 ns with ``hclk`` at 20 ns, and
the testbench is to be held fixed for that work. At release 1.0 it was not
independent of the pixel period. On the release RTL (3fd2ad6) and the bench at
965455d, with ``+period_ns=10.0``, eleven of the twelve top runs passed and
``+test=workload`` failed::

   ERROR: 697290.001 ns [workload] render of line 0 is late
   ERROR: 697300.001 ns [workload] render of line 1 is late
   ERROR: 699290.001 ns [workload] line latency 199 cycles, limit 13

At 11.25 ns the same run failed at 778,672 ns. The partition bench passed
every run at both periods. The RTL is not at fault. The workload's host
thread saw the end of the first tile only at its next poll (a STATUS read,
then 400 ``hclk`` cycles, about 8 us) and only then called ``start_tile`` for
the second tile, whose tile strobe belongs 128 ``pix_clk`` cycles after the
line 511 strobe. At 12.5 ns the call happened to land inside those 128
cycles. At 10.0 and 11.25 ns it came later, two line strobes followed one
cycle apart, and every later line was off.

Fix
---

A back-to-back tile is now started by the process that drives the strobes.
The host thread queues the second tile with ``follow_tile`` while the first
renders, and ``render`` sends its tile strobe exactly one line after the last
line strobe of the first. The host thread then polls STATUS until the second
tile's strobes have begun, as it polled before, and reloads bank 0 behind it.

Every other place where the host side's timing meets a deadline in
``pix_clk`` cycles, or where a number was written for 12.5 ns, was then looked
for by reading the whole bench and by running all twelve runs at 10.0 and
11.25 ns. One more run failed: ``+test=resets_pix`` at 11.25 ns with its
default seed::

   ERROR: 288781.154 ns [resets_pix] a W1C write acting in the cycle of an event cleared its flag

The W1C search (record Events around the pixel reset) compares FLAGS accesses
made after strobes sent in the last cycle of a toggle slot. It assumed that
each such strobe meets ``hclk`` at the same phase. A slot is 8 ``pix_clk``
cycles, which is exactly 5 ``hclk`` cycles at 12.5 ns and 4 at 10.0 ns, but
4.5 at 11.25 ns, so successive strobes alternated between two phases half an
``hclk`` cycle apart and the search read the event's edge from accesses at
different phases. The search now waits for a slot whose ``hclk`` phase lies
within 0.5 ns of the search's previous strobe, measured at a falling
``pix_clk`` edge. The planted fault that lets a FLAGS write win over a
same-cycle event still fails the run, at all three periods and 6 of 6 seeds
each.

Every changed line of ``tb/brassica_car_tb.sv``:

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Reason
   * - module state
     - ``follow_plan``, ``follow_lines``, ``strobed_plan``, ``strobed_lines``
       and ``hclk_rise_ns`` added, with their reset values
     - the queued tile, the tile whose strobes are going out, and the time of
       the last rising ``hclk`` edge for the phase search
   * - ``render``
     - the line loop sits in a loop that takes a queued tile one line after
       the last line strobe; ``render_busy`` stays 1 across both tiles
     - the second tile's strobe no longer waits for a host poll
   * - ``follow_tile`` (new)
     - queues a tile, and fails the run if no tile renders or one is queued
       already
     - a tile queued too late is reported as a bench fault, not as a design
       miss
   * - ``start_tile``
     - judges the end of the tile by the lines of the last tile sent
     - ``tile_running`` stays right when a tile follows
   * - ``pixel_reset_assert``
     - drops a queued tile
     - a reset ends the render, as before
   * - ``test_workload``
     - queues tile one with ``follow_tile`` after the commit of bank 1, and
       polls STATUS while tile zero's strobes go out
     - the same strobe edges at 12.5 ns, now at every period
   * - ``wait_pix_edge``
     - fails the run when its target edge has passed
     - a stimulus that runs too long for the pixel period is reported where
       it happens; no call site relied on a passed target
   * - ``pix_rst_n`` sweep over a commit
     - step ``pix_period_ns - 0.4`` in place of 12.1 ns
     - one ``pix_clk`` cycle less 0.4 ns, so every cycle of the handshake is
       met at every period; 12.1 ns at 12.5 ns as before
   * - ``reset_then_strobe`` and the short-reset loop
     - random phase over one ``pix_clk`` period in place of 0 to 12.499 ns
     - the same draw at 12.5 ns
   * - ``event_then_access``, ``w1c_search``
     - the ``hclk`` phase match described above
     - the W1C search at periods where a toggle slot is not a whole number of
       ``hclk`` cycles

No check was removed or loosened. Every assertion, expected value and limit
of the bench is unchanged, and two checks were added (a passed target edge and
a late or doubled ``follow_tile``).

Places where host timing meets a pixel deadline
-----------------------------------------------

The margins are from a Verilator run of each test at 10.0 ns (seed of the
test's name) with a print in ``wait_pix_edge``, which is not kept.

.. list-table::
   :header-rows: 1

   * - Place
     - What meets what
     - Margin at 10.0 ns, or action
   * - ``workload``, second tile
     - a host poll of 400 ``hclk`` cycles against a 128-cycle window
     - fixed, ``follow_tile``
   * - ``workload``, reload of bank 0
     - load and commit during tile one
     - done at edge 70,901, tile one's last line at 134,944
   * - ``resets_pix``, W1C search
     - toggle slots against ``hclk`` phase
     - fixed, phase match
   * - ``review``, strobes inside tile A (3 targets)
     - FLAGS checks between targets 3, 7 and 90 lines apart
     - at least 413 cycles (4.1 us) left; now checked by ``wait_pix_edge``
   * - ``resets_host``, ``hresetn`` inside a tile (4 targets)
     - reset, window write and reads between targets
     - at least 5,193 cycles left; checked by ``wait_pix_edge``
   * - ``collisions``, strobes inside a tile (5 targets)
     - FLAGS checks between targets
     - at least 139 cycles left; checked by ``wait_pix_edge``
   * - ``review``, late commit before the next tile
     - a commit started 6 cycles before the tile strobe
     - a race by design, judged either way by the bench
   * - ``collisions``, commit against the tile strobe
     - tile strobe swept 0 to 60 ``pix_clk`` cycles after the commit write
     - both outcomes seen at every period (the run requires both)
   * - ``resets_host`` and ``resets_both`` sweeps over a commit
     - ``hresetn`` (13.3 ns steps) and both resets (15.1 ns steps)
     - steps in ns below one ``hclk`` cycle; the handshake is shorter at a
       shorter pixel period, and ``resets_host`` requires both outcomes
   * - ``hresetn`` inside the ``pix_rst_n`` window
     - 0 to 30 ns after two events
     - no deadline: no flag may follow at any offset
   * - ``run_bist`` time-out
     - 12,000 ``pix_clk`` periods
     - already follows the period
   * - reset length ``RESET_NS``
     - 80 ns, four ``hclk`` cycles
     - follows ``hclk``, which stays at 20 ns
   * - protocol bench (test protocol check)
     - ``pix_clk`` half period fixed at 6.25 ns
     - now ``+period_ns``, given by ``PIX_PERIOD_NS``
   * - scan capture check
     - capture pulse of 12.5 ns on ``pix_clk``
     - now ``--pix-period-ns``, given by ``PIX_PERIOD_NS``
   * - watchdog
     - 5 ms of simulated time
     - the longest runs at 12.5 ns end near 2 ms (Verilator's closing
       summary), and earlier at 10.0 ns

Runs
----

Bench at commit 9ce50d5 and scripts at b201238, on the release 1.0 RTL
(3fd2ad6) and its final netlists.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make bench-periods`` (both benches, both simulators, 10.0, 11.25 and
       12.5 ns)
     - top 72 of 72 runs pass; partition 66 of 66 runs and both model
       self-tests pass; 2 min 23 s
   * - top bench in Verilator, bench seeds 1 to 15, 12 runs, three periods
     - 540 of 540 pass
   * - ``make own-check-protocol-brassica_car PIX_PERIOD_NS=10.0`` on the
       final netlists
     - PASS in both simulators; BIST 5,160 cycles (51.6 us), fault run
       0xFB04 with first failing address 137
   * - ``make own-check-capture-layer_engine own-check-capture-brassica_car
       PIX_PERIOD_NS=10.0``
     - PASS at both levels in both simulators, 44 of 44 chain captures each
   * - ``make bench-brassica_car-cases`` (seven planted faults)
     - all seven caught. Two cases undo the fixes in a copy of the bench: the
       workload started from a host poll
       (``tests/cases/bench_tile_started_by_host_poll.patch``) fails
       ``+test=workload`` at 10.0 ns with ``render of line 0 is late``, and
       the W1C search at any phase
       (``tests/cases/bench_w1c_search_any_phase.patch``) fails
       ``+test=resets_pix`` at 11.25 ns with ``a W1C write acting in the cycle
       of an event cleared its flag``
   * - ``make ci-function`` (sign-off's bench, coverage and mutants at 12.5 ns)
     - PASS at both levels, figures below

Figures printed by the workload and BIST runs, equal in both simulators:

=========  ===============  ===================  ===========
Period     gpixels_per_s    line_latency_cycles  bist_cycles
=========  ===============  ===================  ===========
10.0 ns    1.6000           10                   5,162
11.25 ns   1.4222           10                   5,165
12.5 ns    1.2800           10                   5,167
=========  ===============  ===================  ===========

The line rate is 16 pixels a cycle at every period, and the BIST count moves
by a few cycles because the start write and the done bit cross at ``hclk``.

Sign-off's function checks at 12.5 ns (``make ci-function`` at b201238, 5 min
49 s), against the release run:

=======================  ============================  ============================
Check                    Release 1.0                   Bench at 9ce50d5
=======================  ============================  ============================
top bench                16 of 16                      16 of 16
top lines, branches      99.248 %, 98.799 %            99.248 %, 98.799 %
top mutants, control     29 of 30, 19 of 20            29 of 30, 19 of 20
partition bench          14 of 14                      14 of 14
partition coverage       100 %, 100 %                  100 %, 100 %
partition mutants        28 of 30, 19 of 20            28 of 30, 19 of 20
=======================  ============================  ============================

The survivors are the same mutants as at release 1.0 (runs/top_mutants.rst
and runs/engine_mutants.rst).

CI now also runs ``make bench-brassica_car-workload-10ns``, the workload at
10.0 ns in Verilator.

CI
--

``.ci/run`` on a clean clone of de18a7c with an empty HOME passed in
10 min 58 s. It ran the workload at 10.0 ns in Verilator (2.0 s) and caught
all seven planted faults, the two bench copies included.

Rebuild
-------

``make signoff`` in a fresh clone of c234825, with an empty build folder, took
29 min 32 s. It gave ``SIGNOFF PASS layer_engine`` and ``SIGNOFF PASS
brassica_car``, and every own check passed, the top bench on both final
netlists included (12 of 12 at 12.5 ns). The final DEFs are byte for byte
those of the release run:

================  ================================================================
Level             SHA-256 of ``final.def``, rebuild and release 1.0
================  ================================================================
``layer_engine``  5c57cd5e8fc07e24d9e01c6609b4891ac32cfbc3b058ad634c8cefdde28c959b
``brassica_car``  ebbabf8ad1361cedb91f43f02493ea7d88a73ffac5f8d5cf660ceb9e1fa82df1
================  ================================================================

Not run
-------

- The event-driven simulator ran each run with its default seed only; the
  seed sweep ran in Verilator.
- The top bench on the final netlists (``make bench-brassica_car-netlist``)
  was run at 12.5 ns only, in ``make signoff``.
- Periods between the three named were tried only for ``resets_pix`` (10.7
  and 11.9 ns, 8 seeds each, all passing) while the phase match was written.
