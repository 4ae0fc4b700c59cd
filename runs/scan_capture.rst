Scan capture simulation
=======================

The shift check only shows that every chain shifts end to end. The capture
check (``make own-check-capture-<level>``) follows the capture step of the test
protocol on the final netlists: it loads a random state through every chain
with ``test_mode`` and ``scan_en`` high, drops ``scan_en``, pulses exactly one
clock with the other held low, and unloads while loading the next pattern. Each
scan flop's D pin is sampled just before the capture edge through the netlist's
own hierarchy. A flop on the pulsed clock must unload its D value, a flop on the
held clock its loaded value, and no ``scan_out`` may be unknown. Two patterns
are run for each clock.

======================================  ==========================================
Run                                     Result
======================================  ==========================================
layer_engine, both simulators           pass, 4 chains, 167 to 257 flops changed
                                        per chain over the captures
brassica_car, event-driven simulator    pass, 20 chains: on a ``pix_clk`` capture
                                        chains 0 to 18 capture and chain 19 holds,
                                        on an ``hclk`` capture chain 19 captures
                                        (188 flops changed) and the rest hold
brassica_car, Verilator                 not finished: the build was still
                                        compiling after 1,800 s, so it counts as
                                        an error, not a pass
wrong-clock case (one ``pix_clk`` flop  fails as it must, on the ``hclk`` capture
of chain 16 on the ``hclk`` tree)
======================================  ==========================================

What this does not show: it is no ATPG and measures no fault coverage; the
expected values come from the netlist's own D pins, so a wrong D connection is
not seen; four random patterns find a misclocked flop only when its value
changes; asynchronous reset pins are not sampled; the SRAMs are not covered;
and zero-delay simulation says nothing about timing. The check is not part of
CI or ``make signoff`` yet, because the top's Verilator build is too slow.
