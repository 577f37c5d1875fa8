Detailed routing memory
=======================

Detailed routing of the earlier placement (186,000 instances) was stopped at 34 GB, 20% into its first iteration, with 6 threads and with 2 alike. We cut a quarter of that globally routed database (box 0 0 161.4 107.6 um, 52,719 instances, 48,749 nets, the whole power grid kept) and measured the router's memory on it, one change at a time, each run with 4 threads and stopped early.

Cause
-----

The growth follows the workers that the first iteration holds together, not the thread count. A finished worker keeps its copy of the fixed shapes in its extended box until its batch ends, and the first batch holds about a quarter of the workers. The router reports violations only at the end of a batch, which is why the stopped runs printed ``Completing 20% with 0 violations``.

Half of each worker's geometry was the power grid's V1 cuts. The M1 and M2 follow-pin rails overlap along their whole length, and pdngen's default array joins them with a cut every 36 nm: 6.06 million V1 shapes, against 3.2 million on M1 and 0.11 million on M2.

::

    [INFO DRT-0033] M1 shape region query size = 4399999.
    [INFO DRT-0033] V1 shape region query size = 6062301.
    ...
        Completing 10% with 0 violations.
        elapsed time = 00:03:57, memory = 19495.88 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:08:44, memory = 34100.58 (MB).

Measurements on the quarter
---------------------------

Growth is the memory at 10% less the memory after track assignment.

========================================================= ==================== ============= ===============
Quarter of the database                                   Memory at 10%        At 20%        Time to 10%
========================================================= ==================== ============= ===============
as routed (gcell 0.57 um)                                 9.89 GB (+8.1 GB)    11.55 GB      2:41
follow-pin rails and their V1 arrays removed (probe)      5.54 GB (+4.4 GB)    6.48 GB       2:15
gcell grid reset to 1.71 um before detailed routing       5.68 GB (+3.7 GB)    6.04 GB       5:22
both (probe)                                              3.93 GB (+2.7 GB)    4.15 GB       5:23
========================================================= ==================== ============= ===============

Fix
---

The follow-pin rails are now joined with one V1 cut per 0.54 um (``add_pdn_connect -layers {M1 M2} -cut_pitch {0.54 0.54}`` in flow/pdn.tcl), which leaves 354,122 V1 cuts on the new floorplan instead of about 6 million. A cell's rail still reaches an M2 rail within a few microns, and sign-off's static drop check judges the grid. The larger gcell grid cut memory as much but made the first iteration two to three times slower, so it is kept in reserve.

Not established: the full design was not routed in these probes, so the memory of the whole design with the new grid comes from the routing run of the first full pass, not from here. Malloc settings were not tried, because the 2-thread run grew exactly as the 6-thread one did.
