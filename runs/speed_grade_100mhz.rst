Speed grade of 100 MHz
======================

The 100 MHz grade builds the RTL of release 1.0 with ``pix_clk`` at 10.0 ns,
with the same constraint files as the 80 MHz grade. This record follows the
layout runs at 10.0 ns that decided something, from the first partition to
the sign-off runs of all four levels. Every run named here was made with
``make GRADE=100mhz`` (or plain ``make`` for the 80 MHz grade) in the working
tree, with four threads for the partition and eight for the top. Slacks are
at ss_100C_1v60 for setup and ff_n40C_1v95 for hold unless a line says
otherwise.

First partition at 10.0 ns
--------------------------

Synthesis at 10.0 ns gave 15,731 cells (2,634 registers, 131,165 um2), against
15,810 cells at 12.5 ns, and estimated the period met with 0.49 ns to spare.
The layout in the release outline (617.32 x 476.00 um core) met 10.0 ns at 54%
utilization:

::

   finish: ss_100C_1v60 setup wns 2.458 ns, tns 0.000 ns, hold wns 0.460 ns, tns 0.000 ns
   finish: ff_n40C_1v95 setup wns 3.865 ns, tns 0.000 ns, hold wns 0.149 ns, tns 0.000 ns

The partition therefore keeps the release outline, and growth in height was
never needed. This run and the first top below were made before a fault in
the Makefile was found that left the grade's own layout settings out of the
layout tool's environment. Both grades' settings then gave the same outline,
so the figures stand, and the fault is fixed.

First top at 10.0 ns
--------------------

The placed report (``make GRADE=100mhz report-place-brassica_car``, ideal
clocks, placement estimates) of the first top:

=========  ============  ==========================================================
Mode       Setup WNS     Worst endpoint
=========  ============  ==========================================================
func       +0.255 ns     reset synchronizer to ``u_region_combiner.region_valid``
bist       +0.255 ns     as ``func``
shift      -0.735 ns     ``u_ahb_slave.host_wdata[2]`` to ``u_collar_l0_b0.dout0_q[2]``
capture    -0.735 ns     as ``shift``
=========  ============  ==========================================================

The misses in ``shift`` and ``capture`` are the test-mode crossings from the
host request bus to the collars' capture registers, which the layout flow
bounds to one pixel period. The repair after the clock tree closed them
(+1.566 ns in ``shift`` after routing). The ``ld_start`` broadcast, the
study's fourth class, did not show: its worst placed path had +1.299 ns (to
``u_loader3.out_valid``) and ``ld_abort`` +2.680 ns. So no RTL change was
made. On the signed-off 100 MHz top, with sign-off's SPEF, ``ld_start`` has
+2.002 ns (to ``u_engine3/edge_valid``, +2.141 ns to loader 0) and
``ld_abort`` +1.653 ns, where the release layout timed at 10.0 ns had missed
by 0.257 ns.

The first top finished at +0.188 ns setup and +0.149 ns hold by the flow's own
extraction, but the finish stage failed on one wiring fault, a met1 loop on a
reset buffer net after the routed repair::

   Loop net9341 met1 (400.89, 1099.73)
   finish: FAIL check_wiring found 1 faults

The route stage now routes every faulty net again from scratch before it
saves (``tools/route_hook.tcl`` reads the net names). On that layout the
fault went away with no DRC marker, and no later layout of either grade had
one.

Ports without data
------------------

The first early run of the new constraints gave the scan outputs an output
delay of 0.0 ns outside ``shift``. Sign-off's ``sdc`` check refused both that
(``[0, 0] ns as written ... (max above 0)``) and the new delays in ``shift``
without a port entry of that mode (``no [[timing.port]] gives output_ns``).
The scan outputs now keep 30% of their clock's period, the share of the shift
budget, and the top's configurations list every such port by mode. The early
runs of all four levels then passed.

