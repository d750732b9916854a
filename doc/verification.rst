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
