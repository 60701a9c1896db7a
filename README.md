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

![routed layout](doc/layout.png)

Routed base revision, one lane, 2,223 x 1,489 um die, from run
`signoff-base-eco` of the run table in [runs/](runs/). The banks stand in three strips with the
logic in the channels between them and the middle strip; TopMetal1 carries
the grid.

## Targets and results

Slow corner 1.08 V, 125 C; hold also at the fast corner 1.32 V, -40 C. The
figures come from the sign-off runs `signoff-base-eco` and
`signoff-mitigation-eco` of the run table in [runs/](runs/), at commit
`a0ea662` (`make final views` and `signoff run signoff/rce.toml --record`,
with `VARIANT=mitigation` and `-D variant=mitigation` for the other), unless
the row names another run.

| target | specification | base | mitigation | status |
| --- | --- | --- | --- | --- |
| clock `clk` / `hclk` | 10 ns / 12.5 ns; setup uncertainty 0.3 / 0.4 ns, hold 50 ps, 5% OCV | setup +1.272 ns, hold +0.128 ns | setup +0.813 ns, hold +0.125 ns | met (both modes, all corners, extracted parasitics) |
| port budgets | ADC in 4.5 ns, map 5.0 ns, AHB in 5.5 / out 6.0 ns | sign-off `sdc` and `clocks` pass; port-register skew 23 ps (`clk`) | pass; 40 ps | met |
| cube throughput | at most 52,000 cycles at one lane (26,000 at two) | 49,182; 24,603 at two lanes (`make bench-lanes2`) | 49,183; 24,604 at two lanes | met |
| read issue to write-back | at most 20 cycles | 17 cycles (`make latency-bound`), held by an assertion in every bench run | 17 cycles | met |
| size | about 30,000 cells; 32,500 after the drop | 27,229 cells synthesized at one lane | 30,008 cells | met, one lane |
| utilization | 51.5% on base, at most 56% after the drop, same outline | 51.6% of the core less the macros (`make utilization-skew`) | 55.8% | met |
| static IR drop | 3% per rail | 0.051% (VDD), 0.065% (VSS) at 31.1 mW | 0.057% (VDD), 0.047% (VSS) at 32.7 mW | met, fed at the assumed TopMetal2 crossings |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 free | as built (`make check-floorplan`, sign-off `routing`) | as built | met |
| DRC, LVS, antennas | clean | 0 markers (density not checked by the command), LVS clean, 0 antenna violations | the same | met |
| verification | self-checking bench, coverage 90%, mutants | 12 runs pass; 100% of lines and branches with 52 points excluded; mutants 28 of 30 and 20 of 20 | 12 runs; 100%; 29 of 30 and 20 of 20 | met |

Both revisions are **signed off**: `signoff-base-eco` ends `SIGNOFF PASS
rce-base: 29 passed` and `signoff-mitigation-eco` ends `SIGNOFF PASS
rce-mitigation: 29 passed`, and the project's own checks (scan shift through
all eight chains, four-state reset, latency bound, utilization and skew, the
floorplan check) pass on both final netlists. Nothing stands in
`signoff/pending`.

The outline is 2,223.36 x 1,489.32 um (core 2,213.76 x 1,481.76 um, 392
rows), set from the routed base area at the first full pass. The derivation
and the mitigation revision's margin (2,360 um2 under its cap) are in the
floorplan document in [doc/](doc/).

## State

- The base revision's RTL was frozen at commit `cb39c65` and changed since
  only for the faults of the second plan review (the review table in
  [doc/](doc/), rows S1 to S5): the parameter and window memories are open
  while a stored frame waits, and the core-reset flag and the interrupt
  events cross through longer synchronizers without reset.
- The mitigation revision is integrated behind the package parameter
  `MITIGATION` (define `RCE_MITIGATION`, design file
  `design-mitigation.json`), in the same outline, pins, macro placement and
  power grid. The base logic is unchanged by it.
- Known weaknesses:
  - The last global route leaves 61 (base) and 174 (mitigation) tracks over
    the adjusted capacity around the pocket above the parameter memory, all
    with free tracks; detailed routing clears them.
  - The router's noise estimate flagged three nets ahead of reset pins in
    the base (two in the mitigation revision), the worst a buffered branch of
    `scan_mode` at 0.72 of the supply. The ECO round mends them, but no
    sign-off check judges crosstalk, so none confirms that none is left.
  - Scan chains are checked by shifting only, without ATPG. DRC density is
    not checked. The SPEF is one nominal extraction.
  - The bridge relies on `clk` staying faster than `hclk`, as the
    integration notes state. A metastable core-reset flag cannot be shown in
    RTL simulation; its synchronizer's structure is held by the sign-off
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
| `make signoff` | both revisions: every stage, the full sign-off run and the project's own checks |
| `make equivalence` | the placed netlist, or `EQUIVALENCE_NETLIST`, proved equal to the RTL |
| `make scan-sim`, `xprop-sim` | scan shift through all eight chains, four-state reset |
| `make latency-bound`, `utilization-skew` | the targets the sign-off command does not measure |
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
