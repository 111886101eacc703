Integration of iqf_top
======================

``iqf_top`` is handed to the chip as a hard block of 1,723.20 x 4,845.96 um.
It holds the four copies of the partition ``iqf_link`` (``u_link0`` to
``u_link3``), stacked against the east edge, and a strip of top-level
logic along the west edge. The baseband, register, clock, reset and test
ports are on the west edge and the optical link ports on the east edge. The
supply enters through TopMetal2 taps on the north and south edges. The block
runs ``clk_core`` at 122.88 MHz and ``clk_reg`` at 50 MHz, and ``clk_test`` at
25 MHz in shift.

Figures come from release 1.0, the ``make signoff`` run from a fresh clone of
f35c69b and the release runs of both levels on the same layouts
(``runs/release.rst``). Outline, pins and taps are measured in that layout's
DEF, whose floorplan and grid are those of 3ad5dda.

Release 1.1 is a functional ECO on release 1.0's routed top, and ``make
handoff`` delivers that top (``build/eco/iqf_top``) beside release 1.0's
partition. Its sign-off holds the ports, pin shapes, pin order, outline, clock
tree and every placed cell equal to release 1.0's, so the outline, pins, taps,
clocks and port budgets below hold for it unchanged. Eight cells were added in
the strip, and the RTD register's valid bit now clears on a loss of sync
(``doc/interface.rst``, Round-trip delay). The ECO'd top's slack, drop and
power equal release 1.0's at the precision given below, in the ``make
signoff`` run of release 1.1 at 99fa3d1 (``runs/eco_rtd_valid.rst``,
``runs/release_1_1.rst``).

Hand-off views
--------------

``make handoff`` writes the views of each level under
``build/handoff/LEVEL/``, where ``LEVEL`` is ``iqf_top`` or ``iqf_link``. The
top's files come from the release 1.1 ECO (``build/eco/iqf_top`` and its runs
under ``build/eco/signoff``), and the manifest names that database as their
source. It copies a layout only together with the sign-off run that passed
it. The DEF and
GDS must carry the hashes that the run recorded, and each mode's constraints
must be the ones the run read. The chip needs the views of ``iqf_top``. Those
of ``iqf_link`` serve flat analysis of the block, because the top's netlist
instantiates the partition and its SPEF stops at the partition's pins.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made from
   * - ``LEVEL.odb``
     - database of the routed layout
     - ``build/LEVEL/final.odb``
   * - ``LEVEL.gds``
     - layout, the top's with the four partitions merged in
     - ``build/LEVEL/final.gds`` of the sign-off run
   * - ``LEVEL.lef``
     - abstract with outline, pins, antenna data and obstructions
     - the final database (top), or the routed view that the top was laid
       out and signed off against (partition)
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing models at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``
     - the final database, the sign-off SPEF of the corner and the layout
       constraints (top), or the routed views (partition)
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - final netlist without and with supply pins, scan chains stitched
     - the final database
   * - ``LEVEL_CORNER.spef``
     - parasitics at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``
     - extraction of the sign-off run
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints of ``func``, ``capture`` and ``shift`` at each corner, nine
       files
     - the sign-off run's constraints, resolved on the routed layout
   * - ``LEVEL_chain_order.txt``
     - scan chains in shift order
     - ``scripts/chain_order.py``, from the layout's chain list checked
       against the final netlist
   * - ``ir_LEVEL_MODE_NET.png``
     - static drop maps of ``func`` and ``shift``, ``VDD`` and ``VSS``
     - ``make ir-maps``, from the sign-off runs
   * - ``MANIFEST.txt``
     - size, SHA-256 and source of the other files
     - ``scripts/handoff.py``

The constraint files are resolved, with each port delay given as a number for
its corner. The source constraints of ``flow/sdc/`` call a helper of the
sign-off command that computes the mean clock arrival, and cannot be read
without it.

