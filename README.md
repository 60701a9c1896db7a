# Radar cube engine

The radar cube engine (`rce`) of a 60 GHz radar SoC turns a frame of ADC
samples (64 range bins by 32 chirps by 4 receive channels) into a
range-Doppler magnitude map. It stores the frame in eight two-port 1024x32
SRAM banks, runs three radix-4 range passes and a radix-4, radix-4, radix-2
Doppler sequence in place from sixteen programmable parameter sets, streams
the magnitudes out on a valid/ready port and keeps frame statistics, all
behind a 32-bit AHB-Lite slave. It is one flat block in IHP SG13G2 at 100 MHz,
each product in two revisions: `base`, and `mitigation`, which adds
interference mitigation on the ingest path in the same outline, pins, macro
placement and power grid.

There are two products of the same RTL:

- **Two lanes**, the specification's planned size (34,456 cells in the base
  revision and 37,097 in the mitigation revision at synthesis, run
  `synth-counts`), a full cube in 24,603 cycles. Levels `rce-dual-base` and
  `rce-dual-mitigation` (`VARIANT=dual-base`, `dual-mitigation`), die
  2,298.24 x 1,557.36 um.
- **One lane**, a full cube in 49,182 cycles: levels `rce-base` and
  `rce-mitigation`, die 2,220.48 x 1,470.42 um.

**Release 2.1** puts every clock gate's test pin on `scan_en`, so that scan
capture goes through the gates' enables, as a metal-only change of release
2.0's four layouts. The RTL in `rtl/` and the flow up to the ECO stage stay
release 2.0's, so make still builds release 2.0's database of every level and
checks it against its recorded checksum. The RTL change is the patch
`eco/scan-capture.patch`, which make applies to a copy for the testbench,
synthesis, the equivalence proofs and the sign-off command. Each level's
patch (`eco/release-2.1-*.txt`, written by `flow/scan_capture_patch.tcl` from
the routed database) moves one buffer of the `scan_mode` tree, with the 52 or
56 clock gates and the 8 scan-out gates below it, onto a `scan_en` tree net,
on Metal1 to Metal3 alone and with no cell added. A third timing mode,
`capture`, times the `scan_en` fall at every scan flop and gate, and `make
capture-faults` shows by simulation that capture now sees the gates' enable
faults (review rows S1 to S4 and P1 to P7; backend document, Metal-only
change and Scan capture mode).

Release 2.1 is commit `4a30e39`, signed off by run `release-2.1` (`make
release THREADS=3` in a fresh clone with an empty build folder and home: the
layouts at six threads, two at a time, then the full sign-off of all four
levels with the project's own checks, the sign-off command's release run and
the hand-off package of each). The record is
[runs/release-2.1.rst](runs/release-2.1.rst). Earlier releases are 2.0
(`04bbbbf`), 1.4 (`878be67`), 1.3 (`8f8ec51`), 1.2 (`518cfee`), 1.1
(`e7c63a2`) and 1.0 (`d735632`), with their records in [runs/](runs/).

![routed two-lane layout](doc/layout-dual.png)

Routed two-lane base revision, 2,298 x 1,557 um die, drawn by `make picture
VARIANT=dual-base` from its release 2.1 layout (run `record-2.1`, whose DEF
the release rebuilt byte for byte), without the power
grid. The banks stand in three strips with the logic in the channels between
them and in the middle strip. The ADC stream enters on the west edge, the map
leaves on the east, and the bus and scan pins are on the south.

## Targets and results

Slow corner 1.08 V, 125 C; hold also at the fast corner 1.32 V, -40 C. The
figures come from run `release-2.1` at commit `4a30e39`, base / mitigation
revision in each cell, unless the row names another run. Every figure of the
mission and shift modes equals release 2.0's (run `release-2.0`, commit
`04bbbbf`), since the change touches only the scan enables.

