Release 1.1
===========

Release 1.1 is commit 99fa3d1, and it is signed off. It changes one behaviour
of the top. A link's RTD valid bit now clears when the link leaves hyperframe
sync, and the first hyperframe in sync afterwards sets it again with a new
delay (``doc/interface.rst``, Round-trip delay). The change is a functional ECO
on the routed database of release 1.0's top. It adds eight cells in the strip,
a gate ahead of each link's RTD valid register and a buffer beside each link's
loss pulse, and moves no released cell. The partition is release 1.0's, and so
are the RTL, bench, model and layout scripts. The change to the RTL and the
bench is held in ``eco/rtl.patch`` and ``eco/bench.patch``, which make applies
to a copy in the build folder. The ECO is made by the scripts
``flow/iqf_top/eco_*.tcl`` and signed off by its own configuration,
``signoff/iqf_top_eco.toml`` (``runs/eco_rtd_valid.rst``).

A fresh clone of 99fa3d1 at ``/work/release12``, with the locked limits beside
it, an empty build folder and an empty home folder, ran ``make signoff
RECORD=--record CHECK_JOBS=5`` on this machine from 17:57 to 21:17 on 26
December, 200 minutes, and ended with status 0. Every sign-off run, every
project check and the hand-off passed. The run laid release 1.0 out from the
RTL, ran the ECO of release 1.1 on its top, and had both GDS files of release
1.0 and the ECO'd top's at 18:03. Then came the whole sign-off runs of the
partition (to 18:30), release 1.0's top (18:53) and the ECO'd top (19:17), one
after the other, the shift configurations of both tops and the IR maps (19:26),
every project check of both tops and the patched bench (to 21:16), and the
hand-off (21:17). The stricter antenna deck, on both tops side by side, was the
last check to end. From 20:56 two release runs (below) shared the machine. The
run left the clone unchanged: the ``runs/signoff.csv`` it renewed and the IR
maps it drew equal the committed ones.

An earlier run of the same kind at c97c38d passed every sign-off level and
every project check, and stopped at the hand-off (last section). Between
c97c38d and 99fa3d1 only ``scripts/handoff.py`` (0a4c199), documents, run
records and the IR maps that the earlier run drew changed; no RTL, bench,
patch, constraint, layout script or sign-off configuration did.

Release 1.0 rebuilt
-------------------

The layouts of release 1.0 are byte for byte those of its record
(``runs/release.rst``), and the ECO'd top's those of the earlier run at
c97c38d:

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
   * - ``build/eco/iqf_top/final.v`` (ECO)
     - ``f7e3485161481de6``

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
     - 1,604 (drc)
   * - release 1.0's top, whole run (``--record``)
     - SIGNOFF PASS
     - 30 passed; frozen, rebuilt, faults, record not applicable
     - 1,299 (drc)
   * - ECO'd top, whole run (``--record``)
     - SIGNOFF PASS
     - 31 passed, lock, frozen, levels and goals among them; rebuilt,
       faults, record not applicable
     - 1,376 (drc)
   * - shift configurations, ``--only power,ir,grid``
     - 9 of 9 checks passed
     - power, ir, grid at the partition and at both tops
     -
   * - partition, ``--release -j 5``, in the same clone from 20:56
     - SIGNOFF PASS
     - 30 passed, lock and record among them; frozen, rebuilt, levels,
       faults not applicable
     - 1,245 (mutants)
   * - release 1.0's top, ``--release -j 5``, in the same clone from 20:57
     - SIGNOFF PASS
     - 31 passed, lock and record among them; frozen, rebuilt, faults not
       applicable
     - 1,567 (mutants)
   * - ECO'd top, ``--release -j 5``, in the same clone from 21:18
     - SIGNOFF PASS
     - 32 passed, lock, frozen, goals and record among them; rebuilt, faults
       not applicable
     - 1,463 (mutants)

The lock check passed at every level, since the clone had the locked limits
beside it. The ECO'd top's checks include the frozen items of release 1.0
(ports, pin shapes, pin order, outline, clock tree and placement), equivalence
with the resynthesized patched RTL with ``scan_en`` at 0 (``equiv`` and
``rtl``), and the ECO's own goals (eight cells added, none removed, resized or
moved, and 39 nets rerouted, within the 16 to 48 allowed). Record is not
applicable in a run that writes the record, and passes in the release runs,
which compare with ``runs/signoff.csv``. The three release runs started after
the make run's sign-off runs had ended, so they judged the same files; the
first start of the top's release run ended at once with status 1 and wrote no
log, and the second start is the one listed.

The last lines of the six logs (``build/signoff/*.log``,
``build/eco/signoff/iqf_top.log`` and the three release runs' logs):

.. code-block:: text

   SIGNOFF PASS iqf_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS iqf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS iqf_top_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS iqf_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS iqf_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS iqf_top_eco: 32 passed; not applicable: rebuilt, faults

The shift configurations each gave ``SIGNOFF PARTIAL`` with power, ir and
grid passed, as ``--only`` leaves the rest out; none is a sign-off verdict.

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

``make handoff`` wrote 25 files for each level: the odb, GDS, LEF, Liberty
at three corners, netlists with and without supply pins, SPEF at three
corners, SDC for three modes at three corners, the chain order, the IR maps
and a MANIFEST. The top's come from ``build/eco/iqf_top/final.odb`` and its
sign-off run under ``build/eco/signoff``; the manifest's GDS line reads:

.. code-block:: text

   iqf_top.gds  93531298  a7389843bb4c2978...  build/eco/iqf_top/final.gds (sign-off run build/eco/signoff/iqf_top, verdict PASS)

Afterwards, in the same clone, ``make handoff-negative`` failed each of its
bad inputs with its own message (a changed DEF, a changed SDC, a missing and a
stale SPEF, a view from another database, an empty file).

Earlier run at c97c38d
----------------------

A fresh clone of c97c38d at ``/work/release11`` ran the same command from 14:03
to 17:04 on 26 December, 181 minutes, beside a CI run. It rebuilt the same
hashes, passed the same sign-off runs (29, 30 and 31 checks) and every project
check, and stopped at its last step with status 2:

.. code-block:: text

   handoff: FAIL: the sign-off report lists 2 inputs ending in iqf_top/final.def

The ECO's report names its own DEF (``build/eco/iqf_top/final.def``) and the
start of its frozen items (``build/iqf_top/final.def``), and
``scripts/handoff.py`` looked the signed-off DEF up by its end alone. Since
0a4c199 it looks a DEF or GDS up by its path first. In that clone, moved to
0a4c199, ``make handoff`` passed and ``signoff run --release`` passed 32
checks on the ECO'd top (longest check 1,875 s, mutants).

Not run or not met in this run
------------------------------

- A release run leaves the ECO's extra bench run out, and its coverage and
  mutant figures by the twelve runs alone are the same (99.9% and 99.4%, 100%
  and 95%). It leaves out the kit's extra DRC rules for a release of over
  10,000 cells, which the whole run included.
- Metal density and fill are not checked, as in release 1.0.
