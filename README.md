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

The design is **not signed off**. The only whole sign-off run of the routed
block is the first one (`runs/signoff_first.rst`, flow of commit a041d91,
RTL of a63900f): it passed 22 checks and failed electrical, slack, clocks
and rtl. The rtl miss was a wrong reset declaration in `design.json`, and a
rerun of that check after the fix passed (`--only rtl`, commit 7295401).
DRC, run on its own on the same GDS with the main and extra rule decks,
reported no marker (`runs/signoff_first.rst`). Every miss of that run that
still stands is a row in `signoff/pending`.

The flow has since been reworked to close those misses (a post-route repair
stage on extracted parasitics, estimates held to the extraction, blocked
edge slots; `runs/flow_rework.rst`, `runs/eco.rst`), and `make signoff` of
the reworked flow from a clean checkout has not yet completed: two clean
runs stopped in the routing stage, and each stop led to a change
(`runs/flow_rework.rst`). The reworked flow's routed block (commit 2a95334,
from a clean run's clock-tree database) extracts at -7.45 ns setup and
-1.29 ns hold at slow: the global router detours drift-estimator nets, and
the route stage, which now repairs on placement estimates, does not see
them (`runs/flow_rework.rst`). It is worse than the first run's layout. The figures below are from the first run unless a
row says otherwise; the runs are listed in `runs/runs.csv`.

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
| DRC | clean | no marker, main and extra decks | `drc_first` (a041d91) |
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
- The project's own checks pass on the first routed database: scan shift
  through all eight chains (`make scan-sim`), the four-state reset check
  (`make xcheck`), and the floorplan and pass-through targets (`make
  targets`).
- DRC of the first routed layout (main and extra decks, no marker).

Open:

- Hold at every corner, ten setup endpoints, clock-pin slew on 23 pins and
  the electrical limits on the bank-select transport, as the first run
  found them (`signoff/pending`). The reworked flow has not been signed
  off, and its routed block is further from closure (above): the detours
  of the drift-estimator nets on the new placement come first.
- `make signoff` has not yet run end to end from a clean checkout.
- Sign-off runs the kit's main DRC decks only (`[decks] extra_rules =
  false`, with its reason in `signoff/volume_assembler.toml`); a release run
  leaves the extra decks out at this size too.
- The `record` check needs `runs/signoff.csv`, which a whole run with
  `--record` writes; none has been recorded yet.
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
| `make gds` | every stage on to the routed database and GDS, with one post-route repair round (`ECO_ROUNDS=2` for two) |
| `make signoff` | every stage from a clean checkout to GDS, then the whole sign-off run and the project's own checks |
| `make handoff` | GDS, LEF abstract, netlist, Liberty and SPEF per corner, and SDC |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |

`build/` is not committed. Make it a link to a cache folder before a long
run.
