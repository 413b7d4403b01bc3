Runs
====

Each row is one run of the flow that decided something. Times are in ps at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps of setup
uncertainty, on ideal clocks and placement parasitics. No run has reached a
clock tree or routing yet, so hold, routing overflow and DRC counts are not
measured. Overflow is global placement's final density overflow.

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
     - Area (um2)
   * - `lanes <lanes.rst>`_
     - partition
     - synthesis
     - estimate only
     - 
     - 
     - 
     - 
     - 5,684 (two lanes)
   * - `partition-place-1 <partition-place-1.rst>`_
     - partition
     - placement
     - +33.6
     - 0
     - not run
     - 0.099
     - not run
     - 6,379
   * - `cluster-place-1 <cluster-place-1.rst>`_
     - cluster
     - placement
     - -40.5
     - -40.5
     - not run
     - 0.099
     - not run
     - 
   * - `cluster-place-2 <cluster-place-2.rst>`_
     - cluster
     - placement
     - -19.5
     - -19.5
     - not run
     - 0.099
     - not run
     - 
   * - `place-3 <place-3.rst>`_
     - partition
     - placement
     - +79.2
     - 0
     - not run
     - 0.099
     - not run
     - 6,386
   * - `place-3 <place-3.rst>`_
     - cluster
     - placement
     - +64.4
     - 0
     - not run
     - 0.099
     - not run
     - 91,897
   * - `ir-grid-1 <ir-grid-1.rst>`_
     - cluster
     - grid only
     - 
     - 
     - 
     - 
     - 
     - 
