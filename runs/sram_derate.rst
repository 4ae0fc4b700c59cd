SRAM timing derate
==================

The eight SRAMs are the kit's ``sky130_sram_2kbyte_1rw1r_32x512_8``, whose
only Liberty view is typical (TT_1p8V_25C). Sign-off times the block at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and release 1.2 derated the
typical view by 10% each way at all three (cell delay 0.90 and 1.10, checks
1.10). That covers the view's own uncertainty but not the corners. At
ss_100C_1v60 the macro runs on slow silicon at 1.60 V and 100 C. We derive a
factor for each corner from process, voltage and temperature, put them into
the constraints, and time the release 1.2 layouts of both grades with the old
and the new factors.

Factors
-------

``scripts/sram_derate.py`` reads the kit's Liberty files in place and prints
the table below (commit 7872414, 1.6 s). Each corner's scale is the product
of its process, voltage and temperature factors. The late delay and setup
factors are the scale times 1.10, and the early delay factor is the scale
times 0.90, so the 10% that sign-off asks of a typical-only view stays around
the scaled delay. No factor is allowed nearer 1.0 than that 10%, so at ss the
early factor and at ff the late factors stay at release 1.2's values although
the corner moves the delay the other way. Late factors are rounded up and
early ones down.

.. list-table:: SRAM derate by corner
   :header-rows: 1

   * - Corner
     - Process
     - Voltage
     - Temperature
     - Scale
     - Late delay
     - Early delay
     - Setup
     - Hold
   * - ss_100C_1v60
     - 1.0999
     - 1.2175
     - 1.0
     - 1.3392
     - 1.48
     - 0.90
     - 1.48
     - 1.10
   * - tt_025C_1v80
     - 1.0
     - 1.0
     - 1.0
     - 1.0
     - 1.10
     - 0.90
     - 1.10
     - 1.10
   * - ff_n40C_1v95
     - 0.8995
     - 0.9091
     - 1.0
     - 0.8177
     - 1.10
     - 0.73
     - 1.10
     - 1.10

The hold factor is 1.10 at every corner. The sibling macro gives the same
setup and hold times in all seven of its views (0.165 and -0.052 ns), so
there is no data on how the checks move with the corner. The 2 kbyte view's
hold times are negative (-0.056 ns). We timed one hold path into
``u_sram_l0_b0.u_macro/addr1[0]`` on the 80 MHz top at ff_n40C_1v95 with
early check factors of 0.50, 0.90, 1.00, 1.10 and 1.50. The timer took the
hold time as -0.028, -0.0504, -0.056, -0.0504 and -0.028 ns, so a factor
above 1.0 takes its share off the size of a negative hold time. The 1.10 thus
tightens hold, as intended.

Sources
-------

The sibling is the kit's 32 x 256 dual-port macro of the same compiler
(``sram_1rw1r_32_256_8_sky130``), with views at three process corners at
1.8 V and 25 C and at 1.7 V, 1.9 V, 0 C and 100 C. Its ratios are taken
entry by entry over the 3 x 3 read data tables (``dout0`` from the falling
edge of ``clk0``, rise and fall) against TT_1p8V_25C, and averaged. The cell
figures are the geometric mean of four arcs of ``sky130_fd_sc_hd``
(``buf_2`` A to X, ``inv_2`` A to Y, ``nand2_1`` A to Y and ``dfxtp_1`` CLK
to Q), each the mean of rise and fall, interpolated at 0.1 ns input slew and
0.005 pF load.

.. list-table:: Sources and figures
   :header-rows: 1

   * - Source
     - Used for
     - Figure
   * - sibling SS_1p8V_25C
     - process at ss
     - x1.0999 (x1.0992 to x1.1004)
   * - sibling FF_1p8V_25C
     - process at ff
     - x0.8995 (x0.8992 to x0.8998)
   * - sibling TT_1p7V_25C
     - 1.8 to 1.7 V
     - x1.0592
   * - sibling TT_1p9V_25C
     - 1.8 to 1.9 V
     - x0.9476
   * - cells ss_n40C_1v60 and ss_n40C_1v76
     - 1.7 to 1.6 V
     - x1.1495
   * - cells ff_n40C_1v76 and ff_n40C_1v95
     - 1.9 to 1.95 V
     - x0.9594
   * - cells ss_n40C_1v60 and ss_100C_1v60
     - 25 to 100 C at ss, 1.60 V
     - x0.9616 (not credited)
   * - cells tt_025C_1v80 and tt_100C_1v80
     - 25 to 100 C at tt, 1.80 V
     - x0.9813 (not credited)
   * - cells ff_n40C_1v95 and ff_100C_1v95
     - 25 to -40 C at ff, 1.95 V
     - x1.0094 (not charged)
   * - sibling TT_1p8V_100C and TT_1p8V_0C
     - rejected
     - x13.178 and x0.765

