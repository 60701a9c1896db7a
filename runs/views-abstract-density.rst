Hand-off views at chip level
============================

The block's LEF abstract and GDS were tried as the chip's integration would
use them, on the finished layouts and views of both revisions in the build
folder of branch ``views-abstract`` (branched at ``7f5262f``). The
mitigation revision's views were rewritten by ``make views`` from its final
database before the trial, because make found its views stamp out of date.
Every run used four threads.

.. code-block:: text

   make abstract-trial VARIANT=base
   make abstract-trial VARIANT=mitigation
   make abstract-trial-bad VARIANT=base
   make density VARIANT=base
   make density VARIANT=mitigation

Abstract in a scratch top
-------------------------

``flow/abstract_trial.tcl`` reads the kit's technology LEF and the abstract,
builds a top level by query with a die 40.32 um larger than the block on
every side (a whole number of both track pitches), and places the block
there, fixed. It checks the pins, obstructions and supply straps against
``flow/config.tcl`` and the pin counts of the floorplan document's Pins
table, and compares the macro's size with the final DEF's ``DIEAREA``. It
then joins every signal pin to a port on the scratch die's edge, builds
TopMetal2 straps (5 um wide, 100 um pitch) joined to the block's TopMetal1
pins by a macro grid with only a TopMetal1 to TopMetal2 connection, and runs
global and detailed routing. ``flow/abstract_cover.tcl`` reads the final
database with the abstract and checks that every wire, supply shape, cell
(on Metal1) and macro footprint (on the layers of its view) lies under an
obstruction or a pin of the abstract. Both sessions together took under half a
minute, and every item passed in both revisions.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - mitigation
   * - macro size, final DEF die (um)
     - 2,223.36 x 1,489.32, equal
     - 2,223.36 x 1,489.32, equal
   * - ADC, map, bus, scan pins (LEF, netlist, document)
     - 37, 35, 95, 18 in each
     - 37, 35, 95, 18 in each
   * - sides and layers
     - west Metal3, east Metal3, south Metal2 or Metal4, every pin
     - the same
   * - inputs with gate area, outputs with diffusion area
     - 108 of 108, 77 of 77
     - 108 of 108, 77 of 77
   * - obstruction share of the block, Metal1 to Metal5
     - 91.2, 95.1, 94.4, 92.4, 31.9%
     - 91.2, 95.9, 94.3, 92.7, 33.9%
   * - obstruction on TopMetal1, as first written
     - 98.8% (one rectangle, x 23.2 to 2,218.8 um, over the pins)
     - the same
   * - obstruction on TopMetal1, redrawn
     - 82.5% (68 rectangles, 1.64 um clear of every pin shape)
     - the same
   * - shapes on TopMetal2
     - none
     - none
   * - supply straps on TopMetal1
     - 29 VDD, 30 VSS, 3.2 um, 75.6 um pitch, first at x 24.8 um, all die edge to die edge
     - the same
   * - TopVia2 from the trial's TopMetal2 straps (VDD, VSS)
     - 435 and 468, one at every crossing
     - the same
   * - routed trial nets, router violations, antenna violations
     - 185, 0, 0
     - 185, 0, 0
   * - layout metal outside obstructions and pins, Metal1 to TopMetal2
     - 0 um2 on every layer
     - 0 um2 on every layer

``make abstract-trial-bad`` runs both sessions on
``tests/cases/abstract_bad.lef``, a hand-written abstract of the right size
with four signal pins, one of them ``adc_data[0]`` on the south edge on
Metal2, two supply straps and an obstruction on TopMetal2. It failed 12 items
of the trial, among them the ADC pin's side and TopMetal2, and 6 of the
cover, while the size passed, as the target requires.

.. code-block:: text

   FAIL pins adc: side west, 0 of 1 pins touch it {adc_data[0]}
   FAIL topmetal2: 1 obstruction shapes and 0 pin shapes
   FAIL cover TopMetal1: 63 shapes of the layout, 286425 um2 of metal, 276893.568 um2 of it outside the abstract's obstructions and pins
   abstract-trial: 21 passed, 12 failed

Metal density
-------------

