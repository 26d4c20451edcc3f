.. ============================================================================
.. route_trials_r12.rst: trials R12a to R12c against the global-route overflow
.. ============================================================================

====================================================================
Trials R12a to R12c: overflow on the global routes of the bank field
====================================================================

The first full pass asks for global routing with no overflow and timing
nearly met before detailed routing. Run R11 does not meet that: its global
route leaves gcell edges with more wires than free tracks, and the flow
goes on to detailed routing, which ends clean (0 violations) and is then
repaired and met by the routed ECO stage (``runs/eco_r11.rst``). This
record gives three trials against the overflow. None is taken into the
flow; the overflow stays open, with R11's figures as the best.

Each trial ran the flow of commit 58006e9 from the stage that it changed,
with the change given below, in a build folder of its own, up to the end of
the global-route stage (8_global_route), at the pinned thread counts. The
baseline is R11 rebuilt at that commit on this machine, whose figures
equal R11's.

1 Where and why
===============

Edges over their free tracks lie at the west ends of the second and third
bank channels and over the banks just south of them, between x = 2,600 and
3,040 um (the field starts at 2,622.7 um), and are horizontal: every
signal of a channel leaves the field westwards there, and over a bank only
Metal5 runs east-west. The congestion report of the baseline names bank
read data (``u_bicubic.read_data``), the subdivision contexts' slot
registers and clock leaf nets among the nets through those edges.

The repair on global routes adds 7,832 hold buffers, which is where
the overflow grows from 16 to 34 edges. The same tree database (7_cts), timed in a
session of the layout tool at the fast corner against the 0.10 ns hold
margin, has 42 endpoints under the
margin on placement estimates and 3,381 on global-route estimates: 2,496
scan data inputs, 839 data inputs, the rest bank address pins; 1,313 of
them in the subdivision contexts. The worst, a scan path from
``u_subdiv.g_ctx[0].u_context.g_slot[9].slot_point_q[9]`` into
``u_bicubic.read_data[331]``, has clock arrivals of 1.20 and 1.66 ns at its
two flops, which lie side by side near a channel entry: the clock nets
there are routed round the congestion on Metal4 and Metal5, and the
estimate of the tree at the entries grows.

The worst setup path on global routes, in the baseline and in each trial,
is a bank read register into a product register of the bicubic lane,
whose last net is led round the congestion (0.40 to 0.49 pF on one
``sg13g2_xor2_1`` output, 3.4 to 4.1 ns).

2 Trials
========

R12a
  Routability-driven global placement (``-routability_driven`` on both
  global placement passes of ``flow/place.tcl``), so that the placer swells
  cells where its routes are crowded.
R12b
  After the repairs and their incremental route update, all nets routed
  again together by a whole global route on the repaired netlist, since the
  incremental update reroutes only the touched nets round the congestion.
R12c
  The clock tree evened out on the global-route estimates, with the skew
  bound of the tree stage (0.35 ns), before the repairs (a layout hook),
  so that the hold repair meets smaller arrival differences.

The table gives the figures at the end of the global-route stage. Edges
over their tracks count gcell edges with more wires than free tracks;
setup and hold are the flow's own on global-route estimates at the slow
and fast corners.

=================================  ==========  ==========  ==========  ==========
Figure                             R11         R12a        R12b        R12c
=================================  ==========  ==========  ==========  ==========
Edges over their tracks, first     16          19          16          16
route
Edges over the adjusted capacity,  1,359       1,470       1,359       1,359
first route
Setup before repair (ns)           -2.291      -1.849      -2.291      -2.291
Edges over their tracks, end       34          44          49          17
Setup at the end (ns)              -3.518      -2.775      -1.389      -6.136
Hold at the end (ns)               +0.022      -0.007      -0.271      -0.134
Hold buffers added on the routes   7,832       8,558       7,832       7,381
=================================  ==========  ==========  ==========  ==========

R12a moved more cells towards the field and left more edges over their
tracks. R12b reached the best setup, but the whole route of the repaired
netlist, with its hold buffers, left 49 edges over and undid the hold
repair. R12c evened the estimated clock skew from 0.769 to 0.648 ns and
halved the edges over at the end (17), but one bank read net was led round
the congestion and lost 6.1 ns, and hold was no longer met.

3 Outcome
=========

The overflow on global routes stays open. Its cause is the demand at the
channel entries, where all channel signals leave the field through about
110 um of channel and over the banks' Metal5, and it grows with the hold
buffers that the estimated tree at the entries calls for. The outline is
fixed, so the entries cannot be widened; what is left to try is fewer
signals through each entry (the read registers of a bank placed inside its
channel, with the lane's products taking their data from there), which is
a change of placement constraints and RTL grouping, not of settings. R11
stays the flow: its detailed route ends with no violation, and its ECO
stage meets setup and hold at the RC corners (``runs/eco_r11.rst``).
