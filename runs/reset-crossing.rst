Core reset into clk_ahb: crossing check before and after the change (issue 23)
==============================================================================

Runs xcheck-old and xcheck-new, 2026-12-26. We ran signoff's crossing check alone on the strip's synthesized
netlist (1_synth.odb, as the final netlist) with the tile's views from its global route, once on the RTL before the
change (5afb9fb) and once after it (9cfafdd), both with the configuration of this commit::

    signoff run signoff/strip.toml -j 2 --only crossings -D strip_results=DIR -D tile_views=VIEWS --out build/signoff/xcheck-old

The [[crossing]] entry for rst_core_n now names the flops that the raw reset may reach: both stages of the two clk_core
synchronizers, which assert asynchronously by design, and the first stage of the clk_ahb synchronizer, which asserts
and releases on the clock. A second entry (scheme other, shift mode only) covers test mode, in which the reset goes
around the synchronizers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Verdict
     - Lines
   * - xcheck-old
     - 5afb9fb
     - FAIL, 6 of 9 items
     - ``rst_core_n (asynchronous) to u_spine.u_core_reset_ahb.stage2 (clk_ahb)``, and rst_ahb_n into the clk_core
       flops of the crossing, which no entry lists any more
   * - xcheck-new
     - 9cfafdd
     - PASS, 9 of 9 items
     - ``listed with a reason, and not verified: other/rst_core_n`` (the shift-mode entry)

On the old RTL the raw core reset reaches a clk_ahb flop through its asynchronous clear, which is the structure that let
the slave's registers see the reset's assertion at different edges. The check holds that structure. It does not trace
the reset beyond the clear pin into the logic that reads the synchronizer's output, so the race itself is covered by the
bench case core_reset_edge (verification plan, Testbench) and by the argument in tse_reg_crossing.v, not by this check.
