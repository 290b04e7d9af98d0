Runs
====

Every run that decided something has a row here and a record of its own. Slack figures are at the
slow corner (ss, 1.60 V, 100 C) in the functional mode unless the record says otherwise.

.. csv-table::
   :header: "run", "commit", "stage reached", "WNS (ns)", "TNS (ns)", "hold WNS (ns)", "overflow", "DRC", "area (um2)", "record"
   :widths: 12, 8, 12, 8, 8, 8, 8, 6, 10, 20

