Equivalence of the gated partition
==================================

Release 1.3 moves the engine entries' registers onto clock gates. In each entry,
``x_q``, ``remaining_q`` and ``slope_q`` are clocked through ``u_entry_gate``,
enabled by ``step || insert``, and their hold paths are gone. Each group's fill
bank (``fill_valid_q`` and ``fill_x_q`` of its eight entries) is clocked through
``u_fill_gate``, enabled by the group's ``step``. Every gate takes ``scan_en`` as
its test enable. The partition then holds 72 gates (64 entry gates and 8 fill
gates) and the same 2,634 registers as release 1.2.

The proof against the partition's own RTL pairs each gate of the netlist with
the gate of the RTL, so it says nothing about release 1.2's behaviour. We
therefore added a second proof with release 1.2's RTL (``EQUIV_R12_COMMIT``) as
the reference, in which the engine loads by enables on the free-running clock.
The partition's files are the same in release 1.1, so the proof also stands
against that release.

Proof
-----

The equivalence checker reads each library clock gate of the netlist as the
enable of the flip-flops that it clocks. Registers stay paired one to one and
the check starts from the first cycle, so a pass says that every register of the
netlist holds its release 1.2 value in every cycle, and so do the 20 outputs.

What the pass lets off:

- ``scan_en`` and ``test_mode`` are held at 0, and ``scan_out`` is taken off both
  sides, as in the other proofs. Shift, capture and the gates' test enable are
  left to the scan checks.
- Each gate is read as a cycle enable. Its glitch freedom and the setup and hold
  of its enable are timing checks, and the proof does not look at them. How the
  checker models the gate's latch beyond that reading was not probed.
- The reference's controls (clocks and clears) are not checked for
  their form or for logic that cancels, and the guard against pulses on clocks
  is best effort. Both hold for the proof against the partition's own RTL too.
- The 3,894 tap cells of the placed netlist are dropped, since they have no
  function.

The checker's own words for each of these are quoted in the Tools notes,
section Notes on the programs.

=================================  ==============================================
Target                             Runs
=================================  ==============================================
``equiv-r12-layer_engine``         netlist of ``EQUIV_STAGE`` against release 1.2
``equiv-r12-fail-case``            same netlist against a faulty release 1.2 RTL,
                                   must end NOT equivalent (exit 1)
``equiv-r12-gate-fail-case``       netlist whose entry gates miss the insert
                                   term against release 1.2, must end NOT
                                   equivalent (exit 1)
=================================  ==============================================

In ``equiv-r12-fail-case`` the reference counts ``remaining_q`` down by two on a
step. For ``equiv-r12-gate-fail-case`` a copy of the current RTL with
``entry_load = step`` is synthesized in the build folder with the partition's
own synthesis settings, so an insert no longer reaches ``x_q``, ``remaining_q``
or ``slope_q``. Without the second case a proof that ignored the gates could
still pass.

Results
-------

Every run below used the layouts of this release's RTL, built with
``THREADS=4``. The times are the checker's own wall time, and the command figures
include writing the reference (and, for the gate case, synthesis).

=========================================  ========  ===============  ===========
Run                                        Exit      Checker          Command
=========================================  ========  ===============  ===========
80 MHz placed, own RTL                     0         0.62 s           1.2 s
80 MHz placed, release 1.2                 0         0.78 s           1.4 s
80 MHz finish stage, own RTL               0         0.83 s           1.5 s
80 MHz finish stage, release 1.2           0         0.80 s           1.4 s
80 MHz synthesized, release 1.2 (by hand)  0         0.79 s           1.1 s
80 MHz ``equiv-r12-fail-case``             1         12.04 s          13.1 s
80 MHz ``equiv-r12-gate-fail-case``        1         13.77 s          17.4 s
100 MHz placed, own RTL                    0         0.56 s
100 MHz placed, release 1.2                0         0.65 s
100 MHz ``equiv-r12-fail-case``            1         11.54 s
100 MHz ``equiv-r12-gate-fail-case``       1         13.23 s
=========================================  ========  ===============  ===========

