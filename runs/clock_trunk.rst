Clock trunk at the top
======================

Release 1.2 gives both tops a planned clock trunk. This record starts with the
baseline: every clock figure of the release 1.1 tops, read by the project's
own scripts before anything was changed, with their power split and the
comparison of the layout tool's extraction with sign-off's.

Baseline of release 1.1
-----------------------

The layouts are those of the release 1.1 confirmation run (a clean checkout of
0efb3a6, whose final DEFs equal the release run's byte for byte), with the
sign-off command's own parasitics and workload activity from that run.

Clock figures
~~~~~~~~~~~~~

``scripts/clock_figures.tcl`` links the top's netlist with the four
partitions' netlists, reads sign-off's SPEF of both levels, removes every OCV
derate and propagates the clocks (``make own-check-clock-figures``). A sink
counts for a clock only where the mode's case analysis leaves that clock
active there. The same script reads a layout database with the partitions'
timing views (``make clock-figures-stage STAGE=cts|route|final``). Full
tables are in ``runs/excerpts/clock_figures_release_1_1.txt``.

.. list-table:: Release 1.1 at ss_100C_1v60, nominal arrivals (ns)
   :header-rows: 1

   * - Figure
     - 80 MHz top
     - 100 MHz top
   * - mean arrival at the top's registers, ``pix_clk`` (``func``)
     - 4.859
     - 5.044
   * - same, ``hclk`` (``func``)
     - 4.295
     - 5.119
   * - mean ``pix_clk`` at tt / ff (``func``)
     - 2.734 / 1.828
     - 2.837 / 1.887
   * - skew among the top's registers, ``pix_clk`` (``func``, ``bist``,
       ``capture``)
     - 0.506
     - 0.365
   * - skew, ``hclk`` (``func``)
     - 0.926
     - 0.379
   * - worst ``clk0`` pin or port 0 register against its clock's mean
     - +0.775 (``func``, row 3 on ``hclk``)
     - +0.216 (``func``), +0.209 (``bist``)
   * - flat skew, every ``pix_clk`` register of top and partitions
     - 0.506
     - 0.436
   * - worst register on a port path, offset from its budget's mean
     - +0.264 (``u_tile_sequencer.owned[7]``, ``strobe_line``)
     - -0.194 (a partition flop on ``scan_out[8]``); +0.058 for the top's
       own registers
   * - ``pix_clk`` at the engines' clock pins
     - 2.861 to 2.934
     - 3.113 to 3.173
   * - partition flops, mean of each engine
     - 4.676 to 4.741
     - 4.869 to 4.943

Release 1.1 misses every mean arrival target (at most 4.0 ns) at ss, and the
80 MHz top also misses skew, the port 0 offsets and the port path offsets.
The tree builder reached the engines' pins only after 2.9 to 3.2 ns, so the
top's registers, balanced to the partitions' flops behind a further 1.8 ns,
sit near 5 ns.

The same script on the 100 MHz top's databases shows where the latency moves
between stages:

.. list-table:: 100 MHz top, ``func``, ss (ns)
   :header-rows: 1

   * - Stage and parasitics
     - ``pix_clk`` mean
     - ``pix_clk`` skew
     - engine pins
   * - tree stage, estimated from placement
     - 4.666
     - 0.066
     - 2.899 to 2.969
   * - routed, the layout tool's SPEF
     - 4.831
     - 0.323
     - 2.944 to 2.989
   * - sign-off's SPEF
     - 5.044
     - 0.365
     - 3.113 to 3.173

The final database read with sign-off's SPEF gives the flat figures to the
picosecond, so the step from the routed layout to sign-off (0.21 ns of mean,
0.04 ns of skew) is all extraction. The tree stage's estimate was 0.38 ns
optimistic on the mean and 0.3 ns on the skew.

Clock power
~~~~~~~~~~~

``scripts/clock_power.tcl`` (``make own-clock-power``) times the top at
tt_025C_1v80 in ``func`` with the switching activity of the workload that
sign-off recorded, and splits its power. Register and macro clock pins are
evaluated a second time with every net off the clock networks held still, and
the Liberty's clock pin tables give the same figure within 0.001%.

.. list-table:: Release 1.1 top power at tt, workload activity (mW)
   :header-rows: 1

   * - Class
     - 80 MHz
     - 100 MHz
   * - clock cells (buffers, clock gates, mux gates)
     - 3.231
     - 3.406
   * - clock net switching, root nets included
     - 4.443
     - 5.053
   * - register clock pins (2,218 registers)
     - 6.531
     - 7.714
   * - macro clock pins (8 SRAMs; the partition views carry no power)
     - 28.717
     - 33.135
   * - clock network, sum of the four
     - 42.922
     - 49.308
   * - the top's own cells, total
     - 43.760
     - 50.320

Sign-off's block totals (143.0 and 174.4 mW) add the four partitions' own
runs and the assumed power of each SRAM to the top's own cells. The SRAMs'
Liberty charges their clock pins per edge whether or not they are selected, so
the macro class does not depend on the layout. The partitions' clock trees are
outside this split and are unchanged by a new top. Excerpts are in
``runs/excerpts/clock_power_release_1_1.txt``.

Extraction against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/extraction_compare.py`` (``make extraction-compare-LEVEL``) reads
each net's wire length per layer and its vias from the final DEF, compares
the layout tool's SPEF with sign-off's net by net, and fits capacitance and
resistance per layer and per via for each extraction. Excerpts are in
``runs/excerpts/extraction_release_1_1.txt``.

