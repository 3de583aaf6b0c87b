Runs
====

Each run that decided something has a record beside this table. Slack is at
the slow corner (SS) in the ``func`` mode, hold at the fast corner (FF).
Placement runs use ideal clocks, so their hold column is empty. Area is the
placed or routed standard-cell area plus the macros, over the core of
52,667 um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - area (um2, utilization)
   * - `01 <01-place-16-entries.rst>`_
     - before 408304e
     - global and detailed placement
     - 0 (worst +67.4)
     - 0
     - n/a
     - n/a
     - n/a
     - 27,076 (51.4%)
   * - `02 <02-place-32-entries.rst>`_
     - 42e05e0 with the two-corner settings
     - global and detailed placement
     - 0 (worst +63.9)
     - 0
     - n/a
     - n/a
     - n/a
     - 27,460 (52.1%)
