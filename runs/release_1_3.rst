Release 1.3
===========

The release run cloned commit de183aa into an empty folder beside the lock,
linked an empty build folder and ran ``make signoff``, then ``make handoff``,
with an empty HOME and an environment holding only the tool paths and the kit
variables. ``make signoff`` ran the collar's closing-edge proof and test,
then built all four levels from the RTL to GDS (the 80 MHz grade first, then
the 100 MHz grade), ran the sign-off command on each, the partition's
proofs against release 1.2's RTL with their two fail cases, the top's and the
partition's proofs against their own RTL, every own check with its bad
inputs, the clock figures, the power split and the path class report, and
exited 0 after 96 min 8 s, with other runs sharing the machine. The four
final DEFs are those of the working layouts from which the records of this
release were written (the 100 MHz top's equals the one rebuilt from commit
097415d in the working tree, byte for byte).

::

   SIGNOFF PASS layer_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS brassica_car: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS layer_engine_100mhz: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS brassica_car_100mhz: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff exit 0 after 5768 s

The ``record`` check passed at all four levels against ``runs/signoff.csv``.
The summary lines of the run are in
``runs/excerpts/make_signoff_summary_release_1_3.txt``.

Hand-off
--------

``make handoff`` at de183aa exited 2 after 3 min 13 s. Its comparison of
each hand-off constraint file's worst slacks with sign-off's found three of
the 80 MHz top's 21 rows outside 5 ps, so the 100 MHz grade was not reached:

::

   handoff_sdc_compare: brassica_car  func     tt_025C_1v80      4.3855     4.3942     -8.7 ...  differs
   handoff_sdc_compare: brassica_car  func     ff_n40C_1v95      4.9220     4.9874    -65.4 ...  differs
   handoff_sdc_compare: brassica_car  bist     ff_n40C_1v95      4.9220     4.9944    -72.4 ...  differs

The two rows at ff_n40C_1v95 came from the SRAM derate of this release: the
hand-off writer read the constraints without naming its corner, so every file
took the widest set of SRAM factors (late 1.48 at every corner), where
sign-off takes each corner's. Commit 23db2b2 has the writer name its corner
as sign-off does and write that corner's factors into the file. The row at
tt_025C_1v80 is a difference between two timers: the writer takes each port
budget's reference register arrival from the layout tool's timer, which read
the reference register of the ``func`` input budgets (``u_collar_l3_b1``
``dout1_q[28]``) 8.7 ps later than sign-off's timer at tt. The hand-off file
is that much pessimistic in setup there; hold agrees. A writer that took the
arrivals from OpenSTA, as sign-off does, was tried: its setup agreed to the
picosecond, but its hold at the same row read 17.2 ps above sign-off's, so it
was not kept. This row stays open.

A first test of the fix ran ``make handoff-grade`` from the working tree with
the release run's build folder given by its absolute path. The stages' stamps
record the paths of their inputs, so the 80 MHz partition and top were laid
out again in that folder, 1 h 40 min after the run had built them. Their
final DEFs came out byte for byte those that sign-off had read (sha256 of
both against the sign-off reports), and the release runs below read them.
The hand-off was then made again in a copy of the release run's build folder
from a clean checkout of 23db2b2, whose build inputs are de183aa's:

::

   handoff_sdc_check: 21 of 21 SDC files passed                                  (80 MHz)
   handoff_sdc_compare: brassica_car  func  tt_025C_1v80  4.3855  4.3942  -8.7 ...  differs
   handoff_sdc_compare: 1 of 21 rows do not agree with sign-off within 5.0 ps
   make handoff at 23db2b2 (copy of the release build) exit 2 after 554 s
   handoff_sdc_check: 21 of 21 SDC files passed                                  (100 MHz)
   handoff_sdc_compare: all 21 rows agree with sign-off within 5.0 ps
   handoff: 41 files listed in build/100mhz/handoff/MANIFEST.csv, commit 23db2b2..., worktree clean
   make GRADE=100mhz handoff-grade at 23db2b2 (copy of the release build) exit 0 after 196 s

