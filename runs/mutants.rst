Mutant survivors
================

The sign-off runs of the RTL freeze left nine mutants that no bench run caught,
three at the partition and six at the top. The bench run ``test=corners`` was
added for them and catches seven. The other two cannot change any port in a
legal sequence, for the reasons given below.

The figures come from the mutant check of both levels with the new run, first
alone (``signoff run ... --only mutants -j 4`` before commit 28a0654) and then
in the whole runs of release 1.0 at f35c69b (``runs/release.rst``), which gave
the same counts. Both draws hold the same mutants as the freeze runs, since the
draw is taken from the frozen RTL.

.. list-table:: Mutants caught
   :header-rows: 1

   * - Level
     - Run
     - All modules
     - Control logic
   * - ``iqf_link``, as ``dut.u_link0``
     - ``build/signoff/iqf_link`` (freeze)
     - 27 of 30, 90%
     - 19 of 20, 95%
   * - ``iqf_link``, as ``dut.u_link0``
     - release 1.0, whole run
     - 29 of 30, 96.7%
     - 20 of 20, 100%
   * - ``iqf_top``
     - ``build/signoff/iqf_top`` (freeze)
     - 26 of 30, 86.7%
     - 18 of 20, 90%
   * - ``iqf_top``
     - release 1.0, whole run
     - 30 of 30, 100%
     - 19 of 20, 95%

Each draw also holds one mutant proved equivalent and one set aside by the
check's own rule, as at the freeze.

The corners run
---------------

The run uses all four links with loops of 6 to 15 cycles, so that each case
meets the mutated instance wherever the draw puts it. It starts from zeros
(``+verilator+rand+reset+0``), for the reason given under
``iqf_rx_unpacker.sv:743``. It lasts 395 us of simulated time, about 6 s in
the bench check of the top (``build/h2_mut/so_top_bench``), where the twelve
runs take 34 s together.

.. list-table::
   :header-rows: 1

   * - Part
     - Check
     - Mutant caught
   * - requests in a core reset
     - Two writes to ``MGMT_TX`` while ``rst_core_n`` is held, and one at its
       release, are answered with ``reg_err`` and change nothing. ``reg_ack``
       never rises unless ``reg_req`` was high when the port decided.
     - ``iqf_reg_port.sv:118`` (top)
   * - full receive port
     - Eight containers of 512/64 samples a frame (8-bit samples, ``den``
       with bit 6 set) fill the RX port. Every second container starts 48
       bits into the word after the last read of the one before. Each link
       delivers at least 510 beats in 16 frames and drops nothing.
     - ``iqf_rx_unpacker.sv:647`` (top), ``iqf_rx_unpacker.sv:271``
       (partition)
   * - shift without pulses
     - With the clocks stopped, ``test_mode`` and ``scan_en`` rise and fall
       again. Traffic goes on, every link keeps sync and nothing is dropped.
     - ``iqf_clock_mux.sv:8`` (top)
   * - odd counts of wide samples
     - Eight carriers of five 16-bit samples a frame, 48 bits into a word, so
       that the three-sample action of a frame without residue ends two words
       after the action before it.
     - ``iqf_rx_unpacker.sv:743`` (partition)
   * - restarts at the reads
     - For each carrier, a beat with ``tuser`` set is placed at nine offsets
       around the scheduler's look at its ring, followed by beats for other
       carriers, first the carrier whose number differs in bit 1. A wait of
       any of those beats fails.
     - ``iqf_tx_ingress.sv:110`` (both)
   * - shift with 3,072 pulses
     - From sync, with empty tables, 96 frames of test clock pulses. Without
       stitched chains the timer is then 96 frames on and every link has lost
       sync on its forced-low inputs.
     - ``iqf_clock_delay.sv:14`` (top)

