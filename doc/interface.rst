Yerres-SCHED interface
======================

Yerres-SCHED accepts read and write requests from the fabric, maps them to bank, row and column, and issues one DRAM command per controller cycle to the DFI sequencer of one x16 LPDDR5 channel. This document gives everything that can be seen at the ports and registers. It is complete enough to verify the block from, without the RTL.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk_hi``
     - 1.25 ns
     - controller clock in ``func_hi`` (LPDDR5-6400, bank-group mode)
   * - ``clk_lo``
     - 2.5 ns
     - controller clock in ``func_lo`` (LPDDR5-3200, 16-bank mode)
   * - ``clk_mc``
     - 1.25 or 2.5 ns
     - internal, selected from ``clk_hi`` or ``clk_lo`` by a glitch-free mux; forwarded on ``clk_mc_out``
   * - ``clk_fab``
     - 1.0 ns
     - fabric ports and pass-through
   * - ``clk_cfg``
     - 5.0 ns
     - register port
   * - ``scan_clk``
     - 10 ns
     - scan shift only

All clocks are asynchronous to each other. ``clk_hi`` and ``clk_lo`` must both run during power-on and during a rate switch, from the ``MODE.TARGET`` write until ``STATUS`` shows the switch done. ``clk_hi`` must run while ``rst_mc_n`` and ``rst_cfg_n`` are asserted together, because ``MODE.CURRENT`` then returns to 0 (``func_hi``). At any other time the PLL that is not selected may stop.

Ports
-----

Directions are seen from the block. All ports are sampled or driven on the rising edge of the clock named. Every ``fab_`` input ends on flops of the block and every ``fab_`` output is driven from flops, with no memory pin on the way in either direction.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``fab_rd_valid``, ``fab_rd_ready``
     - in, out
     - 1, 1
     - ``clk_fab``
     - read request handshake
   * - ``fab_rd_addr``
     - in
     - 34
     - ``clk_fab``
     - byte address
   * - ``fab_rd_id``, ``fab_rd_len``, ``fab_rd_qos``
     - in
     - 7, 4, 1
     - ``clk_fab``
     - transaction ID, length (carried through), QoS class (1 is high)
   * - ``fab_wr_*``
     - as ``fab_rd_*``
     -
     - ``clk_fab``
     - write request channel
   * - ``fab_iss_valid``, ``fab_iss_record``, ``fab_iss_ready``
     - out, out, in
     - 1, 46, 1
     - ``clk_fab``
     - issue record of every column command
   * - ``fab_cpl_valid``, ``fab_cpl_record``, ``fab_cpl_ready``
     - out, out, in
     - 1, 46, 1
     - ``clk_fab``
     - write completion
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - ``clk_cfg``
     - register request
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - ``clk_cfg``
     - register acknowledge and read data
   * - ``cmd_valid``, ``cmd_data``
     - out
     - 1, 48
     - ``clk_mc``
     - issued command
   * - ``tag_valid``, ``tag_write``, ``tag_id``, ``tag_len``
     - out
     - 1, 1, 7, 4
     - ``clk_mc``
     - data-path tag of each column command
   * - ``clk_mc_out``
     - out
     - 1
     -
     - forwarded controller clock, the capture clock for ``cmd_`` and ``tag_``
   * - ``pt_in_valid``, ``pt_in_data``, ``pt_in_side``, ``pt_in_credit``
     - in, in, in, out
     - 1, 256, 24, 1
     - ``clk_fab``
     - pass-through, west edge
   * - ``pt_out_valid``, ``pt_out_data``, ``pt_out_side``, ``pt_out_credit``
     - out, out, out, in
     - 1, 256, 24, 1
     - ``clk_fab``
     - pass-through, east edge
   * - ``clk_hi``, ``clk_lo``, ``clk_fab``, ``clk_cfg``
     - in
     - 1 each
     -
     - clocks
   * - ``rst_fab_n``, ``rst_mc_n``, ``rst_cfg_n``
     - in
     - 1 each
     - asynchronous
     - active-low resets of the fabric, controller and register domains
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan clock, shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``scan_clk``
     - scan chains

