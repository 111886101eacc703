Release 1.4
===========

Release 1.4 is commit cd1b79e, and it is signed off. It is release 1.3 with
four functional repairs in the RTL (``runs/repairs_1_4.rst``), a repair bench
beside the locked one, and both levels laid out again from the repaired RTL
with release 1.3's flow, outlines and pins.

A fresh clone of cd1b79e, with the locked limits beside it, an empty build
folder and an empty home folder, ran ``make signoff RECORD=--record
CHECK_JOBS=5`` on this machine from 21:16 on 27 December to 01:00 on 28
December, 223 minutes, and ended with status 0. The partition's whole
sign-off (SIGNOFF PASS, to 22:20) and the top's (22:59) followed the
layouts, then the shift configurations, the IR maps, every project check with
its negative cases, the bench in the simulator and the hand-off, which wrote
25 files for each level. The stricter antenna deck on the top's GDS was the
last check to end. The two ``signoff run --release`` runs below and a CI run
shared the machine with it from 22:52 to 00:15. The clone's only changes after
the run are the renewed ``runs/signoff.csv`` and the IR maps, which are
committed beside this record; the routed pictures were drawn from the
development build's identical layouts.

In the same clone, after each level's whole run, ``signoff run --release``
passed on the partition (``SIGNOFF PASS iqf_link: 30 passed``, the record
included, from 22:52 to 23:39) and on the top (``SIGNOFF PASS iqf_top: 31
passed``, from 22:59 to 23:47).

CI (``bash .ci/run``) passed on a fresh clone of cd1b79e with an empty home
folder in 1,054 seconds (18 minutes), beside the run's project checks.

Layouts
-------

The development build made the same files before the run, to the byte:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits
   * - ``iqf_link/final.def``
     - 6e9d94408cd13ca5
   * - ``iqf_link/final.gds``
     - 2fec07b5425aad07
   * - ``iqf_top/final.def``
     - bc5200041c800bc6
   * - ``iqf_top/final.gds``
     - c5ee247704f4e9c0

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - verdict
     - SIGNOFF PASS, 29 checks with lock and goals (4 of 4)
     - SIGNOFF PASS, 30 checks with lock, levels and goals (5 of 5)
   * - standard-cell area (goal)
     - 595,279 um2 (at most 600,300)
     - 576,498 um2 (at most 577,600)
   * - placed cells, synthesized cells
     - 27,934, 20,839
     - 28,086, 19,643
   * - setup slack, all modes (slow)
     - +0.430 ns
     - +0.098 ns, ``u_carrier_config.state[1]`` to ``read_entry[32]``
   * - hold slack, all modes (fast)
     - +0.074 ns (shift +0.083 ns)
     - +0.025 ns (shift +0.065 ns)
   * - power at the workload, typical (goal)
     - 32.03 mW (at most 33.2)
     - 143.33 mW with the partitions (at most 147.4)
   * - shift power
     - 11.065 mW
     - 55.59 mW, each partition at 11.065 mW
   * - static IR drop, func and shift
     - 0.118% and 0.020%
     - 0.663% and 0.420%
   * - coverage, lines and branches (own bench)
     - 100% and 99.5%
     - 99.9% and 99.3%
   * - mutants, all and control (own bench)
     - 93.3% and 100%
     - 93.3% and 90%

The renewed ``runs/signoff.csv`` is the run's, committed beside this record.

Project checks
--------------

Every line below is the run's own output (``signoff.log`` of the clone).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make layout-targets``
     - utilization 46.7% (partition band) and 49.8% (top strip); channels
       20.05 um and 20.16 um; hold buffers 1,296 cells, 1.9%, and 920 cells,
       2.0%; TM2.bR clean, the top's wide straps 65 um apart
   * - ``make flat-timing``
     - func and capture: setup +0.098 ns (slow, ``u_carrier_config.read_entry[32]``),
       hold +0.025 ns (fast, ``u_bb_tx_slice2.skid_data[22]``); shift: setup
       +1.667 ns, hold +0.065 ns
   * - ``make flat-hierarchy``
     - views at most 0.0166 ns above flat timing (hold at
       ``u_bb_rx_slice0.skid_data[66]``, func and capture, slow), over 26,876
       to 36,619 slacks a session; the four ``u_link*/rst_n`` assertion paths
       under a latency-free bound listed, 1.18 to 1.19 ns better through the
       views
   * - ``make clock-tree-check``
     - clk_core over 29,641 registers: insertion 2.866 ns and skew 0.513 ns
       (slow), 1.790 and 0.305 ns (typical), 1.167 and 0.188 ns (fast)
   * - ``make stagger-check``
     - steps 7.560 ns and more (slow), 4.753 (typical), 3.230 (fast); with the
       shared line's derate the fast steps are 3.247, 2.999, 2.452 and
       2.203 ns
   * - ``make reset-sim``
     - 844 samples after release, 0 with unknown bits, RTL and final netlists
       of both levels
   * - ``make scan-sim``
     - partition: 4 chains, 6,043 flops, 78,577 strobes and 78,559 reads;
       top with its partitions: 20 chains, 29,697 flops read after each of 15
       loads, 550,483 strobes and 445,455 reads; no mismatch, slow and fast,
       with and without derates, and fast with split derates
   * - ``make partition-latency``
     - the top's table equals the routed partition's latencies (slow 1.334,
       1.425, 1.482 ns; fast 0.574, 0.611, 0.638 ns); the table shifted by
       0.05 ns fails
   * - ``make rtd-formal``
     - the proof and its cover pass, and the bad copy fails
   * - ``make sim``
     - 22 runs pass: the locked bench's 13, the capture reset run and the
       repair bench's 8
   * - ``make antenna-strict``
     - no marker over 31 rules on the top's GDS

Every negative case of the project checks failed on its bad input as it must.

Documents after the release
---------------------------

The commits after cd1b79e change documents, run records and the generator
of the integration notes' pin table (``make pin-figures``), and nothing that
synthesis, layout, the benches or the sign-off read. On 28 December the
development build ran ``make signoff CHECK_JOBS=4`` at a7d8fbc from 02:59 to
06:06 (187 minutes, CI beside it for 16) and ended with status 0: SIGNOFF PASS
iqf_link (30 checks), SIGNOFF PASS iqf_top (31 checks), every project check
passed and every negative case failed on its bad input, the simulator passed
22 runs, and the hand-off wrote 25 files a level. Both levels' DEF and GDS
equal release 1.4's to the byte (link 6e9d94408cd13ca5 and 2fec07b5425aad07,
top bc5200041c800bc6 and c5ee247704f4e9c0, first 16 digits of SHA-256). ``make
pin-figures`` on that hand-off printed the table's release 1.4 column. ``bash
.ci/run`` passed on a fresh clone of a7d8fbc with an empty home in 16
minutes.
