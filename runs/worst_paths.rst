Worst timing paths
==================

Both levels meet setup and hold in every mode at both corners. The margin is set
by only a few kinds of path. At the top these are the bounds and budgets at the
ports and a broadcast across the die. In the partition they are the reset input
and the coverage parity tree. Each section below gives the three worst setup and
hold endpoints, says what limits each, and says what would change first if
the pixel period fell by 10%, from 12.5 to 11.25 ns (``hclk`` from 20 to 18 ns).

The excerpts now come from the release 1.3 layouts (the release run of
commit de183aa, read by ``make own-report-paths`` and ``make GRADE=100mhz
own-report-paths`` with that run's build folder named and an output folder of
their own). The 80 MHz excerpts and the 100 MHz partition's are line for line
those written from the same layouts before the run; the 100 MHz top's and flat
ones were renewed, since its top is balanced 0.15 ns below the engines. Each
top's excerpt also gives the worst setup and hold check at the 32 clock gate
enables of the top (320 in the flat run, the engines' 288 among them); at
100 MHz they keep +2.517 ns of setup on clocked paths at ss
(``u_bist_ctrl.port1_en_q`` to ``u_collar_l2_b1.u_port1_gate``), +2.028 ns on
the bounded crossing from ``u_ahb_slave.host_en`` in ``bist``, and +0.299 ns of
hold at ff_n40C_1v95 (``port1_accessed_q`` into its own gate). The 100 MHz top's
worst setup path still starts at ``strobe_line``: +1.128 ns into
``strobe_line_q`` (+1.039 ns in the flat excerpt). The 80 MHz top's is the
pixel reset's broadcast from its synchronizer into ``u_engine3``, +1.913 ns.

Before release 1.3, the excerpts of the tops and the flat runs came from the
release 1.2 tops (the layouts of the release run of commit 7426ad4, read by ``make
own-report-paths`` and ``make GRADE=100mhz own-report-paths`` in that run's
checkout), and the partitions' are unchanged, since their layouts are. The
text below reads release 1.0's layouts. The release 1.2 tops' worst setup
paths start at ``strobe_line``: into ``u_tile_sequencer.ld_abort`` at 80 MHz
(+1.302 ns), and into its input register ``strobe_line_q`` at 100 MHz
(+1.156 ns at the top, +1.169 ns in the flat excerpt). The record of the
clock trunk (sections Path classes and Pin decode) gives the other classes.

The figures come from the release run's layouts (commit 7ddcceb,
``runs/release_1_0.rst``). The run was ``make own-report-paths``, which runs one session of the router's timer for
every level, mode and corner (22 sessions, 48 s, all passed). Each session
reads the routed database, sign-off's extracted SPEF of that layout and the
mode's current constraints. The top reads the partition's timing views. The
flat run links the top with the four partitions' own netlists and reads each
partition's SPEF by instance path. Each session keeps the three worst endpoints
of each side over all path groups. The condensed paths are in
``excerpts/worst_paths_layer_engine.txt``,
``excerpts/worst_paths_brassica_car.txt`` and ``excerpts/worst_paths_flat.txt``.

The SRAM has a typical view only, which every corner reads with a 10% derate.
Every figure on a path through an SRAM pin is therefore an estimate.

layer_engine
============

The ``func`` and ``capture`` modes give the same paths. Shift mode runs on the
tester's 40 ns clock, so only its setup paths differ.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Side
     - Slack (ns)
     - Worst endpoints
   * - func, capture
     - ss
     - setup
     - 3.569, 3.764, 3.807
     - recovery from ``pix_rst_n`` at ``u_group[3]`` entries 4 and 0 and at
       ``group_step_q[5]``
   * - func, capture
     - ff
     - setup
     - 5.106, 5.175, 5.175
     - the same reset recovery, then ``group_flush_q[0]``
   * - shift
     - ss
     - setup
     - 25.496, 25.864, 26.054
     - ``scan_in[3]`` to ``record_length_q[6]/SCD``, then ``scan_out[3]`` and
       ``scan_out[0]``
   * - shift
     - ff
     - setup
     - 26.936, 27.036, 27.073
     - the same
   * - all three
     - ss
     - hold
     - 0.550, 0.552, 0.601
     - ``seq_line_start`` to ``group_step_q[5]`` and ``[6]``, ``seq_tile_start``
       to ``tile_start_q``
   * - all three
     - ff
     - hold
     - 0.145, 0.145, 0.147
     - ``seq_line_start`` to ``group_step_q[5]`` and ``[6]``, ``scan_in[1]`` to
       ``span_q[5]/SCD``

What limits them:

* Reset recovery is limited by the port budget. ``pix_rst_n`` arrives 6.0 ns
  after the reference clock pin, and then crosses 2.78 ns of reset tree at ss.
  The tree is a 0.85 ns hold delay cell followed by seven buffers (``buf_6`` to
  ``buf_16``).
* Input hold is limited by clock skew. The budget's reference register sees the
  clock at 1.790 ns, but ``group_step_q`` sees it at 1.996 ns. The difference is
  covered by three buffers (0.58 ns).
* Shift setup is limited by the 12 ns scan budget and a 1.19 ns hold delay cell.
  There is 25 ns to spare.
* The deepest internal logic does not reach the list. ``u_merge.coverage_q[13]``
  ends a parity tree of sixteen ``xor2`` and ``xnor2`` stages (6.8 ns with
  four other gates), with 3.946 ns of slack at ss in ``func``.

At 11.25 ns nothing in the partition would need a change. A trial on the same
layout gave 2.319 ns of slack for the reset recovery, 2.70 ns for the parity
tree and 2.65 ns for ``seq_tile_start`` to ``group_retire_all_q``, all at ss.
Hold and shift do not depend on the pixel period. If the period fell further,
the parity tree would be the first logic to split.

brassica_car
============

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Side
     - Slack (ns)
     - Worst endpoints
   * - func, bist, capture
     - ss
     - setup
     - 1.619, 2.147, 2.184
     - the 12.5 ns bound on ``scan_out[4]``, ``[1]`` and ``[10]``
   * - func, bist
     - ff
     - setup
     - 4.950, 5.031, 5.040 (estimates)
     - SRAM ``dout1`` to the collars' ``dout1_q`` (``l2_b1[22]``, ``l3_b1[9]``,
       ``l3_b0[4]``)
   * - capture
     - ff
     - setup
     - 5.112, 5.175, 5.175
     - ``strobe_line`` to ``u_tile_sequencer.seq_tile_start`` and ``owned[0]``,
       ``owned[4]``
   * - shift
     - ss
     - setup
     - 1.515, 1.702, 4.287
     - the 12.5 ns bound on the functional outputs ``ahb_hreadyout``,
       ``ahb_hresp`` and ``region_code[37]``
   * - shift
     - ff
     - setup
     - 8.649, 8.744, 9.570
     - the same
   * - func
     - ss
     - hold
     - 0.352, 0.364, 0.369
     - output hold at ``ahb_hrdata[16]``, ``[6]``, ``[4]``
   * - func
     - ff
     - hold
     - 0.065, 0.069, 0.070
     - the same
   * - bist, shift, capture
     - ss
     - hold
     - 0.535, 0.535, 0.595
     - ``strobe_line`` and ``strobe_tile`` to their ``_q`` registers, then
       ``ahb_hrdata[16]``
   * - bist, shift, capture
     - ff
     - hold
     - 0.148, 0.150, 0.152
     - ``ahb_hrdata[16]``, ``u_reg_file.config_hold_table[43]`` to ``[28]/SCD``,
       ``ahb_hrdata[6]``

What limits them:

* The ``scan_out`` bound is limited by a long wire across the SRAM block. The
  top's tree reaches ``u_engine1`` at 3.43 ns, and the partition's view takes
  3.41 ns from its clock to ``scan_out[0]``. After that come twelve buffers and
  inverters (4.04 ns) over 1.68 mm (2.2 mm pin to pin). The route runs from the
  engine column on the east side, across both SRAM columns, to the row's scan
  port on the west edge. The bound covers one pixel period. These outputs
  carry no data outside shift mode.
* The SRAM read path is limited by SRAM clock-to-out within half a cycle. Read
  data launches on the falling edge (6.25 ns). The SRAM clock pin sees the edge
  2.01 ns later, and clock-to-output takes 0.46 ns from the typical model. Two
  gates of the scan bypass follow. The capture clock arrives 0.18 ns earlier
  than the SRAM's. At ss the same path has 4.005 ns and ranks behind the
  bounds.
* Capture-mode strobe setup is limited by the port budget. The 6.0 ns strobe
  budget is followed by eight cells (0.64 ns at ff).
* The shift-mode bound on the AHB outputs is limited by the read data and
  ready logic behind the ``hclk`` tree, which reaches the register at 6.17 ns
  at ss. Eighteen cells (4.82 ns) follow from ``u_reg_file.u_bist_source.req``
  to ``ahb_hreadyout``. These outputs carry no data while shifting, and the
  specification gives them no budget in that mode, so the bound only keeps
  them timed.
