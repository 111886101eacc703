Release 1.3
===========

Release 1.3 is commit 44cfa18, and it is signed off. It is release 1.2's
design, RTL and locked bench on the same outlines, laid out again with less
standard-cell area (``runs/area_1_3.rst``). The partition's minimum input
budgets credit the top's cells ahead of each pin, the top has no diodes at the
partitions' inputs, tied SRAM pins share tie cells, port buffers are smaller,
hold is repaired before routing to the margin that the layout needs, and a
repair stage after detailed routing works on the extracted wires. The top's
pins are placed from a table of release 1.2's, as the partition's are. A
capture-mode register reset bench stands beside the locked bench.

A fresh clone of 44cfa18, with the locked limits beside it, an empty build
folder and an empty home folder, ran ``make signoff RECORD=--record
CHECK_JOBS=5`` on this machine from 05:12 to 08:05 on 27 December, 173
minutes, and ended with status 0. A CI run and, for its first 20 minutes, the
last checks of the development build ran beside it. The whole sign-off runs of
the partition (to 05:58) and the top (06:28) followed the layouts, then the
shift configurations, the IR maps, every project check with its negative cases
and the bench in the simulator, and the hand-off. The stricter antenna deck on
the top's GDS was the last check to end. The clone's only changes after the
run are the renewed ``runs/signoff.csv``, the IR maps and the pictures drawn
afterwards by ``make pictures-routed``, which are committed beside this record.

In the same clone afterwards, ``signoff run --release`` passed on the partition
(``SIGNOFF PASS iqf_link: 30 passed``, the record included, by 08:37) and on
the top (``SIGNOFF PASS iqf_top: 31 passed``, by 08:41), the two running side
by side.

CI (``bash .ci/run``) passed on a fresh clone of 44cfa18 with an empty home
folder in 1,106 seconds (18 minutes), beside the sign-off run, and on a fresh
clone of e51158d, which adds the shift configuration's fix, records and
documents, in 1,047 seconds.

Layouts
-------

The development build made the same files before the release commit, to the
byte, so the figures of ``runs/area_1_3.rst`` (attempt F) are this layout's.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16 digits)
   * - ``build/iqf_link/final.gds``
     - ``995ad35ebce32091``
   * - ``build/iqf_top/final.gds``
     - ``cef3578c7fa0ed39``
   * - ``build/iqf_link/final.def``
     - ``fca2f4d5c77fe988``
   * - ``build/iqf_top/final.def``
     - ``6c6c86634b0a37ba``
   * - ``build/iqf_link/final.v``
     - ``78025dcaa82c81c1``
   * - ``build/iqf_top/final.v``
     - ``08cbaefb4778bc27``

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
     - 2,113 (drc)
   * - top, whole run (``--record``)
     - SIGNOFF PASS
     - 30 passed; frozen, rebuilt, faults, record not applicable
     - 1,769 (mutants)
   * - partition, shift workload
     - power, ir, grid passed
     - ``--only power,ir,grid``
     - 536 (ir)
   * - top, shift workload
     - power, ir, grid passed
     - ``--only power,ir,grid``
     - 279 (ir)

