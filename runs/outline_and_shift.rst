Outlines at the routed targets, shift hold and shift port budgets
================================================================

The receive switch fix (design review case O1) changed the partition's netlist,
and ``place_pins`` gave its 1,285 edge pins a new order. The partition routed as
before (slow setup +0.607 ns, fast hold +0.097 ns), but the top, placed and
routed unchanged against the new views, stopped in global routing:

.. code-block:: text

   [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 244% near
     (1670.4, 2865.6) um. With 1568 tracks over 115% and 90 gcell edges short of free tracks ...
   [WARNING GRT-1285] 840 nets must cross the edge of the area from (0.0, 0.0) to (1712.2, 1972.8) um,
     but at these settings the router counts 745 tracks across it ...
   [ERROR GRT-0116] Global routing finished with congestion.

Of the congested gcell edges, 800 were vertical ones in the strip between y =
1,500 and 2,000 um, which is the pin band of link 2, and 65 were in the port
column. The nets there are mostly the carrier tables' fields on their way to the
partition's ``cfg_*_table`` pins. The strip is the only north-south path, since
the partitions are blocked up to TopMetal1 and signals stop there, so its width
is its vertical capacity. Lower global-route adjustments (0.3 on Metal2, 0.2 on
Metal3, 0.05 above) still left 85 gcell edges short of free tracks, as expected
for a shortage of real tracks, and were not kept.

A strip sized for 48% (249.6 um) routed globally, but two repair rounds left
-0.030 ns on the register read mux, and after a third round (+0.433 ns) the
diodes and repairs left a hold buffer far from its driver in the crowded port
column, driving 0.758 pF on ``link0_tx_k[2]`` (-7.30 ns). The column had lost a
quarter of its rows to the 3.84 um that the wells keep free beside the
partitions.

The routed layouts of the earlier outlines were also above their targets,
which the new layout target check measures after routing: 52.8% in the
partition and 58.0% in the top strip, against 48% and 52%. The tree, hold
repair and, at the top, the 4,316 diodes at the partitions' inputs add 10 to
11% after placement, which the placement growth factors (1.06 and 1.09) left
out. The fix was made in the sizes, not in the router:

- the outline's growth factor now includes the routing growth, 1.06 x 1.104 in
  the partition and 1.09 x 1.11 in the top, and the floorplan check holds the
  placed layout at the target divided by the routing part;
- the port column is 19.2 um, so that 15 um of rows remain beside the
  well clearance;
- the top's global routing has a third repair round.

.. list-table:: Outlines and routed results
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - partition outline
     - 1,446.24 x 1,092.42 um
     - 1,446.24 x 1,175.58 um
   * - partition utilization, routed
     - 52.8%
     - 47.9%
   * - top outline
     - 1,712.16 x 4,513.32 um
     - 1,723.68 x 4,845.96 um
   * - strip width, utilization routed
     - 230.40 um, 58.0%
     - 238.08 um, 52.1%
   * - top global routing
     - 85 to 90 gcell edges short
     - no overflow
   * - top, extracted, slow setup and hold
     - 0.664, 0.333 ns
     - 0.816, 0.284 ns
   * - top, extracted, fast hold
     - 0.101 ns
     - 0.070 ns

Shift hold at the top
---------------------

The first whole run of the top on the new outline failed hold in ``shift``:

.. code-block:: text

   fail hold/shift/typ_1p20V_25C: -0.019645 ns, u_reg_port.hold_wdata[19]$_DFFE_PP_/Q to
     u_reg_port.core_wdata[19]$_DFF_P_/D; 1 of 10634 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.042537 ns, ... 38 of 10634 endpoints miss, by 0.7258 ns in all

In shift the register port's ``clk_reg`` flops and the core's flops share the
top group's ``clk_test``. The handshake's hold registers launch from the
register tree (7.77 ns at the fast corner, early) into core registers behind
the capture gate (8.74 ns, late), with only the flop's clock-to-output between
them. In ``func`` these paths are crossings without a hold check, so the flow's
hold repair never saw them. The layout constraints now give the paths from
``clk_reg`` into the core (the request and reset synchronizers and the
``core_*`` registers) a data-path floor of 0.5 ns, which hold repair meets,
while the sign-off constraints keep the crossings as they are. Extracted, the
top then met slow setup by 1.110 ns and fast hold by 0.100 ns, and sign-off's
``slack`` passed all 66 items.

Shift port budgets
------------------

The earlier constraints counted the shift ports' windows from the mean
``clk_test`` arrival with one set of numbers for both corners, so that link
0's ``scan_in`` was taken to arrive 41 ns after the tester's edge at the slow
corner (-1.31 ns). Two fixes were refused by the sign-off command before the
one that stands:

.. code-block:: text

   fail against: 1 files that are not locked set timing.port.against, which moves the locked budgets
   fail input_delay/shift: scan_in[0], scan_in[16], scan_in[17] and 9 more: no [[timing.port]] gives
     input_ns (the SDC has [9.825, 11.82] ns against the mean clock arrival at slow_1p08V_125C)

The constraints now take each window as the tester's drive or strobe time less
the corner's own mean arrival, read with ``mean_clock_arrival``, and the
configuration's budgets are the slow corner's windows, 0.3 ns inside them. At
the fast corner the window is widened to hold the budget, which adds pessimism
only. With the mean at 19.2 ns (slow), link 0's inputs arrive 29 to 31 ns after
the tester's edge, as the test protocol says.

Not run here: the decks on the final top layout, which the whole run does.

Strip width and supply drop
---------------------------

The handshake's hold buffers took the routed strip to 53.2%, so the top's
routing factor went from 1.11 to 1.137 and the strip from 238.08 to 243.84 um
(51.6% routed). The whole run on that layout failed the drop:

.. code-block:: text

   fail drop/VDD: 0.846 % (at most 0.8), 10.2 mV at clkbuf_0__01039_ (8.597, 2412.09)

The strip holds one pair of TopMetal1 straps, VSS 30 um from the west edge and
VDD 75 um further, and the TopMetal2 straps over them are fed from the north
and south edges. The clock entry at the middle of the west edge, 2.4 mm from
either feed and about 100 um of rail from the VDD strap, drew the worst drop;
VSS, whose bars lie outermost in the margins, averaged 3.2 mV against VDD's
5.6 mV. A strap pitch of 100 um, which gives two pairs, took TopMetal1 tracks
from the strip, and after the diode round the rerouted read mux net drove
0.716 pF (-1.88 ns), so it was not kept. With the pair's nets swapped, VDD
nearest the west edge, the routing is unchanged and the drop is 0.46% on VDD
and 0.69% on VSS. The top then passed its whole run.
