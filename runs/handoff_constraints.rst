Self-contained hand-off constraints
===================================

The mode constraints of both levels count their port budgets from the mean clock
arrival of the layout's registers. They source sign-off's port budget procedures by
an absolute path, which turns ``at_mean_arrival`` into ``-reference_pin`` on a
register near the mean, and the top's mode files also source the common file by
a repository path. Copied into the hand-off as they were, an integrator could
not read them. ``make handoff`` now writes one SDC for each level, mode and
corner (``<level>.<mode>.<corner>.sdc``, 21 files) that reads nothing outside
the folder and holds the final layout's clock arrival as plain numbers.

The figures below come from the release run at commit 7ddcceb, whose layouts
are byte for byte those of the earlier sign-off runs. ``MANIFEST.csv`` lists
41 files, each with that commit and a clean worktree.

Writing the constraints
-----------------------

``make handoff-sdc`` runs ``scripts/handoff_sdc.tcl`` in the layout tool, one
session for each file. A session reads the final database, the kit's Liberty of
the corner (for the top also the SRAM's typical view and the partition's view of
the corner) and the parasitics that the hand-off ships, then sources the mode's
SDC with the budget procedures as the flow does. Every ``set_input_delay`` and
``set_output_delay`` is recorded with the file and line it came from. The SDC
text is then copied line by line:

- the ``source`` line of the budget procedures is dropped, and the common file is copied in
  place of its ``source`` line
- each ``set NAME [at_mean_arrival CLOCK]`` becomes a comment that names the
  reference register and its early and late arrival at the corner
- each port delay with a reference pin is written again with a plain number
- every other line, comments and the written reasons of the exceptions among
  them, is kept as it is, and ``set_propagated_clock [all_clocks]`` ends the file

The arithmetic follows sign-off's timer. A ``-max`` delay takes the late arrival
of the reference register's clock pin and a ``-min`` delay the early one, both
counted from the clock edge. The arrival is added to an input delay. On an
output delay the reference pin moves the capturing edge, so the arrival is
subtracted there. From the top's ``func`` file at ss_100C_1v60::

   # The hclk budgets count from the clock arrival at u_collar_l0_b0.dout0_q[28]$_DFF_P_/CLK,
   # 5.6004 ns early (in -min) and 6.1900 ns late (in -max) at ss_100C_1v60.
   set_input_delay -clock hclk -max 15.1900 $ahb_inputs
   set_input_delay -clock hclk -min 5.6004 $ahb_inputs
   set_output_delay -clock hclk -max 1.8100 $ahb_outputs
   set_output_delay -clock hclk -min -5.6004 $ahb_outputs

A session of sign-off's own timer (OpenROAD on sign-off's database, the
original SDC) checked that sign about the output side: the hold of ``ahb_hrdata[16]`` at
ss_100C_1v60 has a required time of 5.6500 ns, the early arrival 5.6000 ns plus
the 0.05 ns uncertainty, with no reconvergence credit. The layout tool's timer
handles a reference pin on an output delay differently. It takes the late
arrival for hold and removes reconvergence pessimism against it, and reports
0.352 ns on that port where sign-off's timer reports 0.785 ns. The writer reads
only the arrivals from the layout tool, never that handling.

The budget procedures find their register nearest the mean by another route in the layout
tool than in sign-off's timer, and in 13 of the 21 files they pick another one.
That happens at every corner of the partition and, at the top, in ``func`` at
tt_025C_1v80 and in ``bist``, ``shift`` and ``capture`` at ss_100C_1v60. At
ss_100C_1v60 the partition counts from
``u_group[0].u_slice.g_entry[4].u_entry.valid_q`` where sign-off took
``u_group[1].u_slice.partial_q[13]``, and their arrivals differ by 0.2 ps. At
the same register the two timers' arrivals differ by up to 0.8 ps.

Parasitics
----------

The hand-off now ships sign-off's extraction at all three corners in place of
the flow's, which had ss and ff only. The flow's extraction is optimistic
against sign-off's. With the flow's SPEF in both the writer and the check, the
worst slacks moved by up to:

============  ===============  ===============
Level         Setup            Hold
============  ===============  ===============
layer_engine  +13.4 ps (ff)    +19.6 ps (ss)
brassica_car  +169.1 ps (ss)   +43.5 ps (ss)
============  ===============  ===============

``make handoff-gather`` copies sign-off's SPEF only where the final DEF hash in
the level's sign-off report equals that of the current ``final.def``, and stops
otherwise with a request to run ``make signoff-<level>``.

The check
---------

``make handoff-sdc-check`` reads each hand-off SDC in a fresh OpenSTA session
(``scripts/handoff_sdc_check.tcl``) with the folder's netlist, partition view
and SPEF, and from outside the folder only the kit's cell Liberty and the SRAM's
typical view. A file fails when it is missing, when a line runs ``source``,
``read_sdc``, ``include``, ``exec``, ``open`` or the like, names a file path or
uses ``-quiet``, when it calls a file reader at run time, when reading it prints
any warning or error (so ``get_ports``, ``get_pins`` or ``get_cells`` matching
nothing fails), and when a driver with loads has no parasitics. Recovery,
removal and clock gating checks are on, as in sign-off. All 21 files passed::

   handoff_sdc_check: brassica_car func ss_100C_1v60 setup 1.621980 hold 0.506609 ns, 2 clocks, 33 drivers without parasitics
   handoff_sdc_check: brassica_car func ff_n40C_1v95 setup 4.966370 hold 0.150193 ns, 2 clocks, 33 drivers without parasitics
   handoff_sdc_check: 21 of 21 SDC files passed

