Sign-off from a clean checkout
==============================

This run was ``make signoff`` in a fresh clone of commit 837fbd7, with an empty build
folder and an empty HOME. It rebuilt both levels from synthesis to GDS, ran the
sign-off command on each, and then the project's own checks. It took 23 min
34 s of wall time and exited 0. No ECO stage was needed, so none ran.

::

   SIGNOFF PASS layer_engine: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS brassica_car: 31 passed; not applicable: frozen, rebuilt, faults
   check_floorplan: scan chains 658, 659, 658, 659 cells, 2634 scan cells
   check_floorplan: scan chains 565, 566, 566, 521 cells, 2218 scan cells
   scan_shift_sim: PASS brassica_car, every chain shifts end to end
   reset_x_check: PASS brassica_car, every control output is known after reset
   sram_pin_slack: passed, 8 macros
   flat_timing: func     ss_100C_1v60 setup       1.640      0.000  pass
   flat_timing: func     ff_n40C_1v95 hold        0.137      0.000  pass

The layouts came out byte for byte equal to those of the recorded sign-off runs
(the same DEF and GDS hashes), so the figures of ``runs/signoff.csv`` stand,
and the ``record`` check passed at both levels.

======================================  ===========================
Own check                               Result
======================================  ===========================
scan shift, 4 + 20 chains, both sims    pass
four-state reset, both levels           pass
clock report, every mode, ss and ff     pass
SRAM pins (worst input, worst capture)  +7.18 ns, +4.01 ns
flat timing, 4 modes, ss and ff         setup +1.52 ns, hold +0.14 ns
floorplan, both levels                  pass
======================================  ===========================

The SRAM pin figures rest on the macros' typical-only timing view and are
estimates. The summary of every check is in ``excerpts/make_signoff_summary.txt``.