The kit has ``sky130_fd_sc_hd`` Liberty at ff_100C_1v65, ff_100C_1v95,
ff_n40C_1v56, ff_n40C_1v65, ff_n40C_1v76, ff_n40C_1v95, ss_100C_1v40,
ss_100C_1v60, ss_n40C_1v28, ss_n40C_1v35, ss_n40C_1v40, ss_n40C_1v44,
ss_n40C_1v60, ss_n40C_1v76, tt_025C_1v80 and tt_100C_1v80. There is no
typical view at another supply, so the cells cannot separate process from
voltage, and process comes from the sibling alone.

Voltage
~~~~~~~

The sibling covers 1.7 to 1.9 V. Below 1.7 V we take the cells' step from
1.7 to 1.6 V at ss and -40 C, with the delay a power law of the supply
between the 1.60 and 1.76 V views. That gives 1.0592 x 1.1495 = 1.2175 at
1.60 V. The cells' own step from 1.8 to 1.7 V is 14.0%, more than twice the
sibling's 5.9%. Scaling the cells' lower step by the sibling's smaller
sensitivity would give only x1.1258, and we do not take it, because the curve
steepens toward threshold in the bit cell as in the logic. At ff the step from
1.9 to 1.95 V comes from the cells' ff, -40 C views, which gives
0.9476 x 0.9594 = 0.9091.

Temperature
~~~~~~~~~~~

We reject the sibling's 100 C view:

* Every read data entry and the minimum period read 13.17 to 13.18 times the
  25 C view. The cells change by -1.9% from 25 to 100 C at tt and 1.8 V.
* The 0 C view reads 0.765 times the 25 C view. So 25 C would be 31% slower
  than 0 C and 100 C 13 times slower than 25 C, which no smooth temperature
  law gives, and the cells show nothing like either.
* At 1.8 V the clock pin energy of each view is the reciprocal of its delay
  ratio (x0.909 at ss, x1.111 at ff, x1.308 at 0 C, x0.0759 at 100 C). The
  view's power is a charge over its measured period, so the whole 100 C view
  follows one bad period measurement.

Temperature therefore comes from the cells. At these supplies the cells run
faster hot: x0.962 from 25 to 100 C at ss and 1.60 V, x0.981 at tt and
1.80 V, and at ff and 1.95 V -40 C is 0.9% slower than 25 C. We credit none
of this to the SRAM. Its bit lines leak more when hot, and no data show how
its read path follows the logic. Temperature may only widen a derate, and at
these three corners it widens none, so its factor is 1.0.

How the constraints apply them
------------------------------

``set_timing_derate`` has no corner, so each session can hold one set of
factors. The factors sit in the constraints (section SRAM MACROS of the
common constraints) as a table by corner.

* Sign-off times each mode and corner in a session of its own and sets
  ``SIGNOFF_CORNER``. The constraints take that corner's factors, and stop
  with an error on a corner that has none.
* Synthesis and the layout's repairs read the constraints once with several
  corners loaded (the repairs with ss_100C_1v60 and ff_n40C_1v95 together).
  They take the widest factor of each kind: late 1.48, early 0.73, setup
  1.48 and hold 1.10. That is the ss set for setup and the ff set for hold,
  with more pessimism at the other corner.
* The project's own checks run one corner per session but do not set
  ``SIGNOFF_CORNER``, so they take the widest set too. For setup at ss, as
  in the SRAM pin check, that equals the ss set.
* The hand-off constraints are written one file a corner, and from commit
  23db2b2 each file carries its corner's factors in place of the choice by
  environment. Before, each copied the text and took the widest set, and the
  release 1.3 run's hand-off check found the 80 MHz top's files at
  ff_n40C_1v95 65 and 72 ps short of sign-off's setup (record of release
  1.3, section Hand-off).

Sign-off's sessions read the new factors by corner, as their constraints as
read show (``timing/func/ss_100C_1v60/effective.sdc`` of the run):

.. code-block:: text

   set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {..._TT_1p8V_25C_lib/sky130_sram_2kbyte_1rw1r_32x512_8}]
   set_timing_derate -cell_check -early 1.100000 [get_lib_cells {..._TT_1p8V_25C_lib/sky130_sram_2kbyte_1rw1r_32x512_8}]
   set_timing_derate -cell_delay -late 1.480000 [get_lib_cells {..._TT_1p8V_25C_lib/sky130_sram_2kbyte_1rw1r_32x512_8}]
   set_timing_derate -cell_check -late 1.480000 [get_lib_cells {..._TT_1p8V_25C_lib/sky130_sram_2kbyte_1rw1r_32x512_8}]

