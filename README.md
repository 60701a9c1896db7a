# Radar cube engine

![routed two-lane layout](doc/layout-dual.png)

Routed two-lane base revision, 2,298 x 1,557 um die, drawn by `make picture
VARIANT=dual-base` from its release 2.3 layout (run `record-2.3b`, whose DEF
the release rebuilt byte for byte), without
the power grid. The banks stand in three strips with the logic in the
channels between them and in the middle strip. The ADC stream enters on the
west edge, the map leaves on the east, and the bus and scan pins are on the
south.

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

- **Two lanes**, the specification's planned size (34,522 cells in the base
  revision and 36,962 in the mitigation revision at synthesis, as sign-off
  counts them in run `record-2.3b`), a full cube in 24,603 cycles. Levels
  `rce-dual-base` and `rce-dual-mitigation` (`VARIANT=dual-base`,
  `dual-mitigation`), die 2,298.24 x 1,557.36 um.
- **One lane**, a full cube in 49,182 cycles: levels `rce-base` and
  `rce-mitigation`, die 2,220.48 x 1,470.42 um.

## Targets and results

Slow corner 1.08 V, 125 C; hold also at the fast corner 1.32 V, -40 C. The
figures come from run `release-2.3` at commit `8186f0d`, base /
mitigation revision in each cell, unless the row names another run.

| target | specification | two lanes | one lane | status |
| --- | --- | --- | --- | --- |
| clock `clk` / `hclk` | 10 ns / 12.5 ns; setup uncertainty 0.3 / 0.4 ns, hold 50 ps, 5% OCV | setup +1.913 / +0.918 ns, hold +0.120 / +0.120 ns | setup +1.487 / +1.281 ns, hold +0.121 / +0.116 ns | met, all three modes, all corners, extracted parasitics |
| margins held through closure | setup at least +0.5 ns, hold at least +0.10 ns | as above | as above | met |
| core reset at the parameter and window memories | no input of either memory changes between rising `clk` edges; no word but the one a write under way addresses changes, and a refused write is never made | 920 resets a level: no pin change off a `clk` edge, no other word changed; 144 resets with a sampler of `start` 0.3 ns late: no word changed | the same | met (`make memory-reset`, RTL and final netlist; `make reset-skew`, RTL) |
| scan capture | `scan_en` fall timed at every `SE` and `SCE` pin, 40 ns, input budget a quarter period | mode `capture`: setup +8.40 / +8.71 ns, hold +0.120 / +0.120 ns | setup +9.95 / +9.65 ns, hold +0.121 / +0.116 ns | met |
| capture through the gate enables | every enable fault outside the gates that capture cannot observe is detected | 194 of 194 / 208 of 208 | 194 of 194 / 204 of 204 | met (`make capture-faults`); 9 gates apart, listed below |
| workload power | two lanes: at most 2% over the first pass (28.57 / 29.87 mW) | 28.110 / 29.608 mW | 21.006 / 22.170 mW | met |
| `clk` register skew | two lanes: at most 0.20 ns | 0.189 / 0.362 ns | 0.199 / 0.228 ns | met in the dual base, not in the dual mitigation revision |
| port-register skew | two lanes: at most 0.10 ns in the mission and shift modes | 0.060 / 0.116 ns (mission), 0.075 / 0.204 ns (shift); capture 0.103 / 0.211 ns | 0.098 / 0.078 ns, shift 0.098 / 0.078 ns; capture 0.115 / 0.090 ns | met in the dual base, not in the dual mitigation revision; all within sign-off's limits |
| `clk` tree and gate power | two lanes: no higher than the first pass (4.896 / 5.382 mW) | 5.286 / 5.935 mW | 4.487 / 4.862 mW | not met, +8.0% / +10.3% |
| clock crossings | no clock net above the leaves over a macro; two lanes: no `clk` net above the leaves on Metal5 | none, none (`make clock-crossings`) | none over a macro | met |
| global route | no overflow at the last global route | 2 / 1 gcell edges, one track over | 0 / 1 edges | not met but in the base revision (`signoff/pending`); detailed routing clean |
| port budgets | ADC in 4.5 ns, map 5.0 ns, AHB in 5.5 / out 6.0 ns | sign-off `sdc` and `clocks` pass | pass | met |
| cube throughput | at most 26,000 cycles at two lanes | 24,603 / 24,604 cycles | 49,182 / 49,183 (one lane doubles the bound) | met |
| read issue to write-back | at most 20 cycles | 14 cycles (`make latency-bound`) | 17 cycles | met |
| size | 34,388 / 37,134 cells, as counted (run `synth-counts-2.2`) | 33,231 / 35,577 cells at sign-off's count | 21,960 / 24,517 cells | as planned |
| utilization | 51.5% on the base, at most 56% for the mitigation revision, same outline | 51.2% / 54.6% (`make utilization-skew`) | 51.8% / 55.8% | met |
| outline | about 3:2; two lanes: die area at most 3,579,200 um2 | 2,298.24 x 1,557.36 um (1.48:1), 3,579,187 um2 | 2,220.48 x 1,470.42 um, 3,265,038 um2 | met |
| static IR drop | 3% per rail | 0.133% / 0.125% | 0.092% / 0.108% | met, fed at the assumed TopMetal2 crossings |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 free | as built | as built | met |
| DRC, LVS, antennas | clean | 0 markers, clean, 0 | the same | met |
| verification | self-checking bench, coverage 90%, mutants | 16 of 16 bench items, 100% lines and branches, mutants 28 / 29 of 30 | 16 of 16, 100%, 29 / 29 of 30 | met; the survivors are listed below |
| spare cells | ready for metal-only changes | 350 cells in 25 groups, all free | 336 cells in 24 groups, all free | delivered |
| hand-off | GDS, netlist, LEF, Liberty, sign-off reports | 20 files each, with the SDC of all three modes; models within 0.011 ns of the flat netlist, 978 figures (`make model-compare`); abstract trial passes | the same, within 0.011 ns | delivered |

