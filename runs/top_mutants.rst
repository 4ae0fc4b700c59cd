Top-level mutants
=================

The first mutant run of the top stopped before drawing a mutant: with no mutant
on, ``+test=resets_pix`` failed on sign-off's Yosys rendering of the RTL and
passed on the RTL in both simulators. The cause was in the testbench. The AHB
master wrote its first address phase from a class method, and Verilator did not
wake the netlist's input multiplexer (``ahb_hready ? ahb_haddr : data_addr``)
for a write from a class, so the slave captured the previous idle address and
the bench took the idle answer for OKAY. A 45-line reproduction fails in
Verilator 5.046 and passes in Icarus and the event-driven simulator. The master
now drives its first address phase from its own process, and the strobe pins
are driven from a module process for the same reason (the sequencer's early
flush, decided from the pins, never ran in Verilator before).

The next run scored 23 of 30 over all modules (bar 26) and 16 of 20 in control
logic. Most survivors sat in entries 40 to 63 of engine 2, which the workload
never filled, and in status bits that the bench did not read. The bench gained
a full-table tile in every layer (all 64 entries, every slope, both length
parities, toggles in every bit of every group), checks of STATUS engines busy
and of the owned bits during a pixel reset, a misaligned register access,
``hresetn`` during BIST, and an underrun with a taken but unprepared bank.

=====  =====================  ===============  ===============
Draw   Check                  Before           After
=====  =====================  ===============  ===============
1      all modules (bar 26)   23 of 30         29 of 30
1      control (bar 14)       16 of 20         19 of 20
2      all modules (bar 26)   22 of 30         26 of 30
2      control (bar 14)       17 of 20         17 of 20
=====  =====================  ===============  ===============

Survivors left, and why no top-level test reaches them:

- Draw 1, 16 (``pix_clk`` gate of SRAM 0's port 0 stuck open). In zero-delay
  simulation an extra port 0 edge only repeats the access that the host
  request registers hold for a whole ``hclk`` cycle, or meets a deselected
  macro that keeps its read data.
- Draw 1, control 98 (``out_of_order`` stuck at 0 in ``is_current``). It needs
  an out-of-order record whose start line equals the target, which cannot
  occur, because the previous line only follows consumed records at or below
  the target.
- Draw 2, 3: the register is loaded with the reset-held line start, and the
  entries' valid bits reset on their own.
- Draw 2, 9 and control 96: the commit is taken one cycle later, which only
  moves the commit-against-tile-strobe race, whose two outcomes the interface
  both allows.
- Draw 2, 11: the host never drives port 0 while BIST is active.
- Draw 2, 14: the request becomes a one-cycle ``hclk`` pulse, which the faster
  ``pix_clk`` always samples.
- Draw 2, control 93: only address pins change while port 1 is deselected.
- Draw 2, control 98: the value is overwritten on entering the drain state.

Weak points: draw 2's mutant 0 is caught by one step of a sweep only, and draw
1's mutant 19 depends on where the reset falls against an ``hclk`` edge.

After the pin decode of the tile sequencer
-------------------------------------------

The tile sequencer's pin decode (specification, section on bank ownership)
changed the RTL that sign-off draws its mutants from. Its mutant run on the
commit of that change (``signoff run signoff/brassica_car.toml --only
lock,design,bench,coverage,mutants``) passed both items, with three survivors:

- 16 (all): ``pix_clk`` gate of SRAM 0's port 0 stuck open, as in draw 1
  above.
- control 98: ``out_of_order`` stuck at 0 in ``is_current``, as in draw 1
  above.
- control 110: ``!out_of_order`` inverted in ``consume && !out_of_order``, in
  the logic of loader 0's ``previous_line``. Under the mutant
  ``previous_line`` stays at 0 after ``ld_start``, so no record is out of
  order. In the design ``previous_line`` only follows consumed records, which
  are never ahead of the target, so it stays at or below the target line, and
  an out-of-order record (start line below ``previous_line``) lies below the
  target. The mutant takes such a record as late: it is consumed and not sent,
  as the design does with an out-of-order record. ``out_of_order`` decides
  nothing else, so the mutant behaves as the design in every reachable state
  (an equivalent mutant, found by reading the RTL, not by a proof).

No test was added for it: the testbench is locked, and no test can tell the
mutant from the design.
