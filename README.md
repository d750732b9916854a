# Khujand-TSE

Khujand-TSE is the trapping-set capture and replay strip of an LDPC error-floor emulator. Eight identical decoder tiles
(one hardened tile, tse_tile, placed eight times) sit in a row above a spine band. Each tile draws channel noise from a
64-bit frame seed, decodes a 1,024-bit QC-LDPC frame with layered offset min-sum on a programmable 4 x 32 base matrix of
32 x 32 circulants, and captures the frames that still fail at the iteration limit into a record and an occurrence
table indexed by a CRC-32 signature. Replay decodes a captured seed again over a list of noise scales and reports the
smallest scale that still lands in the same trapping set. The spine (in tse_strip) holds the AHB-Lite register port,
job dispatch and a 128-bit log port toward the LPDDR5X controller. It is built on ASAP7 with OpenROAD-flow-scripts at
1.067 GHz, after the memory release that withdrew the 256 x 64 SRAM: 18 macros a tile, 144 in the strip.

**Status: both levels are signed off at their own level; flat timing across them misses hold on one input port.**
The tile's whole `signoff run` gives SIGNOFF PASS (tile-signoff-5, on tile-vt-1: setup +4.3 ps, hold +8.7 ps, IR
drop 0.73%, DRC 0). The strip's whole run gives SIGNOFF PASS strip, 29 checks (strip-signoff-5, commit 3afa119, on
strip-route-6: repair round 8 routed again in a session of its own, then the threshold-voltage swap): setup +26.0 ps
at SS, hold +2.4 ps at FF, no slew pin over, IR drop 0.63% on VDD and 0.56% on VSS, DRC on the merged GDS (624 drawn
windows of 3,120), LVS and levels. The targets check, scan shift through all 68 of the strip's chains and the
four-state check pass on these databases. Flat timing over both levels (flat-6) passes setup (+6.2 ps at SS) and
skew (80.7 ps at SS, 65.4 ps at FF) and fails hold at FF, -9.4 ps in func and -6.5 ps in shift, on the log port
buffer's registers fed from log_ready only: flat timing takes the port's reference register from the mean clock
arrival over the tiles' registers too, which reads those paths 16 ps worse than the strip's own timing, and the
setup at SS on the same registers leaves no room for more delay (signoff/pending, runs/strip-route-6.rst). RTL
frozen at 84a6696.

These results come from stage-by-stage builds, not yet from one `make signoff` on a clean checkout, which takes
longer than a working session; release 1.0 has not been made. The committed flow builds the strip's final database
the way strip-route-6 did: repair round 8 is the committed `strip-eco` target, and `strip-swap` follows it.

