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

Figures come from release 1.4's run at cd1b79e, the ``make signoff`` run from
a fresh clone of that commit, unless a table names another run. Outline, pins
and taps are measured in that run's DEF of the top. Its outline, rows,
partition placements, supply taps and straps are those of release 1.3, and
every signal pin is where release 1.2's routed top has it, on the same layer.
The outline, rows, partition placements, power grid, supply pins and east-edge
ports are also those of release 1.0's and 1.1's top.

Release 1.4 is release 1.3's design with four repairs of its function, laid out
again on release 1.3's outlines and pins. A link that loses hyperframe sync
before its receive switch switches receive in its first cycle out of sync, and
its commit finishes (Specification, Table commit). A carrier enabled with
``num = 0`` is inactive, and its beats are accepted and discarded. A register
access whose ``reg_ack`` rises after ``rst_core_n`` is asserted ends with
``reg_err`` (Resets). The RTL's assertions stop when ``scan_en`` rises and
start again at the next reset. The partition holds 595,279 um2 of standard
cells (590,738 um2 in release 1.3) and the top's own logic 576,498 um2
(577,496 um2). The partition's pins stay where release 1.1 placed them, and the
top's own pins are placed from a table of release 1.2's routed pins, so every
pin of the block is where release 1.2 has it (Pins). The RTD register's valid
bit clears on a loss of sync (Interface, Round-trip delay).

Hand-off views
--------------

``make handoff`` writes the views of each level under
``build/handoff/LEVEL/``, where ``LEVEL`` is ``iqf_top`` or ``iqf_link``. The
top's files come from ``build/iqf_top`` and its sign-off run under
``build/signoff``, and the manifest names that database and run as their
source. It copies a layout only together with the sign-off run that passed
it. The DEF and GDS must carry the hashes that the run recorded, and each
mode's constraints must be the ones the run read. In release 1.4's run it wrote
25 files for each level. The chip needs the views of ``iqf_top``. Those of
``iqf_link`` serve flat analysis of the block, because the top's netlist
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

Apart from the clocks and ``scan_en``, each input of the top meets an
``sg13g2_buf_1`` beside its pin, or a delay cell of the hold repair at 23
baseband transmit inputs and 2 ``bb_rx<l>_tready`` inputs, and each output is
driven by an ``sg13g2_buf_2`` (release 1.4's netlist in the hand-off of its run
at cd1b79e). Ahead of its buffer, ``reg_rdata`` is the register port's answer
flop gated by ``reg_err`` in an AND gate, so it reads zero whenever ``reg_err``
is set. In release 1.2 the port buffers were ``sg13g2_buf_4``, and most
baseband transmit inputs met a delay cell. The timing models and the abstract
of releases 1.3 and 1.4 therefore give most inputs less capacitance and every
output a weaker drive than release 1.2's did. ``scan_en`` drives its buffer
tree directly.

The table's release 1.4 column was written by ``make pin-figures`` from
the slow timing model and the abstract in the hand-off of release 1.4's run at
cd1b79e. It reads each input's ``capacitance`` attribute, and the output delay
per pF from the clock-to-output tables at their smallest input transition,
interpolated between 10 and 100 fF, over all outputs. Every input has a gate
area and every output a diffusion area in the abstract. The columns of releases
1.3 and 1.2 are the figures given with those releases and were not read again.

