Partition port budgets at the placed top
========================================

Each pin's arrival (inputs) or the top's share from the pin to its capture,
setup and clock uncertainty included (outputs), was read from the placed top in
the functional mode, at the slow corner with the layout's estimated wires. The
share of an output counts the 0.25 ns uncertainty that the partition's own
constraint already holds, so it overstates the top's part by that much.

Cause
-----

Two things broke the budgets. The partition's pins were heavy, since each was
the partition's own wire from its edge to its first cell: the slow view gave
``link_rx_data`` up to 0.155 pF, ``tmr_*`` 0.155 pF and ``mgmt_tx_word``
0.206 pF. The top's ``sg13g2_nor2b_1`` shift gates, which are the last cell
before each pin by design and stay as the RTL has them, cannot drive that, so
repair added a ``sg13g2_buf_1`` that took 0.8 ns:

.. code-block:: text

   1    0.004    0.082    0.156    4.264 ^ g_link[0].u_gate_link_rx.g_bit[17].u_cell/Y (sg13g2_nor2b_1)
   1    0.156    0.979    0.822    5.087 ^ load_slew468/X (sg13g2_buf_1)
                 0.979    0.005    5.092 ^ u_link0/link_rx_data[17] (iqf_link)

The other budgets were set for paths that the floorplan does not give: the
timer reaches link 0 and link 3 from the middle of the 4.5 mm strip, and the
status outputs pass the round-trip delay's arithmetic or run to the read mux at
the middle before their first register. The top is placed against the
partition's view, in which all these paths have slack, so repair leaves them as
they come.

Fix
---

The partition's place step puts a ``sg13g2_buf_4`` on each of its 1,283 ports
(all but ``clk`` and the unread ``test_mode``), ahead of the dont-touch of the
hand-placed cells, which would keep it off ``scan_en``. The timed placement
pulled the buffers up to 0.9 mm towards their loads, so they are set back at
the core's edge level with their pins after it, and repair, which they are
dont-touch for, leaves them there. After legalization the farthest stands 30 um from its pin, and the heaviest
port net is 0.016 pF (it was 0.247 pF, at ``scan_out[3]``). The column path now
holds the shift gate alone:

.. code-block:: text

   1    0.004    0.034    0.005    4.105 ^ link0_rx_data[13] (in)
   1    0.006    0.097    0.167    4.272 ^ g_link[0].u_gate_link_rx.g_bit[13].u_cell/Y (sg13g2_nor2b_1)
                 0.097    0.000    4.272 ^ u_link0/link_rx_data[13] (iqf_link)

With the buffers alone and the old budgets, ``link_rx_*`` fell to 4.31 ns and
``link_tx_*`` to 4.60 ns, but ``tmr_*`` (3.64 ns), ``rst_n`` (3.14 ns),
``mgmt_tx_word`` (2.50 ns) and the status outputs (4.40 ns) still broke them.
The budgets were therefore derived again from the placed floorplan, as the
specification's section on partition port budgets gives them. The longest timer
path still runs 3.8 mm, because the timer's synthesized inverters stand near
the loads of link 2 and link 3 and the branch to link 0 turns back north:

.. code-block:: text

   5    0.194    0.500    0.501    0.966 v _14882_/Y (sg13g2_inv_2)
   3    0.012    0.193    0.417    1.382 ^ _14883_/Y (sg13g2_inv_1)
   3    0.251    0.329    0.366    1.748 ^ load_slew1598/X (sg13g2_buf_4)
   2    0.166    0.527    0.981    2.728 ^ load_slew1599/X (sg13g2_buf_2)
   1    0.010    0.153    0.537    3.266 ^ g_link[0].u_gate_tmr.g_bit[16].u_cell/Y (sg13g2_nor2b_1)
   1    0.102    0.647    0.585    3.851 ^ load_slew1678/X (sg13g2_buf_1)
                 0.656    0.064    3.916 ^ u_link0/tmr_hfn[2] (iqf_link)

Synthesis reads the partition's budgets too. With the new ones the
partition's netlist came out 1,083 um2 smaller (20,359 cells, 433,899 um2), so
the floorplan step derived a band one row lower: the partition is now
1,446.24 x 1,092.42 um and the top 1,712.16 x 4,513.32 um, with a strip of
230.40 um. The port buffers add 18,600 um2 to the placed partition, whose
utilization is 49.1% against the target of 48%.