The shift with pulses has two outcomes. In RTL and in netlists without scan
chains every register runs its own logic at each pulse of its group's delayed
test clock, so the frame numbers after shift and the sync status show that
each group was clocked. In a netlist with stitched chains the state after shift
is the shifted data, so the run resets the design instead and requires the
``scan_out`` of either all four links or none to have moved. The gate-level
check of both levels was run on the working tree (``build/h2_mut/so_top_gs``
and ``build/h2_mut/so_link_gs``) and passed all 24 items at each level. The
synthesized netlists took the first outcome. In the final netlists only the
top's group moved at the top level and only the four links at the partition
level, since each level's final netlist carries its own chains.

Each case was seen to fail on a hand-made mutant in a scratch copy of the RTL,
``build/h2_mut/rtl_multi``, where every mutation is switched on by a plusarg,
and to pass with none switched on. These runs used the simulator. The mutant
check then caught the same mutants in Verilator.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Mutation in the scratch copy
     - First failure of ``test=corners``
   * - ``iqf_reg_port.sv:118``
     - request flag set when a request is refused in core reset
     - ``reg_ack rose with no request``
   * - ``iqf_rx_unpacker.sv:647``
     - ``req_word_q | 4`` in the read-ahead compare
     - ``link 0: 455 RX beats in 16 frames of a full port``
   * - ``iqf_rx_unpacker.sv:271``
     - bit 6 of ``div_den_q[1]`` cleared in ``step3_t``
     - ``link 0: RX carrier 0 samples 8 and 9 are 00000000 00000000``
   * - ``iqf_rx_unpacker.sv:743``
     - ``cur_bits3_q`` held at zero
     - ``link 0: RX carrier 7 samples 2052 and 2053 are 00005140 ...,
       sent b1675140 ...``
   * - ``iqf_clock_mux.sv:8``
     - link 0's mux takes the inverted test clock
     - ``link 0: word 1 is 227eb75d5ef07dc6, management word 7c000000``
   * - ``iqf_tx_ingress.sv:110``, top
     - guard compare inverted
     - ``link 0: beat for carrier 3 waited after carrier 0 restarted 8 cycles
       after word 0``
   * - ``iqf_tx_ingress.sv:110``, partition
     - bit 1 of the compared carrier number inverted, for each of carriers 0
       to 7 in turn
     - a beat for carrier ``c`` waited after carrier ``c ^ 2`` restarted, in
       all eight
   * - ``iqf_clock_delay.sv:14``
     - output of the first stagger step stuck at 0
     - ``link 0: frame (x 6, hfn 0, bfn 3, cyc 0) after (x 101, hfn 0, bfn 3,
       cyc 0)``, then ``still in sync after 3072 shift pulses`` on links 1 to
       3

The check of stitched chains was seen to fail with the first stagger step stuck
at 0 and the partition's final netlist, where links 1 to 3 then get no test
clock: ``scan_out of links 1110 never moved in 3072 shift pulses``.

Mutants that remain
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no run can catch it
   * - top
     - ``iqf_tx_scheduler.sv:381``, ``cmd_valid`` never reset
     - The packer is the only load of ``cmd_valid``, and every other field of
       the command is reset. A command valid left from reset is therefore one
       command of position 0, width 0, no sample present and no
       ``cmd_last``. The packer keeps it as an open word of zeros and pushes
       nothing, and the zeros are ORed into the next word, which changes
       nothing. While the clocks run in reset the flop also follows the
       sequencer's run flag, which reset holds low. A capture-mode reset
       applied and released with the clocks stopped while ``cmd_valid`` was
       high gave the same link outputs with the mutant, held through reset or
       without a reset, as without it (a scratch run outside the bench).
   * - partition
     - ``iqf_tx_scheduler.sv:352``, bit 0 of ``a3_carrier`` stuck at 1 in
       carrier 1's rate gate
     - Carrier 1's rate registers are also written with carrier 0's result.
       The rate walk takes the enabled carriers in order, one a cycle, so
       carrier 1's own result follows a cycle later. The walk reads carrier
       1's accumulator a cycle after carrier 0's, before carrier 0's result is
       written. The read sequencer starts on carrier 1 only after carrier 1's
       own write and is done with it long before carrier 0's next result, 32
       cycles on. A carrier that is not walked in a frame is not read in it,
       and it can start to be walked only at a table switch, in a frame with
       n = 0, where its accumulator starts from zero and its slot count is
       loaded again. In shift every rate gate is open, whatever its enable.
       Every run passes with it.

