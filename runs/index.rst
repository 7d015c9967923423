Runs
====

Each run that decided something has a record beside this file.
Figures are from the run's own reports, at SS unless marked.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
