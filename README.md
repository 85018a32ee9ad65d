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

Routed layout of the clean run of commit 5fc4954 (`runs/routed.png`; the
first layout, of a041d91, is `runs/routed_first.png`). The closing run's
layout differs from it only in the clock stage's buffers.

## Targets and results

The closing run is `signoff_names` (`runs/signoff_names.rst`): `make
signoff` from a clean checkout of commit 81fa43c built every stage to GDS
and ran the whole `signoff run` in both modes at every corner. Every check
that judges the design passed; that run failed only on five stale rows of
`signoff/pending` and on `record`. Commit b4e1d5a empties the pending list
and changes no file that `make signoff` builds from, and a `--record` run of
its configuration on the same build wrote `runs/signoff.csv` with the
verdict **`SIGNOFF PASS`** (29 checks passed; `record` not applicable in that run, since it writes the figures). The block is signed off at its targets by the `signoff` command at b4e1d5a and its successors, which change no file the flow builds from. The project's own `targets` check still fails (below), so the closure work is not finished.
Figures are from `signoff_names` unless a row names another run; all runs
are in `runs/runs.csv`.

| target | specification | measured | run (commit) |
|---|---|---|---|
| slice time with `voxel_tready` high | at most 264,000 cycles | 262,140 | `signoff_names` bench (81fa43c) |
| size | about 30,000 cells | synthesized cells with the write-data copies at `LANES = 6`; size check passes | `signoff_names` (81fa43c) |
| die area (locked goal) | at most 7,616,000 um2 | 7,616,000 um2 (goals pass) | `signoff_names` (81fa43c) |
| core_clk setup, slow, 5% OCV, 0.3 ns uncertainty | slack >= 0 | +0.248 ns (bank-select path) | `signoff_names` (81fa43c) |
| hold, 50 ps, every corner and mode | slack >= 0 | +0.014 ns worst, none failing | `signoff_names` (81fa43c) |
| clock-pin slew at typical | at most 150 ps | 62.5 ps | `signoff_names` (81fa43c) |
| port skew | within 0.5 ns of the mean | 0.417 ns | `signoff_names` (81fa43c) |
| electrical limits (SRAM pins included) | within Liberty limits | pass | `signoff_names` (81fa43c) |
| equivalence, RTL against netlist, crossings, gate-level bench | pass | pass (`equiv`, `rtl`, `crossings`, `gatesim` 24 of 24) | `signoff_names` (81fa43c) |
| static IR drop, power | 3% per rail | pass (`ir`, `power`) | `signoff_names` (81fa43c) |
| routing, antennas, LVS, DRC (main decks) | clean | pass | `signoff_names` (81fa43c) |
| coverage, mutants | 90%; 85% all and 70% control | pass | `signoff_names` (81fa43c) |
| utilization | 52%, which fixes the outline at RTL freeze | **54.63% routed** (own window 52% +/- 2 fails); 52.81% placed in `signoff_tree` | `signoff_names` (81fa43c) |
| clock tree (own targets, slow, routed) | skew 0.3 ns core_clk (SRAM clocks included), 0.2 ns fabric_clk; insertion 2.5 ns | **1.167 ns, 0.265 ns, 2.981 ns** | `signoff_names` (81fa43c) |
| delay cells | about 300 | **1,850** (clock stage 727, route stage 394, post-route 633 + 96) | `signoff_names` (81fa43c) |

## Status

The RTL was frozen at commit a63900f (`doc/plan.rst`, RTL freeze). One
change has been made since, at 7b82c71: the plane ring keeps one copy of
its write-data registers per plane, so that each copy sits in the channel
its macro row faces; a single copy drove six macros in three rows, and its
nets climbed over the middle row (1.29 ns of slew on SRAM data pins in
`signoff_fence`). The `rtl` and `equiv` checks pass on it in
`signoff_names`.

Closed:

- Full-size RTL of every unit with the reference model, and a self-checking
  bench of twelve runs that passes on the RTL. The bench now checks the
  SRAM pin rules of `doc/plan.rst` on all fourteen macros through the
  macro models in `tb/sram_models.sv`, which catches the two mutant
  survivors of the earlier draw (`runs/mutants.rst`). Review rows D4 and
  D5 of `doc/design_review.rst` name the runs that cover them.
- Constraints for the `func` and `shift` modes, and the flow from synthesis
  to a routed GDS on the planned floorplan, with eight scan chains, the
  Metal5 macro grid and the ECO spares.
