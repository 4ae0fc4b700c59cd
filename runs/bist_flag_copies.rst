BIST active flag copies and the 100 MHz closure
================================================

The layouts of the host crossing mends (``runs/host_crossing_mends.rst``)
left the 100 MHz top SIGNOFF OPEN on one listed miss in ``capture`` and under
the grade's +1.0 ns of setup in ``func`` and ``bist``::

   fail setup/capture/ss_100C_1v60: -0.50275 ns (at least 0), u_bist_ctrl.active_q$_DFFE_PN0P_/Q to u_collar_l3_b0.obs0_q[2]$_DFF_P_/D; 1 of 5069 endpoints miss, by 0.5028 ns in all

Cause
-----

``u_bist_ctrl.active_q`` was one register that selected the port 0 and port 1
input multiplexers of all eight collars, about 57 loads in each. Synthesis
drove them through one buffer tree, and the layout's repairs strung its
branches from collar to collar: the path ran 5.4 ns through repeaters and the
collars' inverters (``u_collar_l2_b0``, ``u_collar_l2_b1``, then
``u_collar_l3_b0``) before the multiplexer and the observation XOR tree. The
three layouts that aimed at the path in the earlier record moved the register
or priced area higher and kept the one driver, so the chain stayed.

Fix
---

Commit 2c99ca9 holds the flag in eight equal registers in the BIST controller,
one for each collar (``active_q[i]`` drives ``bist_active[i]``). Each copy
loads in the same cycle as the old register, so every cycle count stays as it
was (BIST 5,167 cycles at 12.5 ns and 5,162 at 10.0 ns in the locked bench).
The placer puts each copy beside its own collar, and the one net with eight
loads is the copies' D input. ``make test-bist-copies`` proves the copies
equal from reset on (SBY, abc pdr, with a cover of all copies set) and fails
on ``tests/cases/bist_active_copy_kept.patch``, where the last copy is not
cleared at the end of BIST. The specification's section BIST clock select
says so. With ``--only slack,electrical`` on the relaid tops, ``capture`` read
+1.112 ns at 100 MHz, and the 80 MHz top +1.473 ns.

Slew on the scan enable branch
------------------------------

The relaid 80 MHz top then failed sign-off's electrical check on one scan
enable branch::

   fail slew/func/ss_100C_1v60: 2 pins over; worst antbuf20942/A 0.6438 ns (at most 0.5), max_length19457/X 0.5979 ns (at most 0.5)

The net ran 1,326 um (716 um on met5) between pins 486 um apart. The flow's
own extraction read it at 0.72 ns, but its routed repair had not seen it: with
the other modes' hold scenes loaded, the timer reads a net that a mode holds
constant (here through ``scan_en``) without a slew, even in the main scene
where the repair frees the scan controls. A probe on the final database read 2
misses with the main mode alone and 0 once the hold scenes were added.

Commit e429719 reads the slews again in the finish stage, with the main mode
alone and the scan controls free, and puts a ``buf_8`` halfway along each net
that misses before it routes the net again. The routed repair could not serve
there, because it undid each round while the clock trunk's drivers stayed over
its margin. At 100 MHz that first form found 20 misses, trunk and collar nets
at 0.45 to 0.50 ns that the routed repair had judged, and stopped on a trunk
net that may not be touched (RSZ-3006). Commit e79287d keeps the check to the
nets whose driver the main mode holds constant (1,462 at 80 MHz, 1,370 at
100 MHz), which are the ones that the routed repair cannot see. The 80 MHz top
gets one split (``net19066``), with no router DRC or antenna violation, and
the 100 MHz top none.

Crossings
---------

With one flag for each collar, synthesis built the collars' select logic
apart, and the crossing check found paths that the listed entries did not
name: the controller's port 0 enable (``pix_clk``) and the host enable
(``hclk``) reach the collars' ``port0_accessed_q`` and port 0 gate enables
through gates that they share with the select, and the 100 MHz entries for the
host write data and mask matched nothing. The same reasons hold as for the
chip selects, so commit 7d79779 widens those entries and gives both grades the
same list. The check then passed 24 of 24 items at each grade.

Flat setup at 100 MHz
---------------------

The 100 MHz top met +1.0 ns in every mode (+1.111 ns), but the flat run read
+0.972 ns in ``bist`` and ``capture`` on ``strobe_tile`` to
``u_tile_sequencer.strobe_tile_q``. The flat run counts the strobe budget from
the mean arrival over the partitions' flops as well, 4.376 ns against the
capture register's 3.783 ns, and the path held a ``dlygate4sd3_1`` of 1.16 ns
at ss with 0.28 ns of hold to spare at ff. The hold trim, bound to the
routed margin of 1.1 ns, had left that cell (``hold19311``). Commit 8673592 lets a level trim to a margin of its own, and
the 100 MHz top trims to 1.25 ns::

   hold_trim: hold19311 dlygate4sd3_1 to dlygate4sd2_1, setup 1.106 to 1.763 ns, hold 0.068 ns
   hold_trim: hold19312 dlygate4sd3_1 to dlygate4sd2_1, setup 1.094 to 1.752 ns, hold 0.072 ns