* Output hold at ``ahb_hrdata`` is limited by clock skew. The AHB read data
  registers see ``hclk`` at 5.572 ns (ss). The budget's reference register, a
  collar port 0 register behind its clock gate, sees it at 6.190 ns. The CRPR
  credit is 0.156 ns.
* Strobe input hold is limited by clock skew. The reference register sees
  ``pix_clk`` at 5.133 ns and the strobe registers at 5.802 ns. The gap is
  covered by a 0.77 ns hold delay cell.
* ``config_hold_table`` hold is a scan neighbour with a short path. Its
  clock-to-Q of 0.234 ns reaches ``SCD`` directly, against 0.22 ns of skew
  between the two registers.

At 11.25 ns and 18 ns, with every 12.5 ns bound set to 11.25 ns and the port
budgets kept, the same layout gave these slacks at ss:

.. list-table::
   :header-rows: 1

   * - Path
     - Now (ns)
     - At 11.25 ns (ns)
     - First change
   * - ``scan_out[4]`` bound
     - 1.619
     - 0.369
     - decide whether the bound follows the period, then move the ports
   * - ``ld_start`` to ``u_loader0.previous_line[6]``
     - 2.243
     - 0.993
     - a copy of ``ld_start`` beside the loaders
   * - SRAM ``dout1`` to ``dout1_q`` (estimate)
     - 4.005
     - 3.380
     - none
   * - ``ahb_hreadyout`` bound (shift)
     - 1.515
     - 0.265 (the bound's 1.25 ns less, not rerun)
     - as for the ``scan_out`` bound
   * - ``ahb_hreadyout`` (8 ns output budget)
     - 6.37
     - 4.37
     - none
   * - ``strobe_line`` to ``seq_tile_start`` at ff, the worst there at 11.25 ns
     - 5.112
     - 3.859
     - none

The ``scan_out`` bound would be tight at 0.37 ns. Because these outputs carry
no data in ``func``, ``bist`` and ``capture``, the first question would be whether the
bound should follow the pixel period at all. If it should, the first layout
change would be to move each row's scan ports from the west edge to the east
edge, next to the partitions. That would remove most of the 4.04 ns of
repeaters. The port edges are set in Top floorplan, section Pins.

The ``ld_start`` path is the worst register-to-register path on ``pix_clk``.
It stays out of the excerpts because the bounds come first. ``ld_start`` is
launched in ``u_tile_sequencer`` on the west side. It is broadcast through
twenty inverters and buffers to the four loaders. The route reaches loader 0
beside the engine column 2.1 mm away, which takes 4.5 ns before 3.1 ns of
loader logic. At 11.25 ns it keeps 0.99 ns. The broadcast would be shortened
before any logic is touched. The plan is a copy of the register beside the
loaders, or a region for the sequencer nearer them.

Hold does not depend on the period, so the hold rows need no change.

The flat run
============

The flat run gives the same setup paths as the top with the partition's timing
views, within 0.05 ns. At ss, ``scan_out[4]`` has 1.640 ns flat against
1.619 ns through the view, so the view is slightly pessimistic. The flat path
starts at ``u_engine1/span_active_q``, whose clock arrives at 5.334 ns.

The hold figures at the strobe inputs fall to 0.330 to 0.338 ns at ss, and to
0.136 ns at ff in ``bist``, ``shift`` and ``capture``. The flat run picks the
budget's reference register from all registers, the partitions' included. This
moves the mean clock arrival earlier (4.928 ns against 5.133 ns at ss), so the
input budget starts earlier. In shift mode at ss the third hold endpoint is
``scan_in[17]`` to ``u_host_bridge_pix.table_pending[5]/SCD`` at 0.427 ns.

Against sign-off
================

Sign-off's timing reports for the same layouts agree with these sessions in
most places:

* On the partition, every endpoint agrees within 0.001 ns. The exception is
  output setup at ``scan_out`` in shift mode, where this timer gives 0.04 to
  0.12 ns less.
* At the top, register, SRAM and bound paths agree within 0.02 ns.
* Output hold at ``ahb_hrdata`` does not agree. Sign-off gives 0.785 ns at ss
  and 0.220 ns at ff for ``ahb_hrdata[16]``, against 0.352 and 0.065 here. On
  ports timed from a budget's reference pin, the router's timer is the more
  pessimistic of the two. Sign-off's figure is the one that counts.
* In shift mode at the top both give 1.515 ns (ss) and 8.649 ns (ff) on
  ``ahb_hreadyout``.

Not run or not checked:

* The typical corner was not run.
* The shorter-period figures come from edited copies of the constraints in a
  scratch folder, on today's layout and parasitics. They are not from a layout
  built for 11.25 ns, and the partition's timing views were made at 12.5 ns.
* No path through an SRAM has better than estimate quality.
