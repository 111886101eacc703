Clock trees of the top
======================

The core clock enters at the middle of the strip and passes five muxes of
``iqf_test_clocks``: ``u_top_mux`` feeds 5,437 registers and clock gates of the
strip, and each link's mux feeds one partition's ``clk`` pin. The register clock
passes ``u_top_reg_mux`` to the 86 flops of the register port. ``clk_test`` is no
clock in the layout constraints, so the delay line and the muxes stay as placed
and the tree builder never sees them. The trees are built from the placed
database with the slow and fast corners loaded together, against the routed
partition's views.

.. list-table:: Tree plan
   :header-rows: 1

   * - Item
     - Setting
     - Reason
   * - leaf cluster
     - 8 sinks at most
     - the kit's fanout limit of 8 holds on clock nets too
   * - skew bound, slew target
     - 0.15 ns, 0.15 ns at the slow corner
     - as in the partition
   * - partition pins
     - sinks with the clock tree path of the routed view
     - the builder balances a pin's arrival plus that path against the
       top's registers
   * - trim buffers
     - ``sg13g2_buf_1`` at a partition pin for each 0.11 ns that its
       registers run ahead of the top's mean at the slow corner
     - the port budgets count from the mean at both levels
   * - register clock delay
     - ``sg13g2_dlygate4sd3_1`` cells after ``u_top_reg_mux`` until its tree
       is within half a cell's delay (0.27 ns) of the core clock's
     - both trees form the top's shift group
   * - repairs after the tree
     - slew and load, setup with a 0.05 ns margin, hold with 0.12 ns at both
       corners
     - the partition's margins

The partition's own latency, measured on its extracted layout with the same
derates, runs from 1.325 to 1.459 ns (mean 1.403) at the slow corner and from
0.571 to 0.642 ns (mean 0.612) at the fast one. The insertion delay and skew
below count the top's registers and, through each ``clk`` pin and that latency,
the partitions' registers.

Partition pins
--------------

The builder reads the views' ``max_clock_tree_path``, which is the latest
register with the late derate. Balanced to it, the partitions' registers ran
ahead of the top's on average:

.. code-block:: text

   tree: slow top registers 5437, 2.297 to 2.415 ns, mean 2.386, u_link0 clk 0.870 (mean 2.273),
     u_link1 clk 0.776 (mean 2.179), u_link2 clk 0.872 (mean 2.275), u_link3 clk 0.869 (mean 2.272)

One trim buffer at each pin (two at ``u_link1``) brought the four means to
within 0.02 ns of the top's on that placement. On the final placement, with
port buffers and the port column's well clearance, the builder left the pins
within 0.07 ns of the top's mean and no trim was needed. Routing moves the
pins' arrivals by up to 0.15 ns again, since each pin's branch crosses up to
1.7 mm of the strip.

Shift group
-----------

The first quick sign-off failed hold in ``shift`` at all three corners on 46
paths from the register port's hold registers into the core side:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.83462 ns (at least 0), u_reg_port.hold_wdata[15]$_DFFE_PP_/Q
     to u_reg_port.core_wdata[15]$_DFF_P_/D; 46 of 10644 endpoints miss, by 35.24 ns in all

In shift both muxes take the same tap of the delay line, but the register
clock's tree was 0.42 ns long behind its mux and the core clock's 1.53 ns. Two
delay cells ahead of the register clock's tree close the gap:

.. list-table:: Trees behind their muxes, extracted (ns)
   :header-rows: 1

   * - Run
     - Core, slow
     - Register, slow
     - Core, fast
     - Register, fast
   * - tree alone
     - 1.534
     - 0.420
     - 0.664
     - 0.176
   * - two delay cells
     - 1.541
     - 1.657
     - 0.652
     - 0.709

The delay cells slow by about as much as the tree's buffers from the fast to
the slow corner, so one count serves both. The register clock's mean latency in
``func`` rises from 0.64 to 1.90 ns at the slow corner, which its 20 ns period
and the register port's budgets, counted from that mean, absorb.

With the delay cells in place, the five groups' mean clock arrivals in
``shift`` follow each other by 3.54 to 3.84 ns at the fast corner and by 8.16
to 8.90 ns at the slow one, in the order link 0, link 1, top, link 2, link 3.

The layout constraints leave ``scan_en`` free, and through the muxes' selects
it reaches every register's clock, the reference pin of its own input delay
included. The timer stopped on the loop (STA-7710), so the back-end stages
disable the select arcs after reading the constraints. The modes of sign-off
hold ``scan_en`` constant and are not affected.

Figures
-------

.. list-table:: Insertion delay and skew of the core clock (ns)
   :header-rows: 1

   * - Stage
     - Insertion, slow
     - Skew, slow
     - Insertion, fast
     - Skew, fast
   * - first run, tree repaired
     - 2.423
     - 0.318
     - 1.149
     - 0.231
   * - first run, extracted
     - 2.461
     - 0.388
     - 1.042
     - 0.161
   * - final, tree repaired
     - 2.519
     - 0.218
     - 1.147
     - 0.106
   * - final, global routes
     - 2.508
     - 0.376
     - 1.135
     - 0.229
   * - final, extracted
     - 2.520
     - 0.289
     - 1.087
     - 0.148

Both stay within 5.1 ns and 0.8 ns. On the extracted layout the top's
registers run from 2.231 to 2.450 ns at the slow corner (mean 2.331) and the
partitions' means from 2.310 to 2.464 ns. Sign-off reads 253 ps of clock skew,
99 ps of port skew and 103 ps of clock slew at the top's own registers, and
0.367 and 0.114 ns of hold in ``shift`` at the slow and fast corners.

Hold repair added 712 buffers at the tree (8,600 um2, 1.5% of the cell area)
and 1,235 after global routing (13,136 um2, 2.2%).
