Scan capture timing on release 2.0's layouts
============================================

The capture mode (``constraints/rce_capture.sdc``, backend document, Scan
capture mode) was timed on release 2.0's final layouts of the base and dual
base revisions (DEF SHA-256 ``5dec02186603...`` and ``647aaa45bca8...``),
with the constraints and configuration of commit ``0e4a5c3``. The layouts
still have the clock gates' test pins on ``scan_mode``, so the gates' ``SCE``
paths were not timed. The mitigation and dual mitigation revisions were not
run.

.. code-block:: text

   signoff run signoff/rce.toml -D variant=base -j 3 --only timing,crossings --out build/so-capture-base
   signoff run signoff/rce-dual.toml -D variant=dual-base -j 3 --only timing,crossings --out build/so-capture-dual-base

.. code-block:: text

   PASS  crossings    13 of 13 items passed
   PASS  slack        63 of 63 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       24 of 24 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed
   SIGNOFF PARTIAL rce-base (not signed off): 9 passed

The dual base ended with the same items and verdict. The first run failed
the crossing check in capture alone. With ``scan_mode`` high the base
revision's ``hclk`` chain, which ends on the second stage of event 1's
synchronizer, drives ``scan_out[7]``:

.. code-block:: text

   fail synchroniser/u_bridge.event_toggle: in mode capture, u_bridge.event_toggle[1] to
     u_bridge.g_event[1].u_event_sync.stage[0]: stage 2 of 3 (u_bridge.g_event[1].u_event_sync.stage[1])
     must feed one flip-flop of its own clock and nothing else, and feeds scan_out[7],
     u_bridge.g_event[1].u_event_sync.stage[2]

An entry of scheme ``other`` for ``u_bridge.event_toggle[1]`` in the capture
mode alone took it, and the mission mode still holds the bit to the
synchroniser scheme. The reset bypass entry of ``rst_n`` was extended to the
capture mode before the first run.

Worst slack by mode at each corner (ns). Every ``func`` and ``shift`` figure
equals that of release 2.0's full sign-off run on the same DEF (24 figures
each), so the table gives them once.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, base
     - hold, base
     - setup, dual base
     - hold, dual base
   * - ``func``, slow
     - +1.209
     - +0.352
     - +1.453
     - +0.342
   * - ``func``, typical
     - +2.969
     - +0.209
     - +2.947
     - +0.208
   * - ``func``, fast
     - +3.577
     - +0.121
     - +3.554
     - +0.120
   * - ``shift``, slow
     - +26.887
     - +0.352
     - +26.892
     - +0.342
   * - ``shift``, typical
     - +27.969
     - +0.209
     - +27.947
     - +0.208
   * - ``shift``, fast
     - +28.577
     - +0.121
     - +28.554
     - +0.120
   * - ``capture``, slow
     - +20.716
     - +0.352
     - +18.411
     - +0.342
   * - ``capture``, typical
     - +24.468
     - +0.209
     - +23.071
     - +0.208
   * - ``capture``, fast
     - +26.529
     - +0.121
     - +25.656
     - +0.120

The paths from ``scan_en`` were read in each timing folder of the run, in an
OpenROAD session with the folder's libraries, database and SPEF and the
mode's SDC, as the sign-off session reads them, by
``find_timing_paths -from [get_ports scan_en]`` for setup and hold, grouped
by end pin kind and clock pair. Their worst slack is in the backend
document. In ``func`` and ``shift`` every session reported no path from
``scan_en``, which both modes hold. At the capture mode's worst setup end in
the base revision (``u_ahb.hrdata[18]``, ``hclk`` launch, slow corner):

.. code-block:: text

   10.000   10.771 ^ input external delay
    0.196   10.977 ^ port_buffer8806/X (sg13g2_buf_4)
   ...
    0.007   17.718 ^ u_ahb.hrdata[18]$_DFFE_PN0P_/SCE (sg13g2_sdfrbpq_1)
   -0.441   39.862   library setup time
            22.144   slack (MET)

The views of the base revision were written from the same final database
(``make views VARIANT=base THREADS=3``, with the final DEF and database
taken as built), and the run ended without error, with the corners' wire
capacitance in the ratios that sign-off uses (``spef_capacitance: PASS``).
``views/rce_capture.sdc`` holds the two clocks at 40 ns, ``scan_mode`` held
at 1 and the input delays of ``scan_en`` on both clocks, each referred to a
register clock pin. The views were not compared with those of another run.

The floorplan check with the new scan rule, run on release 2.0's final DEF
of the base revision (``make check-floorplan VARIANT=base
FLOORPLAN_DEF=build/rce-base/final/rce.def``), fails as it must:

.. code-block:: text

   scan enable: 4415 scan flops and 0 of 52 clock gates
   MISS: scan enable misses the SCE pin of 52 clock gates, such as [...]
   MISS: scan mode reaches 52 clock gates, such as [...]
   check_floorplan: FAIL (2 misses)

On the placed layout of the same build it passes and notes the 52 gates
still on ``scan_mode``.

``python3 -m pytest -q tests`` passed 179 tests on the base revision's placed
layout.