The timing models are made from the layout constraints, in which ``clk_test``
is held low, so they time ``func`` and ``capture``. They leave out the
exceptions that name internal pins (the register handshake's bounds and the
false paths from ``scan_en`` and ``test_mode``), so they can be pessimistic on
those paths. Shift is timed with the netlists, the parasitics and the ``shift``
constraints.

Each timing view reads the sign-off extraction of its own corner. The top's
slow view was compared with flat timing of both levels on the same port paths
(``make port-arcs`` in the release clone), with no driving cell, ideal input
slews, 10 fF loads, the 5% derates and no clock uncertainty on both sides.
The two agree within 8 ps.

.. list-table:: Top's slow view against flat timing (ns; difference is flat
   minus view)
   :header-rows: 1

   * - Port
     - Arc
     - Late, view
     - Late, flat
     - Difference
     - Early, view
     - Early, flat
     - Difference
   * - ``bb_tx0_tdata[0]``
     - setup and hold
     - -0.649
     - -0.649
     - 0.000
     - 1.496
     - 1.499
     - +0.003
   * - ``reg_wdata[0]``
     - setup and hold
     - -0.798
     - -0.798
     - 0.000
     - 1.217
     - 1.223
     - +0.006
   * - ``link0_rx_data[0]``
     - setup and hold
     - -0.781
     - -0.775
     - +0.006
     - 1.336
     - 1.335
     - -0.001
   * - ``link0_tx_data[0]``
     - clock to output
     - 4.173
     - 4.165
     - -0.008
     - 3.567
     - 3.561
     - -0.006
   * - ``reg_rdata[0]``
     - clock to output
     - 2.599
     - 2.601
     - +0.002
     - 2.270
     - 2.270
     - 0.000
   * - ``bb_rx0_tdata[0]``
     - clock to output
     - 3.288
     - 3.291
     - +0.003
     - 2.879
     - 2.879
     - 0.000

A view written from the router's own extraction, as before the release, read
up to 0.11 ns less clock-to-output than flat timing on these paths.

Each chain in ``LEVEL_chain_order.txt`` starts with a line
``chain N scan_in[I] scan_out[O] group G stagger S clock C length L``, followed
by its flops one a line, the flop after ``scan_in`` first, as instance paths
with ``/`` between levels. ``G`` is the shift group, ``S`` its steps on the
delay line and ``C`` the functional clock of its flops. The top's file includes
the partitions' chains under ``u_link0`` to ``u_link3``.

Outline
-------

Coordinates are in um from the south-west corner of the die.

.. list-table::
   :header-rows: 1

   * - Item
     - x
     - y
   * - die
     - 0 to 1,723.20
     - 0 to 4,845.96
   * - core (rows)
     - 0 to 1,723.20
     - 41.58 to 4,804.38
   * - strip of the top's logic
     - 0 to 237.60
     - 41.58 to 4,804.38
   * - ``u_link0``
     - 257.76 to 1,704.00
     - 3,628.80 to 4,804.38
   * - ``u_link1``
     - 257.76 to 1,704.00
     - 2,433.06 to 3,608.64
   * - ``u_link2``
     - 257.76 to 1,704.00
     - 1,237.32 to 2,412.90
   * - ``u_link3``
     - 257.76 to 1,704.00
     - 41.58 to 1,217.16
   * - port column
     - 1,704.00 to 1,723.20
     - 41.58 to 4,804.38

The partitions are placed in orientation R0, 1,446.24 x 1,175.58 um each, with
channels of 20.16 um between them and between the strip and them. The north
and south margins of 41.58 um hold the supply bars.

Pins
----

Each signal pin is a rectangle of 0.72 um (depth) by 0.20 um on Metal3 (717
pins) or Metal5 (554 pins), the kit's horizontal layers, at the west or east
edge. The table lists the groups from north to south with the span that their
pins cover.

