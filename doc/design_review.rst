==========================
Brassica-CAR design review
==========================

The plan was checked against the requirements by working concrete cases
through it: sizes and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Rows R1 to R13 come from the review of the first plan and rows S1 to
S5 from the review of the revised plan. Row W1 checks a weak point that
release 1.0 listed from reading the documents. Rows V1 to V3 come from the
review of the 100 MHz speed grade, which runs ``pix_clk`` at 10.0 ns from the
RTL of release 1.0. Rows C1 to C5 come from the review of the release 1.2
clock plan, a trunk at both tops. Rows P1 to P4 and M1 to M5 come from the review of the
release 1.3 power plan, clock gating at the SRAM ports and the engine entries. Every fix below
is part of the Brassica-CAR specification
and the Brassica-CAR interface description.

Top testbench runs are named ``top +test=NAME`` and partition bench runs
``engine +test=NAME``. A result is entered once the run has been made.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A care area covering the whole tile needs length 512 and a right edge
       at column 2,048, which the record cannot hold. A +45 edge from column
       2,040 reaches 2,048 and, compared on ``x[10:4]``, inverts the line, and
       x = -1 aliases to pixel 2,047.
     - serious
     - Length field holds length - 1. Slope class 3 is a right-boundary edge
       at 2,048 that toggles nothing and counts for parity. x saturates at 0
       and 2,048 and the span compare uses all 12 bits.
     - engine ``+test=boundaries``, top ``+test=review``
     - pass (both simulators, commit 3fd2ad6)
   * - R2
     - With line 0 waiting 140 cycles after the tile strobe, a tile change
       breaks the 128-cycle insert rule and the rate falls to 1.277 Gpixel/s.
     - serious
     - The tile strobe comes with line 0's line strobe. The committed bank is
       taken at line 511's strobe and line 0 loads during line 511.
     - top ``+test=workload`` (two tiles back to back, rate across the
       boundary)
     - pass, 1.28 Gpixel/s (commit 3fd2ad6)
   * - R3
     - After ``hresetn`` alone the host side no longer knows which banks the
       pixel side renders, so a window write corrupts the running tile or a
       bank stays locked.
     - serious
     - Owned bits cross as levels through two-flop synchronizers. The commit
       is a four-phase handshake and the host side locks the bank from the
       commit write. Window accesses wait until the synchronizers refill.
     - top ``+test=resets_host``
     - pass (commit 3fd2ad6)
   * - R4
     - In March element (r0, w1) port 1 reads address A while port 0 writes A
       in the next cycle. The result is undefined in silicon and depends on
       the order of ``clk0`` and ``clk1`` in simulation.
     - serious
     - Port 1 reads only in port 0's read cycles and is deselected when port 0
       writes.
     - top ``+test=bist``, top ``+test=collisions`` (assertion in every run)
     - pass (commit 3fd2ad6)
   * - R5
     - BIST started with one bank rendering and the other committed: the next
       tile renders BIST's zeros, and strobes start the loaders on port 1
       during BIST.
     - serious
     - BIST start only while the pixel side is idle and owns no bank, else
       ERROR. Strobes during BIST are ignored and flagged. BIST ends with
       every bank released and any commit dropped.
     - top ``+test=bist``, top ``+test=errors``, top ``+test=review``
     - pass (commit 3fd2ad6)
   * - R6
     - Rows alternating R0 and MX need outer port 0 channels that the outline
       lacked (2,006 um stack against a 1,990 um die), the two macro columns
       face each other with no gap, and ``addr1[8:7]`` sit on the port 0 edge.
     - serious
     - Outer port 0 channels, a 60 um gap between the columns, ``addr1[8:7]``
       routed in the port 0 channels, outline about 2,450 x 2,090 um.
     - floorplan check, global route of the top
     - pass: floorplan check, and no global-route overflow on real tracks (top run record)
   * - R7
     - The line latency was stated as 10 where the table gave 9.
     - minor
     - ``L`` is defined at the receiver's sampling edge, so the table gives
       ``L`` = 10.
     - top ``+test=workload`` (``line_latency_cycles``)
     - pass, L = 10 (commit 3fd2ad6)
   * - R8
     - A registered ``scan_en`` at the partition boundary reaches the flops a
       cycle late in capture.
     - minor
     - Only functional partition ports are registered. ``scan_en`` gets a
       buffer tree.
     - scan shift and capture simulation on the netlist
     - shift: pass on both levels' final netlists, 20 chains; capture: pass on both levels in both simulators (scan capture record)
   * - R9
     - No kit cell meets the 0.04 ns slew limit of the SRAM address and mask
       pins.
     - minor
     - The pins are listed as macro pin exceptions with that reason, the
       constraints set a maximum transition, and the 0.5 ns margin is measured
       with the final drivers.
     - sign-off electrical check, SRAM pin slack report
     - pass: sign-off electrical check. SRAM pins +7.18 ns and capture
       +4.01 ns at release 1.0. In the release 1.1 run, 80 MHz top, inputs
       +6.569 ns (``func``) and +4.219 ns (``bist``), capture +4.035 ns.
       100 MHz top, inputs +4.879 ns (``func``) and +1.994 ns (``bist``),
       capture +2.582 ns. All are estimates (typical-only SRAM view).
   * - R10
     - A doubled or early tile strobe threw away the committed tile.
     - minor
     - A tile strobe before the active tile's line 511 strobe is ignored and
       flagged.
     - top ``+test=tile_edge_cases``
     - pass (commit 3fd2ad6)
   * - R11
     - After ``pix_rst_n`` alone the pixel side codes with the reset table
       while the registers hold another.
     - minor
     - The host side sends the whole configuration again when the pixel side
       leaves reset.
     - top ``+test=resets_pix``
     - pass (commit 3fd2ad6). An earlier failure on sign-off's netlist rendering was a
       testbench fault (top mutants record).
   * - R12
     - A reset of one domain cleared the running domain's end of a handshake
       between its clock edges.
     - minor
     - Each domain's reset reaches the other domain through a reset
       synchronizer there, on assertion and release.
     - top ``+test=resets_pix``, ``+test=resets_host``,
       ``+test=resets_both``
     - pass (commit 3fd2ad6). An earlier failure of ``+test=resets_pix`` on sign-off's netlist
       rendering was a testbench fault (top mutants record).
   * - R13
     - The locked cell ceilings are twice the estimates.
     - minor
     - None. The ceiling guards against runaway synthesis, whose settings
       alone move the count by half. The size target is met through
       ``ACTIVE_EDGES`` after trial synthesis.
     - trial synthesis cell count
     - done, 14,687 cells at 64 entries (trial synthesis record)
   * - S1
     - The first AHB transfer after ``hresetn`` was lost but answered OKAY.
     - serious
     - The address-phase registers have no reset and load whenever
       ``ahb_hready`` is 1. The data phase is held with wait states until the
       slave's synchronized reset and the ownership synchronizers have
       settled, then completes normally.
     - top ``+test=resets_host``
     - pass (commit 3fd2ad6)
   * - S2
     - A commit that came late dropped a whole tile's output and drew its
       polygons on the next tile.
     - serious
     - A committed bank is bound to the first tile strobe after it is taken.
       If line 0 is not prepared then, the tile renders empty with the
       underrun flag and the bank is released unused. A tile strobe with no
       bank renders empty too.
     - top ``+test=tile_edge_cases``, engine ``+test=flush``
     - pass (commit 3fd2ad6)
   * - S3
     - ``hresetn`` during a commit could hand over corrupted edge counts.
     - serious
     - Held data sit in holding registers without reset, loaded only while
       no transfer is in flight. Only request and acknowledge bits are reset.
       The pixel side takes the commit whole or not at all.
     - top ``+test=resets_host``, top ``+test=resets_both``
     - pass (commit 3fd2ad6)
   * - S4
     - After ``hresetn`` alone the pixel side's region table differed from the
       registers.
     - serious
     - The host side resends the configuration after either reset through a
       four-phase handshake. The pixel side applies it at the next accepted
       tile start, or at once while no tile is active.
     - top ``+test=resets_host``
     - pass (commit 3fd2ad6)
   * - S5
     - Scan capture with both clocks running gave phase-dependent results on
       port 0 paths, from ``hclk`` registers into collar registers that test
       mode puts on ``pix_clk``.
     - serious
     - Every capture pulses exactly one of the two clocks and holds the
       other. The scan protocol and the capture constraints state it.
     - scan shift and capture simulation on the netlist
     - protocol and capture constraints state it; capture with one clock pulsed passes on both levels in both simulators
   * - W1
     - An event raised in the pixel side's first cycles after ``pix_rst_n``,
       while the host side still shows ``STATUS[9]``, was said to be lost.
     - none
     - None needed. A toggle first changes 37.5 ns after the pixel side's
       running flag, which crosses through a synchronizer of the same depth,
       so the host side sees the pixel side running first or in the same
       cycle. The interface
       description was wrong and now gives this timing.
     - top ``+test=resets_pix`` (events around the pixel reset), four faults
       planted in copies of the RTL
     - pass on the frozen RTL in both simulators, each planted fault fails
       (reset window record)
   * - V1
     - With ``pix_clk`` at 10.0 ns, the bounds of one pixel period on ports
       that carry no data in a mode failed on the clock's insertion delay
       alone. ``ahb_hreadyout`` in ``shift`` missed by 0.985 ns, because
       ``hclk`` reaches its register at 6.17 ns and 18 cells take 4.82 ns.
       ``ahb_hresp`` in ``shift`` missed by 0.798 ns, and ``scan_out[4]`` in
       ``func``, ``bist`` and ``capture`` by 0.86 ns flat, launched at
       5.33 ns and crossing 2.4 mm (run record Pixel period of 10.0 ns on
       the release layouts).
     - serious
     - Each such port keeps an input or output delay from the mean arrival
       of its own clock. In ``shift`` the AHB, strobe and region ports keep
       their functional budgets, and outside ``shift`` the scan outputs keep
       30% of their clock's period. The sign-off configurations of the top
       list them as port entries of those modes. Bounds of one pixel period
       remain for the crossings and the resets only, and the test ports stay
       on the west edge.
     - sign-off's timing, sdc and constrained checks at both levels of the
       100 MHz grade, and the own flat timing check at 10.0 ns, with these
       ports in the worst-path excerpts
     - pass (release 1.1 run). Sign-off passes at both 100 MHz levels. At ss
       ``ahb_hreadyout`` has +24.806 ns and ``ahb_hresp`` +24.590 ns in
       ``shift``, and the scan outputs +0.966 ns in ``func``, ``bist`` and
       ``capture``. Flat, the scan outputs have +0.928 ns in ``func`` and
       +0.992 ns in ``bist`` and ``capture``, and the worst setup slack is
       +0.709 ns. ``ld_start`` has +2.002 ns and ``ld_abort`` +1.653 ns.
   * - V2
     - A 100 MHz partition that needs more area than the release outline had
       no rule for its growth. Grown in height past the lane pitch it would
       push the partition stack out of the top's core, and grown in width
       without a limit it would widen the top beyond its outline goal.
     - serious
     - The 100 MHz outline goals are locked at 315,000 um2 for the partition
       and 5,100,000 um2 for the top. The partition grows in height first, up
       to about 495 um, and then in width. The top keeps its height, lanes
       and channels and widens only by the partitions' added width and at
       most 15 um for its strips.
     - both sign-off runs of the 100 MHz grade (goal ``die_area_um2``),
       floorplan check
     - pass (release 1.1 run). ``die_area_um2`` is 299,860 um2 under
       315,000 and 5,039,466 um2 under 5,100,000. The partition kept the
       release outline, so neither level grew. The floorplan check passes
       (channels 24.48 um, pin sides, orientations, feed points, chains).
   * - V3
     - The layouts carried no spare cells, so a late fix could not be made in
       the metal layers alone.
     - minor
     - Both 100 MHz layouts and the 80 MHz top carry a planned spare set
       (Brassica-CAR specification, section Spare cells). The 80 MHz
       partition carries none, because its locked outline is 2,140 um2
       (about one row) under its goal, and its layout stays that of release
       1.0 byte for byte.
     - own spare check on each final layout, outline goals of all four levels
     - pass (release 1.1 run). The spare check passes on both 100 MHz
       layouts (10 clusters, 100 cells, 976 um2 in the partition, 17
       clusters, 170 cells, 1,659 um2 at the top) and on the 80 MHz top, and
       the 80 MHz partition carries none. All four levels meet their outline
       goals.
   * - C1
     - The skew and offset figures mixed in the OCV derate. On the 100 MHz
       worst path the strobe reference is the late-derated mean (5.306 ns)
       and the capture register the early-derated arrival (4.773 ns), and
       0.505 ns of the 0.533 ns between them is the 5% derate on 5.05 ns, so
       a 0.15 ns port offset was out of reach at any tree depth.
     - serious
     - Clock figures are nominal arrivals with every derate removed, the
       shared trunk credited, read by one script (the clock report's figures)
       on the release 1.1 tops for the baseline and on the new tops. The
       derate cost on port paths is what a shorter trunk gives back.
     - ``make own-check-clock-figures`` and ``make clock-figures-stage``,
       ``runs/clock_trunk.rst``
     - baseline recorded for both release 1.1 tops (commit d1240b2). The
       release 1.2 tops read by the same script: ``pix_clk`` means 3.667 and
       3.652 ns at ss, every skew and port register target met
       (``runs/clock_trunk.rst``, section Targets before and after).
   * - C2
     - A +1.0 ns setup target at 100 MHz cannot come from the clock
       structure alone. ``strobe_line`` to ``owned[*]`` has 10.0 - 0.4 - 6.0
       = 3.6 ns, of which the cone takes 1.83 ns and the ``sdfrtp_1`` setup
       0.64 ns, so a 4.0 ns mean leaves about +0.75 ns.
     - serious
     - The strobe input cone, the BIST data broadcast and the ``ld_start``
       broadcast are paths to fix at their cause, each with its placed
       report.
     - worst-path excerpts of the 100 MHz top and flat run in every mode
     - target met at the release 1.2 tops: sign-off +1.156 ns at the 100
       MHz top, own flat check +1.182 ns (release run of 7426ad4). The
       strobe cone is fixed at its cause: the tile sequencer's pin decode
       leaves the pins an input buffer, an AND and a multiplexer (proven
       equal to release 1.1's RTL), and the 100 MHz strobes stand at their
       release 1.1 positions from the floorplan on, +0.596 -> +1.156 ns. The
       BIST data broadcast (+0.709 -> +2.094 ns) and the ``ld_start``
       broadcast (+2.121 ns) owe their margin to the trunk's clocks. Placed
       and routed class reports before and after: ``runs/clock_trunk.rst``,
       sections Path classes and Pin decode.
   * - C3
     - Nothing measured the ``pix_clk`` branch of the port 0 clock muxes.
       ``func`` holds every ``u_gate_b`` output at 0, so its report counts
       1,381 of 1,717 ``pix_clk`` sinks, and the ``clk0`` pins and port 0
       registers on ``pix_clk`` (``bist``, ``shift``, ``capture``) appear in
       no figure.
     - serious
     - The clock figures report mean and skew in ``bist`` and ``capture``
       too, and hold each ``clk0`` pin and port 0 register within 0.3 ns of
       the mean of the clock that drives it in that mode. The trunk feeds
       each mux's two gates from drivers of their own, and the balance
       treats each side of each mux as a group.
     - clock figures and SRAM pin check of both new tops in every mode
     - baseline: +0.216 ns (``func``) and +0.209 ns (``bist``) at the 100
       MHz top, +0.775 ns (``func``) at the 80 MHz top. Release 1.2 tops:
       within 0.173 ns (100 MHz) and 0.095 ns (80 MHz) in every mode and
       corner.
   * - C4
     - The top balanced to a partition latency that sign-off does not see.
       The views gave the partitions' flops 1.77 ns at ss, where sign-off's
       parasitics put them later, so the flat run saw them later than the
       top was balanced to.
     - serious
     - The partitions' views are extracted with the kit's cut resistances
       and the rule file scaled per metal to sign-off's (their layouts
       unchanged), so that their insertion delay lies within 0.03 ns of
       sign-off's at each grade and corner. Without the derate the gap had
       been 0.020 to 0.031 ns; the earlier 1.88 and 1.82 ns included the 5%
       derate.
     - extraction comparison (``make extraction-compare-LEVEL``), the views'
       insertion delay against sign-off's parasitics, flat skew
     - the comparison on the release 1.1 layouts puts the views within
       0.003 ns of sign-off's with these settings (``runs/clock_trunk.rst``).
   * - C5
     - The clock power target could not be measured as written: power is
       made at tt with the workload activity, and release 1.1 recorded only
       block totals (143.0 and 174.4 mW), so "lower" had no baseline.
     - serious
     - One script splits each top's power at tt with the workload activity
       into clock cells, clock net switching, register clock pins and macro
       clock pins, run on both release 1.1 tops as the baseline.
     - ``make own-clock-power`` on all four tops (two grades, two releases)
     - baseline: 42.922 mW (80 MHz) and 49.308 mW (100 MHz) of clock
       network at the release 1.1 tops (``runs/clock_trunk.rst``). Release
       1.2 tops: 41.996 and 48.696 mW.
   * - P1
     - A gated SRAM port leaves its row open. The macro registers its chip
       select on the rising edge and keeps the word line on through the low
       phase, so a gate enabled by the select alone keeps port 1's row open
       after its last read. In March C- element 1 port 0 then writes the row
       that port 1 still holds, and in operation a later host write collides
       with the loader's last read.
     - serious
     - Each port's gate is enabled by its access or the access of the cycle
       before, registered on the port's own clock, so every burst ends with a
       closing edge. Port 1's flag is set in reset. Port 0's flag runs on the
       muxed clock, and a first-edge flag for each side of the mux passes
       the first edge after power-up, a reset or a switch.
     - ``make test-collar``: the closing-edge proof with every input free,
       the directed collar test (port 0 writes the row that port 1 read
       last) in both simulators at 12.5 and 10.0 ns, both failing on the
       select-only copy; top ``+test=bist`` at both periods
     - proof and test pass on the collar and fail on the copy (commit
       c40d698, ``runs/collar_gating_test.rst``); BIST 5,167 cycles at
       12.5 ns and 5,162 at 10.0 ns in both simulators
   * - P2
     - In ``capture`` the host request bus reached the port 0 gate's enable
       untimed: ``test_mode`` holds ``csb0`` but not the select, and
       ``host_en`` (``hclk``) would reach a gate on ``pix_clk``.
     - serious
     - The enable is taken after ``test_mode`` (the inverse of ``csb0``), and
       ``test_mode`` also opens the port 0 gate, so the enable is constant
       in test mode. The gate's enable pin joins the crossing endpoint lists
       wherever ``csb0`` is one.
     - sign-off's crossing check and the ``capture`` timing of both tops;
       the gate enables in the worst-path excerpts
     - crossings and slack pass at both tops in every mode (this release's
       sign-off runs)
   * - P3
     - The power timer may charge gated clock pins at the clock's rate, so
       neither sign-off's figure nor the project's split would show the
       saving.
     - serious
     - One gated net is checked first. Sign-off's power run defines no clock
       and takes the workload's rate on every pin. The timer with clocks
       defined keeps the clock's rate only before the first gate. The split
       deletes the clocks after finding the clock network and reads every
       pin back at the workload's rate.
     - ``make test-power-timer`` (a gate with four flops), the power split of
       all four tops
     - both figures take the workload's rate on gated pins (commit
       f947443 and later, ``runs/power_recovery.rst``)
   * - P4
     - The block target rested on a saving in the Liberty view only: the
       SRAM view charges the same energy on every clock edge, deselected or
       not, so the first target could pass with the engines and the top cut
       by only 28%.
     - serious
     - The block target is set on the engines and the top's own cells (at
       most 72%), and the SRAM figure is a Liberty-view estimate with a
       target of its own.
     - the power split of both grades in the release record
     - release run of de183aa: engines and own cells 33.460 and 42.198 mW
       (45.6% and 46.6%, target at most 72%), SRAMs' Liberty figure 0.444
       and 0.519 mW (target at most 15%); the top's own cells 14.214 and
       17.059 mW miss their target of not above release 1.2 (14.048 and
       16.514 mW), open (``runs/power_recovery.rst``, sections Results and
       Top's own cells)
   * - M1
     - The loader reads about 2,048 times a tile (reads in flight are
       repeated), not 512.
     - minor
     - Plan corrected. The SRAM target still holds.
     - the power split's SRAM figure
     - 0.444 mW (80 MHz) and 0.519 mW (100 MHz), 1.5% and 1.6% of release
       1.2's, in the release run of de183aa (``runs/power_recovery.rst``,
       section Results)
   * - M2
     - BIST cycle counts were not named for both periods.
     - minor
     - 5,167 cycles at 12.5 ns and 5,162 at 10.0 ns.
     - top ``+test=bist`` at both periods
     - pass, both simulators (``make bench-periods`` on commit c40d698)
   * - M3
     - "Every gate's test enable is ``scan_en``" would take in the port 0
       clock mux's gates, whose test enables are set otherwise.
     - minor
     - Only the new gates take ``scan_en``. The mux gates keep theirs.
     - the scan shift and capture checks of both levels
     - pass at both grades in both simulators (``runs/scan_capture.rst``)
   * - M4
     - 64 ``sdlclkp_4`` cells would add about two rows to the partition at
       54% and the outline may not grow.
     - minor
     - The gated registers lost their hold paths, so the partition's cells
       fell by 16,366 um2 as scan cells and the outline shrank to 1,200
       sites at 54%.
     - the partition's floorplan report and sign-off's size figures
     - core 552.00 x 476.00 um, 54.2% (80 MHz) and 54.7% (100 MHz) at the
       first routed pass
   * - M5
     - The kit's model drives ``dout`` unknown after every rising edge, so
       read data do not hold between reads.
     - minor
     - No logic and no check relies on read data between reads.
     - top bench and collar test read checks
     - pass