The copy's 80 MHz levels were laid out once more first, for the stamps'
paths, and came out with the final DEFs that sign-off had read (the hand-off
checks each against its sign-off report before it copies anything). The
80 MHz folder holds every file and its constraints pass their own check in a
fresh timer session, but ``make handoff`` stops at the comparison, so the
80 MHz folder has no ``MANIFEST.csv`` and the grade's hand-off is not
complete. The 100 MHz grade's is.

Release runs
------------

``signoff run --release`` on the release run's layouts:

::

   SIGNOFF PASS layer_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults           (--release, 397 s)
   SIGNOFF PASS layer_engine_100mhz: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults    (--release, 409 s)
   SIGNOFF PASS brassica_car_100mhz: 31 passed; not applicable: frozen, rebuilt, faults                    (--release, 942 s)
   SIGNOFF FAIL brassica_car (not signed off): 28 passed; failed: lvs, levels, record; ...                 (--release, 1052 s)
   SIGNOFF PASS layer_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults           (again, 316 s)
   SIGNOFF PASS brassica_car: 31 passed; not applicable: frozen, rebuilt, faults                          (--release again, 840 s)

The run script was stopped once after ``make handoff`` and the release runs
were started by hand on the same checkout and build folder, two at a time.
The 80 MHz top's first release run failed its ``levels`` check ("no run of
its own has judged this GDS"), and with it ``lvs`` and the power ``record``,
which take the partition from its own run. The hand-off test above had
streamed the 80 MHz partition's GDS again: its layout is the same, but the
stream's bytes differ (sha256 8d14110e... at ``make signoff``, 43a849bd...
after), so the partition's sign-off run no longer named that file. The
partition's sign-off was run again into its usual folder on the new stream
(PASS, and its own release run had passed on the same stream), and the top's
release run was repeated on it. Both ``--release`` reports of the tops and
both of the partitions are marked as release runs with no check left out.

After the release runs, ``signoff run --only
size,placement,routing,power,slack,constrained --record`` on the 100 MHz
top renewed its figures in ``runs/signoff.csv`` for the 0.15 ns balance; the
other three levels' figures were already those of these layouts.

Release 1.2 stays buildable
---------------------------

In a clean checkout of commit 7426ad4 with an empty build folder and an empty
HOME, ``make finish-layer_engine views-layer_engine finish-brassica_car``
finished in 4 min 36 s and the same with ``GRADE=100mhz`` in 6 min 6 s, both
with exit 0. Release 1.2's own final DEFs are not on this machine, so the
rebuilt ones were not compared with them byte for byte. Sign-off was not run
again at that commit.

Own checks
----------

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
   * - collar closing-edge proof and collar test (both simulators, 12.5 and
       10.0 ns)
     - pass, run once for both grades
     - pass
   * - partition's netlist against release 1.2's RTL, gates read as enables,
       and its two fail cases
     - equivalent; both fail cases NOT equivalent
     - equivalent; both fail cases NOT equivalent
   * - each level's netlist against its RTL
     - equivalent
     - equivalent
   * - flat timing, 4 modes, ss and ff
     - setup +1.924 ns, hold +0.121 ns (ff)
     - setup +1.041 ns, hold +0.113 ns (ff)
   * - SRAM pins and read-data capture, ``func`` and ``bist`` (estimate, per
       corner derate)
     - +5.038 ns (``u_sram_l0_b1`` ``din0[31]``, ``bist``), +4.117 ns
       (``u_collar_l0_b0`` ``dout1_q[9]``)
     - +3.195 ns (``din0[20]``), +2.675 ns (``u_collar_l1_b0``
       ``dout1_q[9]``)
   * - spare cells
     - 170 cells in 17 clusters, 0 findings
     - the same, and 100 in 10 clusters in the partition
   * - floorplan (partition utilization at place 52.5% and 52.9%, channels
       24.48 um), scan shift and capture in both simulators, reset, clock
       report, test protocol, netlist testbench (12 runs)
     - pass
     - pass
   * - clock figures (report only, ``runs/excerpts/clock_figures_release_1_3.txt``)
     - every trunk target met
     - every trunk target met
   * - power split (``runs/excerpts/power_split_release_1_3.txt``)
     - own cells 14.214 mW, engines and own cells 33.460 mW
     - own cells 17.059 mW, engines and own cells 42.198 mW