- Resistance: the layout databases carry the platform's cut resistances, which
  put via3 at 0.38 ohm and via4 at 0.006 ohm. Sign-off sets the kit's nominal
  values (via3 3.41, via4 0.38 ohm). The per-layer fits recover both sets. The
  difference gives the resistance tail (95th percentile 1.12 to 1.23 of the
  layout tool's value) on nets with many upper vias.
- Capacitance: the two extractors differ by layer. Sign-off puts 13 to 19%
  more capacitance on met3 and met5 of the top and 14% more on the partition's
  met4, and 13% less on the partition's met1. Median per-net ratios are 0.78
  to 0.92 (short met1 and met2 nets read higher in the layout tool), with a
  95th percentile of 1.08 to 1.25 on the top's long nets. No setting of the
  layout tool's extractor closed the gap.
- Slew: the worst ratio of sign-off's slew to the layout tool's over the top's
  pins of 0.3 ns or more is 1.293 (80 MHz) and 1.188 (100 MHz). The route
  stage's limit of 0.44 ns came from one net at 1.13 and is not covered by
  these figures.
- Partition views: the partitions' flops lie 0.020 to 0.031 ns later with
  sign-off's SPEF than with the layout tool's (nominal, ideal input slew, both
  grades, three corners), so the 80 MHz view at tt misses the 0.03 ns
  tolerance. The earlier figures of 1.88 and 1.82 ns against the views' 1.77
  ns included the 5% late derate; without it the gap is 0.03 ns.

With the kit's cut resistances set on the technology and the kit's rule file
scaled per layer by the fitted ratios, the per-layer fits agree within 0.6%,
the worst slew ratio falls to 1.134 and 1.110, and the partitions' insertion
delay lies within 0.003 ns of sign-off's at every grade and corner. The flow
takes these settings (section Extraction in the flow below).

The trunk, judged at the tree stage and after routing
-----------------------------------------------------

Every layout below is a 100 MHz top built by ``make GRADE=100mhz
finish-brassica_car`` from the committed flow of its step, on release 1.1's
synthesis and partition. Figures are nominal arrivals at ss_100C_1v60 in
``func``, from the clock report's database form (``make clock-figures-stage``)
or from the balance step's own group report.

First design: buffers and one tap a region
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

clkbuf_16 nodes, one tap for the west strip, each SRAM row, each loader lane
and the east strip, and a balance step that adds delay cells at each tap.
At the tree stage the engines' pins came at 2.5 ns, so the partitions' flops
at 4.3 ns set the target, and the row taps' leaf trees took 1.5 to 2.5 ns.
The tree builder had built each row's 108 sinks, spread over 1.2 mm and
around the macro, as a binary tree of five to seven levels whose leaves drove
four to six registers. A clkbuf_16 with 2 mm of met5 read 0.5 ns of slew and
0.55 ns of delay.

Decision: inverter nodes (a clkinv_16 takes 0.21 ns where a clkbuf_16 takes
0.39 ns over 650 um), shorter node wires, and taps every 300 um along the
channels, with each register moved at the tree stage to the nearest tap that
its patterns allow. The port 0 registers are placed beside their clock mux,
since a row 0 collar's observation registers had been placed beyond the
macro and its mux leaves took 0.6 ns longer than the rest. Tree stage
(placement estimates): ``pix_clk`` mean 3.463 ns and skew 0.177 ns, against
4.666 ns and 0.066 ns for release 1.1 (commit a51958f).

Second design: what routing showed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first routed layout of that trunk missed setup by 0.103 ns and left 169
slew misses that the routed repair could not mend:

- The trunk's wires had gone to met3 and met1, because the route stage's
  clock layer range (met3 to met4) covers every clock net that reaches no
  register. The root's wire read 0.62 pF and 1.14 ns of slew at the loader
  channel. The route stage now sets the trunk's own layers (met4 to met5)
  after the clock layer range, and so does the ECO stage.
- The nets of the nodes that drive only pins (the mux drivers, the loader
  channel's halves) had neither the trunk's rule nor dont_touch, and the
  repair put clkbuf_1 cells on two of them, 2.3 ns late. Every node's net
  now carries both.
- Routed trunk wires carry about 0.25 fF/um with the rule, half again the
  placement estimate, so nodes drive at most about 1,000 um, and a buffer at
  each pin drives the roots: the port's driver had taken 0.48 ns and given
  0.68 ns of slew into two clkinv_16 inputs.

With those fixed, the groups that the tree stage had balanced within 0.05 ns
came out 0.28 to 0.77 ns later on the routed layout, and unevenly: the port 1
channels' taps most, the engines least. The pixel mean was 4.083 ns and the
skew 0.503 ns. The same layout's groups priced by a global route at the end
of the tree stage lay within 0.17 ns of the routed figures, so the balance
now prices its wires by a global route. The engines' path was cut from six
to four inverters.

Routed balance
~~~~~~~~~~~~~~

Balanced on global routes, the routed groups still spread from 3.47 to
4.00 ns, because the timing repairs, the detailed routes and the crowded port
1 channels move them after the tree stage. The route stage now measures every
group on its own extraction after the routed repairs and takes out, adds or
swaps delay cells by their nominal delays, in up to three rounds, each with
an incremental global and detailed route of the touched nets and a new
extraction. A group's target is the latest arrival that no group lies below
once its delay cells are counted out, which for ``pix_clk`` is the engines'
pins, whose partitions' flops have none.

.. list-table:: 100 MHz top, ``func``, ss, nominal (ns)
   :header-rows: 1

   * - Layout
     - ``pix_clk`` mean
     - skew
     - ``hclk`` mean
     - skew
     - port 0 worst
     - port registers worst
   * - release 1.1, sign-off's SPEF
     - 5.044
     - 0.365
     - 5.119
     - 0.379
     - +0.216
     - -0.194
   * - second design, balanced at the tree stage only
     - 4.083
     - 0.503
     - 3.563
     - 0.401
     - -0.208
     - -0.147
   * - routed balance, two rounds of out or in
     - 3.762
     - 0.400
     - 3.315
     - 0.478
     - +0.312
     - +0.230
   * - routed balance, three rounds with swaps (de86ed5)
     - 3.695
     - 0.308
     - 3.226
     - 0.273
     - +0.150
     - -0.122

The last row is read on the flow's own extraction, which now agrees with
sign-off's. The three rounds moved the ``pix_clk`` groups from 3.65 to
4.20 ns to 3.83 to 4.04 ns around a target of 3.877 ns, and the ``hclk``
groups from 3.13 to 3.90 ns to 3.28 to 3.41 ns. The top's registers still
spread 0.308 ns, 8 ps over the target, within the groups' own leaves.

Repair margins and the observation registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 100 MHz top with the trunk and the routed balance finished at +0.138 ns
of setup on the flow's own extraction. The repairs after the tree had given
the slack of paths that met back for area: the strobe cone's buf_6 became a
bufbuf_8 (0.2 ns), and the BIST data crossing to the collars lost its
inv_16. The 100 MHz settings now have the repair behind the tree aim at
1.2 ns, hold repair keep that margin, and every repair on the routes keep
1.1 ns (``flow/settings/brassica_car_100mhz.tcl``). The same layout then
finished at +0.859 ns. The 80 MHz grade has no such settings.

A first placement of the port 0 registers beside their clock mux, at the
macro's corner, put the collars' observation registers far from the cone of
the port 0 pins that they compress. Sign-off read -0.725 ns in ``capture``
from ``u_bist_ctrl.active_q`` to ``u_collar_l3_b0.obs0_q[3]``, a path that
exists only in test mode and that no repair scene held. The registers now go
to the middle of the macro's port 0 edge, and ``capture`` joins the repair
scenes.

Sign-off's timer and the trunk's net names
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's slack and clock checks on that layout (``--only
slack,electrical,clocks``) passed slack at +0.860 ns but failed the port
register check: ``u_collar_l3_b0.fail_addr_q[7]`` at 3.26 ns against a mean
of 2.745 ns, over 0.5 ns. Sign-off's sink latencies spread from 2.34 to
3.27 ns, where the flow's timer read 3.40 to 3.84 ns on the same SPEF.

The cause was the trunk's net names. Each node's output net had the name of
the node itself (``pix_trunk_east`` drove ``pix_trunk_east``). Sign-off's
timer read the driver's pin in the SPEF (``*197127:Y``) as a node of the
net of that name, so the driver was left unjoined: it reported the trunk's
nets with no wire capacitance (``Wire capacitance: 0.0000`` for
``pix_trunk_root``) and the trunk's inverters at 0.09 to 0.15 ns, where the
flow's timer read 0.35 to 0.40 ns on the same file. The nets are now named
``NODE_clock``.

Sign-off of the trunk tops
~~~~~~~~~~~~~~~~~~~~~~~~~~

Full sign-off runs of both tops on the layouts of commit ec5425f passed every
check but two. The record check failed at both, since ``runs/signoff.csv``
still held release 1.1's top figures; it now holds the figures of these runs.
The 80 MHz crossings check found one path from ``u_ahb_slave.host_wdata[7]``
(``hclk``) to ``u_sram_l3_b0.u_macro`` ``din0[7]`` (``pix_clk``) in
``bist``. The constraint changes of ec5425f had made synthesis run again, and
the new 80 MHz netlist builds that multiplexer bit from an o21ai fed by an
or2 of the data and the select, which keeps the path in the structure
although ``bist_active`` blocks it. The 100 MHz configuration already listed
this crossing, and the 80 MHz one now lists it with the same reason (commit
2928e95); the crossings check then passed (24 of 24).

.. list-table:: Sign-off of the trunk tops (layouts of ec5425f)
   :header-rows: 1

   * - Figure
     - 80 MHz
     - 100 MHz
   * - setup slack, top (sign-off)
     - +1.656 ns (release 1.1: +1.994)
     - +1.069 ns (release 1.1: +0.596)
   * - hold slack, top, ff_n40C_1v95
     - +0.053 ns (+0.143)
     - +0.120 ns (+0.143)
   * - flat timing, setup and hold (own flat check, 4 modes, 2 corners)
     - +1.651 ns, +0.052 ns
     - +1.099 ns, +0.120 ns (worst-path excerpt: +1.009 ns)
   * - cell area
     - 198,952 um2 (196,003)
     - 207,680 um2 (203,754)
   * - wire length
     - 2,443,290 um (2,307,740)
     - 2,485,310 um (2,392,870)
   * - block power (sign-off)
     - 141.8 mW (143.0)
     - 173.7 mW (174.4)

The 80 MHz top's setup slack fell by 0.34 ns. Its worst path is now the
pixel reset's broadcast from ``u_pix_reset_sync`` across the die to
``u_engine3/pix_rst_n`` (+1.659 ns in the worst-path excerpt), launched from a
west strip register at 3.97 ns. The 80 MHz grade has no repair margin
settings, and its target is zero.

The worst-path excerpts (``make own-report-paths``) read +1.021 ns at the 100
MHz top (``u_engine1/scan_out[0]`` to ``scan_out[4]``) and +1.009 ns flat
(``strobe_line`` to ``u_tile_sequencer.next_bank``), where sign-off reads
+1.069 ns at the top and the own flat check +1.099 ns on the same netlists
and SPEF files. The cause was found later: the excerpts ran in the layout
tool's timer, which times an output delay with a reference pin against the
pin's early clock arrival with reconvergence credit in setup, where sign-off's
timer takes the late arrival without credit. On ``scan_out[4]`` that is
0.359 ns less time and 0.076 ns of credit back, so the excerpt read 0.284 ns
under sign-off's +1.306 ns. The excerpts of each level are now timed in
OpenROAD from the final DEF (commit d76e3c5) and agree with sign-off within
1.5 ps at every mode and corner tried. The flat excerpt and the own flat
check still run in the layout tool, so their figures on output ports keep
the difference. It does not explain the 0.09 ns between the flat excerpt and
the own flat check on ``strobe_line``, an input path that both timers read
alike; that gap was not looked into further. On the layouts of the release
the flat excerpt reads +1.060 ns and the own flat check +1.066 ns.

Where the remaining skew lies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the 100 MHz top of ec5425f (flow extraction, ``func``, ss) each group's
own leaves spread by 0.03 ns at most. The top's skew is all between groups:
the ``pix_clk`` taps' means run from 3.491 ns (``pix_tap_loader1``) to
3.896 ns (``pix_tap_south1``), and ``hclk``'s groups from 3.026 to 3.406 ns.
The route stage's third round had moved both of these groups by more than it
counted: ``pix_tap_loader1`` lost 0.24 ns for one clkbuf_1 counted at
0.11 ns, and ``pix_tap_south1`` gained 0.46 ns for a step counted at
0.26 ns. The last round's steps are not measured again.

The delay cells in place, read from the same layout at the edge that each
carries, took longer than the delays that the balance counts:

.. list-table:: Delay cells in front of taps and mux gates, 100 MHz top of ec5425f, ss (ns)
   :header-rows: 1

   * - Cell
     - Counted
     - In place
   * - clkdlybuf4s50_1
     - 0.76
     - 0.83 to 0.99
   * - clkdlybuf4s25_1
     - 0.43
     - 0.48 to 0.65
   * - clkdlybuf4s15_1
     - 0.29
     - 0.37 to 0.48
   * - clkbuf_2
     - 0.14
     - 0.17 to 0.30
   * - clkbuf_1
     - 0.11
     - 0.17 to 0.29, with 0.23 to 0.25 ns of slew into the tap

Two layouts of both grades tried to close the gap; neither was kept. Their
figures are on the flow's own extraction (``make clock-figures-stage
STAGE=final``), which agrees with sign-off's within a few picoseconds on
these tops.

