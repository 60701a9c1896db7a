Hand-off views at every corner
==============================

Release 1.3's hand-off views held one SPEF, extracted once at nominal RC, and
all three Liberty models were written from it. Sign-off extracts once with the
kit's rules and times the slow corner with that capacitance times 1.12 (max
RC), the fast corner times 0.88 (min RC) and the typical corner as extracted,
resistance unchanged. The slow model therefore lacked the slow corner's wire
load. Run ``views-1.4`` gives each corner a SPEF and a model of its own, traces
the pessimism of the models at ``haddr[2]`` and holds every port within 0.060
ns of the flat netlist.

The run was made on branch ``views`` in its own build folder, three threads
throughout. ``make final`` rebuilt both revisions from the RTL, and the final
DEFs came out byte for byte equal to release 1.3's (SHA-256 ``6663c3df...``
base, ``4278d25f...`` mitigation), so sign-off's report of run ``signoff-1.3``
judged the same layouts.

.. code-block:: text

   make final VARIANT=base THREADS=3            (2.5 min)
   make final VARIANT=mitigation THREADS=3
   make views views-capacitance model-compare abstract-trial abstract-trial-strap \
        VARIANT=base THREADS=3 CAPACITANCE_REPORT=<signoff-1.3 report of the revision>
   make views views-capacitance model-compare abstract-trial abstract-trial-strap \
        VARIANT=mitigation THREADS=3 CAPACITANCE_REPORT=<signoff-1.3 report of the revision>
   make model-compare-damaged VARIANT=base THREADS=3
   make abstract-trial-bad VARIANT=base THREADS=3
   python3 -m pytest -q tests                   (123 passed)

Figures named "after" are from commit ``8dbb2af``. Figures named "before" are
from the views of commit ``60f1043``, which has the per-corner SPEFs but not
the output limit. The views and checks of one revision took 34 to 37 s.

Parasitics per corner
---------------------

``flow/extract_corners.tcl`` runs in OpenROAD on the final DEF, as sign-off's
extraction does. The router has no ``adjust_rc``, and its own extraction of
the base layout, which release 1.3's ``rce.spef`` came from, read 385.13 pF
against sign-off's 379.19 pF (+1.6%). The rules hold one model only, so
``define_process_corner`` cannot choose a corner. The session extracts once and
writes each SPEF after ``adjust_rc`` with that corner's factor on ground and
coupling capacitance. ``adjust_rc`` scales what the database holds by the new
factor over the last one given. A first trial that passed the factors as
steps wrote a typical SPEF of 338.56 pF, 1/1.12 of the extraction, and the
capacitance check failed it:

.. code-block:: text

   slow    424.6913 pF in 30234 nets (C_UNIT 1 pF), 1.2544 times typical; sign-off 424.6913 pF, -0.000%
   typ     338.5613 pF in 30234 nets (C_UNIT 1 pF), 1.0000 times typical; sign-off 379.1887 pF, -10.714%
   FAIL typ: 338.5613 pF against sign-off's 379.1887 pF, -10.714%

``flow/spef_capacitance.py`` sums every net's total capacitance times the
file's unit, as sign-off counts its figure. ``make views`` fails unless the
corners stand to the typical one as 1.12 and 0.88, and ``make
views-capacitance`` also compares them with a sign-off report that judged the
same DEF. The resistors sum to 5,946,973 ohm in all three files of the base
revision.

.. list-table::
   :header-rows: 1

   * - wire capacitance (pF)
     - base, views
     - base, ``signoff-1.3``
     - mitigation, views
     - mitigation, ``signoff-1.3``
   * - slow, max RC
     - 424.6913
     - 424.6913
     - 444.3402
     - 444.3402
   * - typical
     - 379.1887
     - 379.1887
     - 396.7323
     - 396.7323
   * - fast, min RC
     - 333.6860
     - 333.6860
     - 349.1245
     - 349.1245

