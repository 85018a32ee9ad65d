# Menominee-VSC volume assembler

`volume_assembler` is the pullback volume assembler of an IVUS imaging
processor: it takes log-compressed frames of 256 lines by 128 samples,
estimates the catheter's rotation between frames, and renders 512x512
cross-section slices between each pair of adjacent frames, one voxel per
100 MHz clock. It is one flat hardened block in IHP SG13G2 with twelve
1024x64 SRAM macros for a ring of three frames, two 256x16 macros for the
drift estimator's profiles, an AHB-Lite register port on a 66 MHz fabric
clock and a 72-bit pass-through. The specification is `doc/plan.rst`, the
port and register reference `doc/interface.rst`, and the integration notes
`doc/integration.rst`.

![routed layout](runs/routed.png)

## Targets and results

The design is **not signed off**. The routed block's first whole sign-off
run (`runs/signoff_first.rst`, flow of commit a041d91, RTL of a63900f)
passed 22 checks and failed electrical, slack, clocks and rtl; drc did not
finish. The rtl miss was a wrong reset declaration in `design.json`, and a
rerun of that check after the fix passed (`--only rtl`, commit 7295401). Every miss is a row in `signoff/pending`. Other figures come from
the runs named, listed in `runs/runs.csv`.

| target | specification | measured | run (commit) |
|---|---|---|---|
| slice time with `voxel_tready` high | at most 264,000 cycles | 262,140 | bench `workload` (a63900f) |
| size | about 30,000 cells | 29,860 logic cells at `LANES = 6` (size check) | `signoff_first` (a041d91) |
| core_clk setup, slow, 5% OCV, 0.3 ns uncertainty | slack >= 0 | -0.172 ns on 10 endpoints | `signoff_first` (a041d91) |
| fabric_clk setup, slow, 0.45 ns uncertainty | slack >= 0 | +4.28 ns | `signoff_first` (a041d91) |
| hold, 50 ps, slow and fast | slack >= 0 | -0.153 ns slow, -0.101 ns fast | `signoff_first` (a041d91) |
| port budgets | as locked | passed (`sdc`, `constrained`) | `signoff_first` (a041d91) |
| utilization | 52% | 52.56% placed, 53.79% routed | `place_bank_select`, `route` (a041d91) |
| outline | near 1.6:1 | 3,418.08 x 2,192.40 um core, 1.56 | `place_bank_select` (a041d91) |
| static IR drop | 3% per rail | passed (`ir`) | `signoff_first` (a041d91) |
| routing, antennas, LVS | clean | passed, 0 router violations | `signoff_first` (a041d91) |
| DRC | clean | not finished | `signoff_first` (a041d91) |
| coverage | 90% lines and branches | 99.4% lines, 98.6% branches | `mutants` (4e3fe52) |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 15 of 20 | `mutants` (6cff2e8) |

## Status

The RTL is frozen at commit a63900f (`doc/plan.rst`, RTL freeze).

Closed:

- Full-size RTL of every unit with the reference model, and a self-checking
  bench of twelve runs that pass on the RTL and on the synthesized and
  routed netlists.
- Constraints for the `func` and `shift` modes, and the flow from synthesis
  to a routed GDS on the planned floorplan, with eight scan chains, the
  Metal5 macro grid and the ECO spares.
- The project's own checks pass on the routed database: scan shift through
  all eight chains (`make scan-sim`), the four-state reset check (`make
  xcheck`), and the floorplan and pass-through targets (`make targets`).

Open:

- Hold at every corner, ten setup endpoints, clock-pin slew on 23 pins and
  the electrical limits on the bank-select transport (`signoff/pending`).
  The clock-stage change for the slew is written but not routed yet.
- DRC has not been judged, and `make signoff` has not yet run end to end
  from a clean checkout (each stage was run in turn).
- The hand-off views (`make handoff`) and the ring-down ECO.

## Building and testing

The tools the project needs are on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy, with the IHP SG13G2 PDK in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the CI test command: model self-test, `signoff run --only lock,design,bench,mutants`, and the flow through placement with `signoff --early` and the floorplan check |
| `make flow` | synthesis, floorplan, scan, power grid and placement into `build/flow/` |
| `make gds` | every stage on to the routed database and GDS |
| `make signoff` | every stage from a clean checkout to GDS, then the whole sign-off run and the project's own checks |
| `make handoff` | GDS, LEF abstract, netlist, Liberty and SPEF per corner, and SDC |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |

`build/` is not committed. Make it a link to a cache folder before a long
run.
