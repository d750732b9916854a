Khujand-TSE verification plan
=============================

The strip is verified by one self-checking testbench of tse_strip, written from the plan and the interface note, against
expected data from the reference model in model/. The same bench tests the tile where it stands, as the eight instances
of tse_tile inside the strip.

Reference model
---------------

model/ holds a bit-exact Python model of the tile and the spine: the counter-based noise lanes and quantizer, layered
offset min-sum with the fixed 42-cycle layer, the read-side early stop, the capture record, the CRC-32 signature, the
occurrence table with collisions, replay over a scale list, and the log packing. It computes the cycle counts of frame,
capture, table update and replay for the organisation before the memory release (three 256 x 64 single-ports a tile),
at the tile's lane count. model/cases.py writes the testbench's expected data into tests/cases/.

Case files
----------

Each run reads tests/cases/NAME.hex with $readmemh: 6,144 lines of one 64-bit word each, in hexadecimal. Unused words
are zero.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - 0x5453455F43415345
   * - 1, 2, 3, 4
     - ITER_LIMIT, EARLY_STOP, OFFSET, REPLAY_LEN
   * - 5, 6, 7
     - number of batches NB (at most 64), replay jobs NR (at most 32), expected records NREC (at most 256)
   * - 8 to 23
     - REPLAY_SCALE[0] to [15]
   * - 24, 25
     - expected decode frames decoded and captured, summed over the tiles
   * - 26, 27
     - expected CAPTURE_CYCLES and TABLE_CYCLES
   * - 28
     - expected FRAME_CYCLES of a frame that runs to ITER_LIMIT
   * - 29
     - expected COLLISIONS summed over the tiles, or all ones where it depends on which tile runs which frame
   * - 64 to 191
     - BASE[32l + j]
   * - 256 + 4b to 259 + 4b
     - batch b: seed base, DECODE_SCALE, number of frames, expected FRAME_CYCLES of each of its frames (0 when they differ)
   * - 512 + 2r, 513 + 2r
     - replay job r: seed, signature
   * - 576 + r
     - expected REPLAY_CYCLES of replay job r
   * - 640 + 20q + w
     - word w of expected record q, tile field zero. Capture records first, in batch and frame order, then replay
       results in job order (words 0 to 3, the rest zero)

Batches run one after another: the next starts once every frame of the one before has finished. Replay jobs are pushed
after the last batch has finished.

Testbench
---------

The testbench is tse_strip_tb in tb/, written in Verilog for Verilator's timing mode, with the strip as dut. Two parts
sit beside the top:

- tse_ahb_master drives the AHB-Lite port. One process runs a list of transfers, pipelined as AHB-Lite allows: NONSEQ,
  SEQ, IDLE and BUSY, transfers with ahb_hsel low to another slave that inserts its own wait states, and a transfer
  cancelled in the first cycle of an ERROR. It checks every response: wait states with OKAY, the two-cycle ERROR, and a
  zero-wait OKAY for IDLE and BUSY.
- tse_log_monitor drives log_ready and checks the log port. log_valid and log_data must hold until the beat is taken,
  every record must start with a header carrying the marker, kind, tile and a length that fits the kind, word 0 of the
  record must agree with its header, log_valid must be low throughout a core reset, and the first beat after the reset
  must be a header. Whole records go to the scoreboard.

clk_core takes its period from +period_ns and clk_ahb runs at 2.5 ns from an unrelated phase. Every clock edge is placed
from the running sum of half periods, so the rounding to 1 ps moves no edge by more than 1 ps and the mean period is
exact, which the throughput figure needs. The bench drives its inputs 100 ps after the rising edge and samples the
strip's outputs at the falling edge, so no result depends on the order in which the simulator runs processes at an edge.
rst_ahb_n is released at that drive point, just after a clk_ahb edge.

Each record is matched against the case file's expected records of the same kind and seed, word by word, with the tile
field masked. The tile field must be the one that the dispatch rule gives the job where the rule fixes it, and must
otherwise be in range. The rule fixes the first eight frames of a batch while the round-robin pointer is known, that is
after reset and after batches of at most eight frames, and the first eight replay jobs after such batches. A capture
record's signature must also be the CRC-32 of its own maps. Capture records feed a model of each tile's occurrence table
and collision counter, tile by tile in arrival order, which is compared with COLLISIONS and with the tables read through
AHB (both words of every valid entry, and the high word of all 256 entries in the capture run).

At the end of each case the bench checks that every expected record arrived once, the frame and replay counters summed
over the tiles and against the records of each tile, CAPTURE_CYCLES and TABLE_CYCLES of every tile that captured,
REPLAY_CYCLES of each tile against its last replay job, RECORDS_LOGGED and an idle STATUS. After each batch, FRAME_CYCLES
of every tile that ran a frame is checked against the batch's figure where the case gives one, and always against
T_load + 168 x (1 to ITER_LIMIT), with T_load taken from word 28.

Every run has a watchdog on simulated time, and an AHB access fails after 4,000 clk_ahb cycles without a response. The
first failed check prints BENCH FAIL with the expected and seen values and the core cycle, and ends the run. With
+keep_going the run continues and closes with the number of failed checks.

Runs
----