Clock figures, worst over ``func``, ``bist`` and ``capture`` and the three
corners (nominal arrivals with sign-off's parasitics):

.. list-table::
   :header-rows: 1

   * - Target
     - 80 MHz
     - 100 MHz
   * - mean arrival at the top's registers, at most 4.0 ns at ss
     - ``pix_clk`` 3.748 ns, ``hclk`` 3.231 ns
     - ``pix_clk`` 3.963 ns, ``hclk`` 3.244 ns
   * - skew among the top's registers, at most 0.3 ns
     - ``pix_clk`` 0.269 ns, ``hclk`` 0.202 ns
     - ``pix_clk`` 0.239 ns, ``hclk`` 0.164 ns
   * - each ``clk0`` pin and port 0 register, within 0.3 ns
     - 0.159 ns
     - 0.139 ns
   * - flat skew over every ``pix_clk`` register, at most 0.4 ns
     - 0.307 ns
     - 0.298 ns
   * - registers on port paths, within 0.15 ns of their budget's mean
     - 0.120 ns
     - 0.147 ns
   * - setup slack, top (sign-off) and flat
     - +1.913 ns, +1.924 ns
     - +1.114 ns, +1.041 ns (target at least +1.0 ns)
   * - hold slack at ff_n40C_1v95, top and flat
     - +0.096 ns, +0.121 ns
     - +0.080 ns, +0.113 ns

The 100 MHz port register figure is the engines' scan chain end on
``scan_out[14]`` in ``func`` at ss, 3 ps inside its target; ``shift`` is not
in the table, as in release 1.2.

Records written from this run
-----------------------------

- ``runs/power_recovery.rst``, section Results, and the integration notes'
  power, drop and clock tables.
- The worst-path excerpts: the 80 MHz ones and the 100 MHz partition's equal
  those committed before the run line for line; the 100 MHz top's and flat
  ones were renewed (``make own-report-paths`` with the run's build folder
  named and an output folder of its own).

CI
--

The project's CI (``.ci/run``) on clean clones with an empty HOME:

- 64c261e, while the release run shared the machine: failed in 962 s, only
  on the top bench's 40 s budget (49 s of wall time); every test passed.
- cf7dbb4, alone on the machine: failed in 830 s on the same budget
  (40.4 s of wall time). The budget now reads processor time, and its miss is
  listed in ``signoff/pending`` (``bench_cpu_time``).
- 4a5c063: failed in 748 s on the reset check's fail case, whose simulation of
  the partition's RTL had no cell models since the clock gate wrapper was
  added (the case stopped with exit 2 instead of reporting its planted miss).
  It failed this way from the commit that put the wrapper into the partition's
  RTL list on.
- 8fa7834: passed in 957 s, with the bench budget a listed miss at 40.3 s of
  processor time. It keeps the early runs of all four levels, the
  partition's proofs against release 1.2 and the collar test.

Not run
-------

- The own checks were not repeated on the hand-off folders.
- The four ``--release`` outputs are ``runs/excerpts/layer_engine_signoff.txt``,
  ``brassica_car_signoff.txt`` (the repeated run), ``layer_engine_100mhz_signoff.txt``
  and ``brassica_car_100mhz_signoff.txt``; each report is marked as a release
  run with nothing left out.
- ``signoff/pending`` was empty at the release run. It now lists the two
  missed items of this release as the project's own rows,
  ``power_top_own_cells`` and ``handoff_sdc_compare``, and
  ``bench_cpu_time``: the CI run of cf7dbb4, alone on the machine, failed
  only the top bench's 40 s budget (40.4 s of wall time), and the runs read
  36.8 to 41.5 s of processor time in three later measurements (README,
  section Release 1.3).
