Timing views of the partition
=============================

The partition had one timing view, ``iqf_link.lib``, written at the slow
corner, while the top's sign-off configuration names one view for each corner
(``iqf_link_slow.lib``, ``iqf_link_typ.lib``, ``iqf_link_fast.lib``). A session
that loads several corners gives every view the slow corner's clock-to-output,
which hides hold misses at the top.

``flow/iqf_link/views.tcl`` now takes the corner from ``LAYOUT_CORNER``, reads
that corner's Liberty of the cells and of the SRAM, and writes the view of that
corner alone; ``tools/layout.mk`` runs it once for each corner, each in a
session of its own, and the slow session writes the LEF as well. The
constraints are read with ``set_driving_cell`` made a no-op, as before, so that
no arc counts the ports' driving cell. The fast view takes the SRAM's
``fast_1p32V_m55C`` Liberty, since the SRAM has no view at -40 C.

The clock-to-output of ``link_tx_data[0]`` at the smallest load of its table
shows that each view holds its own corner:

.. list-table::
   :header-rows: 1

   * - View
     - Library
     - ``nom_temperature``
     - ``clk`` to ``link_tx_data[0]`` (ns)
   * - slow
     - ``iqf_link_slow``
     - 125
     - 0.305
   * - typical
     - ``iqf_link_typ``
     - 25
     - 0.191
   * - fast
     - ``iqf_link_fast``
     - -40
     - 0.130

The three sessions take 8 s together. The top's placement reads the slow view;
the committed top flow gave the same figures with it as with the old view
(-1.54 ns, -8.22 ns). With the views present, the top's early sign-off run
judges the paths into the partitions too, and passes (26 of 26 items in
``constrained``). The views are written from the placed partition, before its
clock tree, so its clock pin still carries every register's clock load
(5.33 pF).
