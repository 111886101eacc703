Routed top and its first sign-off
=================================

The top is placed, routed and timed against the routed partition's views
(``build/iqf_link/routed/``), whose ``clk`` pin carries the latency of the
partition's tree. Its back end follows the partition's in four stages, each in
a session of its own with the slow and fast corners loaded: the clock trees
with their repairs (``flow/iqf_top/cts.tcl``, see the run on the top's clock
trees), global routing with repairs, diodes and antenna repair
(``global_route.tcl``), detailed routing up to TopMetal2
(``detail_route.tcl``), and fill, the final database, netlist and extraction
(``finish.tcl``). The GDS is merged from the final DEF with the partition's own
GDS in place of its abstract. ``make route`` runs both levels.

Port buffers
------------

The first quick sign-off failed one electrical item:

.. code-block:: text

   fail port_buffers: 620 ports meet logic with no buffer or pad between: bb_rx1_tdata[45],
     bb_rx1_tvalid, bb_rx3_tdata[27], bb_tx1_tdata[54], bb_tx2_tdata[17] and 615 more

They were the 561 link ports, whose shift gates faced the pins, and the
register port's inputs, which met its decode. The place stage now puts an
``sg13g2_buf_4`` at each of the 1,267 signal ports, as the partition does, after
the reset and ``scan_en`` trees (which strip the buffers under ``scan_en``) and
sets each back beside its pin after the timed placement. The farthest stands
23.3 um from its pin, and the placed top meets setup by 1.19 ns with ideal
clocks, against 1.44 ns without the buffers.

Global routing
--------------

The strip is 230 um wide and 4.4 mm tall, and most of its nets run north to
south, so the partition's adjustments (0.65 on Metal2, 0.5 on Metal3) left
17,488 gcell edges over the adjusted capacity. The top keeps 0.5 on Metal2, 0.3
on Metal3 and 0.1 above. About 8,000 edges, nearly all vertical ones in the
strip, still exceed that adjusted capacity, all within their real tracks, so
the global routes have no overflow. Detailed routing took under a minute.

One round of repair on the global routes left a buffer on a read-mux net of the
register port driving 0.648 pF across 900 um of the strip:

.. code-block:: text

   1    0.648    1.442    0.705    5.943 ^ load_slew3842/X (sg13g2_buf_2)
   1    0.003    0.535    2.917    8.860 v _19643_/Y (sg13g2_nand4_1)
                                   -0.491   slack (VIOLATED)

Legalizing and routing the first round's cells had lengthened the net after
repair had seen it. A second round under the same incremental routing took the
slack to +0.740 ns. On the final placement the two rounds took it from -0.765
ns to +0.888 ns and +0.385 ns.

Antennas
--------

