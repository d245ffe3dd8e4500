Release 1.1
===========

Release 1.1 is commit 5aa191b, tagged ``v1.1``. Both levels pass the
sign-off command on it, in the whole run and again with ``--release``, and
every project check passes in the whole run, flat timing across both levels
and the slice port budgets included (*Whole sign-off*, section Clean
checkout, commit 5aa191b). Against release 1.0 (1d3c700) it changes the
slice port budgets and their least input delays (*Slice budgets from the
routed top*), the flat timing check (least delays, the 260 ps insertion
limit, crossings read from the budget file), the slice's kept input port
buffers and mean-arrival files, the routed repair's hold margin, and the top
layout's checks at the slice pins: the least delays behind the tree and the
shares in the routed repair (*Top layout timed at the slice budgets*,
section Second trial). The RTL is unchanged. The commits after the tag change documents, run records, the
figures that the whole run recorded in ``runs/signoff.csv`` and the layout
picture; no design, flow or constraint file.

Runs
----

All runs were made in one fresh clone of 5aa191b with an empty ``build/``,
on 15 cores and 47 GB, from 2026-12-21 to 2026-12-22 (times in UTC).

============================================ ======== ======== ===========================
Run                                          Start    End      Verdict
============================================ ======== ======== ===========================
``make -j2 signoff`` with the hand-off       23:13:27 01:42:11 exit 0, every check passed
``signoff run --release``, slice (4 jobs)    00:01:02 01:00:00 SIGNOFF PASS, 28 passed
``signoff run --release``, top (12 jobs)     01:36:20 03:17:09 SIGNOFF PASS, 29 passed
============================================ ======== ======== ===========================

The slice's release run started once the slice's whole run had ended,
beside the top's whole run, and the top's release run once the top's whole
run had ended, beside the hand-off and the project checks. Each release run
read the databases and views that the whole run had built.

After the whole run, and while the top's release run was going, a picture
target started with a thread count given on make's command line, which
overrides each level's own: make took the slice's stages as changed and
rebuilt its floorplan, grid, global placement, scan and placement databases
in the run's build folder with 2 threads, until it was stopped at the clock
tree stage. The slice's routed and final databases, GDS, views and sign-off
folders, which the release runs read, kept the whole run's dates and were
not rewritten; the picture was then made by the target's own command on the
top's final database.

Sign-off
--------

The release runs ended::

    SIGNOFF PASS llc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS llc_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Against the whole runs they add the record check, which held each run's
figures to ``runs/signoff.csv`` as the whole run had written it (17 and 18
items). No fault is configured, so none ran. The lock is not applicable in a
clone outside the project's folder, which has no locked limits beside it;
``signoff lock`` in the project's checkout reads ``LOCK PASS``. Every figure
of the slice's release run equals that of its whole run, but the
simulator's run time (2.89 s against 2.73 s), and so does every figure of
the top's (2.83 s against 2.44 s). The top's drc took 6,036 s on the same
951 of 4,753 windows. The top's checks::

    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  bench        15 of 15 items passed, 116 s
    PASS  crossings    3 of 3 items passed, 163 s
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  placement    4 of 4 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 263 s
    PASS  rtl          6 of 6 items passed, 386 s
    PASS  parasitics   3 of 3 items passed, 402 s
    PASS  electrical   13 of 13 items passed, 402 s
    PASS  gatesim      24 of 24 items passed, 409 s
    PASS  slack        36 of 36 items passed, 412 s
    PASS  corners      11 of 11 items passed, 416 s
    PASS  grid         11 of 11 items passed, 743 s
    PASS  macros       11 of 11 items passed, 866 s
    PASS  power        3 of 3 items passed, 1069 s
    PASS  mutants      2 of 2 items passed, 1116 s
    PASS  exceptions   3 of 3 items passed, 1201 s
    PASS  constrained  19 of 19 items passed, 1202 s
    PASS  clocks       10 of 10 items passed, 1202 s
    PASS  sdc          20 of 20 items passed, 1209 s
    PASS  lvs          7 of 7 items passed, 1751 s
    PASS  ir           4 of 4 items passed, 1942 s
    PASS  routing      6 of 6 items passed, 2079 s
    PASS  drc          3 of 3 items passed, 6036 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

CI
--

``.ci/run``, which calls ``make ci``, passed in a fresh clone of 7c2a4e9 with
an empty environment (``HOME`` empty) in 686 s, beside the top's release run.

State at release
----------------

======================================= ========== ======================================
Item                                    State      Figure
======================================= ========== ======================================
sign-off, ``llc_slice``                 PASS       whole run and release run
sign-off, ``llc_cluster``               PASS       whole run and release run
flat timing, every path                 met        setup 0.0 ps at the scan lockup
                                                   latches at SS, hold +10.3 ps at FF,
                                                   both modes
flat timing, crossing budgets           met        closest: request data 860.1 ps
                                                   against 889 ps at SS
flat timing, least delays               met        request data 77.1 ps at FF against
                                                   50 ps
slice insertion, at most 260 ps         met        207.1 to 207.3 ps at SS, 21.4 ps
                                                   spread
other project checks                    passed     whole run
hand-off                                built      53 files with the manifest
open items (``signoff/pending``)        none
======================================= ========== ======================================