.. list-table:: Signal pins (1,271)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - y (um)
   * - west
     - ``bb_tx0_*``
     - 71
     - 4,577.48 to 4,651.60
   * - east
     - ``link0_*``
     - 144
     - 3,779.48 to 4,514.68
   * - west
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 8
     - 4,210.40 to 4,220.68
   * - west
     - ``bb_rx0_*``
     - 71
     - 3,691.28 to 3,821.68
   * - west
     - ``bb_tx1_*``
     - 71
     - 3,418.28 to 3,488.20
   * - east
     - ``link1_*``
     - 144
     - 2,583.74 to 3,318.94
   * - west
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - 8
     - 3,014.24 to 3,024.52
   * - west
     - ``bb_rx1_*``
     - 71
     - 2,711.84 to 2,922.04
   * - west
     - ``reg_*``, ``clk_core``, ``clk_reg``, ``clk_test``, ``rst_core_n``,
       ``rst_reg_n``, ``test_mode``, ``scan_en``, ``scan_in[19:16]``,
       ``scan_out[19:16]``
     - 95
     - 2,381.72 to 2,464.24
   * - east
     - ``link2_*``
     - 144
     - 1,388.00 to 2,123.20
   * - west
     - ``bb_tx2_*``
     - 71
     - 1,939.88 to 2,111.44
   * - west
     - ``scan_in[11:8]``, ``scan_out[11:8]``
     - 8
     - 1,818.92 to 1,829.20
   * - west
     - ``bb_rx2_*``
     - 71
     - 1,374.56 to 1,458.76
   * - west
     - ``bb_tx3_*``
     - 71
     - 1,019.24 to 1,101.76
   * - east
     - ``link3_*``
     - 144
     - 192.26 to 927.46
   * - west
     - ``scan_in[15:12]``, ``scan_out[15:12]``
     - 8
     - 622.76 to 633.04
   * - west
     - ``bb_rx3_*``
     - 71
     - 196.88 to 279.40

Each link port on the east edge stands level with the partition pin that it
serves, so a link's ports lie within its partition's span. The clock pins are
at 2,381.72 um (``clk_core`` on Metal3, ``clk_reg`` on Metal5) and
2,382.56 um (``clk_test``), 41 um below the middle of the die.

The Metal1 rails of the strip reach the west edge and those of the port column
the east edge, so the abstract lists each rail end as a supply pin shape on
Metal1 (630 of ``VDD`` and 631 of ``VSS`` on each edge). They are no supply
entry. The chip must not connect to them and should keep its cells
3.84 um from the west and east edges, the clearance that the block keeps beside
its partitions for the well rules (NW.b1, NBL.c, NBL.d).

Supply taps
-----------

Each rail has three taps, and each tap is one TopMetal2 strap of 10.00 um that
runs from the south edge to the north edge. Its pin shapes are 1 um deep at
both edges (y 0 to 1.00 and 4,844.96 to 4,845.96), so the chip's ring can join
it at either edge or both.

.. list-table:: TopMetal2 taps
   :header-rows: 1

   * - Rail
     - Tap
     - x (um)
     - Width (um)
     - Edges
   * - ``VDD``
     - west
     - 25.00 to 35.00
     - 10.00
     - north and south
   * - ``VDD``
     - middle
     - 807.76 to 817.76
     - 10.00
     - north and south
   * - ``VDD``
     - east
     - 1,557.76 to 1,567.76
     - 10.00
     - north and south
   * - ``VSS``
     - west
     - 100.00 to 110.00
     - 10.00
     - north and south
   * - ``VSS``
     - middle
     - 882.76 to 892.76
     - 10.00
     - north and south
   * - ``VSS``
     - east
     - 1,632.76 to 1,642.76
     - 10.00
     - north and south

The other TopMetal2 straps (eight of 10 um and one of 2 um for each rail) stop
3.86 um inside the north and south edges. Inside the block, horizontal
TopMetal1 bars in both margins and in the three channels tie each strap to the
taps of its rail.

Routing over the block
----------------------