The kit's density rules (``run_drc.py --density_only``, with
``--density_thr=4``) ran on each revision's GDS in
``build/rce-VARIANT/density``, in 316 s (base) and 346 s (mitigation).
The deck prints the global density of each layer, which
``flow/density_report.py`` reads together with the markers of its report.
The GDS has no prBoundary, so the deck takes the layout's extent
(3,311,294.5 um2, the die) as the chip area. The local rules use windows of
800 by 800 um in steps of 400 um.

.. list-table::
   :header-rows: 1

   * - layer
     - rules (min, max)
     - base
     - mitigation
   * - Activ
     - AFil.g, AFil.g1 (35, 55%)
     - 35.59%
     - 35.80%
   * - GatPoly
     - GFil.g (15%)
     - 18.02%
     - 17.76%
   * - Metal1
     - M1.j, M1.k (35, 60%)
     - 32.43%, M1.j fails
     - 32.84%, M1.j fails
   * - Metal2
     - M2.j, M2.k (35, 60%)
     - 30.65%, M2.j fails
     - 30.87%, M2.j fails
   * - Metal3
     - M3.j, M3.k (35, 60%)
     - 35.08%
     - 35.22%
   * - Metal4
     - M4.j, M4.k (35, 60%)
     - 34.89%, M4.j fails
     - 35.16%
   * - Metal5
     - M5.j, M5.k (35, 60%)
     - 8.35%, M5.j fails
     - 8.46%, M5.j fails
   * - TopMetal1
     - TM1.c, TM1.d (25, 70%)
     - 8.65%, TM1.c fails
     - 8.65%, TM1.c fails
   * - TopMetal2
     - TM2.c, TM2.d (25, 70%)
     - 0.00%, TM2.c fails
     - 0.00%, TM2.c fails
   * - LBE
     - LBE.i (max 20%)
     - 0.00%
     - 0.00%

Of the window rules (25% minimum of each metal in a window), M2Fil.h fails in
3 windows (lowest 16.29% base, 16.67% mitigation), M3Fil.h in 1 (20.20%,
20.61%), M4Fil.h in 2 and 1 (19.44%, 19.89%) and M5Fil.h in 15 (6.89%,
7.00%). The failing Metal2 to Metal4 windows lie in y 400 to 1,200 um, over
the middle strip and the channels. AFil.g2 and g3, the M1Fil rules, every
maximum and the slit rules pass. These figures are of the block without fill,
and the chip's fill must bring Metal1, Metal2, Metal5, TopMetal1 and TopMetal2
to their minimum, and Metal3 and Metal4, which stand within 0.2 points of
35%, above it. Activ is 0.6 to 0.8 points above its minimum.

Not checked and weaknesses
--------------------------

- The trial nets run straight from each pin to the scratch die's edge, 40 um
  long, so they show that every pin can be reached from outside, not that the
  bus gap routes under a real SoC's congestion.
- The cover check takes cells on Metal1 and macros on the layers of their
  views as their footprints, and leaves via enclosures out.
- The abstract writer drew the TopMetal1 obstruction as one rectangle over
  the straps and the space between them, overlapping the supply pins. The grid
  generator still put a TopVia2 at every crossing, but another tool may refuse
  vias on pins under an obstruction. ``flow/abstract_obstruction.py`` now
  redraws it, as part of ``make views``, as the rest of the outline held one
  TopMetal1 spacing (1.64 um, read from the technology LEF) clear of every pin
  shape, so TopMetal1 stays closed to the SoC between the straps and the pins
  are free. Both revisions' trials and covers passed again on the redrawn
  abstracts at commit ``8239f84``, with the same figures but
  for the TopMetal1 obstruction row above.
- The VSS pin holds four TopMetal1 pieces off the strap grid, 409.5 um long,
  at x 728.96 and 1,483.64 um in the south and north gaps between the banks.
  The rails in those gaps reach no full VSS strap, since the straps beside the
  gaps stand over the macro halos, so the grid generator adds one in the
  middle of each gap. SoC straps across them join them too (they are counted
  in the 468 vias).
- Every one of the 59 straps runs die edge to die edge, also over the window
  memory, so no strap is cut there.
- The abstract's output pins give partial antenna ratios of up to 343 (base,
  ``map_data[29]``) and 331 (mitigation, ``map_data[4]``) on Metal5, and its
  inputs up to 98 and 106. No antenna rule of the kit was run on a chip-level
  GDS.
- Pin shapes of the LEF were not compared with the pin labels of the GDS, and
  the density rules were not run with fill or on a chip.
