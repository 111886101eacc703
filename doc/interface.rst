Interface
=========

Top ports
---------

``l`` is the link number, 0 to 3. Every input is driven by ``sg13g2_buf_4`` and
every output drives 10 fF. Budgets count from the mean clock arrival at the
top's own registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     -
     - core clock, 122.88 MHz
   * - ``clk_reg``
     - in
     - 1
     -
     -
     - register clock, 50 MHz
   * - ``clk_test``
     - in
     - 1
     -
     -
     - shift clock, 25 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     -
     - core reset, low active
   * - ``rst_reg_n``
     - in
     - 1
     - async
     -
     - register reset, low active
   * - ``bb_tx<l>_tdata``
     - in
     - 64
     - ``clk_core``
     - 3.3 ns
     - two samples of one carrier
   * - ``bb_tx<l>_tdest``
     - in
     - 4
     - ``clk_core``
     - 3.3 ns
     - carrier
   * - ``bb_tx<l>_tuser``
     - in
     - 1
     - ``clk_core``
     - 3.3 ns
     - clear the carrier's ring before this beat
   * - ``bb_tx<l>_tvalid``
     - in
     - 1
     - ``clk_core``
     - 3.3 ns
     - beat valid
   * - ``bb_tx<l>_tready``
     - out
     - 1
     - ``clk_core``
     - 3.3 ns
     - beat accepted
   * - ``bb_rx<l>_tdata``
     - out
     - 64
     - ``clk_core``
     - 3.3 ns
     - two samples of one carrier
   * - ``bb_rx<l>_tdest``
     - out
     - 4
     - ``clk_core``
     - 3.3 ns
     - carrier
   * - ``bb_rx<l>_tuser``
     - out
     - 1
     - ``clk_core``
     - 3.3 ns
     - first beat of the carrier after a restart
   * - ``bb_rx<l>_tvalid``
     - out
     - 1
     - ``clk_core``
     - 3.3 ns
     - beat valid
   * - ``bb_rx<l>_tready``
     - in
     - 1
     - ``clk_core``
     - 3.3 ns
     - beat taken
   * - ``link<l>_tx_data``
     - out
     - 64
     - ``clk_core``
     - 4.1 ns
     - transmitted word
   * - ``link<l>_tx_k``
     - out
     - 8
     - ``clk_core``
     - 4.1 ns
     - K flag of each byte
   * - ``link<l>_rx_data``
     - in
     - 64
     - ``clk_core``
     - 4.1 ns
     - received word, comma in byte 0
   * - ``link<l>_rx_k``
     - in
     - 8
     - ``clk_core``
     - 4.1 ns
     - K flag of each byte
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - 9 ns
     - request
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - 9 ns
     - write
   * - ``reg_addr``
     - in
     - 12
     - ``clk_reg``
     - 9 ns
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - 9 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - 9 ns
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - 9 ns
     - read data, valid with ``reg_ack``
   * - ``reg_err``
     - out
     - 1
     - ``clk_reg``
     - 9 ns
     - access refused, valid with ``reg_ack``
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - test modes
   * - ``scan_en``
     - in
     - 1
     - ``clk_test``
     - see the test protocol
     - shift
   * - ``scan_in``
     - in
     - 20
     - ``clk_test``
     - see the test protocol
     - chain inputs, ``4g`` to ``4g+3`` for group ``g``
   * - ``scan_out``
     - out
     - 20
     - ``clk_test``
     - see the test protocol
     - chain outputs

AXI4-Stream rules
-----------------

