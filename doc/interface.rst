Khujand-TSE interface
=====================

This note gives what is seen at the strip's ports and in its registers: the pins, the AHB-Lite register port, the
address map, every register, the records that leave on the log port, and what each reset does. It is the reference
for the testbench. Internal tile ports are listed at the end because the tile is hardened and placed eight times.

Strip ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Use
   * - clk_ahb
     - in
     - 1
     - north
     -
     - AHB fabric clock, 400 MHz, asynchronous to clk_core
   * - rst_ahb_n
     - in
     - 1
     - north
     - clk_ahb
     - AHB reset, active low. Asserted asynchronously, released synchronously to clk_ahb
   * - ahb_hsel, ahb_hwrite, ahb_hready
     - in
     - 1
     - north
     - clk_ahb
     - AHB-Lite slave select, direction, previous transfer done
   * - ahb_haddr
     - in
     - 17
     - north
     - clk_ahb
     - byte address
   * - ahb_htrans
     - in
     - 2
     - north
     - clk_ahb
     - IDLE, BUSY, NONSEQ, SEQ
   * - ahb_hsize
     - in
     - 3
     - north
     - clk_ahb
     - only 3'b010 (word) is legal
   * - ahb_hwdata
     - in
     - 32
     - north
     - clk_ahb
     - write data (data phase)
   * - ahb_hrdata
     - out
     - 32
     - north
     - clk_ahb
     - read data
   * - ahb_hreadyout, ahb_hresp
     - out
     - 1
     - north
     - clk_ahb
     - transfer done, OKAY (0) or ERROR (1)
   * - clk_core
     - in
     - 1
     - south
     -
     - core clock, 1.067 GHz (937.2 ps)
   * - rst_core_n
     - in
     - 1
     - south
     - async
     - core reset, active low, asynchronous. Low for at least two clk_ahb periods
   * - log_valid
     - out
     - 1
     - south
     - clk_core
     - log beat valid
   * - log_data
     - out
     - 128
     - south
     - clk_core
     - log beat
   * - log_ready
     - in
     - 1
     - south
     - clk_core
     - log beat accepted
   * - scan_en, test_mode
     - in
     - 1
     - south
     -
     - scan shift enable, test mode. Both 0 in functional mode
   * - scan_in, scan_out
     - in, out
     - 68
     - south
     -
     - scan chains. Bits 8k to 8k+7 serve tile k, bits 64 to 67 the spine

AHB-Lite register port
----------------------

The strip is an AHB-Lite slave. A transfer starts in a cycle with ahb_hsel, ahb_hready and ahb_htrans of NONSEQ or SEQ.
IDLE and BUSY transfers get a zero-wait OKAY response. Every other transfer gets wait states (ahb_hreadyout low) until it
is done, then one of:

- OKAY: ahb_hreadyout high, ahb_hresp low, and for a read the data on ahb_hrdata in that cycle.
- ERROR: the usual two-cycle response, a first cycle with ahb_hreadyout low and ahb_hresp high, then a cycle with both
  high. A write that ends in ERROR changes nothing.

An access gets ERROR when:

- ahb_hsize is not a word, or ahb_haddr[1:0] is not zero,
- the address is not mapped, or is read-only and written, or write-only and read,
- a write value is refused (ITER_LIMIT of 0, REPLAY_LEN of 0 or above 16, REPLAY_PUSH into a full queue),
- the core side is in reset as seen in the clk_ahb domain, or the core reset arrives while the access is pending. The
  core reset arrives in the clk_ahb domain two clk_ahb edges after rst_core_n falls (three where the first edge comes
  too close to the fall) and ends two or three edges after it rises. An access is pending until its response is on
  the bus. One whose OKAY the slave drives at or before the clk_ahb edge at which the core reset arrives completes,
  so the master samples that OKAY by the next edge at the latest, and the reset then returns what it wrote to its
  reset value.

Accesses are done one at a time and in order. A write is complete in its target when its OKAY is given, so a read that
follows returns the written value. Register reads have no side effects.

Address map
-----------

ahb_haddr is a byte address. Tile k (0 to 7) has an 8 KB window at k x 0x2000.

