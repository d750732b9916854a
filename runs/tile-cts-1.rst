Tile clock tree 1: memory clock taps and the reloaded SDC
==========================================================

The tile was placed again (placement 2) after the flow's constraints bounded the scan controls by the shift period,
and then taken through the clock tree with the memory clock hook and the post-tree SDC reload. Same RTL as tile
placement 1 (``ed457e3da8af``). Placement 2 came out at -414.1 ps WNS and -106,058 ps TNS at SS, against -392.0 and
-104,456 ps in placement 1, with the same sizing and chains, so the difference is placement noise. The tree step ran
11.5 minutes on four threads.

The hook takes the 30 memory clock pins off before the tree is built, then gives each of the 18 memories a BUFx12f
of its own, fed from the input of the nearest tree buffer two stages above the registers:

::

    Memory clocks: 30 pins held off the tree
    Memory clocks: 18 macros on their own buffers, fed 2 stages above the registers
    [INFO RSZ-0046] Found 4166 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6077 hold buffers.
    worst slack max -347.22
    worst slack min 13.78

A memory clock pin is 25 fF, as much as fifty flop clock pins. Hung straight on the register tree, in the flow's
development, it slowed the leaf it joined and left the memory clocked about 280 ps after the registers, with hold
misses of 219 ps that repair could not mend. With a buffer of its own the memory's load stays off the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 2
     - After the tree and repair
   * - WNS and TNS at SS
     - -414.1 ps and -106,058 ps
     - -347.2 ps and -93,868 ps
   * - Worst hold at FF
     - (ideal clocks)
     - +13.8 ps (margin 15 ps)
   * - Cells (taps and fill excluded)
     - 97,277
     - 105,244, of which 6,077 hold buffers
   * - SLVT share of cells
     - 5.8%
     - 7.7%
   * - Register clock arrival at SS
     - 
     - about 340 ps

Two tree results need work before routing:

- The memories are clocked with the registers, not ahead of them. At FF a posterior bank's wclk arrives at 201 ps and
  the register feeding it at 194 ps, so its 50 ps of input hold is met by hold buffers. At SS a capture bank's clk
  arrives at 287 ps against 281 ps at the register it feeds. The tap must move a stage higher
  (MEMORY_CLOCK_TAP_LEVEL = 3) to give the memories the intended lead.
- The clock gates sit at the root of their trees, about 100 ps from the clock pin, while their enable registers are
  clocked at 342 ps, so a gate's enable path loses 240 ps of skew (u_noise.keying to u_noise.u_gate.u_icg). The gates
  need placing at the head of their own branch, or their enables an earlier register.

The memory hold count (how many of the 6,077 buffers stand on memory inputs) was not split out, and the strip has not
been run on a view of this tree.
