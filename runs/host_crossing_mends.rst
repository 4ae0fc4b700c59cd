Host crossing mends
===================

Three faults at the host crossing were found in the RTL of release 1.3 (commit
72a6c84). Each uses legal input and fails at the top's ports at both pixel
periods:

- A second COMMIT while a bank was pending was answered OKAY and released the
  pending bank, which then never rendered. The tile sequencer added the
  pending bank to the release mask when a new commit arrived, and the register
  file refused a COMMIT only for the committed bank's own owned bits. The host
  cannot tell a pending bank from a rendering one by the owned bits.
- A window write answered OKAY was lost when ``hresetn`` asserted before the
  next ``hclk`` edge. The SRAM request registers load the write at the edge
  that ends its data phase and the macro takes it one edge later; the host
  reset cleared ``host_en`` and ``host_write`` and closed the port 0 clock
  mux's ``hclk`` gate in between.
- BIST_RESULT read every SRAM passed after a failing BIST when ``pix_rst_n``
  asserted: the pass bits were formed on the host side from synchronized
  levels and the collars' fail bits, which the pixel reset clears at once, so
  for two ``hclk`` edges the read gave ``0x0000FF00``.

Mends
-----

Commit 87eb41e mends all three in the RTL:

- The pixel side sends its pending level to the host side through a two-flop
  synchronizer, like the owned bits. A COMMIT gets ERROR while it is set, and
  ``STATUS[14]`` shows it. The pixel side sets the level before it
  acknowledges the commit, so the host side sees it before the handshake ends.
  The sequencer's release path for a pending bank is gone.
- The SRAM request registers have no reset. No request issues while the host
  logic is in reset, so they clear at its first ``hclk`` edge. The port 0 clock
  mux keeps its ``hclk`` gate open for one more edge while a registered write
  is pending (``hold_a``), where the gate was open at the last edge
  (``enable_a_last``, no reset) and no switch to ``pix_clk`` is seen.
- The pass bits are registers on the pixel side (``bist_ctrl`` ``pass_q``,
  done and not failed), cleared by the pixel reset with the fail bits and
  addresses. The ``qualified`` crossing entry of both top configurations now
  names ``pass_q`` and says what holds after the mend.

A first mend gave a window write one wait state, so that the macro would take
it at the edge that ends the data phase. The locked top bench then failed
``+test=resets_pix`` at 12.5 ns in both simulators::

   ERROR: 294924.838 ns [resets_pix] strobe case 2 never met STATUS[9] at 1

That run samples the host side's view of the pixel reset at random phases,
and the extra ``hclk`` cycle of every window write before it moved all those
phases: strobe case 2 met ``STATUS[9]`` at 1 in 0 of its trials, against 4
on the RTL of 72a6c84. With no reset on the request registers instead, a
window write keeps 0 wait states, every cycle of the bench is as before, and
all 24 runs pass in both simulators (strobe case 2 in 4 trials again). The
mux change also passes the collar's closing-edge proof and directed test, and
the copy whose gates follow the chip select alone still fails each of them.

Tests
-----

``tests/run_host_cases.sh`` (``make test-host-cases``, in CI and in ``make
signoff``) runs three directed tests of ``tests/host_cases/host_cases_tb.sv``
at the top's ports, in Verilator and in the event-driven simulator at 12.5
and 10.0 ns, on the RTL and on three copies that each put one cause back
(``tests/cases/host_case_*.patch``):

- ``pending_commit``: case A (a commit during an empty tile, then a COMMIT of
  the other bank) and case B (ping-pong from idle, the first commit meeting the
  tile strobe on its way). The second COMMIT must get ERROR, the pending bank
  must stay owned and render in the next tile, and ``STATUS[14]`` must read 1
  while it is pending and 0 once it is taken.
- ``write_at_hresetn``: a word write to ``0x0F30`` with ``hresetn`` asserted
  1, 5, 10, 15 and 19 ns after its OKAY edge must read back as written, and a
  write whose data phase is still open when the reset asserts must complete
  with OKAY.
- ``bist_result_at_pix_reset``: with bit 14 of word 98 of ``u_sram_l0_b1``
  stuck at 1, BIST_RESULT and BIST_FAIL_ADDR_1 read back to back through a
  pixel reset must give ``0x0000FD02`` or 0, and 98 or 0.

On the RTL of 72a6c84 all 12 runs fail, for example::

   case A: COMMIT of bank 0 while bank 1 is pending answered OKAY, expected ERROR
   hresetn 5 ns after the OKAY edge of the write: 0x0F30 reads c9174c00, expected 36e8b3ff
   BIST_RESULT read taken at the first hclk edge after pix_rst_n asserted (ending 39.0 ns after the assertion) returns 0000ff00, expected 0000fd02 or 0

