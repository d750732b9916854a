# Khujand-TSE

Khujand-TSE is the trapping-set capture and replay strip of an LDPC error-floor emulator. Eight identical decoder tiles
(one hardened tile placed eight times) sit in a row above a spine. Each tile draws channel noise from a 64-bit frame
seed, decodes a 1,024-bit QC-LDPC frame with layered offset min-sum, and captures the frames that still fail at the
iteration limit into a record and an occurrence table indexed by a CRC-32 signature. Replay decodes a captured seed
again over a list of noise scales. The spine holds the AHB-Lite register port, job dispatch and a 128-bit log port.
It is built on ASAP7 with OpenROAD-flow-scripts at 1.067 GHz.

Status: in development. Results are filled in as runs land (runs/).

## Layout

(placed tile picture: runs/)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 937.2 ps | not yet run | |
| Throughput (bench, workload run) | 4.4 million frames/s or more | not yet run | |

## Using the repository

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, the ASAP7 kit, Verilator, Icarus Verilog, KLayout and Python 3.

- `make ci` is the test command that CI runs (`.ci/run`).
- `make model-test` runs the reference model's tests, and `make cases` regenerates the testbench's expected data.
- Flow targets per level are listed in flow/flow.mk.

Documents: doc/plan.rst (the specification), doc/interface.rst (ports and registers), doc/design_review.rst,
doc/verification.rst.