The sign-off command ends `SIGNOFF PASS` at all four levels in the full and
the release runs, and the project's own checks pass on every final netlist
and layout: scan shift through all eight chains with `scan_out` low while
`scan_en` is low, four-state reset on the RTL and netlist, latency bound,
utilization and skew, the floorplan and scan check, the clock crossing
check, the capture fault simulation, and the memory reset and reset skew
simulations. All four levels are **signed off**. The `STATUS` set test
(`make status-set`) came after the release and is now among the checks of
`make signoff`. It passes on the release's RTL at all four levels (run
`status-set-cases`, tests/registers/). The misses above are the
project's own aims, not sign-off limits, and stand with their causes under
State.

**Release 2.3** mends a second fault of the core reset at the parameter and
window memories. When `rst_n` fell just before the `clk` edge that starts a
bus transfer, the reset could clear the bridge's `start` between the moments
at which `request_valid` and the request fields' clock gate sample it. A
memory could then take the fields of an earlier write that had been refused
during processing. No register behind `start` now clears between `clk`
edges: the request synchronizer has no reset, and the handshake takes the
synchronous clear of the memory port registers, so the bridge goes on serving
a transfer under way up to the third `clk` edge and a refused write is never
made (review row K4; specification, Clocks and resets; interface document,
Resets). `make reset-skew` delays one sampler of `start` by 0.3 ns across the
start of a transfer after a refused write, at every level, and fails on
release 2.2's RTL. Every level is laid out again. Four flow changes came out
of those layouts: at one lane the window memory stands level with bank 3's
south face and the AHB slave's feeding logic joins its region, a tree buffer
that takes moved-up gate buffers is made the largest, the nets into and out
of clock gates keep to Metal3 and Metal4 at every level, and the ECO stage
repairs hold in scan capture too (runs/, layout record of release 2.3).

