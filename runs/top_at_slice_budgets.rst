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

Second trial
============

The fifth attempt re-derived the budgets from the routed crossings (*Slice
budgets from the routed top*), and its clean run at 52d2069 left two
crossings over their shares at SS: the request payload at 901.3 ps against
889 ps and the credits at 789.9 ps against 789 ps, with every flat path met.
The second trial timed the top's layout at those budgets.

Set-up
------

The constraint is the committed one (*Partition port budgets*, section Top
layout at the budgets): from each slice's clock pin, the setup of every input
is what the slice keeps less the 30 ps setup uncertainty and the slice's mean
insertion at that corner (208.8 ps at SS from the views), and the clock to
output of every output is the mean insertion plus what the slice keeps less
the uncertainty, over the late derate of 1.05. Unlike the first trial it
counts from the slice's own mean insertion, and only behind the built tree,
since the ideal clock of the placement stages has no insertion to count from.

Read on the routed top of 52d2069 at SS with the layout's extraction, the
checks moved the worst request payload pin (``u_slice_0/east_req_data[177]``)
from +89.6 ps to +9.4 ps and the worst credit
(``u_east_ingress.slice_credits[5][0]``) from +112.9 ps to -34.5 ps; two ends
failed (total -59.2 ps). Flat timing read these crossings 12.3 ps and 0.9 ps
over their shares, so the layout was 22 ps optimistic on the first and 34 ps
pessimistic on the second.

Two variants were built in scratch copies of that run's build folder, with
the slice and its views unchanged, and timed flat on sign-off's extraction
(``signoff run --only parasitics``) with the committed flat timing check.

* Routed repair only: the ECO stage read the checks, from the routed
  database of 52d2069 (ECO and final stages, 7.7 minutes).
* From the tree: the clock tree stage (behind the tree), global route, route
  and ECO read them. Synthesis, floorplan and placement came out identical to
  52d2069 (the netlist and the placed DEF compared equal); the layout took 17
  minutes from synthesis.

Results
-------

Flat timing, top share in ps at SS; earliest arrival at FF against the
least delay.

===================== ====== ========= ============ ============
Crossing              Share  52d2069   Routed       From the
                                       repair only  tree
===================== ====== ========= ============ ============
request valid, opcode 700    657.8     652.8        559.9
request header, data  889    901.3     860.1        773.4
credit                789    789.9     713.7        570.0
response              879    842.3     842.4        800.9
arbiter request       889    859.2     841.6        783.3
grant                 400    354.1     346.1        283.5
reset                 700    246.5     246.5        219.0
configuration         733    674.9     674.9        592.2
status                800    674.7     674.7        605.3
request data at FF    50     77.1      77.1         58.7
grant at FF           0      8.9       8.9          7.5
===================== ====== ========= ============ ============

===================================== ========== ============ ============
Item                                  52d2069    Routed       From the
                                                 repair only  tree
===================================== ========== ============ ============
flat timing check                     FAIL (2)   PASS         PASS
flat setup, func SS / FF (ps)         0.0/174.0  0.0/173.9    0.0/157.7
flat hold, func FF (ps)               +10.3      +10.3        +10.3
layout hold after ECO, SS / FF (ps)   54.6/16.4  54.6/16.4    42.0/14.8
top hold buffers                      14,042     14,049       12,004
top repeaters (``rebuffer*``)         29,595     29,595       26,094
top components, fill included         378,435    378,450      364,828
===================================== ========== ============ ============

Both variants pass every budget. In the first, the routed repair resized
and rebuffered the two failing groups and left the rest of the layout as it
was (15 more components). Read from the tree on, the checks changed where
the hold buffers went: the tree stage's hold repair no longer padded the
broadcast trunks that feed the far slices (the worst request payload path of
52d2069 had eight hold buffers, 254 ps at SS in the layout's timing, ahead of
its repeaters to ``u_slice_0``; in this variant the worst path to that slice
has none), and every crossing came 78 to 481 ps under its share.

Choice
------

The flow takes the first variant: it changes the signed-off layout of
52d2069 least, while the second changes every stage behind the tree and had
no complete sign-off run in this session. Its smallest flat margin is 28.9 ps
(request payload), against 78.1 ps (responses) in the second. Reading the checks from
the tree on is the next step if a later change of the slice or the spine
eats that margin.

Not checked
-----------

No whole sign-off ran on either variant. A partial sign-off of the second
(structure, placement and equivalence passed) was stopped, to leave the
machine to the clean run of the first.