.. list-table::
   :header-rows: 1

   * - Byte address
     - Contents
     - Access
   * - k x 0x2000 + 0x0000 to 0x0FFF
     - tile k capture buffer, 512 words of 64 bits, low half at the lower address
     - read
   * - k x 0x2000 + 0x1000 to 0x17FF
     - tile k occurrence table, 256 entries of 64 bits
     - read, write
   * - k x 0x2000 + 0x1800 to 0x1FFF
     - tile k registers (table below), unmapped offsets give ERROR
     - per register
   * - 0x10000 to 0x1003F
     - spine registers (table below), unmapped offsets give ERROR
     - per register
   * - 0x11800 to 0x11FFF
     - broadcast image of the tile registers: a write goes to all eight tiles
     - write
   * - any other
     - unmapped
     - ERROR

A 64-bit table entry is written as two words. A write to the low word (address bit 2 clear) is held in the tile and
changes nothing yet. A write to the high word writes the whole entry, with the low word last held (zero after reset).
A read of either word reads the memory.

A broadcast write is checked and refused exactly as a single-tile write, and is complete when all eight tiles have
answered it.

Tile registers
--------------

Offsets are from k x 0x2000 (or 0x10000 for the broadcast image). All registers are 32 bits, unused bits read zero
and are ignored on write, and a refused value is judged on its field alone. Counters are 32 bits and wrap. Every register returns to its reset value on a core reset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x1800
     - ITER_LIMIT
     - R/W
     - 10
     - [5:0] iteration limit, 1 to 63. A write of 0 gets ERROR
   * - 0x1804
     - OFFSET
     - R/W
     - 1
     - [3:0] min-sum offset
   * - 0x1808
     - EARLY_STOP
     - R/W
     - 1
     - [0] early stop enable
   * - 0x180C
     - REPLAY_LEN
     - R/W
     - 1
     - [4:0] number of replay scales, 1 to 16. Other values get ERROR
   * - 0x1810
     - STATUS
     - R
     - 0
     - [0] a job is running, [1] a job is queued, [12:8] capture slots in use (reserved or holding a record)
   * - 0x1814
     - FRAMES_DONE
     - R
     - 0
     - decode frames finished (decoded or captured)
   * - 0x1818
     - FRAMES_DECODED
     - R
     - 0
     - decode frames that decoded
   * - 0x181C
     - FRAMES_CAPTURED
     - R
     - 0
     - decode frames captured
   * - 0x1820
     - COLLISIONS
     - R
     - 0
     - captures whose table entry held another signature
   * - 0x1824
     - REPLAYS_DONE
     - R
     - 0
     - replay jobs finished
   * - 0x1828
     - FRAME_CYCLES
     - R
     - 0
     - cycles of the last finished frame, decode or replay, from its load start to its end
   * - 0x182C
     - CAPTURE_CYCLES
     - R
     - 0
     - cycles of the last capture, from the frame end to the record's header write
   * - 0x1830
     - TABLE_CYCLES
     - R
     - 0
     - cycles of the last table update, from the table read to the write, both counted
   * - 0x1834
     - REPLAY_CYCLES
     - R
     - 0
     - cycles of the last replay job, from its first load start to its result record's header write
   * - 0x1840 + 4s
     - REPLAY_SCALE[s], s = 0 to 15
     - R/W
     - 0
     - [15:0] noise scale s of the replay list
   * - 0x1A00 + 4(32l + j)
     - BASE[l][j], l = 0 to 3, j = 0 to 31
     - R/W
     - 0
     - [5] entry valid, [4:0] circulant shift of layer l, block column j

ITER_LIMIT, OFFSET, EARLY_STOP and REPLAY_LEN are taken by a job at its first load start and hold for the whole job.
BASE and REPLAY_SCALE are used as they stand: they must be written only while every tile is idle (STATUS[1:0] = 0),
and the result of a job that runs while they change is not defined.