The study's three classes on ports, at 10.0 ns, before and after (worst-path
excerpts of the signed-off 100 MHz top and the flat run with sign-off's SPEF):

=====================================  ===================  ==================  ==================
Class                                  Release layout,      100 MHz top         Flat run
                                       one-period bound
=====================================  ===================  ==================  ==================
``ahb_hreadyout`` in ``shift``         -0.985 ns            +24.806 ns          +24.806 ns
``ahb_hresp`` in ``shift``             -0.798 ns            +24.590 ns          +24.590 ns
``scan_out`` in ``func``               -0.881 ns            +0.966 ns           +0.928 ns
``scan_out`` in ``bist``, ``capture``  -0.881 ns            +0.966 ns           +0.992 ns
``ld_start`` broadcast (``func``)      -0.257 ns            +2.002 ns           not separated
=====================================  ===================  ==================  ==================

Spare cells
-----------

Both 100 MHz levels and the 80 MHz top carry spare cells (specification,
section Spare cells). On trial layouts in a separate build folder, before and
after:

=============  ==================  ==================  =====================
Level          Utilization         Setup (flow)        Hold (flow)
=============  ==================  ==================  =====================
partition      54.1% to 54.5%      +2.458 to +1.985    +0.149 to +0.160
top            15.4% to 15.6% of   +0.188 to +0.598    +0.149 to +0.152
               the rows
=============  ==================  ==================  =====================

The top's setup margin moves by a few tenths of a ns between runs that change
the placement, and one intermediate trial (spares at the top, none in the
partition) missed by 0.274 ns at ``u_engine1``'s scan output feed-through to
``scan_out[5]``. That trial was not kept, and no signed-off layout came near
it, but the 100 MHz top's margin is the smallest of the four levels.

Sign-off, first round
---------------------

The 100 MHz partition passed every check but ``record``, which had no row for
the new level yet, and passed again with ``--record``. The two tops failed:

::

   FAIL  crossings    22 of 23 items passed
         fail unlisted/bist: 15 crossings with no [[crossing]] entry: u_ahb_slave.host_wdata[20] (hclk)
         to u_sram_l2_b1.u_macro.din0[20] (pix_clk)
   FAIL  electrical   33 of 37 items passed
         fail slew/func/ss_100C_1v60: 4 pins over; worst antbuf20824/A 0.5055 ns (at most 0.5)

The 80 MHz top failed ``electrical`` alone, with two pins at 0.5038 ns
(``antbuf20574/A`` behind ``max_length18800``, a 370 um net). Slack passed at
both tops.