Arrivals
--------

Before is the committed flow (worst of the four links), after is the flow with
the port buffers and the new budgets, both placed from synthesis through the
top (ns):

.. list-table::
   :header-rows: 1

   * - Pins
     - Budget before
     - Before
     - Budget after
     - Link 0
     - Link 1
     - Link 2
     - Link 3
     - Spare
   * - ``bb_tx_tdata``, ``bb_tx_tuser`` in
     - 2.0
     - 2.25
     - 3.0
     - 0.85
     - 0.97
     - 1.83
     - 0.81
     - 1.17
   * - ``bb_tx_tdest``, ``bb_tx_tvalid`` in
     - 2.0
     - 2.25
     - 2.0
     - 0.78
     - 0.90
     - 1.25
     - 0.83
     - 0.75
   * - ``bb_rx_tready`` in
     - 2.0
     - 1.42
     - 3.0
     - 0.66
     - 1.48
     - 0.82
     - 0.81
     - 1.52
   * - ``cfg_*`` in
     - 2.0
     - 2.09
     - 3.0
     - 1.37
     - 1.18
     - 1.21
     - 1.77
     - 1.23
   * - ``mgmt_tx_word`` in
     - 2.0
     - 2.47
     - 3.5
     - 2.51
     - 1.28
     - 1.23
     - 1.97
     - 0.99
   * - ``tmr_*`` in
     - 3.0
     - 3.97
     - 5.0
     - 3.92
     - 3.54
     - 3.06
     - 3.32
     - 1.08
   * - ``rst_n`` in
     - 3.0
     - 2.60
     - 5.0
     - 3.34
     - 1.94
     - 1.30
     - 2.26
     - 1.66
   * - ``link_rx_*`` in
     - 4.6
     - 5.09
     - 5.0
     - 4.30
     - 4.31
     - 4.30
     - 4.30
     - 0.69
   * - ``bb_rx_tdata`` out
     - 2.0
     - 2.54
     - 3.0
     - 1.57
     - 2.37
     - 1.78
     - 1.53
     - 0.63
   * - ``bb_rx_tvalid`` out
     - 2.0
     - 2.10
     - 3.0
     - 1.59
     - 1.94
     - 1.90
     - 1.57
     - 1.06
   * - ``bb_rx_tdest``, ``bb_rx_tuser`` out
     - 2.0
     -
     - 3.0
     - 1.47
     - 2.19
     - 1.71
     - 1.47
     - 0.81
   * - ``bb_tx_tready`` out
     - 2.0
     - 2.17
     - 3.5
     - 1.70
     - 1.83
     - 2.46
     - 1.45
     - 1.04
   * - ``stat_*`` out
     - 2.0
     - 4.38
     - 5.0
     - 4.05
     - 4.04
     - 4.27
     - 4.03
     - 0.73
   * - ``mgmt_rx_word`` out
     - 2.0
     - 3.78
     - 5.0
     - 3.81
     - 3.49
     - 2.48
     - 3.04
     - 1.19
   * - ``link_tx_*`` out
     - 4.6
     - 4.79
     - 5.5
     - 4.59
     - 4.59
     - 4.59
     - 4.60
     - 0.90

The committed flow measured ``bb_tx_*`` as one group, and left ``bb_rx_tdest``
and ``bb_rx_tuser`` out. Over six placements of the flow while the budgets were
settled, the worst arrival of a group moved by up to 0.5 ns (``rst_n`` of
link 1 from 1.66 to 4.07 ns, when repair hung that pin behind the region's own
reset loads), which is why the budgets keep more than 0.5 ns where the
partition has room.

Partition
---------

The partition was placed again with the new budgets in its layout constraints.
Worst setup slack of its port paths in ``func`` (ns):

