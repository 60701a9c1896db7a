Path groups of the two-lane layouts
===================================

The final layouts of run ``dual-pass-d`` (commit ``04bbbbf``, which release
2.0 rebuilt byte for byte) were timed by path group with ``make path-groups``
in both modes at the three corners, each mode and corner in a timer session of
its own with that corner's views and the layout's SPEF, as for release 1.3
(path groups record of release 1.3 for the groups' rules). The worst slack
over all groups of each session was set beside the figure of sign-off's report
of the same run (``PATH_GROUPS_SIGNOFF=build/signoff/rce-dual-*/report.json``).
This comparison had not been run on the two-lane layouts before.

.. code-block:: text

   make -j2 path-groups VARIANT=dual-base PATH_GROUPS_SIGNOFF=build/signoff/rce-dual-base/report.json
   make -j3 path-groups VARIANT=dual-mitigation PATH_GROUPS_SIGNOFF=build/signoff/rce-dual-mitigation/report.json

All 24 figures of each revision (setup and hold of two modes at three corners)
equal sign-off's to within 0.05 ps:

.. code-block:: text

   func_slow setup: 1.4529 ns, sign-off 1.452897 ns (setup_slack_func_slow_1p08V_125C_ns), difference +0.0 ps
   func_fast hold: 0.1204 ns, sign-off 0.120427 ns (hold_slack_func_fast_1p32V_m40C_ns), difference -0.0 ps
   func_slow setup: 1.3017 ns, sign-off 1.301670 ns (setup_slack_func_slow_1p08V_125C_ns), difference +0.0 ps
   func_fast hold: 0.1206 ns, sign-off 0.120572 ns (hold_slack_func_fast_1p32V_m40C_ns), difference +0.0 ps

The first two lines are the dual base, the last two the dual mitigation
revision. Worst slack by group in mission mode (ns):

.. list-table::
   :header-rows: 1

   * - group
     - setup, slow, dual base
     - setup, slow, dual mitigation
     - hold, fast, dual base
     - hold, fast, dual mitigation
   * - ``input``
     - +1.892
     - +1.694
     - +0.137
     - +0.126
   * - ``output``
     - +3.909
     - +3.404
     - +0.160
     - +0.167
   * - ``memory_read``
     - +1.596
     - +1.342
     - +1.399
     - +1.365
   * - ``memory_write``
     - +2.047
     - +1.511
     - +0.155
     - +0.269
   * - ``clock_gate``
     - +2.674
     - +2.950
     - +0.307
     - +0.377
   * - ``reg2reg``
     - +1.453
     - +1.302
     - +0.120
     - +0.121
   * - ``bus``
     - +8.993
     - +4.836
     - +0.137
     - +0.135
   * - ``other``
     - +8.806
     - +8.273
     -
     -

The limiting setup paths are in lane 0: from the twiddle sine register to the
butterfly's products (38 and 40 stages). The bank read paths keep 1.3 to
1.6 ns after the macro's clock-to-output, with the memories clocked about
0.63 ns before the registers. The worst hold paths are scan shifts between
neighbouring map buffer entries (0.120 / 0.121 ns at the fast corner).

Not checked: the groups were not compared one by one with sign-off, which
reports only the worst slack of each mode and corner.
