Power recovery by clock gating
==============================

Release 1.3 gates the clocks that load rarely, in both grades from one commit
(the architecture, section Release 1.3: power recovery by clock gating). Each
collar gates ``clk1`` from ``pix_clk`` and ``clk0`` behind the port 0 clock
mux, enabled by the port's access or the access of the cycle before, so every
burst ends with a closing edge. Each active-edge entry of the layer engine
runs its x, remaining length and slope on a gate enabled by the line step or
an insert into it, and each group's fill bank on a gate enabled by the line
step. The valid bits, the fill pipeline and everything else that loads nearly
every cycle stay on the free-running clock, and every new gate takes
``scan_en`` as its test enable. Cycle counts, ports and pins stay as in
release 1.2 (specification, section Clock gating).

This record holds the baseline that the targets are measured against, the
check of how the power timer treats a gated clock net, the decisions of the
layout and the results.

Baseline
--------

We split the power of the release 1.2 layouts of the release run of commit
7426ad4 (build ``/var/cache/brassica/release13_build``, read only, with
sign-off's SPEF and workload activity of each level and grade) with the split
of commit a0ba3b3:

.. code-block:: text

   make BUILD=/var/cache/brassica/release13_build \
        OWN_DIR=/var/cache/brassica/wt-power_build/own_checks own-power-split-brassica_car
   make BUILD=/var/cache/brassica/release13_build/100mhz GRADE=100mhz \
        OWN_DIR=/var/cache/brassica/wt-power_build/100mhz/own_checks own-power-split-brassica_car

Each command splits the partition and then the top, in 6 to 7 s (the
partition alone 3.6 s). A second run printed the same report byte for byte.
Every figure is at tt_025C_1v80 in ``func`` with the grade's workload, in mW.
The report lines are in ``runs/excerpts/power_split_release_1_2.txt``.

The split (``scripts/power_split.tcl``) finds the clock network with the
mode's clocks, deletes the clocks, sets the workload's activity on every pin
and reads every activity back, so each pin is evaluated at the workload's
rate, as in sign-off's power run. Register clock pins are the internal power
of the registers with every pin off the clock network held still, and they
must match the Liberty clock pin tables at the pins' slews and workload rates
within 1% (they match to 0.001%). Registers fall into the groups of
``scripts/power_groups.tsv``. A register in no group or in two stops the run.

Layer engine, partition workload:

.. list-table::
   :header-rows: 1

   * - part
     - 80 MHz
     - 100 MHz
   * - register clock pins, engine entries (2,368)
     - 7.604
     - 9.505
   * - register clock pins, fill pipeline (266)
     - 0.896
     - 1.120
   * - register clock pins, spare flops (0 and 10, unclocked)
     - 0
     - 0.000
   * - clock tree cells (202 and 201 buffers)
     - 1.592
     - 1.980
   * - clock nets
     - 2.741
     - 3.402
   * - the rest
     - 1.994
     - 2.514
   * - total, the timer's (sign-off's ``power_mw``)
     - 14.824 (14.824)
     - 18.518 (18.518)

The entries' clock pins alone are 51% of the engine, and the engine's clock
network (tree cells, nets and register clock pins) is 87% of it.

Top (``brassica_car``) workload:

.. list-table::
   :header-rows: 1

   * - part
     - 80 MHz
     - 100 MHz
   * - register clock pins, collars' capture registers (512)
     - 1.322
     - 1.526
   * - register clock pins, loaders (408)
     - 1.464
     - 1.829
   * - register clock pins, host side (683)
     - 1.706
     - 1.845
   * - register clock pins, others (632, 17 spares among them)
     - 2.039
     - 2.512
   * - clock tree cells (buffers, 16 clock gates, 8 mux gates)
     - 2.556
     - 2.966
   * - clock nets, root nets included
     - 4.191
     - 4.883
   * - SRAM clock pins (8 macros)
     - 28.717
     - 33.135
   * - the rest
     - 0.921
     - 1.111
   * - total, with the root nets
     - 42.916
     - 49.807

The totals that the targets use:

.. list-table::
   :header-rows: 1

   * - figure
     - 80 MHz
     - 100 MHz
     - release 1.3 target
   * - four layer engines and the top's own cells
     - 73.343
     - 90.585
     - at most 72% (52.8 / 65.2)
   * - each layer engine
     - 14.824
     - 18.518
     - at most 65% (9.63 / 12.04)
   * - top's own cells
     - 14.048
     - 16.514
     - not above
   * - eight SRAMs, Liberty view
     - 28.859
     - 33.277
     - at most 15% (4.33 / 4.99)
   * - clock network of the top
     - 41.996
     - 48.696
     - reported
   * - block total with the assumed SRAM figure (5.0 and 6.25 mW a macro)
     - 142.202
     - 173.862
     - reported

The clock network of the top is its tree cells, clock nets, register clock
pins and SRAM clock pins, as in the release 1.2 record.

Agreement with sign-off:

- Partition: the split's total equals sign-off's ``power_mw`` (14.8239 and
  18.5178 mW) and the sum of its ``instances.tsv``.
- Top: the own cells (14.048 and 16.514 mW) and the SRAMs (28.859 and
  33.277 mW) equal the sums of ``instances.tsv`` by cell (14.0476 and 16.5137,
  28.8591 and 33.2774 mW). The block total equals sign-off's ``power_mw``
  (142.2022 and 173.8622 mW).
- The layout tool's timer charges the switching of the top's nets that the
  partitions drive to the partition instances (5.45 and 10.87 uW), which
  sign-off's run does not. The split leaves it out of every figure, so the
  timer's total (42.912 and 49.802 mW) is that much above sign-off's
  instance sum (42.907 and 49.791 mW).
- The architecture's SRAM figure of 28.88 mW was taken as the block total less
  the rounded other parts. The instance sums give 28.859 and 33.277 mW, and
  these are the baseline.

Power timer check
-----------------

The release 1.2 split, which read the mode's clocks, read 2,550 clock network
pins back at their clock's rate although the workload annotated them. A gate's
output stays in the clock network, so we checked one gated net before any
layout (``tests/power_timer_case``, ``make test-power-timer``, 1.9 s).

The case is one ``sdlclkp_1`` behind a ``clkbuf_4`` root buffer on a 12.5 ns
clock. The gate drives two ``dfxtp_1`` directly and two more through a
``clkbuf_2``, as the tree builder will place buffers below a gate. One more
flop sits on the free-running root. The workload has the gate pass 3% of the
edges (4.8e6 transitions per second on the gated pins against 1.6e8 on the
root, duty 0.015). It is evaluated three ways:

- as sign-off's power run does it: OpenROAD with one thread, a port SDC with
  loads and drivers only, no clock, and the activity file's own loop
- with the mode's clock propagated and the activity set pin by pin, as the
  release 1.2 split did, in the layout tool's timer
- by the new split

.. list-table::
   :header-rows: 1

   * - pin
     - workload
     - sign-off's way
     - with the clock
   * - root buffer output, gate ``CLK``, free flop ``CLK``
     - 1.6e8
     - 1.6e8, user
     - 1.6e8, clock
   * - gate ``GCLK``, leaf buffer output
     - 4.8e6
     - 4.8e6, user
     - 4.8e6, user
   * - gated flops' ``CLK`` (direct and behind the buffer)
     - 4.8e6
     - 4.8e6, user
     - 4.8e6, user

Both ways give the same power, in uW:

.. list-table::
   :header-rows: 1

   * - instance
     - internal
     - switching
   * - each gated flop
     - 0.149
     - 0.039
   * - clock gate
     - 2.257
     - 0.087
   * - free-running flop
     - 3.413
     - 0.162

So the timer takes the clock's rate only on the clock network ahead of a
clock gate, where it equals the workload's, and the workload's rate from a
gate's output on, buffers below the gate included. Sign-off's figure takes
the workload's rate everywhere, because no clock is defined in its run. The
release 1.2 top shows the same rule: with its clocks defined, the 488 clock
network pins that the timer read at the workload's rate are exactly those
behind the 16 clock gates of the port 0 clock muxes (gates, the 8 ``or2``
mux gates and the 56 buffers below them). The 2,550 at the clock's rate are
all ahead of the gates.

We did not rely on the rule. The split evaluates with the clocks deleted, as
sign-off does, after finding the clock network with the mode's clocks, and
it stops if any pin reads back with another origin or rate than the
workload's. The split on the case reads 7 of its 11 clock network pins below
half their clock's rate, gives the four gated flops 0.382 uW of clock pin
power (3.0% of the 3.191 uW of the free flop's clock pin, as the Liberty
tables at 4.8e6 give it) and a total within 0.005% of the sign-off way's sum.
The gated clock pins and nets of the release 1.3 layouts are therefore
measured by both sign-off's power figure and the split at the workload's
rate, and the two figures are the same figure.