On the mended RTL all 12 pass and each bad copy fails its own test in all four
of its runs (126 s of wall time on 15 cores shared with a layout).

Layouts
-------

The partition's RTL is unchanged, and its layouts are byte for byte those of
release 1.3 at both grades (the final DEFs' SHA-256 agree with the layouts
rebuilt from 72a6c84 on this machine). The tops were laid out again.

First layouts of the mended RTL, on the flow's own extraction
(``make clock-figures-stage STAGE=final``):

.. list-table::
   :header-rows: 1

   * - Layout
     - 80 MHz top
     - 100 MHz top
   * - 72a6c84 rebuilt on this machine (80 MHz only)
     - mean 3.861 ns, skew 0.166 ns, setup +1.755 ns (flow), trunk nets 721 um
       off met4 and met5
     - not built
   * - mended RTL, flow of 72a6c84
     - mean 4.028 ns, skew 0.394 ns (both **over**), setup +0.406 ns;
       ``pix_trunk_east`` 858 of its 924 um on met1 to met3
     - mean 4.163 ns (**over**), setup +0.935 ns
   * - and a diode at every input on a trunk net (fb19529, with delay cells
       behind the taps)
     - mean 3.918 ns, skew 0.140 ns, setup +0.500 ns; trunk 92 um off
       met4 and met5
     - mean 4.141 ns on the flow's extraction, 4.035 ns flat with sign-off's;
       sign-off: clock slew 1.326 ns (**over** 0.5) and ``capture`` setup
       -1.427 ns
   * - and delay cells in front of the taps again, with a diode at each pin
       that a balance step joins to a trunk net
     - mean 3.918 ns (database form), sign-off slack and electrical pass
       (setup +0.392 ns, hold +0.159 ns)
     - flat mean 3.975 ns, skew 0.179 ns, scan chain end +0.135 ns;
       sign-off ``capture`` setup -0.503 ns at one endpoint

Trunk antennas
~~~~~~~~~~~~~~

The route stage's log named the cause of the slow trunk::

   [INFO ANT-9404] 3 nets are routed again on other layers.
   [WARNING DRT-9860] 4 net(s) miss the layers or lengths of set_net_routing (first: pix_trunk_east_clock); report_net_routing lists them.

``pix_trunk_east`` runs about 900 um on met5 into a clkinv_16 and a
clkbuf_4 (4.82 um2 of gate), about 470 of side area ratio against the
kit's 400. The router's cure moved it to met1 to met3, and the pixel trunk
reached the engines 0.12 ns later; the top's groups were balanced to them.
The route stage now lays a diode beside every standard-cell input on a trunk
net before the global route (59 diodes a top), which lifts the allowed ratio
to about 2,700, and no trunk net is routed again. A balance step that joins a
pin to a trunk net gives it a diode too.

Delay cells behind the taps (not kept)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the cause was still unknown, the balance's delay cells were laid behind
each tap and mux gate, so that no balance step would change a trunk net's
pins. The layouts kept their trunks, but the delay cells (clkdlybuf4s and
clkbuf_1 and _2) then drove the leaf trees' first buffers, and sign-off's
electrical check failed on the 100 MHz top::

   fail slew/func/ss_100C_1v60: 7 pins over; worst clkbuf_1_0__f_pix_tap_middle1_clock/A 1.326 ns (at most 0.5)

The delay cells went back in front of the taps (the earlier order), and the
trunk diodes alone keep the trunk on met4 and met5.

BIST active flag in capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the 100 MHz top sign-off read ``capture`` setup at -0.503 ns from
``u_bist_ctrl.active_q`` to ``u_collar_l3_b0.obs0_q[2]``, 1 of 5069
endpoints::

   fail setup/capture/ss_100C_1v60: -0.50275 ns (at least 0), u_bist_ctrl.active_q$_DFFE_PN0P_/Q to u_collar_l3_b0.obs0_q[2]$_DFF_P_/D; 1 of 5069 endpoints miss, by 0.5028 ns in all

The flag reaches the port 0 multiplexers of all eight collars, whose outputs
the observation registers compress, and only ``capture`` times these paths.
From the flag's register in the west strip the path runs 5.4 ns through one
chain of repeaters and the collars' own inverters (``u_collar_l2_b0``, then
``u_collar_l2_b1``, then ``u_collar_l3_b0``), then 2.4 ns through the
multiplexer and the observation XOR tree. Release 1.3's layouts of the same
structure read +1.114 ns; the 100 MHz grade's target is +1.0 ns in every mode.
Three layouts aimed at the path, each from the flow of 3c23d19 with one change:

.. list-table::
   :header-rows: 1

   * - Change
     - ``capture`` setup at ss
     - Why it did not hold
   * - the routed repair at an area price of 20 (17 times the layout tool's
       default)
     - -0.651 ns (flow's timer; -0.660 before)
     - the repair still found further steps worth less than their area
   * - the flag's register placed in the port 0 channel between rows 1 and 2,
       at the gap between the columns
     - -2.087 ns (sign-off), 30 endpoints
     - the chain follows the netlist's inverters through the collars wherever
       the register stands, and now began at the middle
   * - a buffer for each collar's loads of the flag, placed at their centre
       before the design repair
     - -0.872 ns (flow's timer)
     - the register drives one buffer of synthesis, so the split found one
       group

None was kept. The miss is listed in ``signoff/pending`` for sign-off
(``brassica_car_100mhz:slack:setup/capture/ss_100C_1v60``) and for the
project's flat check (``flat_setup_capture_10ns``), which now reports a
listed miss and goes on, so that ``make signoff`` runs the grade's remaining
checks. Any other negative slack still fails both.

Release run
-----------

The release run cloned commit 14996ea into an empty folder beside the lock,
linked an empty build folder and ran ``make signoff`` with an empty HOME and
an environment of the tool paths alone. The first runs of commits 4ec5d56 and
14996ea showed that such an environment lacked what the Makefile had left to
the shell (``PYTHON_EXE`` for the finish stage's metal hole check,
``PDK_ROOT`` for the engine bench); the Makefile exports them now (14996ea,
4825d48). ``make signoff`` at 14996ea ran the collar test, the host case
tests and the 80 MHz grade, and stopped after 54 min 43 s at the 80 MHz top's
power split, which found the muxes' new ``enable_a_last`` registers in no
group of ``scripts/power_groups.tsv``. Commit 8637fcd adds them to the host
side's group; in the same clone, checked out at 8637fcd, the remaining steps
of the 80 MHz grade (clock figures, power split, path classes) and the whole
100 MHz grade ran, then ``make handoff``. No file that a layout or a
sign-off run reads differs between 14996ea and 8637fcd.

::

   SIGNOFF PASS layer_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS brassica_car: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS layer_engine_100mhz: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN brassica_car_100mhz (not signed off): 30 passed; open: slack; not applicable: frozen, rebuilt, faults
   flat_timing: capture  ss_100C_1v60 setup      -0.505     -0.505  MISS, listed in signoff/pending (flat_setup_capture_10ns)

The 100 MHz grade first stopped at the flat check: the listed miss's key named
the period as 10.0 ns where the Makefile passes 10, so commit f833fbb renames
the key and the grade's remaining own checks ran at f833fbb. Every own check
of both grades passed then, the 100 MHz flat run's ``capture`` setup as a
listed miss. ``make handoff`` completed both grades: all 21 rows of each
agree with sign-off within 5 ps, which the 80 MHz grade had missed at release
1.3 by 8.7 ps. Summary lines are in ``runs/excerpts/make_signoff_summary_host_mends.txt``,
the four sign-off reports in ``runs/excerpts/LEVEL_signoff.txt`` (as written at commit 225b27d), the clock
figures in ``runs/excerpts/clock_figures_host_mends.txt`` and the power split
in ``runs/excerpts/power_split_host_mends.txt``.

.. list-table:: Release 1.3 (de183aa) and the mended layouts
   :header-rows: 1

   * - Figure
     - 80 MHz, 1.3
     - 80 MHz, now
     - 100 MHz, 1.3
     - 100 MHz, now
   * - top setup, worst mode (ns)
     - +1.913
     - +0.392
     - +1.114
     - -0.503 (``capture``), +0.891 (``func``)
   * - top hold at ff (ns)
     - +0.096
     - +0.159
     - +0.080
     - +0.095
   * - flat setup, hold (ns)
     - +1.924, +0.121
     - +0.396, +0.141
     - +1.041, +0.113
     - -0.505 (``capture``), +0.095
   * - ``pix_clk`` mean, skew (ns)
     - 3.748, 0.269
     - 3.799, 0.168
     - 3.963, 0.239
     - 3.976, 0.179
   * - ``hclk`` mean, skew (ns)
     - 3.231, 0.202
     - 3.215, 0.322 (over 0.3)
     - 3.244, 0.164
     - 3.217, 0.250
   * - top's own cells (mW; release 1.2 14.048, 16.514)
     - 14.214
     - 14.037
     - 17.059
     - 16.807
   * - block with the assumed SRAM figure (mW)
     - 73.904
     - 73.727
     - 92.718
     - 92.466

What was not run: ``signoff run --release`` at the four levels (release 1.3
ran it), the worst-path excerpts (``runs/excerpts/worst_paths_*.txt`` are
still release 1.3's) and the integration notes' figures, which remain release
1.3's. The top bench's processor time was read from the CI runs here only (44.2 to 65.1 s with other work on the machine).

