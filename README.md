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

Routed layout of the base revision from the closing run `signoff_release12`
(flow commit 18dd6a8, `runs/routed.png`; the ring-down revision is
`runs/eco_ring_down.png`, the planned clock tree is `runs/clock_plan3.png`,
and the first layout, of a041d91, is `runs/routed_first.png`).

## Releases

| release | commit | what changed | signed off by |
|---|---|---|---|
| 1.0 | 431ad84 | first hand-off of both revisions | `signoff run --release` on both configurations, `SIGNOFF PASS` (`runs/signoff_release.rst`) |
| 1.1 | 0edf4e9 (flow inputs of 48f6fec; records in the commits after it) | repeatable rebuild, clock tree planned from the floorplan, hand-off views checked by sign-off | `make signoff SIGNOFF_FLAGS=--release` from a clean clone of 0edf4e9: `SIGNOFF PASS` on both configurations (`runs/signoff_release11.rst`, Clean release run) |
| 1.2 | e7eaded (base laid out from the flow inputs of 18dd6a8; ring-down ECO by the scripts of e7eaded; records and documents in the commits after it) | restart flag, registered reset assertions of the transfer logic, both revisions laid out anew | `make signoff-judge SIGNOFF_FLAGS=--release` at e7eaded: `SIGNOFF PASS` on both configurations; again from a clean clone of 9a7f661 with identical stage outputs (`runs/signoff_release12.rst`) |

The repository holds no tags, so a release is named by its commit.

## Release 1.2

Two defects in the configuration and status path needed RTL changes, on
both revisions (`runs/reset_race.rst`):

- Sixteen restart commits between two rotations brought the 4-bit restart
  count back to its value, and the core saw no new pullback. The transfer
  now carries a restart flag, and the core keeps a restart pending until
  the next rotation. The locked bench's `restart` run, which failed on the
  release 1.1 RTL, passes on the RTL and on the netlists of both
  revisions.
- An asynchronous reset assertion could let a transfer register load from
  a group that the reset was clearing, or move the request while the far
  side captured. The registers behind each transfer register and its
  handshake now clear on a reset whose assertion is registered in their own
  domain. `make reset-race` and `make eco-reset-race` sweep each reset's
  assertion across the transfer loads on the routed netlist with its
  slow-corner cell delays; the release 1.1 netlists fail them in both
  directions.

The base was laid out anew from the mended RTL (flow commit 18dd6a8) in an
empty build folder, and the ring-down ECO made on it, with the hand-off
views of both rebuilt and committed. No ECO or metal-change script was tied
to the release 1.1 layout: the post-route repair and the ring-down ECO are
the same scripts on the new layout. The ring-down patch of release 1.1,
made for the unmended RTL, is kept as `eco/release11/ring_down.patch`,
outside the build and CI; it applies at 464b3e1.

The first ring-down ECO on the new base failed sign-off's clock-pin slew
(158.5 ps at typical against 150), because legalization pushed a new
capture flop 71 um away from its leaf in the dense register file. The ECO
now chooses each new flop's leaf and row place together, on a leaf of its
kind that stays at five loads or fewer, and locks the flop there through
legalization (e7eaded; `runs/signoff_release12.rst`).

| revision | `signoff run --release` | own checks |
|---|---|---|
| base (`signoff/volume_assembler.toml`) | `SIGNOFF PASS`, 31 checks passed | `check-floorplan`, `scan-sim`, `xcheck`, `reset-race` pass; `targets` fails on the own clock, delay-cell and utilization targets below |
| ring-down (`signoff/volume_assembler_eco.toml`) | `SIGNOFF PASS`, 32 checks passed | `check-eco-frozen` (59 moved, 0 resized, 0.47% of instances), `eco-scan-sim`, `eco-xcheck`, `eco-reset-race` pass; `eco-targets` fails on the same targets |

Both verdicts and all own checks come from one `make signoff-judge
SIGNOFF_FLAGS=--release` at e7eaded. Since `targets` and `eco-targets` fail,
it exits with an error after both verdicts; both rows stand open in
`tb/pending`.

