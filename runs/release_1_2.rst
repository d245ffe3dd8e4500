Release 1.2
===========

Release 1.2 is to be the ECO top of *ECO: channel of the captured sensor
code* with the slice and the frozen top of release 1.1. It is not tagged:
the frozen top's release run has not run. The field has since gone into the
RTL with the sensor flush fix, and the top has been laid out anew (*Sensor
flush for any conversion time*), and that state is release 1.3 (*Release
1.3*); the runs below are those of eb70978.

Runs
----

All runs were made in one fresh clone of eb70978 with an empty ``build/``,
on 15 cores and 47 GB, on 2026-12-22 (times in UTC). The commits after
eb70978 change documents, run records, the figures in ``runs/signoff.csv``
and the layout picture; no design, flow or constraint file.

============================================ ======== ======== ===========================
Run                                          Start    End      Verdict
============================================ ======== ======== ===========================
``make -j2 signoff`` with the hand-off       11:40:21 15:22:29 exit 0, every check passed
``signoff run --release``, slice (6 jobs)    14:16:38 14:57:16 SIGNOFF PASS, 28 passed
``signoff run --release``, ECO top (14 jobs) 15:30:20 16:59:08 SIGNOFF PASS, 31 passed
``signoff run --release``, frozen top        not run
============================================ ======== ======== ===========================

The slice's release run went beside the frozen top's whole run, once that
run was in drc; the ECO top's release run started once the whole run had
ended. The whole runs are recorded in *Whole sign-off*, section Clean
checkout, commit eb70978.

A top's whole or release run takes 80 to 100 minutes alone at 14 jobs, most
of it in drc (about 950 windows of about 80 s each), and two top runs side
by side ran out of memory. The four top runs of a release therefore take six
to seven hours of the machine, and the frozen top's release run did not fit
in the time left.

The ECO top's release run ended::

    SIGNOFF PASS llc_cluster_eco: 31 passed; not applicable: lock, antenna, rebuilt

Against its whole run it adds the record check (18 of 18 items within 2% of
``runs/signoff.csv``); its drc took 5,157 s on the same 951 windows, and its
2 planted faults were caught again. Memory peaked at 30.6 GB.

Left to do
----------

* ``signoff run --release`` on ``llc_cluster``;
* ``make view-arcs`` on the release hand-off;
* the release lines of the README and the integration notes, and the tag.