The four 100 MHz targets took 37 s together, with synthesis and placement of the
partition. The 100 MHz placed netlist also holds the grade's ten spare
flip-flops, which are tied off and read by nothing, so they have no partner and
no effect on the proof at either reference.

Before the key that reads gates as enables, the same job could not pair the
gates and gave no answer:

===========================================  ====================================
Job                                          Result
===========================================  ====================================
release 1.2, gates as cells                  exit 2, 72 gates without partner
release 1.2, gates read as enables           exit 0
===========================================  ====================================

The existing ``equiv-rtl-layer_engine`` against release 1.1 is the first of
these jobs and now ends with exit 2. Lines from the passing and failing runs::

   equiv: build/layer_engine/place.v against the RTL: equivalent (exit 0), clock gates read as enables
   equiv: build/layer_engine/place.v against the RTL: NOT equivalent (exit 1), clock gates read as enables
   equiv-r12-fail-case: the faulty reference was found different, as it must be
   equiv: build/layer_engine/gate_fault/synth.v against the RTL: NOT equivalent (exit 1), clock gates read as enables
   equiv-r12-gate-fail-case: the faulty netlist was found different, as it must be

The faulty reference differs at 576 points, which is the 9 bits of
``remaining_q`` in 64 entries. On the gate case the checker names each entry
gate and the clock pin of ``x_q`` as suspects. A third fault was tried by hand
and not kept as a target: a fill gate enabled by ``step || flush`` differs at
832 points, the 13 fill bank bits of each of the 64 entries.

Top level
---------

The top cannot be proven against release 1.2 cycle by cycle. The SRAM clock
pins see fewer edges, the capture registers ``dout0_q`` and ``dout1_q`` hold
between reads, and each collar has two new registers (``port0_accessed_q`` and
``port1_accessed_q``). No target was added for it.

The top's placed netlist could not be built. The place stage stops in
``flow/place.tcl``, whose search for the port 0 clock mux walks back from each
SRAM's ``clk0`` through single-input cells and now meets the port 0 gate::

   Error: place.tcl, 115 no clock mux found at u_sram_l0_b0.u_macro/clk0

So ``equiv-brassica_car``, ``equiv-rtl-brassica_car`` and ``equiv-rtl-fail-case``
were not run. We ran the same jobs by hand on the top's synthesized netlist,
with the partition's and the SRAM's timing views as boxes:

==========================================  ======  =======  ==============================
Job on the synthesized top                  Exit    Checker  Result
==========================================  ======  =======  ==============================
own RTL                                     0       0.52 s   2,282 registers paired,
                                                             12 boxes compared at their pins
release 1.2, gates read as enables          1       6.94 s   536 points differ
==========================================  ======  =======  ==============================

Against release 1.2 the checker names only the first differing points
(``clk0`` and ``clk1`` of ``u_sram_l0_b0`` and ``u_sram_l0_b1``) and counts the
rest. The 16 SRAM clock pins and the 512 bits of the capture registers would
account for 528 of the 536, and the other eight were not identified. It finds no
partner for the 16 access flags and the 32 gates of the collars, nor for 192
register bits of the reference, starting with the observation register
``obs0_q`` of collar ``l0_b0``. Its first trace reaches ``clk1`` of
``u_sram_l0_b0`` in seven cycles.

This section records the state at commit 253f4ae. The place stage's search
was mended before the layouts of this release, and ``make signoff`` runs
``equiv-brassica_car`` on the placed top against its own RTL (record of
release 1.3).

Not run
-------

- The top's proofs on its placed netlist, for the reason above.
- A proof copy with the gates as pass-throughs, and a separate proof that each
  gate is open whenever a register behind it would change. The checker decided
  the whole partition in under a second, so neither this route nor a proof unit
  by unit was needed.
- ``equiv-rtl-brassica_car`` and ``equiv-rtl-fail-case`` against release 1.1. The
  top's proof against release 1.1 cannot pass at release 1.3, for the same
  reasons as against release 1.2.
