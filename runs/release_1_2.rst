Release 1.2
===========

Release 1.2 is commit 8646a86, and it is signed off. It is a new layout of
both levels from the RTL, with release 1.1's function and less power. The RTL
holds release 1.1's change to the RTD valid bit, which release 1.1 made as an
ECO, and the changes for power of ``runs/power_1_2.rst``. The bench is release
1.1's and is locked: ``tb/`` with ``eco/bench.patch`` applied, which make
writes into the build folder. The partition keeps release 1.1's outline and
pin positions. The top keeps its outline, and its register port is release
1.1's.

A fresh clone of 8646a86, with the locked limits beside it, an empty build
folder and an empty home folder, ran ``make signoff RECORD=--record
CHECK_JOBS=5`` on this machine from 23:36 on 26 December to 02:23 on 27
December, 167 minutes, and ended with status 0. Both GDS files were written by
23:46. The whole sign-off runs of the partition (to 00:13) and the top (00:40)
followed, then the shift configurations (00:55), the IR maps, every project
check with its negative cases and the bench in the simulator, and the hand-off
(02:23). The stricter antenna deck on the top's GDS was the last check to end.
The clone's only changes after the run are the renewed ``runs/signoff.csv``,
the IR maps and the pictures drawn afterwards by ``make pictures-routed``,
which are committed beside this record.

In the same clone afterwards, ``signoff run --release`` passed on the partition
(``SIGNOFF PASS iqf_link: 30 passed``, the record included, by 03:07) and on
the top (``SIGNOFF PASS iqf_top: 31 passed``, by 03:13), the two running side by
side.

CI (``bash .ci/run``) passed on a fresh clone of 8646a86 with an empty home
folder in 11 minutes, and again on a fresh clone of 94699b6, which adds only
records and documents, in 11 minutes.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16 digits)
   * - ``build/iqf_link/final.gds``
     - ``80ff73a55dfd5500``
   * - ``build/iqf_top/final.gds``
     - ``d698d343357e471a``
   * - ``build/iqf_link/final.def``
     - ``e8f2731fe888c71e``
   * - ``build/iqf_top/final.def``
     - ``e5fb205c4fab1d83``
   * - ``build/iqf_link/final.v``
     - ``ab919f73ebf2a1dd``
   * - ``build/iqf_top/final.v``
     - ``13e6a7000cf87633``

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Checks
     - Longest check (s)
   * - partition, whole run (``--record``)
     - SIGNOFF PASS
     - 29 passed; frozen, rebuilt, levels, faults, record not applicable
     - 1,621 (drc)
   * - top, whole run (``--record``)
     - SIGNOFF PASS
     - 30 passed; frozen, rebuilt, faults, record not applicable
     - 1,658 (mutants)
   * - partition, shift workload
     - power, ir, grid passed
     - ``--only power,ir,grid``
     - 545 (ir)
   * - top, shift workload
     - power, ir, grid passed
     - ``--only power,ir,grid``
     - 289 (ir)

The last lines of the two whole runs::

   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=31.909 period_ns=8.138 setup_slack_ns=0.49112 hold_slack_ns=0.072529 ...
   SIGNOFF PASS iqf_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=144.09 period_ns=8.138 setup_slack_ns=0.40115 hold_slack_ns=0.074371 ...
   SIGNOFF PASS iqf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's power check counts each partition with the 31.91 mW of its own run.
The goals include ``power_mw`` at most 33.2 mW for the partition and 147.4 mW
for the top.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (99fa3d1)
     - Release 1.2 (8646a86)
   * - functional power, partition and top with partitions
     - 36.88 and 163.7 mW
     - 31.91 and 144.09 mW
   * - shift power, partition and top with partitions
     - 10.38 and 53.0 mW
     - 10.89 and 55.40 mW
   * - setup, partition and top
     - +0.645 and +1.003 ns
     - +0.491 and +0.401 ns
   * - hold, partition and top
     - +0.062 and +0.055 ns
     - +0.073 and +0.074 ns
   * - static drop, functional, partition and top
     - 0.09% and 0.70%
     - 0.10% and 0.72%
   * - static drop, shift, partition and top
     - 0.03% and 0.42%
     - 0.02% and 0.44%
   * - routed cells, partition and top's own
     - 29,043 and 33,224
     - 30,336 and 33,021
   * - standard-cell area, partition and top's own
     - 609,898 and 615,421 um2
     - 625,320 and 614,452 um2
   * - utilization, partition and top strip
     - 47.9% and 52.6%
     - 49.1% and 52.5%
   * - core-clock insertion and skew, slow
     - 2.875 and 0.627 ns
     - 3.072 and 0.565 ns
   * - smallest stagger step, fast
     - 3.224 ns
     - 3.190 ns
   * - flat timing, setup and hold
     - +0.906 and +0.055 ns
     - +0.399 and +0.073 ns
   * - mutants caught, partition and top
     - 96.7% / 100% and 100% / 95%
     - 96.7% / 100% and 96.7% / 95%

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make layout-targets``
     - utilization 49.1% and 52.5%; channels 20.05 and 20.16 um; hold buffers
       4.4% and 3.1% of the cell area; TM2.bR clean
   * - ``make scan-sim``
     - partition 6,035 flops after each of 13 loads, 78,473 strobes; top
       29,663 flops after each of 15 loads, 550,517 strobes; no mismatch in
       any of the five timing cases
   * - ``make reset-sim``
     - 844 samples after release, none unknown, RTL and final netlists of
       both levels
   * - ``make flat-timing``
     - setup +0.399 ns (func, slow), hold +0.073 ns (func, fast), every mode
   * - ``make flat-hierarchy``
     - 0 optimistic over the 0.02 ns margin in all seven sessions; four reset
       paths under the latency-free bound listed in capture and shift at slow
   * - ``make clock-tree-check``
     - 3.072 ns and 0.565 ns (slow), 1.251 ns and 0.224 ns (fast)
   * - ``make stagger-check``
     - smallest step 3.190 ns (fast), 4.681 ns (typical), 7.436 ns (slow)
   * - ``make antenna-strict``
     - no marker over 31 rules on the top's GDS
   * - ``make rtd-formal``
     - the proof passes and its bad copy fails
   * - ``make sim``
     - 13 runs of the locked bench pass
   * - negative cases
     - every project check failed on its bad inputs as it must

The hand-off wrote 25 files for each level, 242 MB for the partition and
363 MB for the top, from ``build/iqf_link``, ``build/iqf_top`` and their
sign-off runs.

Changes at the chip's edge
--------------------------

The partition's pins are release 1.1's, placed from ``flow/iqf_link/pins.tcl``.
The top's own pins are placed by the pin placer, which follows the netlist, and
660 of its 1,271 signal pins lie elsewhere or on another layer than in release
1.1, every one still in its group on its edge (``doc/integration.rst``, Pins).
The chip's wiring to the block must follow them. The top's shift port budgets
assume a mean ``clk_test`` arrival of 19.2 ns at the slow corner, 0.3 ns inside
the tester's window; release 1.2's mean is 19.464 ns, so one end of that
window keeps 0.036 ns. The sign-off times the windows from the layout's own
arrival and passes.
