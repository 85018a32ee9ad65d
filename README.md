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

Routed layout of the base revision from the closing run `signoff_release`
(commit f962692, `runs/routed.png`; the first layout, of a041d91, is
`runs/routed_first.png`).

## Release 1.0

Release 1.1 is under way: the rebuild is repeatable (`runs/repeatable.rst`),
and the clock stage builds a tree planned from the floorplan
(`runs/clock_plan.rst`, `runs/signoff_release11.rst`). It is not signed off
yet, and the figures below are release 1.0's.


Release 1.0 is commit 431ad84 (the repository holds no tags). Both revisions are signed
off: `signoff run --release` on both configurations, from one clean clone
checked out at 431ad84, ended in `SIGNOFF PASS`.

The build they judged is the closing run `signoff_release`
(`runs/signoff_release.rst`), `make signoff`'s sequence in that clone: the
base built to GDS, the ring-down revision made from its routed database by
the ECO stage, and the project's own checks on each. The flow's inputs are
those of f962692, which 431ad84 keeps. The clone's third build restarted at
the post-route stage, whose script was the only input changed since its
first build, and the sign-off runs with `--record` wrote
`runs/signoff.csv`, which the release runs compared within 2%.

| revision | `signoff run --release` at 431ad84 | own checks |
|---|---|---|
| base (`signoff/volume_assembler.toml`) | `SIGNOFF PASS`, 29 checks passed | `check-floorplan`, `scan-sim`, `xcheck` pass; `targets` fails (own clock and utilization targets, below) |
| ring-down (`signoff/volume_assembler_eco.toml`) | `SIGNOFF PASS`, 30 checks passed | `check-eco-frozen`, `eco-scan-sim`, `eco-xcheck` pass; `eco-targets` fails on the same targets |

`lock` was not applicable in the clone, which has no locked copy beside it;
CI runs it on every landing.

Closed: every check of the `signoff` command on both revisions, the
die-area goal, the ring-down ECO with its equivalence proof and frozen
items, and the hand-off views of both revisions (`handoff/base/`,
`handoff/ring_down/`, `runs/handoff.rst`).

Open: the project's own clock targets and utilization window, listed in
`signoff/pending` under `targets` and `eco-targets` with their figures, and
the delay-cell count (1,811 against about 300). The flow is not repeatable
from a clean start: a second clean clone at the release commit read the
post-route stage's setup 0.16 ns apart from the closing build with the
same inputs, and its single `make signoff` command had not ended when
this was committed (`runs/signoff_release.rst`, Repeatability). Sign-off
does not check metal density, since the block has no metal fill.

The kit's extra DRC decks, which sign-off leaves out above 10,000 cells,
passed once on the base revision's closing layout (2 h 20 min); they were
not run on the ring-down revision.

To build both revisions and their views from a clean checkout:

    make signoff                    # base to GDS, ring-down ECO, both sign-off runs, own checks
    make handoff eco-handoff        # views in build/handoff/ and build/handoff_eco/

## Targets and results

Figures are from `signoff_release` (base revision, commit f962692) unless a
row names another run; all runs are in `runs/runs.csv`.

| target | specification | measured | run (commit) |
|---|---|---|---|
| slice time with `voxel_tready` high | at most 264,000 cycles | 262,140 | `signoff_release` bench (f962692) |
| size | about 30,000 cells | 30,191 logic cells, 37,298 synthesized with buffers; size check passes | `signoff_release` (f962692) |
| die area (locked goal) | at most 7,616,000 um2 | 7,615,977 um2 (goals pass) | `signoff_release` (f962692) |
| core_clk setup, slow, 5% OCV, 0.3 ns uncertainty | slack >= 0 | +0.248 ns (bank-select path, `MACRO[3]` into `bank_data[27]`) | `signoff_release` (f962692) |
| hold, 50 ps, every corner and mode | slack >= 0 | +0.030 ns worst (fast), none failing | `signoff_release` (f962692) |
| clock-pin slew at typical | at most 150 ps | 64.9 ps | `signoff_release` (f962692) |
| port skew | within 0.5 ns of the mean (own target 0.4 ns) | 0.285 ns | `signoff_release` (f962692) |
| electrical limits (SRAM pins included) | within Liberty limits | pass | `signoff_release` (f962692) |
| equivalence, RTL against netlist, crossings, gate-level bench | pass | pass (`equiv`, `rtl`, `crossings`, `gatesim` 24 of 24) | `signoff_release` (f962692) |
| static IR drop, power | 3% per rail | 0.16%, 99.3 mW (`ir`, `power`) | `signoff_release` (f962692) |
| routing, antennas, LVS, DRC (main decks) | clean | pass | `signoff_release` (f962692) |
| coverage, mutants | 90%; 26 of 30 all and 14 of 20 control | 99.4% lines, 98.9% branches; 28 of 30, 16 of 20 | `signoff_release` (f962692) |
| utilization | 52%, which fixes the outline at RTL freeze | **54.62% routed** (own window 52% +/- 2 fails) | `signoff_release` (f962692) |
| clock tree (own targets, slow, routed) | skew 0.3 ns core_clk (SRAM clocks included), 0.2 ns fabric_clk; insertion 2.5 ns | **1.113 ns, 0.269 ns, 2.951 ns** | `signoff_release` (f962692) |
| delay cells | about 300 | **1,811** (clock stage 636, route stage 345, post-route 726 + 104) | `signoff_release` (f962692) |