The timer annotated the same 521 drivers as unannotated with the new SPEF as
with the router's, each an open output (spares, unused SRAM outputs and one
port buffer). Each model is written in its own session on its own corner's
SPEF, the SDCs of the views take their reference pins on the slow SPEF, and
``make model-compare`` reads the corner's SPEF in the flat session and now
covers the typical corner too.

The slow SPEF moved the reference pins of the written SDCs, which name the
register nearest the mean clock arrival at slow. In the base revision's
``rce_func.sdc`` they are now ``g_lane[0].u_lane.delay[5][21]`` for ``clk``
(144 port delays) and ``spare_gs01_flop_1``, a spare flop on the ``hclk``
tree, for ``hclk`` (184), where the nominal SPEF gave
``u_map.g_entry[30].data[13]`` and ``u_bridge.settle_count[0]``. The
mitigation revision's SDCs were not compared with their earlier form.

The setup requirement at haddr[2]
---------------------------------

With the slow corner's parasitics the mitigation model's setup requirement at
``haddr[2]`` rose from release 1.3's +0.120 to +0.121 ns over the flat
netlist, past the bound of 0.120 ns.

.. list-table::
   :header-rows: 1

   * - setup requirement, model less flat (ns)
     - slow
     - typical
     - fast
   * - ``haddr[2]``, base, before
     - +0.110
     - +0.064
     - +0.028
   * - ``haddr[2]``, mitigation, before
     - +0.121
     - +0.071
     - +0.039
   * - ``map_ready``, mitigation, before
     - +0.083
     - +0.043
     - +0.019
   * - ``haddr[2]``, base, after
     - -0.006
     - -0.005
     - -0.005
   * - ``haddr[2]``, mitigation, after
     - -0.004
     - -0.004
     - -0.004
   * - ``map_ready``, mitigation, after
     - -0.000
     - -0.002
     - -0.002

The trace was made in the mitigation revision at slow, in the session that
writes the model, by timing the flat netlist there with the same input slew
on every port and reading the model's table at that slew.

- The difference was constant, 0.125 ns at an input slew of 0, 0.122 ns at
  0.097, 0.329 and 1.263 ns. It stayed with ideal clocks (0.125 ns), without
  derates (0.119 ns), with the couplings dropped (0.124 ns) or doubled (0.121
  ns), and with plain input delays in place of the reference pin (0.125 ns).
  Neither the clock latency, nor the port's slew or load, nor the reference
  pin's latency, nor the derate carried it.
- The flat path of ``haddr[2]`` runs through its port buffer, an inverter, a
  NOR3, an AND2, an AOI221 and an OAI21 to ``u_ahb.hrdata[0]``. With the four
  ``u_ahb.hrdata`` ends cut, the model agreed with the flat netlist to the
  picosecond on the two ends left (``u_ahb.bus_address[2]``,
  ``u_ahb.enable_selected``). The same setup arc of the same flop served
  ``hwrite``, with a similar slew at D (0.637 against 0.629 ns), and agreed.
- The AOI221 reads ``hrdata[0]``, the output's own port net behind its port
  buffer, to hold the register, and the NAND3 on the second path into the
  OAI21 reads ``hreadyout`` alike. 69 of the 77 outputs are read back in this
  way in both revisions, ``scan_out`` alone not.
- With every output loaded at 1.2 pF, the output buffer's limit and the end
  of the model's load axis, the flat netlist gave the model's figures to
  within 8 ps at ``haddr[2]`` and 2 ps at ``map_ready``. At the SDC's 10 fF it
  gave release 1.3's gap.

The model writer times every input arc with the outputs at their largest
load, and the slow slew on a read-back port net reaches the input's path
through the gates that the two share. No input arc can carry the load that
the chip puts on an output. ``flow/timing_model.tcl`` now sets
``set_max_capacitance 0.1 [current_design]`` before the model is written, so
every output pin of the models carries a ``max_capacitance`` of 0.1 pF, and
the input arcs came out within 0.004 ns of the flat netlist at 10 fF and an
input slew of 0. A limit
on the output ports alone changed neither the arcs nor the axis. With 0.1 pF
on every output in both views, the flat netlist's setup requirements at slow
grew by up to 0.009 ns (``map_ready``, mitigation) and the models stayed
within 0.011 ns of it.