Spine registers
---------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x10000
     - CONTROL
     - R/W
     - 0
     - [0] run: new frames are dispatched while set and FRAMES_LEFT is not zero
   * - 0x10004
     - STATUS
     - R
     - 0x10000
     - [3:0] replay requests queued, [15:8] tiles able to take a job, [16] dispatch idle (no replay queued and FRAMES_LEFT zero or run clear)
   * - 0x10008
     - SEED_BASE_LO
     - R/W
     - 0
     - seed base [31:0]
   * - 0x1000C
     - SEED_BASE_HI
     - R/W
     - 0
     - seed base [63:32]
   * - 0x10010
     - FRAMES_LEFT
     - R/W
     - 0
     - 32 bits. A write sets the number of new frames to dispatch and restarts the frame number at 0; a read gives the frames still to dispatch
   * - 0x10014
     - DECODE_SCALE
     - R/W
     - 0
     - [15:0] noise scale of new frames
   * - 0x10018
     - FRAME_NUMBER
     - R
     - 0
     - number of the next new frame. Its seed is SEED_BASE + FRAME_NUMBER (64-bit sum)
   * - 0x1001C
     - RECORDS_LOGGED
     - R
     - 0
     - records sent whole on the log port
   * - 0x10020
     - REPLAY_SEED_LO
     - R/W
     - 0
     - seed [31:0] of the next replay request
   * - 0x10024
     - REPLAY_SEED_HI
     - R/W
     - 0
     - seed [63:32] of the next replay request
   * - 0x10028
     - REPLAY_SIGNATURE
     - R/W
     - 0
     - signature of the next replay request
   * - 0x1002C
     - REPLAY_PUSH
     - W
     -
     - any write queues a replay request of REPLAY_SEED and REPLAY_SIGNATURE. ERROR when 8 are queued

Dispatch
--------

The dispatcher sends one job a cycle at most. Queued replay requests go first, in the order they were pushed. New frames
follow, each with the next frame number, the seed SEED_BASE + frame number and the scale DECODE_SCALE. A job goes to a
tile that can take one (its queue is free), in round-robin order starting after the tile last served, and the first
job after a core reset goes to tile 0 if it can take one. Which tile runs a frame follows from this rule and from when
each tile's queue frees, so software need not track it: records carry the seed and the tile, and a frame's result does
not depend on its tile.

Records and the log port
------------------------

A tile writes a record into its capture buffer, a slot of 20 words for each record (slot r at words 20r to 20r + 19,
r = 0 to 24), and sends its records to the spine in the order written. The spine sends whole records on the log port,
taking the tiles in round-robin order, one whole record at a time, starting after the tile last served.

**Capture record** (20 words of 64 bits)

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - header: [31:0] signature, [47:32] noise scale, [53:48] iterations (the limit), [55:54] kind = 0, [58:56] tile, [63:59] zero
   * - 1
     - seed
   * - 2, 3
     - unsatisfied-check map: word 2 bit b is check b, word 3 bit b is check 64 + b (check 32l + c is check c of layer l)
   * - 4 to 19
     - oscillation map: word 4 + m bit b is variable node 64m + b

**Replay result record** (4 words)

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - header: [31:0] the job's signature, [47:32] smallest scale of the list whose frame was captured with that signature, or 0 if none, [53:48] iteration limit, [55:54] kind = 1, [58:56] tile, [63:59] zero
   * - 1
     - seed
   * - 2
     - [15:0] match mask (bit s set when scale s of the list matched), [20:16] number of scales run
   * - 3
     - [31:0] REPLAY_CYCLES of this job

The tile field is zero in the capture buffer and is filled in by the spine on the log port.

**Log beats.** Each record leaves as a header beat followed by its data beats, on log_data with log_valid. A beat is
taken in a cycle with log_valid and log_ready. Once log_valid is high it stays high, with log_data unchanged, until the
beat is taken (a core reset aside).

.. list-table::
   :header-rows: 1

   * - Beat
     - log_data
   * - header
     - [127:96] marker 0x54534531, [95:88] number of data beats that follow (10 or 2), [87:80] kind, [79:72] tile, [71:0] zero
   * - data beat b
     - [63:0] record word 2b, [127:64] record word 2b + 1

Resets
------