``iqf_rx_unpacker.sv:743`` is caught only from a start of zeros. The mutant
check starts its runs from ones (``+verilator+rand+reset+1`` ahead of the
run's own plusargs), and the corners run's own setting takes its place. From
ones the bit count that is never loaded reads 127, more than any three-sample
action holds (96 bits). The action then waits for, and reads, up to two more
words and extracts the same bits from the window one or two cycles later, so
no value at a port changes. With the count held at 127 in the scratch copy, 96
tables (widths 12, 14, 15 and 16, rates of 5, 6.5, 7 and 7.5 samples a frame,
packed or a word apart, at offsets of 0, 20 and 40 bits) gave the same samples
as the RTL, no drop and at most four beats fewer in 64 frames. From zeros the
action extracts from the wrong words, as in the table above.

Release 1.1
-----------

The ECO's configuration draws its mutants from the patched copy
(``build/eco/src``) and runs the twelve bench runs of the patched bench with
the extra run ``test=rtd_sync``. In the whole run of the ECO'd top at c97c38d,
and again at 99fa3d1 with the same figures, it caught 30 of 30 over all
modules and 19 of 20 in control logic, 100% and 95% by the twelve runs alone. The draw is release 1.0's, with one mutant now
in ``iqf_rtd``, the delay register's bit 12 stuck at 0, which ``test=sync``
catches. The survivor is the scheduler's ``cmd_valid`` of the table above.
Coverage is 99.9% of lines and 99.4% of branches.

No drawn mutant falls on the valid bit's new logic. A scratch copy of the RTL
with the hyperframe event ahead of the loss (``tests/cases/rtd_faults.py``)
passes all thirteen runs in the simulator, because the ports cannot bring both
to the RTD unit in one cycle. ``make eco-formal``
answers it: the proof fails on that copy.

Release 1.2
-----------

Release 1.2's RTL changes the draw. In its whole runs (``runs/release_1_2.rst``)
the locked bench, with ``test=rtd_sync`` as the top's second bench, caught:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - ``iqf_link``, as ``dut.u_link0``
     - 29 of 30, 96.7%
     - 20 of 20, 100%
     - 29: carrier 1's rate gate, as in the table above, now at
       ``iqf_tx_scheduler.sv:362``
   * - ``iqf_top``
     - 29 of 30, 96.7%
     - 19 of 20, 95%
     - 105: ``cmd_valid`` never reset, as above; 18: the register side's
       reset select

Survivor 18 holds the select pin of the register side's reset mux at 0
(``u_reg_reset_mux``, one of the two kit mux cells that release 1.2 puts at the
reset selects). In the test modes the register side's reset then comes through
its synchronizer instead of straight from ``rst_reg_n``. A run that resets the
register side in capture mode and reads ``reg_err`` or a register within two
``clk_reg`` cycles of the release would show it. The bench is locked for
release 1.2 and has no such run, so the mutant stays open.

Power-only logic
~~~~~~~~~~~~~~~~

One drawn mutant falls on logic that only saves power, and the check set it
aside by its own rule, without proof: top 7, the word FIFO's group load held at
1 (``iqf_tx_word_fifo.sv:60``). Every group then sees the write buses in every
cycle, as all entries did in release 1.1. An entry still loads only when its
own clock gate opens, on its own load, so no stored word and no port changes.
The partition's set-aside mutant 6 (``iqf_sram_2p256x32.sv:20``, the RX bank's
write enable no longer held off by ``scan_en``) is release 1.0's logic and
changes only the macro's pins in shift.

The load enables of the divider, rate and RX write stages and of the SRAM read
registers were not drawn. Held on, each stage would load in every cycle as in
release 1.1, and every reader of a stage is qualified by the stage's valid bit,
so no port would change. The clock gates that synthesis adds are not in the RTL
and so not in the draw.

Release 1.3
-----------