The read-back itself comes from the port buffers, which the clock-tree stage
inserts on the port's net, so the block's own loads stay behind the buffer. Moving those loads ahead of it would remove the dependence in the
layout. That stage is outside the views and is left open.

Model comparison
----------------

``MODEL_PESSIMISM`` falls from 0.120 to 0.060 ns, ``MODEL_OPTIMISM`` stays
0.020 ns. After: every figure of both revisions at all three corners passed,
978 figures in each revision (``htrans[0]`` is untimed in both views). Each row
gives the worst figure of the group in each view, their difference (model less
flat) and the largest difference at one port. A positive difference is
pessimistic except for clock-to-output min.

Base revision, after:

======  =====  ====================  =====  =========  ==========  ===============  ==========================
corner  group  figure                ports  flat (ns)  model (ns)  worst diff (ns)  largest port diff (ns)
======  =====  ====================  =====  =========  ==========  ===============  ==========================
slow    adc    setup                 37     -0.542     -0.548      -0.006           -0.006 ``adc_data[11]``
slow    adc    hold                  37     1.250      1.257       +0.007           +0.007 ``adc_data[1]``
slow    map    setup                 1      2.069      2.063       -0.006           -0.006 ``map_ready``
slow    map    hold                  1      1.127      1.135       +0.007           +0.007 ``map_ready``
slow    map    clock to output, max  34     2.483      2.492       +0.009           +0.010 ``map_data[1]``
slow    map    clock to output, min  34     2.061      2.065       +0.005           +0.007 ``map_data[26]``
slow    ahb    setup                 56     2.429      2.426       -0.004           -0.006 ``haddr[2]``
slow    ahb    hold                  56     0.331      0.337       +0.006           +0.007 ``htrans[1]``
slow    ahb    clock to output, max  34     1.837      1.846       +0.008           +0.011 ``hrdata[31]``
slow    ahb    clock to output, min  34     1.137      1.143       +0.007           +0.008 ``hrdata[1]``
slow    irq    clock to output, max  1      1.234      1.243       +0.010           +0.010 ``irq``
slow    irq    clock to output, min  1      1.093      1.101       +0.007           +0.007 ``irq``
typ     adc    setup                 37     -0.246     -0.251      -0.005           -0.006 ``adc_data[13]``
typ     adc    hold                  37     0.815      0.821       +0.006           +0.006 ``adc_data[25]``
typ     map    setup                 1      1.314      1.308       -0.006           -0.006 ``map_ready``
typ     map    hold                  1      0.745      0.751       +0.006           +0.006 ``map_ready``
typ     map    clock to output, max  34     1.563      1.570       +0.008           +0.008 ``map_data[1]``
typ     map    clock to output, min  34     1.303      1.306       +0.004           +0.005 ``map_data[20]``
typ     ahb    setup                 56     1.585      1.581       -0.004           -0.005 ``haddr[2]``
typ     ahb    hold                  56     0.232      0.237       +0.006           +0.006 ``hwdata[31]``
typ     ahb    clock to output, max  34     1.113      1.122       +0.008           +0.008 ``hreadyout``
typ     ahb    clock to output, min  34     0.712      0.718       +0.006           +0.007 ``hrdata[0]``
typ     irq    clock to output, max  1      0.771      0.779       +0.007           +0.007 ``irq``
typ     irq    clock to output, min  1      0.688      0.694       +0.006           +0.006 ``irq``
fast    adc    setup                 37     -0.081     -0.086      -0.005           -0.006 ``adc_data[1]``
fast    adc    hold                  37     0.570      0.575       +0.006           +0.006 ``adc_data[13]``
fast    map    setup                 1      0.892      0.887       -0.005           -0.005 ``map_ready``
fast    map    hold                  1      0.533      0.538       +0.006           +0.006 ``map_ready``
fast    map    clock to output, max  34     1.042      1.048       +0.006           +0.007 ``map_valid``
fast    map    clock to output, min  34     0.873      0.878       +0.005           +0.005 ``map_valid``
fast    ahb    setup                 56     1.120      1.116       -0.004           -0.005 ``haddr[2]``
fast    ahb    hold                  56     0.177      0.183       +0.006           +0.006 ``haddr[5]``
fast    ahb    clock to output, max  34     0.713      0.720       +0.007           +0.007 ``hreadyout``
fast    ahb    clock to output, min  34     0.469      0.474       +0.005           +0.006 ``hrdata[1]``
fast    irq    clock to output, max  1      0.512      0.518       +0.006           +0.006 ``irq``
fast    irq    clock to output, min  1      0.455      0.460       +0.005           +0.005 ``irq``
======  =====  ====================  =====  =========  ==========  ===============  ==========================

