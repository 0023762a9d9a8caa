Runs
====

One row per run that reached a stage worth recording. Setup figures are at the
slow corner (1.08 V, 125 C) with 5% OCV and 0.22 ns uncertainty. Hold is the
worst hold slack at the slow corner before hold repair unless the row says
otherwise. Overflow is the global router's total overflow, and DRC the
detailed router's violation count. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - `trial placement <001_trial_placement.rst>`_
     - def35a4
     - acq_corr
     - detailed placement
     - +0.647
     - 0
     - -0.718
     - 416 (estimate)
     - not routed
     - 250,483
   * - `trial placement <001_trial_placement.rst>`_
     - def35a4
     - hackberry_acq
     - detailed placement
     - +0.314
     - 0
     - -0.246
     - 4,136 (estimate)
     - not routed
     - 246,811
