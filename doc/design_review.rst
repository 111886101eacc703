Design review
=============

The plan was reviewed against the requirements before design work. Each
finding below gives the failing case that was shown, its severity, the fix or
the reason for none, and the test or run that covers it. Runs are named by the
bench's plusargs (``test=workload`` and so on).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight carriers of 8 samples need 32 TX reads a basic frame, and a limit
       of 30 capped 15-bit IQ at 1,800 bits against 1,920.
     - serious
     - Port B of the TX banks serves only the packer, so 32 reads a frame are
       allowed, and the scheduler reads every cycle with no bubble at a carrier
       change.
     - ``test=workload`` (figure 1,920), ``test=fifo`` (a table of exactly 32
       reads)
   * - R2
     - A table switch at the local radio-frame strobe mixed layouts: reads for
       the first frame run ahead of the strobe, receive data arrives a round
       trip late, and a switch between two register writes activated half a
       table.
     - serious
     - Commit bit with pending status, active copies in the partition,
       transmit switching at the scheduler's own start of a stuffing cycle,
       receive at the first received slot of the next cycle, table writes
       refused while pending.
     - ``test=switch`` (a carrier moved in mid-traffic with a loop of several
       hundred basic frames, every sample checked on both sides)
   * - R3
     - A 1.92 Msps carrier has a sample in alternate frames, but receive had no
       rate rule and slots no frame number, so every container was emitted.
     - serious
     - Stuffing defined from the frame number ``n`` of the stuffing cycle, RX
       slots tagged with the received numbers, the unpacker applying the same
       rule.
     - ``test=rates`` (1.92, 3.84 and 23.04 Msps, odd containers)
   * - R4
     - The word FIFO was sized for narrow samples, but a legal table of wide
       carriers followed by narrow ones needs more queued words.
     - serious
     - Lead and depth derived as the worst case over legal tables plus the
       reads in flight (specification, Word FIFO and lead); empty words filled
       at the FIFO output.
     - ``test=fifo`` and the FIFO assertions in ``iqf_tx_packer``
   * - R5
     - A bare hyperframe event wraps every 66.7 us, so a 10 km fiber read about
       31 us.
     - serious
     - The receive event carries the hyperframe number and the delay counts
       from the transmitted hyperframe of the same number, over 20 bits.
     - ``test=workload`` (loops of 5, 300, 2,000 and 9,000 cycles, each read
       exactly)
   * - R6
     - The partition's Liberty view has unconditional arcs, so the top's case
       analysis stops at its pins and inputs of links 2 and 3 missed shift hold
       by one or two stagger steps.
     - serious
     - The gate that ``scan_en`` forces sits in the top, the last cell before
       each partition input and the first after each output; partition views
       are written with ``scan_en`` free.
     - top shift hold at both corners (sign-off ``slack``, +0.123 ns fast);
       flat shift timing (``make flat-timing``, +0.102 ns fast)
   * - R7
     - A register reset alone made the core see a phantom request, a reset
       during the core's sample wrote mixed bits, and a quick access after
       reset was acknowledged without being done.
     - serious
     - Handshake flops cleared by both resets, address and data held in
       registers without reset, no new request until the acknowledge falls,
       ``reg_err`` at once during core reset, minimum reset lengths.
     - ``test=resets``
   * - R8
     - Scan flops and growth put the planned partition at 55 to 57% and the top
       strip above 60%.
     - serious
     - Outlines sized from placed area, utilization defined on the area where
       cells can go.
     - the floorplan check at placement and the layout target check after
       routing (47.9% and 50.6%)
   * - R9
     - TopMetal2 runs horizontally in the kit, so the plan had no north-south
       conductor to the taps on the north and south edges.
     - serious
     - TopMetal2 straps drawn north to south over the partitions' TopMetal1
       straps, tied to the taps by TopMetal1 bars, at most 30 um wide with the
       TM2.bR spacing.
     - sign-off ``grid`` and ``ir`` in ``func`` and ``shift``: the partition
       0.09% and 0.03%, the top 0.69% and 0.42% (``runs/signoff_freeze.rst``)
   * - R10
     - Both baseband ports run at 100% at the design point, RX cannot stall the
       store, and one full TX ring could block the shared port.
     - minor
     - RX drops whole basic frames and counts them without reading a slot that
       is written; TX discards beats of inactive carriers and waits at most one
       frame on a full ring.
     - ``test=backpressure``
   * - R11
     - The clock muxes switch on ``scan_en`` while the late groups' pulses run
       past the period.
     - minor
     - The test protocol stops both clocks low around every ``scan_en``
       change.
     - the scan shift simulation (``make scan-sim``), which stops the clocks
       100 ns around every ``scan_en`` change
   * - R12
     - The 3 ns stagger was not defined at the registers, and a 5% derate takes
       150 ps off it.
     - minor
     - Measured at the registers with derates, on rising edges, with a step
       near 3.6 ns at the fast corner.
     - the stagger measurement (``make stagger-check``): 3.145 ns at the fast
       corner, with the derate of the shared delay line taken out
   * - R13
     - SRAM clock to ``DOUT`` and hold into ``DIN`` were best-case figures.
     - minor
     - Every ``DOUT`` bit registered at the pin; hold repair at both corners.
     - sign-off ``slack`` at both corners on both levels, and flat timing
       (SRAM inputs at +0.062 ns fast)
   * - R14
     - Every basic frame carries 1,920 payload bits by format, so the
       throughput figure could not fail.
     - minor
     - The figure counts IQ sample bits carried end to end and checked, in a
       window after sync and priming.
     - ``test=workload``
   * - R15
     - Cell ceilings are twice the estimates.
     - none
     - No change: synthesis settings alone move the count by half.
     - sign-off ``size``
   * - R16
     - The scan ports and the port-register check.
     - none
     - No change: each level's own registers are one shift group, so no offset
       list is needed.
     - sign-off ``clocks`` in shift

