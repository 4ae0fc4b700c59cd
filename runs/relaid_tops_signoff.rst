Sign-off of the relaid tops
===========================

The release run cloned commit 32e4869 into an empty folder beside the lock,
linked an empty build folder and ran ``make signoff``, then ``make handoff``,
with an empty HOME and an environment holding only the tool paths. The
commit carries the host crossing mends, the BIST flag copies, the delay
chains kept in their order and the 100 MHz trunk spacing and margins of
``runs/clock_figures_100mhz.rst``.

::

   SIGNOFF PASS layer_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS brassica_car: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS layer_engine_100mhz: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS brassica_car_100mhz: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff exit 0 after 7502 s

``make signoff`` ran the collar, host case and flag copy tests, built all four
levels from the RTL to GDS, ran the sign-off command on each, the proofs and
their fail cases, and every own check with its bad inputs: floorplan, spares,
scan shift and capture, reset, clock report, SRAM pins, flat timing, the BIST
protocol on the final netlists, the top bench on both final netlists, the
clock figures, the power split and the path classes. The run shared the
machine with trial sign-off runs and, in its last hour, with the
``--release`` runs below, which is why it took 2 h 5 min against release
1.3's 1 h 36 min. The summary lines are in
``runs/excerpts/make_signoff_summary_relaid_tops.txt``.

The final DEFs of both tops equal those of the trial layouts from which the
configuration was chosen, byte for byte (the 80 MHz trial with the ordered
chains and 100 MHz trial a4), and both partitions' equal the working build's,
whose RTL and settings are unchanged.

Hand-off
--------

``make handoff`` exited 0 after 10 min 33 s. At both grades all 21 rows of the hand-off
constraint comparison agree with sign-off within 5 ps, and each folder lists
41 files in its ``MANIFEST.csv``. The 80 MHz row at tt_025C_1v80 that
release 1.3 left 8.7 ps apart now agrees.

Release bars
------------

``signoff run --release`` ran afterwards on the release run's layouts, each
level into a folder of its own:

::

   SIGNOFF PASS layer_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults          (--release, 734 s)
   SIGNOFF PASS layer_engine_100mhz: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults   (--release, 719 s)
   SIGNOFF PASS brassica_car: 31 passed; not applicable: frozen, rebuilt, faults                         (--release, 2054 s)
   SIGNOFF PASS brassica_car_100mhz: 31 passed; not applicable: frozen, rebuilt, faults                  (--release, 2121 s)

Each report is marked as a release run. The four outputs are
``runs/excerpts/LEVEL_signoff.txt``. The worst-path excerpts
(``runs/excerpts/worst_paths_*.txt``) were written by ``make
own-report-paths`` and ``make GRADE=100mhz own-report-paths`` in the release
run's folder after ``make handoff``, and the clock figures table by ``make
clock-figures-table`` there (``runs/excerpts/clock_figures_relaid_tops.txt``).

Figures
-------

The working layouts are those of the previous record
(``runs/bist_flag_copies.rst``): the 100 MHz top of 8673592 and the 80 MHz
top of e79287d.

.. list-table::
   :header-rows: 1

   * - Figure
     - 80 MHz before
     - 80 MHz release run
     - 100 MHz before
     - 100 MHz release run
   * - top setup (ns)
     - +1.473
     - +1.467
     - +1.178
     - +1.081
   * - flat setup (ns)
     - +1.290
     - +1.264
     - +1.033
     - +0.997
   * - top hold, flat hold (ns)
     - +0.099, +0.099
     - +0.119, +0.102
     - +0.057, +0.084
     - +0.138, +0.097
   * - ``pix_clk`` mean (ns)
     - 3.788
     - 3.770
     - 4.035
     - 3.977
   * - flat skew (ns)
     - 0.336
     - 0.377
     - 0.405
     - 0.334
   * - port register offset (ns)
     - 0.133
     - 0.144
     - 0.159
     - 0.151
   * - top's own cells (mW)
     - 14.248
     - 14.227
     - 16.704
     - 16.743
   * - block total (mW)
     - 73.939
     - 73.917
     - 92.362
     - 92.401

The flat figures of this record are the flat check's as it stood at
32e4869, reading the constraints ahead of the parasitics. Read in the
worst-path report's order (ff5b043), the same layouts give +1.438 ns at
80 MHz and +0.987 ns at 100 MHz in ``func``, flat hold +0.119 and +0.117 ns,
and the 100 MHz flat run misses +1.0 ns in ``bist`` and ``capture`` as well
(+0.989 ns): ``runs/flat_setup_100mhz.rst``.

What missed, and what did not run
---------------------------------

- Four targets of the project's own are missed and listed in
  ``signoff/pending``: the 100 MHz port register (+0.151 ns against 0.15),
  the 100 MHz flat ``func`` setup (+0.997 ns against +1.0), the top's own
  cells at both grades, and the bench's processor time. The design is
  therefore not signed off.
- The bench's processor time is measured by ``make ci``, not by this run, so
  its row keeps the figures of the last CI runs.
- A first release run of 832b8e5 was stopped by hand during the 80 MHz top's
  sign-off: a trial sign-off of the 100 MHz top had shown that its layout
  has 23,937 timed and 7,398 excepted endpoints, where ``runs/signoff.csv``
  held 23,936 and 7,396, so its ``record`` check would have failed.
  Commit 32e4869 records them, and the run was started again.
- CI (``.ci/run``) on a clean clone of 32e4869 with an empty HOME passed in
  1974 s. It started while the top levels' ``--release`` runs and the
  worst-path runs were finishing, and its bench took 53.6 s of processor time
  at 12.5 ns, listed as ``bench_cpu_time``.
