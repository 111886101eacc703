Functional repairs of release 1.4
=================================

Release 1.3's RTL (44cfa18) had four faults that show at the top's ports with
``clk_core`` at 122.88 MHz and ``clk_reg`` at 50 MHz, at ``NUM_CARRIERS`` = 8
and 12. Each was repaired at its cause, each has a run of the repair bench
``tb/iqf_tb_repairs.sv`` that failed before the repair and passes after it,
and both levels were laid out again from the repaired RTL on release 1.3's
outlines and pins. The locked bench is unchanged and passes.

Faults and repairs
------------------

1. A link that lost hyperframe sync after its transmit switch never finished
   its commit: COMMIT read ``0x05`` for as long as the link was down, and its
   tables refused writes. ``iqf_rx_unpacker`` looked for a link out of sync
   only in the transmit switch cycle. It now switches receive in the first
   cycle out of sync while its switch is armed, and both kinds of switch
   without a frame drop every slot stored before: the store marks its slots
   stale (``slot_drop``, ``slot_stale``), and the two banks already taken are
   passed on as discarded.
2. A carrier enabled with ``num = 0`` filled its ring, since the scheduler
   never reads it, and its next beat then held the link's TX port for good.
   ``iqf_tx_ingress`` now counts a carrier as active only with ``num`` nonzero,
   as the scheduler does, so its beats are accepted and discarded. Such an
   entry stays legal, with an empty container that ends at ``pos``.
3. A core reset in the last two ``clk_reg`` cycles of a register access gave
   an acknowledge without ``reg_err``, with data that the reset was clearing.
   ``iqf_reg_port``'s answer registers have no reset now, and the register
   side takes the core reset through a second view that the assertion clears
   at once; an answer taken after it cleared goes out as ``reg_err`` with zero
   data.
4. ``word_on_time`` of ``iqf_tx_cw`` fired in shift, and ``overflow`` and
   ``write_latency`` have the same form. The assertions stop when ``scan_en``
   rises and start again at the next reset.

Repair bench
------------

The bench was written from the specification and the fault descriptions. Each
run ended in ``BENCH FAIL`` (or, for ``shift_assertions``, the simulator's
error exit) on the RTL of 5210b56, at 8 and at 12 carriers:

- ``sync_loss_commit``: COMMIT read ``00000005`` 160 cycles after the fiber
  cut, and a write to link 0's TX table was refused.
- ``zero_num_carrier``: the TX port held a beat for carrier 0 for 48 cycles,
  and carrier 1 went empty in every frame; 45 beats passed (24 at 12
  carriers).
- ``reset_answer``: with the core reset 70 to 107.5 ns after the request, the
  read of ID was acknowledged without ``reg_err`` and with zero data; the
  TX_POS write failed from 70 to 105 ns and the COMMIT from 730 to 765 ns.
- ``shift_assertions``: ``payload word 0 reached the word FIFO after its
  slot`` in all four links, 23,924 times.

On the repaired RTL the eight runs pass (``make repair-sim``); in the bench's
first form the commit was seen finished 115 cycles after the cut. The
sign-off's own simulator drops a declaration initializer of an automatic
array that calls a function, so ``reset_answer`` sent a write to address
0x000 there; every such variable is set in a statement now (33e1c09).

The first sign-off mutant runs with the bench left three mutants of the
repaired logic alive: ``iqf_rx_unpacker.sv:330`` (the switch without a frame
left out of ``waiting_q``), ``iqf_reg_port.sv:134`` (``core_up`` held at 1
for ``req_flag``) and ``iqf_rx_unpacker.sv:340`` (the switch mark of a
flushed bank). Two new cases catch the first two: ``sync_loss_commit`` ends
with every link cut at a hyperframe before its transmit switch, and
``reset_answer`` holds a TX_POS write through both resets with
``rst_core_n`` released from 40 ns before ``rst_reg_n`` to 60 ns after it,
checking that a write answered with ``reg_err`` was not made and one answered
without it was. The third needs a commit pulse at the partition while a bank
still holds a switch slot, which the top's tables refuse, so no run at the
top's ports reaches it; it is listed in ``runs/mutants.rst``. With the
final bench, the function checks (``signoff run --only
bench,coverage,mutants``) gave lines 99.9% and branches 99.3% at the top,
100% and 99.5% at the partition, and mutants 30 of 30 and 19 of 20 at the
top, 28 of 30 and 20 of 20 at the partition.

Attempts
--------

The development build ran both levels to GDS after each change of the RTL.

=====================  ==========================================================================
Attempt                Outcome
=====================  ==========================================================================
first register port    The register side's view of the core reset was cleared at once and a
(eba56f8)              register of it (``core_down``) had no register reset. The locked
                       bench's ``test=resets`` failed (``a write answered with reg_err took
                       effect``, eight times) until that register lost its register reset; then
                       the partition's gate-level ``test=corners`` on the final netlist failed
                       from every start (a read of ID at the release of both resets after shift
                       answered ``reg_err``), because the view still lagged the core's release
                       when the register side took the request.
second register port   The two-stage view that reads as running during a register reset is
(f3727be)              kept, and a second view, cleared at once, gates the request and the
                       answer. The partition's gate-level runs pass (24 of 24) and the 22
                       simulator runs pass.
=====================  ==========================================================================

Layout
------

Synthesis, placement and routing are release 1.3's flow. The partition's hold
repair after global routing added 804 cells where release 1.3's added 103, and
the post-route stage 197 more: the repaired RTL placed the SRAM address and
enable paths differently, and release 1.3's RTL, laid out again on the same
machine, gave release 1.3's 404 hold cells exactly. The top's table of
partition latencies was renewed from the repaired partition (``make
partition-latency``). The figures of the development build, which the release
run repeats, are in ``runs/release_1_4.rst``.

First request after a release of both resets in capture
--------------------------------------------------------

The second register port gates a new request with ``u_core_up_sync``, which
the core reset clears at once and whose two ``clk_reg`` stages ``test_mode``
does not bypass. After a release of ``rst_reg_n`` and ``rst_core_n`` in the
same stop of the clocks in ``capture``, a request present at the first
``clk_reg`` edge therefore waits two edges, as in ``func``; after a release of
``rst_reg_n`` alone it is taken at the first edge. The specification's Modes
paragraph and the integration notes' Resets section had said the first edge
without the condition, and now give both cases.

The run behind the change, on the RTL of release 1.4 (cd1b79e) on 28
December: a copy of the locked bench's ``iqf_tb_test_reset.sv``, outside the
tree, that also drops and raises ``rst_core_n`` with ``rst_reg_n`` in its
capture register resets, run as ``make sim`` runs ``test=capture_reset`` at
``NUM_CARRIERS`` 8. Every first access after such a release was acknowledged
8 ``clk_reg`` edges after it, in ``capture`` as in ``func`` (``first access
after a register reset: 8 clk_reg edges in func, 8 to 8 in capture``); the
copy's capture check failed at those accesses and its link checks, which do
not expect the added core resets, failed too (902 errors); the run ended in
``BENCH FAIL``, as expected of the copy. The committed bench, which
releases ``rst_reg_n`` alone, gives 6 and 8 (release 1.4's run). Nothing in the
RTL, the benches or the layout changed, and no layout was run.
