Release 1.1
===========

Release 1.1 is commit c97c38d. A fresh clone of that commit at
``/work/release11``, with the locked limits beside it, an empty build folder and
an empty home folder, ran ``make signoff RECORD=--record CHECK_JOBS=5`` on this
machine from 14:03 to 17:04 on 26 December, 181 minutes, beside a CI run and
some short scratch runs. Every sign-off run and every project check passed,
and the last step, the hand-off, stopped with status 2 (below). It laid
release 1.0 out from the RTL, ran the ECO of release 1.1 on
its top, and had both GDS files of release 1.0 and the ECO'd top's at 14:12.
The three ECO stages took 10 s and the ECO's GDS merge 8 s (the logs' times).
Then came the whole sign-off runs of the partition, release 1.0's top and the
ECO'd top, one after the other, the shift configurations of both tops, the IR
maps, every project check of both tops, the patched bench and the hand-off.
After c97c38d, 0a4c199 mended the hand-off script, and the other commits
change only documents and run records, with ``runs/signoff.csv`` and the IR
maps that this run wrote.

Release 1.0 rebuilt
-------------------

The layouts of release 1.0 are byte for byte those of its record
(``runs/release.rst``):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16 digits)
   * - ``build/iqf_link/final.gds``
     - ``df63032e6cd5de5b``
   * - ``build/iqf_top/final.gds``
     - ``770c86bad26e860d``
   * - ``build/iqf_link/final.v``
     - ``3b45827fae22b9ac``
   * - ``build/iqf_top/final.v``
     - ``4ef0b20206c2217a``
   * - ``build/eco/iqf_top/final.gds`` (ECO)
     - ``a7389843bb4c2978``
   * - ``build/eco/iqf_top/final.def`` (ECO)
     - ``fb014e0f7b36ac37``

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
     - 1,250 (drc)
   * - release 1.0's top, whole run (``--record``)
     - SIGNOFF PASS
     - 30 passed; frozen, rebuilt, faults, record not applicable
     - 1,198 (drc)
   * - ECO'd top, whole run (``--record``)
     - SIGNOFF PASS
     - 31 passed, lock, frozen, levels and goals among them; rebuilt,
       faults, record not applicable
     - 1,202 (drc)
   * - shift configurations, ``--only power,ir,grid``
     - 9 of 9 checks passed
     - power, ir, grid at the partition and at both tops
     -
   * - ECO'd top, ``--release``, afterwards in the same clone at 0a4c199
     - SIGNOFF PASS
     - 32 passed, record among them; rebuilt, faults not applicable
     - 1,875 (mutants)

The lock check passed at every level, since the clone had the locked limits
beside it. Record is not applicable in a run that writes the record.

Project checks
--------------

``make -k -j 5 project-checks eco-checks eco-sim`` ran every check on release
1.0's top, with its negative cases, and on the ECO'd top
(``runs/eco_rtd_valid.rst``). All passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0's top (and partition)
     - ECO'd top
   * - layout targets
     - 47.9% and 52.6%, hold buffers 4.3% and 2.9%, channels 20.05 and
       20.16 um, TM2.bR clean
     - 52.6%, hold buffers 2.9%, channels 20.16 um, TM2.bR clean
   * - flat timing, six sessions
     - setup +0.906 ns, hold +0.055 ns
     - setup +0.906 ns, hold +0.055 ns
   * - flat against hierarchy, seven sessions
     - 0 optimistic; at most +0.014 ns
     - 0 optimistic; at most +0.012 ns
   * - clock tree, three corners
     - 2.875 ns insertion, 0.627 ns skew (slow)
     - the same
   * - stagger, three corners
     - smallest step 3.224 ns (fast)
     - the same
   * - scan shift, five delay sets at each level
     - no mismatch, every flop in its place
     - no mismatch, every flop in its place; chain order equal to release
       1.0's
   * - reset, four-state
     - none unknown in 844 samples
     - none unknown in 844 samples
   * - stricter antenna deck
     - no marker over 31 rules
     - no marker over 31 rules
   * - patched bench and its proof
     -
     - 13 runs pass; ``test=rtd_sync`` fails on release 1.0's RTL; the
       proof passes and fails on its bad copy

The negative cases that ``make project-checks`` holds, those of the IR maps,
the scan and reset simulations, flat timing, flat against hierarchy, the clock
tree and the stagger steps, all failed with their own messages, as they must.
The ECO's own negative cases are the proof's bad copy and the new bench run on
release 1.0's RTL.

Hand-off
--------

The hand-off stopped at the ECO'd top:

.. code-block:: text

   handoff: FAIL: the sign-off report lists 2 inputs ending in iqf_top/final.def

The ECO's report names its own DEF (``build/eco/iqf_top/final.def``) and the
start of its frozen items (``build/iqf_top/final.def``), and
``scripts/handoff.py`` looked the signed-off DEF up by its end alone. Since
0a4c199 it looks a DEF or GDS up by its path first. In the same clone, moved
to 0a4c199, ``make handoff`` took 29 s and wrote 25 files for each level, the
top's from ``build/eco/iqf_top/final.odb`` and its sign-off runs under
``build/eco/signoff``, and ``make handoff-negative`` failed each of its seven
bad inputs with its own message. No layout, constraint or sign-off
configuration changed.

An uninterrupted ``make signoff`` that ends with the hand-off, at a commit
with that fix, is still to be made.

Not run or not met in this run
------------------------------

- ``signoff run --release`` ran on the ECO'd top alone, after the make run
  and beside a CI run, not on the partition or on release 1.0's top. A
  release run leaves the extra bench run out, and the coverage and mutant
  figures by the twelve runs alone are the same (99.9% and 99.4%, 100% and
  95%). It leaves out the kit's extra DRC rules for a release of over 10,000
  cells, which the whole run included.
- Metal density and fill are not checked, as in release 1.0.