The abstract obstructs all layers from Metal1 to TopMetal2 over the whole
outline, so the chip routes no wire across the block and connects only at the
pins and the taps. The block uses all of these layers. Its signals are routed
on Metal2 to TopMetal1, and TopMetal1 also carries its vertical straps and the
horizontal bars. TopMetal2 carries 24 vertical straps from x = 25.00 to
1,715.96 um. The router of the block stops signals at TopMetal1, since it does
not check the wide-line spacing of TopMetal2 (TM2.bR). Between the wide straps
TopMetal2 is free for at least 65 um, but these gaps are not opened in the
abstract.

Clocks
------

The port budgets count from the mean arrival of each clock at the registers of
the top. The chip therefore balances its tree so that its flops that talk to
the block's ports see the edge at that mean. ``clk_reg`` is asynchronous to
``clk_core`` and needs no balance against it.

.. list-table:: Insertion delay in ``func`` (``make clock-tree-check`` in the
   release run at f35c69b)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean at the top's registers (ns)
     - Latest arrival over both levels (ns)
     - Skew (ns)
   * - ``clk_core``
     - slow
     - 2.488
     - 2.249 to 2.875
     - 0.627
   * - ``clk_core``
     - typical
     - 1.548
     - 1.404 to 1.779
     - 0.375
   * - ``clk_core``
     - fast
     - 1.018
     - 0.914 to 1.163
     - 0.249
   * - ``clk_reg``
     - slow
     - 1.823
     - 1.924 to 1.932
     - 0.008
   * - ``clk_reg``
     - typical
     - 1.143
     - 1.207 to 1.213
     - 0.005
   * - ``clk_reg``
     - fast
     - 0.772
     - 0.816 to 0.820
     - 0.004

The mean is taken without derate, as the constraints take it. The latest
arrivals carry the 5% late derate and cover the 29,593 ``clk_core`` registers
of the top and the four partitions and the 86 ``clk_reg`` registers of the
register port.

In ``shift`` the five groups take ``clk_test`` through a shared delay line, one
step apart.

.. list-table:: Arrival of ``clk_test`` at the registers in ``shift``, least to
   most (``make stagger-check`` in the release run)
   :header-rows: 1

   * - Group
     - Steps
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - link 0
     - 0
     - 1.935 to 2.379
     - 1.201 to 1.499
     - 0.783 to 0.999
   * - link 1
     - 1
     - 9.928 to 11.235
     - 6.226 to 7.070
     - 4.222 to 4.814
   * - top
     - 2
     - 17.989 to 20.371
     - 11.319 to 12.808
     - 7.723 to 8.732
   * - link 2
     - 3
     - 26.231 to 29.305
     - 16.484 to 18.448
     - 11.239 to 12.604
   * - link 3
     - 4
     - 34.636 to 38.617
     - 21.773 to 24.311
     - 14.854 to 16.615

The mean over the top group's registers is 19.130 ns (slow), 12.035 ns
(typical) and 8.212 ns (fast). The smallest step between neighbouring groups is
7.551 ns, 4.729 ns and 3.224 ns at these corners, against a floor of 3 ns.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low and asynchronous to all
clocks. In ``func`` each is released through a two-stage synchronizer in its
domain, so the chip needs no synchronizer for them. Each reset must stay
asserted for at least 10 ``clk_reg`` cycles (200 ns) and 25 ``clk_core``
cycles (203.45 ns), with both clocks running, so that the synchronizers in both
directions and the register handshake return to idle.

The two resets can be asserted and released in any order.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - the core logic and the four links return to their reset state. The
       register port answers each request with ``reg_err`` while the
       synchronized core reset is asserted
   * - ``rst_reg_n``
     - the register side returns to idle and drops ``reg_ack``, and the core
       keeps its tables and counters
   * - both
     - everything returns to its reset state

Edge 0 is the first rising ``clk_core`` edge at which ``rst_core_n`` is high.
The core logic leaves reset at edge 2, the timer's first strobe follows edge 3,
and word 0 of the first basic frame is at ``link<l>_tx_data`` after edge 9,
then every 32 cycles. The register side sees the core's release about 3
``clk_reg`` cycles late, and a request in that window is answered with
``reg_err``. No port accepts a transfer while the logic behind it is in reset.
``make reset-sim`` found no control output unknown in 844 samples after
release, on the RTL and on the final netlists.