The ff_n40C_1v95 sessions read early 0.73 and late 1.10, and the
tt_025C_1v80 sessions release 1.2's four factors. Sign-off's ``sdc`` check,
which holds a typical-only instance to at least 10% each way, passed 43 of 43
items at both grades.

Effect on the release 1.2 layouts
---------------------------------

Both grades' release 1.2 layouts were timed as they are, with sign-off's
SPEF of the release run. Nothing was placed or routed again. "Before" is the
constraints of commit 078732e, which are release 1.2's, and "after" those of
commit 9aa5d3d (the following commits change only comments and scripts).

SRAM pin margins
~~~~~~~~~~~~~~~~

``make own-check-sram-pins`` at ss_100C_1v60, the worst of the eight macros.
The margin is 0.5 ns. Every pin passed before and after.

.. list-table:: SRAM pin setup slack at ss_100C_1v60 (ns)
   :header-rows: 1

   * - Grade and mode
     - Input pins, before
     - Input pins, after
     - Read data capture, before
     - Read data capture, after
   * - 80 MHz ``func``
     - 6.964
     - 6.925
     - 4.056
     - 3.902
   * - 80 MHz ``bist``
     - 3.754
     - 3.715
     - 4.056
     - 3.902
   * - 100 MHz ``func``
     - 4.872
     - 4.833
     - 2.843
     - 2.682
   * - 100 MHz ``bist``
     - 3.014
     - 2.975
     - 2.843
     - 2.682

The input pins lose 0.039 ns, which is 0.38 of the 0.103 ns setup time, and
the capture registers lose 0.154 to 0.161 ns, 0.38 of the read delay.

``scripts/sram_path_slack.tcl`` gives the worst setup and hold at the SRAM
inputs and through the read data at every corner, one session each with
``SIGNOFF_CORNER`` set as sign-off sets it. Only two figures move outside
ss: the read data hold at ff_n40C_1v95 falls from 6.539 to 6.470 ns at
80 MHz and from 5.310 to 5.243 ns at 100 MHz, in both modes. Read data appear
after the falling edge and are captured at the next rising edge, so this hold
is large. The input hold figures are unchanged (worst 0.474 ns at 80 MHz and
0.598 ns at 100 MHz, ``func``, ff), because the hold factor is unchanged.

Top's setup and hold
~~~~~~~~~~~~~~~~~~~~

``signoff run ... --only slack`` with the old and the new constraints gave
the same worst setup and hold, to the last printed digit, in every mode and
corner at both grades. They also equal release 1.2's sign-off figures. No worst
path of the top touches an SRAM.

.. list-table:: Sign-off's worst slack, before and after alike (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - 80 MHz setup
     - 80 MHz hold
     - 100 MHz setup
     - 100 MHz hold
   * - ``func``
     - ss_100C_1v60
     - 1.302
     - 0.601
     - 1.156
     - 0.569
   * - ``func``
     - tt_025C_1v80
     - 3.551
     - 0.256
     - 2.352
     - 0.188
   * - ``func``
     - ff_n40C_1v95
     - 4.495
     - 0.125
     - 2.787
     - 0.072
   * - ``bist``
     - ss_100C_1v60
     - 1.301
     - 0.601
     - 1.160
     - 0.569
   * - ``bist``
     - tt_025C_1v80
     - 3.563
     - 0.256
     - 2.373
     - 0.188
   * - ``bist``
     - ff_n40C_1v95
     - 4.507
     - 0.125
     - 2.801
     - 0.072
   * - ``shift``
     - ss_100C_1v60
     - 3.877
     - 0.643
     - 2.451
     - 0.569
   * - ``shift``
     - tt_025C_1v80
     - 7.971
     - 0.256
     - 6.029
     - 0.188
   * - ``shift``
     - ff_n40C_1v95
     - 9.671
     - 0.125
     - 7.515
     - 0.072
   * - ``capture``
     - ss_100C_1v60
     - 1.301
     - 0.643
     - 1.160
     - 0.569
   * - ``capture``
     - tt_025C_1v80
     - 3.563
     - 0.256
     - 2.373
     - 0.188
   * - ``capture``
     - ff_n40C_1v95
     - 4.507
     - 0.125
     - 2.801
     - 0.072

