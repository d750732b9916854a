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
after the last batch has finished. Each file carries its own base matrix, so a case can run on a code other than the
common one (noise4 and noise6 do).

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

A run is chosen with +test=NAME. The strip's bench list in designs/strip.json holds twelve runs, the most that
signoff takes, so ahb_reset_cut is not on it and its trials also close the ahb_reset run. The tile's list holds the
same runs without core_reset_edge. On the present RTL the twelve runs pass in 35.8 s together (run tb28-bench2,
signoff --only lock,design,bench on four threads).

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
       tile, TABLE_CYCLES, with random log_ready. Before the first batch, tile 0's entry for the first signature is
       written through AHB one short of the largest count, so its two hits take the count to the top and hold it there.
   * - early
     - early
     - Frames that stop at iterations 1, 3, 7 and 10: FRAME_CYCLES of each frame, FRAMES_DECODED, and no record.
   * - short
     - short1, short2, short3
     - Captures at limits 1, 2 and 3, with a core reset between the files, then a replay of each on another tile: the
       replay result records and REPLAY_CYCLES.
   * - replay
     - replay
     - Replay over 16 scales: the smallest matching scale, the match mask and REPLAY_CYCLES. One frame period after
       the last push, ITER_LIMIT, OFFSET, EARLY_STOP and REPLAY_LEN are written by broadcast with other values, which
       the running jobs must not take.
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
       waiting, with no record taken. log_ready then comes in bursts, and every record must arrive once. Between its
       polls the bench reads tile 0's table back to back, so host reads meet the tile's table updates, and the table is
       checked against the records at the end.
   * - ahb_reset
     - traffic
     - 24 AHB resets during decoding, in writes and in reads, after odd and even numbers of accesses, 0 to 11 cycles
       into the access. ahb_hreadyout high through each reset, a transfer in the first cycle after each, registers
       holding what the completed writes wrote. Replay requests pushed just before an idle AHB reset, at both phases of
       the crossing's toggles, must run once. Every record must arrive. The ahb_reset_cut trials follow the case.
   * - core_reset
     - traffic
     - Core resets during a pending write and through back-to-back traffic: ERROR for the pending access and every later
       one. A core reset during decoding with a record held half sent: log_valid low, the first beat after it a header,
       junk table entries and the held table word gone, tile and spine registers at their reset values, and an access in
       the first cycle after release done or refused whole. The case then runs again from the start.
   * - noise
     - noise1 to noise6
     - Six files with a core reset between them. The first three hold 96 replay jobs of one scale, one for each
       inverse-CDF table entry of octaves 14 to 25: the seed's node that reaches the entry is listed in the generator.
       noise1 also runs a batch whose frame numbers carry into the seed's high word and a batch at scale 0x3000 that
       clamps the channel LLRs at both ends. noise2 (OFFSET 3) holds a frame whose posteriors fall through -63 against
       a positive old message, and noise3 (OFFSET 0) one in which a posterior at +63 meets a negative old message.
       noise4 runs a code whose checks each join two nodes, at OFFSET 0 with early stop on, so that eight frames, one
       on each tile, stop at iteration 2 on codewords that are not all zeros: FRAME_CYCLES of each. noise5 holds two
       frames at one iteration whose records change with a single LLR step: on tile 0, a lane-0 sample that scales to
       a rounding tie of the quantizer, and on tile 4, a lane-3 node whose uniform bits have their leading one at bit
       53 (octave 9). noise6 runs eight frames at OFFSET 15 and limit 5, one on each tile, on a code of two columns.
       Layers 0 and 1 each hold one of them, layer 2 joins them in pairs and layer 3 is empty. In iteration 1 of each
       frame, some layer-2 check c has a least Q magnitude of 16 to 31 while check c + 16 has 32 or more, and every
       frame decodes.
   * - timed_access
     - backpressure
     - Frames on every tile with log_ready high, and host accesses timed from the arrival of tile 0's records, one a
       frame period, with clk_ahb delayed by 0.3 ns after each so that they meet the tile at every phase. Twelve reads
       of tile 0's capture buffer aimed at its capture's last writes, and two aimed after them, each cut by one
       clk_ahb edge of AHB reset that falls 1.3 periods after the crossing has sent it to the core side. The aims allow
       for the 8 core cycles (three clk_ahb edges) from the crossing's take to its send. The read of the same tile in
       the first cycle after each release must return its own data, and after the held reads it must take more wait
       states than after the two others. Then ten reads of a table entry of tile 0 that no capture of the case
       reaches, aimed at its table updates, which must return the entry as written.
   * - core_reset_edge
     - none
     - 36 trials, 12 each with rst_core_n falling 3 ps before or after a clk_ahb edge while a tile register access is
       in its first cycle after the address phase, pending with no response due, or pending with its response due in
       that cycle. Reads and writes, three clk_core phases, resets of 2 and 5 clk_ahb periods, both states of the
       acknowledge toggle. Each access is first run undisturbed to time its OKAY. The outcome must follow the arrival
       rule of the interface note (ERROR unless the slave drives the OKAY at or before the edge at which the reset arrives), an OKAY
       read returns the old value, the next transfer is refused while the reset lasts and done after it, and registers
       then read their reset values and take a write. Prints one summary line of the outcomes.
   * - ahb_reset_cut
     - none
     - 108 word writes to spine words, tile registers and the broadcast image, each cut by an AHB reset of 3 to 8 ns
       from whose fall the master drives IDLE and other HWDATA. The reset falls from 3 ps after the edge of the address
       phase to 3 ps before the next, on both sides of the edge after the take and later, or while the write waits in
       DECODE for the crossing to leave an earlier AHB reset or behind a tile register read that an AHB reset cut
       after the crossing had sent it. Each register written must then read its old value where the fall came before
       the edge after the take and the written one otherwise, the same in all eight tiles for a broadcast, and never the
       master's data. Behind the cut read the take is found only to about an edge, from the write's wait states
       undisturbed and with the crossing idle, so falls in the two cycles after it may go either way, but a later fall
       must never drop a write that an earlier one let through. The 55 registers written and CONTROL are read back
       after each kind of cut. Prints one summary line of the outcomes and fails unless every kind of cut has both.

