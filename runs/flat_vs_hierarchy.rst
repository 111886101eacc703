Flat timing against the top's sign-off
======================================

The top's sign-off run of the freeze (``build/signoff/iqf_top``, report of
00:41 on the routed partition's views of 22:35) reads setup +0.426 ns and hold
+0.123 ns in ``func``, while ``make flat-timing`` on the same two layouts reads
+0.302 ns and +0.062 ns. The worst setup path is the same in both,
``u_carrier_config.state[0]`` to ``u_carrier_config.read_entry[28]``, and it
passes no partition. Two causes were found, and only the second lies in the
partition's views.

Standard-cell Liberty
---------------------

Sign-off times the standard cells by the flow platform's copy of the kit's
Liberty (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3), while
synthesis, layout, the partition's views and flat timing read the kit's own
(``libs.ref``, revision 0.1.4). The delay tables of the two revisions agree
within 0.2%, but 0.1.4 gives each input's capacitance as a range, up to about
11% above the single value of 0.1.3, and the timer takes its upper end for late
arrivals and its lower end for early ones. This accounts for the whole gap on
the paths that stay in the top: with the kit's Liberty, a session of the top on
the same views reads +0.302 ns on the worst setup path, and flat timing with the
platform's Liberty reads +0.426 ns. At the fast corner the top's worst hold,
``den_field[6]`` to ``den_field[4]/SCD``, is +0.1045 ns with the kit's Liberty
and +0.1231 ns with the platform's, in either session. The flat hold of
+0.062 ns lies inside each partition, at ``u_tx_bank1.u_macro/B_ADDR[6]``,
where the top's run does not look, and it reads +0.082 ns with the platform's
Liberty, which is the partition's own sign-off figure.

The sign-off configurations named no Liberty, so they took the platform's
copy. They now name the kit's Liberty at every corner (``[[corner]]`` in
``signoff/iqf_link.toml`` and ``signoff/iqf_top.toml``), so that sign-off, flat
timing, synthesis and layout read one revision, the later and the more
pessimistic one.

Parasitics of the routed views
------------------------------

With one Liberty in both sessions, the paths that cross a partition pin still
parted. ``flow/iqf_link/views_routed.tcl`` read the flow's own extraction
(``final.spef``) into the view of every corner. That extraction is nominal and
uses the platform's rules, while sign-off and flat timing read the sign-off
extraction, which scales capacitance by 1.12 at the slow corner and by 0.88 at
the fast corner. Over the partition's nets above 10 fF the flow's extraction
has 3% more capacitance than the sign-off's typical one, so the slow view had
about 8% too little wire capacitance and the fast view about 17% too much. The
slow view was up to 0.18 ns optimistic in setup, and the fast view up to
0.05 ns in hold.

Derates, driving cells and the clock latency inside the partition were
compared too and are consistent. The views' clock-to-output arcs carry no
derate, and the top applies its 5% cell derate to the whole macro arc, as flat
timing does to every cell and wire on the way. The setup and hold arcs carry
the partition's derates, and the top sets no check derate, so they are not
derated twice. A slow view written with the derates at 1.0 had the same
clock-to-output tables and different check tables. The views are written
without the ports' driving cell, and their tables are indexed by the input
slew that the top supplies. Clock reconvergence credit at the top ends in the
top's tree for every path that crosses a pin, in both sessions.

Each view now reads the sign-off extraction of its own corner
(``LAYOUT_VIEW_RC``, by default ``build/iqf_link/extract/parasitics``) and
stops when that file is missing or older than ``final.odb``. The views after
the change were written with ``LAYOUT_VIEW_RC`` set to
``build/flatsta/iqf_link/parasitics``.

Paths before and after
----------------------