``make own-report-paths`` (the widest set, ss and ff) gave the same worst
setup and hold at the top and in the flat run, before and after, at both
grades.

What the cells would give
~~~~~~~~~~~~~~~~~~~~~~~~~

For the cells, ss_100C_1v60 is 1.66 times tt_025C_1v80, against the SRAM's
1.34 here. The gap is mostly process. The sibling's ss and ff views are its
typical view scaled by 1.10 and 0.90 in every entry, which looks more like
the compiler's estimate than a characterization at the corner. A copy of the
path query with the late delay and setup factors at 1.83 (1.66 x 1.10) at ss
gave read data capture margins of 3.760 ns (80 MHz) and 2.534 ns (100 MHz),
and input pin margins of 3.679 and 2.938 ns in ``bist``. Both grades would
still keep the 0.5 ns margin.

What was run
------------

All runs used four threads or fewer, and ran on the databases and SPEF of
the release build (``/var/cache/brassica/release13_build``, 100 MHz under
``100mhz/``). Output went to a build folder of its own. The release build was
not written, and no file in it was newer afterwards. For the "before"
runs, commit 078732e was exported with ``git archive`` into the build folder
and run from there.

* ``python3 scripts/sram_derate.py``, 1.6 s. Its failure cases, on a folder
  of links to the kit with one file changed, all exited 2:
  ``sky130_fd_sc_hd__ss_n40C_1v76.lib`` missing (missing file), a value
  ``0.5x26`` in the sibling's SS read data table (not a number), that row cut
  to two entries (values are not 3 x 3), ``1.44x4474e+00`` in the 100 C
  clock pin energy (not a number), no ``PDK_ROOT``, and a kit folder that
  does not exist (no view of the SRAM found).
* ``make GRADE=80mhz BUILD=<release build> OWN_DIR=<build>/derate/new/80mhz
  own-check-sram-pins``, and alike for 100 MHz (``BUILD=<release
  build>/100mhz``) and for "before". About 2.7 s each, exit 0.
* ``make GRADE=... BUILD=... OWN_DIR=... own-report-paths``, 22 sessions
  each. 290 s and 298 s at 80 MHz and 279 s and 278 s at 100 MHz, with
  before and after side by side. All exited 0.
* ``signoff run signoff/brassica_car.toml --only slack -j 4 --out
  <build>/derate/signoff_new_80mhz``, with ``build/`` holding links to the
  release run's DEF, GDS, netlist, SRAM LEF, the partition's LEF, GDS,
  timing views and report. PASS 87 of 87 in 146 s (after) and 129 s
  (before). ``signoff/brassica_car_100mhz.toml --only slack``: PASS in 128 s
  (after, with ``sdc`` in the same run) and 148 s (before). ``--only sdc``
  at 80 MHz: PASS 43 of 43 in 188 s.
* ``scripts/sram_path_slack.tcl`` in 48 sessions (two grades, two modes,
  three corners, before and after), 10 s at six at a time. A missing SPEF
  made it exit 2. With ``SIGNOFF_CORNER=ss_n40C_1v60`` the constraints
  stopped the session with "no SRAM derate for corner ss_n40C_1v60" (exit 2).
* One synthesis session read the section SRAM MACROS alone. Without
  ``SIGNOFF_CORNER`` it set late 1.48, early 0.73, setup 1.48 and hold 1.1.
  With ``SIGNOFF_CORNER=ss_100C_1v60`` it set the ss factors. With an unknown
  corner, synthesis turns the error into warnings and sets no SRAM derate.
  The Makefile never sets ``SIGNOFF_CORNER``, so synthesis always takes the
  widest set.
* The hold factor test and the 1.83 what-if were sessions of the layout
  tool's timer, which were not committed.

Open points
-----------

* No level was synthesized, placed or routed with the new constraints. The
  release 1.3 layouts will be repaired against the widest set. That means
  0.73 on the SRAM read data for hold and 1.48 for setup in the same session.
* The SRAM figures remain estimates. The sibling's process and voltage views
  look scaled rather than characterized. The cells' corner ratio would ask
  for 1.83, which the release 1.2 layouts would meet with at least 2.5 ns.
* The setup factor follows the delay scale. The cells' ``dfxtp_1`` setup
  time at ss_100C_1v60 is 2.24 times its tt value, more than the cells'
  delay ratio, so the SRAM's 0.103 ns setup time may grow more than 1.48
  times at ss. At 2.24 it would cost about 0.08 ns more at pins with at
  least 2.9 ns of margin.
* ``make own-check-clocks``, the flat checks, the hand-off constraints and
  sign-off's other checks were not run with the new constraints.
