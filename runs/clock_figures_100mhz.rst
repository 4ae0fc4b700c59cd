100 MHz clock figures on the relaid top
=======================================

The relaid 100 MHz top (layouts of 8673592) missed three clock targets of
release 1.2 that release 1.3 met: the ``pix_clk`` mean arrival over the top's
registers (4.035 ns, at most 4.0), the flat skew over every ``pix_clk``
register (0.405 ns, at most 0.4) and a partition port register's offset from
that mean (0.159 ns, at most 0.15). Every figure below is a nominal arrival
on sign-off's parasitics at ss_100C_1v60, worst over ``func``, ``bist`` and
``capture`` (``make GRADE=100mhz clock-figures``), read on trial layouts of
the 100 MHz top built from the partition's unchanged views.

Causes
------

Two causes were found.

- The engines' clock pins came about 0.06 ns later than in release 1.3, and
  the top's groups are balanced to the engines. Sign-off's SPEF gave the
  loader channel's trunk nets twice release 1.3's coupling at the same double
  spacing: 0.069 pF on ``pix_trunk_loader`` (0.035 pF before) and 0.072 pF on
  ``pix_trunk_loader_n`` (0.034 pF), from signal wires on the met4 tracks
  beside the vertical trunk wires.
- The routed balance priced and restored delay chains by their set of cells,
  not their order. Restored after the last round, ``pix_tap_west_n``'s
  clkbuf_2 and two clkdlybuf4s50_1 were laid in reverse, with the clkbuf_2
  first on the trunk's slow edge, and the group came 0.09 ns earlier than the
  measurement of that set. It was the top's earliest group (3.837 ns), and so
  the flat skew's minimum.

Trials
------

Each trial is a whole layout of the 100 MHz top from the floorplan on, with
a sign-off slack run for its parasitics, the clock figures and the flat
timing check. The flow's target is the routed balance's ``pix_clk`` target
on its own timer.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Mean (ns)
     - Flat skew (ns)
     - Port register (ns)
     - Top skew (ns)
     - Engines' flops (ns)
     - Top setup (ns)
     - Flat setup (ns)
   * - working layout
     - none
     - **4.035**
     - **0.405**
     - **0.159**
     - 0.290
     - 4.113 to 4.158
     - +1.178
     - +1.033
   * - a1
     - met4 trunk spacing six times
     - **4.026**
     - **0.429**
     - 0.116
     - **0.429**
     - 4.077 to 4.095
     - +1.060
     - not run
   * - a2
     - a1 and chains kept in their order
     - **4.019**
     - 0.321
     - 0.116
     - **0.321**
     - 4.077 to 4.095
     - +1.082
     - **+0.951**
   * - a3
     - a2 and a balance offset of 0.175 ns
     - **4.028**
     - 0.324
     - 0.147
     - 0.215
     - 4.096 to 4.135
     - +1.148
     - not run
   * - a4
     - a3 and a routed setup margin of 1.25 ns
     - 3.977
     - 0.334
     - **0.151**
     - 0.247
     - 4.068 to 4.092
     - +1.081
     - **+0.997**
   * - a5
     - a4 with the offset at 0.15 ns and a balance tolerance of 0.025 ns
     - **4.023**
     - 0.299
     - 0.113
     - 0.299
     - 4.065 to 4.094
     - +1.213
     - **+0.564**
   * - a6
     - a4 with the offset at 0.165 ns
     - **4.025**
     - 0.306
     - **0.174**
     - 0.257
     - 4.139 to 4.149
     - +1.065
     - **+0.975**

Bold figures miss their targets (mean at most 4.0 ns, flat skew at most
0.4 ns, port register at most 0.15 ns, the top's skew at most 0.3 ns, setup at
least +1.0 ns at the top and flat).

- The spacing took the coupling of ``pix_trunk_loader`` to 0.044 pF and of
  ``pix_trunk_loader_n`` to 0.026 pF (a2), and the engines' flops came 0.04 to
  0.06 ns earlier. With the chains kept in their order, no group ended
  outside the flat skew target, and a port 0 mux group that a1 had restored
  to +0.189 ns of its target came to +0.117 ns.
- The offset trades the mean against the port register: the register is an
  engine's input register, about 0.035 ns after its partition's mean, so
  both targets hold only while the top's mean lies within about 0.02 ns below
  4.0 ns. The engines' arrival moved by up to 0.06 ns from one layout to the
  next with the same trunk (a3 and a6 against a4), which is wider than that
  window.
- a1 to a3 kept the routed setup margin of 1.1 ns. a2's flat run read the
  strobe paths 0.13 ns below the top (+0.951 ns in ``bist``), so a4 raised
  the routed margin to the hold trim's 1.25 ns. The top's flow timer still
  read +1.081 ns after the routed repair, and its flat run +0.997 ns in
  ``func`` on ``strobe_tile`` to ``strobe_tile_q``, behind a dlygate4sd3_1
  that the hold trim could not step down without breaking the routed hold
  margin at ff_n40C_1v95.
- a5's flat miss is a reset distribution path of 40 repeaters under its
  10.0 ns ``set_max_delay`` (+0.564 ns).

The committed configuration is a4's (832b8e5). It meets the mean, both skew
figures and every port 0 figure, and misses the port register by 0.001 ns and
the flat ``func`` setup margin by 0.003 ns. The 80 MHz top with the ordered
chains and its own settings read a mean of 3.770 ns, flat skew 0.377 ns, a
port register at +0.145 ns, setup +1.467 ns at the top and +1.264 ns flat.

Not done: the trunk spacing was not tried at 80 MHz, and no ECO was tried on
the two hair misses.
