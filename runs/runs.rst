Runs
====

Every run that decided something is listed here, with its record. Figures
are at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner for
hold, from the flow's own timing unless the record says sign-off. Placement
figures use ideal clocks, and figures of the top rest on the partition's
abstract, so both are estimates.

.. list-table::
   :header-rows: 1
   :widths: 8 12 16 10 10 10 10 10 14

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - R01
     - ``ifu_thread``
     - placement
     - +96.1
     - 0
     - -15.9
     - not run
     - not run
     - 72.96 x 72.96 um, 55.4 %
   * - R01
     - ``ifu_top``
     - placement
     - -20.0
     - -33.4
     - -16.9
     - not run
     - not run
     - 248.32 x 226.56 um
   * - R02
     - ``ifu_thread``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 10,769 cells

Records
-------

* *R01 first full-size placement*
* *R02 alignment queue depth*
