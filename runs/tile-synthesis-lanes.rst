Tile synthesis at 4, 5 and 6 noise lanes
=========================================

The lane count is the tile's sizing parameter, to be set from the first synthesis within 4 to 6. We synthesized the
tile three times in scratch areas with ``make tile-lanes``, which keeps every module (SYNTH_HIERARCHICAL = 1,
SYNTH_MINIMUM_KEEP_SIZE = 0) and sets NOISE_LANES by chparam through VERILOG_TOP_PARAMS, with the flow's other
synthesis settings (no adder map, -noabc, LVT RVT SLVT). The RTL is the state hashed ``ed457e3da8af``, the same as tile
placement 1. Counts are mapped cells with each module multiplied by its instances, from Yosys's ``stat``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan (4 lanes)
     - 4 lanes
     - 5 lanes
     - 6 lanes
   * - noise lanes (tse_noise)
     - 11,000
     - 31,529
     - 39,045
     - 46,723
   * - check-node array (32 x tse_cnu and the settled set)
     - 7,500
     - 33,750
     - 33,750
     - 33,750
   * - shifters (2 x tse_shifter)
     - 3,600
     - 9,986
     - 9,986
     - 9,986
   * - layer control and load assembler
     - 1,200
     - 2,566
     - 4,402
     - 3,230
   * - posterior store, V2C FIFO, history wrappers
     - 2,400
     - 1,759
     - 1,759
     - 1,759
   * - capture (with check map and CRC-32)
     - 2,600
     - 9,370
     - 9,314
     - 9,314
   * - table
     - 600
     - 1,178
     - 1,178
     - 1,163
   * - tile interface
     - 800
     - 10,202
     - 10,202
     - 10,202
   * - **tile**
     - **29,700**
     - **100,337**
     - **109,633**
     - **116,124**
   * - flops
     - 10,700
     - 12,707
     - 13,404
     - 14,074

The flat synthesis that the flow places gives 93,987 cells and 12,914 flops at four lanes. Each lane, with its Threefry
rounds, inverse-CDF table and scale multiply, costs about 7,450 cells and 670 flops against 2,750 planned. The check-node units are 1,050 cells each against about 230, and the tile
interface is twelve times its estimate.

Decision
--------

NOISE_LANES stays at 4, the smallest count that keeps 4.4 million frames a second and the nearest to the planned size.
No count in the range comes near 27,000 placed cells, so the plan's size must be corrected. At four lanes the flat
netlist is 1.74 times the tile's planned 54,000 cells, above the 1.5 times that the size check allows, and the die at
52% starting utilization is 251 um wide instead of 142 um (tile placement 1).

Not checked here: timing (tile placement 1 has it) and whether the RTL of other lane counts passes the bench.