``test_mode`` and ``scan_en`` must be 0 in functional operation.

Request channels
----------------

A request is transferred at a ``clk_fab`` edge where ``valid`` and ``ready`` are both high. ``valid`` must not depend on ``ready``, and it may fall without a transfer. Each request becomes exactly one column command (one burst). ``len`` is not interpreted by the block. It is carried to ``tag_len`` and to the records.

Each channel accepts one request per ``clk_fab`` cycle until its ingress FIFO (32 words) is full. A burst of 32 requests into an empty block is accepted back to back in both modes. The sustained rate is bounded by one FIFO read per ``clk_mc`` cycle (0.8 requests per ``clk_fab`` cycle in ``func_hi`` and 0.4 in ``func_lo``) and, below that, by the DRAM's column rate.

``fab_rd_ready`` and ``fab_wr_ready`` are low from the second ``clk_fab`` edge after ``rst_fab_n`` or ``rst_mc_n`` falls until both sides of the ingress FIFOs have left the reset and their pointers agree (see "Resets").

Issue records and completions
-----------------------------

An issue record is returned for every column command, read or write, in the order of the commands. A write completion is returned for every write command when it issues, in the order of the commands. Both use the same format.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 45
     - write (1 for a write command)
   * - 44:38
     - ID
   * - 37:34
     - length
   * - 33:0
     - address, as received

The egress channels are valid/ready. Outside a reset, a record is held stable while ``valid`` is high and ``ready`` is low. When either egress FIFO cannot take the records of the commands in flight, no new column command issues, so a slow ``fab_iss_ready`` or ``fab_cpl_ready`` stalls the schedule and never loses a record.

Under ``rst_fab_n``, ``fab_iss_valid`` and ``fab_cpl_valid`` fall at the third ``clk_fab`` edge after the pin falls. Under ``rst_mc_n``, they fall at the third ``clk_fab`` edge after the controller enters its reset. A record then offered is discarded whether or not ``ready`` was high.

Command bus
-----------

One command is issued per ``clk_mc`` cycle at most. ``cmd_valid`` marks a command. ``cmd_data`` is encoded as follows (fields not used by a command are zero).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:44
     - opcode
   * - 43
     - mode in force for the command (0 bank-group, 1 16-bank)
   * - 41:38
     - bank (in bank-group mode, bits 41:40 are the bank group and 39:38 the bank within it)
   * - 37:20
     - row (``ACT``)
   * - 19:14
     - column (``RD``, ``WR``)
   * - 0
     - target mode (``MODE``)

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - fields
   * - 1
     - ``ACT`` activate
     - bank, row
   * - 2
     - ``RD`` read
     - bank, column
   * - 3
     - ``WR`` write
     - bank, column
   * - 4
     - ``PRE`` precharge of one bank
     - bank
   * - 5
     - ``PREA`` precharge of all banks
     -
   * - 6
     - ``REFPB`` per-bank refresh
     - bank
   * - 7
     - ``RFM`` refresh management of one bank
     - bank
   * - 8
     - ``MODE`` rate switch: the following commands are in the target mode
     - target mode

``cmd_data`` is zero in every cycle in which ``cmd_valid`` is low. ``tag_valid`` is high with every ``RD`` and ``WR`` and in no other cycle. ``tag_write``, ``tag_id`` and ``tag_len`` are zero while ``tag_valid`` is low. ``tag_write`` is 1 for ``WR``, and ``tag_id`` and ``tag_len`` are the request's ID and length.

``cmd_`` and ``tag_`` change on the rising edge of ``clk_mc``. The sequencer captures them with ``clk_mc_out``, which is ``clk_mc`` brought out beside the bus, so that capture follows the controller's clock through a rate switch without a second mux.

DRAM timing
-----------