A clean clone of 9a7f661 (flow and ECO inputs of e7eaded), with an empty
build folder, ran `make signoff SIGNOFF_FLAGS=--release` from start to end
in 202 minutes at seven threads beside other work: `SIGNOFF PASS` on both
revisions with the same figures, and `scripts/compare_builds.sh` found all
20 stage outputs of both revisions the same as those of the closing build;
its hand-off views equal the committed ones (`runs/signoff_release12.rst`,
Clean release run).

## Release 1.1

Both revisions of release 1.1 are built by one repeatable flow and judged
by `signoff run --release`. A clean clone of the release commit 0edf4e9,
with an empty build folder, ran `make signoff SIGNOFF_FLAGS=--release`
from start to end in 116 minutes at seven threads; both judgements ended
in `SIGNOFF PASS` (`runs/signoff_release11.rst`, Clean release run).
Commits after 0edf4e9 change records and documents only.

| revision | `signoff run --release` | own checks |
|---|---|---|
| base (`signoff/volume_assembler.toml`) | `SIGNOFF PASS`, 30 checks passed | `check-floorplan`, `scan-sim`, `xcheck` pass; `targets` fails on the own clock, delay-cell and utilization targets below |
| ring-down (`signoff/volume_assembler_eco.toml`) | `SIGNOFF PASS`, 31 checks passed | `check-eco-frozen` (67 moved, 0 resized, 0.32% of instances), `eco-scan-sim`, `eco-xcheck` pass; `eco-targets` fails on the same targets |

Since `targets` and `eco-targets` fail, `make signoff` exits with an error
after both verdicts; both rows stand open in `tb/pending`.

The build is repeatable. A second clean clone of 0edf4e9 at another path,
built side by side at the pinned seven threads, gave byte-identical stage
outputs from synthesis through `6_final.odb`, through the ring-down ECO and
in the hand-off views, write dates in the GDS and SPEF headers aside
(`scripts/compare_builds.sh`, `runs/repeatable.rst`). The 0.2 ns noise of
release 1.0 came from our own Tcl, which sorted database objects by their
handles, that is by memory address.

The clock stage builds its own tree from the floorplan (`doc/plan.rst`,
Clock tree; `runs/clock_plan.rst`): a trunk up the spine, three halvings per
channel to 64 taps, cluster buffers, and leaves of at most six registers
within 50 um behind a copy of their clock gate or a buf_1. It needs no
padding. Against release 1.0 the base gives back 28,100 um2 of cell area
and 4.8 mW of power, 4.7 mW of it in the clock network, and gains 0.25 ns
of setup margin.

To build both revisions, their views and both judgements from a clean
checkout:

    make signoff SIGNOFF_FLAGS=--release

## Targets and results

Figures are from the closing run `signoff_release12` of the base revision
(flow commit 18dd6a8, judged with `signoff run --release` in `make
signoff-judge` at e7eaded) unless a row says otherwise; all runs are in `runs/runs.csv`.
Own targets are measured by `make targets` on the routed block with the
flow's extraction at slow.

