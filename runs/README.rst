Runs
====

Each row is one run that decided something. Slack is in the functional
mode at the slow corner (setup) and the fast corner (hold), in ps, from
the project's own constraints. Before the clock tree is built the clocks
are ideal, so hold there is only a first look. Overflow is global-routing
overflow, and area is standard-cell and SRAM area over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `bank_place_1 <bank_place_1.rst>`_
     - ``brc_bank``
     - global and detailed placement
     - +1.5
     - 0
     - -0.5
     - 0
     - not routed
     - 4,647 um2 (46.1%)
