B0 ECO: routing only what the change touches
============================================

Release 1.0's B0 ECO takes the wires of all 60,237 signal nets and routes
the block again from its guides. Sign-off counts 29,768 nets whose wires
differ from A0's (``nets_rerouted``), the route costs as much as A0's, and
A0's thinnest hold path needs a delay cell. This record follows the cause of
run r11's failed incremental route and the trials of a route of the changed
nets among A0's wires. Every trial ran on run r13's final A0 database, which
is byte for byte the database of runs r11 and r12, with the ECO's cells and
fill handling of commit 2a54186 unless a trial says otherwise.

Why run r11's incremental route stopped
---------------------------------------

The first trial ran the router on A0's final database with nothing changed.
Fill was taken out, as the ECO does, no net lost its wires and every net kept
its guides (4 threads). Pin access took 5 minutes, and track assignment then
laid out every guide of the block::

    [INFO DRT-0184] Done with 290915 vertical wires in 11 frboxes and 221064 horizontal wires in 6 frboxes.

At 20% of the first pass the router printed::

    [ERROR DRT-1231] Pin u_core.u_history.history\[45\]_reg/SE does not have access point

and the command stopped at the end of the pass (18 minutes, 24.7 GB peak).
The stop therefore comes without any ECO change, on a flop 27 um from the
nearest new cell in the ECO's trials. The other findings:

- Pin access is not the cause. After ``pin_access`` in a new session every
  pin of the block has a preferred access point, and none of the 211,710
  cell pins on routed nets has moved from the access point that A0's route
  stored in the database.
- Taking the guides of every net that keeps its wires does not help. With
  only the ECO's 896 unwired nets guided (23,571 guides), the first pass took
  as long as a whole route's, held 18 GB at 20% and stopped on the same pin.
- ``detailed_route -no_pin_access``, which would reuse A0's stored access
  points, stops with an assertion in ``GuideProcessor::coverPins``, because
  the new cells have no stored access points.
- The single-step router (``drt::step_dr``) with rip-up of marked nets only
  routes nothing on a database without markers, not even the unrouted nets.
- A0's wires, read back from the database, carry markers of the router's own
  checker where A0's route had none. ``drt::check_drc`` on a 50 x 40 um window
  (60 to 110 um by 80 to 120 um) found 61 markers on the final database and
  the same 61 on the detailed route stage's database, written just after the
  router reported none. They are single-net spacing, end-of-line and minimum
  width markers a few nanometres across, at the router's patches (for example
  a minimum-width marker on ``net7565`` at 83.09, 99.73 um, beside the
  patch that closes a VIA23 landing). With coarser worker grids the same
  window gave 24 (2.43 um) and 10 (5.7 um) markers. Sign-off's routing and
  DRC checks on the same layout find none.

Run r11's neighbour rule took the wires of every net of every cell within
1 um of a changed cell: 896 nets holding 26,231 um of A0's wire, among them
nets of up to 158 um and 45 pins that merely pass the change. With their
wires gone and the scan-enable net of the stopped pin unwired as well, the
first pass reached 4,184 markers at 80% and stopped again, on
``u_core.u_l0.g_entry\[5\].stored\[41\]_reg/SE``, 34 um from the change.

On the flow's own example design (ORFS ``gcd`` on ASAP7, 431 nets, routed by
the stock flow), the same router kept held wires: with 10 nets unwired and
routed again, 10 nets differed from the first route (6 of the unwired ones
and 4 others), and with none unwired, 5 differed. So the router does keep
A0's wires unless it has a marker to clear, and this block's route
stops when it rips up an A0 net whose pin it then cannot reach. Every stop
seen (three in run r11, three here) named an SE or SI pin of an ``SDFHx1``
flop. The ``SDFHx1`` scan-enable, scan-input and data pins carry M2 shapes,
and 29,901 of the block's cell pins are reached on those shapes rather than
through a V1 via. Why the router's worker finds no access point for a few of
them was not found.

The method that follows
-----------------------

