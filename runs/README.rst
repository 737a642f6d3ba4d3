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
   * - `bank_place_2 <bank_place_2.rst>`_
     - ``brc_bank``
     - global and detailed placement
     - +4.7
     - 0
     - -0.2
     - 0
     - not routed
     - 5,094 um2 (50.5%)
   * - `top_place_1 <top_place_1.rst>`_
     - ``brc_top``
     - global and detailed placement
     - -0.7 (-3,699 on the ring reset crossing)
     - -0.7
     - -2.0
     - 0
     - not routed
     - 2,667 um2 (12.8% of the area outside the banks)
   * - `top_place_2 <top_place_2.rst>`_
     - ``brc_top``
     - global and detailed placement
     - +1.0
     - 0
     - -0.5
     - 0
     - not routed
     - 2,684 um2 of top cells; 70.9% with the banks

