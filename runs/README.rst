.. ------------------------------------------------------------------
.. README.rst      Run table and run records
.. ------------------------------------------------------------------

====
Runs
====

Every run that decided something has a record in this folder, failed runs
too. The table below lists the runs in order. Figures are at the slow
corner (1.08 V, 125 C) with 5% OCV and 0.25 ns setup uncertainty unless a
record says otherwise. Placed figures come from global-route-free
estimates after detailed placement.

.. include:: table.rst
