The 100 MHz flat setup margin
=============================

Release 1.2's plan keeps at least +1.0 ns of setup at the 100 MHz top and
flat, in every mode. The release run of 32e4869 (``runs/relaid_tops_signoff.rst``)
recorded the flat run at +0.997 ns in ``func`` and +1.062 ns in ``bist`` and
``capture``, while its worst-path excerpt of the flat run gave +0.987 ns in
``func`` and +0.989 ns in ``bist`` and ``capture``. This record gives the
cause of the difference, the cause of the miss, the trial layout that met the
margin and the release run of the change.

Two readings of one layout
--------------------------

The flat check (``scripts/flat_timing.tcl``, ``make own-check-flat``) and the
worst-path report (``scripts/worst_paths.tcl``, ``make own-report-paths``)
link the same two netlists with the same five SPEF files. Until ff5b043 the
flat check read the constraints ahead of the parasitics, and the worst-path
report reads them after. The port budgets take their reference clock pin
from the clock arrivals when the constraints are read (the sign-off command's
``at_mean_arrival``), so the flat check chose that pin on unannotated wires.
On the 100 MHz flat run the pin's arrival was then 4.261 ns at ss in place of
4.271 ns. A probe session on the 32e4869 layouts read the three orders:

.. list-table::
   :header-rows: 1

   * - Order in the session (100 MHz flat, ss_100C_1v60)
     - ``func`` worst setup
     - ``bist`` worst setup
     - ``strobe_tile`` input register, ``bist``
   * - constraints, then SPEF (the flat check before ff5b043)
     - +0.997 ns
     - +1.062 ns (``scan_out[5]``)
     - +1.120 ns
   * - SPEF, then constraints (the worst-path report)
     - +0.987 ns
     - +0.989 ns
     - +0.989 ns
   * - SPEF, constraints, SPEF again
     - +0.987 ns
     - +0.989 ns
     - +0.989 ns

Reading the SPEF again after the constraints changes nothing, so the output
loads that the constraints set are timed in both later orders. Commit
ff5b043 makes the flat check read the parasitics first. Run again in a trial
folder on the layouts and sign-off parasitics of the release run of 32e4869,
it gives the worst-path report's figures to the picosecond at both grades:

.. list-table::
   :header-rows: 1

   * - Flat check, layouts of 32e4869
     - ``func``
     - ``bist``
     - ``capture``
     - ``shift``
     - hold at ff_n40C_1v95
   * - 80 MHz, before ff5b043
     - +1.264
     - +1.458
     - +1.458
     - +3.485
     - +0.102
   * - 80 MHz, ff5b043
     - +1.438
     - +1.437
     - +1.437
     - +3.485
     - +0.119
   * - 100 MHz, before ff5b043
     - +0.997
     - +1.062
     - +1.062
     - +2.162
     - +0.097
   * - 100 MHz, ff5b043
     - +0.987
     - +0.989
     - +0.989
     - +2.162
     - +0.117

So the released 100 MHz layouts of 32e4869 missed +1.0 ns flat in ``func``,
``bist`` and ``capture``, by 11 to 13 ps, and the record's +1.062 ns was the
old order's reading of a ``scan_out`` path.

The path
--------

All three misses are one path: ``strobe_tile`` through its input buffer
(buf_6, 0.215 ns) and a dlygate4sd3_1 (1.154 ns at ss) into
``u_tile_sequencer.strobe_tile_q``. The top reads it at +1.085 ns, since the
flat run counts the strobe budget from a mean that includes the partitions'
flops. The tree stage's hold repair put the delay cell there, and the hold
trim after the routed balance could not step it down: its ladder went from
dlygate4sd3_1 to dlygate4sd2_1, which the routed stage's own timing read
under the 0.05 ns hold margin.

A probe session on the 32e4869 layouts swapped the cell (``replace_cell``)
and read the pin's worst slack on sign-off's parasitics, setup at
ss_100C_1v60 and hold at ff_n40C_1v95, worst over ``func`` and ``bist``
(``capture`` and ``shift`` read alike for every cell that was tried in all
four modes):

.. list-table::
   :header-rows: 1

   * - Cell
     - Top setup
     - Top hold
     - Flat setup
     - Flat hold
   * - dlygate4sd3_1 (as laid)
     - +1.082
     - +0.283
     - +0.987
     - +0.310
   * - clkdlybuf4s50_1
     - +1.530
     - +0.226
     - +1.435
     - +0.254
   * - dlygate4sd2_1
     - +1.737
     - +0.057
     - +1.642
     - +0.084
   * - dlygate4sd1_1
     - +1.779
     - +0.046
     - +1.684
     - +0.074
   * - buf_1
     - +2.110
     - -0.021
     - +2.014
     - +0.007

clkdlybuf4s50_1 keeps about 0.23 ns of hold and gives the path about 0.45 ns
of setup, where the ladder's next step left about 0.06 ns of hold.

Trial layout
------------