The ECO now keeps every A0 wire and routes the nets that it rewires: the new
nets and every net with a pin on a new or changed cell (59 nets, among them
the six clock leaves, the scan link and the scan-enable leaf that the new
flops join). No neighbour window is taken, because the router clears its own
markers beside the new cells. The 183 scan-enable nets (10,344 um, 10,547
pins) lose their wires as well, because their pins stopped the router in the
first pass of each trial that held them. Every net keeps its guide, every net
is a regular net, and the router runs its own schedule. Where it still stops
with DRT-1231, the named net loses its wires and the route starts again, as
before. ``make b0-eco B0_ROUTE=whole`` keeps the whole-block route.

The ECO's timing session now agrees with sign-off (see below), so the A0
hold delay cell and the 3 ps floor are left out of the route of the changed
nets, which keeps A0's hold paths as they are. The whole-block route still
puts a delay cell in front of each A0 data pin under 3 ps of hold in any
scene, now read from the session rather than from sign-off's reports.

A trial with these 241 nets unwired (12 threads, stopped after its second
pass to free the machine) printed no DRT-1231 in the first two passes:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
   * - markers left
     - 5,307
     - 1,153
   * - minutes
     - 12.4
     - 13.5

The ECO with this route (``make b0-signoff B0_ROUTE=changed`` on run r13's
A0 database, 14 threads, 08:31 to 09:48) added 41 cells (7 flops, 33 gates,
one buffer from its slew repair), removed, resized and moved none, and took
the wires of 241 nets. Its first router run stopped in the third pass::

    [ERROR DRT-1231] Pin u_core.u_indirect.g_table\[2\].write_data\[0\]_reg/SI does not have access point
    b0_eco: detailed_route run 1 stopped with DRT-1231, so 1 more nets lose their wires: _03663_

The second run did not converge. It ran the router's full 64 passes and held
788 markers from the seventh pass on:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 63
   * - markers left
     - 6,091
     - 1,943
     - 1,732
     - 816
     - 788
     - 788

Of the 788 markers, 665 are metal spacing (242 on M1, 397 on M2), 40 shorts
and 29 end-of-line markers. Most lie between A0's gated clock nets and the
supply rails or their neighbours, far from the change (for example
``clknet_0_u_core.u_ras.g_entry[22].gated_clk`` against ``VDD`` on M2 at
209.7, 57.5 um), so the router had ripped up A0's clock nets to clear markers
and could not lay them again among the held wires. A count of the nets whose
wires differ from A0's on that database (a script outside the repository,
comparing every wire shape) gave 708: the 41 new nets, 200 of the A0 nets
that the ECO unwired, 199 held clock nets and 268 other held nets. The
ECO failed on the markers, as it must, and wrote no final database. A timing
comparison of that database against A0 (``compare_endpoints.py measure``)
aborted in OpenSTA and was not repeated.

So two of the three ways that the ECO needs before the ``nets_rerouted``
goal may be set aside have now failed: run r11's neighbour window and this
route of the changed and scan-enable nets. The third was not tried in this
session. Its basis would be to keep the router away from A0's clock nets,
whose rip-up left the markers, and to take the flops' M2-reached pins out of
the rip-ups that stop the router. The goal stays in
``signoff/bpu_b0.toml``, and ``B0_ROUTE`` stays at ``whole`` in the make
rules, so that ``make signoff`` keeps building a B0 that sign-off can judge.

The whole-block route at this commit
------------------------------------

The whole-block route with the new timing session and the session-driven A0
hold repair (``make b0-signoff`` on run r13's A0 database, started at 10:54)
added 42 cells (7 flops, 33 gates, one slew-repair buffer and the A0 hold
delay cell in front of ``hint_direction[0]_reg/D``) and removed, resized and
moved none. The router left no marker after eight passes (22,411, 3,507,
2,483, 58, 15, 3, 3, 0), and fill went back with 218 fill cells taken out
for the new cells and 21 added. Its sign-off was still running when this
record was written, so neither its slack nor its ``nets_rerouted`` count is
in this record.