Inside the block, an assertion reaches the synchronizers, and in the test modes
every flop, within 8.0 ns of the pin. There is no removal check. In
``capture`` and ``shift`` ``test_mode`` bypasses the synchronizers, so the
tester changes a reset only while the clocks are stopped, and both resets are
held high in shift.

Test
----

Every flop is a scan flop, and the block has 20 chains in five shift groups.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core`` and ``clk_reg``, with ``clk_test`` low
   * - ``capture``
     - 1
     - 0
     - ``clk_core`` and ``clk_reg`` at speed, with ``clk_test`` low
   * - ``shift``
     - 1
     - 1
     - ``clk_test`` at 25 MHz, with ``clk_core`` and ``clk_reg`` low

In ``func`` the chip holds ``test_mode`` and ``scan_en`` at 0 and the
``scan_in`` ports steady. The clock muxes select on ``test_mode`` and
``scan_en`` together, and the register side's mux switches between ``clk_reg``
and ``clk_test``. A change of either signal must therefore be made with
``clk_core``, ``clk_reg`` and ``clk_test`` stopped low for at least 80 ns
before and after it. A pattern runs as follows:

#. With the clocks stopped, set ``test_mode`` and ``scan_en`` to 1.
#. Shift the chains with ``clk_test`` at a period of 40 ns, driving and
   strobing each group at the times below.
#. Stop ``clk_test`` low, set ``scan_en`` to 0, and pulse ``clk_core`` and
   ``clk_reg`` for the capture.
#. Stop the clocks low, set ``scan_en`` to 1 and shift the response out while
   the next pattern shifts in.

In shift the other inputs are held steady, with ``rst_core_n`` and
``rst_reg_n`` high. The ``bb_rx<l>_tvalid`` outputs stay low, and the other
outputs of the top's registers toggle.

The tester drives and strobes the scan ports of each group at the group's
times after the rising edge of ``clk_test`` at the block's pin, within 1 ns of
them.
The chip must match its paths from the tester to ``clk_test`` and to the scan
ports, or the times must be corrected by the difference.

.. list-table:: Shift groups
   :header-rows: 1

   * - Group
     - Ports
     - Steps
     - Chain lengths
     - ``scan_in`` drive
     - ``scan_out`` strobe
   * - link 0
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 0
     - 1,508, 1,508, 1,508, 1,507
     - 30 ns
     - 30 ns
   * - link 1
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - 1
     - 1,508, 1,508, 1,508, 1,507
     - 30 ns
     - 30 ns
   * - top
     - ``scan_in[19:16]``, ``scan_out[19:16]``
     - 2
     - 1,813, 1,813, 1,811, 86
     - 30 ns
     - 35 ns
   * - link 2
     - ``scan_in[11:8]``, ``scan_out[11:8]``
     - 3
     - 1,508, 1,508, 1,508, 1,507
     - 6 ns
     - 4 ns, in the next period
   * - link 3
     - ``scan_in[15:12]``, ``scan_out[15:12]``
     - 4
     - 1,508, 1,508, 1,508, 1,507
     - 6 ns
     - 8 ns, in the next period

A drive at 30 ns is taken by the next edge of ``clk_test``, and a drive at 6 ns
by the delayed edge of its own period. A strobe reads the state after the edge
that it is counted from. The delay line grows by 2.1 to 2.4 times from the fast
to the slow corner, so no single drive time serves all groups. The functional
clock of the top's last chain (``scan_in[19]``) is ``clk_reg``, and of every
other chain ``clk_core``. The chain lengths are those of the chain-order files
(``LEVEL_chain_order.txt`` in the hand-off). The longest chain takes 1,813
shifts, 72.52 us at 25 MHz. In the release run ``make scan-sim`` shifted 15
loads through all 20 chains of the top's final netlist, at slow and fast
delays with and without the 5% derates, and read every one of the 29,647
flops after each load at the position that the chain-order file gives it,
with no mismatch at the 550,533 strobes and no wrong flop. The run at
8041f38 added a fifth case at the fast corner, with the clock network's
delays 5% late and all others 5% early, with the same result
(``runs/release.rst``).