.. list-table:: Pins of the top in the slow timing model and the abstract
   (hand-off of release 1.4's run at cd1b79e, of release 1.3's run at 44cfa18
   and of release 1.2's run at 8646a86)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.3
     - Release 1.2
   * - input capacitance, all but the clocks and ``scan_en``
     - 1.9 to 6.5 fF
     - 1.7 to 6.3 fF
     - 1.5 to 28.1 fF
   * - input capacitance of ``clk_core``, ``clk_reg``, ``clk_test``
     - 84.1, 3.5, 42.5 fF
     - 59.1, 5.5, 40.5 fF
     - 83.2, 6.3, 46.6 fF
   * - input capacitance of ``scan_en``
     - 34.7 fF
     - 151.3 fF
     - 43.7 fF
   * - output delay added per pF of load, 10 to 100 fF
     - 2.27 to 2.40 ns
     - 2.3 ns
     - 1.3 ns
   * - output maximum load
     - 0.6 pF
     - 0.6 pF
     - 1.2 pF
   * - gate area behind an input
     - 0.11 to 2.18 um2
     - 0.11 to 2.18 um2
     - 0.11 to 3.08 um2
   * - diffusion area of an output
     - 0.71 um2
     - 0.71 um2
     - 1.41 um2

Each timing view reads the sign-off extraction of its own corner. In release
1.0 the top's slow view was compared with flat timing of both levels on the
same port paths (``make port-arcs`` in the release clone at b9dde36), with no
driving cell, ideal input slews, 10 fF loads, the 5% derates and no clock
uncertainty on both sides. The two agreed within 8 ps. ``make signoff`` does
not include this comparison, and it was not run on the layouts of releases 1.2
to 1.4, so the table gives release 1.0's paths and is not a measurement of the
views handed off now.

.. list-table:: Release 1.0's slow view of the top against flat timing (ns;
   difference is flat minus view)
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

Before release 1.0, a view written from the router's own extraction read up
to 0.11 ns less clock-to-output than flat timing on these paths.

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

Each signal pin is a rectangle of 0.72 um (depth) by 0.20 um on Metal3 (695
pins) or Metal5 (576 pins), the kit's horizontal layers, at the west or east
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
     - 4,574.12 to 4,650.76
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
     - 3,746.72 to 3,825.88
   * - west
     - ``bb_tx1_*``
     - 71
     - 3,418.28 to 3,489.04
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
     - 2,610.20 to 2,739.76
   * - west
     - ``reg_*``, ``clk_core``, ``clk_reg``, ``clk_test``, ``rst_core_n``,
       ``rst_reg_n``, ``test_mode``, ``scan_en``, ``scan_in[19:16]``,
       ``scan_out[19:16]``
     - 95
     - 2,381.72 to 2,464.24
   * - west
     - ``bb_tx2_*``
     - 71
     - 2,012.12 to 2,147.56
   * - east
     - ``link2_*``
     - 144
     - 1,388.00 to 2,123.20
   * - west
     - ``scan_in[11:8]``, ``scan_out[11:8]``
     - 8
     - 1,818.92 to 1,829.20
   * - west
     - ``bb_rx2_*``
     - 71
     - 1,369.52 to 1,449.52
   * - west
     - ``bb_tx3_*``
     - 71
     - 1,021.76 to 1,104.28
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
     - 193.52 to 280.24

Every signal pin is where release 1.2 has it, on the same layer. The
east-edge pins and the pins of ``scan_in[15:0]`` and ``scan_out[15:0]`` are
also where release 1.1 has them. Release 1.2 had moved 660 of the other
west-edge pins, every one within its group, so a chip that is wired to release
1.2 or 1.3 keeps its wiring, and one that is wired to release 1.1 must take the
positions from release 1.4's abstract.

Each link port on the east edge stands level with the partition pin that it
serves, so a link's ports lie within its partition's span. The clock pins are
at 2,399.36 um (``clk_core``, Metal3), 2,436.32 um (``clk_reg``, Metal3) and
2,464.04 um (``clk_test``, Metal5), from 24 um below to 41 um above the middle
of the die.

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

.. list-table:: Insertion delay in ``func`` (``make clock-tree-check`` in
   release 1.4's run at cd1b79e, means from that run's sign-off timing)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean at the top's registers (ns)
     - Latest arrival over both levels (ns)
     - Skew (ns)
   * - ``clk_core``
     - slow
     - 2.449
     - 2.353 to 2.866
     - 0.513
   * - ``clk_core``
     - typical
     - 1.542
     - 1.484 to 1.790
     - 0.305
   * - ``clk_core``
     - fast
     - 1.017
     - 0.979 to 1.167
     - 0.188
   * - ``clk_reg``
     - slow
     - 2.352
     - 2.485 to 2.494
     - 0.009
   * - ``clk_reg``
     - typical
     - 1.479
     - 1.562 to 1.568
     - 0.006
   * - ``clk_reg``
     - fast
     - 1.004
     - 1.061 to 1.065
     - 0.005

