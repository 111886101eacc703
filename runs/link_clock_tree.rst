Clock tree and hold repair of the partition
===========================================

The partition has one clock, ``clk``, which reaches 6,030 scan flops, 71 clock
gates and the four SRAM banks. The tree is built from the placed database with
the slow and fast corners loaded together, so that every repair after it sees
both.

.. list-table:: Tree plan
   :header-rows: 1

   * - Item
     - Setting
     - Reason
   * - sinks
     - 6,038: the flops and both clock pins (``A_CLK``, ``B_CLK``) of each bank
     - the banks' wrappers hold no logic, so their pins are leaves of the
       register tree and take its latency
   * - leaf cluster
     - 8 sinks at most
     - the kit's fanout limit of 8 holds on clock nets too
   * - skew bound
     - 0.15 ns
     - without a bound the builder spends skew on data paths (1.33 ns)
   * - slew target
     - 0.15 ns at the slow corner
     - sign-off allows 150 ps at the typical corner; 85 ps was measured
   * - buffer distance
     - none
     - see below
   * - constraints after the tree
     - ``clock_tree_built`` set and the SDC read again
     - port budgets then count from the registers' mean arrival
   * - repairs after the tree
     - slew and load, setup with a 0.05 ns margin, hold with 0.12 ns at both
       corners
     - the SRAMs' ``DIN`` pins need the most hold at the slow corner (library
       hold time 0.96 ns)

Buffer distance
---------------

The first tree was built with 160 um between buffers, in the range that the
kit's notes give for the tree's root. The builder applied the distance at every
level and strung buffers along each branch:

.. list-table::
   :header-rows: 1

   * - Buffer distance
     - Levels
     - Clock buffers
     - Latency (ns)
     - Skew (ps)
     - Setup after the tree (ns)
   * - 160 um (slew target 0.25 ns)
     - 25
     - 1,875
     - 3.89 to 4.01
     - 120
     - -0.90
   * - 200 um
     - 27
     - 1,719
     - 2.44 to 2.55
     - 117
     - -0.75
   * - none
     - 9
     - 1,220
     - 1.48 to 1.61
     - 135
     - -0.62

The 4 ns tree spread the registers' arrivals by 0.62 ns once the 5% derates
were applied, and hold repair then added 3,595 buffers (7.1% of the cell area)
against 1,496 without the distance. The distance is left out. The slack
figures are at the slow corner, before repair, on the placement before the
port buffers.

Hold margin
-----------

Hold repair on estimated wires left less at the fast corner than extraction
showed: the fast-corner hold slack fell by about 0.09 ns from the global routes
to the extracted layout. Three margins were compared on the same placement:

.. list-table::
   :header-rows: 1

   * - Hold margin (ns)
     - Hold buffers
     - Share of the cell area
     - Fast hold, extracted (ns)
   * - 0.10
     - 1,624
     - 3.7%
     - 0.013
   * - 0.12
     - 2,648
     - 5.0%
     - 0.032
   * - 0.15
     - 4,171
     - 7.5%
     - 0.058

The run at 0.10 was made with the budgets before the port buffering, and
sign-off read 0.008 ns of hold on it. The buffers serve the flops' scan and
data inputs in about equal numbers (975 ``SCD`` and 974 ``D`` pins in the final
layout) and the SRAMs' ``DIN`` pins. Many ends lie just above each margin, so
the count grows fast with it. The margin is 0.12 ns. On the
placement with port buffers it leaves 2,341 hold buffers (26,830 um2, 4.4% of
the cell area) and 0.087 ns of hold at sign-off. Each stage stops if hold
buffers take more than 10% of the cell area.

.. list-table:: Tree on the placement with port buffers
   :header-rows: 1

   * - Figure
     - Value
   * - levels
     - 8 to 11
   * - clock buffers
     - 1,238
   * - latency at the slow corner
     - 1.43 to 1.54 ns
   * - skew of the tree
     - 112 ps
   * - sign-off clock skew, port skew, clock slew
     - 132 ps, 69 ps, 85 ps

The clock gates are reached up to 0.95 ns before the last register, which
sign-off's clock check accepts. The worst recovery check, from ``rst_n`` into
the unpacker, keeps 0.74 ns at the slow corner after extraction.
