Antenna at a slice input of the top
===================================

The whole sign-off run of the top on the build of commit b53f22c failed its antenna check on one
net::

  FAIL  antenna      0 of 1 items passed, 248 s
          fail nets: 1 nets break an antenna rule: u_in_station0.main_beat[10] on Metal4 at
          u_slice0/al_data[10] (ratio 289.46, at most 200.00)

The net runs from the west station of slice 0 to the slice's ``al_data[10]`` pin and also feeds a
gate of the station itself (``_19648_/B``, a ``sg13g2_nand2_1``). The global route stage gave a
diode to every slice input and to every gate that a slice output drives, but not to the other
gates on a net that enters a slice, and the router's own check, which cannot see the slice's view,
passed it.

Fix
---

``flow/groute.tcl`` now also puts a diode beside each gate on a net that enters a slice. The top
then holds 3,640 diodes. The top was rebuilt from its global route stage in a copy of the same
build, and sign-off's antenna, routing, slack and electrical checks were run on it (``signoff run
signoff/vcat_sink.toml --only antenna,routing,slack,electrical -j 4``)::

  PASS  antenna      1 of 1 items passed, 29 s
  PASS  routing      6 of 6 items passed, 185 s
  PASS  electrical   28 of 28 items passed, 186 s
  PASS  slack        69 of 69 items passed, 187 s
  figures: wire_length_um=3.9724e+06 period_ns=7.843 setup_slack_ns=0.032527 hold_slack_ns=0.23929

.. list-table::
   :header-rows: 1

   * - figure
     - b53f22c
     - with the diodes
   * - antenna nets over their ratio
     - 1
     - 0
   * - setup slack, sign-off, slow corner (worst mode)
     - see the whole run
     - +0.033 ns
   * - flow's setup and hold at ``eco_scan``, ``func``
     - +0.39 ns, +0.25 ns (the same scripts on the 696f6d1 slice)
     - +0.21 ns, +0.25 ns

Not run on the rebuilt top: its whole sign-off run (DRC, LVS, power, IR drop, mutants, bench,
gate simulation), flat timing, the budgets check and the current density. The setup slack of
+0.033 ns is thin; the next whole run will show whether the diodes' load needs a repair margin at
the slice inputs.