| target | specification | measured | run |
|---|---|---|---|
| slice time with `voxel_tready` high | at most 264,000 cycles | 262,140 | `signoff_release12` bench |
| size | about 30,000 cells | 30,123 logic cells, 37,295 synthesized with buffers; size check passes | `signoff_release12` |
| die area (locked goal) | at most 7,616,000 um2 | 7,615,977 um2 (goals pass) | `signoff_release12` |
| core_clk setup, slow, 5% OCV, 0.3 ns uncertainty | slack >= 0 (own: at least release 1.0's +0.235 ns) | +0.459 ns | `signoff_release12` |
| hold, 50 ps, every corner and mode | slack >= 0 | +0.049 ns worst (fast) | `signoff_release12` |
| clock-pin slew at typical | at most 150 ps (own: 135 ps) | **142.1 ps** at a pass-through register | `signoff_release12` |
| port skew | within 0.5 ns of the mean (own: 0.4 ns) | 0.177 ns | `signoff_release12` |
| electrical limits (SRAM pins included) | within Liberty limits | pass | `signoff_release12` |
| equivalence, RTL against netlist, crossings, gate-level bench | pass | pass (`equiv`, `rtl`, `crossings`, `gatesim` 24 of 24, the restart case included) | `signoff_release12` |
| reset assertion against the transfer loads (own) | far side holds a complete snapshot or the reset values | pass, 2,802 trials in 5 ps steps (`make reset-race`) | `signoff_release12` |
| static IR drop, power | 3% per rail; own: power below release 1.0's 99.33 mW | 0.09%; 94.74 mW, of it clock 12.62 mW | `signoff_release12` |
| routing, antennas, LVS, DRC (main decks) | clean | pass | `signoff_release12` |
| DRC, the kit's extra decks | clean | `drc` with the extra rules passes on both revisions (base 9,858 s, ring-down 7,776 s at four cores) | `extra_drc_release12_eco`, `extra_drc_release12_base` (`runs/signoff_release12.rst`, Extra DRC decks) |
| coverage, mutants | 90%; 26 of 30 all and 14 of 20 control | 99.5% lines, 99.0% branches; 28 of 30, 15 of 20 (`runs/mutants.rst`) | `signoff_release12` |
| cell area | own: below release 1.0's 869,453 um2 | 847,029 um2 | `signoff_release12` |
| utilization | 52%, which fixes the outline; own window 52% +/- 2 | **54.32% routed** | `signoff_release12` |
| core_clk skew (own) | 0.3 ns over registers and clock-gate pins | **0.619 ns** | `signoff_release12` |
| SRAM clock lead (own) | 0.45 +/- 0.1 ns ahead of each macro's capture registers | **0.274 to 0.424 ns**, 10 of 14 outside | `signoff_release12` |
| fabric_clk skew (own) | 0.2 ns | **0.324 ns** | `signoff_release12` |
| core_clk insertion delay (own) | 2.5 ns | 2.020 ns | `signoff_release12` |
| padding and delay cells (own) | no padding chains; about 300 delay cells | **2 chains of 2 cells; 1,077 delay cells** | `signoff_release12` |

The ring-down revision's figures are in `runs/signoff_release12.rst`
(setup +0.459 ns, hold +0.049 ns, clock-pin slew 142.1 ps, cell area
851,492 um2, 94.53 mW, routed utilization 54.38%).

## Status

The RTL was frozen at commit a63900f (`doc/plan.rst`, RTL freeze). Two
changes have been made since: at 7b82c71 the plane ring keeps one copy of
its write-data registers per plane, so that each copy sits in the channel
its macro row faces; at d56f53d and 18dd6a8 the restart flag and the
registered reset assertions of the transfer logic (`runs/reset_race.rst`).
The `rtl` and `equiv` checks pass on both revisions.

Closed:

- Full-size RTL of every unit with the reference model, and a self-checking
  bench of twelve runs that passes on the RTL and checks the SRAM pin rules
  of `doc/plan.rst` on all fourteen macros through the macro models in
  `tb/sram_models.sv` (`runs/mutants.rst`). The bench and `tests/cases/`
  are locked from release 1.1.
- Constraints for the `func` and `shift` modes, and the flow from synthesis
  to a routed GDS on the planned floorplan, with eight scan chains, the
  Metal5 macro grid and the ECO spares.
- A repeatable flow: every stage at seven threads, object lists sorted by
  name (`flow/order.tcl`), the ECO scripts free of hash and path order.
- The planned clock tree, with its review rows C1 to C7
  (`doc/design_review.rst`). No later stage sizes or buffers a clock net.
- The post-route stage repairs on the extraction, and reroutes a net that
  the extraction shows with a pin off its route; the build stops if one is
  left (`flow/spef_islands.py`).
- The ring-down ECO on the new tree: gate copies count as their gate, each
  new flop takes the row place nearest a leaf of its kind that stays at five
  loads or fewer and is locked there through legalization, and the frozen
  table names no cell of the tree (`runs/signoff_release11.rst`,
  `runs/signoff_release12.rst`).
- Hand-off views of both revisions, committed in `handoff/base/` and
  `handoff/ring_down/` and compared with the rebuilt ones by sign-off's
  `rebuilt` check (`runs/handoff.rst`).
- The project's own checks: scan shift through all eight chains (`make
  scan-sim`), the four-state reset check (`make xcheck`), the floorplan and
  scan targets (`make check-floorplan`), the build comparison
  (`scripts/compare_builds.sh`), and `make targets`, which measures the
  clock, cell and power targets of release 1.1 on the routed block, and
  `make reset-race`, which sweeps each reset's assertion across the
  transfer loads on the routed netlist, and `make drift-lags`, which gives
  each of the 33 lags from -16 to +16 the peak of a frame pair and reads
  the estimate back in `DRIFT` (`doc/plan.rst`, Drift estimator). Each has
  a ring-down counterpart where it applies (`eco-scan-sim`, `eco-xcheck`,
  `eco-drift-lags`, `eco-reset-race`, `eco-targets`, `check-eco-frozen`).
  Sign-off's `faults` check plants `tests/faults/pick_taps.patch`, a peak
  pick that never meets lags +7 to +16 and that passes the twelve runs of
  the locked bench, and sees `make drift-lags` fail on it
  (`runs/mutants.rst`, Lag sweep).

Open:

- The own targets in bold above, listed in `tb/pending` under `targets` and
  `eco-targets`. They were missed after three tree plans and
  two leaf fixes. A gate pin leads its own registers by the leaf stage (0.1
  to 0.3 ns behind a one-strength gate), which no tree of this shape can
  hide from a skew taken over both; leaves of one or two registers, cut off
  by the 50 um span, arrive early; the SRAM clocks hang one level above the
  taps and lead by 0.27 to 0.42 ns instead of 0.45; and the SRAM input
  hold, 1.0 ns after `A_CLK` at slow (review row C6), still takes most of
  the delay cells. The gate copies (1,344 clock gates of both clocks in
  the release 1.2 base) keep utilization 0.32 points above the window.
- Sign-off does not check metal density, since the block has no metal fill.

## Building and testing

The tools the project needs are on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy, with the IHP SG13G2 PDK in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the CI test command: model self-test, `signoff run --only lock,design,bench,coverage,mutants` on both revisions (with `faults` on the base), the lag sweep on both revisions, and the flow through placement with `signoff --early` and the floorplan check |
| `make flow` | synthesis, floorplan, scan, power grid and placement into `build/flow/` |
| `make gds` | every stage on to the routed database and GDS, with two post-route repair rounds (`ECO_ROUNDS=1` for one) |
| `make signoff` | both revisions from a clean checkout: the base to GDS, the ring-down ECO on it, the hand-off views of both, both sign-off runs and the project's own checks on each (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make handoff` | GDS, LEF abstract, netlist, Liberty and SPEF per corner, and SDC |
| `make eco-rtl` | the ring-down revision's RTL: `rtl/` with `eco/ring_down.patch` applied, in `build/eco/rtl/` |
| `make eco-ring-down-gds` | the ring-down ECO on the base revision's routed database, into `build/flow_eco/` |
| `make eco-handoff` | the ring-down revision's views, into `build/handoff_eco/` |
| `make reset-race`, `make eco-reset-race` | each reset's assertion swept across the transfer loads on a routed netlist with its slow-corner cell delays (`RACE_START_PS`, `RACE_END_PS`, `RACE_STEP_PS`, `RACE_JOBS`) |
| `scripts/compare_builds.sh A B` | compares two build folders of one commit stage by stage and names the first object that differs |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |
| `make drift-lags`, `make eco-drift-lags` | the lag sweep `tests/drift_lags_tb.sv` on the RTL of either revision, with Icarus Verilog and the kit's cell and SRAM models |
| `python3 model/make_drift_cases.py` | regenerates `tests/drift_lags.svh`, the sweep's expected `DRIFT` values, from the reference model |

Every stage runs at seven threads (`THREADS` in the Makefile), so that a
rebuild repeats and two builds fit side by side on a 15-core machine.
`build/` is not committed. Make it a link to a cache folder before a long
run.