Commit 162db08 puts clkdlybuf4s50_1 into the hold trim's first ladder of the
100 MHz top, between dlygate4sd3_1 and dlygate4sd2_1. The trial relaid the
100 MHz top in a trial folder from the builds of the release run of 32e4869
(partition and macros kept), ran the sign-off command's slack item, the flat
check of ff5b043 and the clock figures:

- The trim stepped two cells: ``rebuffer17919`` dlygate4sd3_1 to
  clkdlybuf4s50_1 (the flow's setup 1.064 to 1.512 ns, hold 0.213 ns), and
  ``hold19273`` dlygate4sd1_1 to buf_1 as before.
- Sign-off's slack item: PASS, setup +1.194 ns, hold +0.138 ns.
- Flat check: setup +1.206 ns (``func``), +1.208 ns (``bist``), +1.194 ns
  (``capture``), +2.162 ns (``shift``); hold +0.117 ns.
- Clock figures at ss: ``pix_clk`` mean 3.977 ns, flat skew 0.334 ns, port
  register +0.151 ns, the same as the release run of 32e4869 in every row
  that was compared.
- The route after the trim reported no DRC marker and no antenna violation.

Release run of 162db08
----------------------

The release run cloned commit 162db08 into an empty folder beside the lock,
linked an empty build folder and ran ``make signoff``, then ``make handoff``,
with an empty HOME and an environment holding only the tool paths.

::

   SIGNOFF PASS layer_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS brassica_car: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS layer_engine_100mhz: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS brassica_car_100mhz: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff exit 0 after 8093 s
   make handoff exit 0 after 463 s

``make signoff`` ran every own check with its bad inputs, as in the run of
32e4869 (``runs/relaid_tops_signoff.rst``); its summary lines are in
``runs/excerpts/make_signoff_summary_flat_margin.txt``. The ``--release``
runs below shared the machine with its second half. ``make handoff`` wrote both grades' folders, each with 41 files in its
``MANIFEST.csv`` and all 21 slack rows within 5 ps of sign-off.

The final DEF of the 100 MHz top equals the trial layout's byte for byte, and
those of the 80 MHz top and of both partitions equal the release run of
32e4869's, since their inputs did not change.

``signoff run --release`` ran on each level's layout as soon as its sign-off
in ``make signoff`` had passed, each into a folder of its own:

::

   SIGNOFF PASS layer_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults          (--release, 1351 s)
   SIGNOFF PASS brassica_car: 31 passed; not applicable: frozen, rebuilt, faults                         (--release, 2088 s)
   SIGNOFF PASS layer_engine_100mhz: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults   (--release, 1687 s)
   SIGNOFF PASS brassica_car_100mhz: 31 passed; not applicable: frozen, rebuilt, faults                  (--release, 2240 s)

Each report is marked as a release run; the four outputs are
``runs/excerpts/LEVEL_signoff.txt``. The worst-path excerpts
(``runs/excerpts/worst_paths_*.txt``) were written by ``make
own-report-paths`` and ``make GRADE=100mhz own-report-paths`` in the release
run's folder after ``make handoff``, the clock figures table by ``make
clock-figures-table`` there (``runs/excerpts/clock_figures_flat_margin.txt``)
and the pictures by ``make doc-images``.

.. list-table::
   :header-rows: 1

   * - Figure, 100 MHz
     - Release run of 32e4869
     - Release run of 162db08
   * - top setup (ns), ``func``, ``bist``, ``capture``, ``shift``
     - +1.084, +1.081, +1.081, +2.163
     - +1.303, +1.300, +1.194, +2.163
   * - flat setup (ns), flat check of ff5b043
     - +0.987, +0.989, +0.989, +2.162
     - +1.206, +1.208, +1.194, +2.162
   * - top hold, flat hold (ns)
     - +0.138, +0.117
     - +0.138, +0.117
   * - worst-path report, flat setup (ns)
     - +0.987, +0.989, +0.989, +2.162
     - +1.206, +1.208, +1.194, +2.162

Every other figure of the run equals the release run of 32e4869's: the
power split, the clock figures table, the SRAM pin check, the spare check,
the scan checks and sign-off's area, power and hold figures of all four
levels. The worst setup path of the 100 MHz top is now in ``capture``.

What missed, and what did not run
---------------------------------

- Three targets of the project's own stay missed and listed in
  ``signoff/pending``: the 100 MHz port register (+0.151 ns against 0.15),
  the top's own cells at both grades, and the bench's processor time. The
  design is therefore not signed off.
- The change only adds a step to a ladder of the hold trim; the 80 MHz top
  has no such ladder change, and its flat figures changed only by the flat
  check's new order.
- The bench's processor time is measured by ``make ci``, not by this run.
  The sign-off bench items of this run report 55 s (80 MHz) and 48 s
  (100 MHz).
- CI (``.ci/run``) on a clean clone of f5a1f41, which holds this record's
  figures, passed with an empty HOME in 1842 s; its top bench took 52 s of
  processor time.
- The probe sessions of the sections above ran outside the build in a
  scratch folder on the release run's files; they are not part of ``make``.