A beat moves in a cycle where ``tvalid`` and ``tready`` are both high. A source
never withdraws a valid beat. On TX the framer accepts and discards the beats
of inactive carriers, which are disabled in the active TX table or enabled with
``num = 0``. On RX the framer keeps a beat valid until it is taken, and the
order of beats of one carrier is the sample order. The order of beats between
carriers is free. ``bb_rx<l>_tlast`` is not provided.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, reset (already synchronized by the top)
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the partition's chains
   * - ``bb_tx_tdata``, ``_tdest``, ``_tuser``, ``_tvalid``
     - in
     - 64, 4, 1, 1
     - TX beats
   * - ``bb_tx_tready``
     - out
     - 1
     - TX beat accepted
   * - ``bb_rx_tdata``, ``_tdest``, ``_tuser``, ``_tvalid``
     - out
     - 64, 4, 1, 1
     - RX beats
   * - ``bb_rx_tready``
     - in
     - 1
     - RX beat taken
   * - ``link_tx_data``, ``link_tx_k``
     - out
     - 64, 8
     - transmitted word
   * - ``link_rx_data``, ``link_rx_k``
     - in
     - 64, 8
     - received word
   * - ``cfg_tx_table``, ``cfg_rx_table``
     - in
     - ``54 x NUM_CARRIERS``
     - tables as written by the register port
   * - ``cfg_commit``
     - in
     - 1
     - one-cycle pulse: switch to the cfg tables
   * - ``tmr_bf_strobe``
     - in
     - 1
     - first cycle of a basic frame
   * - ``tmr_x``, ``tmr_hfn``, ``tmr_bfn``, ``tmr_cyc``
     - in
     - 8, 8, 12, 2
     - number of the basic frame that the strobe starts
   * - ``mgmt_tx_word``
     - in
     - 32
     - management word to send
   * - ``mgmt_rx_word``
     - out
     - 32
     - management word of the last received hyperframe
   * - ``stat_tx_switched``, ``stat_rx_switched``
     - out
     - 1
     - one-cycle pulse when a direction switches tables
   * - ``stat_tx_underrun``
     - out
     - 1
     - one-cycle pulse for a container sent as zeros
   * - ``stat_rx_drop``
     - out
     - 1
     - one-cycle pulse for a dropped basic frame
   * - ``stat_rx_sync``
     - out
     - 1
     - in hyperframe sync
   * - ``stat_rx_sync_loss``
     - out
     - 1
     - one-cycle pulse on loss of sync
   * - ``stat_rx_hf``, ``stat_rx_hfn``, ``stat_rx_bfn``
     - out
     - 1, 8, 12
     - received hyperframe event and its number

Registers
---------

``reg_addr`` is a word address. Link ``l`` occupies ``0x100 x (l + 1)`` to
``0x100 x (l + 1) + 0xFF``. Addresses not listed, fields of carriers at or
above ``NUM_CARRIERS``, and writes to read-only registers are refused with
``reg_err`` and change nothing. ``reg_rdata`` is zero in every answer with
``reg_err``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - ``0x000``
     - ID
     - R
     - ``32'h4951_4601``
   * - ``0x001``
     - TIMER
     - RW
     - ``[7:0]`` X, ``[15:8]`` HFN, ``[27:16]`` BFN, ``[29:28]`` CYC. A read
       gives the frame being started at the time of the read. A write loads the
       timer at the next basic-frame boundary, so that the next strobe carries
       the written numbers. HFN above 149 or CYC above 2 is refused. TIMER
       reads zero until the first strobe after reset.
   * - ``0x002``
     - CARRIERS
     - R
     - ``NUM_CARRIERS``
   * - link + ``4c + 0``
     - TX_POS
     - RW
     - ``[10:0]`` pos, ``[20:16]`` width, ``[31]`` enable
   * - link + ``4c + 1``
     - TX_NUM
     - RW
     - ``[19:0]`` num
   * - link + ``4c + 2``
     - TX_DEN
     - RW
     - ``[16:0]`` den
   * - link + ``0x40 + 4c + f``
     - RX_POS, RX_NUM, RX_DEN
     - RW
     - as for TX
   * - link + ``0x80``
     - COMMIT
     - RW
     - write ``[0] = 1``: commit both tables. Read: ``[0]`` pending,
       ``[1]`` TX pending, ``[2]`` RX pending, ``[4]`` in hyperframe sync
   * - link + ``0x81``
     - RTD
     - R
     - ``[19:0]`` last round-trip delay in ``clk_core`` cycles, ``[31]`` valid
       (see Round-trip delay)
   * - link + ``0x82``
     - TX_UNDERRUN
     - RW
     - ``[15:0]`` containers sent as zeros, saturating; a write clears it
   * - link + ``0x83``
     - RX_DROP
     - RW
     - ``[15:0]`` dropped basic frames, saturating; a write clears it
   * - link + ``0x84``
     - RX_SYNC_LOSS
     - RW
     - ``[15:0]`` losses of sync, saturating; a write clears it
   * - link + ``0x85``
     - MGMT_TX
     - RW
     - ``[31:0]`` management word sent in every basic frame
   * - link + ``0x86``
     - MGMT_RX
     - R
     - ``[31:0]`` management word of the last received hyperframe

