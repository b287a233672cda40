Coverage
========

``signoff run --only coverage`` was run at both levels and both revisions on commit ``663ebe7``, with the seven bench runs of each revision. The bar is 90% of lines and of branches.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
   * - rwe_top-base
     - 98.4%
     - 97.1%
   * - rwe_top-final
     - 98.5%
     - 96.8%
   * - rwe_slice-base
     - 98.4%
     - 95.7%
   * - rwe_slice-final
     - 98.5%
     - 95.1%

Coverage joins CI at RTL freeze, which is not declared yet. What the runs did not reach is listed in each run's ``coverage/uncovered.txt`` in its build folder.
