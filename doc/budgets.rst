Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition is timed alone, so each of its ports carries a budget for the
part of the path that lies in the top. Budgets count from the mean clock
arrival at the partition's own registers. The top's clock tree is balanced to
the latency of the partition's timing view, so that mean equals the mean at
the top's registers, and a budget is the top's share of the cycle measured from
the same edge.

The shares come from the floorplan and from the slow-corner Liberty of the
kit. A flop of the top (``sg13g2_dfrbpq_1``) gives its output 0.24 ns after its
clock. The shift gate (``sg13g2_nor2b_1``) takes 0.3 ns into a short wire and
0.6 ns into 50 fF, about 300 um of wire. A buffered wire takes about 0.25 ns
for each 300 um.

.. list-table:: Functional budgets (``func`` and ``capture``, ``clk_core``)
   :header-rows: 1

   * - Ports
     - Source or destination in the top
     - Path in the top
     - Input (ns)
     - Output (ns)
   * - ``bb_tx_*``, ``bb_rx_*``
     - baseband slice beside the partition
     - flop, shift gate, up to 300 um
     - 0 to 2.0
     - 0 to 2.0
   * - ``cfg_*``, ``mgmt_tx_word``
     - carrier tables and registers beside the partition
     - flop, shift gate, up to 300 um
     - 0 to 2.0
     -
   * - ``stat_*``, ``mgmt_rx_word``
     - counters and registers beside the partition
     - shift gate, up to 300 um, setup
     -
     - 0 to 2.0
   * - ``tmr_*``, ``rst_n``
     - frame timer and reset synchronizer at the middle of the strip
     - flop, shift gate, up to 1,900 um
     - 0 to 3.0
     -
   * - ``link_rx_*``, ``link_tx_*``
     - top ports at the east edge
     - top budget of 4.1 ns, port buffer, shift gate, 15 um
     - 0 to 4.6
     - 0 to 4.6
   * - ``scan_in``, ``scan_out``
     - top ports at the west edge
     - held by the tester outside shift
     - 0 to 6.0
     - 0 to 6.0

The top's paths to the baseband and control ports take about 1.1 ns, so 2.0 ns
leaves 0.9 ns for detours around the partition's corner. The timer and the
reset synchronizer serve all four partitions from the middle of the strip, and
link 0 and link 3 lie up to 1,900 um away, which takes about 2.2 ns. The link
ports add 0.5 ns to the top's own budget of 4.1 ns. The minimum of every
budget is 0, because the partition must hold its inputs without credit for the
top's wires.

In ``shift`` the partition's clock is ``clk_test`` after the stagger of its
group, so its registers capture ``L`` after the edge at the top's port. For a
group of ``s`` steps ``L`` runs from ``3.5s + 1`` ns (fast corner) to
``9.3s + 2.5`` ns (slow corner), as the Test protocol gives it. The tester's
drive time ``D`` and strobe time ``T`` of each group are counted from the same
edge, and the top's wires between the scan ports and the partition take ``d``
of 0.3 to 2 ns. Link 2 and link 3 are driven 6 ns after the next edge, which is
``D = 46`` ns for the edge that their data is timed from, and strobed at
``T = 44`` and 48 ns. Against the partition's own clock an input changes
``D + d - L`` after the edge, and an output needs the output delay
``40 - T + L + d``.

.. list-table:: Shift windows of the partition's scan ports (ns)
   :header-rows: 1

   * - Group
     - Steps
     - ``D``
     - ``T``
     - Input
     - Output
   * - link 0
     - 0
     - 30
     - 30
     - 27.8 to 31.0
     - 11.3 to 14.5
   * - link 1
     - 1
     - 30
     - 30
     - 18.5 to 27.5
     - 14.8 to 23.8
   * - link 2
     - 3
     - 46
     - 44
     - 15.9 to 36.5
     - 7.8 to 28.4
   * - link 3
     - 4
     - 46
     - 48
     - 6.6 to 33.0
     - 7.3 to 33.7

The partition is hardened once, so its budget covers every group.

.. list-table:: Shift budgets of the partition (``clk_test``, 40 ns)
   :header-rows: 1

   * - Ports
     - Input (ns)
     - Output (ns)
   * - ``scan_in``, ``scan_out``
     - 6.0 to 37.0
     - 7.0 to 34.0
   * - functional ports
     - 2.0 to 16.0
     - 2.0 to 16.0

Functional ports are held by the tester or forced by the top's shift gates in
this mode. They are still timed, so that no path is left unconstrained, and
share the cycle equally, because some outputs (``bb_tx_tready``) follow inputs
through logic alone.

Top shift budgets
~~~~~~~~~~~~~~~~~

At the top, budgets count from the mean arrival ``M`` of ``clk_test`` at the
top's own registers, the group of two steps, so ``M`` is 8 ns at the fast
corner and 21.1 ns at the slow corner. An input driven at ``D`` changes
``D - M`` after the mean arrival, and an output strobed at ``T`` needs the
output delay ``40 - T + M``. The bounds below round these outward.

.. list-table:: Top ports in ``shift`` (``clk_test``, 40 ns)
   :header-rows: 1

   * - Ports
     - Group
     - Input (ns)
     - Output (ns)
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - link 0, link 1
     - 8.5 to 22.0
     - 18.0 to 31.5
   * - ``scan_in[19:16]``, ``scan_out[19:16]``
     - top
     - 8.5 to 22.0
     - 13.0 to 26.5
   * - ``scan_in[11:8]``, ``scan_out[11:8]``
     - link 2
     - 24.5 to 38.0
     - 4.0 to 17.5
   * - ``scan_in[15:12]``, ``scan_out[15:12]``
     - link 3
     - 24.5 to 38.0
     - 0.0 to 13.5
   * - ``bb_*``, ``link*``, ``reg_*``
     -
     - 8.5 to 22.0
     - 13.0 to 26.5

The functional ports are held steady in shift and take the top group's
windows.

In ``func`` and ``capture`` the scan ports are held by the tester. They are
timed like the link ports (0 to 4.1 ns against ``clk_core``), so that no path
is left unconstrained.