On that layout the 100 MHz top gave SIGNOFF PASS (31 checks), with setup
+1.178 ns and hold +0.057 ns, and the flat run +1.033 ns (``func``) and
+1.055 ns (``bist``, ``capture``).

.. list-table:: Runs of this record (the working tree's build, before the release run)
   :header-rows: 1

   * - Layout
     - 80 MHz top setup, hold (ns)
     - 100 MHz top setup, hold (ns)
     - Result
   * - host crossing mends, release run of 14996ea
     - +0.392, +0.159
     - -0.503 (``capture``), +0.095
     - 100 MHz SIGNOFF OPEN
   * - flag copies (2c99ca9), ``--only slack,electrical``
     - +1.473, +0.099
     - +1.111, +0.059
     - 80 MHz electrical fails on the scan enable branch
   * - slew recheck (e79287d), full sign-off of both tops
     - +1.473, +0.099
     - +1.111, +0.059
     - crossings and record fail at both, until 7d79779; flat 100 MHz +0.972
   * - hold trim to 1.25 ns (8673592), 100 MHz full sign-off
     - not rerun (the trim leaves the 80 MHz top as it is)
     - +1.178, +0.057
     - SIGNOFF PASS; flat +1.033

Release run
-----------

A clean release run of commit 044a128 (``make signoff`` then ``make
handoff`` in an empty clone beside the lock, empty HOME, tool paths only) was
started and stopped by hand unfinished: it had passed the collar test, the
host case tests, the proof of the flag's copies and the 80 MHz partition's
sign-off (SIGNOFF PASS ``layer_engine``, 29 checks), and was at the 80 MHz
top's route when the session's time ran out. So the figures of this record
and of the README come from the working build:

- 100 MHz top, whole sign-off run on the layout of 8673592: SIGNOFF PASS
  (31 passed), setup +1.178 ns, hold +0.057 ns; flat run +1.033 ns and
  +0.084 ns.
- 80 MHz top, whole sign-off run on the layout of e79287d with the
  configuration of e79287d: 29 passed, crossings and record failed. The
  crossing entries of 7d79779 then passed with ``--only crossings`` (24 of
  24), and the record figures were written into ``runs/signoff.csv``. A
  second whole run at the configuration of 044a128 gave SIGNOFF PASS (31
  passed), setup +1.473 ns and hold +0.099 ns
  (``runs/excerpts/brassica_car_signoff.txt`` as written at commit 120f841). Flat run +1.290 ns and
  +0.099 ns.
- Clock figures (``make clock-figures``) and the power split of both tops,
  on sign-off's parasitics of e79287d's layouts. At 100 MHz three clock
  figures miss release 1.2's targets by a little (``pix_clk`` mean 4.035 ns,
  flat skew 0.405 ns, port register offset 0.159 ns), and at both grades the
  top's own cells stay over release 1.2 (14.248 and 16.704 mW); all are listed
  in ``signoff/pending``.

.. list-table:: Host crossing mends (release run of 14996ea) and now (working build)
   :header-rows: 1

   * - Figure
     - 80 MHz, before
     - 80 MHz, now
     - 100 MHz, before
     - 100 MHz, now
   * - top setup, worst mode (ns)
     - +0.392
     - +1.473
     - -0.503 (``capture``)
     - +1.178
   * - top hold at ff (ns)
     - +0.159
     - +0.099
     - +0.095
     - +0.057
   * - flat setup, hold (ns)
     - +0.396, +0.141
     - +1.290, +0.099
     - -0.505, +0.095
     - +1.033, +0.084
   * - ``pix_clk`` mean, skew (ns)
     - 3.799, 0.168
     - 3.788, 0.269
     - 3.976, 0.179
     - 4.035, 0.290
   * - ``hclk`` skew (ns)
     - 0.322
     - 0.113
     - 0.250
     - 0.164
   * - flat ``pix_clk`` skew (ns)
     - 0.264
     - 0.336
     - 0.283
     - 0.405
   * - top's own cells (mW)
     - 14.037
     - 14.248
     - 16.807
     - 16.704

What was not run on these layouts: a clean ``make signoff``, the scan shift
and capture checks, the SRAM pin check, the protocol check, the spare cell,
reset and floorplan checks, ``make handoff``, ``signoff run --release``, the
worst-path excerpts and the integration notes' figures. CI passed on a clean
clone of 044a128 with an empty HOME in 2162 s, and on one of 120f841 in 2126 s,
over the 20 minutes that it
aims at.
