Pixel period of 10.0 ns on the release layouts
==============================================

The target and scripts of this study were retired once the 100 MHz grade was
built and signed off (record Speed grade of 100 MHz), and stay in the history
at commit c234825.

Brassica-CAR is built and signed off with ``pix_clk`` at 12.5 ns. This record
times the release 1.0 layouts, as they are, with ``pix_clk`` at 10.0 ns in
``func``, ``bist`` and ``capture``. No layout or netlist was built for it. The
partition alone still meets setup and hold in every mode. The top and the flat run miss setup
at ss_100C_1v60 only, by 0.881 ns at worst (0.860 ns flat) in the three
pixel-rate modes and by 0.985 ns in ``shift``. The 22 failing endpoints fall
into four classes. Three of them are bounds on ports that carry no data in the
mode concerned, and one is a real register path, the ``ld_start`` broadcast
from the sequencer to loader 0. Hold passes everywhere, and nothing fails at
ff_n40C_1v95.

What was run
------------

The run was ``make -j4 what-if-10ns`` on main at c234825, in the build folder
that holds the release 1.0 layouts and their sign-off run. The target exited 0
after 50 s. It ran 86 sessions of the router's timer, each on one thread and at
most four at a time. An earlier run of the same files before they were
committed (on b201238) gave the same tables and paths line for line.
The steps:

* ``what-if-10ns-inputs`` checks that every database, netlist, SPEF and view
  exists, and that each level's ``final.def`` has the SHA-256 that its
  sign-off report lists. Sign-off's SPEF files are older than ``final.odb`` by
  date, because the release run wrote the same layouts again byte for byte, so
  the digest decides that the SPEF belongs to the layout.
* ``what-if-10ns-constraints`` writes the 10 ns constraints with
  ``scripts/what_if_sdc.py`` (next section).
* ``what-if-10ns-timing`` runs ``scripts/what_if_timing.tcl`` once per level,
  mode and corner: the partition alone (3 modes), the top with the partition's
  timing views (4 modes) and the flat run of both levels' netlists and SPEF
  (4 modes), each at ss_100C_1v60 and ff_n40C_1v95, 22 sessions.
  ``what-if-10ns-baseline`` runs the same 22 sessions on the committed
  constraints, for the figures at 12.5 ns.
* ``what-if-10ns-paths`` runs ``scripts/worst_paths.tcl`` on the same 22
  sessions, ``what-if-10ns-clocks`` runs ``scripts/clock_report.tcl`` on each
  level's database (14 sessions), and ``what-if-10ns-sram`` runs
  ``scripts/sram_pin_slack.tcl`` on the top in ``func`` and ``bist`` at both
  corners (4 sessions).
* ``what-if-10ns-classes`` groups the failing endpoints with
  ``scripts/what_if_classes.py``, and ``what-if-10ns-fail-cases`` runs the
  two bad inputs.

The sessions use ``own_layout_run`` and the level and flat settings of
``scripts/own_checks.mk`` unchanged. No existing script was changed.
``scripts/flat_timing.tcl`` is not used, because it ends a session with
negative slack as a failure and counts no endpoints. ``what_if_timing.tcl``
reads the design as ``worst_paths.tcl`` does (SPEF ahead of the constraints),
gives WNS, TNS and the timer's count of failing endpoints, and writes the
worst path of every failing endpoint. It exits 2 on a missing input, an
unannotated loaded net or a Tcl error, and 0 otherwise. ``sram_pin_slack.tcl``
ends with status 1 when a pin is under its margin. The target accepts that
status only when every FAIL line is a pin under the margin or, in ``bist``,
one of the ``wmask0`` pins that the collars hold at ``4'hf`` there.

The top-only run reads ``layer_engine_{corner}.lib``, the partition's timing
views written from the 12.5 ns constraints. Their arcs do not depend on the
period, but they are the release views, and the flat run is the judge. On the
failing paths the two agree within 0.021 ns.

The baseline sessions reproduce the release figures of the run record Worst
timing paths (+1.619 ns top, +1.640 ns flat, +3.569 ns partition at ss in
``func``), so the sessions read the layouts as the release checks did.

Constraints at 10.0 ns
----------------------