The partition's abstract states no gate area, so the router and antenna repair
see no gate behind its 1,079 inputs. Each of the 4,316 inputs gets an
``sg13g2_antennanp`` in the nearest row beside its pin: the strip's east edge
for the west pins, the port column for the link inputs. Placed before the
repairs, 158 diodes ended on the driver's side of a buffer that repair then put
ahead of the pin (mostly ``link_rx_data`` behind the column's shift gates).
They now go in after the repairs, within one more incremental routing, and a
repair of load follows, since a driver of eight loads breaks the fanout limit
with its diode. Every input's net then holds its diode, the farthest 49 um from
its pin. Antenna repair bridged 84 of the top's own 85 nets on the global
routes, and the detailed router cured 208 and then 61 more with jumpers to a
higher layer. No antenna violation is left.

Routing and GDS
---------------

The first whole run's decks found the wells of the port column's cells too
close to those of the partitions' edge cells, all along the partitions' east
edges, and one signal wire on TopMetal2 beside a supply strap:

.. code-block:: text

   fail rule/NBL.c: 525 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um'
     at (1697.28, 3802.68) in iqf_top, (1697.28, 4271.40) in iqf_top, ...
   fail rule/NBL.d: 529 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um'
   fail rule/NW.b1: 653 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
   fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one line is wider
     than 2.5 µm and the parallel run is more than 50.0 µm is 5.0 um' at (37.11, 1802.00) in iqf_top

The column's rows start two sites (0.96 um) from the partitions, and each
cell's n-well reaches 0.24 um past its edge. The decks take the two wells for
different nets, since only the top metals join the partition's supply to the
top's. A placement blockage now keeps the column's cells 3.84 um (eight sites)
from the partitions, which leaves 3.36 um of p-well. The router does not model
TM2.bR, and TopMetal2 had carried only 1,266 um of signal wire, so signals
stop at TopMetal1; TopMetal2 carries the supply straps alone.

Detailed routing went from 11,142 markers after the first pass to none. The
layout has 3,501,449 um of signal wire and 308,954 vias, 105,401 um of it on
TopMetal1. 44,843 fill cells close the rows, without decap cells.

``scripts/merge_gds.py`` reads the partition's GDS into the top's layout in
place of the abstract and points the four instances at it. Cells that both
GDS files draw (the kit's cells) are taken once, and must be the same: a copy
of the partition's GDS with one shape added to ``sg13g2_buf_4`` stopped the
merge with ``draws 1 cells unlike the layout's: sg13g2_buf_4``. The merged
partition cell has the same shapes on every layer as the partition's own GDS.

Timing by stage
---------------

Worst slack in ns with the layout constraints, on the final layout. Up to the
final stage the wires are estimated, from the placement and then from the
global routes. Total negative slack is zero after every repair, and was
-6.29 ns on the global routes before it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - placed, before the tree
     - 1.194
     - 0.299
     - 2.862
     - 0.092
   * - tree, before repair
     - 0.794
     - -0.067
     - 2.720
     - -0.098
   * - tree, repaired
     - 0.787
     - 0.382
     - 2.714
     - 0.117
   * - global routes, before repair
     - -0.765
     - 0.277
     - 2.855
     - 0.076
   * - global routes, two rounds of repair
     - 0.385
     - 0.295
     - 2.822
     - 0.080
   * - global routes, diodes
     - 0.493
     - 0.255
     - 2.849
     - 0.072
   * - routed, extracted
     - 0.664
     - 0.333
     - 2.845
     - 0.101

Hold buffers take 13,136 um2, 2.2% of the cell area of 611,389 um2.

.. list-table:: Run times
   :header-rows: 1

   * - Step
     - Time
   * - floorplan to placement
     - 62 s
   * - clock trees and repairs
     - 19 s
   * - global route, repairs, diodes and antennas
     - 43 s
   * - detailed route (8 threads)
     - 35 s
   * - fill, final database and extraction
     - 6 s
   * - GDS merge
     - 15 s

Sign-off
--------

A quick run of the layout and timing checks on the first routed layout failed
electrical (port buffers, above), hold in ``shift`` (see the run on the top's
clock trees) and setup in ``shift``. With port buffers and the register clock
delayed, only the setup in ``shift`` was left.

The whole run was made on the layout before the well clearance and the
TopMetal1 limit (147 minutes, 4 cores). It passed lock, design, size,
structure, placement, antenna, equiv, rtl, routing (no router marker), bench,
parasitics, electrical, corners, power (15.8 mW), ir (0.66% drop against
0.8%), clocks, constrained, exceptions, sdc, grid, macros, mutants and goals,
and failed these items:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
   * - slack
     - ``setup/shift/slow_1p08V_125C``
     - -1.559 ns, ``scan_in[0]`` to ``u_link0/scan_in[0]``; 4 of 10,654
       endpoints, -6.13 ns in all
   * - crossings
     - ``other/*``
     - the entry from every register to ``scan_out`` in ``func`` and
       ``capture`` matches no crossing
   * - lvs
     - ``inside/iqf_link``
     - no earlier run had passed drc and lvs on the partition's GDS
   * - drc
     - ``run``
     - the first of the extra rule decks ran out of memory beside other jobs
       (killed at 10.7 GB)
   * - coverage
     - ``run``
     - the ``resets`` test (seed 7) stops on the assertion in
       ``iqf_rx_store``, as at the partition
   * - gatesim
     - ``final/test=shift``
     - ``link 2: functional outputs not forced in shift``: ``bb_rx2_tvalid``
       is 1, from all four starts
   * - levels
     - ``iqf_link``
     - the partition's latest run says PARTIAL
   * - record
     - ``run``
     - ``runs/signoff.csv`` has no row for ``iqf_top``

The partition's GDS then passed drc and lvs in a run of its own (54 minutes),
and lvs of the top passed on it, with the partition as a black box. drc, run
again alone, found the wells and the TopMetal2 wire above. On the final layout
the quick run passes placement, antenna, grid, macros, electrical, routing and
clocks, and fails only the setup in ``shift`` (-1.313 ns, ``scan_in[2]`` to
``u_link0/scan_in[2]``, 4 endpoints). The decks were not run again on this layout.

The setup miss comes from the constraints, not from the layout. The link 0
group's ``scan_in`` ports take an input delay of 22.0 ns, counted from the
mean arrival of ``clk_test`` at the top's registers, two stagger steps late.
At the slow corner that mean is 18.9 to 19.3 ns, so the data is taken to
arrive over 41 ns after the tester's edge, after link 0's own edge of the next
period (about 40.8 ns at its ``clk`` pin). The tester drives these ports 30 ns
after the edge, which leaves about 10 ns.

The gate simulation of ``shift`` fails because ``bb_rx_tvalid`` comes straight
from a slice register that the scan chains shift, while the testbench expects
it to stay low; the synthesized netlist has no chains and passes. Coverage,
levels and record wait on the testbench and on a whole run of the partition.

.. list-table:: Figures of the quick run on the final layout
   :header-rows: 1

   * - Figure
     - Value
   * - setup, ``func``, slow and fast
     - 0.570 ns, 2.933 ns
   * - hold, ``func``, slow and fast
     - 0.367 ns, 0.114 ns
   * - hold, ``shift``, slow and fast
     - 0.367 ns, 0.114 ns
   * - clock skew, port skew, clock slew
     - 253 ps, 99 ps, 103 ps
   * - cell area
     - 611,389 um2

The worst ``func`` path runs from the register port's state through the read
mux across the strip to ``status_word``, with nets of 0.3 to 0.4 pF.

Not checked here: a whole run on the final layout, the kit's stricter antenna
deck on the top's GDS, the density rules, and whether the diodes beside the
partitions' inputs cure every gate behind them.