| target | specification | two lanes | one lane | status |
| --- | --- | --- | --- | --- |
| clock `clk` / `hclk` | 10 ns / 12.5 ns; setup uncertainty 0.3 / 0.4 ns, hold 50 ps, 5% OCV | setup +1.453 / +1.302 ns, hold +0.120 / +0.121 ns | setup +1.209 / +1.342 ns, hold +0.121 / +0.120 ns | met, all three modes, all corners, extracted parasitics |
| margins held through closure | setup at least +0.5 ns, hold at least +0.10 ns | as above | as above | met |
| scan capture (release 2.1) | `scan_en` fall timed at every `SE` and `SCE` pin, 40 ns, input budget a quarter period | to a gate's `SCE`: setup +19.770 / +21.210 ns, hold +1.555 / +1.352 ns; all `scan_en` paths: setup +8.871 / +11.202 ns (to `scan_out`), hold +0.189 / +0.320 ns | gate `SCE`: +20.560 / +23.974 ns, hold +1.566 / +0.540 ns; all: +9.945 / +13.453 ns, hold +0.409 / +0.244 ns | met (run `path-groups-2.1`, `make path-groups`, mode `capture`) |
| capture through the gate enables (release 2.1) | every enable fault outside the gates that capture cannot observe is detected | 188 of 188 / 200 of 200 | 192 of 192 / 208 of 208 | met (`make capture-faults`); 9 gates apart, listed below |
| metal-only change (release 2.1) | no cell added; ports, placement, pins, outline, clock tree and masks from Via3 up frozen | 1 pin moved a level; Metal1 to Metal3, Via1, Via2 changed | the same | met (sign-off `frozen`) |
| workload power | two lanes: at most 2% over the first pass (28.57 / 29.87 mW) | 27.933 / 29.477 mW | 20.860 / 22.004 mW | met, equal to release 2.0 |
| `clk` register skew | two lanes: at most 0.20 ns | 0.192 / 0.194 ns | 0.181 / 0.174 ns | met |
| port-register skew | two lanes: at most 0.10 ns in the mission and shift modes | 0.098 / 0.084 ns; capture 0.104 / 0.101 ns | 0.065 / 0.044 ns; capture 0.117 / 0.098 ns | met in the mission and shift modes; capture, where `scan_en` reaches every register, is within sign-off's 0.5 ns only |
| `clk` tree and gate power | two lanes: no higher than the first pass (4.896 / 5.382 mW) | 4.963 / 5.642 mW (`make power-breakdown`, release 2.0) | 4.172 / 4.542 mW | not met, +1.4% / +4.8% |
| clock crossings | no clock net above the leaves over a macro; two lanes: no `clk` net above the leaves on Metal5 | none, none (`make clock-crossings`) | none over a macro; 5 / 6 `clk` nets with some Metal5 (not held in release 1.4, review row C2) | met |
| global route | no overflow at the last global route | 0 / 1 gcell edges (one track), release 2.0's route stage | 0 / 4 edges | not met in both mitigation revisions (`signoff/pending`); detailed routing clean |
| port budgets | ADC in 4.5 ns, map 5.0 ns, AHB in 5.5 / out 6.0 ns | sign-off `sdc` and `clocks` pass | pass | met |
| cube throughput | at most 26,000 cycles at two lanes | 24,603 / 24,604 cycles | 49,182 / 49,183 (one lane doubles the bound) | met |
| read issue to write-back | at most 20 cycles | 14 cycles (`make latency-bound`) | 17 cycles | met |
| size | 34,456 / 37,097 cells, as counted (run `synth-counts`) | 34,446 / 37,087 cells at sign-off's count | 22,900 / 25,555 cells | as planned |
| utilization | 51.5% on the base, at most 56% for the mitigation revision, same outline | 51.3% / 54.5% (`make utilization-skew`) | 51.5% / 56.0% | met, equal to release 2.0 |
| outline | about 3:2; two lanes: die area at most 3,579,200 um2 | 2,298.24 x 1,557.36 um (1.48:1), 3,579,187 um2 | 2,220.48 x 1,470.42 um, 3,265,038 um2 | met |
| static IR drop | 3% per rail | 0.139% / 0.159% | 0.085% / 0.120% | met, fed at the assumed TopMetal2 crossings |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 free | as built | as built | met |
| DRC, LVS, antennas | clean | 0 markers, clean, 0 | the same | met |
| verification | self-checking bench, coverage 90%, mutants | 16 of 16 bench items on the patched RTL, 100% lines and branches, mutants 28 / 28 of 30 | 16 of 16, 100%, 29 / 28 of 30 | met; mutant 105 listed below |
| spare cells | ready for metal-only changes | 350 cells in 25 groups, all free after the change | 336 cells in 24 groups, all free | delivered |
| hand-off | GDS, netlist, LEF, Liberty, sign-off reports | 20 files each, with the SDC of all three modes; models within 0.012 ns of the flat netlist, 978 figures (`make model-compare`); abstract trial passes | the same, within 0.011 ns | delivered |

