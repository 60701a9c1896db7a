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

Release 1.2 of both revisions is commit `518cfee`, signed off by run
`release-1.2`. It fixes two faults that a reading of the interface document
found in release 1.1: an interrupt event lost between the clocks when one
kind was raised in two adjacent `clk` cycles, and `STATUS` reading idle for
the two cycles in which a complete frame's last write was under way. The base
revision of 1.2 is release 1.1's layout with a metal-only change: three spare
cells and 12 nets rerouted on Metal1 to Metal3 and their vias, with every cell
in its place and every mask from Via3 up unchanged. The mitigation revision
takes the same RTL through its normal flow. Release 1.1 is commit `e7c63a2`
and release 1.0 commit `d735632`. Records of all three are in
[runs/](runs/), the metal-only change in the ECO record.

![routed layout](doc/layout.png)

Routed base revision, one lane, 2,223 x 1,489 um die, drawn by `make picture`
from the layout of run `release-1.2` (release 1.1's, with the patch's wires),
without the power grid. The banks stand in three strips with
the logic in the channels between them and in the middle strip. The ADC
stream enters on the west edge, the map leaves on the east, and the bus and
scan pins are on the south.

## Targets and results

Slow corner 1.08 V, 125 C; hold also at the fast corner 1.32 V, -40 C. The
figures come from run `release-1.2` at commit `518cfee` (`make release
THREADS=6` in a fresh clone: the full sign-off of both revisions, then the
sign-off command's release run of each), unless the row names another target.
They equal those of runs/signoff.csv.

| target | specification | base | mitigation | status |
| --- | --- | --- | --- | --- |
| clock `clk` / `hclk` | 10 ns / 12.5 ns; setup uncertainty 0.3 / 0.4 ns, hold 50 ps, 5% OCV | setup +0.630 ns, hold +0.099 ns (release 1.1: the same) | setup +0.851 ns, hold +0.101 ns (1.1: +0.720, +0.098) | met (both modes, all corners, extracted parasitics at sign-off's RC corners) |
| port budgets | ADC in 4.5 ns, map 5.0 ns, AHB in 5.5 / out 6.0 ns | sign-off `sdc` and `clocks` pass; port-register skew 57 ps (`clk`, slow corner) | pass; 29 ps | met |
| cube throughput | at most 52,000 cycles at one lane (26,000 at two) | 49,182; 24,603 at two lanes (`make bench-lanes2`, run `lanes2-1.2`) | 49,183; 24,604 at two lanes | met |
| read issue to write-back | at most 20 cycles | 17 cycles (`make latency-bound`), held by an assertion in every bench run | 17 cycles | met |
| size | about 30,000 cells; 32,500 after the drop | 27,255 cells synthesized from the RTL at one lane; the layout is release 1.1's with three spares used | 29,921 cells | met, one lane |
| utilization | 51.5% on base, at most 56% after the drop, same outline | 51.4% of the core less the macros (`make utilization-skew`), spares included, unchanged by the patch | 55.5% | met |
| static IR drop | 3% per rail | 0.070% at 30.7 mW | 0.061% at 32.9 mW | met, fed at the assumed TopMetal2 crossings |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 free | as built (`make check-floorplan`, sign-off `routing`, `make abstract-trial`) | as built | met |
| DRC, LVS, antennas | clean | 0 markers (the kit's extra rules and density not run in the release), LVS clean, 0 antenna violations | the same | met |
| metal-only change | cells added, removed, moved, resized: 0 | sign-off `frozen` passes: 0, 0, 0, 0; 12 nets rerouted; masks Metal1, Via1, Metal2, Via2, Metal3 changed, Cont and Via3 to TopMetal2 held | not applicable | met |
| verification | self-checking bench, coverage 90%, mutants | bench 16 of 16 items pass; 100% of lines and branches with 52 points excluded; mutants 28 of 30 | 100%; 28 of 30 | met |
| spare cells | ready for metal-only changes | 333 of 336 free in 24 groups; every logic cell outside the parameter memory's pocket within 250 um of a group with free cells (`make check-floorplan`) | 336 free | delivered |
| hand-off | GDS, netlist, LEF, Liberty, sign-off reports | `make handoff` package of 16 files with manifest; Liberty within 0.120 ns of the flat netlist (`make model-compare`, run `views-1.2`) | the same | delivered |

Both revisions are **signed off**: the release runs end `SIGNOFF PASS
rce-base: 31 passed` and `SIGNOFF PASS rce-mitigation: 30 passed`, and the
project's own checks pass on both final netlists: scan shift through all
eight chains, four-state reset, latency bound, utilization and skew, the
floorplan check, and for the patched base revision the equivalence check, the
start's scan-chain order and the coupling screen. One row of the project's
own stands in `signoff/pending`: the last global route of the mitigation
revision ends one track over the router's adjusted capacity on two gcell
edges, and detailed routing leaves no violation.

Sign-off does not judge crosstalk. For the patch, a screen of the changed
nets' coupling against the start's extraction stands in (`make
patch-coupling`); it is not a noise analysis.

The outline is 2,223.36 x 1,489.32 um (core 2,213.76 x 1,481.76 um, 392
rows), set from the routed base area at the first full pass. The derivation,
the spare groups and their places are in the floorplan document in
[doc/](doc/). What chip integration receives and must provide is in the
integration notes there.

Each release is rebuilt from its commit by the same command. Release 1.2's
base revision starts from release 1.1's layout, which the build rebuilds from
commit `e7c63a2` and checks against its recorded checksum, so its checkout
needs the full history:

    git checkout 518cfee && make release THREADS=6
    git checkout e7c63a2 && make release THREADS=6
    git checkout d735632 && make release THREADS=6

## State

- Closed for release 1.2: the two faults found in release 1.1 (review table
  rows E1 and E2) are fixed in the RTL, held by bench checks that fail on
  1.1's RTL at every alignment of the clocks, by an assertion in the bridge
  and by the bridge model's delivery property. The base revision takes the
  fix as a metal-only change with spare cells; the records of the change and
  of release 1.2 are in [runs/](runs/).
- The mitigation revision is built from the same RTL behind the package
  parameter `MITIGATION` (define `RCE_MITIGATION`, design file
  `design-mitigation.json`), in the same outline, pins, macro placement and
  power grid. The base logic is unchanged by it.
- Open, and known weaknesses:
  - The mitigation revision's last global route leaves two gcell edges one
    track over the adjusted capacity (listed in `signoff/pending`).
  - Power recovery after the clock tree gives up setup slack down to 0.6 ns
    for area (base +0.630 ns at sign-off).
  - No noise analysis: the patch's coupling screen bounds a glitch from one
    neighbour by charge sharing alone. A dead Metal3 stub stays on one
    patched net. With cs03's and lc01's multiplexers used, logic lies up to
    360 um from a free `mux2`.
  - The block's GDS has no fill. Several layers are under the kit's minimum
    density and are left to the chip's fill (`make density`, run
    `views-1.2`).
  - The Liberty models' setup requirements at some bus inputs are up to
    0.057 ns pessimistic (`hwrite`, base; 0.035 ns in the mitigation
    revision), for a reason not found (run `views-1.2`).
  - The hand-off SPEF and timing models rest on one nominal extraction.
  - Scan chains are checked by shifting only, without ATPG.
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
| `make synth`, `place`, `cts`, `route`, `eco`, `final`, `views` | each stage to GDS and the hand-off views (netlist, LEF, Liberty at three corners, SPEF, SDC) under `build/rce-base/`; for the base revision `final` comes from the metal-only change, and the stages through `eco` build its RTL's layout for CI's checks |
| `make signoff` | both revisions side by side: every stage, the full sign-off run and the project's own checks, with each check's output in `build/rce-*/checks/` |
| `make release` | `make signoff`, then the sign-off command's release run and the hand-off package of each revision |
| `make handoff` | the hand-off package (GDS, netlist, LEF, Liberty at three corners, SPEF, SDC of both modes, reports, manifest) in `build/rce-base/handoff/` from the last full sign-off run |
| `make abstract-trial`, `model-compare`, `density` | the views tried as integration uses them: the abstract in a scratch top, the timing models against the flat netlist, the kit's density rules on the GDS |
| `make start`, `patch`, `patch-cones` | the base revision's metal-only change: release 1.1's layout rebuilt from its commit and checked against its checksum, the patch of `eco/release-1.2.txt` routed and applied, the registers whose cones changed; `make final VARIANT=base` runs them |
| `make chains-unchanged`, `patch-coupling` | the patched netlist's scan chains in the start's order; the coupling screen of the patched nets |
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
