ECO of release 1.1: RTD valid clears on loss of sync
====================================================

Release 1.1 changes one behaviour of the top. A link's RTD valid bit now clears
when the link leaves hyperframe sync, and the next hyperframe in sync sets it
again with a new delay (``doc/interface.rst``, Round-trip delay). The change is
made as a functional ECO on the routed database of release 1.0's top, and the
partition is the release's, untouched. ``eco/rtl.patch`` gives ``iqf_rtd`` the
link's shift-gated ``stat_rx_sync_loss`` pulse, and ``eco/bench.patch`` adds
the bench's checks. make applies both to a copy in ``build/eco/src``. The
figures below are from the ``make signoff`` run at c97c38d
(``runs/release_1_1.rst``), where the ECO ran on the top that the same run had
rebuilt to release 1.0's hashes. The run of release 1.1 at 99fa3d1 rebuilt the
same GDS and DEF and gave the same sign-off figures, all but the simulators'
times.

The netlist change
------------------

The resynthesized patched RTL gives the valid register the next state
``(valid | event) & !loss``, where release 1.0 had ``valid | event`` from an
``or2`` into the scan flop's D pin. ``flow/iqf_top/eco_edit.tcl`` finds, for
each link, the flop that drives ``g_link[l].u_rtd.valid``, the net on its D
pin, and the shift gate that the partition's ``stat_rx_sync_loss`` pin feeds.
It puts a ``sg13g2_nor2b_1`` between the old D net and the flop, with the
loss pulse on its A input.

The first version of the script took the loss pulse straight from the shift
gate to the new gate beside the register. The shift gate is a ``nor2b_1`` by
the partition's pin, on the strip's east side, and it also drives the link's
event counter. Link 2's register stands 211 um west and 412 um south of it,
and the new branch gave the shift gate 0.141 pF, a 1.79 ns slew and 1.47 ns of
delay at the slow corner. The worst path through link 2's pulse, into the
event counter's ``u_reg_port.count[138]``, fell from +2.829 to +1.147 ns in
the flow's own timing, and became the top's worst path there. No limit was
broken, but one wire had taken most of that path's margin, so the script now
starts each new branch at a ``sg13g2_buf_2`` beside the shift gate. Each link
then gets two cells and four touched nets.

.. list-table:: Cells added
   :header-rows: 1

   * - Link
     - Register
     - Gate, placed at (um)
     - Buffer, placed at (um)
   * - 0
     - ``g_link[0].u_rtd.valid$_DFFE_PP0P_``
     - ``eco_rtd_valid_clear_0``, 83.04 3643.92
     - ``eco_rtd_loss_buffer_0``, 216.48 3700.62
   * - 1
     - ``g_link[1].u_rtd.valid$_DFFE_PP0P_``
     - ``eco_rtd_valid_clear_1``, 0.00 3186.54
     - ``eco_rtd_loss_buffer_1``, 232.80 3477.60
   * - 2
     - ``g_link[2].u_rtd.valid$_DFFE_PP0P_``
     - ``eco_rtd_valid_clear_2``, 18.72 1353.24
     - ``eco_rtd_loss_buffer_2``, 223.20 1772.82
   * - 3
     - ``g_link[3].u_rtd.valid$_DFFE_PP0P_``
     - ``eco_rtd_valid_clear_3``, 120.00 1194.48
     - ``eco_rtd_loss_buffer_3``, 231.84 1168.02

The touched nets are each register's old D net (``_14514_``, ``_14515_``,
``_14516_``, ``_14513_``), each loss pulse (``_11506_``, ``_11672_``,
``_11831_``, ``_11333_``), and the new ``eco_rtd_loss_0`` to ``_3`` and
``eco_rtd_valid_next_0`` to ``_3``.

The stages
----------

Each stage is a layout session that reads the database of the one before and
saves its own (``tools/eco.mk``).

- ``eco_edit`` opens a copy of the released top's ``final.odb``, removes the
  fill, makes the cells and connections, and legalizes with every released
  cell locked. Only the eight new cells moved, at most 11.9 um. It then
  destroys the wires of the 16 touched nets and routes them globally, as an
  increment on the release's global routes.
- ``eco_route`` runs the detailed router. It keeps every wire it is not made
  to move, and ended with 0 violations and 0 antenna violations.
- ``eco_finish`` places the fill again, writes the database, DEF, netlist and
  the flow's extraction, and reports the paths through each new gate and
  through each loss pulse's shift gate at both corners. It stops if any of
  them misses. None did, so no repair was run.

The router re-routed 39 nets, the 16 touched ones and 23 neighbours in the
gcells that the new wires cross. Clock nets were not among them.

.. code-block:: text

   eco: 8 cells added, 16 nets to route
   eco: slow eco_rtd_valid_clear_2 setup 4.520 ns, hold 0.833 ns; through g_link[2].u_gate_stat.g_bit[5].u_cell/Y setup 2.770 ns, hold 1.325 ns
   eco: fast eco_rtd_valid_clear_2 setup 6.475 ns, hold 0.312 ns; through g_link[2].u_gate_stat.g_bit[5].u_cell/Y setup 5.741 ns, hold 0.444 ns
   extracted: slow setup 1.365 ns (tns 0.000), hold 0.284 ns (tns 0.000)
   extracted: fast setup 2.891 ns (tns 0.000), hold 0.077 ns (tns 0.000)

.. list-table:: Paths through each loss pulse, flow's timing at the slow corner (ns)
   :header-rows: 1

   * - Link
     - Release 1.0
     - First ECO, no buffer
     - ECO with buffer
   * - 0
     - +3.705
     - +3.726
     - +3.697
   * - 1
     - +3.403
     - +2.150
     - +3.361
   * - 2
     - +2.829
     - +1.147
     - +2.770
   * - 3
     - +2.384
     - +2.295
     - +2.381

