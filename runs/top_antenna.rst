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

Attempt
-------

``flow/groute.tcl`` was made to put a diode beside each gate on a net that enters a slice. The top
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

The budgets check, run in the CI of that commit on a clean build, then found 74 slice pins over
their budgets against 5 without the extra diodes: the diodes load the station nets into the
slices, and ``al_data`` pins of every slice lost up to 0.15 ns of setup (``u_slice1`` ``al_data[19]``
0.152 ns over, ``u_slice0`` ``df_ready`` 0.186 ns over)::

  WORST func slow u_slice0 setup df_ready used 1.686 budget 1.500 margin -0.186
  BUDGETS FAIL: 74 pins over (pending)

So the rule was taken out again (commit after c20012e), and the antenna net stands in
``signoff/pending``. A diode for such a gate only where its wire to the slice is long, or a diode
placed at the gate's pin after detailed routing, are the next things to try; neither was run.

Cause and fix
-------------

Sign-off's antenna check is OpenROAD's ``check_antennas`` on the DEF that sign-off exports; the
layout tool's own check reads the slice pins' gate areas, which the abstract gives on their upper
layers only, as unseen below those layers, and so passed the net. The same OpenROAD check, run by
hand on the top's ``final.def`` of a rebuild of commit 6d1c9b5, found the same net and nothing
else. The net's route in that layout::

  u_slice0/al_data[10] (Metal3)  -> Metal3 39 um west -> Metal4 up and down
                                 -> Metal4 82 um south to y = 194 um -> Metal5 -> antenna_diode_11
  antenna_diode_11 at (258.24, 158.76) um, 213 um of Manhattan distance from the pin it was meant for

The diode of every slice input is placed beside the slice's edge, but rows stop short of a slice by
the strip gap (20 um), and the strip beside a slice is the fence of that slice's stations, which
the legalizer keeps every other cell out of. The diode, in no group, went to the nearest free row
outside the fence. In that layout 547 of the 1,707 diodes stood 30 um or more from every pin of
their net and 309 stood over 100 um away; each such diode drew its net's wire out to it and back,
which is what broke the ratio at the slice pin, and which also loaded the nets into the slices.

``flow/groute.tcl`` now puts each diode in the fence of the nearest cell on its net where that
fence lies within 60 um of the place meant for the diode, so that the legalizer keeps it there. In
the rebuild 1,526 of the 1,707 diodes joined a fence; 444 stand 30 um or more from every pin of their
net, 81 over 100 um. The same OpenROAD check on the new ``final.def`` found no violation, and
sign-off's antenna, routing, slack and electrical checks on that layout (``signoff run
signoff/vcat_sink.toml --only antenna,routing,slack,electrical -j 4``, with the scan-hold change
of ``flow/eco_scan.tcl`` in the same build) gave::

  FAIL  antenna      1 of 2 items passed, 34 s
          fail pending/*: nothing fails under the pending row vcat_sink:antenna: remove the row
  figures: wire_length_um=3.9543e+06 period_ns=7.843 setup_slack_ns=0.31715 hold_slack_ns=0.23981

with routing, slack and electrical passed. The antenna row is taken out of ``signoff/pending``.
``make check-budgets`` on the same build: ``u_slice0`` ``df_ready`` 0.047 ns over its setup budget
(0.096 ns before), and no hold miss left at the slices' scan inputs, after the change that
``doc/budgets.rst`` (Check against the top) describes.
