Release 1.0
===========

Release 1.0 is commit f35c69b. A fresh clone of that commit, with an empty
build folder and an empty home folder, ran ``make signoff RECORD=--record
CHECK_JOBS=4`` on this machine from 03:36 to 05:39, 122 minutes. It laid both
levels out from the RTL in 12 minutes, ran the whole sign-off of the partition
and then of the top, the shift configurations and the IR maps, and every
project check. One project check failed: ``make antenna-strict`` found no
report, since the kit's deck writes a relative report path under the GDS's
folder and still ends with status 0 when it cannot. The rule was mended at
b9dde36 (absolute paths), with no change to any layout, constraint or
sign-off configuration. In the same clone, moved to b9dde36, ``make -k -j 4
project-checks`` then reran only that check, and ``make handoff`` ran last, in
28 minutes together. The first run had not reached the hand-off, which is the
last step of ``make signoff``. Between f35c69b and b9dde36 only the antenna
rule, a rule that keeps the flat sessions of ``make flat-hierarchy``, the
top's shift configuration (below) and documents changed. The layouts
it made are byte for byte those of the working build (the same hashes of both
DEFs and GDS files and of the partition's views), since every stage is
repeatable at a pinned thread count. Alongside it, in the same clone and on the
same layouts, ``signoff run --release`` ran on both levels.

The RTL was frozen at 89cc0e1. The release is signed off by the uninterrupted
``make signoff`` from a fresh clone of 8041f38 (below). The ``make signoff`` of
release 1.1 still builds release 1.0 and signs it off, to the same hashes,
before the ECO runs on its top (``runs/release_1_1.rst``).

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
     - 28 passed; lock, frozen, rebuilt, levels, faults, record not applicable
     - 1,408 (drc)
   * - top, whole run (``--record``)
     - SIGNOFF PASS
     - 29 passed; lock, frozen, rebuilt, faults, record not applicable
     - 1,351 (drc)
   * - partition, ``--release``
     - SIGNOFF PASS
     - 29 passed; lock, frozen, rebuilt, levels, faults not applicable
     - 1,092
   * - top, ``--release``
     - SIGNOFF PASS
     - 30 passed; lock, frozen, rebuilt, faults not applicable
     - 1,376
   * - shift configurations, ``--only power,ir,grid``
     - 6 of 6 checks passed
     - power, ir, grid at each level
     - 330 and 240

The lock check is not applicable in a clone that has no copy of the locked
limits beside it. In the project's own checkout ``signoff lock`` reads
``LOCK PASS: 0 of 2 locked files are missing or changed``. The release runs
leave out the kit's extra DRC rules, as the sign-off command does for a
release of over 10,000 cells, and the whole runs include them. Neither checks
density, since the block carries no metal fill.

.. code-block:: text

   SIGNOFF PASS iqf_link: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS iqf_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS iqf_link: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS iqf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS  goals        3 of 3 items passed, 0 s          (top: outline, throughput)
   PASS  drc          3 of 3 items passed, 1351 s       (top, whole run)
           note: black boxes, not checked inside: iqf_link (passed in build/signoff/iqf_link/report.json)
   PASS  levels       1 of 1 items passed, 0 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup slack, all modes and corners
     - +0.645 ns
     - +1.003 ns
   * - hold slack, all modes and corners
     - +0.062 ns
     - +0.055 ns
   * - hold slack in ``shift``
     - +0.102 ns
     - +0.055 ns
   * - die area
     - 1,700,171 um2
     - 8,350,558 um2
   * - placed cells (area)
     - 29,043 (609,898 um2)
     - 33,216 (615,348 um2)
   * - power, ``func``
     - 36.9 mW
     - 163.7 mW
   * - power, ``shift``
     - 10.4 mW
     - 52.6 mW (53.0 mW, see below)
   * - static drop, ``func``, worse rail
     - 0.092% (VDD)
     - 0.700% (VSS)
   * - static drop, ``shift``, worse rail
     - 0.029% (VDD)
     - 0.419% (VSS)
   * - coverage, lines and branches
     - 100% and 99.7%
     - 99.9% and 99.4%
   * - mutants caught, all and control
     - 96.7% and 100%
     - 100% and 95%

The top's shift configuration gives each partition the shift power of the
partition's shift run as a fixed figure, which was still that of the freeze
(10.279 mW) while the release run of the partition read 10.378 mW. With the
figure corrected after the release (``signoff/iqf_top_shift.toml``), the same
configuration on the same layout reads 53.0 mW and a drop of 0.276% (VDD) and
0.419% (VSS) (``signoff run signoff/iqf_top_shift.toml --only power,ir,grid``
in the working build, whose layout has the release layout's hashes).

Project checks
--------------

.. code-block:: text

   flat timing func slow: PASS: setup 0.906 ns at u_link0/u_tx_scheduler.a2_rem[3]$_DFF_PN0_/D; hold 0.280 ns
   flat timing func fast: PASS: setup 2.906 ns; hold 0.055 ns at u_carrier_config...pos_field[11]
   flat timing shift fast: PASS: setup 3.083 ns; hold 0.055 ns
   flat hierarchy func slow: PASS (margin 0.02 ns): 36677 compared, 0 optimistic, 0 unmatched;
     setup +0.0073 ns at u_link1/mgmt_tx_word[5]; hold +0.0130 ns at link1_tx_data[14]
   flat hierarchy func fast: PASS (margin 0.02 ns): 36677 compared, 0 optimistic, 0 unmatched;
     setup +0.0015 ns; hold +0.0042 ns
   clock tree func slow: PASS: clk_core 29593 registers, insertion 2.249 to 2.875 ns (mean 2.503), skew 0.627 ns
   clock tree func fast: PASS: clk_core 29593 registers, insertion 0.914 to 1.163 ns (mean 1.025), skew 0.249 ns
   stagger: smallest step 7.551 ns (slow), 4.729 ns (typical), 3.224 ns (fast)
   iqf_top slow_derated: scan shift: 20 chains, 29008 edges, 550533 strobes checked, 0 mismatches;
     scan order: 29647 flops read after each of 15 loads, 444705 reads checked, 0 wrong
   iqf_link fast_derated: scan shift: 4 chains, 21112 edges, 78421 strobes checked, 0 mismatches;
     scan order: 6031 flops read after each of 13 loads, 78403 reads checked, 0 wrong
   iqf_top_final: reset: 844 samples after release, 0 with unknown bits
   antenna: PASS: iqf_top final.gds: no marker over 31 rules          (rerun at b9dde36)
   PASS: utilization 52.6% (594840 um2 of cells over 1131641 um2 of the strip), target 52% +- 3 points
   PASS: hold buffers 1563 cells, 17583 um2, 2.9% of the standard-cell area, limit 10%
   PASS: TM2.bR iqf_top: TopMetal2 lines wider than 5 um keep 5 um where they run side by side over 50 um

Every negative case failed with its own message, among them the flat table
with one line taken out (``1 unmatched``), the chain-order file with two flops
exchanged (``order: scan_out[1] wrong at 2 flops``) and the layouts' bad
inputs of the layout targets and the drop maps.

Hand-off
--------

``make handoff`` (at b9dde36, in the same clone) wrote 25 files for each level
under ``build/handoff/LEVEL/``, 224 MB for the partition and 349 MB for the
top, each with a ``MANIFEST.txt`` of sizes, SHA-256 and sources. It first
checked that each layout's DEF and GDS carry the hashes that its passing
sign-off run recorded, and that the partition's views are those that the top's
run read.

.. list-table::
   :header-rows: 1

   * - Files of each level
     - Content
   * - ``LEVEL.odb``, ``LEVEL.gds``
     - the signed-off database and GDS (top 84.1 and 93.5 MB)
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing views, one corner a session
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - final netlist without and with supply pins
   * - ``LEVEL_CORNER.spef``
     - the sign-off extraction at the three corners
   * - ``LEVEL_MODE_CORNER.sdc``
     - the constraints of ``func``, ``capture`` and ``shift`` as the sign-off
       run timed them, nine files
   * - ``LEVEL_chain_order.txt``
     - scan chains in shift order
   * - ``ir_LEVEL_MODE_NET.png``
     - drop maps of ``func`` and ``shift``, ``VDD`` and ``VSS``

``make handoff-negative`` then saw each origin check fail on its bad input (a
changed DEF, a changed SDC, a missing and a stale extraction, views from
another database, an empty file). ``make port-arcs`` compared the top's slow
view with flat timing on three input and three output paths, which agree
within 8 ps (``doc/integration.rst``).

Not run or not met in this run
------------------------------

- Metal density and fill, at either level.
- The kit's extra DRC rules in the release runs, which run in the whole runs.
- The flat against hierarchical comparison in ``capture`` and ``shift`` and at
  the typical corner (run later, below).
- The shift simulation with late clocks and early data at one corner (run
  later, below).
- Two mutants that no port shows (``runs/mutants.rst``).

Uninterrupted run at d475a55
----------------------------

A fresh clone of d475a55, the release notes' commit, with an empty build
folder and an empty home folder, ran ``make signoff RECORD=--record
CHECK_JOBS=4`` from 06:25:47 to 08:19:42 on 26 December, 114 minutes, and
ended with status 0: both whole sign-off runs, the shift configurations, the
IR maps, every project check and its negative cases, and the hand-off, in one
run with nothing repeated by hand. From f35c69b to d475a55 only the antenna
rule, the rule that keeps the hierarchy check's flat sessions, the top's shift
configuration and documents changed.

.. code-block:: text

   SIGNOFF PASS iqf_link: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS iqf_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   PASS  grid         7 of 7 items passed, 46 s      (partition, shift)
   PASS  power        3 of 3 items passed, 236 s
   PASS  ir           2 of 2 items passed, 327 s
   PASS  grid         7 of 7 items passed, 50 s      (top, shift)
   PASS  power        5 of 5 items passed, 133 s     power_mw=52.983
   PASS  ir           2 of 2 items passed, 191 s
   antenna: PASS: iqf_top final.gds: no marker over 31 rules
   iqf_link: 25 files in build/handoff/iqf_link
   iqf_top: 25 files in build/handoff/iqf_top

Both GDS files and both final netlists have the same SHA-256 hashes as those
of the release run at f35c69b (``df63032e6cd5de5b...`` partition GDS,
``770c86bad26e860d...`` top GDS), and every figure of the tables above came
out the same: the sign-off figures, flat timing, flat against hierarchy
(func, slow and fast), the clock tree, the stagger steps, the scan and reset
simulations and the layout targets. ``runs/signoff.csv`` was rewritten with the
same content. The run redrew the top's shift drop maps, which now show the
corrected shift configuration.

Uninterrupted run at 8041f38
----------------------------

The split-derate scan run and the hierarchy check in every mode
(``runs/flat_vs_hierarchy.rst``) were added after the run at d475a55, with an
hour's time limit for the flat sessions. A fresh clone of 8041f38, with an
empty build folder and an empty home folder, then ran ``make signoff
RECORD=--record CHECK_JOBS=5`` from 07:57:07 to 09:39:15 on 26 December,
102 minutes, and ended with status 0. Synthesis and layout ran stage by stage
from the RTL: the partition's GDS was written 35 s after the start and the
top's 4.5 minutes after it, and the sign-off runs, the checks and the hand-off
took the rest. Commits after 8041f38 change only
documents, run records, the tool notes and the drop maps that this run drew.

.. code-block:: text

   SIGNOFF PASS iqf_link: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS iqf_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   PASS  grid / power / ir   partition shift: 7 of 7, 3 of 3, 2 of 2    power_mw=10.378
   PASS  grid / power / ir   top shift: 7 of 7, 5 of 5, 2 of 2          power_mw=52.983
   flat hierarchy func slow: PASS (margin 0.02 ns): 36677 compared, 0 optimistic, 0 unmatched, 0 latency-free
   flat hierarchy func typ: PASS (margin 0.02 ns): 36677 compared, 0 optimistic, 0 unmatched, 0 latency-free
   flat hierarchy func fast: PASS (margin 0.02 ns): 36677 compared, 0 optimistic, 0 unmatched, 0 latency-free
   flat hierarchy capture slow: PASS (margin 0.02 ns): 32350 compared, 0 optimistic, 0 unmatched, 4 latency-free
   flat hierarchy capture fast: PASS (margin 0.02 ns): 32350 compared, 0 optimistic, 0 unmatched, 0 latency-free
   flat hierarchy shift slow: PASS (margin 0.02 ns): 26905 compared, 0 optimistic, 0 unmatched, 4 latency-free
   flat hierarchy shift fast: PASS (margin 0.02 ns): 26905 compared, 0 optimistic, 0 unmatched, 0 latency-free
   unflagged_table: flat hierarchy func slow: FAIL: unread line in build/flatsta/cases/unflagged.table: ... (exit 1)
   build/scansim/iqf_link/fast_split: scan shift: 4 chains, 21112 edges, 78421 strobes checked, 0 mismatches; ... 78403 reads checked, 0 wrong
   build/scansim/iqf_top/fast_split: scan shift: 20 chains, 29008 edges, 550533 strobes checked, 0 mismatches; ... 444705 reads checked, 0 wrong
   no_clock: Error: scan_sdf.tcl, 103 scan_sdf: 0 clock instances and 0 clock ports found
   antenna: PASS: iqf_top final.gds: no marker over 31 rules
   iqf_link: 25 files in build/handoff/iqf_link
   iqf_top: 25 files in build/handoff/iqf_top

The split-derate SDF of the top took the late derate on 43,105 delay lines of
6,697 clock-network instances and the port ``clk_test``, and the early one on
851,166 others; of the partition, on 8,478 lines of 1,219 instances and
174,931 others.

The GDS files and final netlists have the hashes of the release run at
f35c69b and of the run at d475a55, and the sign-off figures, the clock tree,
the stagger steps, the scan and reset simulations, the layout targets and the
stricter antenna check came out the same as at d475a55. Flat timing gave the
same figures; at the slow corner in ``capture`` two SRAM inputs tie for the
worst hold (0.280 ns), and this run named the one of ``u_link2`` where the
run at d475a55 named that of ``u_link0``. ``runs/signoff.csv`` was rewritten
with the same content. Top-level drop maps of ``shift`` in ``doc/img`` are
this run's, and show the corrected shift configuration.

In the same clone and on the same layouts, ``signoff run --release -j 7``
then ran on both levels side by side, from 09:56 to 10:21:

.. code-block:: text

   SIGNOFF PASS iqf_link: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS iqf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

Not run or not met: metal density and fill, the kit's extra DRC rules in the
release runs (the whole runs ran them and passed), and the two mutants that no
port shows.

Closed in release 1.0
---------------------

- The top is laid out on the specification's fixed outline, and both
  floorplans take their outlines as given (``runs/top_locked_outline.rst``).
- Flat and hierarchical timing agree within 0.02 ns in every mode. Sign-off
  times the cells with the kit's Liberty, and the partition's views read the
  sign-off extraction of their own corner (``runs/flat_vs_hierarchy.rst``).
- Seven of the nine mutant survivors of the freeze have a test
  (``test=corners``), and the other two have a written argument that no port
  can show them (``runs/mutants.rst``).
- The scan shift simulation checks every flop's position from the chain-order
  file, also with the 5% derates in the SDF, and with the clock network late
  and the data early at the fast corner.
- The kit's stricter antenna deck runs on the top's GDS.
- One uninterrupted ``make signoff`` from a fresh clone passes everything.