Fields not named read as zero and are ignored on write. Every register resets
to zero, ID and CARRIERS aside.

Round-trip delay
----------------

The round-trip delay is the number of ``clk_core`` cycles from the cycle in
which word 0 of a hyperframe is at ``link<l>_tx_data`` to the cycle in which
word 0 of the received hyperframe with the same BFN and HFN is at
``link<l>_rx_data``. A loop that returns each word ``D`` cycles later reads
``D``. It is computed from the timer, without a table of sent hyperframes:

``RTD = ((H_now - H_rx) mod 614,400) x 8,192 + cycles into the current hyperframe - constant``

where ``H = BFN x 150 + HFN``. The counter has 20 bits, so delays up to
1,048,575 cycles (8.5 ms, about 850 km of fiber) are measured without aliasing.
RTD is updated at each received hyperframe in sync, and its valid bit is set at
the first. Only the hyperframe difference modulo 128 enters the product, which
is all that 20 bits can hold. A TIMER load breaks the measurement of the
hyperframes in flight at that moment, and the valid bit stays set.

Valid bit
~~~~~~~~~

The valid bit follows the receive side's hyperframe sync:

- It clears when the link's receive side leaves hyperframe sync, on the same
  event that counts RX_SYNC_LOSS (the ``stat_rx_sync_loss`` pulse of
  the sync state machine). It reads 0 in every register read whose status word
  is taken in the cycle after that pulse or later.
- It stays clear while the link is out of sync (HUNT and VERIFY), since no
  hyperframe event comes there.
- The first hyperframe received in sync afterwards sets it again, with the delay
  measured at that hyperframe, exactly as the first hyperframe after reset does.
- While the valid bit is clear, ``[19:0]`` keeps the last delay measured before
  the loss (zero if none was measured since reset). Software must not use it.
- A core reset clears both, in sync or not.
- The other links' RTD registers are not affected.

Requests that meet lists a loss of sync and a hyperframe event in one cycle.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - table write or any COMMIT write while the link's commit is pending
     - refused with ``reg_err``, nothing changes
   * - commit of a table that breaks a rule
     - refused with ``reg_err``, pending stays clear
   * - TX beat for a full ring of an active carrier
     - waits with ``tready`` low until the scheduler frees two samples, at
       most ``ceil(2 den / num)`` basic frames. At the top's port this beat
       and the next wait in the baseband slice, and the beat after them waits
       with ``tready`` low
   * - TX beat for an inactive carrier or a ``tdest`` at or above
       ``NUM_CARRIERS``
     - accepted and discarded
   * - TX write and read of one ring address
     - cannot happen: a sample is freed one cycle after its read
   * - RX slot read while written
     - cannot happen: a busy slot is never written, and the frame is dropped
       and counted instead
   * - register access whose ``reg_ack`` rises after ``rst_core_n`` is
       asserted
     - ends with ``reg_err``. An access acknowledged before the assertion
       keeps its answer
   * - register request while ``rst_reg_n`` is asserted
     - not acknowledged, and the host waits for the reset to end
   * - first register access after either reset ends
     - served normally, after a core reset from 4 ``clk_reg`` cycles after its
       release
   * - counter write in the cycle its event pulses
     - the write wins and the counter reads zero
   * - loss of hyperframe sync and a hyperframe event in one cycle at the
       RTD unit
     - the loss wins: valid reads 0; ``[19:0]`` takes that hyperframe's
       measurement, which software ignores while valid is 0. The sync state
       machine cannot present both in one cycle: at the unit, a loss comes one
       cycle after the word 0 check that decides it and a hyperframe event
       three cycles after its check, and checks are 32 cycles apart. The rule
       holds for the unit's inputs alone. At the ports, the nearest case is a
       hyperframe's own word 0 found bad as the fourth bad frame: sync is lost,
       no hyperframe event comes, and valid reads 0
   * - TIMER write while a previous load is waiting
     - the later write wins
   * - two links reading one table
     - cannot happen: each link has its own tables and its own cfg ports