Every run also checks each cycle of ahb_hreadyout and ahb_hresp against AHB-Lite: no ERROR without its first cycle,
no first cycle without the second, ahb_hresp high for at most two cycles in a row, and no response outside a
transfer's data phase. Every core reset must last at least two clk_ahb periods. Zero-delay simulation always sees the
core reset arrive two clk_ahb edges after its fall, so the third-edge case of a metastable first stage is argued in
the RTL, not simulated.

On a register crossing that sends a request at the edge that takes it, 30 of the 108 ahb_reset_cut trials read back
the master's data (run record of bench case ahb_reset_cut).

Coverage points
---------------

We aimed the runs at these points:

- every register address and field, both banks of the table, every cause of an ERROR response, and broadcast writes
  refused as a single-tile write would be;
- the AHB-Lite pipeline: an address phase waiting behind a data phase, wait states from another slave, a transfer
  cancelled after ERROR, IDLE and BUSY with ahb_hsel high;
- iteration limits 1, 2, 3, 4, 5, 6 and 10, early stop at iterations 1, 2, 3, 7 and 10, early stop on a codeword
  other than all zeros, replay lists of 1, 2 and 16 scales, table fill, hit and collision on the same tile, and a hit
  on an entry at the largest count;
- every inverse-CDF table entry of octaves 0 to 25, channel LLRs clamped at +15 and -15, P - R_old clamped at both
  ends in the check-node units, layer minima on both sides of 32 in checks 16 apart at OFFSET 15, and a seed base
  whose low word carries into the high word;
- back-to-back frames on all tiles, a full capture buffer, a full replay queue, and log_ready always high, random, in
  bursts, held low and held low inside a record;
- each reset alone during traffic, at both phases of the crossing's toggles and at several points of an access, and a
  transfer in the first cycle after each reset;
- writes cut by an AHB reset in their first data-phase cycle, on both sides of the edge after the take, and while they
  wait in DECODE for the crossing or behind a cut read, to spine words, tile registers and the broadcast image;
- a read held by capture writes across an AHB reset, a table read in the cycle of a table update, and job settings
  written while jobs run.

The bench does not check the following:

- replay requests queued while new frames wait for dispatch, so the replays-first order is not exercised;
- BASE or REPLAY_SCALE changed while a job runs, whose result is not defined;
- the tile of a frame beyond the first eight of a batch, which depends on timing;
- capture buffer contents read through AHB, apart from two slots of tile 0 in the backpressure run;
- counter wrap and a lane count other than the one built;
- table entries of octaves 26 to 31, which only a sample with 27 or more leading zeros reaches;
- scan shift and test mode, which stay at 0, and unknown values, which the two-state simulator cannot show;
- a fall of rst_ahb_n so close to a clk_ahb edge that the slave's state flops take it at different edges, which the
  RTL argues and zero-delay simulation cannot show;
