Scan capture simulation
=======================

The shift check only shows that every chain shifts end to end. The capture
check follows the capture step of the test protocol on the final netlists. It
loads a random state through every chain with ``test_mode`` and ``scan_en``
high, drops ``scan_en``, pulses exactly one clock with the other held low, and
unloads while loading the next pattern. Q and D of every scan flop are sampled
1 ns before the capture edge through the netlist's own hierarchy, and so are
``GATE`` and ``SCE`` of every clock gate on a scan flop's clock path. A flop on
the pulsed clock must unload its D value if every gate in front of it is open
and its loaded value if one is closed. A flop on the held clock must unload its
loaded value, and no ``scan_out`` may be unknown. Two patterns are run for each clock, and
every flop of every chain is compared in the event-driven simulator and in
Verilator.

====================================================  ==========================================
Target                                                Runs
====================================================  ==========================================
``own-check-capture-<level>``                         one level in both simulators
``own-check-capture-fail-case-brassica_car``          the top's bad netlist, which must fail
``own-check-capture-fail-case-layer_engine``          the partition's bad netlists, which must fail
``own-check-capture``                                 all four above, for sign-off
``own-check-capture-partition``                       the partition and its bad netlist, for CI
====================================================  ==========================================

Both bad netlists still shift correctly, so only a capture can show them. In
the top's, every 16th flop of chain 16 (36 flops) takes its clock from the
``hclk`` tree. In the partition's, every 16th flop of chain 2 (42 flops) is
clocked through an AND with ``scan_en`` and misses the capture pulse. A single
flop would not do, because about three flops in four keep their value through
a capture with these patterns, often in runs of several dozen along a chain.
Each case passes only if both simulators report the planted miss.

Two more partition netlists defeat the clock gate of one engine entry. In one
its ``GATE`` pin is tied high, and in the other ``x_q[10]`` takes its clock from
in front of the gate. The simulation agrees with either netlist, so the check
finds them in the clock paths instead, and these cases run in the event-driven
simulator alone.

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

Clock gates of release 1.3
--------------------------

Release 1.3 put clock gates in front of the engine entries and fill banks and
of the collar capture registers. The check then failed on the partition
(``x_q[10]`` expected 0, unloaded 1), because it expected every flop on the
pulsed clock to take D, while ``scan_en`` is low in capture and a closed gate
holds its flops. The gate groups and the rule are in the test protocol,
section Scan, subsection Clock gates in capture.

The fix follows each scan flop's clock net back through buffers and inverters,
across the partition ports, to a level port or the OR of a port 0 clock mux,
and collects every kit clock gate on the way. ``GATE`` and ``SCE`` of those
gates are sampled with D. A flop captures when every gate passes, that is when
``GATE`` or ``SCE`` is 1, holds when one has both at 0, and counts as an error
when an enable is unknown. The report has one row for each pattern and chain,
with the flops that captured and those held by a closed gate, and a summary by
gate group. The check also fails where a flop of a gate group is not behind its
own gate, where a gated flop belongs to no group, and where a gate's ``GATE``
pin is tied off.

The wrong-clock case of the top stopped failing on the release 1.3 layout. The
flop at position 10 of chain 16 is now ``selected_b_q`` of the port 0 clock mux,
whose D equals its load in all four patterns, so moving it to ``hclk`` changes
nothing. Chain 16 passed under the previous script too. The case now moves every
16th flop of the chain.

All targets ran on the finished netlists of both grades with the new script, on
a shared machine, Verilator building on 2 jobs. The two grades' sign-off sets
ran at the same time, so their times are upper bounds.

========================================  ==============================  ==============================
Run                                       80 MHz                          100 MHz
========================================  ==============================  ==============================
layer_engine, both simulators             pass, 427 to 437 flops held     pass, 567 to 736 held
                                          per chain over the captures     per chain
brassica_car, both simulators             pass, 275 to 584 held per       pass, 280 to 876 held per
                                          engine chain, none on chains    engine chain, none on chains
                                          16 to 19                        16 to 19
gated-clock case, partition               fails, 25 wrong on chain 2      fails, 36 wrong on chain 2
gate tied open, partition                 fails, ``GATE`` tied to 1       fails, the same
entry flop moved in front of its gate     fails, 1 flop past its gate     fails, the same
wrong-clock case, top                     fails, chain 16: 35 wrong on    fails, chain 16: 30 and 22
                                          ``pix_clk``, 28 on ``hclk``     wrong
``own-check-capture-partition``           55 s                            not run alone
``own-check-capture``                     246 s                           291 s
========================================  ==============================  ==============================

Both simulators gave identical tables on both levels and grades. Of the 12,786
scan flops of the top, 9,728 sit behind 304 gates. The gates closed at a
capture edge were these (event-driven, the same in Verilator)::

   simulator     clock gates                                                            gates flops edges closed   X
   event-driven  u_collar_l*_b*.u_capture0_gate.u_cell                                      8   256    16      0   0
   event-driven  u_collar_l*_b*.u_capture1_gate.u_cell                                      8   256    16      0   0
   event-driven  u_engine*.u_group[*].u_slice.g_entry[*].u_entry.u_entry_gate.u_cell      256  5888   512    199   0
   event-driven  u_engine*.u_group[*].u_slice.u_fill_gate.u_cell                           32  3328    64     25   0
   event-driven  (no gate)                                                                  0  3058

At 100 MHz the entry and fill gates were closed at 270 and 34 edges. The
collar capture gates never closed, because ``test_mode`` keeps them open. The
partition alone has 72 gates in front of 2,304 of its 2,634 scan flops.

The previous script was run once for comparison, event-driven, on the top's
wrong-clock copy at 80 MHz, whose chains other than 16 are those of the real
netlist:

=========================  ==================================  ====================
Chains                     Previous script                     New script
=========================  ==================================  ====================
0 to 15 (engines)          fail, 139 to 309 wrong per chain    pass
16 to 19 (top logic)       pass                                pass
=========================  ==================================  ====================

An unknown gate enable was seen to fail once, on a copy of the partition with
one entry gate's ``GATE`` on an undriven net: 46 flops of chain 1 counted as
gate enable unknown, event-driven only, since Verilator starts from random
values. That copy is not a kept case.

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
- The expected values come from the netlist's own D pins and gate enables, so a
  wrong D connection or a wrong term in a gate's enable is not seen. Only the
  gate groups that the check lists are matched against the netlist by name.
- Four random patterns find a misclocked flop only when its value changes. On
  the partition, 13 to 20 percent of the comparisons in a chain see a change.
- Asynchronous reset pins are not sampled, and the SRAMs are not covered.
- Zero-delay simulation says nothing about timing.