Every command obeys the timing set in force, given in ``clk_mc`` cycles of the mode (``TS0`` in ``func_hi``, ``TS1`` in ``func_lo``). Across a rate switch and a controller reset the rules hold in nanoseconds. The table gives the minimum distance between two commands.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - minimum
   * - ``ACT`` bank b
     - ``RD`` or ``WR`` bank b
     - tRCD
   * - ``ACT`` bank b
     - ``PRE`` bank b or ``PREA``
     - tRAS
   * - ``ACT`` bank b
     - ``ACT`` bank b
     - tRC
   * - ``PRE`` bank b or ``PREA``
     - ``ACT``, ``REFPB`` or ``RFM`` bank b
     - tRP
   * - ``RD`` bank b
     - ``PRE`` bank b or ``PREA``
     - tRTP
   * - ``WR`` bank b
     - ``PRE`` bank b or ``PREA``
     - WL + BL + tWR
   * - ``RD`` or ``WR``
     - ``RD`` or ``WR``, same bank group
     - tCCD_L
   * - ``RD`` or ``WR``
     - ``RD`` or ``WR``, other bank group
     - tCCD_S
   * - ``WR``
     - ``RD``, same bank group
     - WL + BL + tWTR_L
   * - ``WR``
     - ``RD``, other bank group
     - WL + BL + tWTR_S
   * - ``RD``
     - ``WR``
     - tRTW
   * - ``ACT``, ``REFPB`` or ``RFM``
     - ``ACT``, ``REFPB`` or ``RFM``, other bank, same bank group
     - tRRD_L
   * - ``ACT``, ``REFPB`` or ``RFM``
     - the same, other bank group
     - tRRD_S
   * - ``REFPB`` or ``RFM`` bank b
     - any command to bank b
     - tRFCpb
   * - ``PRE`` or ``PREA``, last one
     - ``MODE``
     - tRP. ``MODE`` does not wait tRFCpb after a ``REFPB`` or ``RFM``.

At most four ``ACT``, ``REFPB`` or ``RFM`` commands lie in any window of tFAW. The bank group is bank bits 3:2 in both modes. In 16-bank mode there are no groups, and the reset values of ``TS1`` make the ``_L`` and ``_S`` values equal.

Bank state rules: ``ACT`` goes only to a closed bank. ``RD`` and ``WR`` go only to an open bank, and only for a request whose mapped bank and row are that bank and its open row. ``PRE`` goes only to an open bank. ``REFPB`` and ``RFM`` go only to a closed bank. ``MODE`` is issued only with every bank closed.

Refresh
-------

Per-bank refresh rotates over the 16 banks. One refresh is owed to the next bank in turn every refresh interval, which is ``TSn.REFI`` cycles scaled by the MR4 readout. Each bank may owe at most eight refreshes. A bank that owes one or more is refreshed when it is idle (a postponable refresh). A bank that owes seven or more is urgent: it takes no new column command or activate, it is closed as soon as its timers allow, and it is refreshed. So no bank ever owes more than eight refreshes, and the time between two ``REFPB`` commands to one bank never exceeds nine times the scaled tREFI (16 intervals each). After a controller reset no refresh is owed during the first 16 intervals, because every bank then starts owing eight.

The interval is scaled from ``MR4.OP[2:0]`` as in "LPDDR2 vs LPDDR3", section Temperature Read out. Codes outside the table's refresh rates are treated conservatively.

.. list-table::
   :header-rows: 1

   * - OP[2:0]
     - readout
     - interval
     - AC timing derating
   * - 000
     - low temperature limit
     - 4 x REFI
     - no
   * - 001
     - -40 to 0 C
     - 4 x REFI
     - no
   * - 010
     - 0 to 58 C
     - 2 x REFI
     - no
   * - 011
     - 58 to 85 C
     - 1 x REFI
     - no
   * - 100
     - not defined
     - 0.25 x REFI
     - no
   * - 101
     - 85 to 106 C
     - 0.25 x REFI
     - no
   * - 110
     - 85 to 106 C, derated
     - 0.25 x REFI
     - yes
   * - 111
     - high temperature limit
     - 0.25 x REFI
     - yes

Derating adds 2 cycles (``TS0``) or 1 cycle (``TS1``) to tRCD, tRP, tRAS, tRC, tRRD_L and tRRD_S. A quarter interval is rounded down and is at least one cycle. A scaled value saturates at 65,535.