Release 2.3 is commit `8186f0d`, run `release-2.3` (`make release
THREADS=3` in a fresh clone with an empty build folder and home: the layouts
at six threads, two at a time, then the full sign-off of all four levels with
the project's own checks, the sign-off command's release run and the
hand-off package of each, 5,058 s). The record is
[runs/release-2.3.rst](runs/release-2.3.rst). Earlier releases are 2.2
(`fdd3ae6`), 2.1 (`4a30e39`), 2.0 (`04bbbbf`), 1.4 (`878be67`), 1.3
(`8f8ec51`), 1.2 (`518cfee`), 1.1 (`e7c63a2`) and 1.0 (`d735632`), with
their records in [runs/](runs/).

## State

- Closed in release 2.3: a core reset at the start of a bus transfer can no
  longer make a memory take a refused write (review row K4); the dual base's
  utilization is back in its band, its `clk` register skew (0.189 ns) and
  port-register skew (0.060 / 0.075 ns) meet their aims again, and the
  one-lane base's last global route has no overflow.
- Open, and known weaknesses:
  - The last global route leaves 1 gcell edge one track over in the
    mitigation revision, 2 in the dual base and 1 in the dual mitigation
    revision (`signoff/pending`). Detailed routing is clean at every level.
  - The dual mitigation revision's `clk` register skew is 0.362 ns against
    the aim of 0.20 ns, and its port-register skew 0.116 ns in the mission
    mode and 0.204 ns in shift against 0.10 ns. Its ungated registers alone
    spread over 0.24 ns in the builder's tree, and the gated groups of map
    buffer entries 3 to 8 come latest (`make clock-arrivals`; runs/, layout
    record of release 2.3). Every figure is within sign-off's limits.
  - The two-lane `clk` tree and gate power is 8.0% / 10.3% above the first
    pass's.
  - The one-lane `clk` register skew is 0.199 / 0.228 ns against release
    1.4's aim of 0.15 ns (runs/, clock tree trials of release 1.4).
  - Between the fall of `rst_n` and the third `clk` edge, `processing`, the
    fetch position and `window_read` still sample logic that `rst_n` has
    already cleared. A disagreement among them can only let the transfer
    that raised `request_valid` write its own word (review row K4). No
    simulation makes them disagree; the reset skew test delays the two
    samplers of the bridge's `start` alone. A core reset can change bank
    words.
  - The bridge's Murphi model follows release 2.1's `clk`-half reset. It was
    neither changed nor run for releases 2.2 and 2.3, since Rumur is not
    installed on the machine that built them (model checking document).
  - The locked testbench reads `STATUS[3:0]` alone. `STATUS[7:4]` is
    checked by a bench of its own (`make status-set`), which the sign-off
    command's bench, coverage and mutant checks do not run.
  - Mutant 105 (lane 1's scoreboard entry 6 left out of the compare)
    survives the locked testbench at two lanes, so the sign-off command's
    mutant check reports it. The issue unit test kills it (`make
    issue-test-damage`, run `issue-test-mutant105`). The other survivors,
    an inverted last stage of an event synchronizer and the AGU's
    `remaining` counter without reset, are equivalent at the ports
    (testbench document).
  - The lanes are placed by the timing-driven placer, not in regions of their
    own (runs/, two-lane placement record).
  - Scan capture cannot observe the enables of the eight bank output gates
    and of the bus bridge's request gate, whose registers all load SRAM or
    `hclk` data, which capture masks (review rows G12, S3 and S4). No ATPG
    runs here: `make capture-faults` is a fault simulation of the gate
    enables with random loads, not test-pattern-generation coverage.
  - `scan_out` is low during capture and rises with `scan_en`, so the first
    unload bit comes after `scan_en` rises (review row P3; integration
    notes).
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

Each release is rebuilt from its commit. Releases 2.3, 2.2 and 2.1 build their
layouts at six threads whatever `THREADS` says. Release 1.2's base revision
starts from release 1.1's layout, which its build rebuilds from commit
`e7c63a2` and checks against its recorded checksum, so its checkout needs the
full history:

    git checkout 8186f0d && make release THREADS=3
    git checkout fdd3ae6 && make release THREADS=3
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
`design`, `bench`, `coverage`, `mutants`), the memory reset and reset skew
simulations on the RTL (`make memory-reset-rtl`, `make reset-skew`), the
`STATUS` set test on the RTL and on its faulty copy, which must fail (`make
status-set`, `make status-set-fault`), the issue unit test on the two two-lane levels
only (`make issue-test`, which needs two lanes), synthesis and the flow
through placement, the equivalence check of the placed netlist against the
RTL, `signoff run --early` on the placed design, and the floorplan and scan
check.
The levels run side by side with `THREADS` each (CI passes 3, so twelve
threads in all). Every line of output starts with its level, and each
level's full log is kept in `build/rce-<level>/ci.log`. The first failed
step ends that level's run, and `make ci` then fails with a line that names
the level and the step, followed by the last lines of its log. When all pass,
the Python tests run on the base revision.