``scripts/what_if_sdc.py`` reads every file of ``constraints/`` and writes
the copies to ``build/what_if_10ns/constraints/``, with a first line that names
the generator. Its rule table gives, for each substitution and each kept
value, the number of lines it must match in every file. Every code line that
holds a number must match exactly one rule, and no 12.5 ns value may be left
in the output. A count that differs stops the generator before it writes
anything. The mode files source the generated copy of
``brassica_car.common.sdc``, and the sign-off port budget procedures are
sourced from ``/opt/signoff/sdc.tcl`` as before.

The partition budget follows the rule of the Brassica-CAR specification,
section Port budgets: every functional partition port has an external delay of
half the period less the uncertainty. At 10.0 ns that is
(10.0 - 0.4) / 2 = 4.8 ns, with no rounding.

.. list-table::
   :header-rows: 1

   * - Value
     - Where (lines)
     - Decision
   * - ``pix_clk`` period 12.5
     - top ``func``, ``bist``, ``capture``; partition ``func``, ``capture`` (1 each)
     - 10.0
   * - ``set_max_delay 12.5`` (scan outputs outside shift, resets, crossings)
     - top ``func``, ``bist``, ``capture`` (6 each)
     - 10.0, the bounds are one pixel period
   * - ``set_max_delay 12.5`` (functional ports, crossings)
     - top ``shift`` (6)
     - 10.0
   * - partition budgets 6.0 (sequencer inputs, ``pix_rst_n``, outputs, scan ports)
     - partition ``func``, ``capture`` (5 each)
     - 4.8, by the rule above; the scan ports keep the partition budgets by
       their own comment
   * - partition budgets 6.0 (sequencer inputs, outputs)
     - partition ``shift`` (2)
     - 4.8, the same functional budget; at 40 ns it moves no figure
   * - ``hclk`` period 20.0
     - top ``func``, ``bist``, ``capture``
     - kept
   * - shift periods 40.0
     - top ``shift`` (2), partition ``shift`` (1)
     - kept, the tester's shift clock
   * - uncertainty 0.4 setup, 0.05 hold
     - every mode file (2 each)
     - kept
   * - AHB budgets 9.0 in, 8.0 out; strobes 6.0 in; region codes 5.0 out
     - top ``func``, ``bist``, ``capture``
     - kept, the same port budgets in ns
   * - scan budgets 12.0 in and out
     - top ``shift`` (4), partition ``shift`` (2)
     - kept
   * - hold sides 0.0 of every budget
     - every mode file
     - kept
   * - derates 0.95, 1.05 and the SRAM's 0.90, 1.10
     - top common file (8), partition mode files (4 each)
     - kept
   * - ``set_max_transition 0.5``, ``set_load 0.010``
     - top common file, partition mode files
     - kept
   * - ``set_case_analysis`` 0 and 1
     - every mode file
     - kept, logic values
   * - ``brassica_car.synth.sdc``
     - no number
     - copied with its sourced file moved; synthesis only, not timed here

Slack at 10.0 ns
----------------

Figures from the ``what-if-10ns-timing`` and ``what-if-10ns-baseline``
sessions, in ns. Hold is the same at 12.5 ns in every row, because no hold
check here depends on the period.

============  =======  ======  =========  =========  =========  =======  ========  =======
Level         Mode     Corner  Setup      Setup WNS  Setup TNS  Failing  Hold WNS  Failing
                               at 12.5
============  =======  ======  =========  =========  =========  =======  ========  =======
partition     func     ss      3.569      1.446      0          0        0.550     0
partition     func     ff      5.106      3.806      0          0        0.145     0
partition     shift    ss      25.496     25.496     0          0        0.550     0
partition     shift    ff      26.936     26.936     0          0        0.145     0
partition     capture  ss      3.569      1.446      0          0        0.550     0
partition     capture  ff      5.106      3.806      0          0        0.145     0
top (views)   func     ss      1.619      -0.881     -2.903     9        0.352     0
top (views)   func     ff      4.950      2.609      0          0        0.065     0
top (views)   bist     ss      1.619      -0.881     -2.903     9        0.535     0
top (views)   bist     ff      4.950      2.612      0          0        0.148     0
top (views)   shift    ss      1.515      -0.985     -1.783     2        0.624     0
top (views)   shift    ff      8.649      6.149      0          0        0.150     0
top (views)   capture  ss      1.619      -0.881     -2.903     9        0.535     0
top (views)   capture  ff      5.112      2.612      0          0        0.148     0
flat          func     ss      1.640      -0.860     -2.908     9        0.330     0
flat          func     ff      4.950      2.654      0          0        0.065     0
flat          bist     ss      1.640      -0.860     -2.908     9        0.338     0
flat          bist     ff      4.950      2.653      0          0        0.136     0
flat          shift    ss      1.515      -0.985     -1.783     2        0.427     0
flat          shift    ff      8.649      6.149      0          0        0.150     0
flat          capture  ss      1.640      -0.860     -2.908     9        0.338     0
flat          capture  ff      5.153      2.653      0          0        0.136     0
============  =======  ======  =========  =========  =========  =======  ========  =======