Refresh management counts activates per bank (the rolling accumulated activations, RAA). Each ``ACT`` adds one to its bank's count. Each ``REFPB`` or ``RFM`` of the bank subtracts ``RFM.RAA_IMT`` (not below zero). When a bank's count reaches ``RAA_IMT``, an ``RFM`` is owed and is issued when the bank is idle. When it reaches ``RFM.RAA_MMT``, an ``RFM`` is owed in any case and the bank is urgent as for refresh. While ``CTRL.RFM_EN`` is 1, no activate takes a count above ``RAA_MMT``. A count above a newly applied ``RAA_MMT`` is kept, and the bank stays urgent until ``REFPB`` and ``RFM`` commands bring it below. ``RFM_EN`` 0 stops ``RFM`` commands, and the counts, which are still kept, then limit nothing. ``CTRL.REF_EN`` 0 stops new refresh debt, and refreshes already owed are still issued (for test only).

Registers
---------

The register port is on ``clk_cfg``. The master holds ``cfg_req`` high, with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, until it samples ``cfg_ack`` high. ``cfg_ack`` is high for one cycle. For a read, ``cfg_rdata`` is valid in that cycle and zero in every other. The next request may start in the cycle after the acknowledge. Addresses are byte addresses of 32-bit words (``cfg_addr[1:0]`` is ignored). A read of an unused address returns zero. A write to an unused address or a read-only field is acknowledged and has no effect. Bits that a register's row does not list read as zero, and writes to them have no effect. A write waits (its acknowledge is delayed) while a shadow transfer is in progress.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - fields (reset value)
     - access
   * - 0x00
     - ``ID``
     - 0x5953_4331
     - RO
   * - 0x04
     - ``STATUS``
     - [0] current mode, [1] rate switch busy, [2] transfer busy, [3] MR4 code 111 in force, [4] MR4 code 000 in force
     - RO
   * - 0x08
     - ``MODE``
     - [0] TARGET (0), [8] CURRENT (0, read-only)
     - RW
   * - 0x0C
     - ``APPLY``
     - [0] write 1 to start a transfer, reads as transfer busy
     - WO
   * - 0x10
     - ``CTRL``
     - [0] REF_EN (1), [1] RFM_EN (1), [15:8] QOS_AGE (16), [23:16] MISS_AGE (32)
     - RW
   * - 0x14
     - ``DRAIN``
     - [5:0] WR_HIGH (24), [13:8] WR_LOW (8)
     - RW
   * - 0x18
     - ``MR4``
     - [2:0] OP (011)
     - RW
   * - 0x1C
     - ``RFM``
     - [7:0] RAA_IMT (32), [15:8] RAA_MMT (96)
     - RW
   * - 0x20, 0x28
     - ``MAP0_FIELDS``, ``MAP1_FIELDS``
     - [5:0] COL_LSB (5), [13:8] BANK_LSB (11), [21:16] ROW_LSB (15)
     - RW
   * - 0x24, 0x2C
     - ``MAP0_HASH``, ``MAP1_HASH``
     - [3:0] HASH_EN (MAP0 0xF, MAP1 0x0), [13:8] HASH_LSB (15)
     - RW
   * - 0x40, 0x60
     - ``TS0_A``, ``TS1_A``
     - [7:0] tRCD, [15:8] tRP, [23:16] tRAS, [31:24] tRC
     - RW
   * - 0x44, 0x64
     - ``TS0_B``, ``TS1_B``
     - [7:0] tRTP, [15:8] tWR, [23:16] WL, [31:24] BL
     - RW
   * - 0x48, 0x68
     - ``TS0_C``, ``TS1_C``
     - [7:0] tCCD_L, [15:8] tCCD_S, [23:16] tRRD_L, [31:24] tRRD_S
     - RW
   * - 0x4C, 0x6C
     - ``TS0_D``, ``TS1_D``
     - [7:0] tWTR_L, [15:8] tWTR_S, [23:16] tRTW, [31:24] tFAW
     - RW
   * - 0x50, 0x70
     - ``TS0_E``, ``TS1_E``
     - [7:0] tRFCpb
     - RW
   * - 0x54, 0x74
     - ``TS0_F``, ``TS1_F``
     - [15:0] REFI, cycles between two owed per-bank refreshes
     - RW

