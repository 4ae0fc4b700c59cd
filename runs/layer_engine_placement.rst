Layer engine, first placement
=============================

The partition's first run through the flow stopped after global placement with
scan stitched, the stage that CI repeats (``make ci-flow``). It took about
9 seconds at four threads.

=============================  ========================================
Figure                         Value
=============================  ========================================
cells                          16,280 plus 4,095 taps
flops                          2,634, all scan cells
cell area                      150,654 um2
core                           634.8 x 489.6 um (50.1% at this stage)
scan chains                    658, 659, 658 and 659 cells
setup WNS, func and capture    +3.334 ns (ss_100C_1v60, 5% OCV, 0.4 ns)
setup WNS, shift               +25.518 ns
hold WNS                       -0.168 ns (before any hold repair)
global route overflow          9 gcell edges over by 10 tracks in all
=============================  ========================================

The worst setup path runs from ``u_merge.carry_q`` to ``coverage_q[14]``. With
time to spare, synthesis built the written prefix parity of F2 as a chain of 15
XOR gates. The next paths are F1, from ``span_q[0]`` into the partial words of
group 4 (+3.74 ns), and reset recovery has +4.8 ns. The placement picture shows
the eight parity groups as compact clusters in a four by two grid, with the
input registers and line control in a west strip and the F2 merge and output
registers in an east strip. Against a free placement the grid cost 1.6% of
wire; full-width bands had cost 9%.

The hold miss sits at the input registers and on the removal of ``pix_rst_n``,
with the input minimum delay at 0, and nothing repairs hold at this stage. The
clock tree stage repairs it (see the first pass to GDS).

No fix was needed for setup. The core was sized for 54% after 10% growth; the
routed pass showed the growth to be 4%, and the allowance was changed then (see
the sign-off pass record).