The partition's worst path at 10.0 ns is the coverage parity tree, from
``u_group[1].u_slice.partial_q[0]`` to ``u_merge.coverage_q[13]``, with 20
cells after the launching register (16 of them ``xor2`` or ``xnor2``) and
+1.446 ns at ss. The reset
recovery, which set the partition's slack at 12.5 ns, loses 2.5 ns of period
but gains 1.2 ns of budget, and it is no longer among the three worst
endpoints (``excerpts/what_if_10ns_worst_paths_layer_engine.txt``).

Failing endpoints by class
--------------------------

``what_if_classes.py`` reads every session's reports and groups the failing
endpoints by check, path kind, start unit and end unit. It stops on any report
line it does not know, and it checks that its endpoint count, worst slack and
total slack equal the timer's for every session, so that a cut report cannot
pass as fewer violations. Route is the Manhattan length from cell to cell
along the path in the routed database. Cells are given as logic cells, the
launching register included, plus repeaters (buffers and inverters). The
partition's view arc counts as neither.

.. list-table::
   :header-rows: 1

   * - Class
     - Kind, start unit to end unit
     - Modes
     - Endpoints
     - Worst, top / flat (ns)
     - Cells
     - Route (mm)
     - Limited by (ns)
   * - 1
     - output bound, ``u_reg_file`` to ``ahb_hreadyout``
     - ``shift``
     - 1
     - -0.985 / -0.985
     - 12 + 6
     - 0.2
     - ``hclk`` latency (6.17), then logic (4.03)
   * - 2
     - output bound, ``u_engine*`` to ``scan_out``
     - ``func``, ``bist``, ``capture``
     - 4
     - -0.881 / -0.860
     - 0 + 12 / 1 + 14
     - 2.2 / 2.4
     - wire across the die (4.0 / 4.5 in repeaters), then ``pix_clk`` latency
   * - 3
     - output bound, ``u_ahb_slave`` to ``ahb_hresp``
     - ``shift``
     - 1
     - -0.798 / -0.798
     - 10 + 5
     - 0.3
     - ``hclk`` latency (6.16), then logic (3.33)
   * - 4
     - reg-to-reg, ``u_tile_sequencer`` to ``u_loader*``
     - ``func``, ``bist``, ``capture``
     - 5
     - -0.257 / -0.257
     - 6 + 23
     - 2.4
     - wire across the die (5.12 in repeaters), then logic (3.19)

Every class fails at ss only. The endpoints are the same at the top and in the
flat run: ``scan_out[4]``, ``[1]``, ``[10]`` and ``[2]`` for class 2, and
``u_loader0.previous_line[6]``, ``[7]``, ``[5]``, ``[2]`` and ``[1]`` for
class 4.

**Class 1 and 3, AHB outputs in shift.** The shift mode bounds the functional
outputs by one pixel period so that the paths behind them stay timed. The
bound counts from the ``hclk`` edge, and the ``hclk`` tree reaches
``u_reg_file.u_bist_source.req`` at 6.17 ns. The 18 cells from that register
to ``ahb_hreadyout`` then take 4.82 ns. In ``func`` the same outputs meet
their 8.0 ns budget against the unchanged 20 ns ``hclk`` (+6.37 ns in the run
record Worst timing paths). These outputs carry no data while shifting.

* First fix: constraints. The bound on the functional ports in ``shift`` should
  not follow the pixel period. Kept at 12.5 ns it gives back 2.5 ns, which is
  +1.515 ns and +1.702 ns, the baseline figures. No RTL change.