Timing set reset values, in cycles of 1.25 ns (``TS0``) and 2.5 ns (``TS1``):

.. list-table::
   :header-rows: 1

   * - set
     - tRCD
     - tRP
     - tRAS
     - tRC
     - tRTP
     - tWR
     - WL
     - BL
     - tCCD_L
     - tCCD_S
     - tRRD_L
     - tRRD_S
     - tWTR_L
     - tWTR_S
     - tRTW
     - tFAW
     - tRFCpb
     - REFI
   * - ``TS0``
     - 15
     - 15
     - 34
     - 48
     - 6
     - 28
     - 9
     - 2
     - 4
     - 2
     - 4
     - 4
     - 8
     - 5
     - 12
     - 16
     - 112
     - 195
   * - ``TS1``
     - 8
     - 8
     - 17
     - 24
     - 3
     - 14
     - 5
     - 2
     - 2
     - 2
     - 2
     - 2
     - 4
     - 4
     - 8
     - 8
     - 56
     - 98

Every timing field must be at least 1, and tRCD and tRP at least 3, because the row state reaches the queue entries two cycles after an activate or precharge. ``RFM.RAA_IMT`` and ``RAA_MMT`` must be at least 2. With ``RAA_IMT`` at 0 the counts never fall, and with either at 1 no column command issues.

When registers take effect
--------------------------

Writes to ``CTRL``, ``DRAIN``, ``MR4``, ``RFM``, the maps and the timing sets change only the register file. An ``APPLY`` write copies all of them into the controller's shadow registers in one ``clk_mc`` cycle, between two commands. Commands before that cycle use the old values and commands after it the new. A distance between a command before the ``APPLY``'s cycle and one after it is the one that the old values give. A rate switch uses the shadows as they stand, and an ``APPLY`` written during a switch is carried out after it and copies the registers as they stand then. Whether a register written between the assertion of ``rst_mc_n`` and the first command after it reaches the reloaded shadows is not defined. An ``APPLY`` after that command settles it. The map of the running mode may be changed only while no request is outstanding, because queued requests keep the bank and row that they were mapped to on arrival.

Writing ``MODE.TARGET`` with a value other than ``MODE.CURRENT`` starts a rate switch. ``MODE.CURRENT`` changes when the controller has moved to the new clock. A second write of ``TARGET`` during a switch is acted on when the switch ends.

An ``APPLY`` reads as transfer busy, in ``APPLY`` and in ``STATUS`` [2], until the transfer is done and ``STATUS`` [3] and [4] show the new MR4 code.

Address maps
------------

Each map takes fields of the 34-bit address. Map 0 is used in bank-group mode (``func_hi``) and map 1 in 16-bank mode (``func_lo``). Bits above bit 33 read as zero.

- column = addr[COL_LSB + 5 : COL_LSB]
- raw bank = addr[BANK_LSB + 3 : BANK_LSB]
- row = addr[ROW_LSB + 17 : ROW_LSB]
- bank[i] = raw bank[i] XOR (HASH_EN[i] AND addr[HASH_LSB + i]), for i = 0 to 3

With the reset values, the column is address bits 10:5, the bank bits 14:11 and the row bits 32:15. Map 0 hashes the bank with row bits 18:15 and map 1 does not hash.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - requests meeting on
     - outcome
   * - one channel and one ID
     - column commands, issue records and completions in arrival order
   * - one ID on the read and the write channel
     - order free
   * - one address on the read and the write channel
     - order free; the fabric must wait for the write completion before it reads an address that it has written
   * - one address or one bank, different IDs
     - order free; ready row hits are served first, oldest first, and the high QoS class before the low
   * - one bank, refresh against traffic
     - a refresh waits while the bank serves hits, until it turns urgent; the bank is then closed and refreshed, and its requests wait no more than tRFCpb plus tRP plus tRCD for it
   * - register writes against traffic
     - see "When registers take effect"
   * - a rate switch against traffic
     - requests are accepted into the FIFOs, nothing is lost, and per-ID order is kept across the switch; queued requests issue to the bank that the new map gives them
   * - a reset against traffic
     - see "Resets"

