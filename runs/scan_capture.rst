Scan capture simulation
=======================

The shift check only shows that every chain shifts end to end. The capture
check follows the capture step of the test protocol on the final netlists. It
loads a random state through every chain with ``test_mode`` and ``scan_en``
high, drops ``scan_en``, pulses exactly one clock with the other held low, and
unloads while loading the next pattern. Q and D of every scan flop are sampled
1 ns before the capture edge through the netlist's own hierarchy. A flop on the
pulsed clock must unload its D value, a flop on the held clock its loaded value,
and no ``scan_out`` may be unknown. Two patterns are run for each clock, and
every flop of every chain is compared in the event-driven simulator and in
Verilator.

====================================================  ==========================================
Target                                                Runs
====================================================  ==========================================
``own-check-capture-<level>``                         one level in both simulators
``own-check-capture-fail-case-brassica_car``          the top's bad netlist, which must fail
``own-check-capture-fail-case-layer_engine``          the partition's bad netlist, which must fail
``own-check-capture``                                 all four above, for sign-off
``own-check-capture-partition``                       the partition and its bad netlist, for CI
====================================================  ==========================================

Both bad netlists still shift correctly, so only a capture can show them. In
the top's, one ``pix_clk`` flop of chain 16 takes its clock from the ``hclk``
tree. In the partition's, every 16th flop of chain 2 (42 flops) is clocked
through an AND with ``scan_en`` and misses the capture pulse. A single gated
flop would not do, because about three flops in four keep their value through
a capture with these patterns, often in runs of several dozen along a chain.
Each case passes only if both simulators report the planted miss.

Results
-------

The check ran as ``make own-check-capture`` and ``make own-check-capture-partition`` on
the current final netlists, serially on a shared machine, with Verilator
building on 2 jobs.

======================================  ==========================================
Run                                     Result
======================================  ==========================================
layer_engine, both simulators           pass, 4 chains, 167 to 257 flops changed
                                        per chain over the captures
brassica_car, both simulators           pass, 20 chains: on a ``pix_clk`` capture
                                        chains 0 to 18 capture and chain 19 holds,
                                        on an ``hclk`` capture chain 19 captures
                                        (188 flops changed) and the rest hold
wrong-clock case, top                   fails as it must in both simulators, on the
                                        ``hclk`` capture of chain 16 (2 wrong)
gated-clock case, partition             fails as it must in both simulators, on
                                        chain 2 (22 wrong, all loads correct)
======================================  ==========================================

The two simulators give identical tables on both levels. Lines from the top's
report and the cases' logs::

   Verilator     pix_clk     18 pulsed    566     1132     445    0         0     0     0  pass
   Verilator     hclk        19 pulsed    521     1042     188    0         0     0     0  pass
   scan_capture_sim: PASS brassica_car, every chain captures on its own clock and keeps its state while the other clock pulses
   scan_capture_sim: FAIL Verilator: hclk capture, chain 16 (held): 2 wrong, 0 X on scan_out, 0 D unknown, 0 not loaded; first: pattern 1, u_collar_l0_b0.dout0_q[9]$_DFF_P_ expected 1, unloaded 0
   scan_capture_sim: FAIL Verilator: pix_clk capture, chain 2 (pulsed): 22 wrong, 0 X on scan_out, 0 D unknown, 0 not loaded; first: pattern 0, u_group[4].u_slice.partial_q[0]$_DFF_P_ expected 0, unloaded 1

The whole sign-off set took 5 min 26 s, with the partition's Verilator model
already up to date. The CI target took 1 min 45 s from an empty work folder,
at a load average of 8.5 from other jobs. It has not been timed on the CI
runner itself.

Slow Verilator build of the top
-------------------------------

The first version of the top's Verilator build was stopped after 1,800 s, still
compiling. The shift check builds the same netlists in 82 s, so the diagnosis compared
what Verilator wrote for each bench. The netlists, kit models, SRAM model and X
settings were the same in both, and the capture bench's C++ was four times as
large.

The old bench sampled every flop in a task that took the pattern number as its
argument and wrote ``q_sample[pattern][chain][position]``. Verilator inlines the
task at each of its four calls, in the initial block, and turns each of the
25,510 reads into a read-modify-write of a packed word at a run-time index. That
block alone was 88.4 MB of the 112.8 MB of C++. A trial compiled one 1 MB piece of it
on its own, and the run-time index turned out to be what makes it slow:

==========================================  ===========
Piece of the initial block, 1 MB            Compile
==========================================  ===========
``-Os`` (Verilator's default), as written   160 s
``-Os``, pattern index made a constant      3.1 s
``-O0``                                     2.0 s
==========================================  ===========

With about 90 such pieces the build needs hours, which matches the stopped run.
The netlist size, the kit's models and the SRAM model were not the cause, since
the shift bench builds them in 82 s.

Two fixes were tried, each timed as a full build with 4 jobs:

- Same bench, generated fast-path code at ``-O0`` in place of ``-Os``. This built
  in 131 s and ran in 0.5 s. It leaves the cause in place and needs an option
  that the shift check does not use, so it was not kept.
- New bench. One always block samples Q and D on a strobe 1 ns before the
  capture edge, into one-bit elements at constant indices, and a task prints
  them before the clock pulse. This is the fix in use. The C++ shrank to
  36.7 MB, and the build took 108 s at the default ``-Os``.

The event-driven results of the new bench match the old bench's line for line
on both levels.

=======================================  ===================  ====================
Figure                                   Old bench            New bench
=======================================  ===================  ====================
Top, generated C++                       112.8 MB, 137 files  36.7 MB, 53 files
Top, Verilator build, 2 jobs             over 1,800 s         130 to 142 s
Top, whole check in both simulators      not finished         144 s
Partition, generated C++                 19.8 MB              12.3 MB
Partition, Verilator build, 2 jobs       640 s                38 to 51 s
=======================================  ===================  ====================

The shift check was not rerun through make, because its script is unchanged. A
run of it on copies of the same top netlists passed in both simulators.

What this does not show
-----------------------

- It is no ATPG and measures no fault coverage.
- The expected values come from the netlist's own D pins, so a wrong D
  connection is not seen.
- Four random patterns find a misclocked flop only when its value changes. On
  the partition, 13 to 20 percent of the comparisons in a chain see a change.
- Asynchronous reset pins are not sampled, and the SRAMs are not covered.
- Zero-delay simulation says nothing about timing.
