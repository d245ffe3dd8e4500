Top layout timed at the slice budgets
=====================================

Every flat path of the routed top meets, but every functional crossing is over
its share of the period at SS (*Partition port budgets*). The slice views give
the slice's own delays, which are shorter than its budgets, so the top's
repairs may spend the rest of the period on the spine. This trial made the
top's layout time each slice pin at its budget, so that the repairs would have
to build each crossing within its share. It is the fourth attempt at the
budgets, after the M5 wire estimate, shares raised to the measured crossings,
and the layout tool's crosstalk repair turned off (*Top, timing closure*).

Set-up
------

The trial started from the floorplan of 39a1754. The top's global placement,
placement, clock tree and global route stages read one more constraint file
after the functional constraints. It sets the setup of every slice input and
the clock to output of every slice output from the slice's clock pin, as if
the slice used all that its budget leaves it, with the specification's 250 ps
of slice insertion. The set delays are divided by the late derate, which the
layout applies to them too. Hold keeps the views' own figures, and sign-off
and flat timing read the views unchanged. The file covers 8,320 slice pins,
and leaves the scan pins out.

.. code-block:: tcl

   foreach {interface direction share crossing ports} $port_budgets {
       set keeps [expr {1111.0 * (1.0 - $share) - 30.0}]
       if {$direction eq "input"} {
           set_assigned_check -setup -from $clock_pin -to $pins [expr {$keeps - 250.0}]
       } else {
           set_assigned_delay -cell -max -from $clock_pin -to $pins [expr {(250.0 + $keeps) / 1.05}]
       }
   }

The request input of the worst crossing then had a setup of 164.4 ps in place
of about -9 ps, and ``rsp_valid`` a clock to output of 664.4 ps in place of about
400 ps.

Results
-------

Slack in ps at SS with the slice pins at their budgets, from the placement
estimates, against the placed top of 0e6a800 read with the same constraint
file. The flow's own setup is the slack with the views unchanged in the
reference and with the budgets in the trial.

===================== ============= =========
Item                  0e6a800       Trial
===================== ============= =========
request               -104.5        -47.3
credit                -80.3         +35.4
response              -105.5        -131.4
arbiter request       -115.3        -100.2
grant                 -2.4          -70.5
configuration         -20.8         +37.8
status                +34.5         +42.2
flow setup, placement +66.7         -129.3
flow setup, tree      -45.3         -224.3 (TNS -669,825)
design area           353,542 um²   354,044 um²
===================== ============= =========

The repair at placement stalled at -199.9 ps from its sixth round on and
ended at -129.3 ps with 3,595 failing ends, all responses into the east
egress. The trial was stopped at global route.

Cause
-----

The worst path runs from ``u_slice_4`` (x = 121 um) to the east egress
(x = 931 um), 810 um along the spine. It passes the merge and the egress's
write control, about 410 ps of logic and local buffers, and 15 inverter
repeaters (``INVx6`` and ``INVx8``), one every 40 um, at about 620 ps/mm on the
run from the merge to the egress:

.. code-block:: text

   664.40  399.66 v u_slice_4/rsp_valid (llc_slice)
    46.45  540.54 v _33404_/Y (AND2x4_ASAP7_75t_L)
    51.46  736.83 ^ _33408_/Y (OA331x2_ASAP7_75t_L)
    16.58  753.41 v rebuffer38656/Y (INVx6_ASAP7_75t_L)
    25.73  930.21 ^ rebuffer38655/Y (INVx8_ASAP7_75t_L)
    52.97  983.18 ^ remap46250/Y (OA21x2_ASAP7_75t_L)
    31.55 1171.33 ^ remap48223/Y (AO22x1_ASAP7_75t_L)
                   -131.37   slack (VIOLATED)

The crossing table of *Top floorplan* (section Spine repeaters) counts only
wire and repeaters for the responses. With the 440 ps/mm of the repeater plan on M5 the wire alone
takes about 360 ps over 810 um, and with the merge and egress logic the
crossing comes to about 770 ps against its 667 ps share. The repair also kept
its short repeater spacing with the budgets in force, so the spacing comes from
how it buffers, not from a lack of pressure on these nets.

The budgets are therefore not met by the layout alone. The response and
arbiter request shares need the top's logic on those paths counted, and that
moves time from the slice, whose response outputs use about 215 ps of their
414 ps. The trial was not taken into the flow, and the budgets stay as
listed in ``signoff/pending``.

Not checked
-----------

The trial was judged at placement and at the clock tree. It was not routed,
and no sign-off check or flat timing ran on it.