Mitigation revision, after:

======  =====  ====================  =====  =========  ==========  ===============  ==========================
corner  group  figure                ports  flat (ns)  model (ns)  worst diff (ns)  largest port diff (ns)
======  =====  ====================  =====  =========  ==========  ===============  ==========================
slow    adc    setup                 37     -0.487     -0.491      -0.005           -0.005 ``adc_channel[1]``
slow    adc    hold                  37     1.208      1.213       +0.005           +0.005 ``adc_data[12]``
slow    map    setup                 1      1.878      1.878       -0.000           -0.000 ``map_ready``
slow    map    hold                  1      1.163      1.168       +0.005           +0.005 ``map_ready``
slow    map    clock to output, max  34     2.442      2.450       +0.007           +0.008 ``map_valid``
slow    map    clock to output, min  34     2.019      2.023       +0.005           +0.005 ``map_data[31]``
slow    ahb    setup                 56     2.732      2.729       -0.003           -0.007 ``haddr[8]``
slow    ahb    hold                  56     0.346      0.352       +0.006           +0.007 ``haddr[12]``
slow    ahb    clock to output, max  34     2.019      2.029       +0.010           +0.011 ``hrdata[0]``
slow    ahb    clock to output, min  34     1.165      1.172       +0.007           +0.008 ``hrdata[2]``
slow    irq    clock to output, max  1      1.313      1.323       +0.010           +0.010 ``irq``
slow    irq    clock to output, min  1      1.161      1.169       +0.007           +0.007 ``irq``
typ     adc    setup                 37     -0.221     -0.225      -0.004           -0.004 ``adc_channel[1]``
typ     adc    hold                  37     0.803      0.807       +0.004           +0.005 ``adc_data[11]``
typ     map    setup                 1      1.125      1.123       -0.002           -0.002 ``map_ready``
typ     map    hold                  1      0.769      0.774       +0.005           +0.005 ``map_ready``
typ     map    clock to output, max  34     1.537      1.543       +0.006           +0.006 ``map_data[0]``
typ     map    clock to output, min  34     1.282      1.286       +0.004           +0.004 ``map_data[0]``
typ     ahb    setup                 56     1.786      1.783       -0.003           +0.005 ``haddr[8]``
typ     ahb    hold                  56     0.245      0.251       +0.006           +0.006 ``htrans[1]``
typ     ahb    clock to output, max  34     1.216      1.224       +0.008           +0.008 ``hrdata[17]``
typ     ahb    clock to output, min  34     0.725      0.731       +0.006           +0.007 ``hrdata[1]``
typ     irq    clock to output, max  1      0.812      0.820       +0.008           +0.008 ``irq``
typ     irq    clock to output, min  1      0.721      0.727       +0.006           +0.006 ``irq``
fast    adc    setup                 37     -0.082     -0.085      -0.004           -0.004 ``adc_channel[1]``
fast    adc    hold                  37     0.576      0.580       +0.004           +0.004 ``adc_channel[1]``
fast    map    setup                 1      0.778      0.776       -0.002           -0.002 ``map_ready``
fast    map    hold                  1      0.547      0.551       +0.004           +0.004 ``map_ready``
fast    map    clock to output, max  34     1.028      1.033       +0.005           +0.005 ``map_data[0]``
fast    map    clock to output, min  34     0.863      0.865       +0.003           +0.003 ``map_data[0]``
fast    ahb    setup                 56     1.256      1.254       -0.003           -0.005 ``hwdata[8]``
fast    ahb    hold                  56     0.189      0.194       +0.005           +0.006 ``hsel``
fast    ahb    clock to output, max  34     0.775      0.781       +0.006           +0.007 ``hrdata[13]``
fast    ahb    clock to output, min  34     0.476      0.481       +0.005           +0.006 ``hrdata[1]``
fast    irq    clock to output, max  1      0.533      0.539       +0.006           +0.006 ``irq``
fast    irq    clock to output, min  1      0.472      0.478       +0.005           +0.005 ``irq``
======  =====  ====================  =====  =========  ==========  ===============  ==========================

