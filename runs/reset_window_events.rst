Events around the pixel reset
=============================

Release 1.0 listed a weak point of the frozen RTL: an event flag raised in
the few cycles after ``pix_rst_n`` ends, while the host side still shows the
pixel side in reset (``STATUS[9]``), would be lost. That entry came from
reading the interface description, which said that an event is lost while the
host side sees the pixel side in reset. No run had tried it. A fix would be an
ECO on the signed-off top, so the case was first written as a test.

The test
--------

The cases joined the top bench's ``+test=resets_pix`` run, since the bench
already has the twelve runs that sign-off allows. Every expected value comes
from the interface description.

- Kept events. ``pix_rst_n`` is released at a random phase, and a strobe case
  is taken at rising edge 1 to 12 after the release, then again at edges 3 and
  4 at 16 more random phases. The cases are every event that can occur there:
  a line strobe outside a tile (FLAGS ``[2]``), a tile strobe without a line
  strobe (``[3]``), a tile strobe with no committed bank (underrun, ``[0]``),
  and that tile followed two cycles later by a line strobe (``[0]`` and line
  early, ``[1]``). No commit and no BIST start can cross before the host side
  sees the pixel side running, so engine events, a refused BIST start and
  strobes during BIST cannot occur in this window. Strobes at edges 1 and 2
  meet logic in reset and may leave no flag. A STATUS read in the cycle after
  the strobe records whether the host side still showed ``STATUS[9]`` at 1, and
  every case must be seen at least once in that state.
- Toggles cleared by the sender's reset. Two events set their toggles to 1,
  the flags are cleared, and ``pix_rst_n`` pulses at its minimum length
  (8 steps) and for 0.5 to 22 ns (8 steps), shorter than the reset
  synchronizer. No flag may follow.
- ``hresetn`` inside the window. Two events are raised at edges 3 to 5 after
  ``pix_rst_n``, and ``hresetn`` pulses 0 to 30 ns later. No flag may follow.
- A FLAGS write acting in the cycle of an event. A register read returns the
  register after the edge that ends its address phase, and a write acts two
  edges later, at the end of its data phase. The bench sends a line strobe at
  a fixed phase of the toggle slots and of both clocks and finds the access
  edge ``n`` at which a read first sees the flag, so the flag is set at that
  edge. A W1C write whose address edge is ``n - 2`` acts in that cycle and must
  leave the flag set, and one at ``n - 1`` must clear it. The pair of reads is
  repeated after the writes, because the clocks' phase drifts.

Results on the frozen RTL
-------------------------

The RTL is unchanged since commit 3fd2ad6. Commit 77dbe74 added the cases.

======================================================  ===========================
Run                                                     Result
======================================================  ===========================
``resets_pix`` in Verilator, seeds 1 to 20              pass, 20 of 20
``resets_pix`` in the event-driven simulator, seeds     pass, 11 of 11
1 to 11
``make bench-brassica_car`` (12 runs, both              pass, 24 of 24; Verilator
simulators)                                             runs 14.9 s together
sign-off ``--only lock,design,bench,coverage,mutants``  PASS; bench 16 of 16, lines
                                                        99.2%, branches 98.8%,
                                                        mutants 29 of 30 and 19 of
                                                        20 (as before)
======================================================  ===========================

Over the 20 Verilator seeds, 75 to 86 events of each case were raised while a
STATUS read in the next cycle still returned ``STATUS[9]`` at 1, and every one
of them was flagged. The W1C search found the flag set 4 to 7 ``hclk`` edges
after the strobe, and the write acting in that cycle kept it each time.

The test does not fail on the release 1.0 RTL, so the weak point does not
exist, and there is no failing test that would justify changing the frozen RTL.
No RTL change, ECO or release 1.1 followed. The interface description now says
why these events are kept: a toggle changes at the earliest on the fourth
``pix_clk`` edge after the pixel side leaves reset, 37.5 ns after its running
flag is set, and the running flag reaches ``STATUS[9]`` through a synchronizer
of the same depth as the toggle's. The host side therefore sees the pixel side
running before the toggle, or in the same cycle, where the receiver's extra
compare stage still catches the change. This needs an ``hclk`` period under
37.5 ns and holds with a synchronizer that resolves one cycle late.

Planted faults
--------------

``make bench-brassica_car-cases`` applies each fault to a copy of the RTL and
expects the named failure. It runs in CI.

===============================  ==============  ================================================
Fault                            Run             First failure reported
===============================  ==============  ================================================
receivers also masked while the  ``resets_pix``  FLAGS 000000 after strobe case 3 taken at edge
configuration is resent                          1, expected 000004
receivers not masked during the  ``resets_pix``  FLAGS 000004 after strobe case 0 taken at edge
pixel reset                                      2, expected 000000
receivers not masked during the  ``resets_pix``  FLAGS 00000c after hresetn inside the window
refill after ``hresetn``
a FLAGS write wins over an       ``resets_pix``  a W1C write acting in the cycle of an event
event in the same cycle                          cleared its flag
BIST selects port 1 while port   ``bist``        port 1 reads address 0 while port 0 writes it
0 writes
===============================  ==============  ================================================