- The clock stage builds the tree from strong root buffers beside the pins,
  without the tree builder's insertion-delay padding (1.2 to 1.4 ns of
  delay buffers at every root before), moves gated branches and the SRAM
  clocks by arrival, and pads early subtrees (`runs/clock_tree.rst`). SRAM
  clocks are meant to lead the registers by 0.45 ns at slow, since the
  SRAMs hold their inputs 0.38 to 0.41 ns after `A_CLK` at fast; in the
  closing flow the second padding round undoes part of that lead (open
  below). No later stage sizes or buffers a clock net.
- The post-route stage's report counted 81 hold misses at fast where
  sign-off counted 4: it read the SDC before the SPEF, so the port budgets'
  reference register was picked on unannotated arrivals (`runs/eco.rst`).
  Both the stage and its report now read the SDC after the SPEF (81fa43c).
- The project's own checks: scan shift through all eight chains (`make
  scan-sim`), the four-state reset check (`make xcheck`), the floorplan and
  scan targets (`make check-floorplan`), and `make targets`, which now
  measures the clock targets on the routed block with the flow's
  extraction.

Open:

- Commit 5c851e2 placed each SRAM clock against its own capture registers
  (the bank-select setup path read +0.540 ns at the clock stage against
  +0.198 ns); it was judged at the clock stage only and is taken back out by
  775788f, so that the closing commit keeps the flow of its clean run
  (`runs/clock_tree.rst`).
- The clock targets (`signoff_names`, routed, slow): core_clk skew
  1.167 ns against 0.3 ns (the SRAM clocks are meant to lead by 0.45 ns,
  which a target counting SRAM clock pins with the registers cannot
  allow), insertion delay 2.981 ns against 2.5 ns, fabric skew 0.265 ns
  against 0.2 ns, port skew 0.417 ns against the 0.4 ns asked for. The tree builder's own tree spreads its
  leaves over about 0.65 ns, and the balance needs 1,362 padding buffers to
  pull it in; buffer chains balanced at slow are not balanced at fast.
- Delay cells: 1,850 against about 300 (`signoff_names`). The route stage adds 394 of them
  with a 0.08 ns margin on placement estimates at endpoints that already
  meet hold; the post-route stage, which reads the extraction, would serve
  with less.
- Utilization of the routed block, 54.63% (`signoff_names`), is outside the own window of
  52% +/- 2 points. The 256 write-data register copies, the padding
  buffers and the delay cells all add to it; the outline is fixed.
- Sign-off runs the kit's main DRC decks only (`[decks] extra_rules =
  false`, with its reason in `signoff/volume_assembler.toml`); the extra
  decks have not been run on a layout of the planned tree.

Ring-down revision:

- Specified in `doc/plan.rst` and `doc/interface.rst` (the `RING_DOWN`
  register, ID 0x56410101), modelled in `model/` with its own cases, and
  written as `eco/ring_down.patch`, which `make eco-rtl` applies to a copy
  of `rtl/`. Its bench (`tb/ring_down_tb.sv`, `eco/design.json`,
  `signoff/volume_assembler_eco.toml`) passes on the patched copy: radius
  0 gives the base output bit for bit, radii 1, 16 and 31 match the model,
  a radius-only commit is taken at the next rotation, and the field reads
  back.
- The ECO stage on the routed database (`flow/eco_ring_down.tcl`, `make
  eco-ring-down`) synthesizes the patched RTL, copies the changed cones into
  the routed block on spares and new cells, stitches the new flops into
  existing clock leaves and scan chains, and reroutes the changed nets
  only; `make check-eco-frozen` holds it to the frozen macros, grid and
  clock drivers and to 1% of moved cells, and fails on a block with one
  macro moved. Tried on the routed block of 8a02fcb, whose plane ring
  still had one write-data copy (`runs/eco_ring_down.rst`): 234 cells
  added, none of the base moved, 501 nets rerouted, and sign-off's
  `equiv`, `frozen` and `routing` passed. It has not been run on a block of
  today's RTL, the revision has not been signed off, and its hand-off views
  have not been built. The base revision's views are in `handoff/base/`
  (`runs/handoff.rst`).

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
| `make eco-rtl` | the ring-down revision's RTL: `rtl/` with `eco/ring_down.patch` applied, in `build/eco/rtl/` |
| `make eco-ring-down` | the ring-down ECO on the base revision's routed database, into `build/flow_eco/` |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |

`build/` is not committed. Make it a link to a cache folder before a long
run.
