Detours under the macro row, and the repairs tried against them
================================================================

The slew, setup and part of the hold misses after routing (runs/signoff_full,
runs/signoff_clean) were traced to nets that the global router sends far
around their straight route. This record gives the measurement, the repair
attempts that did not hold, and the floorplan trial that removes most of
the detours. The trials are scripts run by hand, kept in ``runs/trials/``;
none of them is part of the flow.

The nets with the worst slews
-----------------------------

On the full rebuild's routed database (runs/signoff_full, ``5_3_eco.odb``,
own extraction), the nets behind the worst slews are short in span and
long in wire (routed length from the database's wires)::

    net        half perimeter   routed wire   vias   driver, slew at the load
    net57460         55.2 um      135.3 um      60   BUFx6f, 159.8 ps
    net57659         61.2 um      150.4 um      76   BUFx6f, 154.7 ps
    _032746_         17.8 um       94.3 um      31   AO21x2 (SLVT), 145.0 ps
    net49982         44.7 um      100.1 um     112   BUFx6f, 137.2 ps
    net49522         34.3 um      103.7 um      96   BUFx5, 131.2 ps
    net43112         30.5 um      115.6 um      56   BUFx5, 129.8 ps
    net50050         43.4 um      107.6 um      86   BUFx5, 129.6 ps

``u_core._032746_`` runs from (83, 72) to (101, 71) um, just south of data
way 1. Its global route goes 36 um south on M3 and M5, east on M4 and back
north on M5; the routed wire follows it. The repairs before routing time
each net at its half perimeter, so they cannot see this.

Where the detours are
---------------------

``scripts/route_detours.py`` sums, for each signal net, the planar length
of its route guides and compares it with the half perimeter of its pins.
On the global routes of runs/signoff_clean (``5_1_grt.odb``, ``f74f4dc``):
guides 752,522 um against half perimeters of 629,139 um, 133,579 um of
detour, 1,522 nets more than 20 um over their half perimeter and 801 more
than 40 um. Those 1,522 nets by the centre of their pins (25 x 20 um bins,
north up; the data ways stand at y 77 to 161, ways 0 to 3 at x 1 to 34,
70 to 103, 140 to 173 and 208 to 242)::

   160    0    0    0    0    0    0    0    0    0    0
   140    0    0    0   24    0   20    0    0    0    0
   120    0    0    2   28    0   53    9    0    0    0
   100    0    0    1  107    0   10  113    0    0    0
    80    0    2   18  204    7   51  192    2    0    0
    60    0    0   83  175   59   84  143   21    0    0
    40    0    0    2   23    7    4   10    1    0    0
    20    0    1    0    0    5    1    1    2    4    0
     0    0    0    0    1   37   12    1    1    1    0
          0   25   50   75  100  125  150  175  200  225

The detours sit over ways 1 and 2 and along the row under them. The
longest join a pin or a cell on a way's channel side with a cell on the
far side of the macro, for example ``u_core.u_data1.read_data[23]`` from
the pin at x 70 to the OA21 gate in front of its register at x 106 (36 um
apart, 145 um of guide) and ``u_core.u_data2.read_data[31]`` from x 173
to x 133. Way 1 stands unmirrored, so its pins face the west channel; way
2 is mirrored, so its pins face the east channel; the tags and the way
selection lie in the middle gap between them. The placer splits the
``data_row`` registers between the channels and the middle (the 256 of
each index range lie over two to five 20 um columns), so nets cross the
macros before and after them. Over a macro only M5 to M7 are free (its
view blocks M1 to M4), and M6 is the only horizontal layer there, so the
router takes most of these nets around the macro's south end, through the
rows that the ways' own logic already fills.

Repair on the routed wires (buffering ECO)
------------------------------------------

``runs/trials/eco_buffering.tcl`` on the full rebuild's routed database,
with the router's incremental mode started before the repairs: electrical
repair (1,970 buffers, 546 cells resized), setup repair, hold repair with
scan free, setup again in the functional mode took the own extraction's
figures from 2,473 slew misses, WNS -38.1 ps to 101 slew misses, WNS
+0.5 ps and hold +10.0 ps, with 3,618 cells new or changed and 6,447 nets
to route again. The incremental global route of those nets was still in
its maze routing after 16 minutes (an earlier try of the same, after 11)
and was stopped; a full global and detailed route of every net takes over
an hour (runs/signoff_clean), so this ECO was not taken.

Repair on the global routes
---------------------------

``runs/trials/grt_repair_1.tcl`` and ``grt_repair_2.tcl`` on the full
rebuild's clock-tree database: global route, its parasitics written as
SPEF (one file a corner) and read back over placement estimates, so that
unchanged nets are timed on their global routes and changed nets on
placement estimates, the same repairs, legalisation of the new cells with
the others locked, and a second full global route. The router's
incremental mode was tried first and rerouted on every inserted buffer:
the electrical repair had not ended after ten minutes.

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Slew misses
   * - global routes (SPEF read back)
     - -120.5
     - -6.45
     - -8.2
     - 1,647
   * - after electrical repair (5,085 buffers, 649 cells resized, 20%
       slew margin)
     - -81.8
     - -6.70
     - (port budgets at the mean)
     - 27
   * - after setup, hold (2,592 buffers, 15 ps margin, scan free) and
       setup again
     - +0.1
     - 0.0
     - +15.0
     - 24
   * - after the second global route, on its routes
     - -113.3
     - -4.37
     - -2.1
     - 1,292

The second global route sends the repaired nets around the macros again,
so setup and slew come back almost whole. Repair before detailed routing
cannot hold while the detours stand; the trial was not taken into the
flow.

Floorplan trials: the middle ways face the gap
----------------------------------------------

``runs/trials/grt_placed.tcl`` routes a placed database globally, clock
nets left out, and ``scripts/route_detours.py`` reads it. All three
placements come from the flow at ``f74f4dc`` (``make place`` from the same
synthesis), the second with way 1 mirrored so that its pins face the
middle gap (``runs/trials/floorplan_way1_mirrored.patch``), the third with
way 1 mirrored, way 2 unmirrored and the two tags centred in the gap, 10 um
from each way (``runs/trials/floorplan_middle_facing.patch``). Way 2 cannot
be turned alone: the tags stand against its west edge.

.. list-table::
   :header-rows: 1

   * - Placement
     - Detour
     - Nets over 20 um
     - Nets over 40 um
     - Setup after placement repair
   * - as in runs/signoff_clean
     - 125,448 um
     - 1,420
     - 770
     - WNS 0.0 ps
   * - way 1 mirrored
     - 89,588 um
     - 817
     - 342
     - WNS -61.3 ps
   * - ways 1 and 2 facing the gap, tags centred
     - 63,599 um
     - 243
     - 16
     - WNS -46.5 ps

With way 1 mirrored the detours over ways 0 and 1 are gone (the bins at
x 50 to 100 fall from about 560 nets to 35), and with both middle ways
turned the map is nearly empty: 16 nets over 40 um, against 770. The
placement repair, on half-perimeter estimates, ends further from its goal
in both trials (it is bounded to the worst 5% of endpoints). In the second
trial four endpoints of ``clk`` miss after it: ``req_valid`` to
``u_core.u_lookup.ready_q`` by 46.5 ps (the admission path, which also
heads the setup misses of runs/signoff_clean), ``req_ready`` by 7.7 ps,
``axi_rready`` by 5.2 ps and one event counter by 1.5 ps; on the layout of
runs/signoff_clean all of ``clk`` meets at that point, with 3.7 ps to
spare. The first trial's paths were not traced.

The way 1 trial was taken on through the clock tree and the flow's own
global route (``make cts``, then ``flow/global_route.tcl``), against the
same stages of runs/signoff_clean:

.. list-table::
   :header-rows: 1

   * - Global routes
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Wire
     - Detour
   * - runs/signoff_clean
     - -84.2
     - -10.86
     - -33.5
     - 930,571 um
     - 133,579 um (1,522 nets over 20 um)
   * - way 1 mirrored
     - -99.7
     - -1.36
     - -8.6
     - 883,044 um
     - 106,472 um (926 nets over 20 um)

TNS falls by a factor of eight and hold is nearly met on the global
routes, while the worst path is 15 ps worse. Its clock tree has macro
clock buffers with 129 ps at their inputs at placement estimates (90 ps in
runs/signoff_clean).

A first try of that region (``runs/trials/place_read_fences.patch``: the
512 read registers of each channel's two ways and the 512 gates between
their ``rd_out`` pins and D pins in two inclusive regions over channels A
and B, 12 um deep below the macro row) stopped in global placement: both
groups' overflow stayed at 1.15 from the first iteration to the 370th, and
the placer ended with GPL-0307 (divergence). The cause was not found; the
regions' cells take about a tenth of their area.

Not yet done: a full run with a changed macro row, the worst paths of
these trials, and the alternative that keeps the macro row as the
specification places it (Floorplan, Macro placement: ways 0 and 1 share
channel A, ways 2 and 3 channel B, with the read flops beside the
``rd_out`` pins) and instead holds each way's read registers and the gates
in front of them in its channel by a placement region. Turning the ways
departs from that section, so it needs a review row and a change of the
specification before it goes into the flow.