Two QoS classes are served by age within each class. A request's age is counted in steps of 16 ``clk_mc`` cycles from its entry into its queue, and time in the ingress FIFO does not count. Ages are checked one entry per cycle. A low-class request is served as high class from a cycle between (``CTRL.QOS_AGE`` - 1) x 16 + 1 and ``QOS_AGE`` x 16 + ``QUEUE_DEPTH`` cycles after it entered its queue. A request that misses in an open bank is marked aged between (``CTRL.MISS_AGE`` - 1) x 16 + 1 and ``MISS_AGE`` x 16 + ``QUEUE_DEPTH`` cycles after it entered its queue, and the aged marks are set one per cycle in age order. An aged miss that waits for an older request of its ID (same channel and ID) takes part in the following only once that request has issued, and an aged request is never activated while it waits. An aged miss closes its bank once the request that the row was opened for has issued, so no hit stream can starve it. Once such a bank is closed, only a queue with an aged miss to it opens it, the two queues taking turns when both have one, and that queue's activates go first. An aged miss therefore issues after at most one activation by each older request of its own queue, with one activation by the other queue before each of these and before its own. Each urgent refresh or refresh management command of the bank in that time adds up to tRFCpb and two row cycles, because it can close the row before the column command. The queue that opened that row keeps its turn and activates the bank again after the command. ``QUEUE_DEPTH`` is the number of entries of each queue (Yerres-SCHED specification, section Units). Writes are preferred while the write queue holds ``DRAIN.WR_HIGH`` or more requests, until it holds ``DRAIN.WR_LOW`` or fewer, and otherwise reads are preferred. The other direction is served when the preferred one has no ready command.

Latency and throughput
----------------------

A request to an idle bank, with nothing else queued and no refresh due, reaches ``cmd_valid`` (its ``ACT``) within two ``clk_fab`` cycles plus eight ``clk_mc`` cycles after the ``clk_fab`` edge that transfers it, in both modes. This includes the ``clk_fab`` cycle in which the request waits in the port register ahead of its FIFO.

With row hits spread over the four bank groups in ``func_hi``, one column command issues every two ``clk_mc`` cycles.

Rate switch
-----------

A switch is started by ``MODE.TARGET``. The controller stops taking requests from the ingress FIFOs (the ports keep accepting until the FIFOs are full) and issues no new activate or column command once the column commands already picked have issued. It then precharges every open bank, as its timers allow, and re-keys every queued request to its bank and row under the new map. When that and tRP are done, it issues ``MODE`` on the old clock and moves to the new clock. The first command in the new mode follows within 64 ``clk_lo`` cycles after the last precharge. With no bank open, the 64 ``clk_lo`` cycles count from the acknowledge of the ``MODE.TARGET`` write. Refresh owed during the switch is served afterwards. Timers that were running continue in nanoseconds across the switch.

During a switch ``clk_mc`` has no pulse shorter than 600 ps, high or low. ``clk_mc`` may pause for a few cycles of each clock during the handover.

Resets
------