All four levels are **signed off**: every release run ends `SIGNOFF PASS`,
and the project's own checks pass on every final netlist (scan shift through
all eight chains with `scan_out` low while `scan_en` is low, four-state reset
on the patched RTL and netlist, latency bound, utilization and skew, the
floorplan and scan check, the clock crossing check, the equivalence proof
against the patched RTL, the scan chains in release 2.0's order, the coupling
screen of the patched nets, the patch list regenerated from the start layout,
and the capture fault simulation).

## State

- Closed in release 2.1: the clock gates' test pins take `scan_en`, so scan
  capture observes their enable logic (review row G12, fixed but for nine
  gates); the capture mode times the `scan_en` fall; the floorplan check holds
  every gate and scan-out gate on `scan_en` and `scan_mode` on no gate; the
  capture fault simulation detects every enable fault outside the nine gates
  apart, and none on release 2.0's netlists.
- Closed in release 2.0 (two lanes): the outline goal joined the locked
  limits; the base revision's global-route overflow (8 edges at the window
  memory's and the parameter memory's corners) removed at its causes, by the
  window memory's place and the north-east gap's density (runs/, overflow
  record); the `clk` tree's late gated groups, which the gates' own buffers
  made one stage late, brought back by feeding those buffers from one stage
  up, and the nets that reach clock gates held off Metal5 (runs/, clock tree
  record; floorplan document, Clock tree of the two-lane die; review rows C7
  to C13); the clock crossing check traces through delay cells; the
  path-group comparison with sign-off's report run on both two-lane layouts.