Second review
-------------

These cases were found by reading the plan after the first review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The FIFO output consulted the new table's map of occupied words while
       the old frame's last words were still queued, so a word used by the old
       table and empty in the new one put every later word one place late.
     - serious
     - Every FIFO entry carries its word index and frame bit, and the output
       sends the head only when its tag is the word due.
     - ``test=switch``
   * - S2
     - Removing a carrier from a live link left its ring full while the
       baseband kept sending, so its waiting beat blocked the shared TX port
       until reset; a carrier that sent before its table was active did the
       same.
     - serious
     - Beats for inactive carriers are accepted and discarded; a table switch
       clears the ring of every carrier whose entry changed.
     - ``test=switch``
   * - S3
     - A reset of one domain cleared the other domain's handshake flops
       asynchronously, inside the setup window of the table registers.
     - serious
     - The other domain's reset passes a synchronizer for assertion and release
       and acts as a synchronous clear; only a domain's own reset is
       asynchronous.
     - ``test=resets``
   * - S4
     - Stuffing restarted every radio frame, so a GSM carrier (325/4,608)
       received 2,708 samples where 2,708.33 were due, and its ring filled
       within two seconds.
     - serious
     - Stuffing counts over a cycle of three radio frames, sent as CYC in the
       control word, and ``den`` must divide 115,200.
     - ``test=rates`` and the model's self-test over a whole cycle
   * - S5
     - A commit could not finish on a link that receives nothing, and the plan
       did not say whether tables could be written while a commit was pending.
     - serious
     - A link out of sync switches receive together with transmit; writes are
       refused while a commit is pending; pending clears after both
       directions.
     - ``test=commit``

Cases found after the reviews
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Receive arms its switch at the commit and switches at the next received
       slot with ``n = 0``. A frame ``n = 0`` sent with the old table less than
       one loop delay before the commit still arrives after it, so receive
       would switch a stuffing cycle before transmit.
     - serious
     - fixed: receive is armed at the transmit switch instead of the commit,
       which holds for loops shorter than the stuffing cycle
     - ``test=inflight`` commits on three links with loops of 400, 3,000
       and 6,000 cycles while an old ``n = 0`` frame is in flight, and
       fails on the unpacker armed at the commit

Review of the power recovery
----------------------------

