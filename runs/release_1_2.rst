Release 1.2
===========

The release run cloned commit 6fc7d23 into an empty folder beside the lock,
linked an empty build folder and ran ``make signoff``, then ``make handoff``,
with an empty HOME, and then ``signoff run --release`` at both tops.
``make signoff`` built all four levels from the RTL to GDS (the 80 MHz grade
first, then the 100 MHz grade), ran the sign-off command on each, every own
check with its bad inputs, the clock figures and the clock power split, and
exited 0 after 73 min 45 s, with a CI run and other layout runs sharing the
machine for part of that time. ``make handoff`` wrote both grades' folders
and exited 0 after 5 min 55 s.

This run's layouts keep every signal pin where release 1.1 put it, moved by
the balance stage, and the 100 MHz hold trim ends with a plain buffer
(record of the clock trunk, sections Pins and Routed balance). All four final
DEFs are byte for byte those of the working layouts from which the records
were written, and both partitions' are release 1.1's, compared with the
rebuild of 0efb3a6. The pins of both tops equal release 1.1's final DEFs. The
clock figures' tables of both grades equal the working layouts', and so do
the clock power split, the flat timing, the SRAM pin slacks and every slack
of sign-off. The ``record`` check passed at all four levels against
``runs/signoff.csv``.

::

   SIGNOFF PASS layer_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS brassica_car: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS layer_engine_100mhz: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS brassica_car_100mhz: 31 passed; not applicable: frozen, rebuilt, faults
   12 passed, 0 failed      (top testbench on both final netlists, event-driven simulator, each grade)
   make signoff exit 0 after 4425 s
   handoff_sdc_check: 21 of 21 SDC files passed      (each grade)
   handoff_sdc_compare: all 21 rows agree with sign-off within 5.0 ps      (each grade)
   handoff: 41 files listed in build/100mhz/handoff/MANIFEST.csv, commit 6fc7d23090659cefc1b590324a953e333ee5ba70, worktree clean
   make handoff exit 0 after 355 s
   SIGNOFF PASS brassica_car: 31 passed; not applicable: frozen, rebuilt, faults      (--release, 873 s)
   SIGNOFF PASS brassica_car_100mhz: 31 passed; not applicable: frozen, rebuilt, faults      (--release, 758 s)

Both ``--release`` reports are marked as release runs with no check left out.
The partitions' ``--release`` runs were not repeated: their layouts are
release 1.1's, byte for byte, which passed ``--release`` then.

The own checks of each grade ran on that grade's final layouts and netlists,
at its own pixel period:

.. list-table::
   :header-rows: 1

   * - Check
     - 80 MHz grade
     - 100 MHz grade
   * - sign-off, both levels
     - PASS, outline goals included
     - PASS, outline goals included
   * - flat timing, 4 modes, ss and ff
     - setup +1.393 ns, hold +0.106 ns (ff)
     - setup +1.066 ns, hold +0.081 ns (ff)
   * - SRAM pins and read-data capture, ``func`` and ``bist`` (estimate)
     - +5.061 ns (``u_sram_l0_b1`` ``din0[28]``, ``bist``), +4.025 ns
       (``u_collar_l0_b1`` ``dout0_q[15]``)
     - +3.160 ns (``u_sram_l1_b0`` ``addr0[6]``, ``bist``), +2.870 ns
       (``u_collar_l2_b1`` ``dout0_q[19]``)
   * - spare cells
     - 170 cells in 17 clusters, farthest 15.5 um from its point
     - the same plan, passed
   * - floorplan, scan, reset, clock report, test protocol, scan shift and
       capture in both simulators, netlist testbench
     - pass
     - pass
   * - clock figures (report only, ``runs/excerpts/clock_figures_release_1_2.txt``)
     - every trunk target met (record of the clock trunk)
     - every trunk target met (record of the clock trunk)
   * - clock power split at tt (``runs/excerpts/clock_power_release_1_2.txt``)
     - 41.758 mW of clock network
     - 48.719 mW of clock network

The summary lines of ``make signoff`` are in
``runs/excerpts/make_signoff_summary.txt``.

The first release run of release 1.2, of commit 4d30f0c, passed the same
steps (``make signoff`` 103 min 3 s on a shared machine, ``make handoff``
6 min 46 s, ``--release`` PASS at both tops in 633 s and 852 s). Its layouts
had the pins of the pin placer's bands, 98 of each grade away from release
1.1's, and read +1.670 ns (80 MHz) and +1.072 ns (100 MHz) of setup at
sign-off, with the own flat check at +1.663 and +1.062 ns. They are
superseded by this run's.

An earlier release run, of commit 0968556 with the layouts of ec5425f (the
routed balance after the repairs), passed the same steps in 70 min 5 s
(``make signoff``) and 4 min 55 s (``make handoff``), with ``--release`` PASS
at both tops. Those layouts missed five of the trunk's skew and port register
targets and are superseded by this run's.

Release 1.1 stays buildable from its commit: in a clean checkout of 0efb3a6
with an empty build folder and an empty HOME, ``make finish-layer_engine
views-layer_engine finish-brassica_car`` and the same with
``GRADE=100mhz`` gave all four final DEFs equal to release 1.1's byte for
byte (1 min 54 s and 2 min 11 s). Sign-off was not run again at that commit.

The project's CI (``.ci/run``) passed on a clean clone of 888e463 (the flow
of this release, with records after it) with an empty HOME in 764 s, its
early runs of all four levels included, while the release run shared the
machine, and again on 8fa4ce7 (records only since) in 806 s. For the first
release run it had passed on 11ef27f in 1174 s and on 0c68795 in 842 s.

``signoff/pending`` holds one row, for the point of the clock trunk's plan
that stays open (the path classes not fixed at their cause), under a key of
the project's own (``clock_trunk:path_classes:100mhz``) that names no
sign-off configuration. The row for the pins that had moved from release 1.1
was taken out when this run's layouts put them back. Sign-off accepts
such rows and judges nothing by them: ``signoff lock`` passes with them, and
the ``--release`` runs above passed with them in place.