A run is chosen with +test=NAME. The nine runs take about 8 s of CPU time together, the longest about 2 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Case files
     - Checks
   * - workload
     - workload
     - All eight tiles, back-to-back frames at ten iterations with early stop off and log_ready always high. Every
       record, FRAME_CYCLES of every tile polled during the run, consecutive records of a tile exactly one frame period
       apart after its first, CAPTURE_CYCLES and TABLE_CYCLES. Prints FIGURE mframes_per_s, the frames finished by the
       eight tiles per microsecond from the record arrival times, which must reach 4.4.
   * - capture
     - capture
     - One frame a batch, so that fills, hits and collisions land on known tiles. Table contents and COLLISIONS of every
       tile, TABLE_CYCLES, with random log_ready.
   * - early
     - early
     - Frames that stop at iterations 1, 3, 7 and 10: FRAME_CYCLES of each frame, FRAMES_DECODED, and no record.
   * - short
     - short1, short2, short3
     - Captures at limits 1, 2 and 3, with a core reset between the files, then a replay of each on another tile: the
       replay result records and REPLAY_CYCLES.
   * - replay
     - replay
     - Replay over 16 scales: the smallest matching scale, the match mask and REPLAY_CYCLES.
   * - ahb
     - none
     - Reset value of every register of every tile and of the spine, and of table entries at both ends of both banks.
       Read and write of every R/W register, per tile and by broadcast. The table's held low word and its high word, and
       the same row of the other bank. Every ERROR case of the interface note. A full replay queue: 24 jobs of 16
       one-iteration frames on the reset (null) base matrix, 8 of them queued, the 25th push refused, and their 24 result
       records. IDLE and BUSY transfers, back-to-back transfers, ERROR inside a sequence with and without a cancelled
       transfer, and another slave's wait states.
   * - backpressure
     - backpressure
     - log_ready low from the start until the tiles stop. STATUS must show 25 slots in use on every tile with a job
       waiting, with no record taken. log_ready then comes in bursts, and every record must arrive once.
   * - ahb_reset
     - traffic
     - 24 AHB resets during decoding, in writes and in reads, after odd and even numbers of accesses, 0 to 11 cycles
       into the access. ahb_hreadyout high through each reset, a transfer in the first cycle after each, registers
       holding what the completed writes wrote. Replay requests pushed just before an idle AHB reset, at both phases of
       the crossing's toggles, must run once. Every record must arrive.
   * - core_reset
     - traffic
     - Core resets during a pending write and through back-to-back traffic: ERROR for the pending access and every later
       one. A core reset during decoding with a record held half sent: log_valid low, the first beat after it a header,
       junk table entries and the held table word gone, tile and spine registers at their reset values, and an access in
       the first cycle after release done or refused whole. The case then runs again from the start.

Coverage points
---------------

We aimed the runs at these points:

- every register address and field, both banks of the table, every cause of an ERROR response, and broadcast writes
  refused as a single-tile write would be;
- the AHB-Lite pipeline: an address phase waiting behind a data phase, wait states from another slave, a transfer
  cancelled after ERROR, IDLE and BUSY with ahb_hsel high;
- iteration limits 1, 2, 3, 4 and 10, early stop at iterations 1, 3, 7 and 10, replay lists of 1, 2 and 16 scales,
  table fill, hit and collision on the same tile;
- back-to-back frames on all tiles, a full capture buffer, a full replay queue, and log_ready always high, random, in
  bursts, held low and held low inside a record;
- each reset alone during traffic, at both phases of the crossing's toggles and at several points of an access, and a
  transfer in the first cycle after each reset.

The bench does not check the following:

- replay requests queued while new frames wait for dispatch, so the replays-first order is not exercised;
- BASE or REPLAY_SCALE changed while a job runs, whose result is not defined;
- the tile of a frame beyond the first eight of a batch, which depends on timing;
- capture buffer contents read through AHB, other than that the reads complete;
- counter wrap, the occurrence count at its largest value, and a lane count other than the one built;
- scan shift and test mode, which stay at 0, and unknown values, which the two-state simulator cannot show.

Mutants
-------

signoff's mutant check passes at both levels (CI, commit 30e5875: the strip's 30 and 20 drawn mutants in 532 s, the
tile's in 182 s, on eight cores). These mutants survive, and each still needs a better test:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no run catches it yet
   * - strip
     - tse_noise_lane, hash[53] stuck at 0 in the octave count
     - only samples with 31 or more leading zeros (about one in 2^31) reach that term
   * - strip
     - tse_reg_crossing line 140, the value of busy in core reset inverted
     - no run starts an access in the cycle the crossing's core half leaves reset
   * - strip
     - tse_cnu_array, bit 4 of state_column inverted in the state-word select
     - not analysed yet
   * - strip, tile
     - tse_clock_gate, SE stuck at 1 on the capture and noise-lane gates
     - a clock gate held open changes power only; the registers behind it have their own enables
   * - strip
     - tse_layer_ctrl line 313, the cycle-36 term of unsatisfied_seen stuck at 1
     - not analysed yet
   * - strip
     - tse_table line 94, the port_taken term stuck at 0
     - needs a host table access in the three cycles of a table update
   * - tile
     - tse_noise_lane, bit 5 of the constant in the interpolation slope row
     - not analysed yet
   * - tile
     - tse_noise_lane, bit 2 of scale_carry3a inverted in the scale product
     - not analysed yet
   * - tile
     - tse_sram_256x64, ce stuck at 1 in the registered bank select of the capture buffer's upper half
     - not analysed yet

The decoder's own unit harness also found that removing the clamp of the stored minima to 31 survives every frame it
tried, since the posterior clamp hides the difference on the frames that reach those magnitudes.