**Class 2, scan outputs outside shift.** The bound on ``scan_out`` also only
keeps the paths timed, and it counts the launch clock's latency. At the top,
``pix_clk`` reaches ``u_engine1`` at 3.43 ns and the view's arc to
``scan_out[0]`` takes 3.41 ns. Twelve repeaters then take 4.0 ns over 2.2 mm,
from the partition's west edge across both SRAM columns to the row's port on
the die's west edge (Top floorplan, section Pins). Flat, the register sees the
clock at 5.33 ns and fourteen repeaters take 4.5 ns over 2.4 mm.

* First fix: constraints. These outputs carry no test data outside ``shift``,
  so their bound need not follow the pixel period. Kept at 12.5 ns, it gives
  back 2.5 ns (+1.619 ns top, +1.640 ns flat, the baseline figures).
* If the bound must follow the period, the next fix is the pins: put
  ``scan_in`` and ``scan_out`` [4r+3:4r] on the east edge. From the partition's
  west edge round the partition to the east edge is about 0.9 mm against 2.2
  mm now. At the 1.8 ns/mm that the present repeaters take, that saves about
  2.4 ns, and about 3.8 ns if the partition also moves its scan pins to its
  east edge. Both need new layouts.

**Class 4, ``ld_start`` to loader 0.** ``ld_start`` is one register in the
sequencer in the west strip. It is broadcast through 20 inverters and buffers
past loaders 3, 2 and 1 to loader 0, 2.1 mm away, which takes 4.5 ns. In the
loader it passes an ``or2_1`` (0.58 ns), an ``or3b_4`` (0.90 ns) and five more
cells before the ``previous_line`` registers. Only loader 0, the farthest,
fails. The capture clock at the loader is 0.89 ns earlier than the launch
clock. At 12.5 ns the path had 2.24 ns (run record Worst timing paths), so the
release layout had no reason to repair it.

* First fix: RTL. In ``edge_loader``, let ``ld_start`` and ``ld_abort`` act in
  the last gate before the registers they clear, instead of through
  ``arriving`` and ``consume``. About seven cells (2.5 ns) after the broadcast
  become one gate and a buffer, so the expected gain is about 2 ns. No cycle is
  added, and the line latency stays 10 (Brassica-CAR specification, section
  Latency, which allows 13), because ``ld_start`` is not in the strobe to
  ``region_valid`` pipeline.
* A repair at 10 ns on the present netlist (larger ``or2``, ``a2bb2o`` and
  ``buf_2`` in loader 0) might recover the 0.26 ns but would leave no margin.
* A copy of the ``ld_start`` register beside each loader would not help,
  because the long wire would move to its input. That input comes from the
  strobe pins behind their 6.0 ns budget and has no 4.5 ns to spare.
  Registering ``ld_start`` with ``ld_bank`` and ``ld_count`` again in each
  loader would gain about 3 ns, but it adds one ``pix_clk`` cycle between a
  bank take and the loaders' start (not to the line latency).

The condensed worst paths of each class are in
``excerpts/what_if_10ns_classes.txt``, and the tables above are in
``excerpts/what_if_10ns_summary.txt``.

SRAM pins (estimates)
---------------------

``sram_pin_slack.tcl`` on the top's database with sign-off's SPEF, against
the specification's 0.5 ns margin. The SRAM has a typical view only, so every
figure is an estimate. Port 0 runs on ``pix_clk`` in ``bist`` and on ``hclk``
in ``func``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst input pin (ns)
     - Worst read-data capture (ns)
     - Under 0.5 ns
   * - ``func``
     - ss
     - 4.677, ``u_sram_l1_b1`` ``csb1``
     - 2.755, ``u_collar_l2_b1.dout1_q[22]``
     - none
   * - ``func``
     - ff
     - 7.859, ``u_sram_l1_b1`` ``csb1``
     - 3.700, the same register
     - none
   * - ``bist``
     - ss
     - 2.599, ``u_sram_l0_b0`` ``addr0[0]``
     - 2.755, the same register
     - none
   * - ``bist``
     - ff
     - 7.123, ``u_sram_l0_b1`` ``din0[31]``
     - 3.700, the same register
     - none

