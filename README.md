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

Release 1.0 of both revisions is commit `d735632`, signed off by run
`release-1.0` (record in [runs/](runs/)).

![routed layout](doc/layout.png)

Routed base revision, one lane, 2,223 x 1,489 um die, drawn by `make picture`
from the layout of run `release-1.0`, without the power grid. The banks stand
in three strips with the logic in the channels between them and in the middle
strip. The ADC stream enters on the west edge, the map leaves on the east, and
the bus and scan pins are on the south.

## Targets and results

Slow corner 1.08 V, 125 C; hold also at the fast corner 1.32 V, -40 C. The
figures come from run `release-1.0` at commit `d735632` (`make release
THREADS=6` in a fresh clone: the full sign-off of both revisions, then the
sign-off command's release run of each), unless the row names another target.
runs/signoff.csv has since been recorded anew by the full sign-off of run
`spares`, with the spare cells.

| target | specification | base | mitigation | status |
| --- | --- | --- | --- | --- |
| clock `clk` / `hclk` | 10 ns / 12.5 ns; setup uncertainty 0.3 / 0.4 ns, hold 50 ps, 5% OCV | setup +1.430 ns, hold +0.107 ns | setup +1.519 ns, hold +0.114 ns | met (both modes, all corners, extracted parasitics) |
| port budgets | ADC in 4.5 ns, map 5.0 ns, AHB in 5.5 / out 6.0 ns | sign-off `sdc` and `clocks` pass; port-register skew 38 ps (`clk`, slow corner) | pass; 61 ps | met |
| cube throughput | at most 52,000 cycles at one lane (26,000 at two) | 49,182; 24,603 at two lanes (`make bench-lanes2` at `d735632`, run `lanes2-1.0`) | 49,183; 24,604 at two lanes | met |
| read issue to write-back | at most 20 cycles | 17 cycles (`make latency-bound`), held by an assertion in every bench run | 17 cycles | met |
| size | about 30,000 cells; 32,500 after the drop | 27,229 cells synthesized at one lane | 30,008 cells | met, one lane |
| utilization | 51.5% on base, at most 56% after the drop, same outline | 51.2% of the core less the macros (`make utilization-skew`) | 55.5% | met |
| static IR drop | 3% per rail | 0.052% at 30.8 mW | 0.072% at 32.7 mW | met, fed at the assumed TopMetal2 crossings |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 free | as built (`make check-floorplan`, sign-off `routing`, `make abstract-trial`) | as built | met |
| DRC, LVS, antennas | clean | 0 markers (the kit's extra rules and density not run in the release), LVS clean, 0 antenna violations | the same | met |
| verification | self-checking bench, coverage 90%, mutants | bench 16 of 16 items pass; 100% of lines and branches with 52 points excluded; mutants 28 of 30 | 100%; 29 of 30 | met |
| hand-off | GDS, netlist, LEF, Liberty, sign-off reports | `make handoff` package of 16 files with manifest; Liberty within 0.120 ns of the flat netlist (`make model-compare`) | the same | delivered |

Both revisions are **signed off**: the release runs end `SIGNOFF PASS
rce-base: 30 passed` and `SIGNOFF PASS rce-mitigation: 30 passed`, and the
project's own checks (scan shift through all eight chains, four-state reset,
latency bound, utilization and skew, the floorplan check) pass on both final
netlists. One row of the project's own stands in `signoff/pending`: the base
revision's last global route ends one track over the router's adjusted
capacity on one gcell edge, with free tracks, and detailed routing leaves no
violation (closure record in [runs/](runs/)).

The outline is 2,223.36 x 1,489.32 um (core 2,213.76 x 1,481.76 um, 392
rows), set from the routed base area at the first full pass. The derivation
and the mitigation revision's margin (5,572 um2 under its cap) are in the
floorplan document in [doc/](doc/). What chip integration receives and must
provide is in the integration notes there.

## State

- Closed for release 1.0: both revisions sign off with the release bars, the
  hand-off package of each builds from a clean checkout, and the views were
  tried as integration uses them (records of the hand-off views, the model
  comparison and release 1.0 in [runs/](runs/)). The abstract's TopMetal1
  obstruction now leaves the supply pins clear.
- Since release 1.0 the clock-tree stage drives the core reset from the
  synchronizer through a planned tree of strong buffers in place of the
  repair's chains (reset tree record in [runs/](runs/)). Those layouts pass
  the sign-off command's timing and electrical checks and have not had a full
  sign-off run.
- Since release 1.0 the flow places spare cells for metal-only changes:
  24 groups of 14 cells in the base revision (4,093 um2, utilization 51.8%)
  and 13 in the mitigation revision (2,217 um2, 55.98%), named
  `spare_GROUP_KIND_INDEX` and fixed before global placement (floorplan
  document, Spare cells; run record in [runs/](runs/)). The table above
  keeps the release figures.
- The mitigation revision is built from the same RTL behind the package
  parameter `MITIGATION` (define `RCE_MITIGATION`, design file
  `design-mitigation.json`), in the same outline, pins, macro placement and
  power grid. The base logic is unchanged by it.
- Open, and known weaknesses:
  - The base revision's last global route leaves one gcell edge one track
    over the adjusted capacity, and the mitigation revision two since the
    spares (listed in `signoff/pending`). Small changes to the flow moved
    such single edges from place to place.
  - With its spares the mitigation revision is 225 um2 under its cap of 56%.
    Its release margin of 5,572 um2 came from a favourable placement, and
    other placements left about 2,500 um2.
  - No metal-only change has yet been made with the spare cells.
  - The block's GDS has no fill. Metal1, Metal2, Metal5, TopMetal1 and
    TopMetal2 (and Metal4 in the base) are under the kit's minimum density
    and are left to the chip's fill (`make density`).
  - The Liberty models' setup requirements at `haddr[2]` and `hwrite` are up
    to 0.097 ns pessimistic, for a reason not found.
  - No sign-off check judges crosstalk, so only the router's own estimate
    says that no net ahead of a reset pin can be flipped. The SPEF is one
    nominal extraction.
  - The ECO round's hold repair pads ends past its 0.1 ns margin.
  - Scan chains are checked by shifting only, without ATPG.
  - The bridge relies on `clk` staying faster than `hclk`, as the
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
| `make equivalence` | the placed netlist, or `EQUIVALENCE_NETLIST`, proved equal to the RTL |
| `make scan-sim`, `xprop-sim` | scan shift through all eight chains, four-state reset |
| `make latency-bound`, `utilization-skew` | the targets the sign-off command does not measure |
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