Survivor 18 is answered by a second extra bench of the top, ``iqf_tb_test_reset``
in ``tb/iqf_tb_test_reset.sv``, with the one run ``test=capture_reset``. It
reuses the bench package, holds the top as ``dut`` and reaches nothing inside
it. The run lasts 68 us of simulated time, about 1 s in Verilator.

The run resets the register side as the resets are described in *Four-link IQ
transport framer*, section Clocks, resets and modes, and in *Integration of
iqf_top*, section Resets. In ``capture`` ``test_mode`` takes ``rst_reg_n``
straight to the flops, so the reset is changed only with the clocks stopped low
for 100 ns on either side. It is held for 25 ``clk_core`` and 10 ``clk_reg``
edges with both clocks running. The four links send frames throughout with no
carrier active. Every word is checked: word 0 numbers on across every reset,
word 1 carries the management word and the payload words are fill. The reset
is applied in these cases:

.. list-table::
   :header-rows: 1

   * - Mode
     - Register port when the reset is asserted
     - Access after the release
   * - ``func``
     - idle
     - read raised for the first ``clk_reg`` edge
   * - ``capture``
     - write to ``MGMT_TX`` held by the host, 0 to 12 ``clk_core`` cycles
       after its request (13 cases, from before the port takes it to just
       before ``reg_ack``)
     - the same write, still held
   * - ``capture``
     - idle (4 cases)
     - read raised for the first ``clk_reg`` edge
   * - ``capture``
     - a read raised in the reset and held
     - the same read
   * - ``capture``
     - a write raised in the reset and dropped before its end
     - none, and neither the register nor word 1 may change

.. list-table::
   :header-rows: 1

   * - Check
     - Source
   * - ``reg_ack`` is low from the assertion to the release and never rises
       without ``reg_req``
     - Four-link IQ transport framer, Resets
   * - the access after the release is answered without ``reg_err``, and a
       held write takes effect
     - Interface, Requests that meet
   * - tables, management words, counters, status and TIMER are kept, ID and
       CARRIERS read their values, and every register used reads zero after
       power-on
     - Four-link IQ transport framer, Resets, and Interface, Registers
   * - the first access after a release in ``capture`` is acknowledged no later
       than any other access in ``capture``, and at least two ``clk_reg`` edges
       sooner than after a release in ``func``
     - Four-link IQ transport framer, Modes (``test_mode`` bypasses both reset
       synchronizers)

The documents give no latency of the handshake in cycles, so the run measures
its own. It counts the rising ``clk_reg`` edges from a request, or from the
release, to the falling edge at which the host sees ``reg_ack``. An access that
closely follows another takes one edge more, while the previous handshake
returns to idle.

.. list-table:: Acknowledge latency in ``clk_reg`` edges, clk_core at 8.138 ns
   :header-rows: 1

   * - Access
     - ``func``
     - ``capture``
     - ``capture``, survivor 18
   * - any other access
     - 6 to 7
     - 6 to 7
     - 6 to 7
   * - first after the release
     - 8
     - 6
     - 8

Survivor 18 was made by hand in a scratch copy of the RTL, with the select of
``u_reg_reset_mux`` tied to 0. The run failed on it in the simulator and in
Verilator from a start of ones, with 18 errors, one for each release in
``capture``. The first was ``reset 0 core cycles into a write: first access
after the register reset acknowledged 8 clk_reg edges after the release,
against 7 at most for other accesses in capture and 8 after a release in
func``. On the RTL the run passed in the simulator for seeds 1 to 7 and for
``clk_core`` periods of 7.5, 8.0, 9.1 and 12 ns, and in Verilator from zeros,
ones and a random start.

Coverage and mutants of the top were then run on release 1.2's RTL with the new
bench (``signoff run signoff/iqf_top.toml --only coverage,mutants -j 4``). Both
passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - With ``test=capture_reset``
   * - mutants caught, all modules
     - 29 of 30, 96.7%
     - 30 of 30, 100%
   * - mutants caught, control logic
     - 19 of 20, 95%
     - 19 of 20, 95%
   * - survivors
     - 18 and 105
     - 105, ``cmd_valid`` never reset (``iqf_tx_scheduler.sv:391``)
   * - lines and branches covered
     - 99.9% and 99.4%
     - 99.9% and 99.4%