* Slew. The pins are inputs of antenna repeaters that the routed repair's own
  reroute inserts, and the repair judges them by its quick extraction only.
  The flow's full extraction gave that net 0.0978 pF where sign-off's gave
  0.1108 pF, 13% more. The route stage now extracts the routed top again in
  full after the repair, holds it to 0.44 ns (the SDC's 0.5 ns less 12%), and
  repeats the repair while a miss remains. The 80 MHz top found 21 pins over
  0.44 ns in the first round and none in the second, the 100 MHz top 15 and
  none. Setup and hold did not move by more than 1 ps.
* Crossing. The 100 MHz synthesis built some of the collars' port 0 input
  multiplexers from an ``o21ai`` and a ``nand2`` whose blocking needs
  ``bist_active`` on two inputs at once, so sign-off's structural search
  found a path from the host write data (``hclk``) to ``din0`` in ``bist``,
  where port 0 runs on ``pix_clk``. The multiplexer takes the BIST data there,
  and sign-off's equivalence check proves the netlist equal to the RTL, so the
  path is listed as a crossing of scheme ``other`` with that reason in the
  100 MHz top's configuration. The 80 MHz netlist has no such path.

Sign-off, second round
----------------------

=====================  ======  ==========  =========  =========  ========  =======  ============
Level                  Result  Setup (ns)  Hold (ns)  Power      IR drop   Util.    Die (um2)
=====================  ======  ==========  =========  =========  ========  =======  ============
``layer_engine_100``   PASS    +2.127      +0.157     18.52 mW   0.017%    54.5%    299,860
``brassica_car_100``   PASS    +0.596      +0.143     174.4 mW   0.297%    74.9%    5,039,466
``layer_engine``       PASS    +3.570      +0.145     14.82 mW   0.020%    54.3%    299,860
``brassica_car``       PASS    +1.994      +0.143     143.0 mW   0.244%    74.7%    5,039,466
=====================  ======  ==========  =========  =========  ========  =======  ============

The 80 MHz partition is release 1.0's layout byte for byte. The 80 MHz top's
setup slack rose from +1.516 ns at release 1.0 to +1.994 ns, because its
worst paths had been the one-period bounds on ports that carry no data. IR
drop is within the 1.0% and 2.0% shares at 6.25 mW a macro (5 mW at 80 MHz),
with the workload's activity at each grade's period.

The project's own checks on the 100 MHz final layouts and netlists, in the
same tree:

* flat timing of the top with four partitions, every mode, both corners: worst
  setup +0.709 ns (``capture``), worst hold +0.098 ns (``func`` at
  ff_n40C_1v95)
* SRAM pins in ``func`` and ``bist`` (estimates): worst input +4.879 ns in
  ``func`` and +1.994 ns in ``bist``, worst capture register +2.582 ns. The
  check first failed the 32 ``wmask0`` pins in ``bist`` as untimed, since BIST
  writes whole words and the case analysis holds them. It now counts pins
  that the timer sees held constant apart. An untimed pin that is not held
  still fails it, which a planted case (a false path to one address pin of the
  collar and SRAM fixture) shows.
* clock report: ``pix_clk`` in ``func`` at the top 1,381 sinks, 3.269 to
  5.549 ns (mean 5.291 ns) at ss. The partition's 2,634 sinks read 1.857 to
  1.898 ns here, where the report took the flow's own SPEF because sign-off's
  was older by date. With sign-off's SPEF in the release 1.1 run they read
  1.886 to 1.921 ns (skew 0.035 ns).
* scan shift and capture of all 20 chains in both simulators, the test
  protocol check and the four-state reset check: pass. The capture check first
  failed on the spare flops, which are in no chain. It now leaves out cells
  named as spares, and stops before simulating when a flop is in no chain. A
  planted case (the partition netlist with one more flop outside every chain)
  fails it.

CI on a clean clone
-------------------

The first run of ``.ci/run`` on a clean clone with an empty HOME (commit
47974ec) failed after 7 min 32 s, in the constraint check after placement of
the 100 MHz partition, which CI's early runs now build::

   check_place: FAIL func: check_setup: Warning: There are 10 unclocked register/latch pins.
   check_place: FAIL func: check_setup:   spare_east_dfrtp_1/CLK

The ten pins are the spare flops' clocks, tied low. The check now counts a
register whose clock pin the timer sees held constant apart, and a bad input
that deletes the pixel clock shows that other unclocked registers still fail
it. CI then passed at 60bf687 in 13 min 27 s, while the release run shared the
machine, and at baa3542 in 12 min 42 s.

Release 1.0 rebuilt from its commit
-----------------------------------

In a clean checkout of 7ddcceb, ``make finish-layer_engine views-layer_engine
gds-layer_engine finish-brassica_car gds-brassica_car`` gave both final DEFs
equal to release 1.0's byte for byte. The GDS files differ from release 1.0's
in their time stamps only: KLayout's layout comparison finds them identical.
Sign-off was not run at that commit, because its lock check now also sees the
100 MHz limits, which that commit lacks.

What was not run here
---------------------

The runs above used the working tree and its build folder. The release run
from a clean checkout is recorded in ``release_1_1.rst``. No ECO was needed at
either grade.