None of the drivers without parasitics has a load. They are ten
``edge_record`` bits and ``test_mode`` of the partition, and at the top open
outputs of tie and antenna cells, ``ahb_htrans[0]`` and the ``cov_valid``
outputs of three engines. A SPEF with three nets cut out failed the check on
their drivers.

The check runs in OpenSTA, the timer that sign-off uses, because the layout
tool's timer was seen 16.4 ps away from sign-off's at ff_n40C_1v95 in ``func``
and ``bist`` (4.9500 ns against 4.9664 ns). The whole gap sits in one arc of the
worst path, ``u_collar_l2_b1._0705_`` (a2bb2o_4), with 0.1227 ns against
0.1067 ns, while the clock and budget terms of the path agree to 0.1 ps.
Elsewhere the layout tool stayed within 3.1 ps.

``make handoff-sdc-fail-case`` runs the check on ``tests/cases/handoff_sdc_bad.sdc``
(a misspelled port in a budget and a sourced repository file) and on a missing
file, and passes only when both end as failed checks with those findings::

   handoff_sdc_check: FAIL layer_engine bad ss_100C_1v60: line 5 runs source: source constraints/layer_engine.func.sdc
   handoff_sdc_check: FAIL layer_engine bad ss_100C_1v60: reading the SDC: Warning 366: layer_engine.bad.ss_100C_1v60.sdc line 3, port 'seq_tile_strt' not found.
   handoff_sdc_check: FAIL layer_engine missing ss_100C_1v60: the hand-off has no layer_engine.missing.ss_100C_1v60.sdc
   handoff_sdc_check: the bad and the missing SDC fail as they must

Against sign-off
----------------

``make handoff-sdc-compare`` compares the check's worst slacks with the figures
of the sign-off reports and fails beyond 5 ps. It also fails a row whose mode
file differs from the one that sign-off read, by the hash in its report. The
table is from the release run (``release_1_0.rst``), where ``make handoff``
followed ``make signoff`` in a clean checkout of commit 7ddcceb, and every row
agrees within 1.1 ps:

============  =======  ============  ========  ========  ======  ========  ========  ======
Level         Mode     Corner        Setup,    Setup,    Diff    Hold,     Hold,     Diff
                                     sign-off  hand-off  (ps)    sign-off  hand-off  (ps)
============  =======  ============  ========  ========  ======  ========  ========  ======
layer_engine  func     ss_100C_1v60  3.5701    3.5691    -1.0    0.5501    0.5510    +0.9
layer_engine  func     tt_025C_1v80  4.6321    4.6318    -0.3    0.2547    0.2549    +0.2
layer_engine  func     ff_n40C_1v95  5.1064    5.1064    0.0     0.1447    0.1447    0.0
layer_engine  shift    ss_100C_1v60  25.4968   25.4958   -1.0    0.5501    0.5510    +0.9
layer_engine  shift    tt_025C_1v80  26.5731   26.5729   -0.3    0.2547    0.2549    +0.2
layer_engine  shift    ff_n40C_1v95  26.9356   26.9355   0.0     0.1447    0.1447    0.0
layer_engine  capture  ss_100C_1v60  3.5701    3.5691    -1.0    0.5501    0.5510    +0.9
layer_engine  capture  tt_025C_1v80  4.6321    4.6318    -0.3    0.2547    0.2549    +0.2
layer_engine  capture  ff_n40C_1v95  5.1064    5.1064    0.0     0.1447    0.1447    0.0
brassica_car  func     ss_100C_1v60  1.6220    1.6220    0.0     0.5059    0.5066    +0.7
brassica_car  func     tt_025C_1v80  4.5210    4.5204    -0.5    0.2795    0.2799    +0.4
brassica_car  func     ff_n40C_1v95  4.9664    4.9664    0.0     0.1502    0.1502    0.0
brassica_car  bist     ss_100C_1v60  1.6220    1.6220    0.0     0.5343    0.5354    +1.1
brassica_car  bist     tt_025C_1v80  4.5160    4.5155    -0.5    0.2839    0.2843    +0.4
brassica_car  bist     ff_n40C_1v95  4.9664    4.9664    0.0     0.1502    0.1502    0.0
brassica_car  shift    ss_100C_1v60  1.5165    1.5165    0.0     0.6239    0.6251    +1.1
brassica_car  shift    tt_025C_1v80  6.5840    6.5840    0.0     0.2863    0.2863    0.0
brassica_car  shift    ff_n40C_1v95  8.6494    8.6494    0.0     0.1502    0.1502    0.0
brassica_car  capture  ss_100C_1v60  1.6220    1.6220    0.0     0.5343    0.5354    +1.1
brassica_car  capture  tt_025C_1v80  4.5160    4.5155    -0.5    0.2839    0.2843    +0.4
brassica_car  capture  ff_n40C_1v95  5.1118    5.1116    -0.2    0.1502    0.1502    0.0
============  =======  ============  ========  ========  ======  ========  ========  ======

Slacks are in ns. The remaining gaps come from the arrivals, which the writer
reads in the layout tool's timer, sometimes at another register. The worst hold
in ``bist`` at ss_100C_1v60, for example, runs from the input ``strobe_line``,
whose ``-min`` delay holds the early arrival at the ``pix_clk`` reference
register. The top's figures rest on the SRAM's typical-only timing view and are
estimates.

What was not run
----------------

- Sign-off's report does not list the top's common file among its inputs, so
  the comparison cannot see a change made in that file alone.
- The hand-off SDC keeps the mode files' Tcl variables and ``concat``. The
  writer drops the layout flow's form of the crossing exceptions and keeps the
  endpoint lists that sign-off reads. Only OpenSTA and the layout tool have
  read the files.
- The bad case needs the gathered partition netlist and sign-off's SPEF, so it
  runs within ``make handoff`` and not in CI.
