Partition port budgets at the placed top
========================================

The top meets timing against the partition's slow view with 1.31 ns to spare,
but the view holds the partition's own slack, so the top can take more of a
path than the port budgets give it. Each pin's arrival (inputs) or the top's
share from the pin to its capture, setup and margins included (outputs), was
read from the placed top in the functional mode, at the slow corner with the
layout's estimated wires (ns, worst pin of each group):

.. list-table::
   :header-rows: 1

   * - Pins
     - Budget
     - Committed flow, worst link
     - Link 0
     - Link 1
     - Link 2
     - Link 3
   * - ``bb_tx_*`` in
     - 2.0
     - 2.17
     - 1.53
     - 1.62
     - 2.25
     - 1.48
   * - ``bb_rx_tready`` in
     - 2.0
     - 1.56
     - 1.42
     - 1.33
     - 1.28
     - 1.22
   * - ``cfg_*`` in
     - 2.0
     - 5.32
     - 1.55
     - 1.62
     - 1.46
     - 2.09
   * - ``mgmt_tx_word`` in
     - 2.0
     - 3.23
     - 2.45
     - 1.93
     - 1.86
     - 2.47
   * - ``tmr_*`` in
     - 3.0
     - 4.52
     - 3.75
     - 3.81
     - 2.74
     - 3.97
   * - ``rst_n`` in
     - 3.0
     - 3.27
     - 2.60
     - 1.78
     - 1.42
     - 2.43
   * - ``link_rx_*`` in
     - 4.6
     - 5.19
     - 5.09
     - 5.09
     - 5.09
     - 5.09
   * - ``bb_rx_tdata`` out
     - 2.0
     - 2.59
     - 1.75
     - 2.54
     - 2.06
     - 1.74
   * - ``bb_rx_tvalid`` out
     - 2.0
     - 2.31
     - 1.89
     - 2.10
     - 2.03
     - 1.77
   * - ``bb_tx_tready`` out
     - 2.0
     - 1.95
     - 1.60
     - 2.01
     - 2.17
     - 1.55
   * - ``stat_*`` out
     - 2.0
     - 5.27
     - 4.06
     - 4.28
     - 4.38
     - 4.03
   * - ``mgmt_rx_word`` out
     - 2.0
     - 3.51
     - 3.78
     - 3.54
     - 2.42
     - 3.23
   * - ``link_tx_*`` out
     - 4.6
     - 5.63
     - 4.78
     - 4.78
     - 4.79
     - 4.78

In the committed flow the tables of a link could stand beside another link,
and ``cfg_*`` pins were reached up to 5.32 ns after the clock. With the regions
every ``cfg_*`` pin is within 0.1 ns of its budget, and every ``rst_n`` pin
within it.

The link ports now stand on the east edge level with the partition pin that
each serves, so that port, shift gate and pin lie on one horizontal wire
across the column. The column path still takes 1.0 ns (``link_rx_*``) where the
budget gives 0.5 ns, because the partition's pins are heavy: the slow view
gives ``link_rx_data`` up to 0.155 pF, ``tmr_*`` 0.155 pF, ``mgmt_tx_word``
0.206 pF and ``link_tx_data`` 0.118 pF, the partition's own wire from its edge
to its first cell. The top's ``sg13g2_nor2b_1`` shift gates, which stay as the
RTL has them, cannot drive that, so repair adds a ``sg13g2_buf_1`` that takes
0.8 ns:

.. code-block:: text

   1    0.004    0.082    0.156    4.264 ^ g_link[0].u_gate_link_rx.g_bit[17].u_cell/Y (sg13g2_nor2b_1)
   1    0.156    0.979    0.822    5.087 ^ load_slew468/X (sg13g2_buf_1)
                 0.979    0.005    5.092 ^ u_link0/link_rx_data[17] (iqf_link)

The same loads, and repair's sizing against the view's slack, give the timer
3.75 to 3.97 ns at links 0, 1 and 3. A buffer at each of the partition's ports,
at its edge, would bring the pins to a few femtofarads.

Two output groups exceed their budget by the RTL's structure. ``stat_*`` feeds
the event counters' increment and the round-trip delay's product
``rx_bfn x 22 + rx_hfn`` before the first register of the top
(``u_link2/stat_rx_hfn[1]`` through the gate, two ``xor2`` and a ``nand2`` into
``g_link[2].u_rtd.rx_h_q[2]``), and
``mgmt_rx_word`` goes straight to the register read mux at the middle
(``u_link0/mgmt_rx_word[12]`` to ``u_reg_port.status_word[12]``, 1,900 um).
Both meet the clock against the view, since the partition's outputs come from
registers, but a budget of 2.0 ns needs a top register beside each link that
takes these outputs first.

Not checked: the scan ports in shift, hold, and the functional and capture
modes' own exceptions. In those two modes the placed top shows -4.89 ns at
``scan_out[19]`` and -4.59 ns at ``u_reg_port.reg_rdata[27]/SCD``, both scan
data between ``clk_reg`` and ``clk_core``, which the layout constraints cut and
the functional and capture constraints do not.