The last lines of the two whole runs::

   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=5.9074e+05 ... power_mw=31.686 period_ns=8.138 setup_slack_ns=0.59523 hold_slack_ns=0.052492 ...
   SIGNOFF PASS iqf_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cell_area_um2=5.775e+05 ... power_mw=142.77 period_ns=8.138 setup_slack_ns=0.47179 hold_slack_ns=0.041612 ...
   SIGNOFF PASS iqf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The goals are ``cell_area_um2`` at most 600,300 um2 (partition, 590,737.8
measured) and 577,600 um2 (top, 577,496.3), and ``power_mw`` at most 33.2 and
147.4 mW. The top's power check counts each partition with the 31.69 mW of its
own run.

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (8646a86)
     - Release 1.3 (44cfa18)
   * - standard-cell area, partition and top's own
     - 625,320 and 614,452 um2
     - 590,738 and 577,496 um2
   * - routed cells, partition and top's own
     - 30,336 and 33,021
     - 27,251 and 28,126
   * - utilization, partition and top strip
     - 49.1% and 52.5%
     - 46.4% and 49.8%
   * - hold buffers, share of the cell area
     - 4.4% and 3.1%
     - 0.9% and 1.9%
   * - diodes at the top
     - 4,316
     - 0
   * - functional power, partition and top with partitions
     - 31.91 and 144.09 mW
     - 31.69 and 142.77 mW
   * - shift power, partition and top with partitions
     - 10.89 and 55.40 mW
     - 11.17 and 55.27 mW
   * - setup, partition and top
     - +0.491 and +0.401 ns
     - +0.595 and +0.472 ns
   * - hold, partition and top
     - +0.073 and +0.074 ns
     - +0.052 and +0.042 ns
   * - static drop, functional, partition and top
     - 0.10% and 0.72%
     - 0.15% and 0.69%
   * - static drop, shift, partition and top
     - 0.02% and 0.44%
     - 0.03% and 0.44%
   * - top's global route, edges over the adjusted capacity
     - 9,132 (14,005 tracks)
     - 5,882 (8,776 tracks)
   * - core-clock insertion and skew, slow
     - 3.072 and 0.565 ns
     - 2.747 and 0.487 ns
   * - smallest stagger step, fast
     - 3.190 ns
     - 3.194 ns
   * - top's mean ``clk_test`` arrival, slow
     - 19.464 ns
     - 19.285 ns
   * - flat timing, setup and hold
     - +0.399 and +0.073 ns
     - +0.472 and +0.042 ns
   * - views against flat, most optimistic
     - +0.010 ns
     - +0.016 ns
   * - mutants caught, partition and top
     - 96.7% / 100% and 96.7% / 95%
     - 96.7% / 100% and 96.7% / 95% (100% / 95% with the capture reset
       bench)

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make layout-targets``
     - utilization 46.4% and 49.8%, at most 48% and 52%; channels 20.05 and
       20.16 um; hold buffers 0.9% and 1.9% of the cell area; TM2.bR clean
   * - ``make scan-sim``
     - partition 6,035 flops after each of 13 loads, 78,473 strobes; top
       29,663 flops after each of 15 loads, 550,517 strobes; no mismatch in
       any of the five timing cases
   * - ``make reset-sim``
     - 844 samples after release, none unknown, RTL and final netlists of
       both levels
   * - ``make flat-timing``
     - setup +0.472 ns (func, slow), hold +0.042 ns (func, fast), every mode
   * - ``make flat-hierarchy``
     - 0 optimistic over the 0.02 ns margin in all seven sessions, at most
       +0.016 ns (hold at ``link0_tx_data[1]``, slow); four reset paths under
       the latency-free bound listed in capture and shift at slow
   * - ``make clock-tree-check``
     - 2.747 ns and 0.487 ns (slow), 1.153 ns and 0.220 ns (fast)
   * - ``make stagger-check``
     - smallest step 3.194 ns (fast), 4.667 ns (typical), 7.396 ns (slow);
       with the shared line's derate 2.221 ns at the fast corner
   * - ``make antenna-strict``
     - no marker over 31 rules on the top's GDS, which has no diode
   * - ``make rtd-formal``
     - the proof passes and its bad copy fails
   * - ``make sim``
     - 14 runs pass: the locked bench's 13 and the capture reset bench
   * - negative cases
     - every project check failed on its bad inputs as it must, the new
       over-target case of ``make layout-targets`` among them

The hand-off wrote 25 files for each level, 234.5 MB for the partition and
350.9 MB for the top, from ``build/iqf_link``, ``build/iqf_top`` and their
sign-off runs.

The top's shift power
---------------------

The release run's top counted each partition in shift at 10.885 mW, release
1.2's figure, which ``signoff/iqf_top_shift.toml`` still held, while release
1.3's partition draws 11.172 mW there. The top's shift figure of the run,
55.27 mW, and its shift drop were therefore solved with 1.15 mW too little.
Commit 2ec0df2 sets the figure to 11.172 mW and has ``make signoff-shift``
compare it with the partition's own run (``scripts/shift_macro_power.py``,
which fails on 44cfa18's configuration: 10.885 against 11.172 mW). In a clone
of 2ec0df2 over the release's build folder, the top's shift configuration ran
again (``signoff run signoff/iqf_top_shift.toml --only power,ir,grid``) and
passed power, ir and grid: 56.42 mW, drop 0.437% on ``VSS`` and 0.288% on
``VDD``, where the release run read 0.437% as the worse rail. The top's shift
maps are drawn from this run.

Changes at the chip's edge
--------------------------

Every signal pin of both levels is where release 1.2 placed it: the partition's
from ``flow/iqf_link/pins.tcl`` and the top's from ``flow/iqf_top/pins.tcl``,
each stage stopping if a pin lands elsewhere. Outline, rows, supply taps and
the grid are unchanged. The top's timing views change with its port buffers:
each input now loads an ``sg13g2_buf_1``, and each output is driven by an
``sg13g2_buf_2``, signed off at the specification's 10 fF. The top's shift
port budgets are re-derived from its tree (``doc/budgets.rst``): they assume a
mean ``clk_test`` arrival of 19.3 ns at the slow corner, against 19.285 ns
measured, and keep 0.285 ns inside the tester's window at one end and
0.315 ns at the other.

Commits after the release
-------------------------

- 2ec0df2 sets the top's shift figure of each partition to 11.172 mW and has
  ``make signoff-shift`` compare it with the partition's run (above).
- 09a2990 and 0e8bed8 move the router's own post-route repair command from
  the eco stages into the stage wrapper in ``tools/``, as a proc with the same
  options. The eco and finish stages, run again on the release's detailed
  routes, gave final DEFs equal to the release's to the byte at both levels.