``make test-power-timer`` fails if any origin, rate or power of the case
leaves its record (``tests/power_timer_case/expected.tsv``, 0.5% on
numbers). It also runs a record with the gated pins at the clock's rate,
which must fail (2 of 106 results differ), and four bad inputs of the split,
each of which must stop it with its message: a missing database, an unparsed
activity line, a register in no group and a register in two groups. The
check on groups also fired on a real layout: the first 100 MHz partition run
stopped on its 10 spare flops, which then got their group.

RTL and proofs
--------------

The gates stand in ``engine_entry`` (64 an engine, 23 flops each), in
``engine_group`` (8 an engine, the fill bank's 104 flops) and in
``mem_collar`` (one on each SRAM port). With the entries' x, remaining and
slope loaded only on the gated edges, their hold paths are gone, and the
partition's cells as scan cells fell from 147,639 to 131,273 um2.

- The partition's placed netlist of each grade is proven cycle-equal to
  release 1.2's RTL with each clock gate read as its registers' enable and the
  registers paired one to one (``make equiv-r12-layer_engine``), and fails on
  a planted reference fault and on a gate without its insert term
  (``runs/gating_proofs.rst``). Each level's netlist is proven equal to the new
  RTL as before.
- The collar's closing edge is proven with every input free and checked by a
  directed collar test in both simulators, both failing on a copy whose gates
  follow the select alone (``runs/collar_gating_test.rst``). The proof found
  that access flags kept on the source clocks miss a closing edge when the
  mux passes edges of both sides within one stretch, so port 0's access flag
  runs on the muxed clock without reset, and a first-edge flag on each side
  serves power-up and resets.
- The collars' capture registers were gated too, at first, by the access flag
  of the cycle before. Each group of 32 spans its macro's 680 um edge, so its
  tree below the gate made its tap up to 0.5 ns later than the rest and the
  top's mean arrival 4.2 ns. They went back onto the free-running port clocks,
  where release 1.2 had them.
- The locked testbenches pass in both simulators at 10.0, 11.25 and 12.5 ns
  (line latency 10, BIST 5,167 cycles at 12.5 ns and 5,162 at 10.0 ns).
  The scan capture check now expects a flop behind a closed gate to hold
  (``runs/scan_capture.rst``).

Layout
------

- Outline. The partition's core is 1,200 sites by 175 rows (552.00 x
  476.00 um) in place of 1,342 sites, so it lands on 54.2% (80 MHz) and 54.7%
  (100 MHz) as before. The top follows: its die is 2,316.1 x 2,116.2 um, 65 um
  narrower. The trunk's nodes and taps and the spare clusters are written
  against anchors found from the placed macros (``flow/anchors.tcl``), so the
  east strip's node, tap and spares moved with the engine column.
- Pins. Every signal pin of each top stands at its table position from the
  floorplan on, an east edge pin at its table height on the new east edge.
  The pin move after routing is retired.
- Clock trees. The trees below the gates are built first and the taps',
  muxes' and partition roots' trees after them, which count the time behind
  each gate. In one pass the registers behind the capture gates came up to
  1.8 ns late. In the partition each gate moves to the centre of its
  registers and its tree is one cluster, and repair may not shrink the gates.
  The partition's insertion delay at ss fell from 2.28 to 2.08 ns at 80 MHz
  (release 1.2: 1.80 ns), and is 2.31 ns at 100 MHz, where the tree builder
  put one more level above the gates. Tried and dropped: a gate driving its 23
  registers alone (2.00 ns, but 0.33 ns of slew at tt against 0.15), one
  buffer below each entry gate (2.14 ns) and larger sink clusters in the root
  tree (2.12 ns). The top's ``pix_clk`` groups are balanced below the
  engines, so the mean at its registers stays under 4.0 ns: 0.18 ns at
  80 MHz and 0.15 ns at 100 MHz. At 100 MHz 0.22 and 0.26 ns gave 4.294 and
  4.019 ns, both worse than 0.18 ns in the database form. In the flat form
  with sign-off's parasitics 0.18 ns left the engines' scan chain end on
  ``scan_out[14]`` (``u_engine3/record_length_q[5]``) +0.159 ns from the
  top's mean, over the 0.15 ns of the port register target; 0.12 ns raised
  the mean to 4.162 ns; 0.15 ns gave a mean of at most 3.963 ns and the chain
  end +0.147 ns, and was kept (run table).
