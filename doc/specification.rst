Four-link IQ transport framer
=============================

The framer sits between the baseband and four optical transceivers of the DAS
head-end chip. Each link runs CPRI line-rate option 7 as one 64-bit word in
every cycle of the 122.88 MHz core clock. A basic frame is 32 words (2,048
bits), a hyperframe is 256 basic frames (66.67 us) and a radio frame is 150
hyperframes (10 ms). Words 0 and 1 of a basic frame carry the control word and
words 2 to 31 carry 1,920 bits of IQ payload.

On transmit, baseband samples arrive per carrier on a 64-bit AXI4-Stream port,
wait in SRAM, and are placed in the payload by the stuffing scheduler and the
barrel packer. The control-word unit completes the frame. On receive, the sync
state machine finds the hyperframe, the payload is stored in SRAM as received,
and the unpacker returns each carrier's samples on a 64-bit AXI4-Stream port.

The design point is eight carriers a link at 30.72 Msps with 15-bit I and Q.
Each carrier then has 8 samples in every basic frame and the payload is full
(8 x 8 x 30 = 1,920 bits).

Ports and registers are specified in :doc:`interface`. The review findings and
the cases that cover them are in :doc:`design_review`.

Levels and units
----------------

The partition ``iqf_link`` is one link. It is hardened once and placed four
times as ``u_link0`` to ``u_link3``. The top ``iqf_top`` holds the baseband
register slices, the carrier tables, the frame timer, the round-trip delay
counters, the register port and the test clocking.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``iqf_tx_ingress``
     - partition
     - AXI TX slave, per-carrier write pointers and fill levels, TX SRAM writes
   * - ``iqf_tx_scheduler``
     - partition
     - rate accumulators, samples per basic frame, read order, active TX table
   * - ``iqf_tx_packer``
     - partition
     - TX SRAM reads, cut to 2W bits, rotate to bit position, word FIFO
   * - ``iqf_tx_cw``
     - partition
     - control word, payload fill, output register and K flags
   * - ``iqf_rx_sync``
     - partition
     - hyperframe sync, control-word fields, management word, hyperframe event
   * - ``iqf_rx_store``
     - partition
     - received payload words into RX SRAM, slot tags, overflow drop
   * - ``iqf_rx_unpacker``
     - partition
     - RX SRAM reads, stuffing rule, container extraction, widening, residue,
       AXI RX master, active RX table
   * - ``iqf_sram_2p256x32``
     - partition
     - wrapper of ``RM_IHPSG13_2P_256x32_c2_bm_bist``
   * - ``iqf_axis_slice``
     - top
     - registered AXI4-Stream slice at each baseband port
   * - ``iqf_reg_port``
     - top
     - request/acknowledge port in ``clk_reg``, handshake into ``clk_core``,
       address decode
   * - ``iqf_carrier_config``
     - top
     - register-visible carrier tables, rule check, commit and pending status
   * - ``iqf_frame_timer``
     - top
     - cycle, basic-frame, hyperframe, radio-frame and stuffing-cycle counters
   * - ``iqf_rtd``
     - top
     - round-trip delay of each link
   * - ``iqf_test_clocks``
     - top
     - clock muxes and the shift stagger delay line
   * - ``iqf_clock_gate``, ``iqf_sync``, ``iqf_clock_mux``,
       ``iqf_clock_delay``, ``iqf_shift_gate``
     - both
     - wrappers of kit cells: test-controlled clock gate, synchronizer, clock
       mux, delay cell and the gate that ``scan_en`` forces in shift

``NUM_CARRIERS`` is a parameter of both levels (6 to 12). It sets the carrier
contexts of every link in both directions. Below 8 the design point cannot be
carried.

Frame format
------------

Bit ``b`` of a 64-bit word is ``data[b]`` and byte ``i`` is ``data[8i+7:8i]``.
Word 0 of a basic frame is the first of its 32 words on the link.