| target | what it builds or checks |
| --- | --- |
| `make synth`, `place`, `cts`, `route`, `eco`, `final`, `views` | each stage to GDS and the hand-off views (netlist, LEF, Liberty at three corners, SPEF, SDC) under `build/rce-base/` |
| `make signoff` | the levels of `REVISIONS` (default all four; `REVISIONS="dual-base dual-mitigation"` for the derivative): the layouts at six threads, two at a time, then the full sign-off run and the project's own checks side by side, as many levels at a time as `THREADS` leaves room for on the cores, with each check's output in `build/rce-*/checks/`; a project check that `signoff/pending` lists as `CHECK@LEVEL` stays open there instead of failing |
| `make release` | `make signoff`, then the sign-off command's release run and the hand-off package of each revision |
| `make handoff` | the hand-off package (GDS, netlist, LEF, Liberty at three corners, SPEF, SDC of each mode, reports, manifest) in `build/rce-base/handoff/` from the last full sign-off run |
| `make abstract-trial`, `model-compare`, `density` | the views tried as integration uses them: the abstract in a scratch top, the timing models against the flat netlist, the kit's density rules on the GDS |
| `make capture-faults` | the capture fault simulation of the gate enables on the final netlist, or `CAPTURE_NETLIST` |
| `make memory-reset`, `memory-reset-rtl`, `memory-reset-unfixed` | the core reset swept across parameter and window writes, with `clk` stopped and with short pulses, on the RTL and the final netlist, or on the RTL alone; the same on the RTL of the commit before the change, which must fail |
| `make reset-skew`, `reset-skew-unfixed` | a core reset at the start of a transfer after a refused memory write, with one sampler of the bridge's `start` delayed by 0.3 ns, on the RTL; the same on release 2.2's RTL, which must fail |
| `make status-set`, `status-set-fault` | `STATUS[7:4]` read over the bus through three programs whose last sets are 12, 2 and 1 and a core reset, on the RTL; the same with `STATUS[7]` dropped from the register read, which must fail (`tests/registers/`) |
| `make path-groups` | worst setup and hold of each path group (the paths from `scan_en` among them) in every mode and corner on the final layout, set beside a sign-off report's figures with `PATH_GROUPS_SIGNOFF` |
| `make power-breakdown`, `power-duty` | the workload power of a sign-off run by kind, unit, clock, holding style and register, with each register's enable duty from an RTL simulation of the workload |
| `make gating-compare`, `gating-equivalence` | the gated engine beside the RTL before clock gating under every bench test; the placed netlist proved equal at its outputs to that RTL |
| `make equivalence` | the placed netlist, or `EQUIVALENCE_NETLIST`, proved equal to the RTL of the revision's design file, or of `EQUIVALENCE_DESIGN` with the hints of `EQUIVALENCE_SYNTH_DIR` |
| `make scan-sim`, `xprop-sim` | scan shift through all eight chains, four-state reset (`XPROP_DESIGN` for the RTL run on another design file) |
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
| `make model` | the Murphi models (outside CI); the bridge model follows release 2.1's `clk`-half reset and was not run for releases 2.2 and 2.3 (model checking document) |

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