- Port gates. Each SRAM port gate stands 6 um outside its clock pin (port 0's
  with its mux), after a port 1 gate placed by its tap needed a repeater that
  broke the slew limit.
- SRAM derate. The SRAM's derate is derived from process, voltage and
  temperature at each corner (``runs/sram_derate.rst``): late 1.48 at ss,
  early 0.73 at ff, 10% elsewhere.
- Metal holes. Sign-off's DRC found one m4.7 marker on the first 100 MHz top,
  a loop of a clock leaf net's own met4 wire around 0.18 um2, which the
  router's check does not know. The finish stage now lists met4 holes under
  0.2 um2 from the routed DEF and routes the nets at them again.

Top's own cells
---------------

The top's own cells are the one target that release 1.3 misses: 14.214 mW at
80 MHz and 17.059 mW at 100 MHz in the release run of de183aa (see Results),
against release 1.2's 14.048 and 16.514 mW. The SRAM port gates move power from the SRAMs' Liberty figure into
the top's cells. The 80 MHz split of the release layouts against the baseline,
in mW:

.. list-table::
   :header-rows: 1

   * - part
     - release 1.2
     - release 1.3
     - change
   * - register clock pins, collars' capture registers (512)
     - 1.322
     - 1.323
     - +0.001
   * - register clock pins, loaders (408)
     - 1.464
     - 1.463
     - -0.001
   * - register clock pins, host side (683)
     - 1.706
     - 1.706
     - 0
   * - register clock pins, others (632, then 664)
     - 2.039
     - 2.126
     - +0.087, the 32 access and first-edge flags of the collars
   * - clock tree cells (16, then 32 clock gates, and 8 mux gates)
     - 2.556
     - 2.654
     - +0.098
   * - clock nets
     - 4.191
     - 4.243
     - +0.052
   * - the rest
     - 0.921
     - 0.851
     - -0.070
   * - own cells
     - 14.048
     - 14.214
     - +0.166 (+1.2%)

The flags and the 16 port gates run at the clock's rate, and what they save
lands in the SRAMs' clock pins (28.717 to 0.302 mW), not in the top's cells.

Two attempts were made to bring the top's own cells back below release 1.2:

1. The collars' capture registers behind gates enabled by the access flag
   of the cycle before (Layout, above). Each group of 32 spans its macro's
   680 um edge; the registers behind the gates came 0.5 ns later than the
   rest and the mean arrival at the top's registers rose to 4.2 ns (limit
   4.0 ns). Not kept; no power figure was made.
2. The host-side registers that load only on a host write or a transfer,
   behind seven gates (commit 287b974, reverted by 3e6ae98 and 6aaa38e): in
   the register file the commit registers, the eight edge counts, the region
   table and the table transfer register (on ``hclk``); in the pixel-side
   bridge the taken commit and table; in the tile sequencer the applied table
   (218 + 89 + 48 registers). Each register kept its own enable, and the
   three units were proven cycle-equal to their release 1.2 RTL with the
   gates read as enables (with a planted gate fault found NOT equivalent).
   The gates whose registers have a reset were also open in reset, because
   sign-off's two-state bench, whose reset starts low, read the table as 0
   after reset when they were not. Sign-off's bench, coverage, mutants,
   structure and equivalence passed on it, and the scan capture check passed
   with the seven gates as groups and still failed on its bad netlist. The
   own cells fell to 12.594 mW at 80 MHz (host-side clock pins 1.706 to
   0.947 mW, clock buffers 2.555 to 2.103 mW, clock nets 4.243 to 4.001 mW)
   and 15.365 mW at 100 MHz, both below release 1.2. Not kept, for two
   reasons found at layout:

   - At 100 MHz the router's antenna repair moved the pixel trunk's root net
     from met5 (823 um) to met3 (710 um) and met1 and met2, because the
     balance delay cells in front of the two middle taps hang on it with
     small inputs. The east branch came 0.2 ns later, and with it the
     engines: flat mean arrival at the top's registers 4.191 ns (limit
     4.0 ns) and setup at sign-off +0.983 ns (target +1.0 ns). A diode beside
     every trunk cell input, tried next, left the root net on met3 (798 um
     off its layers).
   - The new netlist changed which host bus bits synthesis shares with the
     collars' scan bypass multiplexers, so the crossing check's list of
     structural paths blocked by ``test_mode`` changed (an unlisted
     ``host_wdata[27]`` to ``dout0_q[27]`` path in ``bist`` at 80 MHz, and
     the mask entry unmatched).

   Trunk nets off their layers are present in the kept layouts too. The
   route stage warns of five at each grade, and the layout tool's net routing
   report on the final layouts (run by hand, with every ``*trunk*_clock`` net
   held to met4 and met5) lists five at 80 MHz, the largest
   ``hclk_trunk_east1`` with 399 of 661 um off, and six at 100 MHz, the
   largest ``pix_trunk_channel_n`` with 1,007 of 1,191 um off. Among them
   are the loader channel halves that feed the engines' pins (78 um off at
   80 MHz, 61 um at 100 MHz). The clock targets are met with them. No third attempt was made in this release. The next one is the
   same RTL with the balance delay cells kept off the trunk's wires (behind
   each tap) or protected from the antenna repair, and crossing entries that
   name the scan bypass paths of the whole host bus.