Slacks in ns, ``func``. The views columns are sessions of the top on the
partition's views with the kit's Liberty, before and after the change of the
views, and the flat column is flat timing with the kit's Liberty.

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - Flat
     - Top's sign-off run
     - Views before
     - Views after
   * - ``state[0]`` to ``read_entry[28]``, top only
     - setup, slow
     - 0.302
     - 0.426
     - 0.302
     - 0.302
   * - ``u_link2/bb_tx_tready`` to ``u_bb_tx_slice2.s_ready``
     - setup, slow
     - 2.029
     - 2.277
     - 2.198
     - 2.015
   * - top to ``u_link0/cfg_tx_table[427]``, flat to ``ring_clear[7]``
     - setup, slow
     - 3.556
     - 3.791
     - 3.738
     - 3.563
   * - top to ``u_link0/mgmt_tx_word[30]``, flat to ``link_tx_data[30]``
     - hold, fast
     - 1.182
     - 1.262
     - 1.232
     - 1.179
   * - ``u_link0`` to ``link0_tx_data[29]``
     - hold, fast
     - 0.359
     - 0.370
     - 0.388
     - 0.364
   * - ``den_field[6]`` to ``den_field[4]/SCD``, top only
     - hold, fast
     - 0.1045
     - 0.1231
     - 0.1045
     - 0.1045

The comparison over every endpoint of the top and through every input of the
four partitions (36,677 slacks at each corner) reads, with a margin of
0.02 ns:

.. code-block:: text

   views before:
   flat hierarchy func slow: FAIL (margin 0.02 ns): 36677 compared, 2475 optimistic, 0 unmatched;
     setup +0.1816 ns at u_link3/cfg_tx_table[427] (views 3.6028, flat 3.4211); hold +0.0096 ns at bb_rx3_tvalid
   flat hierarchy func fast: FAIL (margin 0.02 ns): 36677 compared, 332 optimistic, 0 unmatched;
     setup +0.0056 ns at scan_out[9]; hold +0.0515 ns at u_link2/mgmt_tx_word[30] (views 0.8893, flat 0.8378)
   views after:
   flat hierarchy func slow: PASS (margin 0.02 ns): 36677 compared, 0 optimistic, 0 unmatched;
     setup +0.0074 ns at bb_rx2_tdata[46] (views 3.7292, flat 3.7217); hold +0.0178 ns at link2_tx_data[14] (views 0.9211, flat 0.9032)
   flat hierarchy func fast: PASS (margin 0.02 ns): 36677 compared, 0 optimistic, 0 unmatched;
     setup +0.0016 ns at scan_out[18]; hold +0.0058 ns at link0_tx_data[14] (views 0.4122, flat 0.4065)

The remainder
-------------

What is left after the change comes from splitting each boundary net at the
partition's pin. The view's clock-to-output tables take the top's net as a
lumped load, without the shielding of its resistance, so early arrivals at the
top come late. The top sees the partition's clock pin and inputs as lumped
capacitances, which moves its own tree by a few picoseconds. The port budgets'
reference register, which ``at_mean_arrival`` picks nearest the mean arrival,
can be a different register in the two sessions, since their arrivals differ by
picoseconds. At ``link2_tx_data[14]`` (hold, slow) the arrival is 8 ps later and
the reference 10 ps earlier through the views, which gives the largest
remainder, 0.018 ns. The margin of 0.02 ns is that figure rounded up.

Runs and files
--------------

All sessions ran in OpenSTA 3.1.0 (``sta``) with 4 threads in
``build/h1_flat``, on copies taken before the layouts were rebuilt: the
partition's ``final.odb``, ``final.spef`` and routed views of 22:35, the
partition's sign-off extraction and netlist in ``build/flatsta/iqf_link`` of
22:40, and the top's netlist and extraction of the sign-off run of 00:41. Flat
timing was reproduced first (+0.302 ns, as in ``build/flatsta/timing``), and the
top's session with the platform's Liberty gave +0.4256 ns and +0.1231 ns, the
sign-off figures. The views were written by ``flow/iqf_link/views_routed.tcl``
through ``tools/layout_stage.tcl``, 4 s a corner. ``scripts/flat_hierarchy.tcl``
took 16 minutes for a flat session and 4 minutes for a session on the views.
The flat tables came from a state of the script that made the two searches in
the other order, which does not change a slack.

The check fails on bad input: with the placed partition's views it reads
``FAIL (margin 0.02 ns): 36677 compared, 4797 optimistic``, and with one line
taken out of the flat table ``1 unmatched``.

Not checked
-----------

- The modes ``capture`` and ``shift``, the typical corner, and the
  non-binding side through the partitions' inputs (hold at slow, setup at
  fast). The top's endpoints were compared on both sides at both corners.