Port budgets
------------

Each input is timed with ``sg13g2_buf_4`` as its driver and each output with
a load of 10 fF. A budget is the chip's share of the period, counted from the
mean clock arrival at the top's registers. The input maximum is the latest
time at which an input may change, and the output maximum is the time that the
chip's wires, its flop's setup and its clock uncertainty may take after the
pin. A minimum of 0 gives the chip no credit for its wires, so the chip meets
the hold time of its flops with its own delays. The block was signed off
with a clock uncertainty of 0.25 ns for setup and 0.05 ns for hold and a
derate of 5% on cells and nets.

.. list-table:: ``func`` and ``capture``
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``bb_tx<l>_tdata``, ``_tdest``, ``_tuser``, ``_tvalid``,
       ``bb_rx<l>_tready``
     - ``clk_core``
     - 0 to 3.3
     -
   * - ``bb_tx<l>_tready``, ``bb_rx<l>_tdata``, ``_tdest``, ``_tuser``,
       ``_tvalid``
     - ``clk_core``
     -
     - 0 to 3.3
   * - ``link<l>_rx_data``, ``link<l>_rx_k``
     - ``clk_core``
     - 0 to 4.1
     -
   * - ``link<l>_tx_data``, ``link<l>_tx_k``
     - ``clk_core``
     -
     - 0 to 4.1
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - 0 to 9.0
     -
   * - ``reg_ack``, ``reg_rdata``, ``reg_err``
     - ``clk_reg``
     -
     - 0 to 9.0
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk_core``
     - 0 to 4.1
     - 0 to 4.1
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``clk_reg``
     - 0 to 4.1
     - 0 to 4.1

``rst_core_n`` and ``rst_reg_n`` take no budget, and ``test_mode`` and
``scan_en`` are constant in each mode. The scan ports are held by the tester
outside shift and are timed only so that no path is left unconstrained.

In ``shift`` the budgets count from the mean arrival of ``clk_test`` at the
top group's registers. The scan ports' windows are the tester's times less the
slow corner's mean, 0.3 ns inside the tester's window of 2 ns. The functional
ports are held steady and take the top group's windows.

.. list-table:: ``shift`` (``clk_test``, 40 ns)
   :header-rows: 1

   * - Ports
     - Input (ns)
     - Output (ns)
   * - ``scan_in[7:0]``, ``scan_in[19:16]``
     - 10.1 to 11.5
     -
   * - ``scan_in[15:8]``
     - 26.1 to 27.5
     -
   * - ``scan_out[7:0]``
     -
     - 28.5 to 29.9
   * - ``scan_out[19:16]``
     -
     - 23.5 to 24.9
   * - ``scan_out[11:8]``
     -
     - 14.5 to 15.9
   * - ``scan_out[15:12]``
     -
     - 10.5 to 11.9
   * - ``bb_*``, ``link*``, ``reg_*``
     - 8.5 to 22.0
     - 13.0 to 26.5

Power and static drop
---------------------

Power is reported at ``typ_1p20V_25C`` from the activity of the testbench runs
``test=workload`` (full traffic on the four links) and ``test=shift`` (the
chains shifting at 25 MHz). The activity comes from simulation without cell
delays, so glitch power is left out. The top counts each partition at the power
of the partition run. ``capture`` has no figure.

.. list-table:: Power
   :header-rows: 1

   * - Level
     - ``func`` (mW)
     - ``shift`` (mW)
     - Run
   * - ``iqf_link``, one copy
     - 36.9
     - 10.4
     - release run at f35c69b, ``make signoff-shift``
   * - ``iqf_top`` with the four partitions
     - 163.7
     - 53.0
     - release run at f35c69b, ``make signoff-shift`` with the partition's
       shift power corrected to 10.378 mW

