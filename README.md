# Radar cube engine

The radar cube engine (`rce`) of a 60 GHz radar SoC turns a frame of ADC
samples (64 range bins by 32 chirps by 4 receive channels) into a
range-Doppler magnitude map. It stores the frame in eight two-port 1024x32
SRAM banks, runs three radix-4 range passes and a radix-4, radix-4, radix-2
Doppler sequence in place from sixteen programmable parameter sets, streams
the magnitudes out on a valid/ready port and keeps frame statistics, all
behind a 32-bit AHB-Lite slave. It is one flat block in IHP SG13G2 at 100 MHz,
in two revisions: `base`, and `mitigation`, which adds interference mitigation
on the ingest path in the same outline, pins, macro placement and power grid.

Release 1.3 is the production revision of both, commit `8f8ec51`,
signed off by run `release-1.3`. It clocks every register group that held its
value through an enable multiplexer at a low duty through a clock gate (52
gates in the base revision before 3,394 of its 4,415 flip-flops), which takes
the workload power from 30.66 to 20.74 mW (base) and from 32.89 to 22.01 mW
(mitigation). The freed area put the base revision under its utilization
window, so the outline was derived again from the routed base area and is
1.4% smaller. Both revisions are laid out from the RTL. Release 1.2 (commit
`518cfee`) stays the early-sample layout of the base revision: release 1.1's
layout with a metal-only change. Release 1.1 is commit `e7c63a2` and release
1.0 commit `d735632`. The records of all four are in [runs/](runs/), the
power work in the power record of release 1.3.

![routed layout](doc/layout.png)

Routed base revision, one lane, 2,220 x 1,470 um die, drawn by `make picture`
from the layout of run `release-1.3`, without the power grid. The banks stand
in three strips with the logic in the channels between them and in the
middle strip. The ADC stream enters on the west edge, the map leaves on the
east, and the bus and scan pins are on the south.

## Targets and results

