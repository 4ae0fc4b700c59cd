Release 1.2
===========

The release run cloned commit 7426ad4 into an empty folder beside the lock,
linked an empty build folder and ran ``make signoff``, then ``make handoff``,
with an empty HOME, and then ``signoff run --release`` at both tops.
``make signoff`` built all four levels from the RTL to GDS (the 80 MHz grade
first, then the 100 MHz grade), ran the sign-off command on each, the top's
equivalence proofs against the RTL and against release 1.1's RTL with their
planted-fault case, every own check with its bad inputs, the clock figures,
the clock power split and the path class report, and exited 0 after 70 min
38 s, with a CI run sharing the machine for part of that time. ``make
handoff`` wrote both grades' folders and exited 0 after 4 min 50 s.

This run's layouts carry the tile sequencer's pin decode, and the 100 MHz
grade places its strobes from its pin table in the floorplan (record of the
clock trunk, section Pin decode). All four final DEFs are byte for byte those
of the working layouts from which the records were written, and both
partitions' are release 1.1's. Every signal pin of both tops stands at
release 1.1's position. The ``record`` check passed at all four levels
against ``runs/signoff.csv``, whose excepted endpoint counts had been renewed
for the new netlists before the run; after it, ``signoff run --only
size,placement,routing,power,slack,constrained --record`` on this run's
layouts renewed the other figures of both tops.

::

   SIGNOFF PASS layer_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS brassica_car: 31 passed; not applicable: frozen, rebuilt, faults
   equiv: build/brassica_car/place.v against the RTL: equivalent (exit 0), control rule off (glitches and crossings unchecked)      (the RTL, then release 1.1's RTL)
   equiv-rtl-fail-case: the faulty reference was found different, as it must be
   SIGNOFF PASS layer_engine_100mhz: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS brassica_car_100mhz: 31 passed; not applicable: frozen, rebuilt, faults
   equiv: build/100mhz/brassica_car/place.v against the RTL: equivalent (exit 0), control rule off (glitches and crossings unchecked)      (both references)
   equiv-rtl-fail-case: the faulty reference was found different, as it must be
   12 passed, 0 failed      (top testbench on both final netlists, event-driven simulator, each grade)
   make signoff exit 0 after 4238 s
   handoff_sdc_check: 21 of 21 SDC files passed      (each grade)
   handoff_sdc_compare: all 21 rows agree with sign-off within 5.0 ps      (each grade)
   handoff: 41 files listed in build/100mhz/handoff/MANIFEST.csv, commit 7426ad4954f2f89d54f9b3412889ae56a0da7daf, worktree clean
   make handoff exit 0 after 290 s
   SIGNOFF PASS brassica_car: 31 passed; not applicable: frozen, rebuilt, faults      (--release, 681 s)
   SIGNOFF PASS brassica_car_100mhz: 31 passed; not applicable: frozen, rebuilt, faults      (--release, 962 s)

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
   * - top's netlist against the RTL and against release 1.1's RTL
     - equivalent, with scan held off and the control rule off
     - equivalent, the same
   * - flat timing, 4 modes, ss and ff
     - setup +1.327 ns, hold +0.087 ns (ff)
     - setup +1.182 ns, hold +0.072 ns (ff)
   * - SRAM pins and read-data capture, ``func`` and ``bist`` (estimate)
     - +3.754 ns (``u_sram_l0_b1`` ``addr1[6]``, ``bist``), +4.056 ns
       (``u_collar_l3_b1`` ``dout1_q[21]``)
     - +3.014 ns (``u_sram_l0_b0`` ``din0[30]``, ``bist``), +2.843 ns
       (``u_collar_l3_b1`` ``dout1_q[22]``)
   * - spare cells
     - 170 cells in 17 clusters
     - the same plan, passed
   * - floorplan, scan, reset, clock report, test protocol, scan shift and
       capture in both simulators, netlist testbench
     - pass
     - pass
   * - clock figures (report only, ``runs/excerpts/clock_figures_release_1_2.txt``)
     - every trunk target met (record of the clock trunk)
     - every trunk target met (record of the clock trunk)
   * - clock power split at tt (``runs/excerpts/clock_power_release_1_2.txt``)
     - 41.996 mW of clock network
     - 48.696 mW of clock network
   * - path classes (``runs/excerpts/path_classes_release_1_2.txt``)
     - every class +1.301 ns or more
     - every class +1.156 ns or more

The summary lines of ``make signoff`` are in
``runs/excerpts/make_signoff_summary.txt``.

The release run of commit 6fc7d23, before the pin decode, passed the same
steps (``make signoff`` 73 min 45 s, ``make handoff`` 5 min 55 s,
``--release`` PASS at both tops in 873 s and 758 s) with +1.379 ns (80 MHz)
and +1.075 ns (100 MHz) of setup at sign-off and +1.393 and +1.066 ns in the
own flat check. Its layouts are superseded by this run's.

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

The project's CI (``.ci/run``) passed on a clean clone of 9057f6e (the RTL
and flow of this release, before the records) with an empty HOME in 773 s,
its early runs of all four levels and sign-off's mutant run of the new RTL
included, while the release run shared the machine, and again on b1f8d39
(this run's records) in 801 s and on fd76b60 (records only) in 768 s. For the release run of 6fc7d23 it had passed
on 888e463 in 764 s and on 8fa4ce7 in 806 s, and for the first release run on
11ef27f in 1174 s and on 0c68795 in 842 s.

``signoff/pending`` is empty. Its last row, for the path classes not fixed
at their cause, was taken out when this run's layouts met the +1.0 ns target
with the strobe cone fixed at its cause and every class above +1.0 ns
(record of the clock trunk, section Pin decode). The row for the pins that
had moved from release 1.1 had been taken out earlier, when the layouts put
them back.