The bench of release 1.0 (commit ee59d5f, eleven runs in Verilator, all but
``bist_fault``) caught neither the first nor the fourth fault. It caught the
second in ``resets_both``, the third in ``review`` and ``resets_both``, and the
fifth in ``bist``, ``errors`` and ``collisions``.

A model fault found on the way
------------------------------

The top bench was also run on both final netlists of release 1.0 in the
event-driven simulator (``make bench-brassica_car-netlist``, now part of
``make signoff``). The ``collisions`` run reported that all eight SRAMs had
port 1 read address 316 while port 0 wrote it, 1,048.58 us into the run, during
a BIST. The model's trace showed port 1 reading 316 in one cycle and port 0
writing it in the next, as the BIST intends. The model's collision check
compared the write's time with the read's time plus the measured ``clk1``
period, and that sum rounded 0.23 fs past the write's time (1,048,568.751 ns +
12.5 ns). The check now compares times to half a picosecond. All twelve runs
then passed on the netlists, and the planted BIST fault above shows that the
check still fires on a real collision. The first form of the fix wrote the
tolerance as a time literal (``0.5ps``). Sign-off's mutant check copies the
model's parameters into the black box that its synthesis reads, which stopped
on the literal (``unexpected TOK_TIME_SCALE``), so the model now gives the
tolerance in the benches' 1 ns unit.

Sign-off runs
-------------

``make signoff`` ran in a fresh clone of commit 77dbe74 with an empty build
folder and an empty HOME. It rebuilt both levels, whose final DEFs are byte
for byte those of release 1.0, and passed in 28 min 20 s, gate simulation of
the new cases on both netlists included. The same clone then took the later
commits and ran ``make signoff`` again, reusing the layouts, whose inputs had
not changed.

==========  ====================================================================
Commit      Result
==========  ====================================================================
77dbe74     ``SIGNOFF PASS`` at both levels (top gatesim 24 of 24), every own
            check passed
bf2437f     ``SIGNOFF FAIL brassica_car``: the mutant check could not read the
            SRAM model's time literal (see above). The top's other 30 checks
            and the partition's sign-off passed, and the run stopped there.
e42f12b     ``SIGNOFF PASS`` at both levels, every own check passed, and the top
            bench passed on both final netlists in the event-driven simulator
            (12 of 12), in 27 min 54 s
==========  ====================================================================

::

   SIGNOFF PASS layer_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS brassica_car: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  gatesim      24 of 24 items passed, 409 s
   PASS  mutants      2 of 2 items passed, 612 s
   PASS  event-driven test=resets_pix
   12 passed, 0 failed

CI (``.ci/run`` in a clean clone with an empty HOME) passed on 193811b in
11 min 47 s. On e7705dd it failed within 3 min: a new bench comment began with
Verilator's name, which Verilator read as a pragma and refused, so sign-off's
bench, coverage and mutant checks of the top could not build the bench. Commit
9a352e8 reworded the comment, and CI passed on it in 11 min 1 s.

The slacks, IR drop, cell counts and SRAM pin slacks equal those of release
1.0 (top setup +1.517 ns in ``shift``, hold +0.150 ns, partition +3.570 and
+0.145 ns).

Both resets
-----------

A scratch bench task, not kept in the repository, released ``hresetn`` ``d``
ns after ``pix_rst_n`` (negative: before) and took a line strobe outside a tile
at edge ``n`` after the pixel release, 160 times for each pair at random phases
over 40 seeds in Verilator on the frozen RTL. The table gives the strobes whose
flag was lost.

====  ======  ======  ======  ======  ======  ======  ======  ======
d     n = 3   4       5       6       7       8       9       10
====  ======  ======  ======  ======  ======  ======  ======  ======
-40   0       0       0       0       0       0       0       0
-20   0       0       0       0       0       0       0       0
0     0       0       0       0       0       0       0       0
20    94      93      0       0       0       0       0       0
40    160     160     0       0       0       0       0       0
60    160     160     25      23      25      25      0       0
80    160     160     152     151     147     147     0       0
100   160     160     160     160     160     160     0       0
120   160     160     160     160     160     160     104     86
====  ======  ======  ======  ======  ======  ======  ======  ======

Every lost strobe was taken before ``hresetn`` ended or at most about 40 ns
after it, while the host end was in reset or its synchronizers refilled. The
interface description gives that loss, and now states the 40 ns.

What was not run
----------------

- The simulations are zero-delay and model no metastability. The argument that
  no event is lost after ``pix_rst_n`` alone rests on the timing above, not on a
  run.
- By the same reasoning, a ``pix_rst_n`` pulse shorter than about one ``hclk``
  period can raise a false flag in silicon: the running flag may then be seen
  low for one cycle only, with the cleared toggle arriving one cycle later.
  The simulations show no flag for such pulses. The specification puts
  pulses under 80 ns outside its scope.
- The W1C case relies on the register timing that the interface description
  now states. The bench cannot see inside the design, so it finds the set cycle
  from the reads and not from the flag's register.