The most pessimistic port is +0.0106 ns (base) and +0.0107 ns (mitigation),
the most optimistic +0.0077 and +0.0078 ns, all at clock-to-output or at
``haddr[8]``. Before, the base revision passed the old bound with +0.1103 ns,
and the mitigation revision failed it:

.. code-block:: text

   FAIL slow: haddr[2] setup model 1.7032 flat 1.5825 ns, difference +0.1207, pessimistic beyond 0.120 ns

The damaged model still fails at the new bound:

.. code-block:: text

   FAIL slow: adc_data[0] setup model -0.0895 flat -0.5836 ns, difference +0.4941, pessimistic beyond 0.060 ns
   model-compare-damaged: the damaged model failed as it must

Abstract trial
--------------

The trial and its cover check passed 33 and 7 items in both revisions, with
the figures of release 1.3's record (58 full straps from x 24.80 um, 435 and
422 TopVia2 to the VDD and VSS pins, 185 routed trial nets). ``make
abstract-trial-strap`` writes a copy of the abstract without its TopMetal1
strap of largest x (``flow/abstract_remove_strap.py``, into the build folder)
and passes only when the trial then fails the strap count and no other item.
The last strap keeps the pitch of the others, so only the count can see it.
In both revisions:

.. code-block:: text

   abstract_remove_strap: VDD strap at x 2177.80 to 2181.00 um taken out (3 rectangles on TopMetal1), 57 full straps left
   FAIL supply straps: 57 full straps from x 24.80 um, alternating; expected 58 from 24.80 um, 37.80 um apart, VDD and VSS alternating
   abstract-trial: 32 passed, 1 failed
   abstract-trial-strap: the strap count failed, and no other item

Open
----

- ``make abstract-trial-bad`` fails. Its hand-written abstract in tests/cases
  keeps release 1.2's outline (2,223.36 x 1,489.32 um), so the size item
  fails, and the cover session stops on the outline before it writes any item,
  so the expected ``FAIL cover TopMetal1`` line is missing. The case needs
  release 1.3's outline. It was not changed here.
- 69 of the 77 outputs are read inside the block behind their port buffers.
  The models hold the outputs to 0.1 pF instead, and loads up to that limit
  move the flat setup requirements by up to 0.009 ns, which the models do not
  show.
- ``make handoff`` was not run, because this build folder holds no full
  sign-off run. ``tests/test_handoff.py`` runs ``flow/handoff.py`` on stand-in
  views and a stand-in report. The density of the GDS was not run again.
- The shift mode, the scan ports, ``rst_n`` and the inputs bounded by
  ``set_max_delay`` were not compared. The models were not read by a chip-level
  run.
