Timing models against the flat netlist
======================================

The Liberty model of the radar cube engine (``build/rce-VARIANT/views/rce_slow.lib``
and ``rce_fast.lib``) was compared with the routed netlist it was written from,
timed flat with its SPEF, in both revisions. ``make model-compare`` runs four
sessions per revision, the flat netlist and the model at the slow and at the
fast corner, each with that corner's cell and memory Liberty alone, as
``flow/libraries.tcl`` and ``flow/corners.tcl`` choose them. The model is timed
through a one-cell top (``rce_top``, written by ``flow/model_wrapper.py`` into
the build folder) with the block's own port names, so the constraints apply
unchanged. Both views read ``constraints/rce_func.sdc`` with the clock tree
marked as built, and each session stops unless ``clk`` and ``hclk`` are
propagated. The source SDC was used, not the written ``views/rce_func.sdc``,
because the written file names a reference register for the port budgets
that does not exist at the one-cell top, and it names the slow corner's
register at the fast corner as well.

Figures
-------

The port budgets count from the mean clock arrival at the port registers
(``-reference_pin``), which the flat view has and the model view does not. Each
input figure is therefore taken at the pin, relative to the clock edge at the
clock port: the setup requirement is the capture edge less the pin's arrival
and the setup slack, and the hold requirement is the pin's arrival less the
hold slack. The pin's arrival holds the input delay, the reference latency in
the flat view and the driving cell's delay. Clock-to-output is the arrival at
the output, launch edge at 0. Only ends captured by the port's own clock are
counted, recovery and removal included (``hresetn``), and ends under
``set_max_delay`` are left out, because the model holds no exception. Both
requirements include the clock uncertainty of the SDC (0.3 and 0.4 ns setup,
0.05 ns hold). The top's reports apply it at the model's checks, and the
inputs agree within a few picoseconds, so the model leaves it out of its
arcs. The model's early and late clock-to-output arcs differ by about 1 ps,
so its delay arcs carry no OCV derate, and the top's 5% derate falls on them
once, as on the flat path. The check arcs agree with the flat view's derated
paths, so the derate is inside them, which was inferred from the figures and
not read from the model writer. The clock's own driving cell adds its delay
(30 to 50 ps at slow) at the top in both views, as the model was written
without it. In a trial of the base revision at slow without any driving
cell in either view, the differences at ``hwrite`` and ``map_ready`` stayed at
44 and 21 ps, and that at ``haddr[2]`` rose from 11 to 31 ps.

The figures are from ``make model-compare`` at commit ``1c4afd1``, on the
views already in the build folder (``build/rce-base/views`` and
``build/rce-mitigation/views``). Each table gives the worst figure of each
group, its difference (model less flat) and the largest difference at any
single port. A positive difference
is pessimistic for every figure except clock-to-output min, where it is
optimistic. ``htrans[0]`` is unused in the design and has no check in either
view, which is listed and not counted as a figure.

Base revision:

======  =====  ====================  =====  =========  ==========  ===============  ==========================
corner  group  figure                ports  flat (ns)  model (ns)  worst diff (ns)  largest port diff (ns)
======  =====  ====================  =====  =========  ==========  ===============  ==========================
slow    adc    setup                 37     0.016      0.015       -0.001           -0.002 ``adc_data[15]``
slow    adc    hold                  37     0.958      0.960       +0.002           +0.002 ``adc_chirp_start``
slow    map    setup                 1      1.834      1.853       +0.019           +0.019 ``map_ready``
slow    map    hold                  1      0.939      0.940       +0.002           +0.002 ``map_ready``
slow    map    clock to output, max  34     2.261      2.264       +0.003           +0.004 ``map_valid``
slow    map    clock to output, min  34     1.902      1.903       +0.002           +0.002 ``map_data[14]``
slow    ahb    setup                 56     2.674      2.675       +0.001           +0.043 ``hwrite``
slow    ahb    hold                  56     0.066      0.070       +0.003           +0.004 ``hwdata[19]``
slow    ahb    clock to output, max  34     1.398      1.403       +0.005           +0.005 ``hrdata[6]``
slow    ahb    clock to output, min  34     0.877      0.880       +0.003           +0.003 ``hrdata[23]``
slow    irq    clock to output, max  1      1.055      1.060       +0.005           +0.005 ``irq``
slow    irq    clock to output, min  1      0.925      0.928       +0.003           +0.003 ``irq``
fast    adc    setup                 37     0.133      0.132       -0.001           -0.001 ``adc_data[14]``
fast    adc    hold                  37     0.471      0.472       +0.001           +0.001 ``adc_data[14]``
fast    map    setup                 1      0.901      0.906       +0.005           +0.005 ``map_ready``
fast    map    hold                  1      0.470      0.471       +0.001           +0.001 ``map_ready``
fast    map    clock to output, max  34     0.983      0.985       +0.002           +0.002 ``map_data[22]``
fast    map    clock to output, min  34     0.836      0.837       +0.001           +0.001 ``map_data[14]``
fast    ahb    setup                 56     1.307      1.309       +0.002           +0.011 ``haddr[2]``
fast    ahb    hold                  56     0.069      0.072       +0.002           +0.003 ``hready``
fast    ahb    clock to output, max  34     0.585      0.588       +0.003           +0.003 ``hrdata[11]``
fast    ahb    clock to output, min  34     0.371      0.373       +0.002           +0.002 ``hrdata[20]``
fast    irq    clock to output, max  1      0.443      0.446       +0.003           +0.003 ``irq``
fast    irq    clock to output, min  1      0.389      0.391       +0.002           +0.002 ``irq``
======  =====  ====================  =====  =========  ==========  ===============  ==========================

Mitigation revision:

======  =====  ====================  =====  =========  ==========  ===============  ==========================
corner  group  figure                ports  flat (ns)  model (ns)  worst diff (ns)  largest port diff (ns)
======  =====  ====================  =====  =========  ==========  ===============  ==========================
slow    adc    setup                 37     0.146      0.145       -0.001           -0.001 ``adc_data[1]``
slow    adc    hold                  37     0.795      0.795       +0.000           +0.001 ``adc_data[14]``
slow    map    setup                 1      1.751      1.761       +0.010           +0.010 ``map_ready``
slow    map    hold                  1      0.711      0.712       +0.001           +0.001 ``map_ready``
slow    map    clock to output, max  34     2.247      2.248       +0.002           +0.003 ``map_last``
slow    map    clock to output, min  34     1.819      1.820       +0.001           -0.001 ``map_data[4]``
slow    ahb    setup                 56     2.252      2.252       +0.001           +0.097 ``haddr[2]``
slow    ahb    hold                  56     0.057      0.059       +0.003           +0.004 ``hwdata[11]``
slow    ahb    clock to output, max  34     1.771      1.777       +0.006           +0.006 ``hrdata[7]``
slow    ahb    clock to output, min  34     0.913      0.917       +0.003           +0.004 ``hrdata[13]``
slow    irq    clock to output, max  1      1.052      1.057       +0.005           +0.005 ``irq``
slow    irq    clock to output, min  1      0.934      0.938       +0.004           +0.004 ``irq``
fast    adc    setup                 37     0.171      0.171       -0.000           -0.000 ``adc_chirp_start``
fast    adc    hold                  37     0.427      0.428       +0.000           +0.000 ``adc_channel[1]``
fast    map    setup                 1      0.858      0.862       +0.004           +0.004 ``map_ready``
fast    map    hold                  1      0.363      0.363       +0.000           +0.000 ``map_ready``
fast    map    clock to output, max  34     0.974      0.975       +0.001           +0.001 ``map_data[14]``
fast    map    clock to output, min  34     0.798      0.798       +0.000           -0.001 ``map_data[4]``
fast    ahb    setup                 56     1.139      1.139       -0.000           +0.031 ``haddr[2]``
fast    ahb    hold                  56     0.062      0.065       +0.003           +0.003 ``hready``
fast    ahb    clock to output, max  34     0.730      0.733       +0.003           +0.004 ``hrdata[7]``
fast    ahb    clock to output, min  34     0.385      0.387       +0.002           +0.003 ``hrdata[13]``
fast    irq    clock to output, max  1      0.444      0.447       +0.003           +0.003 ``irq``
fast    irq    clock to output, min  1      0.394      0.396       +0.002           +0.002 ``irq``
======  =====  ====================  =====  =========  ==========  ===============  ==========================

