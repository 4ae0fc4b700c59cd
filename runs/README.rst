Runs
====

One row for every run that decided something. Slack figures are at
ss_100C_1v60 in ``func`` unless the record says otherwise. A record of each run
sits beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial synthesis, 64 entries
     - layer_engine
     - synthesis
     - +0.43
     - 0
     - not timed
     - not run
     - not run
     - 127,006 (cells)
     - trial_synthesis.rst
   * - first pass to GDS and sign-off
     - layer_engine
     - sign-off (FAIL on structure:unread_input only)
     - +3.84
     - 0
     - +0.12
     - 0
     - 0
     - 310,798 (core)
     - layer_engine_first_pass.rst
   * - 54% utilization, sign-off
     - layer_engine
     - sign-off PASS
     - +3.57
     - 0
     - +0.14
     - 0
     - 0
     - 293,840 (core)
     - layer_engine_signoff_pass.rst