The ring-down revision's figures are in `runs/signoff_release.rst` and
`runs/eco_ring_down.rst`.

## Status

The RTL was frozen at commit a63900f (`doc/plan.rst`, RTL freeze). One
change has been made since, at 7b82c71: the plane ring keeps one copy of
its write-data registers per plane, so that each copy sits in the channel
its macro row faces; a single copy drove six macros in three rows, and its
nets climbed over the middle row (1.29 ns of slew on SRAM data pins in
`signoff_fence`). The `rtl` and `equiv` checks pass on it in
`signoff_release`.

Closed:

- Full-size RTL of every unit with the reference model, and a self-checking
  bench of twelve runs that passes on the RTL and checks the SRAM pin rules
  of `doc/plan.rst` on all fourteen macros through the macro models in
  `tb/sram_models.sv` (`runs/mutants.rst`). Review rows D4 and D5 of
  `doc/design_review.rst` name the runs that cover them.
- Constraints for the `func` and `shift` modes, and the flow from synthesis
  to a routed GDS on the planned floorplan, with eight scan chains, the
  Metal5 macro grid and the ECO spares.
- The clock stage builds the tree from strong root buffers beside the pins,
  without the tree builder's insertion-delay padding, moves gated branches
  and the SRAM clocks by arrival, and pads early subtrees
  (`runs/clock_tree.rst`). No later stage sizes or buffers a clock net.
- The post-route stage reads the SDC after the SPEF, as sign-off does
  (`runs/eco.rst`). On the closing flow it also buffers SRAM outputs whose
  net reads over 45 fF (six profile-macro outputs, one at 64.7 fF against
  the table's 64 fF), counts SRAM input drivers as heavy from 0.4 ns at
  slow, and puts a buffer beside a gate pin whose antenna ratio diodes
  could not mend (`runs/signoff_release.rst`).
- The project's own checks: scan shift through all eight chains (`make
  scan-sim`), the four-state reset check (`make xcheck`), the floorplan and
  scan targets (`make check-floorplan`), and `make targets`, which measures
  the clock targets on the routed block with the flow's extraction. Each
  has a ring-down counterpart (`eco-scan-sim`, `eco-xcheck`,
  `eco-targets`, `check-eco-frozen`).

Open:

- The clock targets (`signoff_release`, routed, slow): core_clk skew
  1.113 ns against 0.3 ns (the SRAM clocks are meant to lead by 0.45 ns,
  which a target counting SRAM clock pins with the registers cannot
  allow), insertion delay 2.951 ns against 2.5 ns, fabric skew 0.269 ns
  against 0.2 ns. The tree builder's own tree spreads its leaves over about
  0.65 ns, and buffer chains balanced at slow are not balanced at fast.
- Delay cells: 1,811 against about 300. The route stage adds 345 of them
  with a margin on placement estimates at endpoints that already meet
  hold; the post-route stage, which reads the extraction, would serve with
  less.
- Utilization of the routed block, 54.62%, is outside the own window of
  52% +/- 2 points. The 256 write-data register copies, the padding
  buffers and the delay cells all add to it; the outline is fixed.
- The antenna-buffer step of the post-route stage did not run in the
  closing build, since the diode rounds left no violation; it has not been
  exercised on a routed block.

Ring-down revision:

- Specified in `doc/plan.rst` and `doc/interface.rst` (the `RING_DOWN`
  register, ID 0x56410101), modelled in `model/` with its own cases, and
  written as `eco/ring_down.patch`, which `make eco-rtl` applies to a copy
  of `rtl/`. Its bench (`tb/ring_down_tb.sv`, `eco/design.json`) meets the
  mutant bars on its own, as a release run requires (`runs/mutants.rst`).
- The ECO stage (`flow/eco_ring_down.tcl`, `make eco-ring-down-gds`) copies
  the changed cones into the base's routed database on spares and new
  cells, stitches the new flops into existing clock leaves and scan chains,
  and reroutes the changed nets only. On the closing base it added 233
  cells, moved or resized none of the base's, and rerouted 496 nets
  (`runs/eco_ring_down.rst`).

## Building and testing

The tools the project needs are on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy, with the IHP SG13G2 PDK in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the CI test command: model self-test, `signoff run --only lock,design,bench,coverage,mutants` on both revisions, and the flow through placement with `signoff --early` and the floorplan check |
| `make flow` | synthesis, floorplan, scan, power grid and placement into `build/flow/` |
| `make gds` | every stage on to the routed database and GDS, with two post-route repair rounds (`ECO_ROUNDS=1` for one) |
| `make signoff` | both revisions from a clean checkout: the base to GDS, the ring-down ECO on it, both sign-off runs and the project's own checks on each (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make handoff` | GDS, LEF abstract, netlist, Liberty and SPEF per corner, and SDC |
| `make eco-rtl` | the ring-down revision's RTL: `rtl/` with `eco/ring_down.patch` applied, in `build/eco/rtl/` |
| `make eco-ring-down-gds` | the ring-down ECO on the base revision's routed database, into `build/flow_eco/` |
| `make eco-handoff` | the ring-down revision's views, into `build/handoff_eco/` |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |

`build/` is not committed. Make it a link to a cache folder before a long
run.