At 1.2 V the block draws 136 mA in ``func`` and 44 mA in ``shift``, 171 mA and
55 mA at 1.25 times the load.

The static drop of a rail may reach 2% at 1.25 times the larger load, which is
``func``. The top and the partition each have 0.8% at the measured load, which
is 1.0% at 1.25 times the load. The drop is solved with ideal supplies at the
six taps of each rail, so the chip's ring up to the taps is not included. Drop
scales with the load, and the figures at 1.25 times the load are those
measured, multiplied by 1.25.

.. list-table:: Static drop, percent of 1.2 V (sign-off ``ir`` and
   ``make signoff-shift`` in the release run)
   :header-rows: 1

   * - Level
     - Mode
     - ``VDD``, measured
     - ``VSS``, measured
     - Worse rail at 1.25 times
     - Allowance at 1.25 times
   * - ``iqf_top``
     - ``func``
     - 0.49
     - 0.70
     - 0.87
     - 1.0
   * - ``iqf_link``
     - ``func``
     - 0.09
     - 0.04
     - 0.11
     - 1.0
   * - ``iqf_top``
     - ``shift``
     - 0.28
     - 0.42
     - 0.52
     - 1.0
   * - ``iqf_link``
     - ``shift``
     - 0.03
     - 0.01
     - 0.04
     - 1.0

From a tap to a cell in a partition the drop is at most the sum of both
levels, 0.58% on ``VDD`` and 0.74% on ``VSS`` in ``func``, or 0.73% and 0.92%
(11.1 mV) of the 2% at 1.25 times the load. The worst points of the top lie at
the clock entry on the west edge, about 2,200 um from the south edge. The maps
are in the hand-off.

Not checked at block level
--------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - At block level
     - At the chip
   * - metal density and fill
     - not checked, and no metal fill is drawn (the rows hold filler and
       decap cells)
     - draw fill over the block and check density on the chip's GDS
   * - the kit's stricter antenna deck
     - run on the top's GDS by ``make antenna-strict``, which reads each
       gate's own ratio and counts no diode that only a higher metal joins
     - run the kit's deck on the chip's GDS, with the antenna data of the
       block's pins in the abstract given to the chip's router
   * - DRC across the partition boundary
     - the top's DRC takes the partitions as black boxes, each clean in its
       sign-off run
     - the chip's DRC on the merged GDS covers the block whole
   * - stagger with the derate of the shared delay line
     - steps are measured with that derate taken out, as for a common clock
       path. With it left in, the fast corner's steps are 2.25 to 3.22 ns
     - time shift with the shared line as a common path
   * - the mixed derate case in the shift simulation
     - the chains are simulated with every delay late at slow, every delay
       early at fast, and at fast with the clock network late and every
       other delay early. A launching flop's own clock is then late too,
       which the static timing of ``shift`` does not credit, so that timing
       remains the bound for hold
     - nothing further for the block
   * - the receive slices' skid clock gates in shift
     - the shift timing sets their enable to 1, since the shift gates hold it
       at 0 and the timer would take the gates as closed
     - apply the same setting, which the ``shift`` constraints carry
   * - power of the partitions inside the top
     - taken from the partition runs
     - treat the top's figures as estimates
   * - flat against hierarchical timing
     - the top is signed off on the partition's timing views, which may be up
       to 0.02 ns optimistic against flat timing (``make flat-hierarchy``
       compares ``func`` at slow, typical and fast, and ``capture`` and
       ``shift`` at slow and fast). The resets' latency-free assertion bound
       into the partitions in ``capture`` and ``shift`` is read about 1.24 ns
       optimistic through the views and is bounded by flat timing instead
     - keep 0.02 ns of margin on paths that the chip times through the
       block's own views, and time a latency-free bound into the block with
       flat timing or without the block's clock insertion