- ``make flat-hierarchy`` and ``make flat-hierarchy-negative`` themselves,
  since their inputs in ``build/flatsta`` were being rebuilt. Their sessions
  were run by hand with the same settings.
- The views against the top's new layout, and the views written through the
  make rules, which must first run the sign-off extraction of the partition.
- The sign-off runs of either level with the kit's Liberty.

Capture, shift and the typical corner
-------------------------------------

``make flat-hierarchy`` then compared ``func`` at the slow and fast corners
only. It was run in the other modes on the release 1.0 layouts (the fresh
clone of f35c69b, layouts and views of its ``make signoff``), with
``HIERARCHY_SESSIONS`` set to the new sessions and 2 threads a session.

The first state of the script failed ``capture`` at the slow corner on four
keys and did not finish ``shift`` within the 30-minute limit:

.. code-block:: text

   optimistic: max u_link0/rst_n 3.6290 ns over flat 2.3919 ns
   optimistic: max u_link1/rst_n 4.2941 ns over flat 3.0547 ns
   optimistic: max u_link2/rst_n 4.5116 ns over flat 3.2718 ns
   optimistic: max u_link3/rst_n 3.3794 ns over flat 2.1409 ns
   flat hierarchy capture slow: FAIL (margin 0.02 ns): 32354 compared, 4 optimistic, 0 unmatched
   flat_hierarchy shift slow: FAIL: no summary in build/flatsta/hierarchy/flat/shift_slow.log (exit 124)

The reset paths. In ``capture`` and ``shift`` the test mux passes
``rst_core_n`` straight to the partitions, and the path is held by the
resets' bound, ``set_max_delay 8.0 -ignore_clock_latency``. Flat, the path
runs on to a flop's ``RESET_B`` in the partition (2.600 ns at the pin, 4.448 ns
at ``u_link2/u_rx_unpacker.enable_q[3]``, recovery 0.280 ns). Through the view
it ends at the pin, where the view's setup arc, 0.888 ns, is the path inside
less the partition's clock insertion, since every arc of a view counts from its
clock pin. The bound ignores latency, so the insertion that the arc takes out
is never added back, and the view reads 1.24 ns better. A view cannot carry
such a bound. The check now marks each flat key whose worst path is a path
delay (every path delay of the top's constraints ignores clock latency), and
lists the keys through a partition input so marked, with both figures, instead
of comparing them. Flat timing bounds them: 2.141 ns at least, on
``u_link3/rst_n`` in ``capture`` at the slow corner.

The time in ``shift``. Each search through a partition input that the top's
shift gates hold constant found nothing and took about 0.55 s, and ``shift``
holds about 4,300 of them. The check now skips an input whose top-side drivers
have no slack on the side searched, the same test flat and through the views,
and a ``shift`` session took 3 minutes. A ``capture`` session still took
20 minutes flat and 5 on the views.

.. list-table:: Views against flat timing, release 1.0 layouts (margin 0.02 ns)
   :header-rows: 1

   * - Session
     - Compared
     - Optimistic
     - Latency-free
     - Worst setup gap (ns)
     - Worst hold gap (ns)
   * - ``func`` typical
     - 36,677
     - 0
     - 0
     - +0.0072
     - +0.0069
   * - ``capture`` slow
     - 32,350
     - 0
     - 4
     - +0.0073
     - +0.0130
   * - ``capture`` fast
     - 32,350
     - 0
     - 0
     - +0.0015
     - +0.0042
   * - ``shift`` slow
     - 26,905
     - 0
     - 4
     - +0.0140
     - +0.0074
   * - ``shift`` fast
     - 26,905
     - 0
     - 0
     - +0.0016
     - +0.0009

In ``shift`` at the slow corner the four reset keys read 3.629 to 4.512 ns
through the views against 2.392 to 3.645 ns flat. The ``func`` sessions at the
slow and fast corners are those of the release run. The table without the
path-delay marks fails as a bad input (``make flat-hierarchy-negative``).
These sessions ran by make outside a whole ``make signoff``. The uninterrupted
``make signoff`` at 8041f38 then ran all seven and the negative cases, with
the same figures (``runs/release.rst``).
