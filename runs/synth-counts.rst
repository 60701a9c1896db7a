Cell counts of the four levels and the frozen one-lane netlists
===============================================================

The planned size of about 30,000 cells for the base revision and 32,500 after
the final drop dates from the two-lane plan, before the trial synthesis and
before clock gating. The trial synthesis counted 38,799 cells at two lanes and
27,172 at one (trial synthesis record), and release 1.3 then replaced some
4,400 enable multiplexers with clock gates. Neither product has been near the
figure since. Run ``synth-counts`` counts every level on the current RTL with
release 1.4's synthesis settings, so that each product gets its planned size
from a count.

Run ``synth-counts`` is ``make synth-counts THREADS=2`` at commit ``4c028f7``,
whose RTL, synthesis script and constraints are those of ``3f4c94e`` and, for
the one-lane revisions, of release 1.4. It synthesizes the four levels one after
the other and reads each level's cell report, register record and netlist with
``flow/synth_counts.py``. Cells are the instances of the synthesized netlist,
the ten SRAM macros included, as the trial synthesis counted them. Registers
are the kept registers of the record, and the script checks them against the
flip-flop instances of the netlist. A gated flip-flop is one that the record
places behind a clock gate, and every such gate must be an
``sg13g2_slgcp_1`` of the netlist. The cell area leaves the macros out.

.. list-table::
   :header-rows: 1

   * - level
     - lanes
     - cells
     - registers
     - clock gates
     - gated flip-flops
     - cell area (um2)
     - first plan
     - distance
   * - ``base``
     - 1
     - 22,900
     - 4,415
     - 52
     - 3,394
     - 391,496.0
     - 30,000
     - -7,100
   * - ``mitigation``
     - 1
     - 25,555
     - 4,727
     - 56
     - 3,490
     - 428,647.0
     - 32,500
     - -6,945
   * - ``dual-base``
     - 2
     - 34,456
     - 5,033
     - 52
     - 3,816
     - 526,654.8
     - 30,000
     - +4,456
   * - ``dual-mitigation``
     - 2
     - 37,097
     - 5,345
     - 56
     - 3,912
     - 564,490.2
     - 32,500
     - +4,597

The two-lane levels have the one-lane gate count because the second lane
gate replaces the gate of the first half of a beat, which exists at one lane
only. The mitigation revision adds 2,655 cells (11.6%) at one lane and 2,641
(7.7%) at two. The cell reports open with these totals:

.. code-block:: text

   base:             22900  2604811.917 cells
                        52     1603.930   sg13g2_slgcp_1
   dual-mitigation:  37097  2777806.033 cells
                        56     1727.309   sg13g2_slgcp_1

The specification (section Size) and the README's size row now take these
counts as the planned size of each product: 22,900 and 25,555 cells for the
one-lane product, 34,456 and 37,097 for the two-lane derivative.

Counting script
---------------

The script fails on a missing file, on any line of the cell report or the
register record that it cannot parse, on a cell report whose lines do not add
up to its totals, and on a netlist whose instances disagree with the cell
report. ``tests/test_synth_counts.py`` runs it on a small hand-written case and
on damaged copies (7 passed). On the base revision's reports with the area of
the ``sg13g2_nand2_1`` line cut away it fails:

.. code-block:: text

   synth-counts: build/damaged/cells.rpt:28: unparsed line '1631   sg13g2_nand2_1'

Frozen one-lane netlists (run ``frozen-1.4``)
---------------------------------------------

The RTL of the one-lane revisions is frozen at release 1.4. ``make
frozen-netlists VARIANT=base`` (and ``VARIANT=mitigation``, both with
``THREADS=2 FROZEN_PROOF=always``) extracts commit ``878be67`` with ``git
archive``, runs that checkout's own ``make synth`` and compares the netlist
with the revision's netlist at the head. A byte-identical pair passes. Any
other pair must be proved equal by the equivalence checker, with the
registers paired by name and every input free. ``FROZEN_PROOF=always`` ran the
proof on the identical pairs as well.

.. list-table::
   :header-rows: 1

   * - netlist against release 1.4's
     - comparison
     - result
   * - ``base`` at ``4c028f7``
     - byte-identical (SHA-256 ``04dad221...``); proved equal
     - pass
   * - ``mitigation`` at ``4c028f7``
     - byte-identical (SHA-256 ``03eaa5d8...``); proved equal
     - pass
   * - ``base`` with one net renamed
     - differs; proved equal
     - pass
   * - ``base`` with one ``sg13g2_nand2_1`` rebuilt as ``sg13g2_and2_1`` and ``sg13g2_inv_1``
     - differs; proved equal
     - pass
   * - ``base``, ``make frozen-netlists-bad`` (the first ``sg13g2_nand2_1`` made a ``sg13g2_nor2_1``)
     - differs; not equal, the suspect gate named
     - fails, as it must
   * - ``mitigation``, ``make frozen-netlists-bad``
     - differs; not equal
     - fails, as it must

Each proof took under a second. The lines of the tools' logs are in the tools
README.

What was not checked
--------------------

The counts are those of synthesis. Layout adds buffers, the clock trees, hold
buffers, spare cells, tie and tap cells, so the placed and final cell counts
are higher and were not taken here. The two-lane levels have not been laid
out. The frozen check compares synthesized netlists only, and it synthesizes
the release's sources again with the installed synthesis tool: it shows that
the head's sources give the release's netlist, not that the netlist delivered
with release 1.4 is reproduced, and a change of the tool would move both sides
alike. Registers are paired by name, so a renamed register fails the check
even where the logic is equal. The proof's guard against clock pulses is best
effort, and crossings are not judged by it. Of the Python tests, only
``tests/test_synth_counts.py`` and the tests that need no placed design ran
here; the floorplan tests need ``make place`` and were not run.
