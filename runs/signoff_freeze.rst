Sign-off at RTL freeze
======================

Both levels were signed off whole, the partition first, since the top's
``levels``, ``lvs``, ``drc`` and ``power`` checks read its run. Each ran with
``--record`` and 6 or 8 jobs (``make signoff-iqf_link`` and
``make signoff-iqf_top``): the partition in about 22 minutes, the top in about 21. The
figures are in ``runs/signoff.csv``.

Partition, ``build/signoff/iqf_link`` (commit ce9bb56):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    4 of 4 items passed
   PASS  placement    3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      15 of 15 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  lvs          10 of 10 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       15 of 15 items passed
   PASS  sdc          29 of 29 items passed
   PASS  macros       7 of 7 items passed
   PASS  power        3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iqf_link: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Top, ``build/signoff/iqf_top`` (commit 07ac827):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    9 of 9 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  corners      15 of 15 items passed
   PASS  slack        66 of 66 items passed
   PASS  bench        16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       21 of 21 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          31 of 31 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iqf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Shift workload, ``make signoff-shift`` (configurations ``signoff/*_shift.toml``,
with the window of ``test=shift`` in which the chains shift at 25 MHz):

.. code-block:: text

   iqf_link_shift: PASS grid, power (10.279 mW), ir (VDD 0.03%, VSS 0.01%)
   iqf_top_shift:  PASS grid, power (52.364 mW), ir (VDD 0.28%, VSS 0.42%)

The top's shift run counts each partition at the 10.279 mW of the partition's
own shift run. In ``func`` the drop is 0.09% in the partition and 0.46% (VDD)
and 0.69% (VSS) at the top.

Project checks at 32a83f9, on the same layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make layout-targets``
     - utilization 47.9% and 50.6%; channels 20.05 and 20.16 um; hold buffers
       4.3% and 2.8%; TM2.bR clean; clock-path slew not limited by the SDC
       (worst 0.248 and 0.311 ns)
   * - ``make flat-timing``
     - func slow setup +0.302 ns (``u_carrier_config.read_entry``), func fast
       hold +0.062 ns (an SRAM address in ``u_link2``), shift fast hold
       +0.102 ns
   * - ``make clock-tree-check``
     - 29,593 ``clk_core`` registers; insertion up to 2.853 ns and skew 0.575 ns
       at slow, 1.180 and 0.264 ns at fast
   * - ``make stagger-check``
     - smallest step 3.145 ns (fast), 4.580 ns (typical), 7.282 ns (slow)
   * - ``make scan-sim``
     - every chain exact at slow and fast delays, 805 and 10,633 strobes
   * - ``make reset-sim``
     - no control output unknown after reset, RTL and final netlists

Flat timing reads lower setup slack than the top's own run (+0.302 against
+0.426 ns). Its worst path ends at ``u_carrier_config.read_entry[28]``, inside
the top. The difference was not analysed further; both are positive.

Not run on these layouts: the kit's stricter antenna deck on the top's GDS, and
the density rules, which the sign-off's ``drc`` notes as not checked.
