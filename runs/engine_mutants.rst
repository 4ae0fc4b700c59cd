Layer engine mutants
====================

Sign-off's draw of mutants over the layer engine passed its bars at the first
run (26 of 30 and 17 of 20), but left survivors. Each survivor got a test or
the reason that no test can reach it. The design and the draw were left as
they are.

===========================  =============================================  ===================================
Survivor                     Change                                         Answer
===========================  =============================================  ===================================
7, 11 (seed 1), 20 (seed 3)  ``x_q[11]`` stuck in the +45 saturation term   cannot show at an output (below)
90 (seed 1)                  entry 0 of a group taken as occupied           overflow run: holes at every entry
                                                                            position, 64th edge accepted
92 (seed 1), 107 (seed 2)    ``status_busy`` without the span counter       busy checked in every cycle of a line
5, 8 (seed 2)                saturation and line-511 retire terms           long edges held at 0 and 2,048 in
                                                                            all 64 entries
95 (seed 2)                  busy register not reset                        outputs checked during reset
102 (seed 1)                 record in the cycle of a flush                 not defined: the interface rules
                                                                            out a record in that cycle
107 (seed 3)                 line start term of the flush                   only differs for a record in a
                                                                            line-start cycle, ruled out
13 (seed 4)                  line counter not reset                         only differs for a line start before
                                                                            the first tile start after reset
===========================  =============================================  ===================================

Why the saturation survivors cannot show
----------------------------------------

An entry's x is loaded with at most 2,047, or 2,048 for a right-boundary record,
which never steps. A valid entry steps at most 511 times. Without the saturation
a +45 edge at 2,048 goes on to at most 2,047 + 511 = 2,558, so it never wraps
and ``x[11]`` stays 1. The span compare ``x[11:4] == {0, span}`` then never
matches, exactly as at 2,048, and the odd-line count and busy read only the
valid bits. An invalid entry is reloaded at its next insert. No input sequence,
legal or not, makes the change visible, and sign-off's proof timed out on it.

After the bench changes the default draw catches 28 of 30 and 19 of 20, the
second draw catches all, and coverage is 100% of lines (143) and branches (48).
