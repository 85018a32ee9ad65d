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

Routed layout of the clean run of commit 8a02fcb (`runs/routed.png`; the
first layout, of a041d91, is `runs/routed_first.png`).

## Targets and results

The design is **not signed off**. The latest whole sign-off run is
`signoff_fence` (`runs/signoff_fence.rst`): `make signoff` from a clean
checkout of commit 8a02fcb built every stage to GDS in 1 h 48 min and ran
the whole `signoff run` in both modes at every corner, with the verdict
`SIGNOFF FAIL`: 26 checks passed, LVS and DRC (main decks) among them, and
slack (hold), clocks, electrical and record failed. Every sign-off miss of
that run is a row in `signoff/pending`. The record miss was the missing
`runs/signoff.csv`, which a `--record` run on the same build then wrote.
Figures below are from that run unless a row names another; all runs are
listed in `runs/runs.csv`.

| target | specification | measured | run (commit) |
|---|---|---|---|
| slice time with `voxel_tready` high | at most 264,000 cycles | 262,140 | `signoff_fence` bench (8a02fcb) |
| size | about 30,000 cells | 29,860 logic cells at `LANES = 6` (size check) | `signoff_fence` (8a02fcb) |
| core_clk setup, slow, 5% OCV, 0.3 ns uncertainty | slack >= 0 | +0.442 ns (bank-select path) | `signoff_fence` (8a02fcb) |
| setup, typical and fast | slack >= 0 | +2.246 ns, +3.121 ns | `signoff_fence` (8a02fcb) |
| hold, 50 ps, slow, typical, fast | slack >= 0 | **-0.407, -0.312, -0.313 ns** on 30, 210, 487 endpoints (mostly SRAM write data) | `signoff_fence` (8a02fcb) |
| clock-pin slew at typical | at most 150 ps | **176 ps** on 2 of 6,010 pins | `signoff_fence` (8a02fcb) |
| port skew, core_clk, slow | at most 0.5 ns | **0.523 ns** on 1 of 302 port registers | `signoff_fence` (8a02fcb) |
| electrical limits | within Liberty limits | capacitance passes; **slew over** on 10 SRAM data pins at slow (1.29 ns against 0.595 ns) | `signoff_fence` (8a02fcb) |
| port budgets | as locked | passed (`sdc`, `constrained`) | `signoff_fence` (8a02fcb) |
| utilization | 52%, which fixes the outline at RTL freeze | 52.59% placed; 54.09% routed (the own `targets` check fails it, window 52% +/- 2) | `signoff_fence` (8a02fcb) |
| outline | near 1.6:1 | 3,418.08 x 2,192.40 um core, 1.559 | `signoff_fence` (8a02fcb) |
| static IR drop | 3% per rail | 0.12% (`ir` passed) | `signoff_fence` (8a02fcb) |
| routing, antennas, LVS | clean | passed, 0 router violations | `signoff_fence` (8a02fcb) |
| DRC | clean | main decks: passed; main and extra decks on the first layout: no marker | `signoff_fence` (8a02fcb), `drc_first` (a041d91) |
| coverage | 90% lines and branches | 99.4% lines, 98.9% branches | `signoff_fence` (8a02fcb) |
| mutants | 26 of 30, 14 of 20 control | 26 of 30 (86.7%), 15 of 20 (75%) | `signoff_fence` (8a02fcb) |

## Status

The RTL is frozen at commit a63900f (`doc/plan.rst`, RTL freeze).

Closed:

- Full-size RTL of every unit with the reference model, and a self-checking
  bench of twelve runs that pass on the RTL and on the synthesized and
  routed netlists.
- Constraints for the `func` and `shift` modes, and the flow from synthesis
  to a routed GDS on the planned floorplan, with eight scan chains, the
  Metal5 macro grid and the ECO spares.
- `make signoff` runs end to end from a clean checkout (`signoff_fence`,
  8a02fcb, 2 h 13 min).
- Setup at every corner and mode, the capacitance limits, LVS, DRC on the
  main decks, IR drop, routing and antennas pass at sign-off.
- The project's own checks on that run: scan shift through all eight
  chains (`make scan-sim`), the four-state reset check (`make xcheck`), the
  floorplan and scan targets on the placed database (`make
  check-floorplan`), and the pass-through and clock parts of `make
  targets`.

Open:

- Hold on 487 endpoints at fast (30 at slow), most of them SRAM
  write-data pins, clock-pin slew on 2 pins, the port skew of one port
  register, and slew on 10 SRAM data pins (`signoff/pending`, causes in
  `runs/signoff_fence.rst`). The
  post-route stage met hold on the extraction it read, but its reroute of
  clock nets whose drivers it had upsized moved the macro clocks later.
- Since that run the post-route stage reads the SRAM pins' slew limit,
  holds SRAM input pins to 0.2 ns of hold slack and runs two rounds by
  default (9b23c9f). As a trial on the clean run's block in a working
  build, its second round took sign-off's hold misses from 30/210/487
  endpoints (slow/typical/fast) to 1/1/4, worst -0.075 ns, and the SRAM pin
  slew to a pass (`runs/eco.rst`, sign-off `--only`). `make signoff` of
  9b23c9f has not been run. The remaining hold misses and the clock-pin
  slew are on the plane ring's gated write clock, which reaches its
  registers 0.35 to 0.55 ns before the main tree and the macros: the clock
  stage does not balance that branch yet. Most delay cells sit on SRAM
  input pins (701 of 1,008 in the trial's second round).
- Two mutant survivors of the current draw (an SRAM's read enable high in
  write cycles; MACRO[1] enabled in every cycle) change no output that the
  bench observes, and the monitor on the macros' pins that would catch
  them is not written yet (`runs/mutants.rst`). The mutants bars pass.
- Utilization of the routed block, 54.09%, is outside the own `targets`
  window of 52% +/- 2 points; the outline was fixed at 52% at RTL freeze
  and the placed block is at 52.59%.
- Sign-off runs the kit's main DRC decks only (`[decks] extra_rules =
  false`, with its reason in `signoff/volume_assembler.toml`); a release run
  leaves the extra decks out at this size too.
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
| `make gds` | every stage on to the routed database and GDS, with two post-route repair rounds (`ECO_ROUNDS=1` for one) |
| `make signoff` | every stage from a clean checkout to GDS, then the whole sign-off run and the project's own checks |
| `make handoff` | GDS, LEF abstract, netlist, Liberty and SPEF per corner, and SDC |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |

`build/` is not committed. Make it a link to a cache folder before a long
run.