The release column comes from one scratch layout session on the release's
database and SPEF, with the same report as ``eco_finish``.

Before and after
----------------

Both columns come from the sign-off runs of the same ``make signoff``: release
1.0's top as rebuilt, and the ECO'd top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0's top
     - ECO'd top
   * - setup, ``func`` and ``capture``, slow
     - +1.003 ns
     - +1.003 ns
   * - setup, ``func``, fast
     - +2.908 ns
     - +2.908 ns
   * - setup, ``shift``, slow
     - +2.200 ns
     - +2.200 ns
   * - hold, ``func``, slow
     - +0.314 ns
     - +0.316 ns
   * - hold, every mode, fast
     - +0.055 ns
     - +0.055 ns
   * - flat timing, setup slow and hold fast
     - +0.906 and +0.055 ns
     - +0.906 and +0.055 ns
   * - static drop, ``func`` (VSS)
     - 8.394 mV, 0.700%
     - 8.395 mV, 0.700%
   * - static drop, ``shift`` (VSS)
     - 5.029 mV, 0.419%
     - 5.029 mV, 0.419%
   * - power, ``func`` and ``shift``, with partitions
     - 163.736 and 52.983 mW
     - 163.737 and 52.984 mW
   * - placed cells and their area
     - 33,216, 615,348 um2
     - 33,224, 615,421 um2
   * - utilization of the strip
     - 52.6%
     - 52.6%
   * - wire and vias
     - 3,719,915 um, 309,763
     - 3,721,597 um, 309,950
   * - cells added, removed, resized, moved
     -
     - 8, 0, 0, 0
   * - nets rerouted
     -
     - 39
   * - ECO stages and GDS merge
     -
     - 10 s and 8 s

Sign-off of the ECO
-------------------

The ECO'd top's whole run (``signoff/iqf_top_eco.toml``) passed 31 checks.
Its frozen items compare the ECO's DEF with release 1.0's, and its equivalence
compares the final netlist with the patched RTL synthesized again
(``build/eco/iqf_top/synth.v``, 19,622 cells against 19,616).

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 187 s
   PASS  equiv        6 of 6 items passed, 182 s
   PASS  rtl          6 of 6 items passed, 223 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1202 s
   SIGNOFF PASS iqf_top_eco: 31 passed; not applicable: rebuilt, faults, record

Its goals come from the change. Eight cells are added, two a link. No cell is
removed, resized or moved. The router may re-route neighbours of the sixteen
touched nets, at most two for each, so 16 to 48 nets. The shift configuration
of the ECO'd top (``signoff/iqf_top_eco_shift.toml``) passed power, grid and
drop, and its drop maps are in ``doc/img/eco``.

The project's checks on the ECO'd top (``make eco-checks``) all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the ECO'd top
   * - layout targets
     - strip 52.6%, channels 20.16 um, hold buffers 2.9%, TM2.bR clean
   * - flat timing, every mode, slow and fast
     - setup +0.906 ns (slow), hold +0.055 ns (fast)
   * - flat against hierarchy, seven sessions
     - 0 optimistic over 0.02 ns; at most +0.0105 ns (setup, shift, slow)
       and +0.0121 ns (hold, slow); the four latency-free reset paths listed
       as in release 1.0
   * - clock tree
     - insertion 2.875 ns and skew 0.627 ns (slow)
   * - stagger
     - smallest step 3.224 ns (fast)
   * - chain order
     - equal to release 1.0's line for line (29,667 lines)
   * - scan shift, five delay sets
     - 29,647 flops read after each of 15 loads, 0 mismatches, 0 wrong
   * - reset, four-state
     - patched RTL and final netlist, 844 samples, none unknown
   * - stricter antenna deck, ECO's GDS
     - no marker over 31 rules
   * - proof of the valid bit
     - passes, and fails on the copy with the event first

Bench
-----

The patched bench passes its twelve runs and the new run ``test=rtd_sync`` on
the patched RTL (``make eco-sim``). The sign-off bench allows twelve runs, so
``rtd_sync`` stands in ``signoff/iqf_top_eco.toml`` as an extra bench of the
same top, which counts for coverage and mutants, and the ``sync`` run carries
one check of the new behaviour into the bench and gate-level checks. On
release 1.0's RTL, ``rtd_sync`` fails at its first read:

.. code-block:: text

   ERROR 69553300 cycle 8546: link 0: RTD reads 80000028 in the cycle after the loss of sync, expected valid 0 and 40 cycles

``make eco-sim`` keeps that failure as a check, so it runs in CI too. The
``sync`` run fails there as well (``register 181 reads 80000014``).

A loss and a hyperframe event in one cycle at the RTD unit cannot come from
the ports, so no bench run can tell which of the two wins. A copy of the RTL
with the event first passed all thirteen runs in the simulator (a scratch
run). ``make eco-formal`` proves the unit's
valid bit equal to a model of the rule in every cycle (SymbiYosys, induction),
covers the case of both in one cycle, and fails on that copy
(``tests/cases/rtd_faults.py``).

Not checked
-----------

- The bench counts the cycle in which the register port takes its status
  word from the clocks that it drives, because it reaches nothing inside the
  design. If the port's latency changed, the bench's model would have to
  change with it.
- The core reset while out of sync is run once, with all four links out of
  sync, and not link by link.
- The ECO was judged on the flow's timing at both corners and then on the
  sign-off runs. No separate incremental repair was tried, since none was
  needed.