In ``bist`` the 32 ``wmask0`` pins are not timed, because the collars drive
them at ``4'hf`` and the case analysis holds them. The read-data budget of
the Brassica-CAR specification (section Read-data budget (estimate)) becomes
5.0 - 0.45 - 0.40 = 4.15 ns at 10 ns for the wire, the bypass multiplexer and
the setup time. The worst capture path leaves 2.755 ns of it, far above the
0.5 ns margin.

``pix_clk`` insertion delay and skew
------------------------------------

Late rise at the register clock pins, in ns. The top and flat rows are from
``bist``, where every collar register runs on ``pix_clk``, and the partition's
are the same in all its modes. The partition and the top come from
``clock_report.tcl``, the flat run from ``what_if_timing.tcl``, which takes
the same arrivals. The clock does not depend on the period.

============  ======  ======  =====  =====  =====  =====
Level         Corner  Sinks   Min    Mean   Max    Skew
============  ======  ======  =====  =====  =====  =====
partition     ss      2,634   1.962  1.979  1.998  0.036
partition     ff      2,634   0.756  0.763  0.774  0.018
top (views)   ss      1,717   3.426  5.668  5.905  2.479
top (views)   ff      1,717   1.256  2.078  2.156  0.900
flat          ss      12,249  5.315  5.456  5.905  0.590
flat          ff      12,249  1.982  2.037  2.156  0.174
============  ======  ======  =====  =====  =====  =====

The top's sinks include the four partitions' ``pix_clk`` pins at 3.43 ns. The
top's tree is balanced against the flops behind them (Top floorplan, section
Clock structure), 3.43 + 1.98 = 5.41 ns, so the flat skew of 0.59 ns is the
real one. In ``func`` the clock report's
top row reads 6.938 ns at most, because a pin's arrival there is the latest
over both clocks and the collars' port 0 registers run on ``hclk``. The timing
sessions count a sink only where ``pix_clk`` alone reaches it, which gives
1,381 sinks and 5.889 ns at most in ``func``.

Bad inputs
----------

``make what-if-10ns-fail-cases`` runs both bad inputs of ``tests/cases``, and
both are refused. ``what_if_truncated_setup.rpt`` is the first 110 lines of
the top's ``func`` setup report at ss from this run, cut inside the second
path::

   what_if_classes: ERROR tests/cases/what_if_truncated_setup.rpt: the report ends inside a path

``what_if_extra_bound.sdc`` adds a seventh 12.5 ns bound to a copy of the
functional constraints::

   what_if_sdc: FAIL rule 'bounds of one pixel period' matches 7 lines of brassica_car.func.sdc, the table says 6

A report cut between two paths parses, but its endpoint count then differs
from the timer's and the grouping stops. That was tried once on a copy of the
flat ``func`` report at ss, cut after its first path, and is not kept as a
file::

   what_if_classes: ERROR .../flat/timing/func.ss_100C_1v60/setup.rpt: 1 failing endpoints, the timer counts 9

Not run or not checked
----------------------

* No layout, netlist or view was built for 10 ns. The release layouts were
  repaired against 12.5 ns, so these figures show where they stand, not what a
  10 ns layout would reach.
* Sign-off's own timing was not run. On ports timed from a budget's reference
  pin, the router's timer is the more pessimistic of the two (run record Worst
  timing paths).
* The typical corner was not run. The simulations at 10.0 ns are in the run
  record Top bench at any pixel period (``bench_pixel_period.rst``).
* The gains of the fixes are estimates from the reports, and none was tried.
* Route lengths run from cell centre to cell centre, and from block pins, not
  along the routed wires.
* Every figure through an SRAM pin is an estimate from the typical view.

Files
-----

* ``scripts/what_if_period.mk``, the make targets
* ``scripts/what_if_sdc.py``, ``scripts/what_if_timing.tcl``,
  ``scripts/what_if_classes.py``, ``scripts/what_if_inputs.py`` and
  ``scripts/what_if_locations.tcl``
* ``tests/cases/what_if_truncated_setup.rpt`` and
  ``tests/cases/what_if_extra_bound.sdc``
* ``excerpts/what_if_10ns_summary.txt`` and ``excerpts/what_if_10ns_classes.txt``,
  written by ``what_if_classes.py``, and
  ``excerpts/what_if_10ns_worst_paths_layer_engine.txt``, the partition's worst
  paths written by ``worst_paths.tcl``, all in this run