.. list-table::
   :header-rows: 1

   * - Ports
     - Slack before (old budgets)
     - Slack after (new budgets)
   * - ``bb_tx_tdest``, ``bb_tx_tvalid`` to ``bb_tx_tready``
     - 1.89
     - 0.84
   * - ``bb_tx_tdata``, ``bb_tx_tuser`` in
     -
     - 2.00
   * - ``bb_rx_tready`` in
     - 2.56
     - 1.77
   * - ``cfg_*`` in
     - 2.07
     - 1.09
   * - ``mgmt_tx_word`` in
     - 3.69
     - 2.28
   * - ``tmr_*`` in
     - 2.59
     - 1.14
   * - ``rst_n`` in (recovery)
     - 1.09
     - 0.73
   * - ``link_rx_*`` in
     - 2.57
     - 2.07
   * - ``bb_rx_*`` out
     - 4.40
     - 3.49
   * - ``stat_*`` out
     - 4.81
     - 1.46
   * - ``mgmt_rx_word`` out
     - 5.07
     - 1.71
   * - ``link_tx_*`` out
     - 2.36
     - 1.39
   * - ``scan_in``, ``scan_out`` (6.0 ns, unchanged)
     - 0.93
     - 0.73

Placed timing of both levels, slow corner, estimated wires, ideal clocks, each
mode's constraints read in a session of its own (ns):

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Worst setup before
     - Worst setup after
     - TNS after
     - Worst hold after
   * - ``iqf_link``
     - ``func``
     - 0.93
     - 0.73
     - 0.00
     - -0.66
   * - ``iqf_link``
     - ``capture``
     - 0.93
     - 0.73
     - 0.00
     - -0.66
   * - ``iqf_link``
     - ``shift``
     -
     - 1.69
     - 0.00
     - 0.39
   * - ``iqf_top``
     - ``func``
     - -4.89
     - 1.18
     - 0.00
     - 0.20
   * - ``iqf_top``
     - ``capture``
     - -4.89
     - 1.18
     - 0.00
     - 0.20
   * - ``iqf_top``
     - ``shift``
     -
     - 0.58
     - 0.00
     - 0.48

The partition's hold misses are on the SRAMs' data inputs and wait for the
clock tree, as before. The top's layout constraints give 0.81 ns, on
``scan_en`` into ``u_link2/bb_tx_tdest[0]``, a path that the mode constraints
hold constant.

Scan ports of the register chain
--------------------------------

In ``func`` and ``capture`` the placed top missed by 4.89 ns at
``scan_out[19]`` and by 4.59 ns at ``u_reg_port.reg_rdata[27]/SCD``. The kit's
``sg13g2_sdfrbpq_1`` has no condition on the setup and hold checks of ``SCD``,
only on its ``CLK`` to ``Q`` arcs (``when: SCE`` and ``when: !SCE``).
``report_disabled_edges`` under ``scan_en = 0`` lists the ``SCE``-conditioned
arc and the checks on ``SCE`` of every scan flop, and no edge on ``SCD``, so the
paths into ``SCD`` stay timed in both modes. No chain joined the two domains:
the stitching had put the 86 flops of ``clk_reg`` alone on chain 19. The
failing paths ran between those flops and the chain's own scan ports, which the
constraints timed against ``clk_core``:

.. code-block:: text

   Startpoint: scan_in[19] (input port clocked by clk_core)
   Endpoint: u_reg_port.reg_rdata[27]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_reg)
   Startpoint: u_reg_port.hold_wdata[29]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_reg)
   Endpoint: scan_out[19] (output port clocked by clk_core)

The stitching now names the clock of each of the top's chains, and stops if a
domain's flops have no chain of their own. ``scan_in[19]`` and ``scan_out[19]``
are timed against ``clk_reg`` with the same 0 to 4.1 ns as the other scan ports,
which needs no exception. The layout constraints' four false paths on scan
data between the two clocks and on the register chain's ports matched nothing
or cut these paths, and are gone. Both paths now meet by 15.3 and 15.1 ns, and
hold by 0.20 and 0.42 ns.

The sign-off's early run passes on the synthesized top and on the placed top,
with the chains stitched (sdc, constrained and exceptions, 24 exceptions as
before).

Not checked
-----------

Timing after the clock tree and routing, hold at the fast corner, the fast and
typical views against the new layout beyond their generation, and the scan
ports' windows in ``shift`` at the top. The budgets are not constraints of the
top, so a later placement of the top can move its arrivals again. The top's
core reset still reaches link 0 through 17 ``sg13g2_buf_2`` (3.3 ns for
2.0 mm).
