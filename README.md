# Radar cube engine

The radar cube engine (`rce`) of a 60 GHz radar SoC turns a frame of ADC
samples (64 range bins by 32 chirps by 4 receive channels) into a
range-Doppler magnitude map. It stores the frame in eight two-port 1024x32
SRAM banks, runs three radix-4 range passes and a radix-4, radix-4, radix-2
Doppler sequence in place from sixteen programmable parameter sets, streams
the magnitudes out on a valid/ready port and keeps frame statistics, all
behind a 32-bit AHB-Lite slave. It is one flat block in IHP SG13G2 at 100 MHz,
in two revisions: `base`, and `mitigation`, which adds interference mitigation
on the ingest path in the same outline.

![routed layout](doc/layout.png)

Routed base revision, one lane, plan outline (2,310 x 1,527 um die), from run
`full` of the run table in [runs/](runs/). The banks stand in three strips with the
logic in the channels between them and the middle strip; TopMetal1 carries
the grid.

## Targets and results

Slow corner 1.08 V, 125 C; hold also at the fast corner 1.32 V, -40 C. The
figures come from runs `full` and `record` of the run table in
[runs/](runs/): the flow at commit `5884a89` (`make final views`) and
`signoff run signoff/rce.toml` at commit `7d77197`, unless the row names
another run.

| target | specification | measured | status |
| --- | --- | --- | --- |
| clock `clk` / `hclk` | 10 ns / 12.5 ns; setup uncertainty 0.3 / 0.4 ns, hold 50 ps, 5% OCV | setup slack +1.598 ns, hold slack +0.076 ns, both modes, all corners, extracted parasitics | met |
| port budgets | ADC in 4.5 ns, map 5.0 ns, AHB in 5.5 / out 6.0 ns, from the mean clock arrival | sign-off `sdc` and `clocks` pass; port-register skew 48 ps | met |
| cube throughput | at most 52,000 cycles at one lane (26,000 at two) | 49,182 cycles at one lane; 24,603 at two (`make bench-lanes2`) | met |
| read issue to write-back | at most 20 cycles | 17 cycles (`make latency-bound`), held exactly by an assertion in every bench run | met |
| size | about 30,000 cells | 27,178 cells synthesized at one lane (38,799 at two) | met, one lane |
| utilization | 51.5% on base, at most 56% after the drop, same outline | 42.3% of the core less the macros in the plan's outline (`make utilization-skew`) | **open**: proposed outline gives 51.3%, and an estimated 55.6% for mitigation |
| static IR drop | 3% per rail | 0.072% (VSS), 0.061% (VDD) at 30.4 mW, fed at the assumed TopMetal2 crossings (run `ir`) | met |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 free | as built (`make check-floorplan`, sign-off `routing`) | met |
| DRC, LVS, antennas | clean | 0 DRC markers (density not checked), LVS clean, no antenna violation | met |
| verification | self-checking bench, coverage 90%, mutants | 10 runs pass; 100% of lines and branches with 52 points excluded; mutants 30 of 30 and 20 of 20 | met |

The sign-off command passes: run `record` (commit `7d77197`, the layout of
run `full`) ends `SIGNOFF PASS rce-base: 29 passed`. The design is still **not
signed off**, because the project's own utilization check misses its target
until the outline is frozen. Every open item stands in
[signoff/pending](signoff/pending).

## State

- RTL freeze: the base revision's RTL is frozen at commit `cb39c65`; `rtl/`
  has not changed since. Later RTL changes need a reason from a report, a
  review or a failing test.
- Closed: the specification, interface document and review table
  ([doc/](doc/)), the bit-exact model, the testbench, two Murphi models
  (`make model`), both mode SDCs, the flow to GDS with the hand-off views, and
  the project's own checks.
- Open: the frozen outline (proposed in the floorplan document in
  [doc/](doc/), section "Proposed outline for freeze", and tried in run
  `outline`), and the mitigation revision, whose unit is written
  and synthesized alone (the mitigation document in [doc/](doc/)) but not
  integrated.

## Building and testing

The test command, run by CI on every landing:

    make ci

It runs the sign-off command on the sources (`lock`, `design`, `bench`,
`coverage`, `mutants`), synthesis and the flow through placement, the
equivalence check of the placed netlist against the RTL, `signoff run --early`
on the placed design, the floorplan and scan check, and the Python tests.

| target | what it builds or checks |
| --- | --- |
| `make synth`, `place`, `cts`, `route`, `eco`, `final`, `views` | each stage to GDS and the hand-off views (netlist, LEF, Liberty at three corners, SPEF, SDC) under `build/rce-base/` |
| `make signoff` | every stage, the full sign-off run and the project's own checks |
| `make scan-sim`, `xprop-sim` | scan shift through all eight chains, four-state reset |
| `make latency-bound`, `utilization-skew` | the targets the sign-off command does not measure |
| `make bench-lanes2` | the testbench on the two-lane build |
| `make model` | the two Murphi models (outside CI) |

`VARIANT=mitigation` selects the other revision's build folder. `build/` may
be a link to a cache folder.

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