What changed in strip-route-6: repair rounds whose detailed route stopped once with DRT-1231 and ran again in the same
session ended with 214 to 675 violations that no iteration touched; the router had kept markers of its first run.
Read into a new session, the same database routes clean (flow/common/eco_reroute.tcl). A threshold-voltage swap
on the routed strip then took setup at SS from -5.7 to +23.8 ps on the flow's extraction, with 83 cells moved to
SLVT (1.85% of the strip's cells).

![Routed strip](runs/strip-route-6.png)

Routed strip (run strip-route-6, the threshold-voltage swap of repair round 8): eight tiles above the 27 um spine
band, the centre's logic in the middle of the band, and the AHB rows at the north end of the channel between tiles 3
and 4.

![Routed tile](runs/tile-route-3.png)

Routed tile (run tile-route-3; its swap round tile-vt-1 changed no shape but the implants of 25 cells): the posterior and V2C register-file stacks at the top left, the six 128 x 64 SRAMs in
two columns at the east, pins on the south edge.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 937.2 ps | tile signoff: setup +4.3 ps, hold +8.7 ps at FF | tile-signoff-5 (rebuild of tile-signoff-4), db90f4b |
| | | strip signoff: setup +26.0 ps at SS, hold +2.4 ps at FF, func and shift, SS to FF | strip-signoff-5 on strip-route-6, 3afa119 |
| | | flat over both levels: setup +6.2 ps at SS; hold -9.4 ps (func) and -6.5 ps (shift) at FF, log_ready into the log port buffer only | flat-6, 3afa119 |
| Throughput, workload run | 4.4 million frames/s or more | 4.4091 | signoff bench, tile-signoff-4 |
| Frame cycles at 10 iterations | 256 + 1,680 | 1,936 on every tile | bench |
| Capture, table, replay cycles | the model's pre-release figures | equal (101, 3, frames + 105) | bench |
| Noise accuracy | six sigma | tail within 0.9% of 2Q(t) up to 6.0 | model test |
| Coverage, lines and branches | 90% | strip 96.7% and 94.3%, tile 95.7% and 93.0% | signoff coverage, runs verif-strip and verif-tile, bdc0f18 |
| Tile cells | 162,000 planned | 80,883 at synthesis, 91,518 routed | tile-signoff-4, tile-route-3 |
| Strip cells | 60,000 planned | 29,221 at synthesis; 41,416 placed after the ECO stage, fill, decap and taps apart | strip-signoff-5 |
| Noise lanes | 4 to 6 | 4 | tile-synthesis-lanes |
| Tile starting utilization | 52% | 51.9% (187.92 x 164.70 um) | check-targets on tile-vt-1 |
| Die area goal | tile 30,300 to 31,600 um2, strip 294,500 to 306,500 um2 | tile 30,950 um2; strip 1,550.0 x 193.9 um, 300,486 um2 | tile-signoff-4, strip-signoff-5 |
| Strip outline | about 8:1 | 1,550.0 x 193.9 um, 8.00:1 | check-targets on strip-route-6, 3afa119 |
| Channels between tiles | at most 10 um | 6.05 um | check-targets on strip-route-6, 3afa119 |
| SLVT share | at most 28% a level | tile 5.4%, strip 1.8% | check-targets on tile-vt-1 and strip-route-6, 3afa119 |
| Scan chains | 8 a tile, 4 in the spine | tile 8 x 1,722 to 1,723; strip 68 chains (64 x 1,722 to 1,723, 3 x 3,046, chain 67 of 107), scan shift passes | scan-shift-tile on tile-vt-1, scan-shift-strip on strip-route-6 |
| Static IR drop | 1.0% tile, 1.0% strip, 2% over both | tile 0.73% worst rail (tile-signoff-5); strip 0.63% VDD, 0.56% VSS (strip-signoff-5); both 1.25% VDD, 1.29% VSS (check-targets) | tile-signoff-5, strip-signoff-5 |
| Skew across the hierarchy | 100 ps | 80.7 ps at SS, 65.4 ps at FF | flat-6, 3afa119 |
| DRC and LVS | clean | tile 0 and pass (tile-signoff-5); strip pass on 624 drawn windows of 3,120, LVS pass (strip-signoff-5) | tile-signoff-5, strip-signoff-5 |

Timing figures rest on typical-only memory views with a 10% derate, so they are estimates. Misses stand in
signoff/pending with their causes.

RTL freeze: the RTL is frozen at commit 84a6696 (runs/rtl-changes.rst). Both levels were rebuilt from it, and from
here an RTL change needs a reason from a report, a review finding or a failing test.

## Open items

- Flat timing (signoff/pending, flat-timing): hold at FF -9.4 ps in func (TNS -189.8 ps) and -6.5 ps in shift, on
  the log port buffer's data registers fed from log_ready, and nowhere else (flat-6). The strip's own timing reads
  the same paths 16 ps better (main_data[59]: +8.57 ps at the strip, -7.3 ps flat on vt7r, same required time): flat
  timing takes the port's reference register from the mean clock arrival over the tiles' 110,216 registers and
  their memories as well, where the strip's own timing leaves the hardened tile out. After the swap, the 49 endpoints
  under 18 ps at the strip keep 45.9 to 106.8 ps of setup at SS (strip-signoff-5's parasitics), so hold delay fits in
  front of each. A round that patches the paths from log_ready alone on the swapped strip (`make -f flow/flow.mk
  strip-eco-log`, variant lr, then the swap as lrvt) took flat hold at FF to -1.0 ps on one endpoint in func and
  +1.3 ps in shift (flat-lrvt), with signoff's slack, electrical and routing groups passing on it (strip-lrvt);
  no whole run has judged it yet, so it stays out of `make signoff` and the final database is still vt.
- The repair round's second detailed route in the same session (after DRT-1231) still runs to its 64th iteration
  and reports violations that a new session does not find; the new session (eco_reroute.tcl) costs about 20
  minutes on 12 threads. Restarting the route in a new process straight after DRT-1231 would save the first one.
- The strip's hold round at a larger margin (`make -f flow/flow.mk strip-eco-hold`) stays out of `make signoff`: at
  30 and 25 ps it did not converge, and at 17 ps it left route violations (runs/strip-route-3.rst).
- The tile's useful-skew ECO round (flow/tile/eco_skew.tcl, tile-eco-1) left 30 spacing faults on clock nets it did
  not touch; the tile's setup path is met by the threshold-voltage swap instead, and the useful-skew round stays out.
- Global routing leaves M7 no capacity over the tiles, so the AHB port enters in the channel between tiles 3 and 4
  instead of over the tiles (its pins stay on the north edge). The cause is the router's rule for the layer just
  above a block's highest obstruction, which is the top routing layer here (the tile's abstract obstructs M1 to
  M6, the strip routes to M7), not a tool fault (runs/strip-m7-capacity.rst).
- `make signoff` builds the strip through its clock tree on the views of the tile's global route while the tile is
  routed, and its routing, final stages and ECO rounds on the tile's final views (target both-levels in flow/flow.mk),
  as strip-route-5 was built; strip-route-6 reused strip-route-5's balance round.
- Release 1.0 (a `make signoff` from a clean checkout, then `signoff run --release`) has not been made: the whole
  chain runs longer than one working session. The strip's pass (strip-signoff-5) comes from the committed stages run
  one by one, not from one `make signoff`.
- Mutant survivors are listed with their reasons in doc/verification.rst (tile 29 of 30 killed, strip 29 of 30).
- The review's equivalence proof (S9) and two-stage read comparison (S10) rerun as `make review-s9` and
  `make review-s10`, each with a failing copy (`review-s9-fails`, `review-s10-fails`).

## Using the repository

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, the ASAP7 kit, Verilator, Icarus Verilog, KLayout and Python 3.

- `make ci` is the test command that CI runs (`.ci/run`): lock, the model's tests, signoff's lock, design, bench,
  coverage and mutants at both levels, the kit set-up test, the tile through placement with the tools' reports and the floorplan
  check, and `signoff run --early` on the placed tile and the synthesized strip.
- `make model-test` runs the reference model's tests, and `make cases` regenerates the testbench's expected data.
- Flow targets per level are in flow/flow.mk: `make tile-synth`, `tile-floorplan`, `tile-place`, `tile-cts`,
  `tile-route`, `tile-final`, `tile-views` and `tile-signoff`, and the same for the strip.
- `make signoff` rebuilds both levels from a clean checkout to GDS and views, ECO stages included (flow/eco.mk,
  flow/common/eco.tcl, eco_reroute.tcl and eco_swap.tcl: the tile's threshold-voltage swap, the strip's balance round,
  repair round, its route again in a new session where the round's route left violations, and its threshold-voltage
  swap), runs `signoff run` at each level, and
  then the project's own checks: scan shift through every chain (`make scan-shift-tile`, `scan-shift-strip`), the
  four-state reset simulation (`four-state-tile`, `four-state-strip`), flat timing across the levels (`flat-timing`)
  and the targets that signoff does not measure (`check-targets`). Each check has a `-fails` target that runs it on a
  bad input. It takes hours and runs outside CI.

Documents: doc/plan.rst (the specification), doc/interface.rst (ports, registers, records, resets),
doc/design_review.rst, doc/verification.rst, doc/integration.rst. Run records are in runs/.