- Open, and known weaknesses:
  - The `clk` tree and gate power is 1.4% / 4.8% above the first pass's in
    the two-lane revisions. The feeding from one stage up adds no cells. The
    mitigation revision's tree holds 118 more clock cells than in the first
    pass with the placement of the overflow fix. A buffer on every gate met
    the skew aims with 23% more clock power and broke the workload power
    bound, and rebuilding the tree did not converge (runs/, clock tree record).
  - The last global route of both mitigation revisions leaves gcell edges one
    track over the adjusted capacity: 1 in the two-lane one, 4 in the one-lane
    one (`signoff/pending`). Detailed routing ends with no violation.
  - Mutant 105 (lane 1's scoreboard entry 6 left out of the compare) survives
    the locked testbench, so the sign-off command's mutant check reports it.
    The issue unit test kills it (`make issue-test-damage`, run
    `issue-test-mutant105`).
  - The lanes are placed by the timing-driven placer, not in regions of their
    own (runs/, two-lane placement record).
  - The one-lane `clk` register skew is 0.181 / 0.174 ns against release
    1.4's aim of 0.15 ns (runs/, clock tree trials of release 1.4).
  - The one-lane mitigation revision ends 144 um2 under its utilization cap.
  - Scan capture cannot observe the enables of the eight bank output gates
    and of the bus bridge's request gate, whose registers all load SRAM or
    `hclk` data, which capture masks (review rows G12, S3 and S4). No ATPG
    runs here: `make capture-faults` is a fault simulation of the gate
    enables with random loads, not test-pattern-generation coverage.
  - `scan_out` is low during capture and rises with `scan_en`, so the first
    unload bit comes after `scan_en` rises (review row P3; integration
    notes). The capture mode's port-register skew, with `scan_en` reaching
    every register, is 0.104 / 0.101 ns at two lanes, over the 0.10 ns that
    the mission and shift modes meet, and within sign-off's 0.5 ns.
  - A 75.3 um dead branch of the `scan_mode` net stays in the dual-mitigation
    layout, kept because it climbs to Metal4, which the change does not touch
    (review row P7).
  - No noise analysis. Sign-off does not judge crosstalk.
  - No GDS has fill. Several layers are under the kit's minimum density and
    are left to the chip's fill (`make density`; integration notes).
  - The bridge needs `clk` faster than `hclk`, and an `hclk` period plus the
    synchronizer's window shorter than two `clk` periods, as the
    integration notes state. A metastable core-reset flag cannot be shown in
    RTL simulation. Its synchronizer's structure is held by the sign-off
    crossings check.

The floorplans, the outline derivations, the spare groups and their places
are in the floorplan document in [doc/](doc/). What chip integration receives
and must provide is in the integration notes there.

Each release is rebuilt from its commit. Release 2.1 builds its start
layouts at six threads whatever `THREADS` says, since release 2.0's layouts
come back byte for byte only at that count. Release 1.2's base revision
starts from release 1.1's layout, which its build rebuilds from commit
`e7c63a2` and checks against its recorded checksum, so its checkout needs the
full history:

    git checkout 4a30e39 && make release THREADS=3
    git checkout 04bbbbf && make release THREADS=6
    git checkout 878be67 && make release THREADS=6
    git checkout 8f8ec51 && make release THREADS=6
    git checkout 518cfee && make release THREADS=6
    git checkout e7c63a2 && make release THREADS=6
    git checkout d735632 && make release THREADS=6

## Building and testing

The test command, run by CI on every landing:

    make ci

For each of the four levels (`base`, `mitigation`, `dual-base`,
`dual-mitigation`) it runs the sign-off command on the sources (`lock`,
`design`, `bench`, `coverage`, `mutants`), which are release 2.1's patched RTL
(`make eco-rtl`), the issue unit test on the two two-lane levels only (`make
issue-test`, which needs two lanes), synthesis of release 2.0's `rtl/` and
the flow through placement, the equivalence check of the placed netlist
against `rtl/`,
`signoff run --early` on the placed design, and the floorplan and scan check.
The levels run side by side with `THREADS` each (CI passes 3, so twelve
threads in all). Every line of output starts with its level, and each
level's full log is kept in `build/rce-<level>/ci.log`. The first failed
step ends that level's run, and `make ci` then fails with a line that names
the level and the step, followed by the last lines of its log. When all pass,
the Python tests run on the base revision.

| target | what it builds or checks |
| --- | --- |
| `make synth`, `place`, `cts`, `route`, `eco`, `final`, `views` | each stage to GDS and the hand-off views (netlist, LEF, Liberty at three corners, SPEF, SDC) under `build/rce-base/` |
| `make signoff` | the levels of `REVISIONS` (default all four; `REVISIONS="dual-base dual-mitigation"` for the derivative): the layouts at six threads, two at a time, then the full sign-off run and the project's own checks side by side, as many levels at a time as `THREADS` leaves room for on the cores, with each check's output in `build/rce-*/checks/` |
| `make release` | `make signoff`, then the sign-off command's release run and the hand-off package of each revision |
| `make handoff` | the hand-off package (GDS, netlist, LEF, Liberty at three corners, SPEF, SDC of each mode, reports, manifest) in `build/rce-base/handoff/` from the last full sign-off run |
| `make abstract-trial`, `model-compare`, `density` | the views tried as integration uses them: the abstract in a scratch top, the timing models against the flat netlist, the kit's density rules on the GDS |
| `make start`, `patch-list`, `patch`, `patch-list-check` | release 2.1's metal-only change: release 2.0's layout built by the flow and checked against its checksum (`runs/release-2.0-*.sha256`), the patch list written from it into `eco/release-2.1-*.txt`, the patch routed and applied, and the committed list compared with a fresh one; every level in `PATCHED_REVISIONS` takes them |
| `make capture-faults` | the capture fault simulation of the gate enables on the final netlist, or `CAPTURE_NETLIST` |
| `make path-groups` | worst setup and hold of each path group (the paths from `scan_en` among them) in every mode and corner on the final layout, set beside a sign-off report's figures with `PATH_GROUPS_SIGNOFF` |
| `make chains-unchanged`, `patch-coupling` | a patched netlist's scan chains in the start's order; the coupling screen of the patched nets |
| `make power-breakdown`, `power-duty` | the workload power of a sign-off run by kind, unit, clock, holding style and register, with each register's enable duty from an RTL simulation of the workload |
| `make gating-compare`, `gating-equivalence` | the gated engine beside the RTL before clock gating under every bench test; the placed netlist proved equal at its outputs to that RTL |
| `make equivalence` | the placed netlist, or `EQUIVALENCE_NETLIST`, proved equal to the RTL of the revision's design file, or of `EQUIVALENCE_DESIGN` with the hints of `EQUIVALENCE_SYNTH_DIR` (for the patched RTL `build/rce-base/eco_rtl/design-base.json` and `build/rce-base/eco_synth`) |
| `make scan-sim`, `xprop-sim` | scan shift through all eight chains, four-state reset (`XPROP_DESIGN` for the RTL run on another design file) |
| `make eco-rtl`, `eco-synth` | release 2.1's RTL: `rtl/` copied into `build/rce-base/eco_rtl/` with `eco/scan-capture.patch` applied (no fuzz, no reject) and a design file pointed at the copy, which the sign-off configurations read; its synthesis in `build/rce-base/eco_synth/`, the sign-off's `files.synth` |
| `make latency-bound`, `utilization-skew` | the targets the sign-off command does not measure; the latency bound is measured for every sample of every bench test, with the banks of both lanes, pending writes and ingest checked beside it (`tests/targets/issue_monitor_tb.sv`) |
| `make frozen-netlists` | the revision's synthesized netlist against the one that the checkout of `FROZEN_RELEASE` (release 1.4, `878be67`) synthesizes: byte-identical, or else proved equal with the registers paired by name; `make frozen-netlists-bad` shows it failing on a copy with one gate changed |
| `make synth-counts` | synthesis of all four levels, then each one's cells, registers, clock gates, flip-flops behind them and standard-cell area, with the distance from the first plan's 30,000 cells (base revisions) or 32,500 (mitigation revisions), in `build/synth_counts.txt` |
| `make clock-plan-trial PLAN_FORM=j` | a form of the planned clock tree that release 1.4 tried (c, d, e, f, j or k), rebuilt from the released placement in `build/rce-base-plan-<form>/` through the views, with the register skew on both extractions and the crossing check; `PLAN_SKEW_BOUND=0.08` bounds the tree builder as when j and k ran |
| `make clock-arrivals` | the earliest and latest register clock pins of `ARRIVALS_CLOCK` (default `clk`) on a routed DEF and SPEF, with their cell, place, tree stages and branch wire, and every pin in `build/rce-<revision>/clock_arrivals/` |
| `make reset-tree-report`, `hold-power` | the core reset tree's stages, slews and recovery and removal slack; the workload power of each stage's hold buffers |
| `make reset-tree-report`, `reset-tree-sizes` | figures of the core reset tree on the ECO database, and the buffer sizes it is built to |
| `make bench-lanes2` | the testbench on the two-lane build |
| `make issue-test`, `issue-test-damage` | the issue unit alone at two lanes, chained sets checked cycle by cycle against a model of both lanes' pending writes and the write-back latency (`tests/issue/`); the same on damaged copies of `rce_issue`, mutant 105 among them, each of which must fail |
| `make unit-places`, `congestion-picture` | where each unit's registers stand against the floorplan's regions; overflowed gcell edges of a global route drawn on the layout |
| `make pin-positions`, `power-sources` | the pin positions of a product's revisions from its base revision's floorplan (`flow/pin_positions.tcl`, `flow/pin_positions-dual.tcl`), and its supply feed points for sign-off |
| `make model` | the Murphi models (outside CI) |

`VARIANT=mitigation`, `dual-base` or `dual-mitigation` selects another
level (its design file, sign-off configuration and build folder). `build/`
may be a link to a cache folder.

## Tools

The project needs these installed tools; the README of [tools/](tools/)
gives their versions and which one runs each step.

- `signoff`, the sign-off command, which judges the design
  (configuration in `signoff/rce.toml` and `signoff/rce-dual.toml`, locked
  limits in `signoff/rce.limits.toml` and `signoff/rce-dual.limits.toml`)
- a synthesis tool, a place-and-route tool, a simulator and an equivalence
  checker, named in `tools/`
- OpenROAD and KLayout for pictures and the GDS merge, Verilator, Python 3 with
  pytest, and Rumur for the models
