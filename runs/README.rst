Runs
====

Each row is a run that decided something; its record is the file named.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (tracks)
     - DRC
     - Area
     - Record
   * - First synthesis, 8 lanes
     - synthesis
     - +0.04 (estimate)
     - 0
     - 
     - 
     - 
     - 72,859 logic cells
     - synth_first.rst
   * - Floorplan with a second tier
     - global route
     - -2.6
     - 
     - 
     - 1,900 to 21,000
     - 
     - 
     - place_first.rst
   * - Floorplan with a west column
     - detailed route
     - +0.15 placed, +0.06 global route
     - 0
     - +0.10
     - 1,208 (free tracks on every edge)
     - 0
     - 56.4% placed
     - place_first.rst
   * - First whole sign-off
     - GDS, sign-off
     - -0.382 (slow corner)
     - -0.565
     - +0.151 (fast corner)
     - 1,469 (free tracks on every edge)
     - 0 router, 0 DRC
     - die 6.30 mm2, 58.6%
     - signoff_full.rst