Slow corner 1.08 V, 125 C; hold also at the fast corner 1.32 V, -40 C. The
figures come from run `release-1.3` at commit `8f8ec51` (`make release
THREADS=6` in a fresh clone: the full sign-off of both revisions, then the
sign-off command's release run of each), unless the row names another target.
They equal those of runs/signoff.csv.

| target | specification | base | mitigation | status |
| --- | --- | --- | --- | --- |
| clock `clk` / `hclk` | 10 ns / 12.5 ns; setup uncertainty 0.3 / 0.4 ns, hold 50 ps, 5% OCV | setup +0.492 ns, hold +0.086 ns (release 1.2: +0.630, +0.099) | setup +0.576 ns, hold +0.102 ns (1.2: +0.851, +0.101) | met (both modes, all corners, extracted parasitics at sign-off's RC corners, clock-gating checks included) |
| workload power | at least 15% under release 1.2: base at most 26.06 mW, mitigation at most 27.96 mW | 20.74 mW, 32.3% under 1.2's 30.66 mW | 22.01 mW, 33.1% under 1.2's 32.89 mW | met |
| port budgets | ADC in 4.5 ns, map 5.0 ns, AHB in 5.5 / out 6.0 ns | sign-off `sdc` and `clocks` pass; port-register skew 57 ps (`clk`, slow corner) | pass; 227 ps | met |
| cube throughput | at most 52,000 cycles at one lane (26,000 at two) | 49,182; 24,603 at two lanes (`make bench-lanes2`, run `lanes2-1.3`) | 49,183; 24,604 at two lanes | met |
| read issue to write-back | at most 20 cycles | 17 cycles (`make latency-bound`), held by an assertion in every bench run | 17 cycles | met |
| size | about 30,000 cells; 32,500 after the drop | 22,890 cells synthesized from the RTL at one lane (27,265 in release 1.2, the enable multiplexers gone) | 25,545 cells | met, one lane |
| utilization | 51.5% on base, at most 56% after the drop, same outline | 51.1% of the core less the macros (`make utilization-skew`) | 55.8% | met |
| outline | a rectangle of about 3:2; die-area goal at most 3,311,300 um2 | 2,220.48 x 1,470.42 um, 3,265,038 um2 (release 1.2: 2,223.36 x 1,489.32 um) | the same | met |
| static IR drop | 3% per rail | 0.129% at 20.7 mW | 0.091% at 22.0 mW | met, fed at the assumed TopMetal2 crossings |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 free | as built (`make check-floorplan`, sign-off `routing`, `make abstract-trial`) | as built | met |
| DRC, LVS, antennas | clean | 0 markers (the kit's extra rules and density not run in the release), LVS clean, 0 antenna violations | the same | met |
| verification | self-checking bench, coverage 90%, mutants | bench 16 of 16 items pass; 100% of lines and branches with 52 points excluded; mutants 28 of 30; the gated engine beside the ungated RTL in every bench test (`make gating-compare`) | the same | met |
| spare cells | ready for metal-only changes | 336 of 336 free in 24 groups; every logic cell outside the parameter memory's pocket within 250 um of a group (`make check-floorplan`) | 336 free | delivered |
| hand-off | GDS, netlist, LEF, Liberty, sign-off reports | `make handoff` package of 16 files with manifest; Liberty within 0.108 ns of the flat netlist (`make model-compare`, run `views-1.3`) | the same; within 0.120 ns | delivered |

Both revisions are **signed off**: the release runs end `SIGNOFF PASS
rce-base: 30 passed` and `SIGNOFF PASS rce-mitigation: 30 passed`, and the
project's own checks pass on both final netlists: scan shift through all
eight chains, four-state reset, latency bound, utilization and skew, and the
floorplan check. One row of the project's own stands in `signoff/pending`:
the last global route leaves 3 (base) and 11 (mitigation) gcell edges one to
three tracks over the router's adjusted capacity, and detailed routing leaves
no violation.

The outline is 2,220.48 x 1,470.42 um (core 2,210.88 x 1,462.86 um, 387
rows), derived again from the routed base area of the gated RTL. The
derivation, the spare groups and their places are in the floorplan document
in [doc/](doc/). What chip integration receives and must provide is in the
integration notes there.

Each release is rebuilt from its commit by the same command. Release 1.2's
base revision starts from release 1.1's layout, which its build rebuilds from
commit `e7c63a2` and checks against its recorded checksum, so its checkout
needs the full history:

    git checkout 8f8ec51 && make release THREADS=6
    git checkout 518cfee && make release THREADS=6
    git checkout e7c63a2 && make release THREADS=6
    git checkout d735632 && make release THREADS=6

## State

- Closed for release 1.3: clock gating of the register groups that held their
  value through an enable multiplexer (map buffer entries, statistics totals,
  fetched parameter set, pass and loop settings, frame results, the bridge's
  held fields, copies and response, the mitigation limits), with a plan,
  breakdown and results in the power record, and rows G1 to G16 in the review
  table. The testbench is unchanged, and a bench of the gated engine beside
  the ungated RTL and an equivalence proof against it hold the load cycles of
  every gated register.
- The mitigation revision is built from the same RTL behind the package
  parameter `MITIGATION` (define `RCE_MITIGATION`, design file
  `design-mitigation.json`), in the same outline, pins, macro placement and
  power grid. The base logic is unchanged by it.
- Open, and known weaknesses:
  - The last global route leaves 3 (base) and 11 (mitigation) gcell edges one
    to three tracks over the adjusted capacity (listed in `signoff/pending`).
  - Scan capture observes none of the clock gates' enable logic, since
    `scan_mode` opens every gate (review row G12); no ATPG measures the
    coverage.
  - The register clock skew is 0.220 ns (base) and 0.303 ns (mitigation), and
    the mitigation revision's port-register skew 0.227 ns (0.029 ns in 1.2).
    Limiting the leaf clusters to 100 um did not restore release 1.0's
    0.12 ns: in the mitigation revision a branch one level above the leaves
    still crosses bank 3 (`make clock-arrivals`).
  - The mitigation revision ends 2,234 um2 under its utilization cap.
  - Power recovery after the clock tree gives up 0.8 to 1.2 ns of setup
    slack and now saves only 0.15 mW and about 3,000 um2 in the base
    revision, nothing beyond the placement's spread in the mitigation
    revision (run `trial-1.3-norec`). It is kept for release 1.3.
  - No noise analysis. Sign-off does not judge crosstalk.
  - The block's GDS has no fill. Several layers are under the kit's minimum
    density and are left to the chip's fill (`make density`, run
    `views-1.3`).
  - The Liberty models' setup requirement at `haddr[2]` is 0.108 ns (base)
    and 0.120 ns (mitigation) pessimistic against the flat netlist, the
    latter at the comparison's bound, for a reason not found (run
    `views-1.3`).
  - The hand-off SPEF and timing models rest on one nominal extraction.
  - The bridge needs `clk` faster than `hclk`, and an `hclk` period plus the
    synchronizer's window shorter than two `clk` periods, as the
    integration notes state. A metastable core-reset flag cannot be shown in
    RTL simulation. Its synchronizer's structure is held by the sign-off
    crossings check.

## Building and testing

The test command, run by CI on every landing:

    make ci

For each revision it runs the sign-off command on the sources (`lock`,
`design`, `bench`, `coverage`, `mutants`), synthesis and the flow through
placement, the equivalence check of the placed netlist against the RTL,
`signoff run --early` on the placed design, and the floorplan and scan check.
The two revisions run side by side with `THREADS` each (CI passes 4, so eight
threads in all). Every line of output starts with its revision, and each
revision's full log is kept in `build/rce-base/ci.log` and
`build/rce-mitigation/ci.log`. The first failed step ends that revision's run,
and `make ci` then fails with a line that names the revision and the step,
followed by the last lines of its log. When both revisions pass, the Python
tests run on the base revision.

| target | what it builds or checks |
| --- | --- |
| `make synth`, `place`, `cts`, `route`, `eco`, `final`, `views` | each stage to GDS and the hand-off views (netlist, LEF, Liberty at three corners, SPEF, SDC) under `build/rce-base/` |
| `make signoff` | both revisions side by side: every stage, the full sign-off run and the project's own checks, with each check's output in `build/rce-*/checks/` |
| `make release` | `make signoff`, then the sign-off command's release run and the hand-off package of each revision |
| `make handoff` | the hand-off package (GDS, netlist, LEF, Liberty at three corners, SPEF, SDC of both modes, reports, manifest) in `build/rce-base/handoff/` from the last full sign-off run |
| `make abstract-trial`, `model-compare`, `density` | the views tried as integration uses them: the abstract in a scratch top, the timing models against the flat netlist, the kit's density rules on the GDS |
| `make start`, `patch`, `patch-cones` | release 1.2's metal-only change of the base revision: release 1.1's layout rebuilt from its commit and checked against its checksum, the patch of `eco/release-1.2.txt` routed and applied, the registers whose cones changed; a revision named in `PATCHED_REVISIONS` takes them (none in release 1.3) |
| `make chains-unchanged`, `patch-coupling` | a patched netlist's scan chains in the start's order; the coupling screen of the patched nets |
| `make power-breakdown`, `power-duty` | the workload power of a sign-off run by kind, unit, clock, holding style and register, with each register's enable duty from an RTL simulation of the workload |
| `make gating-compare`, `gating-equivalence` | the gated engine beside the RTL before clock gating under every bench test; the placed netlist proved equal at its outputs to that RTL |
| `make equivalence` | the placed netlist, or `EQUIVALENCE_NETLIST`, proved equal to the RTL |
| `make scan-sim`, `xprop-sim` | scan shift through all eight chains, four-state reset |
| `make latency-bound`, `utilization-skew` | the targets the sign-off command does not measure |
| `make clock-arrivals` | the earliest and latest register clock pins of `ARRIVALS_CLOCK` (default `clk`) on a routed DEF and SPEF, with their cell, place, tree stages and branch wire, and every pin in `build/rce-<revision>/clock_arrivals/` |
| `make reset-tree-report`, `hold-power` | the core reset tree's stages, slews and recovery and removal slack; the workload power of each stage's hold buffers |
| `make reset-tree-report`, `reset-tree-sizes` | figures of the core reset tree on the ECO database, and the buffer sizes it is built to |
| `make bench-lanes2` | the testbench on the two-lane build |
| `make model` | the Murphi models (outside CI) |

`VARIANT=mitigation` selects the other revision (its design file and build
folder). `build/` may be a link to a cache folder.

## Tools

The project needs these installed tools; the README of [tools/](tools/)
gives their versions and which one runs each step.

- `signoff`, the sign-off command, which judges the design
  (configuration in `signoff/rce.toml`, locked limits in
  `signoff/rce.limits.toml`)
- a synthesis tool, a place-and-route tool, a simulator and an equivalence
  checker, named in `tools/`
- OpenROAD and KLayout for pictures and the GDS merge, Verilator, Python 3 with
  pytest, and Rumur for the models
