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
20.4 um from its pin, and the placed top meets setup by 1.53 ns with ideal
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
slack to +0.740 ns.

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
with its diode. Every input's net then holds its diode, the farthest 47 um from
its pin. Antenna repair bridged 112 of the top's own nets on the global
routes, and the detailed router cured 247 and then 53 more with jumpers to a
higher layer. No antenna violation is left.

Routing and GDS
---------------

Detailed routing went from 11,225 markers after the first pass to none after
the fifth. The layout has 3,529,684 um of signal wire and 310,122 vias; 1,266 um
of the wire is on TopMetal2, which the limits allow, and 103,457 um on
TopMetal1. 48,082 fill cells close the rows, without decap cells.

``scripts/merge_gds.py`` reads the partition's GDS into the top's layout in
place of the abstract and points the four instances at it. Cells that both
GDS files draw (the kit's cells) are taken once, and must be the same: a copy
of the partition's GDS with one shape added to ``sg13g2_buf_4`` stopped the
merge with ``draws 1 cells unlike the layout's: sg13g2_buf_4``. The merged
partition cell has the same shapes on every layer as the partition's own GDS.

Timing by stage
---------------

Worst slack in ns with the layout constraints. Up to the final stage the wires
are estimated, from the placement and then from the global routes. Total
negative slack is zero after every repair, and was -0.357 ns on the global
routes before it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - placed, before the tree
     - 1.532
     - 0.298
     - 2.702
     - 0.091
   * - tree, before repair
     - 1.189
     - -0.075
     - 2.648
     - -0.133
   * - tree, repaired
     - 1.587
     - 0.284
     - 2.767
     - 0.113
   * - global routes, before repair
     - -0.240
     - 0.145
     - 2.853
     - 0.024
   * - global routes, two rounds of repair
     - 0.538
     - 0.176
     - 2.853
     - 0.025
   * - global routes, diodes
     - 0.232
     - 0.187
     - 2.841
     - 0.024
   * - routed, extracted
     - 0.810
     - 0.218
     - 2.872
     - 0.049

Hold buffers take 11,505 um2, 1.9% of the cell area of 600,661 um2.

.. list-table:: Run times
   :header-rows: 1

   * - Step
     - Time
   * - floorplan to placement
     - 43 s
   * - clock trees and repairs
     - 26 s
   * - global route, repairs, diodes and antennas
     - 51 s
   * - detailed route (8 threads)
     - 49 s
   * - fill, final database and extraction
     - 8 s
   * - GDS merge
     - 14 s

Sign-off
--------

SIGNOFF_PLACEHOLDER
