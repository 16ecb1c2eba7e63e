Runs
====

Each row is one run of the flow or of the sign-off command. Figures are at the slow corner in
func mode unless the record says otherwise. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - GR overflow
     - DRC
     - cell area (um2)
     - record
   * - lanes count
     - f20a985
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - r01_lanes_count.rst
