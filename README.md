# Menominee-VSC volume assembler

`volume_assembler` is the pullback volume assembler of an IVUS imaging
processor: it takes log-compressed frames of 256 lines by 128 samples,
estimates the catheter's rotation between frames, and renders 512x512
cross-section slices between each pair of adjacent frames, one voxel per
100 MHz clock. It is one flat hardened block in IHP SG13G2 with twelve
1024x64 SRAM macros for a ring of three frames, two 256x16 macros for the
drift estimator's profiles, an AHB-Lite register port on a 66 MHz fabric
clock and a 72-bit pass-through. The specification is `doc/plan.rst`, the
port and register reference `doc/interface.rst`.

![routed layout](runs/routed.png)

## Targets and results

The design is **not signed off**. Figures come from the runs named, at the
commit given; the runs are listed in `runs/runs.csv`.

| target | specification | measured | run (commit) |
|---|---|---|---|
| slice time with `voxel_tready` high | at most 264,000 cycles | 262,140 | bench `workload` (a63900f) |
| size | about 30,000 cells | 31,289 logic cells at `LANES = 6` | synthesis (a63900f) |
| core_clk setup, slow, OCV, 0.3 ns uncertainty | slack >= 0 | -0.460 ns placed, ideal clock | `place_lanes6` (095e687) |
| fabric_clk setup, slow, 0.45 ns uncertainty | slack >= 0 | +4.177 ns placed | `place_lanes6` (095e687) |
| hold at slow and fast, 50 ps | slack >= 0 | not repaired yet | |
| utilization | 52% | 52.69% placed | `place_lanes6` (095e687) |
| static IR drop | 3% per rail | not run | |
| coverage | 90% lines and branches | 99.4% lines, 98.6% branches | signoff `coverage` (4e3fe52) |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 15 of 20 | signoff `mutants` (4e3fe52) |

## Status

Closed:

- Full-size RTL of every unit, with the reference model and a self-checking
  bench of twelve runs that pass on the RTL (`signoff run --only
  lock,design,bench`).
- Constraints for the `func` and `shift` modes, and the flow through
  placement on the planned floorplan, which meets the placed mark of 5% of
  the period.

Open, each listed in `signoff/pending` where the sign-off command judges it:

- Clock tree, routing, GDS and the whole sign-off run.
- RTL freeze.

## Building and testing

The tools the project needs are on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy,
with the IHP SG13G2 PDK in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the CI test command: model self-test, `signoff run --only lock,design,bench,mutants`, and the flow through placement with `signoff --early` and the floorplan check |
| `make flow` | synthesis, floorplan, scan, power grid and placement into `build/flow/` |
| `make signoff` | every stage from a clean checkout to GDS, then the whole sign-off run and the project's own checks |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |

`build/` is not committed. Make it a link to a cache folder before a long
run.