The mutant list gives ``18,all,caught,iqf_tb_test_reset.test=capture_reset``.
Mutants 28 and 32 were proved equivalent, and 1 and 7 were set aside by the
check's rule. Extra benches do not count at a release, where the design's own
bench still catches 96.7% and 95% and survivor 18 still counts. The partition
was not run again, since its RTL and bench are unchanged. The gate-level check
runs the design's bench alone, so the new run has not been run on a netlist.
The first attempt of this check failed on the bench itself, which printed
``BENCH FAIL`` after ``BENCH PASS`` because Verilator runs on past ``$finish``
to the end of the time step. The bench was corrected before the run above.

Release 1.4
-----------

Release 1.4's repaired RTL changes the draw again. The repair bench
(``tb/iqf_tb_repairs.sv``) stands as a third extra bench of both levels, with
the runs ``sync_loss_commit``, ``zero_num_carrier``, ``reset_answer`` and
``shift_assertions``. In the release run (``runs/release_1_4.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - mutants caught, all modules, design's own bench
     - 28 of 30, 93.3%
     - 28 of 30, 93.3%
   * - mutants caught, control logic, design's own bench
     - 20 of 20, 100%
     - 18 of 20, 90%
   * - with the extra benches
     - the same
     - 30 of 30 and 19 of 20
   * - caught only by an extra bench
     - none
     - 18 (``iqf_clock_mux.sv:8``, capture reset bench); 25
       (``iqf_rx_unpacker.sv:330``, the switch without a frame left out of
       ``waiting_q``, ``sync_loss_commit``); 98 (``iqf_reg_port.sv:134``,
       ``u_core_up_sync`` held at 1, ``reset_answer``)
   * - survivors
     - 29 (``iqf_rx_unpacker.sv:340``, a flushed bank's switch mark) and 31
       (``iqf_tx_scheduler.sv:362``, carrier 1's rate gate)
     - 105 (``iqf_tx_scheduler.sv:391``, ``cmd_valid`` never reset)
   * - set aside by the check's rule, and proved equivalent
     - 6; 1
     - 1 and 7; 1

Survivor 29 changes whether a bank flushed by a switch without a frame keeps
its switch mark. The mark matters only if a new commit reaches the partition
while that bank still holds a switch slot that the lookup has not entered.
The top's register port refuses a commit while the link's commit is pending,
and the pending bit clears only at that switch, so no run at the top's ports
can bring it about; the partition has no bench of its own. Survivors 31 and
105 are release 1.2's (above).

The first sign-off runs of the repair bench left mutants 25 and 98 alive. Two
cases were added for them: ``sync_loss_commit`` ends with every link cut at a
hyperframe before its transmit switch, and ``reset_answer`` holds a TX_POS
write through both resets with ``rst_core_n`` released from 40 ns before
``rst_reg_n`` to 60 ns after it. Each catches its mutant, which was seen
against the mutant before the run above (8,192 extra RX beats on link 2 for
25; ``a write answered with reg_err took effect`` for 98).

After release 1.4: the full flag of a stored beat
-------------------------------------------------

A one-line fault outside the sign-off's draw passed every bench run: in
``iqf_tx_ingress.sv``, line 149, the branch of the full flag taken when a beat
is stored compares the ring's level with ``FULL_LEVEL + 4`` instead of
``FULL_LEVEL - 4``. A store that fills the ring then leaves ``blocked`` low, and
a beat for the same carrier in the next cycle is written over the ring's oldest
unread pair, as are up to three more after it. The branch for a cycle without a
store still sets the flag, so the fault shows only when a link receives two
beats in a row for one carrier as that carrier's ring fills. In the locked
bench the round-robin source, which fills the rings, turns to the next of eight
carriers after every beat, and the paced source, which can repeat a carrier,
keeps the rings far from full. The repair bench's ``zero_num_carrier`` gives
carrier 1 every fourth beat.

With the fault in a scratch copy of the RTL outside the checkout, the simulator
passed the locked bench's twelve runs and ``rtd_sync``, the capture reset run
and the repair bench's four runs.

The repair bench's run ``full_ring_bursts`` was added for it. Each link is
offered a beat in every cycle, in blocks of consecutive beats for one carrier:

.. list-table::
   :header-rows: 1

   * - Link
     - Table
     - Block
   * - 0
     - 8 carriers, 15-bit samples, 6 a frame
     - 4 beats
   * - 1
     - 8 carriers, 13-bit samples, 5 a frame
     - 3 beats
   * - 2
     - 2 carriers, 16-bit samples, 8 a frame
     - 8 beats
   * - 3
     - 4 carriers, 14-bit samples, 7 a frame
     - 2 beats

Every table takes less than the port is offered, so the rings fill and the
beats of a block wait behind their own carrier's full ring. The carriers of a
link run at one rate, since a block that waits holds the port for every
carrier behind it. The bench package checks each container against the
samples the port took. The run requires, over 64 frames counted from 32 frames
after every carrier is primed, that no container goes empty, that each link's
port waits at least 16 times on a beat for the carrier of the beat it took
before (a wait inside a block), that no wait reaches 48 cycles, that
``TX_UNDERRUN`` matches the empty containers, and that the samples come back at
``bb_rx`` with no drop or loss of sync.

.. list-table:: ``full_ring_bursts`` in the simulator, 64 frames counted,
   NUM_CARRIERS 8 (12 where it differs)
   :header-rows: 1

   * - Link
     - Beats taken
     - Samples carried
     - Waits inside a block
     - Longest wait, cycles
   * - 0
     - 1,536
     - 3,072
     - 48
     - 27 (28)
   * - 1
     - 1,320 (1,321)
     - 2,640
     - 44
     - 30
   * - 2
     - 544
     - 1,088
     - 68
     - 28
   * - 3
     - 983
     - 1,960
     - 69
     - 21

The run passed on the RTL in the simulator at NUM_CARRIERS 8 and 12, for seed
2 and at a ``clk_core`` period of 7.5 ns, and in Verilator in the sign-off's
coverage checks of both levels with the same figures. On the scratch copy
with the fault it failed in the simulator at NUM_CARRIERS 8 and 12 and in
Verilator from zeros and from ones, with errors on all four links; the first
was ``link 2: carrier 0 in frame n = 4 carries f130f55a 769366fe ... (8
samples), expected dc6d2478 3cf25333 ... from sample 24`` at 8 carriers.

The sign-off's coverage and mutant checks of both levels were run again with
the new run (``signoff run signoff/iqf_link.toml --only coverage,mutants -j 4``
and the same for the top, on the tree of commit cc9f988). Both passed, with
release 1.4's figures: partition 93.3% of all mutants and 100% in control by
the design's own bench, survivors 29 and 31; top 93.3% and 90%, survivor 105,
with 18, 25 and 98 caught only by the extra benches; coverage 100% / 99.5% and
99.9% / 99.3% of lines and branches. The draw holds no mutant at line 149's
stored branch, so the fault stays outside the figures. It is caught only by
an extra bench, which a release does not count.

The development build then ran ``make signoff CHECK_JOBS=4`` at 042af80 on the
layouts of release 1.4, which it kept (DEF and GDS equal release 1.4's to the
byte): status 0, SIGNOFF PASS on the partition (30 checks) and the top (31
checks) with the same mutant and coverage figures, the shift configurations,
every project check, 24 simulator runs and the hand-off.

The run has limits of its own. Its beats never carry ``tuser`` and no restart
or table switch falls inside the bursts; every carrier of a link runs at an
integer rate with ``den = 1``; it bounds a wait by 48 cycles, not by the
specification's frames and slice. It does not measure how full a ring is when
``tready`` falls, since the samples read ahead of the link blur the count at
the ports. A scratch copy whose full flag rises one pair early (``FULL_LEVEL -
6`` and ``FULL_LEVEL - 4`` in line 149) passed the run in the simulator: the
port waits with one free pair in the ring, and every container still carries
the samples the port took.
