Outline, parameter memory and the mitigation revision
=====================================================

The outline was set from the routed base area of run ``full`` (floorplan
document, Outline sizing). Each run below is ``make final views`` from
synthesis on eight or fewer threads, about three minutes, with the RTL of the
second review's fixes (commit ``f2f08a4``). Figures are the flow's own, from
the ECO stage's report (extracted parasitics, slow and fast corners, both
modes), and overflow is that of the last global route.

.. list-table::
   :header-rows: 1

   * - run
     - outline and macros
     - setup (ns)
     - hold, fast (ns)
     - overflow
     - router violations
     - cell area (um2), utilization
   * - ``rows-391``
     - 391 rows, full halo between bank 4 and the parameter memory
     - +1.320
     - +0.072
     - not kept
     - 0
     - 548,128, 51.8%
   * - ``rows-392``
     - 392 rows, full halo
     - +1.374
     - +0.061
     - 724
     - 0
     - 546,802, 51.2%
   * - ``mitigation-halo``
     - 392 rows, full halo, mitigation revision
     - +1.288
     - +0.099
     - 468
     - 0
     - 595,372, 55.8%
   * - ``param-row``
     - 392 rows, parameter memory one row above bank 4
     - +1.329
     - +0.074
     - 61
     - 0
     - 548,996, 51.5%
   * - ``mitigation-row``
     - as ``param-row``, mitigation revision
     - +0.876
     - +0.106
     - 174
     - 0
     - 593,831, 55.7%

At 391 rows the base met its target, but the mitigation revision's estimate
at that time was 56.1%, so the outline got one more row. At 392 rows the last
global route of the base ended with 724 tracks of overflow on 486 gcell
edges, 87 of the 148 reported edges at the west end of the pocket above the
parameter memory (around x 1,430 um, y 1,025 um), and most of the rest over
bank 3 along the west edge. The mitigation revision added a second spot in
channel N between banks 0 and 1. The detailed router cleared all of it, but
the margin was gone: 216 of the edges had no free track left, and the worst
edge of the pocket, at x 1,425.6 um, y 1,022.4 um, carried 25 wires for a
capacity of 20 (quoted in the README of tools/).

Every wire of bank 2 and the parameter memory passes through the pocket's
mouth, which the tighter outline had cut from 94 to 75.5 um. The parameter
memory and bank 4 face each other with pinless sides, so the parameter
memory was moved down to one row above bank 4, and the mouth is 94.4 um
again. The overflow fell to 61 tracks (base) and 174 (mitigation), each edge
over by one or two tracks, still around the mouth and in the north gap, and
the detailed router again left no violation. The floorplan check now holds
the parameter memory within two rows of bank 4 and exempts that pair from
the halo spacing. The overflow that is left is listed as a weakness in the
README.

The mitigation revision measured 593,831 um2 routed, 55.7% of the core less
the macros, 44,835 um2 more than the base, against the 45,800 um2 estimated
before integration. It leaves 3,659 um2 under the cap. Its worst setup path
(+0.876 ns at the route stage) runs from the ingest's sample register
(``u_ingest.sample_data``) through the magnitude and the threshold multiply
into the unit's first stage (``u_mitigation.measure_product``), which the
integration feeds in the cycle of acceptance.
