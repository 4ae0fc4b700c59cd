Layer engine at 54% utilization, sign-off pass
==============================================

The first pass finished at 51.2% utilization against the 54% target, because the
floorplan had allowed 10% growth from scan, the clock tree and repair, and the
real growth was about 4%. The next run set the growth allowance to 4% and rebuilt
from the floorplan. The core shrank from 310,798 to 293,840 um2 and the final layout
reports 54% (cells and taps over the core). The configuration also listed the
partition's unread inputs under [[allow]] with their reason: the engine never reads a
record's start line (the loader sends each record in the line before it starts),
the fill ignores polarity, and ``test_mode`` has no load inside the partition.

The full sign-off run then passed every check (commit 1d6e308 plus the
settings change)::

   PASS  slack        57 of 57 items passed, 188 s
   PASS  drc          3 of 3 items passed, 214 s
   PASS  lvs          8 of 8 items passed, 184 s
   PASS  gatesim      22 of 22 items passed, 235 s
   PASS  mutants      2 of 2 items passed, 312 s
   SIGNOFF PASS layer_engine: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

=====================  ===============  ===============
Figure                 51.2% pass       54% pass
=====================  ===============  ===============
Core area              310,798 um2      293,840 um2
Cell area              154,150 um2      154,540 um2
Setup WNS (func, ss)   +3.842 ns        +3.570 ns
Hold WNS (ff)          +0.118 ns        +0.145 ns
Power (workload, tt)   14.70 mW         14.82 mW
Wire length            478,082 um       480,260 um
DRC markers            0                0
=====================  ===============  ===============

The full excerpt of the run is in ``excerpts/layer_engine_signoff.txt``.
Not run here: flat timing with the top, which needs the top's layout.