Differences
-----------

Of 652 figures in each revision, the model is optimistic by at most 4 ps
(clock-to-output min at ``hrdata``) and pessimistic by at most 43 ps in
the base revision and 97 ps in the mitigation revision. The large ones are
setup requirements of a few inputs that reach several registers through
decode logic: ``haddr[2]`` (mitigation, slow, 1.305 against 1.208 ns, with
the worst flat end at ``u_ahb.hrdata[3]``), ``hwrite`` (base, slow, 43 ps) and
``map_ready`` (19 ps). Every other figure agrees within 6 ps. No difference
comes from the causes checked in ``flow/timing_model.tcl``: each model
session read its own corner's libraries alone (its log), the driving cells
were left out, the SPEF was read, and the uncertainty is not in the arcs,
since all other inputs agree within a few picoseconds while the uncertainty
is 0.3 to 0.4 ns. The cause of the pessimism at those inputs was not found,
and ``flow/timing_model.tcl`` was left unchanged, so the views were not
rebuilt.

A later probe of ``haddr[2]`` in the mitigation revision at slow, on the views
of run ``release-1.0``, timed a rising and a falling input apart
(``report_checks -rise_from`` and ``-fall_from`` in both views). In the flat
netlist the two differ by 10 ps (slack 5.29 and 5.28 ns, both into
``u_ahb.hrdata``). In the model the falling input agrees with the flat view to
within 10 ps once the flat view's reference latency (0.503 ns) is taken out,
while the rising input's setup arc is about 100 ps larger. The pessimism
therefore lies in the model's rise constraint of that pin alone. Why the model
writer gave it that value was not found.

The limits derive from the largest differences of both revisions at both
corners, with about 20 ps of margin: the model may be at most 0.120 ns
pessimistic and at most 0.020 ns optimistic (``MODEL_PESSIMISM``,
``MODEL_OPTIMISM``). A difference beyond either limit, a port of the four
groups without a figure, a figure timed in one view only, an unreadable
figure or a failed session fails the target.

The check was seen to fail. ``make model-compare-damaged`` copies the slow
model with the setup arc of ``adc_data[0]`` moved by 0.5 ns
(``tests/cases/damage_model.py``), times it against the flat netlist and
passes only when the comparison fails on that port::

   FAIL slow: adc_data[0] setup model 0.3577 flat -0.1409 ns, difference +0.4986, pessimistic beyond 0.120 ns

Commands
--------

::

   make model-compare VARIANT=base
   make model-compare VARIANT=mitigation
   make model-compare-damaged VARIANT=base

The tables, per-port figures and logs are in ``build/rce-VARIANT/model_compare``
(``compare.txt``, ``compare.csv``, ``ports.csv``, and one CSV and log per view and
corner). The four sessions of one revision take about 5 s.

Not checked
-----------

The typical corner was not compared. Only the mission-mode SDC was used, so
the scan ports, ``rst_n`` and the scan mode's timing were not compared. Paths
from inputs into the other clock's registers, which the SDC bounds by
``set_max_delay``, are not in the tables, and the model holds no such
exception, so the SoC must constrain them again. Slew and capacitance limits
at the ports, and the model's tables away from the slews and loads that this
SDC gives, were not compared. The pessimism at ``haddr[2]``, ``hwrite`` and
``map_ready`` is unexplained.
