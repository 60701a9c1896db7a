Trial synthesis and the lane count
==================================

The first complete synthesis of the full RTL was run at both lane counts with
``make synth`` and ``make synth LANES=1`` (slow corner, technology LEF,
registers kept), on the RTL of commit ``6959fec`` with the bus-side bodies in
the working tree. The requirement asks for about 30,000 cells.

.. list-table::
   :header-rows: 1

   * - lane count
     - cells
     - registers
     - distance from 30,000
   * - 2
     - 38,799
     - 5,029
     - 8,799
   * - 1
     - 27,172
     - 4,410
     - 2,828

One lane comes nearer, so ``LANES`` is 1 from commit ``cb39c65`` on. The
workload run of the testbench then gives 49,182 cycles for a cube, below the
bound of 52,000 at one lane (2 x 26,000), and 24,603 at two lanes.

The units came out larger than the architecture's estimates. The map buffer
alone is 4,900 cells (its 32 beats of 32 bits are flip-flops), the lane about
10,000 and the statistics 3,400, against 1,300, 9,000 and 1,800. At two lanes
the engine would fill 53.2% of the plan's outline before clock tree and repair,
above the 51.5% target, so the lane count also leaves room for the mitigation
revision.

After the parameter rules gained the loop-overlap check, the one-lane netlist
has 27,309 cells (``make synth``, ``FLOW-040``). The mitigation unit alone gives
2,162 cells and 255 registers (30,243 um2), synthesized on its own with the
same settings. With scan and the growth from synthesis to placement it is
estimated at 36,700 um2 placed, plus about 5,800 um2 of changes to ingest,
registers and crossbar. In an outline that gives the base netlist 51.5%, the
mitigation revision would reach an estimated 55.6%, under the cap of 56%. This
rests on estimates and is to be measured again at the first full pass.
