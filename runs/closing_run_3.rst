Closing run 3 (not finished)
============================

Run: ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit
732217b with an empty build folder, started at 11:31 UTC on 2026-12-22, on a
machine of 15 cores with nothing else running but this run's own background
steps. It builds all three revisions from the RTL, runs each sign-off run one
at a time and the own checks beside them. It had not finished when this record
was written (15:25 UTC), and the session's time does not allow it to finish:
its results for the 1.25 ns revision's top and the whole 1.15 ns revision are
missing, and ``make release`` was not run.

Sign-off runs that ended, with wall time and peak memory of the run's process
tree (``scripts/peak_memory.sh``):

=============================== ================================== ======== =========
Run                             Verdict                            Time     Peak
=============================== ================================== ======== =========
``fwd_engine``                  SIGNOFF PASS, 27 passed            1,641 s  11.7 GB
``replica_arbiter``             SIGNOFF PASS, 26 passed            3,124 s  15.5 GB
``bier_replicator``             SIGNOFF OPEN, 27 passed, ``ir``    3,760 s  17.9 GB
``fwd_engine_eco``              SIGNOFF OPEN, 26 passed,           1,519 s  11.7 GB
                                ``frozen``, ``goals``
``replica_arbiter_eco``         SIGNOFF OPEN, 25 passed,           2,831 s  16.8 GB
                                ``frozen``, ``goals``
=============================== ================================== ======== =========

These runs took 1.6
to 2.7 times the times that an idle run of commit 53c20be gave on another
machine (10, 21, 31, 13 and 24 min). The load average stayed near 4 on 15
cores, so this machine's cores, not other work, set the pace; at these times
the three revisions' ``make signoff`` takes about 7.5 hours here, over the
aim of about four hours.
