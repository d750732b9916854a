Bench case ahb_reset_cut, and timed_access aimed again
======================================================

Issue 28: a write cut by rst_ahb_n in its first data-phase cycle was done after the reset with the data that the
master drove in reset. The crossing's change (6ddc235) takes a request at one clk_ahb edge and sends it three edges
later, only if rst_ahb_n was high at the take edge and the edge after it. The bench case ahb_reset_cut (33f589b) cuts
108 writes with an AHB reset and is described in the verification note, section Runs. Its trials close the ahb_reset
run, since the design's bench list already holds the twelve runs that signoff takes.

The case on the crossing before the change
------------------------------------------

We ran the bench with rtl/tse_reg_crossing.v of commit 44b952c in place of the present one, which sends a request at
the edge that takes it. The run stops at its first trial::

    BENCH FAIL: ahb_reset_cut: write of 35db899a to 1000c cut in cycle 0 at 0.003 ns (in its data phase): 1000c reads d9f5962e, expected the old 1b93b09c or the written 35db899a, and the master drove d9f5962e in reset (cycle 2428)

With +keep_going, 30 of the 108 trials read back the master's data: all 18 cut in the first data-phase cycle, and the
6 waiting for the crossing and the 6 behind the cut read whose reset fell in the cycle that ends at the take. Another
12 writes landed that the present rule drops, cut in the cycle after the take. On the present RTL the run passes::

    ahb_reset_cut: 108 writes cut by an AHB reset, 39 landed, 69 did not; in its data phase 15 of 39 landed, waiting for the crossing 12 of 30, behind a cut read 12 of 39

timed_access
------------

The register crossing sends a request to the core side three clk_ahb edges after it takes it. Aimed at a request sent
at its take, timed_access failed on this crossing, because its held reads then reached the tile after the capture's
writes, and the read after each release took up to 22 wait states in both groups. With the reset 1.3 periods after
the send and the capture points 8 core cycles earlier, the held reads again wait 2 to 4 core cycles for the
capture's writes, and the read after the release takes up to 19 wait states after a capture and 21 at its writes
(16 and 18 before the change, on tse_reg_crossing of commit 44b952c). Of the ten table reads, none met a table
update at the old offset, and 3 meet one at the new offset (4 before the change). The held cycles and these counts
come from a copy of the bench that reads signals inside the design, which the bench itself may not do.

.. list-table::
   :header-rows: 1

   * - Crossing and aim
     - Wait states after a capture, at its writes
     - Held cycles
     - Table reads meeting an update
   * - 44b952c, old aim
     - 16, 18 (pass)
     - 2 to 4
     - 4 of 10
   * - 6ddc235, old aim
     - 22, 22 (fail)
     - 0
     - 0 of 10
   * - 6ddc235, new aim
     - 19, 21 (pass)
     - 2 to 4
     - 3 of 10

Not checked
-----------

- The wait behind a tile's table clear after a core reset is not exercised, only the wait behind a cut read.
- Behind the cut read the take edge is known only to about one edge, so falls in the two cycles after it may go
  either way (the case then checks only that a later fall never drops a write that an earlier one let land).
- Whether a trial reached the take cycle cannot be seen at the ports on the present RTL. That rests on the run on the
  old crossing and on a copy of the bench that reads signals inside the design.
- The read-back after each kind of cut covers the 55 registers written and CONTROL, not table entries, EARLY_STOP or
  the other BASE and REPLAY_SCALE entries, and runs once per kind of cut, not after every trial.
- A fall so close to an edge that the slave's flops take it at different edges cannot be shown in zero-delay
  simulation.
- timed_access's table reads have no check at the ports that they meet a table update.

Crossing check
--------------

Run xcheck-28: signoff's crossing check alone on the synthesized netlist of release run 4 (1_synth.odb as the final
netlist, the tile's views from its global route), at 9b98a40, as in the run record of the reset crossing for issue 23::

    signoff run signoff/strip.toml -j 2 --only crossings -D strip_results=DIR -D tile_views=VIEWS --out build/signoff/xcheck-28

It passes, 9 of 9 items, with the same note as before (the shift-mode entry for rst_core_n is listed with a reason and
not verified). The stage register of the crossing's AHB half is in clk_ahb alone and adds no crossing.
