Routed partition and its first sign-off
=======================================

The partition is finished from its placed database in four stages, each in a
session of its own with the slow and fast corners loaded: the clock tree with
its repairs (``flow/iqf_link/cts.tcl``), global routing with repairs and
antenna cures (``global_route.tcl``), detailed routing up to TopMetal1
(``detail_route.tcl``), and fill, the final database, netlist and extraction
(``finish.tcl``). The GDS is then merged from the final DEF
(``scripts/merge_gds.py``), and the routed timing views are written one corner
a session (``views_routed.tcl``). ``make route`` runs them all.

Timing by stage
---------------

Worst slack in ns, on the placement with port buffers. Up to the final stage
the wires are estimated, from the placement and then from the global routes.
Sign-off times the extracted layout with maximum RC at the slow corner and
minimum RC at the fast one. Total negative slack is zero after every repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - placed, ideal clocks
     - 0.732
     - -0.658
     - 1.227
     - -0.267
   * - tree, before repair
     - 0.526
     - -0.739
     - 1.134
     - -0.326
   * - tree, repaired
     - 0.372
     - 0.216
     - 1.134
     - 0.120
   * - global routes, before repair
     - 0.599
     - -0.218
     - 1.433
     - -0.086
   * - global routes, repaired
     - 0.744
     - 0.263
     - 1.421
     - 0.120
   * - routed, extracted
     - 0.653
     - 0.177
     - 1.407
     - 0.083
   * - sign-off, ``func``
     - 0.740
     - 0.220
     - 1.460
     - 0.087

The shift mode keeps 1.65 ns of setup and 0.113 ns of hold at sign-off.

Routing
-------

The floorplan's tracks lie on the cells' grid (0.48 um across vertical layers,
0.42 um across horizontal ones). Global routing gives up 65% of Metal2, which
carries the cells' pins, 50% of Metal3 and 15% above. Three gcell edges end one
track over that adjusted capacity, all within the real tracks, so the global
routes have no overflow. Antenna repair on the global routes found two nets
and added no diode. The detailed router cured 41 nets with jumpers to a higher
layer, and 4 more in a second round, and the final layout has no antenna
violation.

Detailed routing took four passes, from 223 markers after the first to none.
The layout has 1,834,085 um of signal wire and 240,024 vias; 3,853 um of it is
on TopMetal1, the partition's top layer. 53,375 fill cells close the rows, with
no decap cell, since the kit's decap cells break M1.b beside wires.

The GDS merge reads the DEF through a copy of the platform's technology whose
LEF and map paths are absolute, and takes every placed cell from the kit's
layouts. It stops if a placed cell has no drawn layout. Pins land on the kit's
pin datatype (2) with their labels on its text datatype (25), which the LVS
deck reads, so no copy between datatypes is needed.

.. list-table:: Run times
   :header-rows: 1

   * - Step
     - Time
   * - clock tree and repairs
     - 8.5 s
   * - global route, repairs and antennas
     - 5.5 s
   * - detailed route (8 threads)
     - 4.4 s
   * - fill, final database and extraction
     - 4.6 s
   * - GDS merge
     - 6.0 s
   * - routed views, each corner
     - 4.2 to 4.7 s
   * - sign-off, layout and timing checks only
     - 10.5 min
   * - sign-off, whole run (4 cores)
     - 31 min

The routed views present 0.010 pF at ``clk`` against 5.33 pF in the placed
views, and their clock-to-output arcs include the tree: ``clk`` to
``link_tx_data[0]`` is 2.36, 1.49 and 0.99 ns at the smallest load of the slow,
typical and fast views. They are written to ``routed/`` beside the placed ones,
which the top still reads.

Sign-off
--------

The first routed layout, made before the partition's ports were buffered,
passed every layout and timing check of the quick run but one:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed
           fail port_buffers: 728 ports meet logic with no buffer or pad between

The placement now puts a buffer at every port, and the whole run on the routed
layout of that placement passes all layout, deck and timing checks:
placement, macros, grid, routing (no router marker), antenna, drc, lvs, power,
ir (0.11% drop against 0.8%), slack, clocks, electrical, sdc, constrained,
exceptions, parasitics and corners, as well as equiv, rtl, structure,
crossings and size. Its verdict is FAIL on five checks, none of them from the
layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
   * - bench
     - ``run/test=random``
     - register 480 reads ``00000015``, expected ``00000010``, at cycle
       34,736
   * - coverage
     - ``run``
     - the ``resets`` test (seed 7) stops on the assertion in ``iqf_rx_store``
       that SRAM write data equals the port word of five cycles before
   * - mutants
     - ``run``
     - the ``random`` test fails on the RTL with no mutant on (as in bench)
   * - gatesim
     - ``final/test=random``
     - fails from all four starts, as on the RTL
   * - record
     - ``run``
     - ``runs/signoff.csv`` has no row for ``iqf_link``

The first four fail on the RTL too. The testbench was being changed while the
run went on, and ``synth/test=random`` passed earlier in the same run. The
record needs a whole run with ``--record`` once the bench passes.

.. list-table:: Figures of the whole run
   :header-rows: 1

   * - Figure
     - Value
   * - cell area
     - 612,416 um2
   * - utilization (cells and macros over the core)
     - 86.5%
   * - hold buffers
     - 2,341 cells, 26,830 um2 (4.4%)
   * - power at the workload
     - 36.9 mW
   * - clock latency, skew, port skew
     - 1.47 ns, 132 ps, 69 ps

Not checked here: the density rules of the decks, the kit's stricter antenna
deck on the top's GDS, and the antenna exposure of the partition's input pins
to the top's wires, which the abstract does not state.
