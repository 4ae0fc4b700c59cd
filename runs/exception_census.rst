Exception census of the top
===========================

Sign-off counted 45 exceptions at the top, covering 7,496 of its 23,387 timed
endpoints, and none at the partition. The count includes the case analyses,
which fix the mode (31 of the 45). This record lists every path exception of
each mode with the endpoints that it covers, its written reason and what makes
that reason true, and the change that followed.

The endpoint counts come from sign-off's timing audit at ss_100C_1v60, which
gives each exception's count, and from a separate timer session on the same
layout that listed the covered endpoints and sorted them by kind.

Before
------

Each mode bounded every path between ``hclk`` and ``pix_clk`` by one
``set_max_delay -from clock -to clock`` in each direction, with hold not timed.
The reasons named synchronizers, held data and the collar BIST registers. The
census found endpoints of four more kinds under those exceptions in ``func``,
which the reasons did not name:

- 52 scan data pins of collar registers, where a chain passes between the port
  0 side (on ``hclk`` in ``func``) and the pixel side. ``scan_en`` is held at 0.
- 6 port 1 capture registers, reached from the port 0 mask register only
  through the scan bypass, which ``test_mode`` holds off.
- 16 data and reset pins of the collars' port 0 compare registers.
- 1 SRAM chip select (``u_sram_l1_b1``), reached from the BIST controller's
  enable through gates that ``bist_active`` holds off.

The exceptions were right, but a new crossing of any kind would have been
covered without a word.

Change
------

Each crossing exception now names the kinds of endpoint that its reason gives,
as lists of pins in the common constraints and the mode files, and a crossing
of any other kind is timed as a plain path between the clocks, where it shows
as a failure. The reasons were rewritten to name every kind.

Two findings shaped how the lists are read:

- Synthesis keeps the collars and host units as modules, where the flat names
  match nothing or only in part. A first trial gave a netlist of 10,136 cells
  in place of 9,475, with the BIST multiplexers folded so that the case
  analysis no longer blocked them. Sign-off then failed with 2 unlisted
  crossings in ``func``, 84 in ``bist`` and setup slack of -2.93 ns in
  ``func`` (``u_bist_ctrl.data_q`` to ``u_sram_l3_b0.u_macro/din0[28]``).
- The layout replaces cells during placement and repair, and the layout tool
  drops an exception whose ``-to`` pin is replaced (``STA-3294 ... is dropped:
  pin ... is gone``, ``STA-3471 exceptions do not carry over to the new pin``).
  In a second trial, with synthesis fixed, the placement differed from the
  signed-off one from the first placement on. Sign-off failed on 5 pins over
  the 0.5 ns slew limit (worst ``u_collar_l3_b0._0494_/A1`` at 0.512 ns) and
  on the recorded figures: cell area 198,240 um2 against 194,040 um2 and wire
  length 2.395 m against 2.299 m.

- An exception from one clock to a list of pins also takes the paths from that
  clock to those pins that stay inside it. With every collar scan data pin and
  every synchronizer in both lists, sign-off counted 555 and 518 endpoints in
  ``func`` instead of 213 and 113 (9,038 excepted endpoints in all), among
  them the ``hclk`` scan paths between port 0 registers, whose hold would then
  have gone untimed. Each list now holds pins of one clock only: the scan data
  pins of the collar registers on the receiving clock, and the synchronizers
  of the receiving side.
- A ``-through`` form (``-from`` clock, ``-through`` the pins, ``-to`` clock)
  covered the right paths in the layout tool, but sign-off's audit found it
  matching no path, so it was not kept.

Synthesis and the layout flow therefore set ``::crossing_bounds`` to
``clocks`` and keep the bounds between clocks, and sign-off, the placement
check and the hand-off read the endpoint lists. With that, synthesis and both
layouts came out byte for byte as before. A separate timer session on the
final layout found every path between the clocks under an exception in each
mode, none timed as a plain path, and the same worst slacks with either form.

A trial also replaced the two bounds on the functional ports in ``shift``
by input and output delays of 12 ns. Sign-off's port check failed them (``no
[[timing.port]] gives input_ns``), because the specification gives those ports
no budget in that mode, so the bounds stay as they were.

Census after the change
-----------------------

