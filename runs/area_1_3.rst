Area recovery of release 1.3
============================

Release 1.2 holds 625,320 um2 of standard cells in the partition and 614,452
um2 of the top's own, on outlines that are frozen. The goals of release 1.3
are at most 600,300 um2 (4% less) in the partition and 577,600 um2 (6% less)
at the top, held as ``[[goal]]`` rows on ``cell_area_um2``, with every target
and the power goals of release 1.2 kept. The breakdown in
``runs/area_1_2.rst`` names the causes. The attempts below were laid out in
one build folder, one after the other, each from the changes before it, with
four threads (eight in detailed routing). A later attempt overwrote the layout
of an earlier one, so only the figures below remain of attempts A, C and D.

Sign-off figures come from partial runs (``signoff run --only
slack,electrical,antenna,placement,structure``, and ``--only power``) on the
attempt's layout. Flow figures are those of the layout's own extracted timing
(``final.timing.rpt``).

Attempts
--------

=======  ==========================================================  ==========  ==========  ==============
Attempt  Change                                                      Partition   Top         Verdict
=======  ==========================================================  ==========  ==========  ==============
1.2      release 1.2 at 8646a86                                      625,320     614,452
A        tie cells shared at SRAM pins; hold before routing to       612,710     not run     not enough
         0.03 ns; post-route repair to 0.05 ns                       (flow)
B        A; partition minimum input budgets of 0.1 and 0.3 ns;       590,738     about       partition kept
         input port buffers sg13g2_buf_1; no diodes at the                       585,800
         partitions' inputs at the top
C        B; area recovery in the post-route repair, 0.3 ns setup                 574,495     failed timing
         margin
D        C, with repair buffers held at their size                               582,290     failed timing
E        B; top hold before routing to zero, without the repair's                578,909     not enough
         padding of narrow ends                                                  (flow)
F        E; top output port buffers sg13g2_buf_2                                 577,496     kept
=======  ==========================================================  ==========  ==========  ==============