- Delays in place: the balance counted the in-place means (0.92, 0.58, 0.42
  and 0.21 ns), left clkbuf_1 out and ran four rounds. The 100 MHz top's
  ``pix_clk`` skew fell to 0.200 ns (``hclk`` 0.339 ns, port 0 within
  +0.196 ns, port registers within 0.142 ns), and the 80 MHz top's was
  0.277 ns. But three groups of each top swapped the same two cells back and
  forth in every round (``pix_tap_middle1`` of the 80 MHz top: 4.025, 3.733,
  4.038 ns), and the 100 MHz top's setup slack fell from +0.859 to +0.541 ns:
  the ``pix_clk`` target rose by 0.1 ns, so the reset broadcast from
  ``u_pix_reset_sync`` to ``u_engine0/pix_rst_n`` across the die launched
  0.24 ns later.
- Measured sets priced by their measurement: each group also remembered the
  offset that it measured with each set of delay cells, and a step back to a
  set already measured was priced by that measurement. The oscillation
  stopped, but the 100 MHz top's setup slack fell to +0.459 ns (SRAM read
  capture from ``u_collar_l1_b0.dout1_q[18]`` into ``u_loader1``), its
  ``hclk`` skew rose to 0.435 ns and its port 0 offset to +0.296 ns; the 80
  MHz top read 0.256 and 0.471 ns of skew and +0.319 ns at port 0.