.. list-table:: Control word
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 7:0
     - sync byte: K28.5 (``8'hBC``) with ``k[0]`` set in basic frame 0 of a
       hyperframe, otherwise D16.2 (``8'h50``) with ``k`` clear
   * - 0
     - 15:8
     - basic-frame number X (0 to 255)
   * - 0
     - 23:16
     - hyperframe number HFN (0 to 149)
   * - 0
     - 35:24
     - radio-frame number BFN (0 to 4095)
   * - 0
     - 37:36
     - position in the stuffing cycle, CYC (0 to 2)
   * - 0
     - 63:38
     - zero
   * - 1
     - 31:0
     - management word
   * - 1
     - 63:32
     - zero

``link_tx_k`` is ``8'h01`` in word 0 of basic frame 0 of every hyperframe and
zero in every other word.

Payload bit ``p`` (0 to 1,919) is bit ``p mod 64`` of word ``2 + p / 64``.

Carriers and containers
-----------------------

Each carrier ``c`` of a link and direction has a table entry.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``enable``
     - 1
     - carrier in use
   * - ``width``
     - 5
     - sample width W of I and of Q, 8 to 16
   * - ``pos``
     - 11
     - first payload bit of the container
   * - ``num``
     - 20
     - rate numerator
   * - ``den``
     - 17
     - rate denominator

The rate is ``num / den`` samples a basic frame, at most 8. The container holds
``C = ceil(num / den)`` sample slots of ``2W`` bits each. Slot ``j`` occupies
payload bits ``pos + 2Wj`` to ``pos + 2Wj + 2W - 1``. Its lower ``W`` bits are
I and its upper ``W`` bits are Q.

A sample on the baseband ports has 16-bit I and Q. The link carries the ``W``
most significant bits of each, and the receive side returns them in bits
``15:16-W`` with zeros below. A round trip therefore clears the ``16 - W``
least significant bits of I and Q.

On the AXI ports a beat carries two consecutive samples of one carrier, named
by ``tdest``: ``tdata[15:0]`` is I and ``tdata[31:16]`` is Q of the first,
``tdata[47:32]`` and ``tdata[63:48]`` those of the second.

The cfg ports carry a table as ``NUM_CARRIERS`` entries of 54 bits, carrier 0
in the lowest bits, each entry packed as ``{den, num, pos, width, enable}``
with ``enable`` in bit 0.

Stuffing rule
-------------

Basic frames are numbered by ``n`` within a stuffing cycle of three radio
frames (115,200 basic frames, 30 ms):

``n = CYC x 38,400 + HFN x 256 + X``

Carrier ``c`` has ``k(n) = floor((n + 1) x num / den) - floor(n x num / den)``
samples in basic frame ``n``. They fill slots 0 to ``k - 1`` of the container,
and slots ``k`` to ``C - 1`` are sent as zero. ``den`` must divide 115,200
(``2^9 x 3^2 x 5^2``), so that every carrier has a whole number of samples in a
cycle and the pattern repeats exactly. This covers carriers on the 1.92 Msps
raster, 3.84 Msps, 1.2288 Mcps (8/25), 1.28 Mcps (1/3) and GSM at 270.833 ksps
(325/4,608). A cycle of one radio frame would not: GSM needs 2,708.33 samples in
10 ms.

Both directions evaluate ``k(n)`` with an accumulator per carrier. It is
cleared at ``n = 0`` and holds ``(n x num) mod den`` at frame ``n``. The
receive side takes ``n`` from the received control word, which carries CYC, so
that both ends agree. A TIMER load does not clear the accumulators. Transmit
therefore follows ``k(n)`` of the loaded numbers only from the next ``n = 0``,
and receive treats the jump in ``n`` as a discontinuity.

Configuration rules
-------------------

A table is legal when its enabled entries, taken in carrier order, meet these
rules:

- ``8 <= width <= 16``, ``den >= 1``, ``num <= 8 x den`` and ``den`` dividing
  115,200
- ``pos`` at or after the end of the previous enabled entry, where an entry
  ends at ``pos + 2WC``
- ``pos + 2WC`` at most 1,920
- the reads of a basic frame, the sum of ``ceil(C / 2)`` over enabled entries,
  at most 32

The RX beats of a basic frame obey the same bound. An enabled entry with
``num = 0`` is legal. Its container is empty and ends at ``pos``, so its
``pos`` must still lie between the previous entry's end and 1,920.

The top checks both tables of a link when the commit bit is written. A commit
of a table that breaks a rule is answered with ``reg_err`` and leaves the active
tables as they are, so no illegal table is ever sent.

Table commit
------------

Software writes the TX and RX tables of a link and then writes the commit bit.
If the tables are legal the top pulses ``cfg_commit`` and the link's pending
bit is set.

Transmit switches when the scheduler starts basic frame ``n = 0`` of the next
stuffing cycle. It copies ``cfg_tx_table`` into its active copy, clears the
ring of every carrier whose entry changed, and pulses ``stat_tx_switched``.
Receive switches at the first stored slot with ``n = 0`` after the transmit
switch. It copies ``cfg_rx_table``, and pulses ``stat_rx_switched``. Receive is
armed at the transmit switch and not at the commit, because a frame with
``n = 0`` sent with the old table can still be in the loop when the commit is
written. This holds for any loop delay shorter than the stuffing cycle. A link
that is out of hyperframe sync in the cycle of ``stat_tx_switched`` switches its
receive table in that cycle, and a link that loses sync before its receive
switch switches it in its first cycle out of sync. A commit then finishes on a
link that receives nothing. The pending bit clears once both directions have
switched.

The scheduler decides the switch ``L + 7`` cycles before the strobe of the
``n = 0`` frame, where ``L`` is its lead (see below). A ``cfg_commit`` that
arrives in that cycle or later waits for the next stuffing cycle. The scheduler
copies the table and clears the rings ``L + 2`` cycles before that strobe, and
``stat_tx_switched`` pulses ``L + 1`` cycles before it. The scheduler takes the
number of frame ``n`` from the strobe of frame ``n - 1``, so a TIMER load that
lands on the strobe of the ``n = 0`` frame itself is not seen in time. Receive
keeps its residues and ``tuser`` state across a switch, so a carrier whose entry
changed may send its last sample under the old entry and its first under the
new one in one beat. ``stat_rx_switched`` pulses when the unpacker reaches the
switch slot. On a switch while out of sync, slots stored before the switch are
dropped or unpacked with the old table, and none is unpacked with the new one.
The unpacker then waits for the next ``n = 0``.

While a commit is pending, every write to that link's tables and to its COMMIT
register, bit 0 clear included, is refused with ``reg_err``, so the partition
copies a table that cannot change under it. Otherwise a COMMIT write with bit 0
clear does nothing. A register reset during the rule check abandons the commit.

Transmit path
-------------

Ingress
~~~~~~~

The TX banks hold one ring a carrier. Each of the 256 addresses of a bank holds
one sample (``{Q, I}``): even samples in bank 0, odd samples in bank 1. A ring
has ``R = 2^floor(log2(256 / NUM_CARRIERS))`` addresses in each bank, so 64
samples at ``NUM_CARRIERS = 8``. Carrier ``c`` owns addresses ``c x R`` to
``c x R + R - 1``.

A beat is written at one address in both banks. ``tready`` is high unless the
beat's carrier is enabled in the active TX table with a nonzero ``num`` and its
ring has fewer than two free samples. A beat for a carrier that is disabled in
the active TX table or enabled with ``num = 0``, or whose ``tdest`` is
``NUM_CARRIERS`` or more, is accepted and discarded. A beat with ``tuser`` set
clears its carrier's ring before it is written, so it becomes the ring's first
pair. A beat for a full ring waits, holding the port, until the scheduler frees
room, which takes at most ``ceil(2 den / num)`` basic frames.

At the top's port ``tready`` is that of the baseband slice, which passes a beat
to the partition in the next cycle and holds up to two beats that the partition
has not taken. The port therefore takes two more beats before a waiting beat
holds it, and a clear acts only on the beats that have reached the partition.

A sample slot is freed one cycle after its read, so a write never meets a read
of the same address. When a ``tuser`` restart or a table switch clears a ring
whose reads are in flight, that container still sends what was read, its
consumption is void, and a beat for that carrier then waits up to 3 cycles,
holding the port. A beat that reaches the ring in the cycle of a switch clear
is dropped with it.

Scheduler
~~~~~~~~~

The scheduler walks the enabled carriers in order and issues ``ceil(C/2)``
read cycles for each, one a cycle with no bubble between carriers, so a legal
table fits in the 32 cycles of a basic frame. A read cycle takes two samples
from the ring, one from each bank, each bank at its own address, since a ring's
read pointer can be odd.

A carrier's samples for frame ``n`` are taken only if its ring holds all
``k(n)`` of them. Otherwise the whole container is sent as zeros, nothing is
consumed and ``stat_tx_underrun`` pulses. A newly enabled carrier therefore
starts once its ring holds a frame's samples, which primes it.

The level is taken in the cycle before the carrier's first read request of the
frame and counts the beats that reached the partition before that cycle. A beat
that the baseband slice passes on in the next cycle is therefore counted if the
top's port accepted it at least 3 cycles before that request.

The scheduler works ahead of the frame on a fixed schedule. The lead and the
word FIFO depth are derived below.

Packer
~~~~~~

Every ``DOUT`` bit of the TX banks is registered next to its pin with no logic
between. The packer cuts each pair to 2W bits, rotates it to its bit position
and merges it into the current payload word. A word is pushed into the word
FIFO when it is complete, tagged with its word index and the low bit of its
basic-frame number. Words that hold no container are never assembled. A word
that a container covers is pushed even when all its slots there are absent.
The banks are read only for present samples. The frame bit is a toggle that
flips at every strobe, in the scheduler and in the control-word unit alike, so
the tags stay consistent across a TIMER load.

Word FIFO and lead
~~~~~~~~~~~~~~~~~~

The FIFO output is read by the control-word unit in payload word order. When
the head's tag equals the word due, the head is sent. Otherwise the word is
sent as fill (all zero), which is right for a word that holds no container.
Because every entry carries its own tag, a table switch cannot shift the
payload (see the review table, case S1).

The lead of the scheduler ahead of the strobe and the FIFO depth are the worst
case over legal tables, including wide carriers followed by narrow ones, plus
the reads in flight. They are derived in the section below by the script
``scripts/fifo_bound.py``.

.. include:: fifo_bound.rst

Control word unit
~~~~~~~~~~~~~~~~~

The basic-frame strobe ``tmr_bf_strobe`` marks the first cycle of basic frame
``(tmr_cyc, tmr_bfn, tmr_hfn, tmr_x)``. Word 0 of that frame is at
``link_tx_data`` exactly ``L_TX = 6`` cycles after the strobe is at the timer's
output register, in every frame. ``link_tx_data`` and ``link_tx_k`` come from
registers and are zero until the first strobe.

Receive path
------------

The transceiver delivers words already aligned to the comma in byte 0.

Sync state machine
~~~~~~~~~~~~~~~~~~

``iqf_rx_sync`` has three states.

.. list-table::
   :header-rows: 1

   * - State
     - Action
   * - HUNT
     - a word with ``k = 8'h01``, sync byte ``8'hBC`` and X = 0 starts a basic
       frame; go to VERIFY
   * - VERIFY
     - word 0 of each basic frame is checked; after 256 good frames in a row go
       to SYNC, after a bad one go to HUNT
   * - SYNC
     - frames are stored; four bad frames in a row go to HUNT and pulse
       ``stat_rx_sync_loss``

Word 0 is good when its sync byte and ``k`` match its X as in the frame format,
and X is one more (mod 256) than the previous frame's. A bad frame in SYNC is
not stored. ``stat_rx_sync`` is high in SYNC.

The frame found in HUNT counts as the first of the 256 good frames, so SYNC
starts at frame 0 of the next hyperframe, which is the first frame stored. The
expected X advances in every frame, a bad one included. After a bad frame in
VERIFY, or the fourth in SYNC, hunting restarts at the next word.

In SYNC, word 0 of basic frame 0 of each hyperframe pulses ``stat_rx_hf`` with
its ``stat_rx_hfn`` and ``stat_rx_bfn``, exactly ``L_HF = 3`` cycles after the
word is at ``link_rx_data``. ``mgmt_rx_word`` takes word 1 of that basic frame.

Round-trip delay
~~~~~~~~~~~~~~~~

``iqf_rtd`` in the top measures each link's round-trip delay at every
``stat_rx_hf`` and sets its valid bit. The link's ``stat_rx_sync_loss`` clears
the valid bit, and the first hyperframe in sync after it sets the bit again with
a new delay. The register and its rules are given in :doc:`interface`,
Round-trip delay.

Store
~~~~~

The RX banks hold eight slots of 30 words, bits 31:0 in bank 0 and 63:32 in
bank 1, slot ``s`` at addresses ``30s`` to ``30s + 29``. Each slot carries the
tag ``(CYC, HFN, X)`` of its frame. A payload word is written into SRAM exactly
``L_RX = 5`` cycles after it is at ``link_rx_data`` (the write edge ends the
fifth cycle), within the 6-cycle bound. An assertion in ``iqf_rx_store`` checks
this on every write from a reset until ``scan_en`` rises, because the SRAM pins
are not visible at the top's ports.

A slot that the unpacker has not finished is never written. When the next slot
is still busy at word 0 of a frame, the whole basic frame is dropped and
``stat_rx_drop`` pulses.

Unpacker
~~~~~~~~

The unpacker takes full slots in order, evaluates ``k(n)`` from each slot's tag
with its own accumulators, and reads the words that hold each enabled carrier's
container, one word a cycle. It extracts the present samples at their bit
positions, widens them to 16 bits and sends beats of two samples. A carrier with
an odd number of samples keeps the last one as residue for the next frame.

It sustains one beat a cycle across carrier and slot changes, since at the
design point the RX port runs at 100%. A beat waits while ``tready`` is low.

When the next slot's ``n`` is not one more than the previous slot's (after a
drop, a loss of sync or at start), the unpacker clears every residue and sends
nothing until the next slot with ``n = 0``, where the accumulators are exact
again. The first beat of each carrier after that has ``tuser`` set. Reset
counts as a discontinuity, and a slot with ``n = 0`` right after one restarts
the unpacker at once. In an unbroken stream residues carry across ``n = 0``,
since a carrier can have an odd number of samples in a cycle (GSM has 8,125).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk_core``
     - 8.138 ns (122.88 MHz)
     - link logic, the top's core logic, capture
   * - ``clk_reg``
     - 20 ns (50 MHz)
     - register port, asynchronous to the core
   * - ``clk_test``
     - 40 ns (25 MHz)
     - shift only

The partition sees one clock port ``clk``, which is ``clk_core`` in ``func``
and ``capture`` and the delayed ``clk_test`` of its group in ``shift``.

Resets
~~~~~~

``rst_core_n`` and ``rst_reg_n`` are asserted asynchronously and released
through a two-stage synchronizer in their own domain. Edge 0 is the first
rising ``clk_core`` edge at which ``rst_core_n`` is high. Core logic leaves
reset at edge 2. The timer's first strobe (X = 0, HFN = 0, BFN = 0, CYC = 0) is
at its output register after edge 3, so word 0 of that frame is at
``link_tx_data`` after edge 9, and a new word 0 follows every 32 cycles.

The core side sees the register reset through a synchronizer that passes both
its assertion and its release, and uses it only as a synchronous clear of the
handshake flops. An asynchronous clear of a flop in the running core could
otherwise cut a write enable inside the setup window of a table register. The
register side sees the core reset through a synchronizer that passes its
assertion and release and reads as running during a register reset, and
through a second one whose stages the assertion clears at once. It answers
``reg_err`` at once while the first shows the core in reset, passes a request
to the core only while the second shows it running, and turns an answer that
it takes after the second has cleared into ``reg_err``. A request that the
register port takes less than 4 ``clk_reg`` cycles after ``rst_core_n`` rises
may therefore still be answered with ``reg_err``.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - all core logic and both links return to their reset state: tables,
       pending bits, counters, timer and rings. An access whose ``reg_ack``
       rises after ``rst_core_n`` is asserted ends with ``reg_err``, and one
       acknowledged earlier keeps its answer
   * - ``rst_reg_n``
     - the register side returns to idle and drops ``reg_ack``. The core side
       abandons the handshake after a write or read that it has already made
       and keeps every table and counter. A request still raised when the
       reset ends is served as a new one, so an access that the core made
       before the reset is made again
   * - both
     - everything returns to its reset state

Each reset must stay asserted for at least 10 ``clk_reg`` cycles (200 ns) and
25 ``clk_core`` cycles. That covers the two-stage synchronizers in both
directions and the handshake's return to idle (about 5 ``clk_reg`` cycles). No
port accepts a transfer while the logic behind it is in reset: ``tready`` and
``tvalid`` are low, and ``reg_ack`` stays low while ``rst_reg_n`` is asserted.

A clock gate that the RTL places in front of registers that have a reset is
also enabled while the core reset is asserted, so that the reset acts at a
clock edge even in an RTL simulation that starts in reset, where an
asynchronous reset sees no falling edge. The gates that synthesis adds for
register enables are not opened by the reset. Their registers' cells take the
reset at its level, which the four-state reset run on the final netlists
checks.

Register handshake
~~~~~~~~~~~~~~~~~~

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable, and holds them until ``reg_ack`` rises. ``reg_rdata`` and ``reg_err``
are valid while ``reg_ack`` is high. The host then drops ``reg_req`` and the
port drops ``reg_ack``. The port starts a new request only once ``reg_ack`` has
fallen. Address and data cross into the core in hold registers without reset,
stable while the request is in flight, and the request and acknowledge cross as
levels through two-stage synchronizers.

A request is acknowledged within 12 ``clk_reg`` cycles of ``reg_req`` rising,
and a COMMIT write with bit 0 set, which checks both tables, within 5 us.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core``, ``clk_reg``
   * - ``capture``
     - 1
     - 0
     - ``clk_core``, ``clk_reg`` at speed, resets from the ports
   * - ``shift``
     - 1
     - 1
     - ``clk_test`` through the stagger delay line to five groups

In ``test_mode`` both reset synchronizers are bypassed, so the resets come from
the ports. In capture a reset is therefore asserted and released only while
``clk_core`` and ``clk_reg`` are stopped low, and is held for its minimum
length with both clocks running. A register-port request that is present at
the first rising ``clk_reg`` edge after the release of ``rst_reg_n`` is taken at
that edge, two edges earlier than in ``func``, once two ``clk_reg`` edges have
passed since the release of ``rst_core_n``. After a release of both together it
is taken at the third edge, as in ``func``. The core likewise leaves reset at
edge 0, so word 0 of the first frame is at ``link_tx_data`` after edge 7.

Test
----

Every flip-flop is a scan flop and every clock gate has its test enable on
``scan_en``, those that synthesis adds included. In shift the four partitions and the top form five groups on
staggered rising edges of ``clk_test``, in the order link 0, link 1, top,
link 2, link 3. Each group's rising edge at its registers trails the previous
group's by at least 3 ns at every corner, with derates on the part of the
delay line that the two groups do not share. A group has four scan
chains, with ports ``scan_in[4g+3:4g]`` and ``scan_out[4g+3:4g]``, where ``g`` is
the link number and 4 is the top. Chains never leave their group, and no chain
ends on a synchronizer's first stage.

Every functional signal between two groups passes a gate in the top that
``scan_en`` forces: the last cell before a partition input, the first cell
after a partition output. No shift exception is then needed. SRAM enables are
forced off in shift, and so is each ``bb_rx_tvalid`` output, so that the
baseband sees no beat while the chains shift. The other outputs of the top's
registers toggle in shift.

Test protocol
~~~~~~~~~~~~~

In shift ``clk_core`` and ``clk_reg`` are held low. All three clocks
(``clk_core``, ``clk_reg`` and ``clk_test``) are stopped low for at least 80 ns
before and after every change of ``scan_en`` or ``test_mode``, so the clock
muxes, including the one that gives the top's register-port flops
``clk_reg`` or the delayed test clock, switch only with both inputs low. The last group's pulse ends
about 57 ns after the ``clk_test`` edge at the slow corner.

A stagger step is 15 ``sg13g2_dlygate4sd3_1`` cells: 3.6 to 3.7 ns at the fast
corner (3.46 ns with the early derate) and 8.4 to 8.9 ns at the slow corner. The
kit's delay cells slow by 2.1 to 2.4 times from fast to slow, so four steps
span 15 to 36 ns and one drive time cannot serve every group. The tester
therefore drives and strobes each group's scan ports at the group's own times,
measured from the rising edge of ``clk_test`` at the port.

.. list-table::
   :header-rows: 1

   * - Group
     - Steps
     - ``scan_in`` drive
     - ``scan_out`` strobe
   * - link 0
     - 0
     - 30 ns
     - 30 ns
   * - link 1
     - 1
     - 30 ns
     - 30 ns
   * - top
     - 2
     - 30 ns
     - 35 ns
   * - link 2
     - 3
     - 6 ns
     - 4 ns, in the next period
   * - link 3
     - 4
     - 6 ns
     - 8 ns, in the next period

A group at ``s`` steps captures between about ``3.5s + 1`` ns (fast) and
``9.3s + 2.5`` ns (slow, with tree and derate) after the edge. Each drive time
lies after the slow capture of its own period and before the fast capture of
the next, and each strobe after the slow output of its group and before the
fast output of the next shift. A drive at 30 ns is taken by the next
``clk_test`` edge, and a drive at 6 ns by the delayed edge of its own period.
A strobe reads the state after the edge that it is counted from. The other
inputs are held steady in shift, ``rst_core_n`` and ``rst_reg_n`` high, since
``test_mode`` takes them straight to the flops' clears. A partition tested
alone is driven and strobed like link 0.

Floorplan
---------

The outline is a rectangle. The four partitions stack against the east edge,
link 0 at the north, with plain channels of 20 um between them. A top-level
column about 19 um wide between each partition and the east edge holds the
link port buffers and shift gates on 15 um of rows. The 3.84 um next to the
partition holds no cells, since the decks take the wells on either side for
different nets. Each link's ports lie within its own partition's span.
The top's logic is a strip along the west edge, with each link's baseband
slices and carrier tables beside that link's partition. The register port, the
timer and the clock entry lie at the middle of the strip. Baseband and register
ports are on the west edge.

Inside a partition the TX banks form a row along the north edge with their pins
facing south, and the RX banks a row along the south edge with their pins
facing north. The logic fills the band between them. The transmit flow runs
west to east along the band's north half, from the west pins through ingress
and the TX banks to the packer and the link outputs at the east edge. The
receive flow returns along the south half. The partition's pins lie on the
band's west and east edges only, since the SRAMs block Metal1 to Metal4.

Utilization is the placed standard-cell area, fill and decap aside, over the
area where cells can go: for the partition, its core less the SRAMs, their
halos and the gaps between them; for the top, the west strip alone. The target
is 48% in the partition and 52% in the top strip. The outline is sized from
placed area and fixed at RTL freeze.

.. include:: sizes.rst

.. include:: budgets.rst

Power grid
----------

The supply enters from the chip's core ring through six TopMetal2 taps per
rail, three on the north edge and three on the south. In the kit Metal5 and
TopMetal2 run horizontally and TopMetal1 vertically. The partition has Metal1
rails, horizontal Metal5 straps that cross the SRAMs' vertical Metal4 supply
pins, and vertical TopMetal1 straps over its full height, which are its supply
pins. The top draws its TopMetal2 straps north to south, each over a
partition's TopMetal1 strap (and over the strip's own) and joined to it by a
via array along the overlap. Horizontal TopMetal1 bars in the north and south
margins, and in the channels between partitions, tie each rail's straps to its
three taps on that edge. No TopMetal2 strap is wider than 30 um, and TopMetal2
lines wider than 5 um keep 5 um apart where they run side by side for more than
50 um (TM2.bR).

Static drop is limited to 2% per rail at 1.25 times the larger of the
full-traffic and shift loads, so the drop at the measured load may be 1.6%,
shared as 0.8% for the top and 0.8% for the partition.