Each domain has its own asynchronous active-low reset. The reset must be held low for at least four cycles of each clock that it resets, with those clocks running. Assertion and release both take effect on clock edges inside the block. Power-on needs all three resets low together for at least 80 ns, with ``clk_hi``, ``clk_lo``, ``clk_fab`` and ``clk_cfg`` running.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rst_fab_n``
     - The four FIFOs are emptied on both sides, both queues are flushed, and undelivered issue records and completions are discarded. Requests already transferred and not yet issued are lost, and the fabric, which is reset with the block, re-sends none of them. Bank state, timers and refresh go on, and open banks stay open. The pass-through's valid and credit flops are reset (see "Pass-through"). The GPU and the system cache, which share this reset, restart their credit counters with it.
   * - ``rst_mc_n``
     - The ports' ready outputs fall before the controller enters reset. The four FIFOs, both queues, bank state, timers and refresh restart in the retained mode (``MODE.CURRENT``), with the shadows reloaded from the register file before the first command. Every bank timer starts at the largest distance of that mode's set other than tRCD and tRP (tRAS, tRC, tRTP, tRFCpb, tRRD_L, tRRD_S, tFAW, tCCD_L, tCCD_S, tRTW, WL + BL + tWR, WL + BL + tWTR_L and WL + BL + tWTR_S), every bank owes the full eight refreshes and its activation count starts at ``RAA_MMT``, because the DRAM has kept its own state. The first command is ``PREA``, then the urgent refreshes and ``RFM`` commands. The clock mux is not reset, and ``clk_mc_out`` keeps every edge of the selected PLL through the reset. A controller reset that arrives during a rate switch, from ``MODE`` until ``MODE.CURRENT`` has been updated, takes effect only after that update, so the controller restarts in the mode that it announced. A switch whose ``MODE`` has not issued when the reset is asserted, and a ``MODE.TARGET`` written while the controller is in reset, are carried out after the reset, and ``STATUS`` shows the switch busy until it is done.
   * - ``rst_cfg_n``
     - Registers return to their reset values, except ``MODE.CURRENT``, which keeps the running mode unless ``rst_mc_n`` is asserted too. ``MODE.TARGET`` returns to 0 without starting a switch. A switch whose ``MODE.TARGET`` write is acknowledged in the ``clk_cfg`` cycle in which ``rst_cfg_n`` falls may be dropped; ``STATUS`` and ``MODE.CURRENT`` then show whether it was carried out. The controller keeps its shadow copies until the next ``APPLY`` or rate switch. ``cfg_ack`` stays low during the reset.

With ``rst_mc_n`` and ``rst_cfg_n`` asserted together, ``MODE.CURRENT`` returns to 0 and ``clk_mc`` moves to ``clk_hi`` once the controller is in reset, with a pause as in a switch. Once both have been low for 35 to 40 ns, the mux select is held at ``clk_hi`` until one of them rises.

No port accepts a transfer while the logic behind it is in reset. ``ready`` falls at the second ``clk_fab`` edge after ``rst_fab_n`` or ``rst_mc_n`` falls, before any logic behind the ports enters the reset, and a transfer accepted up to that edge is discarded by the flush. After ``rst_fab_n`` rises, the controller side leaves the reset two ``clk_mc`` edges after the fabric side, which leaves it two ``clk_fab`` edges after the pin. After ``rst_mc_n`` rises, the controller reset ends eight ``clk_mc`` cycles after the release has crossed into ``clk_mc``. In both cases ``ready`` rises at the third ``clk_fab`` edge after the controller side's release at the earliest. An access in the first cycle after ``ready`` rises again is accepted.

Pass-through
------------

The pass-through carries 256 data and 24 sideband bits from west to east under credit flow control. ``pt_out_valid``, ``pt_out_data`` and ``pt_out_side`` follow ``pt_in_valid``, ``pt_in_data`` and ``pt_in_side`` exactly two ``clk_fab`` cycles later, and ``pt_in_credit`` follows ``pt_out_credit`` exactly two cycles later. Data and sideband bits are held, not cleared, in cycles without valid. Valid and credit are reset by ``rst_fab_n``. The data flops have no reset. Beats and credits are taken from the third ``clk_fab`` edge after ``rst_fab_n`` rises. The GPU and the system cache must send none before that edge, because a beat or credit sent earlier is lost.

Scan
----

With ``test_mode`` and ``scan_en`` at 1 and ``scan_clk`` running, each of the 16 chains shifts from ``scan_in[i]`` to ``scan_out[i]``. Every functional flop is on a chain. The flops of the reset and clock-mux synchronizers are not.

While ``test_mode`` is 1, every clock root of the block takes ``scan_clk``. ``clk_mc_out`` then follows ``scan_clk`` whether ``clk_hi`` and ``clk_lo`` run or are stopped, and the fabric and register ports are clocked by ``scan_clk``. Shifting leaves chain data in every functional flop, so after test mode the block needs a power-on reset (all three reset pins low together) before functional use, and its outputs mean nothing until that reset.