Both variants gave up the 100 MHz setup target (at least +1.0 ns at sign-off,
met by ec5425f's layout by 0.069 ns) for skew, and the slack moved by up to
0.4 ns between layouts that differ only in clock delay cells. They were not
kept.

Balance ahead of the routed repairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route stage balanced the trunk after its routed repairs, so each round
moved clock groups by up to 0.4 ns with nothing left to mend the data paths
that it shortened, and hold was never repaired against the final clocks
either. That is why the setup slack moved with the delay cells. The balance
now runs in a stage of its own between routing and finish
(``flow/balance.tcl``): it balances the routed layout, and only then run the
routed setup, hold and slew repairs (``flow/routed_repair.tcl``, which the
partition still runs in its route stage, so its layouts stay byte for byte).

Moving the balance ahead of the repairs inside the route stage gave a layout
whose routed repair chased failures that did not exist (-2.510 ns of setup on
``scan_out[4]``, -2.592 ns of hold) and put a 0.84 ns delay cell on
``strobe_line``. The balance measures with the derates and the mux gates'
case analysis lifted and reads the constraints again at its end; with the
hold repair scenes of the other modes loaded, the port budgets read again
lost their clock reference pins, so an output's required time counted from an
ideal clock (6.600 ns for ``scan_out[4]`` where 10.1 is right). The same
re-read in a session without those scenes is exact, which is why the balance
has a session of its own. The layout tool's own routed tree repair was also
run on ec5425f's routed top: it made one round of 61 cell changes, found the
``pix_clk`` skew by its own measure no better (447.6 against 441.9 ps) and
took the round back.

Each layout below is a 100 MHz top from the committed flow of its step; skew
figures are from the database form on the flow's extraction
(``make clock-figures-stage STAGE=final``), ``func`` at ss_100C_1v60, and slack
from sign-off's slack check on the same layout.

.. list-table:: Balance ahead of the routed repairs, 100 MHz top
   :header-rows: 1

   * - Layout
     - ``pix_clk`` skew
     - ``hclk`` skew
     - port 0 worst
     - port registers worst
     - setup, hold (sign-off)
   * - three rounds
     - 0.356
     - 0.139
     - +0.110
     - +0.095
     - not run (flow: +1.170 ns)
   * - in-place delay table, four rounds, measured sets
     - 0.165 (``bist`` 0.265)
     - 0.287
     - +0.205
     - -0.080
     - not run (flow: +0.562 ns)
   * - nominal table, four rounds, measured sets
     - 0.269
     - 0.269
     - -0.211
     - -0.100
     - +0.990, +0.136
   * - and the best measured set back after the last round
     - 0.268
     - 0.164
     - -0.100
     - -0.097
     - +0.999, +0.136
   * - and the hold delays trimmed
     - 0.268
     - 0.164
     - -0.100
     - -0.097
     - +1.072, +0.136

The in-place delay table changed the tree stage's balance as well, and that
layout read only +0.250 ns before the balance stage began; the stage could
not win it back, so the nominal table stays. Measured sets stop the swapping
back and forth of the earlier variants: a step back to a set of cells that
the group had before is priced by that set's measurement. After the last
round every group is measured once more and a group that ended further from
its target than with an earlier set gets the best measured set back, so that
no step stands unmeasured. On the 100 MHz top two groups went back, on the
80 MHz top six.

The last 0.01 ns came from the hold repair. Its delay cells were sized at the
tree stage, against clocks that the balance later moves, and the routed
repair sizes cells for setup but leaves a hold repair's delay cells as they
are. On ``strobe_line`` to ``u_tile_sequencer.strobe_line_q`` a
dlygate4sd3_1 took 1.17 ns at ss and left 0.999 ns of setup, with about
0.3 ns of hold in hand at ff. The balance stage now steps such delay cells
down (dlygate4sd3 to sd2 to sd1, clkdlybuf4s50 to s25 to s15) where a path
misses the routed setup margin and hold keeps the routed hold margin
(``flow/hold_trim.tcl``, 100 MHz grade only). It changed two cells:

::

    hold_trim: hold19054 dlygate4sd3_1 to dlygate4sd2_1, setup 1.020 to 1.680 ns, hold 0.117 ns
    hold_trim: hold19091 dlygate4sd2_1 to dlygate4sd1_1, setup 1.015 to 1.059 ns, hold 0.291 ns

The smallest delay cell still held more than hold needed: on the layouts with
release 1.1's pins the worst 100 MHz path (``strobe_tile`` to
``u_tile_sequencer.next_bank``, +1.073 ns) spent 0.543 ns at ss in that
dlygate4sd1_1 and 0.651 ns in the sdfrtp_1's setup. Each ladder now ends with
a plain buffer (buf_1). On those layouts the trim then gave:

