Runs
====

One row per run that reached a stage. Slack is at SS with the 5% derates and the
uncertainty of the SDC, in ps; hold is the worst hold slack at the stage. Overflow is the
global router's, and DRC counts the router's markers. Area is standard-cell area in um2.
A dash means the stage did not measure it.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - trial_count_1
     - atu_slice
     - 5d43655
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1,885
   * - trial_count_2
     - atu_slice
     - see record
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2,561

Records
-------

.. toctree::

   trial_count