rst_core_n is asynchronous. rst_ahb_n is asserted asynchronously and released synchronously to clk_ahb, as AMBA requires
of HRESETn, and the AHB master is held by the same signal. The spine takes rst_core_n into clk_core with asynchronous
assertion, and into clk_ahb through a synchronizer that asserts and releases on clk_ahb, so that every clk_ahb register
sees the core reset arrive at the same edge. The AHB slave takes rst_ahb_n from the pin, and the AHB side of the
register crossing through a synchronizer like the core reset's, two clk_ahb edges later. rst_ahb_n does not reach
clk_core. All tiles leave reset in the
same cycle. rst_core_n must stay low for at least two clk_ahb periods, so that the clk_ahb side sees every core reset,
and clk_ahb must run while either reset is low. clk_core must be running when rst_core_n or rst_ahb_n is released, with
a period no longer than clk_ahb's.

**Core reset alone.** Every job is aborted, the replay queue, the capture buffers' records and the log merger are
emptied, every register of the core side returns to its reset value, and log_valid is held low. A record that was half
sent is lost whole, and the first beat after the reset is a header. The AHB side answers ERROR to an access pending when
the core reset arrives and to every access while the core reset lasts as seen in the clk_ahb domain (from two or
three clk_ahb edges after rst_core_n falls to two or three after it rises). After the reset each tile writes zero to all 256 table entries, which takes
256 core cycles, and it takes no job and no register access until then: an access to a tile in that time waits.

**AHB reset alone.** The AHB slave and the AHB side of the register crossing return to idle, and ahb_hreadyout is high
while rst_ahb_n is low. Decoding and logging go on. The crossing takes an access, with its address and write data, at
the clk_ahb edge that ends the access's first data-phase cycle, or a later wait state when it waits for an earlier
access, and passes it to the core side three edges later. An AHB reset that falls before the edge after the take drops
the access, so a write cut in its first data-phase cycle changes nothing. An access that the reset does not drop is
done on the core side all the same (a write then changes its target, with its own data, without an OKAY) and its
result is discarded, and no new access is started on the core side until it has finished. A transfer presented in the
first cycle after rst_ahb_n rises is taken, held with wait states until the crossing is out of reset, and then done
normally.

**No transfer in reset.** job_ready, cfg_ready and rec_ready stay low while the logic behind them is in reset, and
log_valid stays low during a core reset.

Tile ports
----------

The tile is module tse_tile. Every port is registered inside the tile except clk_core, scan_en, test_mode, scan_in and
scan_out, which go straight to their loads.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - clk_core
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - synchronous reset from the spine, active low. Low for at least two cycles
   * - job_valid, job_ready, job_kind
     - in, out, in
     - 1
     - job handshake. job_kind is 0 for decode, 1 for replay
   * - job_seed, job_scale, job_signature
     - in
     - 64, 16, 32
     - job fields (job_scale for decode, job_signature for replay)
   * - cfg_valid, cfg_write, cfg_addr, cfg_wdata
     - in
     - 1, 1, 11, 32
     - register and memory access request, cfg_addr is the word address in the tile window
   * - cfg_ready, cfg_rvalid, cfg_rdata
     - out
     - 1, 1, 32
     - request slot free, response and read data
   * - rec_valid, rec_ready, rec_last, rec_data
     - out, in, out, out
     - 1, 1, 1, 64
     - record stream, one record word a beat, words from word 0 up, with rec_last on word 19 of a capture record
       and on word 3 of a replay result
   * - scan_en, test_mode
     - in
     - 1
     - test control
   * - scan_in, scan_out
     - in, out
     - 8
     - scan chains

- **job**: a job is taken in a cycle with job_valid and job_ready. job_ready is high while the one-job queue is free and
  the tile is out of reset and has cleared its table. A job is taken from the queue into the tile as soon as the frame
  before it ends (or at once when the tile is idle) and a capture slot can be reserved for it.
- **cfg**: a request is taken in a cycle with cfg_valid and cfg_ready. The spine sends one request to a tile at a time
  and waits for its response. Every request, read or write, gets exactly one response: cfg_rvalid high for one cycle,
  with cfg_rdata for a read and zero for a write. The tile does not check values or addresses: the spine refuses bad
  accesses before they reach it. Capture writes and table updates go ahead of register accesses to the same memory.
- **rec**: valid/ready stream. A word moves in a cycle with rec_valid and rec_ready both high at the ports, and rec_valid
  stays high with rec_data and rec_last unchanged until then.
  Records are sent whole and in the order they were written. A record's slot is free again once its last word is sent.
