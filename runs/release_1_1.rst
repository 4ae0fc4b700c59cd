Release 1.1
===========

The release run cloned commit 27b244b into an empty folder beside the lock,
linked an empty build folder and ran ``make signoff``, then ``make handoff``,
with an empty HOME, and then ``signoff run --release`` at both 100 MHz levels.
``make signoff`` built all four levels from the RTL to GDS (the 80 MHz grade
first, then the 100 MHz grade), ran the sign-off command on each and every own
check with its bad inputs, and exited 0 after 64 min 38 s. ``make handoff``
wrote both grades' folders and exited 0 after 4 min 7 s. Both ``--release``
runs passed, their reports marked as release runs with no check left out.

All four final DEFs are byte for byte those of the working-tree runs in the
record Speed grade of 100 MHz, and the 80 MHz partition's is release 1.0's.
The ``record`` check passed at all four levels against ``runs/signoff.csv``.

::

   SIGNOFF PASS layer_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS brassica_car: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS layer_engine_100mhz: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS brassica_car_100mhz: 31 passed; not applicable: frozen, rebuilt, faults
   scan_shift_sim: PASS brassica_car, every chain shifts end to end
   scan_capture_sim: PASS brassica_car, every chain captures on its own clock and keeps its state while the other clock pulses
   protocol_sim: PASS every step of the BIST procedure and the recovery after scan (fault, good runs), in event-driven and Verilator
   reset_x_check: PASS brassica_car, every control output is known after reset
   12 passed, 0 failed      (top testbench on both final netlists, event-driven simulator)
   make signoff exit 0 after 3878 s
   handoff_sdc_check: 21 of 21 SDC files passed      (each grade)
   handoff_sdc_compare: all 21 rows agree with sign-off within 5.0 ps      (each grade)
   make handoff exit 0 after 247 s
   SIGNOFF PASS layer_engine_100mhz: 29 passed; ...   (--release)
   SIGNOFF PASS brassica_car_100mhz: 31 passed; ...   (--release)

The own checks of each grade ran on that grade's final layouts and netlists,
at its own pixel period:

.. list-table::
   :header-rows: 1

   * - Check
     - 100 MHz grade
     - 80 MHz grade
   * - sign-off, both levels
     - PASS, outline goals included
     - PASS, outline goals included
   * - sign-off ``--release``, both levels
     - PASS
     - PASS in the confirmation run (below)
   * - flat timing, 4 modes, ss and ff
     - setup +0.709 ns (``capture``, ss), hold +0.098 ns (``func``, ff)
     - setup +1.709 ns (``func``, ss), hold +0.136 ns (ff)
   * - SRAM pins and read-data capture, ``func`` and ``bist`` (estimate)
     - +1.994 ns (``u_sram_l0_b1`` ``din0[30]``, ``bist``), +2.582 ns
       (``u_collar_l0_b0`` ``dout1_q[23]``)
     - +4.219 ns (``u_sram_l0_b1`` ``din0[2]``, ``bist``), +4.035 ns
       (``u_collar_l2_b1`` ``dout1_q[22]``)
   * - scan shift, 4 + 20 chains, both simulators
     - pass
     - pass
   * - scan capture, both levels, both simulators
     - pass
     - pass
   * - test protocol check (BIST as written, recovery after scan)
     - pass, 5,160 cycles (51.6 us), fault run ``0xFB04`` at address 137
     - pass
   * - four-state reset check, both levels
     - pass
     - pass
   * - top testbench on the final netlists
     - 12 passed, 0 failed, at 10.0 ns
     - 12 passed, 0 failed, at 12.5 ns
   * - clock report, every mode, ss and ff
     - pass; ``pix_clk`` at the top in ``func``, ss: 1,381 sinks, 3.269 to
       5.549 ns; partition 1.886 to 1.921 ns, skew 0.035 ns
     - pass
   * - floorplan check, both levels
     - pass (channels 24.48 um)
     - pass
   * - spare check, both levels
     - pass (100 and 170 cells)
     - pass (no spares in the partition, 170 cells in the top)
   * - hand-off
     - 41 files, 21 SDC files checked, sign-off's slacks within 5 ps
     - 41 files, 21 SDC files checked, sign-off's slacks within 5 ps

The worst-path excerpts in ``runs/excerpts/worst_paths_*.txt`` (80 MHz) and
``runs/excerpts/worst_paths_*_100mhz.txt`` were written by ``make
own-report-paths`` of the working tree at the head, on layouts and sign-off
SPEF equal to the release run's. They show the top's ports that carry no data
in some modes. The release run's own sign-off logs of the 100 MHz levels are
``runs/excerpts/layer_engine_100mhz_signoff.txt`` and
``runs/excerpts/brassica_car_100mhz_signoff.txt``.

Commits after 27b244b change the records, the documents, the README, the
worst-path excerpt script, the layout picture rule, the constraint check after
placement, and two own checks: the scan capture check stops before simulating
when a flop is in no chain, and new bad inputs try the branches that the spare
and constant-pin changes touched. None of them is read by the layout or by the
sign-off command. CI passed on a clean clone of 60bf687 with an empty HOME in
13 min 27 s.

Confirmation at 0efb3a6
-----------------------

The same steps ran again in a clean checkout of 0efb3a6, the commit that
carries these changes and the release records, with an empty build folder and
an empty HOME, and this time ``signoff run --release`` ran at all four levels.

::

   make signoff exit 0 after 3819 s       (all four levels SIGNOFF PASS, every own check, 8 bad inputs fail as they must)
   make handoff exit 0 after 283 s        (21 of 21 SDC files and all 21 rows within 5.0 ps, each grade)
   signoff --release layer_engine_100mhz exit 0 after 350 s
   signoff --release brassica_car_100mhz exit 0 after 689 s
   signoff --release layer_engine exit 0 after 340 s
   signoff --release brassica_car exit 0 after 705 s

Every ``--release`` report is marked as a release run with no check left out,
and all four final DEFs equal the release run's byte for byte, so every figure
above holds for 0efb3a6 too. No ECO was needed at either grade.
