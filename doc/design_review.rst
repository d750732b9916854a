Design review
=============

The plan was reviewed before design work against the requirements, by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. A second review of the plan added cases S1 to S6, a review of the band's shared fields tree
added S7 and S8, and a review of two RTL changes of the first full pass added S9 and S10. Each row gives the failing
case, its severity, the fix now in the plan or the reason for none, and the test or run that covers it. Bench runs
are named as in the verification plan. The two changes of the AHB port after the RTL freeze (run record of the RTL
changes) have no rows of their own. Rows R6, R7, S3 and S4 give the reset handling as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - One old-state copy in the check-node array cannot be refilled between layers: the 128 x 64 register file has one
       read port and a layer needs 32 reads, with only 10 cycles between the last use of one layer's copy and the first
       use of the next. A layer would take about 64 cycles, a frame about 2,800 (3.0 million frames/s).
     - serious
     - Old-state copy double-buffered and filled one layer ahead; a settled set feeds the write side. Array and tile
       re-estimated.
     - Bench run workload: FRAME_CYCLES equals ceil(1024/L) + 1,680 on every tile. Cell counts per unit in the run
       records.
   * - R2
     - The last layer's write-back overlaps the next frame's load on the posterior store's single write port, losing
       words or adding 31 cycles a frame (4.34 million frames/s).
     - serious
     - The last layer of a frame writes neither the posterior store nor the check-node state; its write side feeds only
       the decision history, syndrome and capture.
     - Bench run workload: back-to-back frames on every tile, each record checked against the model, and
       mframes_per_s of 4.4 or more.
   * - R3
     - An early stop decided from the write side is known about 32 cycles after the iteration ends, so early-stopped
       frames would not meet the frame formula.
     - serious
     - The stop is decided from the read side within the iteration's 168 cycles.
     - Bench run early: frames that stop at iterations 1, 3 and 7, FRAME_CYCLES held to the model's.
   * - R4
     - The lane count set from synthesis changes the load term and the replay cycle counts (at three lanes 2,022 cycles
       a frame, 4.22 million frames/s).
     - serious
     - Lanes are set within 4 to 6, which keeps 4.4 million frames/s. The noise is counter-based, so a frame does not
       depend on the lane count. The model computes the pre-release figures at the same lane count.
     - Run record tile-synthesis-lanes (synthesis at 4, 5 and 6 lanes). Model test: one seed, the same LLRs at 4, 5
       and 6 lanes.
       Bench runs capture, short and replay: counts against the model.
   * - R5
     - A tile that takes a job only when idle leaves a gap of 8 cycles or more between frames.
     - minor
     - The tile holds one queued job, and the next load starts at the frame end.
     - Bench run workload: no idle cycle between frames on any tile.
   * - R6
     - An AHB reset alone in mid-access leaves the core half of the toggle crossing out of step, so the core repeats the
       access and later accesses end on the previous acknowledge.
     - serious
     - The AHB reset does not reach clk_core, and the crossing's toggles are cleared by the core reset alone, so an AHB
       reset leaves them in step. An access already started on the core side finishes there, its result is discarded,
       and the next request waits for its acknowledge. A request that the AHB reset catches before the edge after its
       take is dropped.
     - Bench run ahb_reset: AHB reset during a write and a read at both toggle phases, then an access in the first cycle
       after release, register contents checked. Bench run ahb_reset_cut: a write cut by an AHB reset either lands with
       its own data or changes nothing, and never writes the master's data.
   * - R7
     - A core reset alone is not seen by the AHB side: the pending access ends OKAY without effect, or hangs and runs late.
     - serious
     - The AHB slave sees the core reset through a synchronizer that asserts and releases on clk_ahb, and answers ERROR
       to the pending access and to every access while it lasts.
     - Bench run core_reset: ERROR responses checked, then an access in the first cycle after release. Bench run
       core_reset_edge: the core reset within 3 ps of a clk_ahb edge in each state of a pending access, and the shape
       of every response.
   * - R8
     - With an iteration limit below four, the oscillation map compares history rows of other frames, so the signature
       depends on earlier frames (and on unknown values after power-up). A limit of 0 leaves capture undefined.
     - serious
     - The load's channel decisions are row 0 of the frame, only rows of the current frame are compared, and a limit of
       0 is refused with ERROR.
     - Bench run short: captures at limits 1, 2 and 3 replayed on another tile, signatures equal to the model's. Bench
       run ahb: ITER_LIMIT 0 refused. Four-state simulation after reset.
   * - R9
     - A core reset in mid-record cuts the record on the log port, which has no record boundary.
     - serious
     - The LPDDR5X controller's log input shares rst_core_n, and every record starts with a header beat that carries a
       fixed marker and the record's length.
     - Bench run core_reset: reset with a record half sent, the first beat after release is a header.
   * - R10
     - Registering every tile port would register scan_en and test_mode in a scan chain, so no chain could shift.
     - serious
     - clk_core, scan_en, test_mode and the scan chains go straight to their loads.
     - Scan shift simulation through every chain of both levels on the final netlists.
   * - R11
     - The 1,180 memory inputs of a tile each need 50 ps of hold: about 5,900 hold buffers a tile at five a pin.
     - serious
     - The memory clock pins hang on an early tap of the register tree, and the remaining hold buffers are counted.
     - Run record tile-route-1: 6,984 hold buffers added (7,777 in its final netlist, about 9% of the tile's cells,
       most on scan inputs). Tile sign-off: hold at FF +8.7 ps (tile-signoff-5).
   * - R12
     - No chain may cross clock domains, so the about 110 clk_ahb flops cannot be balanced with the clk_core flops in
       four spine chains.
     - minor
     - Spine chains 64 to 66 hold the clk_core flops and are balanced; chain 67 holds the clk_ahb flops and is shorter.
     - The floorplan and scan check in CI: chain counts and lengths per level. The scan shift check on the strip.
   * - R13
     - During rst_ahb_n the slave drives ahb_hreadyout high with OKAY, so a transfer presented then would complete
       without effect.
     - minor
     - No change: AMBA requires HREADYOUT high during reset, and the master is held by the same reset. S3 covers the
       transfer in the first cycle after it.
     - Four-state simulation after reset: ahb_hreadyout high with OKAY in every sample during rst_ahb_n, on the RTL
       and the strip's synthesized netlist. Bench run ahb_reset.
   * - S1
     - Every frame fails while log_ready is held low: the 25 slots fill in about 48,400 cycles, and the next failing
       frame must either lose a record or stall a tile that already started its next load.
     - serious
     - A load starts only once a slot is reserved for its frame, counting the frame still finishing; a decoded frame
       frees its slot. This wait is the only exception to the frame cycle count.
     - Bench run backpressure: buffers fill, tiles stall, no record lost, all records arrive after release.
   * - S2
     - The table's valid bits are in SRAM, so at power-up about half the entries look valid with random tags, and those
       trapping sets are counted as collisions.
     - serious
     - After each core reset the tile writes zero to all 256 entries before job_ready and cfg_ready rise.
     - Bench run core_reset: junk written into a table, core reset, table reads zero and fills as empty. Gate-level
       simulation from random memory contents (sign-off).
   * - S3
     - A transfer in the first clk_ahb cycle after rst_ahb_n rises is accepted while the synchronized reset still holds
       the slave, and is lost with an OKAY.
     - serious
     - rst_ahb_n is released synchronously to clk_ahb (AMBA), resets the AHB front end directly, and the front end holds
       the first transfer with wait states until the crossing is out of reset.
     - Bench run ahb_reset: an access in the first cycle after release completes with the right data.
   * - S4
     - A read left over from before an AHB reset completes after it and answers the next read with the old data.
     - serious
     - The crossing's request and acknowledge toggles are cleared only by the core reset. After an AHB reset no new
       request is sent to the core side until the old access's acknowledge has returned, and its result is discarded.
     - Bench run ahb_reset: AHB resets in reads at 0 to 11 cycles into the access, each followed by an access in the
       first cycle after release. Bench run timed_access: twelve reads of tile 0's capture buffer that its capture
       writes hold, each cut by one clk_ahb edge of AHB reset once it has reached the core side, then a read of the same
       tile in the first cycle after release, which must return its own data. The held reads wait 2 to 4 core cycles
       for the capture's writes, counted with a copy of the bench that reads signals inside the design (run record of
       bench case ahb_reset_cut).
   * - S5
     - It was open whether replay frames update the table and write capture records, so a replayed trapping set could be
       counted again.
     - serious
     - A replay frame only computes its signature: no capture record, no table or collision change; the job writes one
       result record.
     - Bench runs short and replay: exactly one result record a job, FRAMES_CAPTURED and the tables unchanged by replay.
   * - S6
     - At the iteration limit a frame could both satisfy the stop rule and, after a sign flip in its last layer, show
       unsatisfied checks to capture.
     - minor
     - With early stop on, a stop decided in any iteration, the limit included, marks the frame decoded and blocks
       capture; otherwise the syndrome after the last layer decides.
     - Bench run early: a frame that stops by the rule at iteration 10 with a limit of 10 is decoded and not captured,
       where the model finds one.
   * - S7
     - The spine band's shared fields tree (the job and register-access fields on one register a side, one a pair and
       one a tile) as first placed put a pair register at the mean of its two tiles' second stages, so the hop from
       pair 3 to tile 7's register was 297 um in strip placement e, against the plan's 270 um hop.
     - minor
     - The placement hook puts each side's and pair's register on the path to the outer tile of its group, a third
       and two thirds of the way there, so no hop of the tree is longer than that tile's own third.
     - Strip placement g (run record strip-placement-3): wanted places of every fields register in band_stages.rpt.
   * - S8
     - Each tile's fields register stood with the tile's third band stage, which the record channels pull to one
       side of the tile, so it drove up to 140 um back along its own pins, and four 157-bit spans overlapped near
       x = 612 um.
     - minor
     - The hook places each tile's fields register at the mean x of the tile pins that it drives.
     - Strip placement g: band_stages.rpt, and the strip's global route congestion in the band.
   * - S9
     - The strip's global route did not converge in the band, with the demand highest at the centre (441,849 overflow
       in strip-route-1, still 59,014 with a 21.6 um band in strip-band-1). Each tile's 32-bit read data had three band
       stages and a receive register of its own, so 128 read-data wires ran side by side on each side of the centre.
     - serious
     - The read data returns on the fields tree as an OR. At the tile end each tile's cfg_rdata is ANDed with its
       cfg_rvalid and registered with the tile's fields, then ORed into the pair, side and centre registers. That is
       four cycles, as for cfg_rvalid on the tile's chain, 32 wires a side at the centre and 480 flops instead of
       1,024.
     - make review-s9, outside CI: tse_band before the change (from git history) and as frozen, on the same inputs,
       with unchanged flops equal at power-up and read-data flops free, give equal outputs in every cycle and equal
       cfg_rdata_seen from cycle 4 (SymbiYosys, k-induction at depth 8 with yices, about 10 s). In the same target the
       assertion from cycle 3 must fail. make review-s9-fails runs it on a copy that drops one side from the centre OR,
       which fails in the base case. A PDR run did not finish in 28 minutes and is not counted. Strip bench, all runs.
       Run record strip-band-2: the 27 um band with the tree overflowed 11,844 in global routing, against 59,014 for
       the 21.6 um band without it. Only read: the hops of the read data follow those of the fields, and
       centre_rdata is left to the placer.
   * - S10
     - tile-signoff-1 missed setup at SS by 18.6 ps, from request_addr through the 128-entry base matrix select and the
       counter sum to register_value (4 of the 5 failing endpoints).
     - serious
     - The access cycle loads the base matrix entry, the replay scale and the other registers' word into three
       registers, and the next cycle picks one into register_value. Values are sampled in the access cycle as before
       and writes take effect in it, but every register access answers one core cycle later (cfg_rvalid 4 cycles
       after the request is taken instead of 3). No document states that latency. A core reset in the added cycle drops
       a response that the old logic gave, and the AHB side answers ERROR to that access in both.
     - make review-s10, outside CI (about 4 minutes): tse_tile_if before the change (from git history) and as frozen,
       side by side on shared random inputs, six seeds of 250,000 cycles, two of them with a reset about every 300
       cycles. 157,261 reads and 103,784 writes over all 512 addresses 0x600 to 0x7FF, between 63,055 table and buffer
       accesses and 1,889 resets, gave equal read data exactly one cycle later and equal other outputs. 83,429 reads
       also matched a model of the writable registers. make review-s10-fails runs it on a copy that takes the other
       registers' word a cycle late, which fails (370 errors in 20,000 cycles). The hazards (back-to-back requests,
       writes, cfg_ready, reset, the table and buffer paths) were read in the RTL and are all exercised there. Not
       checked formally. Strip bench, all runs. Tile setup at SS with the change: +4.3 ps (tile-signoff-5).

