Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition is timed alone, so each of its ports carries a budget for the
part of the path that lies in the top. Budgets count from the mean clock
arrival at the partition's own registers. The top's clock tree is balanced to
the latency of the partition's timing view, so that mean equals the mean at
the top's registers, and a budget is the top's share of the cycle measured from
the same edge.

Every port of the partition but ``clk`` and ``test_mode`` has a buffer of its
own at the band's edge beside its pin: ``sg13g2_buf_1`` at the inputs,
``sg13g2_buf_4`` at the outputs and at ``bb_tx_tdest`` and ``bb_tx_tvalid``,
which carry the ready path. The top's shift gate in front of an input therefore
sees 2.1 fF, or 3.5 fF at ``bb_tx_tdest`` and ``bb_tx_tvalid`` (slow corner), and
the partition's wires from its pins to its logic stay inside its own timing.

The top's shares are estimated on the placed floorplan at the slow corner. A
flop of the top gives its output 0.4 ns after its clock, or 0.9 ns where the
register also drives the read mux at the middle. The shift gate
(``sg13g2_nor2b_1``) takes 0.3 ns beside its pin. The top's placement may stand
it by its source instead, and it then drives the wire to the pin itself, about
1.2 ns for 0.5 mm (0.1 pF). Repair buffers longer nets for slew rather than
speed, because the top meets timing against the partition's view with slack to
spare. Such a net takes about 0.85 ns per mm with its buffers, and the chain of
small buffers that repair leaves on the core reset takes 1.6 ns per mm. An
output's share also counts the setup of the top's flop (0.35 ns, 0.55 ns behind
the round-trip delay's arithmetic) and the clock uncertainty of 0.25 ns.

The register port, the frame timer and the reset synchronizer lie at the middle
of the strip. The west pins of link 0 and link 3 lie 1.7 mm north and south of
it and 0.25 mm east of the strip. A timer net serves all four partitions and
branches near the centroid of its loads, so its branch to link 0 or link 3 can
run 3.8 mm. The reset tree's branch to a partition pin can pass the region's
own loads first, up to 2.5 mm. A link's slices lie within 0.7 mm of the pins
they serve, its management registers within 1.0 mm, and its carrier tables,
which fill the region beside the partition, within 1.2 mm.

Each budget but that of the ready path below leaves at least 0.5 ns over its
estimate, rounded up to the half nanosecond. Where the partition's paths from
the pins have room, it is rounded up further, because the top is placed against
the partition's view and not against these budgets, and its arrivals at the
pins move by some tenths of a nanosecond from one placement to the next.

.. list-table:: Functional budgets (``func`` and ``capture``, ``clk_core``)
   :header-rows: 1

   * - Ports
     - Path in the top
     - Estimate (ns)
     - Input (ns)
     - Output (ns)
   * - ``bb_tx_tdata``, ``bb_tx_tuser``, ``bb_rx_tready``
     - slice flop, shift gate across 0.5 mm, 0.2 mm more
     - 1.8
     - 0.1 to 3.0
     -
   * - ``bb_tx_tdest``, ``bb_tx_tvalid``
     - slice flop, shift gate across 0.5 mm, 0.2 mm more
     - 1.8
     - 0.1 to 2.0
     -
   * - ``bb_rx_tdata``, ``bb_rx_tdest``, ``bb_rx_tuser``, ``bb_rx_tvalid``
     - shift gate across 0.5 mm, 0.2 mm more, slice mux (0.4 ns), setup,
       uncertainty
     - 2.4
     -
     - 0 to 3.0
   * - ``bb_tx_tready``
     - shift gate across 0.5 mm, 0.2 mm more, skid logic (1.0 ns), setup,
       uncertainty
     - 3.0
     -
     - 0 to 3.5
   * - ``cfg_*``
     - table flop, shift gate across 0.5 mm, 0.7 mm more
     - 2.2
     - 0.1 to 3.0
     -
   * - ``mgmt_tx_word``
     - management register (0.9 ns), shift gate across 0.5 mm, 0.5 mm more
     - 2.5
     - 0.1 to 3.5
     -
   * - ``tmr_*``
     - timer flop, 3.8 mm, shift gate beside the pin
     - 3.9
     - 0.3 to 5.0
     -
   * - ``rst_n``
     - synchronizer and test mux (0.5 ns), 2.5 mm of the reset tree
     - 4.5
     - 0.3 to 5.0
     -
   * - ``stat_*``, ``mgmt_rx_word``
     - shift gate across 0.5 mm, 1.5 mm more, read mux (0.6 ns), setup,
       uncertainty (3.7 ns), or shift gate into the arithmetic's fan-out
       (0.8 ns), round-trip delay arithmetic (2.7 ns), setup, uncertainty
       (4.3 ns)
     - 4.3
     -
     - 0 to 5.0
   * - ``link_rx_*``
     - top budget of 4.1 ns, port buffer, shift gate, 15 um
     - 4.4
     - 0 to 5.0
     -
   * - ``link_tx_*``
     - shift gate, port buffer, 15 um, top budget of 4.1 ns, uncertainty
     - 4.7
     -
     - 0 to 5.5
   * - ``scan_in``, ``scan_out``
     - held by the tester outside shift
     -
     - 0 to 6.0
     - 0 to 6.0

``bb_tx_tdest`` and ``bb_tx_tvalid`` reach ``bb_tx_tready`` through the
partition's logic alone, so the two budgets and that logic share one period.
The inputs keep 2.0 ns and the output, which passes the slice's skid logic,
takes 3.5 ns, which leaves the partition 2.4 ns for about 2.0 ns of logic and
port buffers.

The minimum of an input budget is credit for the top's own cells ahead of the
pin, counted from the partition's mean clock arrival at the fast corner. A
strip input leaves a top register and passes a shift gate, and a timer input or
``rst_n`` also the timer's or the reset's buffer tree, before any wire.
Release 1.2's routed top delivered no strip input earlier than 0.147 ns and no
timer input or ``rst_n`` earlier than 0.50 ns, and release 1.3's layout none
earlier than 0.141 ns (``bb_tx_tdata[43]`` of link 0) and 0.387 ns
(``tmr_x[3]`` of link 2). The budgets take 0.1 and 0.3 ns, so the partition does
not pad inputs that the top's cells already delay. They are not a bound that
the top's placement guarantees: the top's sign-off checks hold at every
partition pin against the partition's timing views, which carry each input's
hold requirement, and flat timing of the whole block checks it again. In
capture the resets change only with the clocks stopped, so ``rst_n``'s minimum
binds in ``func`` alone. The link inputs come from the port column across
15 um, and the scan inputs from the tester, so their minimum stays 0. Outputs
need no minimum credit, since a register's clock-to-output delay alone holds
them.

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
top's own registers, the group of two steps. The tester drives and strobes
each group at its own time after the ``clk_test`` edge at the port, within
1 ns: an input driven at ``D`` changes ``D - M`` after the mean arrival, and
an output strobed at ``T`` needs the output delay ``40 - T + M``. ``M`` moves
by more than a stagger step between corners, so the shift constraints take
each corner's own ``M`` from the layout and give that corner the tester's
window less ``M``. The stagger check of release 1.4's run reads ``M`` as
19.418 ns at the slow corner, 12.223 ns at the typical and 8.341 ns at the fast.

.. list-table:: Tester times of the top's scan ports in ``shift`` (``clk_test``, 40 ns)
   :header-rows: 1

   * - Ports
     - Group
     - Drive ``D`` (ns)
     - Strobe ``T`` (ns)
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - link 0, link 1
     - 29 to 31
     - 29 to 31
   * - ``scan_in[19:16]``, ``scan_out[19:16]``
     - top
     - 29 to 31
     - 34 to 36
   * - ``scan_in[11:8]``, ``scan_out[11:8]``
     - link 2
     - 45 to 47
     - 43 to 45
   * - ``scan_in[15:12]``, ``scan_out[15:12]``
     - link 3
     - 45 to 47
     - 47 to 49

Links 2 and 3 are driven 6 ns after an edge for the capture at the next one,
and strobed 4 and 8 ns into the next period. The sign-off configuration
holds the slow corner's windows, taken with ``M`` = 19.3 ns and 0.3 ns inside
them; at a faster corner the constraints widen the window to hold the
configured one, which only adds pessimism there. With the measured 19.418 ns,
each configured input budget lies 0.182 ns inside the tester's window at its
early end and 0.418 ns at its late end, and each output budget 0.418 ns and
0.182 ns. ``M`` may move by 0.182 ns later or 0.418 ns earlier before a budget
leaves the window.

.. list-table:: Top scan-port budgets in ``shift`` in the sign-off configuration (ns)
   :header-rows: 1

   * - Ports
     - Input
     - Output
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 10.0 to 11.4
     - 28.6 to 30.0
   * - ``scan_in[19:16]``, ``scan_out[19:16]``
     - 10.0 to 11.4
     - 23.6 to 25.0
   * - ``scan_in[11:8]``, ``scan_out[11:8]``
     - 26.0 to 27.4
     - 14.6 to 16.0
   * - ``scan_in[15:12]``, ``scan_out[15:12]``
     - 26.0 to 27.4
     - 10.6 to 12.0

The functional ports (``bb_*``, ``link*``, ``reg_*``) are held steady in
shift and are timed from 8.5 to 22.0 ns at the inputs and 13.0 to 26.5 ns at
the outputs, the top group's windows widened.

In ``func`` and ``capture`` the scan ports are held by the tester. They are
timed like the link ports (0 to 4.1 ns), so that no path is left
unconstrained, each against the clock of its chain's flops. The top's last
chain (``scan_in[19]`` to ``scan_out[19]``) holds the register port's flops and
is timed against ``clk_reg``, the other chains against ``clk_core``.

Hierarchical timing margin
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top is laid out and signed off against the partition's routed timing views,
one for each corner, each written from the partition's sign-off extraction at
that corner and without driving cells at the ports. The top's slack may then be
better than flat timing of both levels, with the same Liberty, by at most
0.02 ns at any endpoint of the top and on any path through a partition input.

The remainder comes from splitting each boundary net at the partition's pin.
The view's clock-to-output tables take the top's net as a lumped load, without
the shielding of its resistance, so early arrivals come a few picoseconds late.
The top sees the partition's clock and input pins as lumped capacitances, which
moves its own tree by a few picoseconds, and the reference register of a port
budget, taken nearest the mean clock arrival, can differ between the two
analyses. The largest remainder measured was 0.018 ns (hold at the slow corner,
at ``link2_tx_data[14]``, ``runs/flat_vs_hierarchy.rst``), and the margin is
that figure rounded up. ``make flat-hierarchy`` compares every such slack in
``func`` at the slow, typical and fast corners and in ``capture`` and ``shift``
at the slow and fast corners.

One kind of path lies outside the margin. A view's arcs count from its clock
pin, so a setup arc takes the partition's clock insertion in. A bound that
ignores clock latency, as the resets' assertion bound of 8 ns does, then meets
the arc without that insertion: through ``u_link*/rst_n`` in ``capture`` and
``shift``, where the test mux passes ``rst_core_n`` straight to the partitions,
the top's own analysis reads such a path better than flat timing by about the
partition's insertion, 1.18 to 1.19 ns at the slow corner in release 1.4's
run. These paths are listed and
not compared; flat timing bounds them (``make flat-timing``), with 2.14 ns at
least at the slow corner on the release 1.0 layouts
(``runs/flat_vs_hierarchy.rst``). In ``func`` the
partitions' resets come from the top's synchronizer, a clocked path that the
views time like any other.
