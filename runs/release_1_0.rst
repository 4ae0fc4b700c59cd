Release 1.0
===========

The release run cloned commit 7ddcceb into an empty folder, linked an empty build
folder and ran ``make signoff`` and then ``make handoff`` with an empty HOME. ``make
signoff`` rebuilt both levels from the RTL to GDS, ran the sign-off command on
each and every own check with its bad inputs, and exited 0 after 31 min 0 s.
``make handoff`` exited 0 after 2 min 28 s. Both final DEFs are byte for byte
those of the earlier sign-off runs (80ee3ed), so the constraint changes since
then moved no cell or wire. ``signoff/pending`` is empty, so the release run then
ran ``signoff run --release`` on each level.

::

   SIGNOFF PASS layer_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS brassica_car: 31 passed; not applicable: frozen, rebuilt, faults
   scan_shift_sim: PASS brassica_car, every chain shifts end to end
   scan_capture_sim: PASS brassica_car, every chain captures on its own clock and keeps its state while the other clock pulses
   protocol_sim: PASS every step of the BIST procedure and the recovery after scan (fault, good runs), in event-driven and Verilator
   reset_x_check: PASS brassica_car, every control output is known after reset
   sram_pin_slack: passed, 8 macros
   handoff_sdc_check: 21 of 21 SDC files passed
   handoff_sdc_compare: all 21 rows agree with sign-off within 5.0 ps
   SIGNOFF PASS layer_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults   (--release)
   SIGNOFF PASS brassica_car: 31 passed; not applicable: frozen, rebuilt, faults   (--release)

A first candidate, commit ab0f58c, passed the same ``make signoff``, ``make
handoff`` and ``--release`` runs, but CI then failed on it. The early
constraint run of the top reads the synthesized netlist, which has no scan
cells yet, and the functional constraints named the collars' scan data pins
directly (``fail read/func: ... pin 'u_collar_*.dout0_q*/SCD' not found``).
Commit d441b50 finds those pins through their registers, which gives empty
lists before scan insertion and the same pins after it. Sign-off's timing
checks on the candidate's layouts gave the same 45 exceptions over the same
7,496 endpoints and the same slacks with the new file, and CI passed on it. A
second run on d441b50 passed ``make signoff`` at both levels and was stopped
during the own checks, when the hand-off writer's names were changed in
7ddcceb. The release run was then made on 7ddcceb.

The goals on the die area, new in the limits, now pass at both levels, where
the partition had no bounded goal before. The record check passed at both
levels against ``runs/signoff.csv``, which needed no change.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - sign-off, both levels
     - PASS, outline goals included
   * - sign-off ``--release``, both levels
     - PASS, both reports marked as release runs with no check left out
   * - flat timing, 4 modes, ss and ff
     - setup +1.515 ns (``shift``, ss), hold +0.137 ns (``func``, ff)
   * - SRAM pins and read-data capture (estimate)
     - +7.18 ns (``u_sram_l1_b1`` ``csb1``), +4.01 ns (``u_collar_l2_b1``
       ``dout1_q[22]``)
   * - scan shift, 4 + 20 chains, both simulators
     - pass
   * - scan capture, both levels, both simulators, one clock a capture
     - pass, and both bad netlists fail
   * - test protocol, BIST and recovery after scan, both simulators
     - pass, and the swapped-SRAM netlist fails
   * - four-state reset check, both levels
     - pass
   * - clock report, every mode, ss and ff
     - pass
   * - floorplan check, both levels
     - pass
   * - hand-off constraints, 21 files
     - pass, every slack within 1.1 ps of sign-off's

The summary lines of every check are in ``excerpts/make_signoff_summary.txt``,
the sign-off checks of each level in ``excerpts/layer_engine_signoff.txt`` and
``excerpts/brassica_car_signoff.txt``, and the worst paths of the same layouts
in ``excerpts/worst_paths_*.txt``.

Not run in this record: the ECO stage (no ECO was needed), the typical corner
in the own checks, and any DRC of the merged chip stream.