Release 1.2's change for power was reviewed for faults before layout, against
the specification and the change alone: the clock gates that synthesis adds for
register enables, the load enables of the divider, rate and write stages and of
the SRAM read-data register, and the isolation of the word FIFO's write buses. The review
compared each changed unit with its release 1.1 version in a simulation of its
own, cycle by cycle at the unit's ports. Those scratch simulations are not part
of the project. The review also covered explicit gates on the register port's
counters and read words, which were later taken out of the change (the top's
placement grew longer with them, see the run record of release 1.2's power),
so its findings on them no longer apply.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A clock gate that synthesis adds has its test enable tied low, so a
       register behind it would not shift unless layout joins the pin to
       ``scan_en``.
     - serious
     - The scan swap stage joins every ``sg13g2_slgcp_1`` test enable to
       ``scan_en`` and stops if one is left off it.
     - ``make scan-sim``: every chain of both levels shifted on the final
       netlists, every flop's position checked
   * - P2
     - Port inputs now reach clock-gate enables, whose clock arrives ahead of
       the registers' clock.
     - timing
     - none needed
     - sign-off ``slack`` (clock-gating checks in every mode and corner) and
       ``make flat-timing``
   * - P3
     - The gates that synthesis adds are not opened by the core reset, unlike
       the RTL's own gates.
     - minor
     - The registers' cells take the reset at its level; the specification
       states the rule for the RTL's gates only (Clocks, resets and modes).
     - ``make reset-sim``: control outputs four-state after reset on the
       final netlists
   * - P4
     - The RX store's SRAM write address and data stay unknown after power-up
       until the first stored word, where they used to settle within five
       cycles. The write enable is low throughout.
     - minor
     - none: the macro ignores its address and data while disabled
     - ``make sim`` (four states, with the kit's SRAM model)
   * - P5
     - The SRAM read-data register now loads only in the cycle after a read,
       which is right only while the macro holds its output between reads.
     - minor
     - none: the macro's output changes only at a read; synthesis gates the
       register's clock and leaves its data pins on the macro's output
     - every bench run, through the TX packer and the RX unpacker
   * - P6
     - Isolating the FIFO's write buses puts the push decode ahead of
       70 x 28 data pins.
     - timing
     - none needed
     - sign-off ``slack``

The divider, rate and write stages load with the valid bit that travels with
them, and every reader of a stage is qualified by that bit, so the review found
no case in which a port sees the change.

Review of the area recovery
---------------------------

Release 1.3's change for area was reviewed for faults against the
requirements, the specification and the change: minimum input budgets of the
partition, smaller port buffers, shared tie cells at the SRAM pins, the
partition's antenna data in place of the top's diodes, hold repaired before
routing to a smaller margin with a post-route repair stage, and the top's pin
table. The review timed the boundary on the first layouts of the change with
the flow's parasitics, at the fast and slow corners.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The change as first laid out left the top at 585,826 um2, 8,226 um2
       over its goal. Its hold cells had not fallen (1,665), since the repair
       before routing padded ends that met narrowly.
     - major
     - Hold before routing at the top to a margin just under zero, the
       post-route stage to 0.05 ns, and output port buffers of twice the
       smallest drive; area recovery after routing was tried and taken out
       (runs/area_1_3.rst, attempts C to F).
     - sign-off ``goals`` on ``cell_area_um2``; sign-off ``slack``
   * - A2
     - The basis of the minimum budgets named at least 0.5 mm of wire on
       every strip input, but one input of the first layout reached its pin
       over 45 um, and the earliest timer input arrived 0.331 ns after the
       partition's mean clock, 0.031 ns over its budget.
     - minor
     - The budgets are stated as credit for the top's cells, and the top's
       sign-off checks hold at every partition pin against the views, which
       carry each input's hold requirement (doc/budgets.rst).
     - sign-off ``slack`` of the top (hold at the partition pins, every mode
       and corner); ``make flat-timing``
   * - A3
     - A utilization floor three points under the target left the top a
       window of 6,250 um2, which further recovery would leave.
     - minor
     - ``make layout-targets`` holds the utilization at most at its target
       and has no floor.
     - ``make layout-targets`` and its negative cases
   * - A4
     - ``make flat-hierarchy`` compares views against flat timing at the
       partitions' inputs for setup at the slow and typical corners and for
       hold at the fast one only, while the top now closes hold at those pins
       at the slow corner too.
     - minor
     - none: ``make flat-timing`` reads hold of every endpoint flat at every
       corner, and the slow corner's hold slack at the partition pins was
       0.48 ns or more
     - ``make flat-timing``
   * - A5
     - The partitions' latency in the top's settings was that of an earlier
       partition (mean 1.403 ns slow, against 1.508 ns for release 1.3), so
       the tree's report and its trim decision read each partition 0.10 ns
       early.
     - minor
     - The table is renewed from release 1.3's routed partition. No trim
       buffer is placed either way.
     - ``make clock-tree-check`` (flat insertion and skew)
   * - A6
     - ``rst_n``'s minimum budget of 0.3 ns holds in capture too, where the
       top does not time hold from ``rst_core_n``.
     - minor
     - none: in capture the resets change only with the clocks stopped
       (specification, Modes)
     - ``tb/iqf_tb_test_reset.sv`` (capture resets with the clocks stopped)
   * - A7
     - The floorplan's check of the east pins compared their height with the
       partition's pin, not their layer.
     - minor
     - The check compares the layer too.
     - the top's floorplan stage

Review of the functional repairs
--------------------------------

Release 1.4's four repairs were reviewed for faults against the
specification, the interface and the change: the receive switch of a link
that loses sync, carriers enabled with ``num = 0``, the register port's answer
under a core reset, and the RTL's assertions in shift. The review worked each
case through the RTL and ran it in the simulator on the locked bench, the
repair bench and the sign-off's gate-level runs of the first layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A link out of sync at the transmit switch could still hold slots of the
       old table in its store, behind a stalled ``bb_rx`` port, and one with
       ``n = 0`` would have restarted the unpacker on the new table. The same
       holds for the slot of the last frame before a loss of sync, which the
       store marks full up to four cycles after the frame's last word.
     - major
     - Every switch without a frame marks all the store's slots stale, and a
       frame accepted later clears its slot's mark; stale slots and the two
       banks already taken are dropped.
     - ``tb/iqf_tb_repairs.sv``, ``sync_loss_commit``: a loss after the
       transmit switch with ``bb_rx0`` held, and every link cut at a
       hyperframe before its transmit switch, with no beat out before the
       next ``n = 0``; a link out of sync at the switch with old slots still
       stored is not run
   * - F2
     - The first register-side repair put a register without the register
       reset's release behind the core reset's view. With both resets
       released together it answered ``reg_err`` to a write that the core,
       already running, then made.
     - major
     - The register side keeps the two-stage view of the core reset that
       reads as running during a register reset, and passes a request on only
       while a second view, cleared at once by the core reset, also shows the
       core out of reset; a request waits the cycles in which the two differ.
     - locked bench ``test=resets``; sign-off ``gatesim`` of the partition
       (``test=corners`` on the final netlist, an access at the release of
       both resets after shift)
   * - F3
     - A core reset that asserts inside the setup window of the
       ``clk_reg`` edge at which ``reg_ack`` rises can leave a register that
       reads the core reset's view metastable.
     - minor
     - Only ``reg_err`` reads the view at that edge, and ``reg_rdata`` is
       zero whenever ``reg_err`` is set, so the answer is either the core's
       or ``reg_err`` with zero data, never a mix; ``reg_err`` has the host's
       next edge to settle.
     - ``reset_answer`` sweeps the reset over the access in 2.5 ns steps
   * - F4
     - The RTL's assertions stop when ``scan_en`` rises and start again at the
       next reset, so a fault that shows only in ``func`` after a test
       sequence without a reset is not asserted on.
     - minor
     - none: the state after shift is arbitrary until the next reset
       (specification, Modes)
     - ``shift_assertions`` fails on any assertion through shift and capture
   * - F5
     - The top's table of partition latencies was release 1.3's, 0.083 ns
       late at the slow corner for the repaired partition.
     - minor
     - The table is renewed, and ``make partition-latency`` fails where table
       and routed partition differ.
     - ``make partition-latency`` and its negative case