::

    hold_trim: hold19054 dlygate4sd3_1 to dlygate4sd2_1, setup 1.024 to 1.685 ns, hold 0.111 ns
    hold_trim: hold19091 dlygate4sd2_1 to buf_1, setup 1.026 to 1.254 ns, hold 0.240 ns

Sign-off's worst 100 MHz setup moved only from +1.072 to +1.075 ns, because
the next class of the strobe cone, ``strobe_line`` into
``u_tile_sequencer.owned[*]``, has no delay cell: the port buffer and eight
gates (1.33 ns at ss) and the scan flop's setup (0.647 ns) after the 6.0 ns
input delay. Hold stayed at +0.136 ns, and the own flat check went from
+1.062 to +1.066 ns.

Path classes of the 100 MHz top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan named three classes of paths under +1.0 ns: the strobe cone, the
flat capture path from the BIST controller to the farthest collar, and the
``ld_start`` broadcast. On the trunk layouts, sign-off's slack report of the
100 MHz top put these classes at the bottom (``func``, ss):

.. list-table:: Classes under +1.5 ns, 100 MHz top of ec5425f (sign-off)
   :header-rows: 1

   * - Class
     - Worst
     - What the path spends
   * - ``strobe_line``, ``strobe_tile`` to ``u_tile_sequencer``
       (``owned[*]``, ``next_bank``, ``ld_start``)
     - +1.069
     - a 0.55 ns hold delay cell in the cone, and 0.66 ns of sdfrtp_1 setup
   * - read data of a collar (``dout1_q``) to its loader's address
     - +1.198
     - about 2.1 ns of repeaters (three buf_2 at 0.45 ns) from the SRAM's
       port 1 edge to the loader channel, then 20 levels of loader logic
   * - engine scan outputs to ``scan_out[*]``
     - +1.306
     - 12 to 14 repeaters from the partition's west edge to the pins
   * - ``u_tile_sequencer.ld_abort`` to the loaders
     - +1.481
     - a chain of 19 repeaters (3.7 ns at ss) across the die
   * - ``u_pix_reset_sync`` to the engines' ``pix_rst_n`` and to every
       register's reset
     - +1.498 (+1.576 recovery)
     - a chain of up to 40 repeaters (4.7 ns at ss) from the west strip
   * - ``u_bist_ctrl.active_q`` to the collars' observation registers
       (``capture``)
     - +1.378
     - a chain of buf_2 repeaters that no functional repair sees

The placement report (``make report-place-brassica_car``, ideal clocks) shows
where the time goes before any tree. At placement the worst ``func`` path was
the read data class at -0.278 ns, and the reset's recovery worst +3.834 ns.

The broadcasts have one cause: a net that crosses the die from one driver is
left to the repairs, which cut it into chains of small repeaters. We tried to
lay such nets as planned trees in the place stage, before the timing-driven
placement: buf_16 nodes at planned points along the channels, on met4 and
met5, and buf_8 taps that took the loads nearest them (beside each pixel
clock tap for the reset's 675 loads, beside each node for the abort's 14).
Placed, the reset's worst recovery rose from +3.834 to +4.601 ns, and the
``func`` setup WNS from -0.278 to +0.228 ns (``capture`` from -0.701 to
+0.012 ns), since the timing-driven placement no longer spent itself on the
reset. The trees were not kept:

.. list-table:: Driver trees, sign-off (setup, hold in ns)
   :header-rows: 1

   * - Layout
     - 100 MHz top
     - 80 MHz top
   * - balance stage and hold trim, no trees (kept)
     - +1.072, +0.136
     - +1.670, +0.106
   * - and the pixel reset's tree (slack check only)
     - +1.333, +0.060
     - +2.118, +0.147
   * - and the load abort's tree
     - +1.201, +0.121; slew 0.85 ns at a node's input
     - +2.305, +0.114; slew 1.14 ns
   * - and the nodes' layer range kept at every routing step
     - +0.623 (``scan_out[5]``); slew 0.516 ns
     - +1.929; slew 0.752 ns

The nodes' nets had met4 and met5 only in the place stage's session, since a
net's layer range is not kept in the database, and the router took them to
met1 and met2. With the range set again at every routing step, the slews at
the nodes fell but still broke the 0.5 ns limit, because the timing-driven
placement had moved the nodes from their points, and that layout's 100 MHz
top fell to +0.623 ns on the engine 1 scan output that crosses the SRAM
block. Each of these layouts moved the worst class by 0.1 to 0.6 ns, so the
gain of a tree could not be told from the placement's own spread in the time
left.

What stands, then:

- The strobe cone keeps 9 or 10 levels of logic from the pins, and its slack
  depends on how the repairs rebuild it. The hold trim above took its delay
  cells down to a buffer, and the worst path is now ``strobe_line`` into
  ``u_tile_sequencer.owned[*]`` at +1.075 ns, logic depth and the scan
  flop's setup alone. Synthesis times that cone with ideal clocks and no
  wires, where nothing presses it to shorten the cone. Up to the release run
  of 6fc7d23 no RTL change was made; section Pin decode below shortens the
  cone in the RTL.

  A trial gave synthesis the strobes 1.5 ns later than their budget (the
  derate and register offset that the layout costs, about 0.5 ns, and the
  grade's 1.0 ns), so that it would shorten the cone. At placement of the
  100 MHz top the cone went from +0.885 to +0.972 ns (``owned[*]`` from
  +0.885 to +1.098 ns) and the worst ``func`` path from -0.278 to +0.276 ns.
  The new netlist placed everything anew, though, and sign-off of its routed
  top read +0.577 ns (``strobe_line`` to ``u_tile_sequencer.ld_abort``, now
  the worst) and +0.936 ns on a partition's scan output; the 80 MHz top read
  +0.916 ns on the load abort to a loader. Not kept.
- The reset and abort broadcasts keep their repeater chains (+1.498 and
  +1.481 ns on ec5425f's layout).
- The BIST active flag's broadcast has both polarities, which synthesis split
  with an inverter in each collar, and only ``capture`` times its paths. Where
  a placement left them under the routed repair's margin (section Pins), the
  repair stopped because the layout tool priced the area of a further step
  above the slack that it gained, and a price ten times the default did not
  mend them either.
- The read data to the loaders keeps its repeaters, which the routed repair
  stops sizing once the path meets its margin.

Pins
~~~~

The pin placer places the host band and the scan pins anew in every layout,
inside their bands. The trunk layouts of ec5425f had moved 98 pins of each
grade from release 1.1, and release 1.1 already had different positions in
the two grades. The layouts of the first release run of release 1.2
(4d30f0c) kept 88 pins of each grade where release 1.1 had them (the clocks,
the region codes and most scan pins) and moved the other 98 along the west
edge, by up to 287 um at 100 MHz and 386 um at 80 MHz.

Every attempt below takes each grade's pins from a table of its release 1.1
positions, written by ``scripts/pin_table.py`` from release 1.1's final DEF
(``flow/settings/pins/``). Sign-off's slack check, worst over the modes
(setup at ss_100C_1v60, hold at ff_n40C_1v95, ns):

.. list-table:: Keeping release 1.1's pins
   :header-rows: 1

   * - Attempt
     - 100 MHz top
     - 80 MHz top
     - Kept
   * - the floorplan places every pin from the table, with the driver trees
       then in the flow (b0c8101)
     - -1.451 in ``capture`` (BIST active flag to
       ``u_collar_l3_b0.obs0_q[3]``); strobe cone +0.904
     - not run
     - no
   * - the same on the balance-stage flow of 4d30f0c
     - +0.754 in ``func`` (``u_collar_l1_b1.dout1_q[0]`` to its
       ``mismatch1_q``), +0.637 in ``capture`` (BIST active flag to
       ``u_collar_l2_b1.obs0_q[3]``); hold +0.114
     - +2.468, hold +0.093
     - no
   * - and the routed repair at a higher price of slack (below)
     - +0.719 in ``func``, +0.637 in ``capture``
     - not run
     - no
   * - and every repair at that price
     - +0.717 (engine 3's ``status_odd_line`` to the host bridge's event
       sender); slew 0.736 ns at a repeater's input, and ``pix_rst_n``
       left without its port buffer (electrical check failed)
     - not run
     - no
   * - pins in their bands up to the routes, then the balance stage moves
       the 98 to the table and routes their nets again (``flow/pin_moves.tcl``)
     - +1.072, hold +0.136
     - +1.379, hold +0.106
     - yes

A table in the floorplan moves the host band's logic, and with it the whole
global placement. In each such layout another class of long single-cycle
paths fell under +1.0 ns at 100 MHz. The design repair cuts each of these
nets into a chain of small repeaters (buf_2 and clkbuf_1 at about 0.4 ns
each at ss), and the routed repair stopped short of its 1.1 ns margin on
them. The layout tool prices each repair step's area against the slack that
it gains, and its log gave that as the reason for stopping (the setting and
the log line are in ``tools/README.rst``). At about ten times the default
price, where the top's rows are about 15% full, the routed repair still left
``capture`` at +0.637 ns, and the same price in every repair moved the
placement again and exposed another path. Neither was kept.

The kept flow places, builds the tree and routes with the pins in their bands,
exactly as the layouts of 4d30f0c were made. The balance stage then moves
every signal pin that is not at its table position, destroys the wires of its
net and routes that net again, ahead of the routed repair, which sees the new
wires. All 186 signal pins of each grade then equal release 1.1's. The cell
placement stays that of the layouts of 4d30f0c, so the 100 MHz top keeps
+1.072 ns. At 80 MHz both strobe pins move 351 um from where the placement
had put the sequencer's input logic, and the strobe cone's setup slack falls
from +1.670 to +1.379 ns (``strobe_tile`` to ``u_tile_sequencer.owned[0]``);
that grade has no +1.0 ns target.

Pin decode
~~~~~~~~~~

The strobe cone's cause lay in the RTL. The strobe pins reach the sequencer's
registers only through their AND (a tile strobe at the pins), but that AND
entered the next-state logic of the owned bits, the pending and taken bank,
``seq_tile_start``, ``ld_start`` and ``ld_abort`` at its top, through the
early flush, the take and the release mask, and synthesis left eight or nine
gates behind it. The sequencer now forms the next state of these fourteen
registers for both values of the AND from registered state alone, and the AND
selects one in a multiplexer that synthesis keeps as a module of its own
(``tile_pin_select``: thirteen ``a22o_1``, an ``and2_1`` and an inverter at 100 MHz). The pins' path is
the input buffer, the AND and the multiplexer. Every register and every cycle
stay: ``make equiv-rtl-brassica_car`` proves the placed netlist of each grade
equal to release 1.1's RTL (commit 5e4dae9) as well as to the new RTL
(``make equiv-brassica_car``), and ``make equiv-rtl-fail-case`` sees the
same proof fail on a copy of release 1.1's RTL with one bank mask bit
changed. The locked testbench passes in both simulators (line latency 10
cycles), and sign-off's mutant run passes with one new survivor, an equivalent
mutant in a loader (``runs/top_mutants.rst``).

The placement report (``make report-place-brassica_car``, ideal clocks) has a
line for each path class (``flow/settings/path_classes.tcl``). Placed, 100 MHz
top, ``func`` (``bist_active`` and ``bist_data`` in ``capture``), ns:

.. list-table:: Path classes at placement, 100 MHz top
   :header-rows: 1

   * - Class
     - 6fc7d23
     - pin decode
     - and the strobes from the table
   * - ``strobe_cone`` (strobe pins to the sequencer)
     - +0.885
     - +1.765
     - +1.525
   * - ``read_data`` (collar port 1 data to the loaders)
     - -0.278
     - -0.498
     - +0.212
   * - ``load_start`` (to the loaders)
     - +1.931
     - +1.384
     - +2.206
   * - ``load_abort`` (to the loaders)
     - +2.194
     - +2.313
     - +3.208
   * - ``pixel_reset`` (from the reset synchronizer)
     - +1.368
     - +1.520
     - +1.290
   * - ``bist_active`` (``capture``)
     - -0.701
     - -0.551
     - -0.643
   * - ``bist_data`` (``capture``)
     - +0.107
     - +0.021
     - -0.242
   * - ``scan_out`` (to the scan output pins)
     - +2.659
     - +2.080
     - +2.625

The negative classes at placement are the long single-cycle paths that the
design repair and the repairs after the tree mend; they were there before.

The new netlist placed everything anew. In the first layout the pin placer
put both strobes 434 um north of their release 1.1 positions, beside where
the placement had put the sequencer, and the balance stage moved them back
(section Pins): the strobe net then crossed 434 um through three repeaters
(0.81 ns at ss) before the AND. The 100 MHz grade therefore places its two
strobe pins from its table in the floorplan (``floorplan_table_pins``), and
the placement puts the sequencer's pin decode beside them. Sign-off's slack
check, worst over the modes (setup at ss_100C_1v60, hold at ff_n40C_1v95):

.. list-table:: Pin decode layouts, sign-off (ns)
   :header-rows: 1

   * - Layout
     - 100 MHz top
     - 80 MHz top
     - Kept
   * - pin decode, pins placed by the pin placer
     - +0.938 (``strobe_line`` to ``seq_tile_start``, through the moved
       pin's 434 um); hold +0.140
     - +1.301 (``strobe_line`` to ``ld_abort``); hold +0.125
     - 80 MHz
   * - and the strobes from the table in both grades
     - +1.156 (``strobe_line`` to its input register, whose hold delay cell
       now decides); scan outputs +1.520; hold +0.072
     - +0.999 in ``capture`` (BIST active flag to
       ``u_collar_l0_b0.obs0_q[5]``); electrical check failed, 0.536 ns of
       slew on the scan enable tree (a 440 um wire from a buf_4)
     - 100 MHz

At 80 MHz the strobe cone has 6.5 ns, and the strobes from the table moved
that grade's placement with no need, so that grade leaves its pins to the pin
placer as before. Both grades' new netlists no longer hold the two structures
that sign-off's crossing check had listed for them (the BIST port 0 enable
into the chip selects in ``func``, the host write data into ``din0`` in
``bist``), so those two entries are gone from both configurations; the check
fails on an entry that matches nothing.

The release run of 7426ad4 built both grades this way; its final DEFs equal
the kept layouts above byte for byte. Sign-off passes at both tops with
+1.156 ns of setup at 100 MHz (``strobe_line`` into its input register
``strobe_line_q``, whose hold delay cell now decides the class) and +1.301 ns
at 80 MHz (``strobe_line`` to ``ld_abort``); hold at ff_n40C_1v95 reads
+0.072 and +0.125 ns. The own flat check reads +1.182 and +1.327 ns of setup.

``make own-report-path-classes`` times each class on the routed layout with
sign-off's SPEF at ss_100C_1v60 (``runs/excerpts/path_classes_release_1_2.txt``
holds every line). Worst over ``func``, ``bist`` and ``capture``, ns:

.. list-table:: Path classes, routed, sign-off's SPEF
   :header-rows: 1

   * - Class
     - 80 MHz: 1.1, 6fc7d23, 7426ad4
     - 100 MHz: 1.1, 6fc7d23, 7426ad4
   * - ``strobe_cone``
     - +1.994, +1.379, +1.301
     - +0.596, +1.075, +1.156
   * - ``read_data``
     - +2.447, +2.757, +3.191
     - +1.205, +1.367, +1.450
   * - ``load_start``
     - +2.953, +3.290, +2.999
     - +2.142, +2.551, +2.121
   * - ``load_abort``
     - +4.364, +4.168, +4.265
     - +1.654, +1.415, +2.777
   * - ``pixel_reset``
     - +2.245, +1.656, +2.694
     - +1.094, +1.268, +1.779
   * - ``bist_active`` (``capture``)
     - +3.006, +2.088, +2.399
     - +1.374, +1.411, +1.243
   * - ``bist_data``
     - +3.644, +3.430, +3.523
     - +0.709, +2.131, +2.094
   * - ``scan_out``
     - +2.196, +2.281, +2.150
     - +1.348, +1.368, +1.516

Release 1.1's column comes from its rebuild (0efb3a6) with its own sign-off
parasitics; its 100 MHz strobe cone (+0.596 ns) and BIST data class (+0.709
ns, ``u_bist_ctrl.data_q`` to ``u_collar_l2_b1.dout1_q[27]`` in ``capture``)
are the figures that the plan started from. What each of the plan's three
classes owes its margin to:

- The strobe cone: the pin decode (RTL) and, at 100 MHz, the strobes from the
  table, +0.596 -> +1.156 ns. Its worst path is now the input register's hold
  delay cell, not the cone.
- The BIST data broadcast to the collars: the trunk's clocks, with no change
  of the path's own. The class reads +2.131 ns on the release run of
  6fc7d23 and +2.094 ns now in ``capture``, and +3.005 ns at the SRAM pins in
  ``bist``. No driver tree or register stage was needed.
- The ``ld_start`` broadcast: +2.121 ns at 100 MHz and +2.999 ns at 80 MHz,
  where the 10.0 ns what-if of the 80 MHz release 1.0 layout had read
  -0.257 ns. It too owes its margin to the trunk's clocks and the repairs'
  repeaters, with no change of its own. No class of either top is under
  +1.0 ns.

The broadcasts of the pixel reset and the load abort and the read data to
the loaders keep the repairs' repeater chains, as before; they have +1.4 ns
or more at 100 MHz.

Targets before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's SPEF, nominal arrivals, worst over ``func``, ``bist`` and
``capture`` and over the three corners unless a corner is named (``make
clock-figures``, condensed by ``make clock-figures-table`` into
``runs/excerpts/clock_figures_release_1_2.txt``). Release 1.1's figures are
the baseline above. Slack figures are sign-off's (top) and the own flat
timing check's (flat). Power is the own clock power split at tt
(``runs/excerpts/clock_power_release_1_2.txt``).

.. list-table:: Release 1.2 targets, both grades (release run of 7426ad4)
   :header-rows: 1

   * - Target
     - 80 MHz, 1.1
     - 80 MHz, 1.2
     - 100 MHz, 1.1
     - 100 MHz, 1.2
   * - mean arrival, ``pix_clk``, ss (tt / ff), at most 4.0 ns
     - 4.859
     - 3.667 (2.070 / 1.392), met
     - 5.044
     - 3.652 (2.062 / 1.388), met
   * - mean arrival, ``hclk``, ss (tt / ff), at most 4.0 ns
     - 4.295
     - 3.176 (1.753 / 1.173), met
     - 5.119
     - 3.166 (1.761 / 1.179), met
   * - skew among the top's registers, ``pix_clk``, at most 0.3 ns
     - 0.506
     - 0.235 (ss, all three modes), met
     - 0.365
     - 0.277 (``bist`` and ``capture``, ss), met
   * - skew among the top's registers, ``hclk``, at most 0.3 ns
     - 0.926
     - 0.190 (``func`` ss), met
     - 0.379
     - 0.180 (ss, all three modes), met
   * - ``clk0`` pins and port 0 registers, within 0.3 ns
     - +0.775
     - -0.095 (``bist`` tt), met
     - +0.216
     - +0.173 (``bist`` ss), met
   * - flat skew, ``pix_clk``, at most 0.4 ns
     - 0.506
     - 0.235, met
     - 0.436
     - 0.277, met
   * - registers on port paths, within 0.15 ns
     - +0.264
     - -0.108 (``func`` ss), met
     - -0.194
     - -0.097 (``shift`` ss; -0.091 in ``func``), met
   * - 100 MHz setup slack, top and flat, at least +1.0 ns
     - not a target
     - +1.301, +1.327
     - +0.596, +0.709
     - +1.156, +1.182, met
   * - hold slack at ff_n40C_1v95, top and flat, not negative
     - +0.143, +0.136
     - +0.125, +0.087, met
     - +0.143, +0.098
     - +0.072, +0.072, met
   * - clock network power at tt, not above release 1.1's
     - 42.922 mW
     - 41.996 mW, met
     - 49.308 mW
     - 48.696 mW, met

Every target is met at both grades. The release run of 6fc7d23, before the
pin decode, had met them too, with +1.075 ns (flat +1.066 ns) at the 100 MHz
top, +1.379 ns at 80 MHz and 41.758 and 48.719 mW of clock network. The
layouts of 4d30f0c, before the pins moved, read +1.670 ns (flat +1.663 ns) at
the 80 MHz top and +0.087 ns of flat hold at 100 MHz. The
layouts of ec5425f, the first release of this record, had missed the skew of
both clocks at 100 MHz and of ``hclk`` at 80 MHz, the flat skew and the port
registers at 100 MHz. The trunk's delay to each node and tap, per grade and
corner, is the last block of the clock figures' excerpt.