Counts from sign-off's timing audit at ss_100C_1v60 of the release run (commit
7ddcceb, ``release_1_0.rst``). The
census is the same before and after the change: the exceptions are the same
45 (31 of them case analyses) and cover the same 7,496 endpoints.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Endpoints
     - Kinds of endpoint
   * - ``func``, ``bist``, ``capture``
     - bound on ``scan_out``
     - 20 each
     - the scan output ports
   * - ``func``, ``bist``
     - bound and no hold from ``pix_rst_n``, ``hresetn``
     - 6 each
     - four pins of the two reset synchronizers and two inputs of the test
       mode reset bypass
   * - ``capture``
     - bound and no hold from ``pix_rst_n``, ``hresetn``
     - 1,015
     - every asynchronous reset and set pin of the top (1,007), the four
       partitions' ``pix_rst_n`` and the collars' compare registers
   * - ``shift``
     - bound on the functional inputs, outputs
     - 69, 83
     - the AHB and strobe inputs' registers, the AHB and region outputs
   * - ``func``
     - ``hclk`` to ``pix_clk``, bound and no hold
     - 213
     - synchronizer first stages 12, commit and table data 89, fail flags and
       addresses 80, port 1 capture registers 6, scan data pins 26
   * - ``func``
     - ``pix_clk`` to ``hclk``, bound and no hold
     - 113
     - synchronizer first stages 54, AHB read data 16, port 0 compare
       registers 16, scan data pins 26, SRAM chip select 1
   * - ``bist``
     - ``hclk`` to ``pix_clk``, ``pix_clk`` to ``hclk``
     - 101, 86
     - synchronizer first stages 12 and 54, commit and table data 89, AHB
       read data 32
   * - ``shift``, ``capture``
     - ``hclk`` to ``pix_clk``
     - 965 each
     - synchronizer first stages 12, commit and table data 89, collar
       ``dout0_q`` 256, ``dout1_q`` 176 and ``obs0_q`` 64, SRAM port 0 pins
       368
   * - ``shift``, ``capture``
     - ``pix_clk`` to ``hclk``
     - 86 each
     - synchronizer first stages 54, AHB read data 32

What makes each reason true:

- Reset bounds in ``func`` and ``bist``: each reset reaches only its own
  two-flop synchronizer (specification, section Resets), which sign-off's
  crossing check proves by structure, and the top testbench runs
  ``resets_pix``, ``resets_host`` and ``resets_both`` on the RTL and on both
  netlists.
- Reset bounds in ``capture``: test mode bypasses the synchronizers, and a
  pattern may pulse the resets (test protocol, section Scan). The bound keeps
  the assertion timed.
- Scan output bounds: the scan outputs carry data only in ``shift``, where
  they have the specification's budget (test protocol, section Scan).
- Synchronizer first stages: sign-off's crossing check proves each
  synchronizer, and no chain ends on a first stage.
- Held commit and region table data: the host side holds the data from before
  the request rises until the acknowledge returns, and the pixel side loads it
  once on its synchronized request (interface description, section
  Crossings). Sign-off's crossing check takes these as qualified crossings, and
  ``resets_both`` sweeps resets across every cycle of the handshake.
- AHB read data: it takes the BIST results only while the synchronized BIST
  busy is low and done is set, and in ``bist`` never the port 0 capture
  registers, since window reads get ERROR then (interface description,
  sections BIST and Register accesses). The ``bist`` and ``review`` runs of the
  top testbench read the results and try window reads during BIST.
- Collar BIST registers, scan data pins, port 1 capture registers and SRAM
  chip select in ``func``: each is held by a constant of the mode (BIST compare
  enable low, ``scan_en`` 0, ``test_mode`` 0, ``bist_active`` 0). Sign-off's
  crossing check lists the first three as static or other crossings with the
  same reasons, and equivalence with ``scan_en`` and ``test_mode`` at 0 proves
  the netlist against the RTL.
- Test-mode crossings in ``shift`` and ``capture``: the SRAM chip selects are
  held off and exactly one clock pulses in a capture (test protocol, section
  Scan). The scan capture check pulses one clock at a time on the final
  netlists.

Slack before and after
----------------------

Sign-off's worst slacks of the top, before (the sign-off run of the layouts of
80ee3ed, with the bounds between clocks) and after (the release run, with the
endpoint lists), in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``func``
     - ss_100C_1v60
     - +1.622
     - +1.622
     - +0.506
     - +0.506
   * - ``func``
     - tt_025C_1v80
     - +4.521
     - +4.521
     - +0.279
     - +0.279
   * - ``func``
     - ff_n40C_1v95
     - +4.966
     - +4.966
     - +0.150
     - +0.150
   * - ``bist``
     - ss_100C_1v60
     - +1.622
     - +1.622
     - +0.534
     - +0.534
   * - ``bist``
     - tt_025C_1v80
     - +4.516
     - +4.516
     - +0.284
     - +0.284
   * - ``bist``
     - ff_n40C_1v95
     - +4.966
     - +4.966
     - +0.150
     - +0.150
   * - ``shift``
     - ss_100C_1v60
     - +1.517
     - +1.517
     - +0.624
     - +0.624
   * - ``shift``
     - tt_025C_1v80
     - +6.584
     - +6.584
     - +0.286
     - +0.286
   * - ``shift``
     - ff_n40C_1v95
     - +8.649
     - +8.649
     - +0.150
     - +0.150
   * - ``capture``
     - ss_100C_1v60
     - +1.622
     - +1.622
     - +0.534
     - +0.534
   * - ``capture``
     - tt_025C_1v80
     - +4.516
     - +4.516
     - +0.284
     - +0.284
   * - ``capture``
     - ff_n40C_1v95
     - +5.112
     - +5.112
     - +0.150
     - +0.150

What was not done: the census counts endpoints at ss_100C_1v60 only, and the
kinds were sorted by instance name, not traced through the logic.