- a write waiting in DECODE behind a tile access that waits for the tile's table clear after a core reset;
- at the ports, whether an ahb_reset_cut trial cut its write in the cycle that ends at the take, or whether a
  timed_access table read met a table update. A crossing that sends at the take fails the trials of that cycle
  (run record of bench case ahb_reset_cut), and the table reads were counted with a copy of the bench that reads
  signals inside the design.

Coverage
--------

signoff's coverage check runs every run of the bench with line and branch coverage, and counts the instances of a
module as one. Both levels pass with no exclusion. The strip's figures are from the present RTL:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Runs (commit)
   * - strip
     - 96.7% (1,373 of 1,420)
     - 94.2% (799 of 848)
     - dev-covmut28 (33f589b)
   * - tile
     - 95.7% (1,034 of 1,081)
     - 93.0% (626 of 673)
     - verif-tile (bdc0f18), verif-tile-noise6 (c0e4065)

The tile level counts the tile's modules over all eight instances in the strip. What is left uncovered:

- 47 arms of tse_icdf_rom, the entries of octaves 26 to 31 other than entry 248. Each needs a seed whose node has 27
  or more leading zeros, about one node in 2^27, and a replay job of its own. They stay uncovered rather than
  excluded, since an input reaches them. The seeds for octaves 14 to 25 came from a search of about 2^31 nodes, and
  octave 31 would take about 2^36.
- The test_mode arms of tse_reset_sync and tse_reset_sync_clocked (strip only). The functional bench holds test_mode
  at 0, as the interface requires, and the scan shift simulation on the netlist covers the shift mode.

CI runs the coverage check at both levels, with lock, design, bench and mutants (make ci-function-strip and make
ci-function-tile).

Mutants
-------

signoff's mutant check draws 30 mutants over all modules and 20 more in control logic at each level. Both levels pass:

.. list-table::
   :header-rows: 1

   * - Level
     - Run (commit)
     - All modules
     - Control logic
   * - tile
     - verif-tile-noise6 (c0e4065)
     - 29 of 30
     - 18 of 20, one set aside
   * - strip
     - dev-covmut28 (33f589b, the present RTL)
     - 28 of 30
     - 20 of 20

At the tile, signoff set aside one control mutant without a proof and drew another in its place: tse_capture line
477, port_we stuck at 1. Its rule for RAM pins covers it, as a change of an idle RAM's pins or of reads that no output
uses.

The survivors, with their number in mutants.csv:

.. list-table::
   :header-rows: 1

   * - Level and number
     - Mutant
     - Status and reason
   * - strip 27, tile 19
     - tse_clock_gate line 9, scan_en stuck at 1 at the SE pin of one gate (strip: tile 2's capture gate, tile: the
       noise lanes' gate)
     - survives, and no test can tell it apart. A clock gate held open changes power only: every register behind it
       has its own enable, or is read only under a valid bit (the capture row register, the lane pipeline), or is
       reloaded before its next use (the lane keys and sample counter). signoff sets aside a mutant that shows only
       when a gate's test pin rises, but its proof gave no answer on these two, so they stay survivors
   * - strip 12
     - tse_reg_crossing line 166, the core reset's select inverted in the logic of busy, so that busy stays low out of
       reset
     - survives, and no test can tell it apart. The AHB reset leaves the request toggle as it is, so the toggle can
       turn again only after the acknowledge has come back through its synchronizer, and the acknowledge turns at the
       edge at which busy falls. request_seen already holds the toggle's last value, so new_request is low whenever
       busy would block it. busy stays as a guard, and the mutant stays a survivor
   * - tile 93
     - tse_tile_if line 278, register_access inverted as the load condition of the register read's first stage
     - survives, and no test at the ports can tell it apart. The address reaches the request register a cycle ahead
       of cfg_valid, so the stage then holds the values of the cycle before the access cycle, at the same address. A
       read returns what the register held one core cycle earlier. The interface fixes no latency from the AHB
       transfer to that sample, and the crossing's synchronizers move it by more than a core cycle with the phase of
       the clocks, so any value that the mutated tile returns is one that the frozen tile returns at another phase
   * - tile 100
     - tse_sram_256x64 line 38, ce stuck at 1 in the registered bank select of the capture buffer's upper half
     - survives, and no test can tell it apart. The mutated bank bit also loads on low-half reads and on idle cycles
       with the write enable low. The write enable stays high after a write, and after a low-half read the capture
       buffer's read data shows the low half until the next upper-half read, which sets both bits alike. So the bit
       differs from the frozen one only while no output can see it

The decoder's own unit harness also found that removing the clamp of the stored minima to 31 survives every frame it
tried, since the posterior clamp hides the difference on the frames that reach those magnitudes.

Review checks
-------------

Two changes of the first full pass (design review, rows S9 and S10) are checked against the RTL before them, which
flow/review.mk takes from git history (the parent of commit 84a6696). Both run outside CI, from a checkout with its
history, and fail when their tool is missing.

- make review-s9 proves with SymbiYosys (k-induction, yices) that the band with its read data on the fields tree gives
  the old band's outputs in every cycle and its read data from cycle 4 (tests/review/band_miter.sv). The same
  assertion from cycle 3 must fail in the same target, which shows that it is reached. About 10 s.
- make review-s10 runs the old and new tse_tile_if side by side in Icarus Verilog on shared random inputs, six seeds
  of 250,000 cycles (tests/review/tile_if_compare.v). Register reads must answer one cycle later with the same data,
  and every other output must be equal. About 4 minutes.

make review-s9-fails gives the first a band whose centre register drops one side's read data, and make
review-s10-fails gives the second a tile interface that takes the other registers' word a cycle late. Each passes
only if the check refuses its input.

Scan shift and reset checks
---------------------------

Two checks of our own run on the netlists beside signoff.

**Scan shift.** make scan-shift-tile and make scan-shift-strip write a Verilog netlist from the placed database
(SCAN_TILE_DB and SCAN_STRIP_DB, the final databases under make signoff) and simulate shift mode in Icarus Verilog,
with the kit's cell models and our own macro and clock-gate models from sim/. scan_en and test_mode are 1 and both
clocks run at 100 MHz. A random word is shifted into every chain for the longest expected chain plus 128 cycles. Each
chain's length and polarity are found from scan_out alone, as the delay at which scan_out follows scan_in or its
inverse with no unknown sample after the flush. They must equal the stitcher's report and a trace of the netlist from
scan_in through buffers, inverters and SI pins to scan_out. The trace must also name the report's first and last flop
and leave no scan flop out of a chain. The tile's chains must be within one flop of each other, as must spine chains
64 to 66. At the strip the tiles are hard blocks, so the tile's own netlist is read as tse_tile and chains 0 to 63
shift through real tile flops.

The kit's models are RVT only, so the check builds renamed copies for the other thresholds, and flops get 10 ps from
clock to output because the clock tree has no delay in this simulation. The check shows connectivity and polarity,
not shift timing, which is left to STA, and it does not trace the scan_en and test_mode wiring apart from what a
chain that fails to shift would show. make scan-shift-fails crosses chains 2 and 5 of the tile at their 800th flop,
which keeps every length, and passes only if the check refuses that netlist.

**Four-state reset.** make four-state-tile and make four-state-strip run a short Icarus simulation in which flops and
memories start unknown, on the RTL and on the synthesized netlist (the strip's with the tile's synthesized netlist as
tse_tile). Inputs are idle and defined. The tile's rst_n is held for four core cycles, the strip's resets for at
least four clk_ahb cycles, and rst_ahb_n is released just after a clk_ahb edge. From the first rising edge after
release, the control outputs are sampled at every falling edge for 600 core cycles, or 100 AHB cycles after an AHB
reset alone, and must be 0 or 1:

- tile: job_ready, cfg_ready, cfg_rvalid, rec_valid and rec_last;
- strip: ahb_hreadyout, ahb_hresp and log_valid.

ahb_hreadyout must be high with OKAY from 50 ps after rst_ahb_n falls until it rises, and log_valid must be low at
the end of a core reset. The strip runs both resets from power-up, then each alone, and ends with reads of the spine
STATUS and of ITER_LIMIT in tiles 0 and 7. ahb_hrdata is judged only in the cycle that completes a read with OKAY.
It runs on RTL and synthesized netlists only, not on the placed netlist. make four-state-fails removes the reset of
the tile's cfg_rvalid from a copy of the RTL and passes only if the check refuses it.

Sign-off targets and flat timing
--------------------------------

Two more scripts of our own cover what signoff does not judge. Both run from the repository root on the final
databases and print a PASS or FAIL line for each target, a verdict, and a signoff/pending row for each miss. Each has
a make target that runs it on a bad input and passes only if the check refuses it.

make check-targets reads both levels' 6_final.odb, the tile's floorplan sizing report and each level's signoff
report.json.

.. list-table::
   :header-rows: 1

   * - Target
     - Measured as
     - Limit
   * - Tile starting utilization
     - synthesized cells (flops at their scan twins' size) and macros over the tile's core
     - 52%, within one point
   * - Strip outline
     - die width over height
     - 8:1, within 3%
   * - Channels
     - gap between neighbouring tile instances
     - above 0, at most 10 um
   * - SLVT share, each level
     - cells named ``*_SL`` over all standard cells of that level
     - at most 28%
   * - Static IR drop, each rail
     - the tile's plus the strip's drop/VDD and drop/VSS items of signoff's ir check
     - at most 2%

Fill, decap (LEF class CORE SPACER) and tap cells are not counted in the SLVT share, since they carry no logic. A
missing rail, a report older than its database, or items that disagree with the report's ir_drop_pct count as
failures, and the check depends on the wording of signoff's ir items. make check-targets-fails swaps every RVT cell of
the tile for its SLVT twin and feeds IR reports whose VDD drops add to 2.1% and whose strip has no VSS figure. The
routing layers (tile to M6, strip signals to M7, M8 and M9 for supplies only) are held by signoff's routing check,
through the specification's top_layer and top_supply_layer, so this script does not repeat them.

make flat-timing times the strip in sta with the tile's netlist under each of u_tile_0 to u_tile_7, one session per
mode (func, shift) and corner (SS, FF). Each level's SPEF is the flow's own, or is extracted from 6_final.odb when the
flow wrote none, and every tile instance reads it with -path. The strip's SDC for the mode is read with the clock tree
built. The memories are cells of their own here, so they get the tile's 10% derate. In shift mode the clock gates' SE
is held at 0, since OpenSTA passes no clock edge through a gate held open. A missing netlist, SPEF or Liberty file, or
a loaded driver without parasitics, fails the session.

Each session reports setup and hold WNS and TNS, and the clk_core skew: the latest minus the earliest arrival over
every edge-triggered register of both levels, with memories and clock gates left out and each arrival taken as the
mean of its early and late value. Slack must not be negative, and skew must stay within the specification's 100 ps in
every session. A session needs about 12 GB and 10 to 18 minutes, so sessions run one at a time unless FLAT_JOBS is
raised. make flat-timing-fails runs the functional SS session without the tile's SPEF, which must stop, and with a
tile SPEF whose capacitances are 20 times too large, which must fail setup and skew. FLAT_STAGE names an earlier stage
for development runs on estimated parasitics. Only a run on 6_final counts.

Results
-------

The tile's RTL has not changed since the freeze, and its results stand. The strip's last signed-off databases
(strip-route-6 lrvt with tile-vt-1) are of the RTL before the AHB port's changes. Release run 4 laid the strip out on
the present RTL, and its figures below are of that strip before its slew swap. Its build folder was lost before the
rest of the checks ran.

.. list-table::
   :header-rows: 1

   * - Check
     - Tile, and strip-route-6 lrvt (RTL before the changes)
     - Release run 4 (present RTL)
   * - signoff run, tile
     - SIGNOFF PASS tile (tile-signoff-5)
     - SIGNOFF PASS tile, 29 passed
   * - signoff run, strip
     - SIGNOFF PASS strip, 29 passed (strip-signoff-6)
     - failed electrical: one slew pin, wire10825/A at 323.1 ps against 320 ps at SS. Its bench, coverage, mutants,
       crossings, slack, IR drop, LVS and 18 other checks passed. It was stopped before it reached DRC and the other
       remaining checks
   * - scan shift, tile
     - pass, eight chains of 1,722 to 1,723 flops (tile-vt-1)
     - pass
   * - scan shift, strip
     - pass, 68 chains (64 of 1,722 to 1,723 flops, 3 of 3,046, chain 67 of 107)
     - pass, 68 chains, 0 failures (chain 67 of 110 in the floorplan check)
   * - four-state, tile
     - pass on the RTL and the synthesized netlist (release run 4)
     - pass
   * - four-state, strip
     - pass (strip-route-6)
     - passed its first part (RTL). The second part (synthesized netlist) was stopped before it ended
   * - flat timing
     - pass in func and shift (flat-lrvt2): setup +6.2 ps at SS, hold +0.6 ps (func) and +1.3 ps (shift) at FF,
       skew 82.7 ps at SS and 65.8 ps at FF
     - pass in func and shift: setup +6.2 ps at SS, hold +0.5 ps at FF, skew 87.7 ps at SS and 98.1 ps at FF
   * - check-targets
     - TARGETS PASS, 7 of 7
     - not run