Results
-------

The release run of commit de183aa (record of release 1.3) split the power of
its final layouts with sign-off's SPEF and workload activity of each level
and grade, as the baseline above, at tt_025C_1v80 in ``func``, in mW.
Release 1.2's figures are the baseline's. The share is release 1.3's figure
over release 1.2's.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.2 (80 / 100 MHz)
     - release 1.3, 80 MHz
     - release 1.3, 100 MHz
     - result
   * - four layer engines and the top's own cells, at most 72%
     - 73.343 / 90.585
     - 33.460 (45.6%)
     - 42.198 (46.6%)
     - met
   * - each layer engine at the partition workload, at most 65%
     - 14.824 / 18.518
     - 4.812 (32.5%)
     - 6.285 (33.9%)
     - met
   * - top's own cells, not above release 1.2
     - 14.048 / 16.514
     - 14.214 (101.2%)
     - 17.059 (103.3%)
     - missed (section Top's own cells)
   * - eight SRAMs, Liberty view (estimate), at most 15%
     - 28.859 / 33.277
     - 0.444 (1.5%)
     - 0.519 (1.6%)
     - met
   * - clock network of each top, by the split
     - 41.996 / 48.696
     - 13.817
     - 16.601
     - reported
   * - block total with the assumed SRAM figure
     - 142.202 / 173.862
     - 73.904
     - 92.718
     - reported

Which figure is which:

- The engine figure is sign-off's ``power_mw`` of the partition run, on the
  partition testbench's workload, and the split's total equals it.
- The top's own cells, the SRAMs' Liberty figure, the clock network and the
  sum of engines and own cells are the split's, from the instance powers of
  sign-off's power run, which defines no clock and takes the workload's rate
  on every pin, gated pins included (section Power timer check). Sign-off's
  figure therefore shows the saving: its block total is the last row.
- The block total is sign-off's ``power_mw`` of the top, which counts each
  engine at its partition figure and each SRAM at its Liberty figure plus the
  assumed 5.0 or 6.25 mW.
- The SRAMs' Liberty figure is an estimate: the view charges its clock pin
  energy on every edge at the pin, so gating the pin is what removes it. The
  macros' real power behind a closed clock is not modelled.

The engines fell to a third, most of it the entries' clock pins (7.604 to
0.299 mW at 80 MHz) and the tree below the gates. The SRAMs' Liberty figure
fell to 1.5%, the clock pin energy of the selected and closing edges. The
top's own cells rose by 1.2% and 3.3% (section Top's own cells). Every other
release 1.2 target holds at both grades (record of release 1.3).

The split's report lines of both grades are in
``runs/excerpts/power_split_release_1_3.txt``.

Not checked
-----------

- The sign-off way with OpenROAD and the clocked way in the layout tool's
  timer are in the test. The clocked way in OpenROAD was run once by hand and
  gave the same origins and powers, but it is not in the test.
- The split of release 1.1's layouts was not repeated with the new script.
- Nothing was written into the release build (checked with ``find -newer``
  after the runs).
