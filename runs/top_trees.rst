Trees of the core reset and scan_en
===================================

With the regions in place, the top missed only at the partitions' ``rst_n``
pins. The synchronized core reset drives 4,286 reset pins of the strip and the
four ``rst_n`` pins on one net, which synthesis buffered with one
``sg13g2_buf_2``. Repair strings such a net on a chain along the strip, each
buffer driving a few flops and the next buffer, so the far pins sit behind the
whole chain:

.. code-block:: text

   Startpoint: u_core_reset_sync.stage2$_DFF_PN0_
   Endpoint: u_link0 (rising edge-triggered flip-flop clocked by clk_core)
   30 buffers         4.432   data arrival time
                     -3.727   library setup time
                     -0.268   slack (VIOLATED)

``scan_en`` reaches the scan flops, 5,064 shift gates, the clock gates and
the partitions' pins the same way, through synthesis's tree of
``sg13g2_buf_2``, and the column's gates hung on chains that crossed the
partitions.

The place stage now builds both trees before the first repair
(``flow/iqf_top/trees.tcl``). The loads are taken by region, and each region's
loads by bands 150 um high; each band gets a ``sg13g2_buf_16`` at the centre
of its loads, each region one that drives its bands, and each partition pin one
in the strip beside it. In the column the region's buffer stands at the channel
nearest the middle, driven straight through that channel by a buffer at the
strip's edge, and the net between them is kept from repair. Repair then builds
only the trees below the bands and the repeaters of the trunks. Synthesis's
buffers under ``scan_en`` and above the reset net go first, so that both trees
start at the middle.

The first run kept the synthesized buffer above the reset net. It joined the
region of link 3 by the vote of its loads and stood 920 um south of the
middle, so the trunk to ``u_link0/rst_n`` went south and back (3.71 ns, +0.45 ns
against the view). With the buffer removed, the test mux of the reset drives
the tree from the middle. On the final floorplan the kept buffer happened to
land near the middle, and gave 1.82 ns at ``u_link0/rst_n`` against 2.60 ns
without it; the removal is kept, since it does not depend on where the buffer
lands. A buffer beside the root, driving the first level, gave 2.75 ns and was
not kept.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - Worst setup slack (ns)
     - ``u_link0/rst_n`` (ns)
     - Recovery slack (ns)
   * - regions
     - -0.27
     - -0.27
     - 4.43
     - 1.73
   * - trees, synthesized root buffer kept
     - 0.00
     - 1.09
     - 1.82
     - 3.45
   * - trees, root at the test mux
     - 0.00
     - 1.31
     - 2.60
     - 3.19

The reset's trunk to link 0 has 14 repeaters over 1,760 um (0.15 ns each),
denser than the 0.25 ns for 300 um of the port budgets, which repair's slew
limit sets. The arrivals at the four ``rst_n`` pins are 2.60, 1.78, 1.42 and
2.43 ns, within their budget of 3.0 ns. Recovery and removal behind the clock
tree, and hold, are not checked here.