Standard-cell area in um2, fill and decap aside, as ``cell_area_um2`` of the
sign-off (or the flow's own sum where marked). The partition of attempts B to
F is one layout.

Attempt A. Repair gave each tied SRAM pin a tie cell of its own (1,015 ties,
7,366 um2). Sharing a tie among up to eight neighbouring pins of one macro
and level, within 30 um, took 840 of them out. The shared nets are kept whole
by the later repairs, which would otherwise split them again (the repair's
log names them). Hold before routing went to a margin of 0.03 ns, and the new post-route
stage took it to 0.05 ns on the routed wires. The hold cells only fell from
27,700 to 25,627 um2, because 913 of them padded partition inputs that the
minimum budget of 0 left at the edge of hold.

Attempt B. Release 1.2's routed top delivered every strip input at least
0.147 ns after the partition's mean clock at the fast corner, and every timer
input 0.50 ns (``doc/budgets.rst``). With minimum budgets of 0.1 and 0.3 ns
the partition's hold cells fell to 404 (5,055 um2). The routed partition's
abstract already gave the gate area behind every input but ``test_mode``,
which has nothing behind it, so the top's 4,316 diodes went, and the antenna
repair placed none in their stead.

.. code-block:: text

   partition  cell_area_um2=5.9074e+05 setup_slack_ns=0.59523 hold_slack_ns=0.052492
              power_mw=31.686
   top        setup_slack_ns=0.78308 hold_slack_ns=0.042068

Attempts C and D. Area recovery in the post-route repair gave 11,300 um2 at the top
by making 1,593 cells smaller, and the flow read its setup as +0.425 ns. The
sign-off read -0.653 ns on ``u_reg_port.state[2]`` to
``u_reg_port.status_word[31]``, a path of eight long strip wires whose drivers
the recovery had made smaller (``sg13g2_buf_2`` on 298 fF). The flow's
extraction reads the top's long wires lighter than the sign-off's slow corner,
whose capacitance is the rules' nominal one times 1.12, and the gap grows
with the slew of a weak driver. Holding the repair buffers at their size kept
3,500 um2 of the saving, and the sign-off still read -0.097 ns on
``u_reg_port.core_addr[8]`` to ``u_carrier_config.read_entry[0]``. Area
recovery after routing was taken out of both levels.

.. code-block:: text

   C  fail setup/func/slow_1p08V_125C: -0.65312 ns, u_reg_port.state[2]$_DFFE_PN0P_/Q to
      u_reg_port.status_word[31]$_DFFE_PN0P_/D; 24 of 15563 endpoints miss
   D  fail setup/func/slow_1p08V_125C: -0.097255 ns, u_reg_port.core_addr[8]$_DFF_P_/Q to
      u_carrier_config.read_entry[0]$_DFF_PN0_/D; 2 of 15563 endpoints miss

Attempt E. The top's hold repair before routing padded ends that met hold
narrowly "for coupling and variation", as its log says: 586 cells in the first
round on the global routes for 62 failing ends, and 185 more in later rounds.
A margin just under zero leaves that padding out, and the post-route stage
then added 142 cells where the routed wires needed them. The top's hold cells
fell from 1,665 to 1,047.

Attempt F. The block is signed off with 10 fF on every output, so the top's
output port buffers went from ``sg13g2_buf_4`` to ``sg13g2_buf_2``.

.. code-block:: text

   top  cell_area_um2=577496.304 setup_slack_ns=0.47179 hold_slack_ns=0.041612
        PASS placement, structure, antenna, electrical 28 of 28, slack 66 of 66

The top's global route
----------------------

The last global route of the top (the overflow summary in ``global_route.log``) ends
with 5,882 gcell edges over the adjusted capacity by 8,776 tracks, against
9,132 edges and 14,005 tracks in release 1.2. In both every such edge still
has free tracks, since the adjustment keeps a share of each layer for the
router, so detailed routing starts with no overflow. The diodes' loads and
their fan-out repair had crowded the strip beside links 1 and 2 most.

The top's worst setup path
--------------------------

In attempt F the top's worst setup path is the register port's status read,
``u_reg_port.state[2]`` to ``u_reg_port.status_word[3]``, at +0.472 ns (func
and capture, slow corner), the family of release 1.1's worst path (+1.003 ns).
Release 1.2's worst path, from ``u_frame_timer.x[0]`` to ``u_link0/tmr_x[0]``
through an inverter that the region vote had placed beside link 3
(``runs/area_1_2.rst``), has +1.134 ns in attempt F, and the timer's worst
path into a partition +0.890 ns (``u_frame_timer.x[7]`` to
``u_link3/tmr_x[7]``). Its cause, the vote of a cell that serves all four
regions, lies in the regions' rules, which this release does not change, so
it was not fixed.

Review
------

The change was reviewed for faults on its first layouts. The findings and their
fixes are rows A1 to A7 of ``doc/design_review.rst``. The fixes of A5 and A7
renewed the top's table of partition latencies and added the layer to the east
pins' check. The top was laid out again with them and came out the same to the
last cell (577,496.3 um2, the same timing), since no trim buffer was placed
either way.

Checks on attempt F
-------------------

.. code-block:: text

   stagger shift slow: PASS ... top 5523 registers 18.121 / 19.285 / 20.410 ns
   stagger shift fast: PASS ... step 3.194 ns (3.192 ns with the shared line's derate)
   layout_targets: PASS: utilization 46.4% (590738 um2 ... of the band), at most 48%
   layout_targets: PASS: utilization 49.8% (564084 um2 ... of the strip), at most 52%

The kit's stricter antenna deck found no marker over 31 rules on the top of
attempt C, which has no diode beside the partitions' inputs, and 6 markers
(``Ant.b_Metal5``, ``Ant.b_TopMetal1``, ``Ant.b_TopMetal2``, 2 each) on the
same GDS with a millimetre of Metal5 on ``bb_rx0_tready``, the check's bad
input (``make antenna-strict``, ``make antenna-strict-negative``). The
release run repeats the first on the release's layout.

Not done
--------

- The partition's hold margin before routing stays at 0.03 ns. It was not
  tried at zero, since the partition met its goal with 9,600 um2 to spare.
- Synthesis at high effort gave 3,300 um2 less in the partition and 1,200 um2
  less at the top (``FLOW-040``, the same clock met). It was not taken, since
  its gain is under the spread between two placements.
- The top's goal is met by 104 um2. The flow repeats a layout exactly from
  the same inputs, so the release run reproduces it, but any change that moves
  the top's placement can undo it.