The mean is taken without derate, as the constraints take it. The latest
arrivals carry the 5% late derate and cover the 29,641 ``clk_core`` registers
of the top and the four partitions and the 88 ``clk_reg`` registers of the
register port.

In ``shift`` the five groups take ``clk_test`` through a shared delay line, one
step apart.

.. list-table:: Arrival of ``clk_test`` at the registers in ``shift``, least to
   most (``make stagger-check`` in release 1.4's run)
   :header-rows: 1

   * - Group
     - Steps
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - link 0
     - 0
     - 1.982 to 2.414
     - 1.246 to 1.521
     - 0.825 to 1.017
   * - link 1
     - 1
     - 9.968 to 11.267
     - 6.270 to 7.093
     - 4.264 to 4.835
   * - top
     - 2
     - 18.268 to 20.798
     - 11.499 to 13.075
     - 7.834 to 8.932
   * - link 2
     - 3
     - 26.611 to 29.711
     - 16.717 to 18.681
     - 11.384 to 12.738
   * - link 3
     - 4
     - 34.838 to 38.822
     - 21.907 to 24.433
     - 14.941 to 16.685

The mean over the top group's registers is 19.418 ns (slow), 12.223 ns
(typical) and 8.341 ns (fast). The smallest step between neighbouring groups is
7.560 ns, 4.753 ns and 3.230 ns at these corners, against a floor of 3 ns.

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
     - the core logic and the four links return to their reset state. An
       access whose ``reg_ack`` rises after ``rst_core_n`` is asserted ends
       with ``reg_err`` and a zero ``reg_rdata``, and one acknowledged earlier
       keeps its answer
   * - ``rst_reg_n``
     - the register side returns to idle and drops ``reg_ack``, and the core
       keeps its tables and counters. A request still raised when the reset
       ends is served as a new one, so an access that the core made before
       the reset is made again
   * - both
     - everything returns to its reset state

Edge 0 is the first rising ``clk_core`` edge at which ``rst_core_n`` is high.
The core logic leaves reset at edge 2, the timer's first strobe follows edge 3,
and word 0 of the first basic frame is at ``link<l>_tx_data`` after edge 9,
then every 32 cycles. A request that the register port takes less than 4
``clk_reg`` cycles after ``rst_core_n`` rises may still be answered with
``reg_err``. While the register side's two views of the core reset disagree,
for a few ``clk_reg`` cycles after its assertion or release, a request waits.
It is still acknowledged within 12 ``clk_reg`` cycles of ``reg_req`` rising
(Specification, Register handshake). No port accepts a transfer while the logic
behind it is in reset. In release 1.4's run ``make reset-sim`` found no control
output unknown in 844 samples after release, on the RTL and on the final
netlists.

Inside the block, an assertion reaches the synchronizers, and in the test modes
every flop, within 8.0 ns of the pin. There is no removal check. In
``capture`` and ``shift`` ``test_mode`` bypasses the synchronizers. In
``capture`` the tester therefore asserts and releases a reset only while
``clk_core`` and ``clk_reg`` are stopped low, and runs both clocks for the
minimum length in between. A register request that is present at the first
rising ``clk_reg`` edge after the release of ``rst_reg_n`` is then taken at
that edge, two edges earlier than in ``func``, once two ``clk_reg`` edges have
passed since the release of ``rst_core_n``. After a release of both together it
is taken at the third edge, as in ``func``. Both resets are held high in
shift. In release 1.4's run the testbench run ``test=capture_reset`` of
``make sim`` passed on the RTL. The first access after a register reset alone,
with ``rst_core_n`` released earlier, was acknowledged 6 ``clk_reg`` edges
after the release in ``capture`` and 8 in
``func``.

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
     - 1,511, 1,511, 1,511, 1,510
     - 30 ns
     - 30 ns
   * - link 1
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - 1
     - 1,511, 1,511, 1,511, 1,510
     - 30 ns
     - 30 ns
   * - top
     - ``scan_in[19:16]``, ``scan_out[19:16]``
     - 2
     - 1,813, 1,813, 1,811, 88
     - 30 ns
     - 35 ns
   * - link 2
     - ``scan_in[11:8]``, ``scan_out[11:8]``
     - 3
     - 1,511, 1,511, 1,511, 1,510
     - 6 ns
     - 4 ns, in the next period
   * - link 3
     - ``scan_in[15:12]``, ``scan_out[15:12]``
     - 4
     - 1,511, 1,511, 1,511, 1,510
     - 6 ns
     - 8 ns, in the next period

A drive at 30 ns is taken by the next edge of ``clk_test``, and a drive at 6 ns
by the delayed edge of its own period. A strobe reads the state after the edge
that it is counted from. The delay line grows by 2.1 to 2.4 times from the fast
to the slow corner, so no single drive time serves all groups. The functional
clock of the top's last chain (``scan_in[19]``) is ``clk_reg``, and of every
other chain ``clk_core``. The chain lengths are those of release 1.4's
chain-order files, which the hand-off holds as ``LEVEL_chain_order.txt``. The
longest chain takes 1,813 shifts, 72.52 us at 25 MHz. In release 1.4's run
``make scan-sim`` shifted 15 loads through all 20 chains of the top's final
netlist in five cases: slow and fast delays with and without the 5% derates,
and the fast corner with the clock network's delays 5% late and all others 5%
early. In each case it read every one of the 29,697 flops after each load at
the position that the chain-order file gives it, with no mismatch at the
550,483 strobes and no wrong flop.

Port budgets
------------

Each input is timed with ``sg13g2_buf_4`` as its driver and each output with
a load of 10 fF. The top's ``sg13g2_buf_2`` output buffers are sized for that
load, so a larger load on the chip's side costs more delay than it did in
release 1.2 (Hand-off views) and must be timed with the block's timing models.
A budget is the chip's share of the period, counted from the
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
top group's registers. The scan ports' budgets are the tester's times less a
slow-corner mean of 19.3 ns, 0.3 ns inside the tester's window of 2 ns. The
``shift`` constraints time each corner with the tester's times less that
corner's own mean, widened where needed to hold the budget. In release 1.4's
run the slow corner's mean is 19.418 ns, so each scan budget lies 0.418 ns
inside the window timed at that corner at one end and 0.182 ns at the other.
The functional ports are held steady and take the top group's windows.

.. list-table:: ``shift`` (``clk_test``, 40 ns; last column from the
   ``slow_1p08V_125C`` constraints of release 1.4's run)
   :header-rows: 1

   * - Ports
     - Input (ns)
     - Output (ns)
     - Timed at slow (ns)
   * - ``scan_in[7:0]``, ``scan_in[19:16]``
     - 10.0 to 11.4
     -
     - 9.58 to 11.58
   * - ``scan_in[15:8]``
     - 26.0 to 27.4
     -
     - 25.58 to 27.58
   * - ``scan_out[7:0]``
     -
     - 28.6 to 30.0
     - 28.42 to 30.42
   * - ``scan_out[19:16]``
     -
     - 23.6 to 25.0
     - 23.42 to 25.42
   * - ``scan_out[11:8]``
     -
     - 14.6 to 16.0
     - 14.42 to 16.42
   * - ``scan_out[15:12]``
     -
     - 10.6 to 12.0
     - 10.42 to 12.42
   * - ``bb_*``, ``link*``, ``reg_*``
     - 8.5 to 22.0
     - 13.0 to 26.5
     - as budgeted

Power and static drop
---------------------

Power is reported at ``typ_1p20V_25C`` from the activity of the testbench runs
``test=workload`` (full traffic on the four links) and ``test=shift`` (the
chains shifting at 25 MHz). The activity comes from simulation without cell
delays, so glitch power is left out. The top counts each partition at the
figure of a partition run. ``capture`` has no figure.

.. list-table:: Power (``power`` check of the sign-off, release 1.4's run at
   cd1b79e)
   :header-rows: 1

   * - Level
     - ``func`` (mW)
     - ``shift`` (mW)
     - Run
   * - ``iqf_link``, one copy
     - 32.03
     - 11.07
     - ``make signoff``, ``make signoff-shift``
   * - ``iqf_top`` with the four partitions
     - 143.33
     - 55.59
     - ``make signoff`` with each partition at 32.03 mW, ``make
       signoff-shift`` with each partition at 11.065 mW

The top's shift configuration holds the partition's own shift figure, which
``make signoff-shift`` compares with the partition's run before it runs the
top. At 1.2 V the block draws 119 mA in ``func`` and 46 mA in ``shift``, 149 mA
and 58 mA at 1.25 times the load.

The static drop of a rail may reach 2% at 1.25 times the larger load, which is
``func``. The top and the partition each have 0.8% at the measured load, which
is 1.0% at 1.25 times the load. The drop is solved with ideal supplies at the
six taps of each rail, so the chip's ring up to the taps is not included. Drop
scales with the load, and the figures at 1.25 times the load are those
measured, multiplied by 1.25.

.. list-table:: Static drop, percent of 1.2 V (sign-off ``ir`` and
   ``make signoff-shift`` in release 1.4's run)
   :header-rows: 1

   * - Level
     - Mode
     - ``VDD``, measured
     - ``VSS``, measured
     - Worse rail at 1.25 times
     - Allowance at 1.25 times
   * - ``iqf_top``
     - ``func``
     - 0.44
     - 0.66
     - 0.83
     - 1.0
   * - ``iqf_link``
     - ``func``
     - 0.12
     - 0.04
     - 0.15
     - 1.0
   * - ``iqf_top``
     - ``shift``
     - 0.27
     - 0.42
     - 0.53
     - 1.0
   * - ``iqf_link``
     - ``shift``
     - 0.02
     - 0.01
     - 0.03
     - 1.0

From a tap to a cell in a partition the drop is at most the sum of both
levels, 0.55% on ``VDD`` and 0.70% on ``VSS`` in ``func``, or 0.69% and 0.88%
(10.6 mV) of the 2% at 1.25 times the load. The worst points of the top in
``func`` are in the strip of the top's logic, 2,344 um (``VDD``) and 2,196 um
(``VSS``) from the south edge, south of the register and clock pins on the west
edge. The maps are in the hand-off.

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
     - run by ``make antenna-strict`` on the top's GDS with the partitions'
       layouts in it, so a net that crosses into a partition is judged whole.
       The deck reads each gate's own ratio and counts no diode that only a
       higher metal joins. The top places no diode beside the partitions'
       inputs, and its router and antenna repair take the gate area behind
       each partition input and the diffusion of each partition output from
       the partition's abstract. In release 1.4's run the deck found no marker
       over 31 rules
     - run the kit's deck on the chip's GDS, with the antenna data of the
       block's pins in the abstract given to the chip's router
   * - DRC across the partition boundary
     - the top's DRC takes the partitions as black boxes, each clean in its
       sign-off run
     - the chip's DRC on the merged GDS covers the block whole
   * - stagger with the derate of the shared delay line
     - steps are measured with that derate taken out, as for a common clock
       path. With it left in, the fast corner's steps are 2.20 to 3.25 ns
       in release 1.4's run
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
     - taken from the partition runs (Power and static drop)
     - treat the top's figures as estimates
   * - flat against hierarchical timing
     - the top is signed off on the partition's timing views, which may be up
       to 0.02 ns optimistic against flat timing (``make flat-hierarchy``
       compares ``func`` at slow, typical and fast, and ``capture`` and
       ``shift`` at slow and fast). The resets' latency-free assertion bound
       into the partitions in ``capture`` and ``shift`` is read 1.01 to
       1.19 ns optimistic through the views at the slow corner in release
       1.4's run, and is bounded by flat timing instead
     - keep 0.02 ns of margin on paths that the chip times through the
       block's own views, and time a latency-free bound into the block with
       flat timing or without the block's clock insertion
