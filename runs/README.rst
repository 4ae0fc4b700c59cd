Runs
====

One row for every run that decided something. Slack figures are at
ss_100C_1v60 in ``func`` unless the record says otherwise. A record of each run
sits beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial synthesis, 64 entries
     - layer_engine
     - synthesis
     - +0.43
     - 0
     - not timed
     - not run
     - not run
     - 127,006 (cells)
     - trial_synthesis.rst
   * - first placement with scan
     - layer_engine
     - global placement
     - +3.33
     - 0
     - -0.17 (no repair yet)
     - 10 tracks on 9 edges
     - not run
     - 310,798 (core)
     - layer_engine_placement.rst
   * - first pass to GDS and sign-off
     - layer_engine
     - sign-off (FAIL on structure:unread_input only)
     - +3.84
     - 0
     - +0.12
     - 0
     - 0
     - 310,798 (core)
     - layer_engine_first_pass.rst
   * - 54% utilization, sign-off
     - layer_engine
     - sign-off PASS
     - +3.57
     - 0
     - +0.14
     - 0
     - 0
     - 293,840 (core)
     - layer_engine_signoff_pass.rst
   * - top sign-off run 1
     - brassica_car
     - sign-off FAIL (hold, antenna, crossings, electrical, gatesim, mutants, record)
     - +2.30
     - 0
     - -1.31
     - 0 (2,104 over adjusted capacity)
     - 0
     - 4,945,255 (core)
     - brassica_car_first_pass.rst
   * - top sign-off run 2
     - brassica_car
     - sign-off FAIL (gatesim, crossings, electrical, record)
     - +2.31
     - 0
     - +0.075
     - 0 (2,764 over adjusted)
     - 0
     - 4,945,255 (core)
     - brassica_car_first_pass.rst
   * - top sign-off run 3
     - brassica_car
     - sign-off FAIL (clocks, stale pending row, record)
     - +2.86
     - 0
     - +0.085
     - 0 (6,888 over adjusted)
     - 0
     - 4,945,255 (core)
     - brassica_car_first_pass.rst
   * - top sign-off run 4
     - brassica_car
     - sign-off FAIL (record, stale pending row)
     - +1.52
     - 0
     - +0.150
     - 0 (5,252 over adjusted)
     - 0
     - 4,945,255 (core)
     - brassica_car_first_pass.rst
   * - top sign-off, recorded
     - brassica_car
     - sign-off PASS
     - +1.52
     - 0
     - +0.150
     - 0 (5,252 over adjusted)
     - 0
     - 4,945,255 (core)
     - excerpts/brassica_car_signoff.txt
   * - make signoff, clean checkout
     - both
     - sign-off PASS at both levels, own checks pass
     - +1.52
     - 0
     - +0.14
     - 0
     - 0
     - 5,039,466 (top die)
     - make_signoff.rst
   * - ECO stage, null and forced hold trial
     - layer_engine
     - ECO on the routed database
     - +3.57
     - 0
     - +0.145 (trial: +0.247)
     - 0
     - 0
     - 293,844 (core)
     - eco_stage.rst
   * - scan capture check
     - both
     - final netlists, capture simulation
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - scan_capture.rst
   * - trial synthesis of the top, before the loader fix
     - brassica_car
     - synthesis
     - -2.02
     - -12.20
     - not timed
     - not run
     - not run
     - 8,045 cells
     - trial_synthesis.rst
   * - trial synthesis of the top, after the loader fix
     - brassica_car
     - synthesis
     - +0.70
     - 0
     - not timed
     - not run
     - not run
     - 8,043 cells
     - trial_synthesis.rst
   * - partition mutants, first draw (28 of 30 after the bench changes)
     - layer_engine
     - RTL, mutant check
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - engine_mutants.rst
   * - top mutants, first run: stopped with no mutant on (bench fault)
     - brassica_car
     - RTL, mutant check
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - top_mutants.rst
   * - top mutants, 23 of 30 then 29 of 30 after the bench changes
     - brassica_car
     - RTL, mutant check
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - top_mutants.rst
   * - crossing endpoint lists, synthesis reading them (trial)
     - brassica_car
     - sign-off FAIL (crossings, slack, sdc, drc, record)
     - -2.93
     - -4.47
     - +0.14
     - 0
     - 1
     - 205,890 (cells)
     - exception_census.rst
   * - crossing endpoint lists, layout flow reading them (trial)
     - brassica_car
     - sign-off FAIL (electrical, record)
     - not kept
     - not kept
     - not kept
     - 0
     - 0
     - 198,240 (cells)
     - exception_census.rst
   * - crossing lists for sign-off only, bounds in the flow
     - brassica_car
     - sign-off FAIL (record: 9,038 excepted endpoints)
     - +1.52
     - 0
     - +0.15
     - 0
     - 0
     - 194,040 (cells)
     - exception_census.rst
   * - crossing lists by receiving clock, sign-off timing checks
     - brassica_car
     - sign-off PARTIAL (exceptions, sdc, crossings, slack pass)
     - +1.52
     - 0
     - +0.15
     - not run
     - not run
     - same layout
     - exception_census.rst
   * - scan capture, new bench
     - both
     - final netlists, both simulators
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - scan_capture.rst
   * - scan capture with the release 1.3 clock gates, both grades
     - both
     - final netlists, both simulators
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - scan_capture.rst
   * - test protocol check
     - brassica_car
     - final netlists, both simulators
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - release_1_0.rst
   * - worst paths, every mode, ss and ff
     - both, and flat
     - final layouts
     - +1.52 (top), +3.57 (partition)
     - 0
     - +0.065 by the layout tool's timer
     - not run
     - not run
     - not applicable
     - worst_paths.rst
   * - hand-off constraints, check and comparison
     - both
     - hand-off folder
     - see record
     - 0
     - see record
     - not run
     - not run
     - not applicable
     - handoff_constraints.rst
   * - release candidate ab0f58c, make signoff, make handoff, CI
     - both
     - sign-off PASS, both levels; CI FAIL (early constraint run of the top)
     - +1.52 (top), +3.57 (partition)
     - 0
     - +0.15 (top), +0.14 (partition)
     - 0
     - 0
     - 5,039,466 (top die)
     - release_1_0.rst
   * - second candidate d441b50, make signoff (stopped in the own checks), CI
     - both
     - sign-off PASS, both levels; CI passed
     - +1.52 (top), +3.57 (partition)
     - 0
     - +0.15 (top), +0.14 (partition)
     - 0
     - 0
     - 5,039,466 (top die)
     - release_1_0.rst
   * - release 1.0, make signoff and make handoff
     - both
     - sign-off PASS, both levels
     - +1.52 (top), +3.57 (partition)
     - 0
     - +0.15 (top), +0.14 (partition)
     - 0
     - 0
     - 5,039,466 (top die)
     - release_1_0.rst
   * - events around the pixel reset, top bench on the frozen RTL and final
       netlists, planted faults
     - brassica_car
     - RTL and netlist simulation, sign-off function checks PASS
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - reset_window_events.rst
   * - make signoff, fresh clone of 77dbe74 (reset window cases)
     - both
     - sign-off PASS, both levels
     - +1.52 (top), +3.57 (partition)
     - 0
     - +0.15 (top), +0.14 (partition)
     - 0
     - 0
     - 5,039,466 (top die)
     - reset_window_events.rst
   * - make signoff at bf2437f (netlist bench, model time literal)
     - both
     - sign-off FAIL (top mutants: model not read)
     - +1.52 (top), +3.57 (partition)
     - 0
     - +0.15 (top), +0.14 (partition)
     - 0
     - 0
     - 5,039,466 (top die)
     - reset_window_events.rst
   * - make signoff at e42f12b
     - both
     - sign-off PASS, both levels; top bench on netlists 12 of 12
     - +1.52 (top), +3.57 (partition)
     - 0
     - +0.15 (top), +0.14 (partition)
     - 0
     - 0
     - 5,039,466 (top die)
     - reset_window_events.rst
   * - CI on e7705dd (bench comment read as a pragma), then on 9a352e8
     - both
     - CI FAIL (top bench did not build), then CI passed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - reset_window_events.rst
   * - top bench of 965455d at pixel periods of 10.0 and 11.25 ns, Verilator
     - brassica_car
     - RTL simulation FAIL (workload at both periods, resets_pix at 11.25 ns)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - bench_pixel_period.rst
   * - top bench at pixel periods of 10.0, 11.25 and 12.5 ns, both benches,
       protocol and capture checks at 10.0 ns, sign-off function checks
     - both
     - RTL and netlist simulation, sign-off function checks PASS
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - bench_pixel_period.rst
   * - what-if, release layouts timed at a 10.0 ns pixel period
     - both and flat
     - timing of the routed layouts only
     - -0.985 (top and flat, shift), -0.881 (top, func), +1.446 (partition)
     - -2.903 (top, func)
     - +0.065 (top), +0.145 (partition)
     - not run
     - not run
     - 5,039,466 (top die)
     - pixel_10ns_what_if.rst
   * - make signoff, fresh clone of c234825 (bench for any pixel period)
     - both
     - sign-off PASS, both levels; final DEFs equal to release 1.0
     - +1.52 (top), +3.57 (partition)
     - 0
     - +0.15 (top), +0.14 (partition)
     - 0
     - 0
     - 5,039,466 (top die)
     - bench_pixel_period.rst
   * - first partition at 10.0 ns, release outline
     - layer_engine (100 MHz)
     - finish
     - +2.458 (flow)
     - 0
     - +0.149 (flow)
     - 0
     - 0
     - 299,860 (die)
     - speed_grade_100mhz.rst
   * - first top at 10.0 ns
     - brassica_car (100 MHz)
     - finish FAIL (one wiring fault); placed report -0.735 in shift and capture
     - +0.188 (flow)
     - 0
     - +0.149 (flow)
     - 0
     - 0
     - 5,039,466 (die)
     - speed_grade_100mhz.rst
   * - early constraint runs, ports without data
     - all four levels
     - early sign-off FAIL (sdc), then PARTIAL with every judged check passed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - speed_grade_100mhz.rst
   * - spare cell trials
     - both levels (100 MHz)
     - finish
     - +1.985 (partition), +0.598 (top), flow
     - 0
     - +0.160, +0.152 (flow)
     - 0
     - 0
     - 54.5% partition utilization
     - speed_grade_100mhz.rst
   * - sign-off, first round
     - all four levels
     - partition 100 MHz PASS (after --record); tops FAIL (electrical; crossings at 100 MHz)
     - +2.127 (partition), slack PASS at both tops
     - 0
     - +0.157 (partition)
     - 0
     - 0
     - 5,039,466 (top die)
     - speed_grade_100mhz.rst
   * - sign-off, second round
     - all four levels
     - SIGNOFF PASS at every level
     - +0.596 (top 100 MHz), +1.994 (top 80 MHz), +2.127, +3.570 (partitions)
     - 0
     - +0.143, +0.143, +0.157, +0.145
     - 0
     - 0
     - 5,039,466 (top die), 299,860 (partition die)
     - speed_grade_100mhz.rst
   * - release 1.1: make signoff and make handoff, clean checkout of 27b244b, --release at 100 MHz
     - all four levels
     - SIGNOFF PASS at every level and --release PASS at both 100 MHz levels, own checks pass
     - +0.596 (top 100 MHz), +1.994 (top 80 MHz)
     - 0
     - +0.143 (both tops)
     - 0
     - 0
     - 5,039,466 (top die), 299,860 (partition die)
     - release_1_1.rst
   * - confirmation, clean checkout of 0efb3a6, --release at all four levels
     - all four levels
     - SIGNOFF PASS and --release PASS at every level; final DEFs equal the release run's
     - as above
     - 0
     - as above
     - 0
     - 0
     - as above
     - release_1_1.rst
   * - own checks of the 100 MHz grade, first run
     - both levels (100 MHz)
     - FAIL: scan capture (spare flops in no chain), SRAM pins (32 ``wmask0`` pins held in ``bist``)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - speed_grade_100mhz.rst
   * - CI on a clean clone, empty HOME
     - all
     - FAIL at 47974ec (constraint check on the spare flops' clocks), then pass at 60bf687 and baa3542
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - speed_grade_100mhz.rst
   * - release 1.0 rebuilt from 7ddcceb
     - both (80 MHz)
     - GDS; final DEFs equal to release 1.0's, GDS layouts identical
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 5,039,466 (top die)
     - speed_grade_100mhz.rst
   * - clock figures and power split of the release 1.1 tops (baseline)
     - both tops, both grades
     - final layouts, sign-off's SPEF
     - +0.596 (100 MHz, unchanged)
     - 0
     - +0.143
     - not run
     - not run
     - 5,039,466 (top die)
     - clock_trunk.rst
   * - first trunk (buffer nodes, one tap a region), 100 MHz
     - brassica_car (100 MHz)
     - tree stage; routed: -0.103 setup, 169 slew misses
     - -0.103 (layout tool)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 5,039,466 (top die)
     - clock_trunk.rst
   * - second trunk (inverters, balance on global routes, routed balance), de86ed5
     - brassica_car (100 MHz)
     - final; pix_clk mean 3.695 ns, skew 0.308 ns
     - +0.138 (layout tool)
     - 0
     - not recorded
     - not recorded
     - 0
     - 5,039,466 (top die)
     - clock_trunk.rst
   * - repair margins and port 0 register placement, 3ff8568
     - both tops
     - final
     - +0.859 (100 MHz), +1.529 (80 MHz), layout tool
     - 0
     - not recorded
     - not recorded
     - 0
     - 5,039,466 (top die)
     - clock_trunk.rst
   * - trunk nets renamed, sign-off of both trunk tops, ec5425f
     - both tops
     - full sign-off: FAIL on record (both) and crossings (80 MHz), every other check passed
     - +1.069 (100 MHz), +1.656 (80 MHz)
     - 0
     - +0.120, +0.053
     - 0
     - 0
     - 207,680 and 198,952 (cells)
     - clock_trunk.rst
   * - balance with in-place delays, clkbuf_1 left out, four rounds (not kept)
     - both tops
     - final; 100 MHz pix_clk skew 0.200 ns
     - +0.541 (100 MHz), +1.721 (80 MHz), layout tool
     - 0
     - +0.537, +0.406 (ss)
     - not recorded
     - not recorded
     - 5,039,466 (top die)
     - clock_trunk.rst
   * - same, measured sets priced by their measurement (not kept)
     - both tops
     - final; 100 MHz pix_clk skew 0.179 ns
     - +0.459 (100 MHz), +1.899 (80 MHz), layout tool
     - 0
     - +0.193, +0.219 (ss)
     - not recorded
     - not recorded
     - 5,039,466 (top die)
     - clock_trunk.rst
   * - routed tree repair of the layout tool on ec5425f's routed 100 MHz top (probe, not kept)
     - 100 MHz top
     - route; one round of 61 cell changes taken back, pix_clk skew 441.9 ps by its own measure
     - +0.859, layout tool
     - 0
     - +0.092 (ff)
     - not recorded
     - 0
     - 5,039,466 (top die)
     - clock_trunk.rst
   * - balance ahead of the routed repairs inside the route stage (failed)
     - 100 MHz top
     - final; repairs chased phantom misses after the constraints were read again (-2.510 ns setup, -2.592 ns hold)
     - +0.098, layout tool
     - 0
     - +0.383 (ss)
     - not recorded
     - 0
     - 5,039,466 (top die)
     - clock_trunk.rst
   * - balance stage ahead of the routed repairs, three rounds
     - 100 MHz top
     - final; pix_clk skew 0.356 ns, hclk 0.139 ns (flow extraction)
     - +1.170, layout tool
     - 0
     - +0.531 (ss)
     - not recorded
     - 0
     - 5,039,466 (top die)
     - clock_trunk.rst
   * - same, in-place delay table, four rounds, measured sets (not kept)
     - 100 MHz top
     - final; pix_clk skew 0.165 ns (flow extraction)
     - +0.562, layout tool
     - 0
     - +0.524 (ss)
     - not recorded
     - 0
     - 5,039,466 (top die)
     - clock_trunk.rst
   * - nominal table, four rounds, measured sets
     - 100 MHz top
     - final; sign-off slack check
     - +0.990
     - 0
     - +0.136
     - not recorded
     - 0
     - 5,039,466 (top die)
     - clock_trunk.rst
   * - and the best measured set back after the last round
     - both tops
     - final; sign-off slack check; skew 0.268 ns (100 MHz)
     - +0.999 (100 MHz), +1.670 (80 MHz)
     - 0
     - +0.136, +0.106
     - not recorded
     - 0
     - 5,039,466 (top die)
     - clock_trunk.rst
   * - and the hold delays trimmed (kept, f93247a)
     - both tops
     - full sign-off PASS at both; every clock target met
     - +1.072 (100 MHz), +1.670 (80 MHz)
     - 0
     - +0.136, +0.106
     - not recorded
     - 0
     - 207,548 and 199,055 (cells)
     - clock_trunk.rst
   * - driver tree for the pixel reset (not kept)
     - both tops
     - final; sign-off slack check
     - +1.333 (100 MHz), +2.118 (80 MHz)
     - 0
     - +0.060, +0.147
     - not recorded
     - not run
     - 5,039,466 (top die)
     - clock_trunk.rst
   * - and a driver tree for the load abort (not kept)
     - both tops
     - full sign-off FAIL on slew at the trees' nodes (0.85 and 1.14 ns)
     - +1.201 (100 MHz), +2.305 (80 MHz)
     - 0
     - +0.121, +0.114
     - not recorded
     - not run
     - 5,039,466 (top die)
     - clock_trunk.rst
   * - and release 1.1's pins from a table (not kept)
     - both tops
     - sign-off slack check FAIL in capture (100 MHz)
     - -1.451 (100 MHz, capture), +1.655 (80 MHz)
     - not recorded
     - +0.111, +0.100
     - not recorded
     - not run
     - 5,039,466 (top die)
     - clock_trunk.rst
   * - driver trees with the nodes' layers kept at every routing step (not kept)
     - both tops
     - full sign-off FAIL on slew at the trees' nodes (0.52 and 0.75 ns)
     - +0.623 (100 MHz), +1.929 (80 MHz)
     - 0
     - +0.115, +0.114
     - not recorded
     - not run
     - 5,039,466 (top die)
     - clock_trunk.rst
   * - release 1.2 run of 0968556: make signoff, make handoff, --release at both tops
     - all four levels
     - SIGNOFF PASS at every level, --release PASS at both tops; final DEFs equal to ec5425f's layouts
     - +1.069 (100 MHz top), +1.656 (80 MHz top)
     - 0
     - +0.120, +0.053
     - 0
     - 0
     - 5,039,466 (top die)
     - release_1_2.rst
   * - CI on a clean clone of 0968556, and of 326328d, empty HOME
     - all
     - pass, 788 s and 732 s
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - release_1_2.rst
   * - release 1.1 rebuilt from 0efb3a6
     - all four levels
     - final DEFs equal to release 1.1's
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 5,039,466 (top die)
     - release_1_2.rst
   * - release 1.2 run of 4d30f0c: make signoff, make handoff, --release at both tops
     - all four levels
     - SIGNOFF PASS at every level, --release PASS at both tops; final DEFs equal to the balance-stage layouts
     - +1.072 (100 MHz top), +1.670 (80 MHz top)
     - 0
     - +0.136, +0.106
     - not recorded
     - 0
     - 5,039,466 (top die)
     - release_1_2.rst
   * - CI on a clean clone of 11ef27f, and of 0c68795, empty HOME
     - all
     - pass, 1174 s on a shared machine and 842 s
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - release_1_2.rst
   * - both tops with every pin from release 1.1's table in the floorplan
       (not kept)
     - both tops
     - sign-off slack and electrical checks
     - +0.637 (100 MHz, ``capture``), +2.468 (80 MHz)
     - 0
     - +0.114, +0.093
     - not recorded
     - 0
     - 5,039,466 (top die)
     - clock_trunk.rst
   * - the same 100 MHz top, routed repair at ten times the default price of
       slack (not kept)
     - brassica_car_100mhz
     - sign-off slack and electrical checks
     - +0.637 (``capture``)
     - 0
     - +0.114
     - not recorded
     - 0
     - 5,039,466 (top die)
     - clock_trunk.rst
   * - the same 100 MHz top, every repair at that price (not kept)
     - brassica_car_100mhz
     - sign-off slack and electrical checks; electrical failed (slew
       0.736 ns, ``pix_rst_n`` without its port buffer)
     - +0.717
     - 0
     - +0.098
     - not recorded
     - 0
     - 5,039,466 (top die)
     - clock_trunk.rst
   * - both tops, pins moved to release 1.1's in the balance stage, full
       sign-off
     - both tops
     - SIGNOFF PASS at 100 MHz; at 80 MHz every check but the record, which
       held the earlier setup figure
     - +1.072 (100 MHz), +1.379 (80 MHz)
     - 0
     - +0.136, +0.106
     - not recorded
     - 0
     - 5,039,466 (top die)
     - clock_trunk.rst
   * - 100 MHz top, hold trim down to a plain buffer, full sign-off
     - brassica_car_100mhz
     - SIGNOFF PASS
     - +1.075
     - 0
     - +0.136
     - not recorded
     - 0
     - 5,039,466 (top die)
     - clock_trunk.rst
   * - both tops, synthesis given the strobes 1.5 ns later than their budget
       (not kept)
     - both tops
     - sign-off slack and electrical checks
     - +0.577 (100 MHz), +0.916 (80 MHz)
     - 0
     - +0.138, +0.150
     - not recorded
     - 0
     - 5,039,466 (top die)
     - clock_trunk.rst
   * - both tops, pin decode in the tile sequencer, pins of the pin placer
       (not kept at 100 MHz)
     - both tops
     - sign-off slack and electrical checks
     - +0.938 (100 MHz), +1.301 (80 MHz)
     - 0
     - +0.140, +0.125
     - not recorded
     - 0
     - 5,039,466 (top die)
     - clock_trunk.rst
   * - both tops, pin decode and the strobes from the table in the floorplan
       (not kept at 80 MHz)
     - both tops
     - sign-off slack and electrical checks; 80 MHz electrical failed (scan
       enable slew 0.536 ns)
     - +1.156 (100 MHz), +0.999 (80 MHz)
     - 0
     - +0.072, +0.068
     - not recorded
     - 0
     - 5,039,466 (top die)
     - clock_trunk.rst
   * - 100 MHz top, pin decode and the strobes from the table, full sign-off
     - brassica_car_100mhz
     - every check but crossings (two entries that the new netlist no longer
       matches), record (excepted endpoints) and DRC and LVS, which found no
       partition report in that build folder
     - +1.156
     - 0
     - +0.072
     - not recorded
     - 0
     - 5,039,466 (top die)
     - clock_trunk.rst
   * - release 1.2 run of 6fc7d23: make signoff, make handoff, --release at both tops
     - all four levels
     - SIGNOFF PASS at every level, --release PASS at both tops; final DEFs equal to the working layouts, every pin at release 1.1's position
     - +1.075 (100 MHz top), +1.379 (80 MHz top)
     - 0
     - +0.136, +0.106
     - not recorded
     - 0
     - 5,039,466 (top die)
     - release_1_2.rst
   * - release 1.2 run of 7426ad4 (pin decode): make signoff, make handoff,
       --release at both tops
     - all four levels
     - SIGNOFF PASS at every level, --release PASS at both tops; final DEFs
       equal to the kept pin-decode layouts, every pin at release 1.1's
       position
     - +1.156 (100 MHz top), +1.301 (80 MHz top)
     - 0
     - +0.072, +0.125
     - not recorded
     - 0
     - 5,039,466 (top die)
     - release_1_2.rst
   * - CI on a clean clone of 9057f6e, of b1f8d39 and of fd76b60, empty HOME
     - all
     - pass, 773 s, 801 s and 768 s
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - release_1_2.rst
   * - CI on a clean clone of 888e463, and of 8fa4ce7, empty HOME
     - all
     - pass, 764 s and 806 s
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - release_1_2.rst
   * - power split of the release 1.2 layouts (release run of 7426ad4), both
       grades, and the power timer check on one clock gate
     - all
     - power at tt_025C_1v80 with the workload: engine 14.824 / 18.518 mW,
       engines and the top's own cells 73.343 / 90.585 mW, SRAMs 28.859 /
       33.277 mW, block 142.202 / 173.862 mW, as sign-off
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - power_recovery.rst
   * - collar clock gates: closing-edge proof and collar test on a8f513d and
       on a select-only copy
     - brassica_car
     - proof and RTL simulation, test passes on the collar, proof fails
       port0_closing_edge on it, both fail on the copy
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - collar_gating_test.rst
   * - clock gates in the trees, first pass: capture registers of the
       collars gated as well (not kept)
     - brassica_car (80 MHz)
     - clock tree; registers behind the capture gates up to 1.8 ns late in
       one pass, their taps up to 0.5 ns late and the mean arrival at the
       top's registers 4.2 ns in the next (target at most 4.0 ns)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
     - power_recovery.rst
   * - partition trees below the gates, 80 MHz: each gate at the centre of
       its registers, one cluster below it (kept), against a gate driving its
       registers alone, one buffer below each entry gate and larger clusters
       in the root tree (not kept)
     - layer_engine (80 MHz)
     - clock tree; insertion at ss 2.08 ns kept (2.28 ns before, release 1.2
       1.80 ns); 2.00 ns with 0.33 ns of slew at tt (limit 0.15 ns), 2.14 ns
       and 2.12 ns
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - 552.00 x 476.00 (core)
     - power_recovery.rst
   * - top balanced below the engines: 0.18 ns (kept at both grades), 0.22
       and 0.26 ns at 100 MHz (not kept)
     - brassica_car (both grades)
     - balance; mean arrival of ``pix_clk`` at the top's registers in the
       layout database 4.082, 4.294 and 4.019 ns at 100 MHz (0.26 ns left
       0.323 ns of skew)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - 2,316.10 x 2,116.16 (top die)
     - power_recovery.rst
   * - sign-off of the gated layouts, all four levels (a28a496 and before);
       one m4.7 marker at the 100 MHz top, then the finish stage's metal hole
       step
     - all four levels
     - SIGNOFF PASS at every level after the metal hole step (drc failed
       once at the 100 MHz top, a clock leaf net's met4 loop around 0.18 um2)
     - +1.913 (80 MHz top), +1.104 (100 MHz top)
     - 0
     - +0.096 (80 MHz top), +0.131 (100 MHz top)
     - not recorded
     - 1 m4.7 marker, then 0
     - 2,316.10 x 2,116.16 (top die), 557.52 x 481.44 (partition die)
     - power_recovery.rst
   * - 100 MHz top balanced 0.15 ns and 0.12 ns below its engines, against
       0.18 ns (b685002): flat clock figures with sign-off's parasitics
     - brassica_car (100 MHz)
     - finish and sign-off (``--only slack``; 0.15 ns also in full, all
       checks of the level passing); with 0.18 ns the engines' scan chain
       end on ``scan_out[14]`` lay +0.159 ns from the top's mean (limit
       0.15 ns); 0.12 ns: mean 4.162 ns (limit 4.0 ns), not kept; 0.15 ns:
       mean at most 3.963 ns, chain end +0.147 ns, skew 0.239 ns, port 0
       within 0.139 ns, flat skew 0.298 ns (kept)
     - +1.103 (0.18 ns), +1.185 (0.12 ns), +1.114 (0.15 ns)
     - 0
     - +0.131, +0.097, +0.080
     - not recorded
     - 0 (0.15 ns)
     - 2,316.10 x 2,116.16 (top die)
     - power_recovery.rst
   * - host-side clock gates (trial 287b974, reverted): seven gates on the
       registers that load on a host write or a transfer, then a diode
       beside every trunk cell input (not kept)
     - brassica_car (both grades)
     - finish; sign-off's bench, coverage, mutants, structure and
       equivalence pass (80 MHz), crossings fail (a host bus path through
       the scan bypass changed); own cells 12.594 mW (80 MHz) and 15.365 mW
       (100 MHz); at 100 MHz the antenna repair moved the pixel trunk's root
       net to met3 (798 um off met4 and met5 with the diodes), flat mean
       arrival 4.191 ns
     - +0.983 (100 MHz top, sign-off slack only)
     - 0
     - +0.113 (100 MHz top)
     - not recorded
     - not run
     - 2,316.10 x 2,116.16 (top die)
     - power_recovery.rst
   * - release 1.3 run of de183aa: make signoff, make handoff, --release at
       all four levels
     - all four levels
     - SIGNOFF PASS at every level (make signoff 96 min 8 s); make handoff
       failed on three rows (SRAM derate of the widest corner in every file;
       one row 8.7 ps apart between two timers), made again at 23db2b2
     - +1.114 (100 MHz top), +1.913 (80 MHz top), +1.041 and +1.924 flat
     - 0
     - +0.080, +0.096 (tops)
     - not recorded
     - 0
     - 2,316.10 x 2,116.16 (top die), 557.52 x 481.44 (partition die)
     - release_1_3.rst
   * - release 1.2 rebuilt from 7426ad4 (clean checkout, empty build folder
       and HOME)
     - all four levels
     - finish of every level, exit 0 (4 min 36 s and 6 min 6 s)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - release_1_3.rst
   * - CI on a clean clone of 64c261e, empty HOME, while the release run
       shared the machine
     - all
     - failed: the top bench's Verilator runs took 49 s against their 40 s
       budget; every test passed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - release_1_3.rst
   * - CI on clean clones of cf7dbb4, 4a5c063 and 8fa7834, empty HOME, the
       machine otherwise idle
     - all
     - cf7dbb4 failed the top bench's 40 s budget (40.4 s of wall time);
       4a5c063 failed the reset check's fail case (its simulation lacked the
       cell models that the clock gate wrapper needs); 8fa7834 passed in
       957 s, the bench budget a listed miss at 40.3 s of processor time
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - release_1_3.rst
   * - hand-off writer on OpenSTA in place of the layout tool (80 MHz, not
       kept)
     - brassica_car (80 MHz)
     - hand-off check and comparison: the func tt_025C_1v80 setup row agreed
       to 0.0 ps, but its hold read 17.2 ps above sign-off's (5 ps allowed),
       where the kept writer agrees on hold and is 8.7 ps off on setup
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - release_1_3.rst
   * - 80 MHz partition signed off again on its re-streamed GDS, then the
       80 MHz top's --release repeated (release build of de183aa)
     - layer_engine, brassica_car (80 MHz)
     - SIGNOFF PASS (316 s), then --release SIGNOFF PASS (840 s); the first
       --release of the top had failed levels, lvs and record, since the
       partition's run named the earlier stream
     - +3.851 (partition), +1.913 (top)
     - 0
     - +0.141, +0.096
     - not recorded
     - 0
     - 557.52 x 481.44, 2,316.10 x 2,116.16
     - release_1_3.rst
   * - CI on a clean clone of 06ba290, empty HOME
     - all
     - pass, 920 s (bench budget within 40 s or a listed miss)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - release_1_3.rst
   * - 72a6c84 rebuilt on this machine, 80 MHz
     - brassica_car
     - finish
     - +1.755 (flow)
     - 0
     - +0.466 (flow)
     - not recorded
     - 0
     - 2,316.10 x 2,116.16
     - host_crossing_mends.rst
   * - mended RTL (87eb41e), flow of 72a6c84
     - brassica_car, both grades
     - finish
     - +0.406 and +0.935 (flow)
     - 0
     - +0.647 and +0.387 (flow)
     - not recorded
     - 0
     - 2,316.10 x 2,116.16
     - host_crossing_mends.rst
   * - trunk input diodes, delay cells behind the taps (fb19529)
     - brassica_car, both grades
     - finish; 100 MHz sign-off slack, electrical
     - +0.500 (flow, 80 MHz); -1.427 in capture (sign-off, 100 MHz)
     - -8.935 (100 MHz)
     - +0.100 (flow); +0.225 (flow)
     - not recorded
     - 0
     - 2,316.10 x 2,116.16
     - host_crossing_mends.rst
   * - delay cells in front of the taps again, balance diodes (3c23d19)
     - brassica_car, both grades
     - finish; sign-off slack, electrical
     - +0.392 (80 MHz); -0.503 in capture (100 MHz)
     - -0.503 (100 MHz)
     - +0.159, +0.095
     - not recorded
     - 0
     - 2,316.10 x 2,116.16
     - host_crossing_mends.rst
   * - 100 MHz, BIST active flag's register among its loads
     - brassica_car_100mhz
     - finish; sign-off slack
     - -2.087 in capture
     - -13.91
     - not recorded
     - not recorded
     - 0
     - 2,316.10 x 2,116.16
     - host_crossing_mends.rst
   * - 100 MHz, routed repair at area price 20
     - brassica_car_100mhz
     - finish
     - -0.651 in capture (flow)
     - -0.656
     - +0.525 (flow)
     - not recorded
     - 0
     - 2,316.10 x 2,116.16
     - host_crossing_mends.rst
   * - 100 MHz, a buffer for each collar's loads of the flag
     - brassica_car_100mhz
     - finish
     - -0.872 in capture (flow)
     - -1.249
     - +0.454 (flow)
     - not recorded
     - 0
     - 2,316.10 x 2,116.16
     - host_crossing_mends.rst
   * - release run of 14996ea (continued at 8637fcd, f833fbb)
     - all
     - SIGNOFF PASS at three levels, OPEN at the 100 MHz top; make handoff complete
     - +0.392 (80 MHz top); -0.503 in capture (100 MHz top)
     - -0.503 (100 MHz)
     - +0.159, +0.095
     - not recorded
     - 0
     - 2,316.10 x 2,116.16, 557.52 x 481.44
     - host_crossing_mends.rst
   * - CI on clean clones of 4825d48 and 8637fcd, empty HOME
     - all
     - pass, 1487 s and 1941 s with the release run sharing the machine
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - host_crossing_mends.rst
   * - BIST flag copies (2c99ca9), ``--only slack,electrical``
     - brassica_car, brassica_car_100mhz
     - sign-off slack and electrical; 80 MHz electrical fails (scan enable slew 0.644 ns)
     - +1.473 (80 MHz); +1.111 (100 MHz)
     - 0
     - +0.099, +0.059
     - not recorded
     - 0
     - 2,316.10 x 2,116.16
     - bist_flag_copies.rst
   * - slew recheck of held nets (e79287d), whole sign-off of both tops
     - brassica_car, brassica_car_100mhz
     - crossings and record fail at both, slack on a stale pending row at 100 MHz; flat 100 MHz +0.972 (``bist``)
     - +1.473 (80 MHz); +1.111 (100 MHz)
     - 0
     - +0.099, +0.059
     - not recorded
     - 0
     - 2,316.10 x 2,116.16
     - bist_flag_copies.rst
   * - hold trim to 1.25 ns (8673592), whole sign-off
     - brassica_car_100mhz
     - SIGNOFF PASS; flat +1.033
     - +1.178
     - 0
     - +0.057
     - not recorded
     - 0
     - 2,316.10 x 2,116.16
     - bist_flag_copies.rst
   * - release run of 044a128
     - all
     - stopped by hand at the 80 MHz top's route (collar, host case and copy tests and the 80 MHz partition passed)
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not applicable
     - bist_flag_copies.rst
   * - CI on a clean clone of 044a128, empty HOME
     - all
     - pass, 2162 s
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - bist_flag_copies.rst
   * - 80 MHz top, whole sign-off at 044a128's configuration
     - brassica_car
     - SIGNOFF PASS
     - +1.473
     - 0
     - +0.099
     - not recorded
     - 0
     - 2,316.10 x 2,116.16
     - bist_flag_copies.rst
   * - CI on a clean clone of 120f841, empty HOME
     - all
     - pass, 2126 s
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - bist_flag_copies.rst
   * - 100 MHz trial a1: met4 trunk spacing six times
     - brassica_car_100mhz
     - routed, slack run; mean 4.026, flat skew 0.429
     - +1.060
     - 0
     - +0.151
     - not recorded
     - not run
     - 2,316.10 x 2,116.16
     - clock_figures_100mhz.rst
   * - 100 MHz trial a2: a1 and delay chains kept in their order
     - brassica_car_100mhz
     - routed, slack run; mean 4.019, flat skew 0.321; flat +0.951 (``bist``)
     - +1.082
     - 0
     - +0.164
     - not recorded
     - not run
     - 2,316.10 x 2,116.16
     - clock_figures_100mhz.rst
   * - 100 MHz trial a3: a2 and a balance offset of 0.175 ns
     - brassica_car_100mhz
     - routed, slack run; mean 4.028, port register +0.147
     - +1.148
     - 0
     - +0.113
     - not recorded
     - not run
     - 2,316.10 x 2,116.16
     - clock_figures_100mhz.rst
   * - 100 MHz trial a4: a3 and a routed setup margin of 1.25 ns (kept)
     - brassica_car_100mhz
     - whole sign-off in a trial folder (power, IR, DRC and LVS not run there without the partition's report); mean 3.977, flat skew 0.334, port register +0.151; flat +0.997 (``func``)
     - +1.081
     - 0
     - +0.138
     - not recorded
     - not run
     - 2,316.10 x 2,116.16
     - clock_figures_100mhz.rst
   * - 100 MHz trial a5: a4 at an offset of 0.15 ns and a tolerance of 0.025 ns
     - brassica_car_100mhz
     - routed, slack run; mean 4.023; flat +0.564 (``func``, a reset repeater chain)
     - +1.213
     - 0
     - +0.136
     - not recorded
     - not run
     - 2,316.10 x 2,116.16
     - clock_figures_100mhz.rst
   * - 100 MHz trial a6: a4 at an offset of 0.165 ns
     - brassica_car_100mhz
     - routed, slack run; mean 4.025, port register +0.174; flat +0.975 (``func``)
     - +1.065
     - 0
     - +0.137
     - not recorded
     - not run
     - 2,316.10 x 2,116.16
     - clock_figures_100mhz.rst
   * - 80 MHz trial with the delay chains kept in their order
     - brassica_car
     - whole sign-off in a trial folder (power, IR, DRC and LVS not run there); mean 3.770, flat skew 0.377, port register +0.145; flat +1.264
     - +1.467
     - 0
     - +0.119
     - not recorded
     - not run
     - 2,316.10 x 2,116.16
     - clock_figures_100mhz.rst
   * - release run of 832b8e5
     - all
     - stopped by hand in the 80 MHz top's sign-off (both 80 MHz levels' layouts built, the partition SIGNOFF PASS): ``runs/signoff.csv`` lacked the 100 MHz top's new endpoint counts
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not applicable
     - relaid_tops_signoff.rst
   * - release run of 32e4869: make signoff, make handoff
     - all four levels
     - SIGNOFF PASS at all four, every own check, both hand-offs (21 rows within 5 ps each); make signoff 7502 s
     - +1.467 (80 MHz top), +1.081 (100 MHz top), +3.851 and +2.160 (partitions); flat +1.264 and +0.997
     - 0
     - +0.119, +0.138 (tops), +0.141, +0.138 (partitions)
     - not recorded
     - 0
     - 2,316.10 x 2,116.16 (tops), 557.52 x 481.44 (partitions)
     - relaid_tops_signoff.rst
   * - ``signoff run --release`` on the layouts of the release run of 32e4869
     - all four levels
     - SIGNOFF PASS at all four, each report marked as a release run
     - as the release run
     - 0
     - as the release run
     - not run
     - 0
     - as the release run
     - relaid_tops_signoff.rst
   * - CI on a clean clone of 32e4869, empty HOME
     - all
     - pass, 1974 s (the bench over 40 s of processor time, listed)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - relaid_tops_signoff.rst
   * - flat check read again with the parasitics ahead of the constraints (ff5b043), layouts of the release run of 32e4869
     - flat, both grades
     - timing only; 80 MHz +1.438 (``func``), 100 MHz +0.987 (``func``), +0.989 (``bist``, ``capture``), equal to the worst-path report
     - +1.438 and +0.987
     - 0
     - +0.119 and +0.117
     - not applicable
     - not applicable
     - as the release run
     - flat_setup_100mhz.rst
   * - 100 MHz trial: clkdlybuf4s50_1 in the hold trim's first ladder (kept, 162db08)
     - brassica_car_100mhz
     - routed, slack run, flat check, clock figures; flat +1.206, +1.208, +1.194 (``func``, ``bist``, ``capture``); mean 3.977, port register +0.151
     - +1.194
     - 0
     - +0.138
     - not recorded
     - 0 (router)
     - 2,316.10 x 2,116.16
     - flat_setup_100mhz.rst
   * - release run of 162db08: make signoff, make handoff
     - all four levels
     - SIGNOFF PASS at all four, every own check, both hand-offs (21 rows within 5 ps each); make signoff 8093 s
     - worst over the modes: +1.467 (80 MHz top), +1.194 (100 MHz top), +3.851 and +2.160 (partitions); flat +1.437 and +1.194
     - 0
     - +0.119, +0.138 (tops), +0.141, +0.138 (partitions)
     - not recorded
     - 0
     - 2,316.10 x 2,116.16 (tops), 557.52 x 481.44 (partitions)
     - flat_setup_100mhz.rst
   * - ``signoff run --release`` on the layouts of the release run of 162db08
     - all four levels
     - SIGNOFF PASS at all four, each report marked as a release run
     - as the release run
     - 0
     - as the release run
     - not run
     - 0
     - as the release run
     - flat_setup_100mhz.rst
   * - CI on a clean clone of f5a1f41, empty HOME
     - all
     - pass, 1842 s (the bench 52 s of processor time, over 40 s, listed)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not applicable
     - flat_setup_100mhz.rst
