Current density and routed utilization of the slice
===================================================

These are the first figures from the routed slice, ``build/vcat_slice/final.def``. The currents
come from the IR check of a whole sign-off run of ``vcat_slice``, and the utilization from the
floorplan check on the same database.

Current density
---------------

Sign-off's IR check solves each supply net at the workload's power and writes the current of every
segment of the grid to ``build/signoff/vcat_slice/ir/NET.current.csv``. The solver's logs give
107 mW for the slice at the typical corner and these drops:

.. code-block:: text

   Net              : VDD
   Total power      : 1.07e-01 W
   Worstcase IR drop: 6.13e-04 V
   Percentage drop  : 0.05 %
   Maximum current    : 6.97e-05 A
   Number of resistors: 663038

   Net              : VSS
   Worstcase IR drop: 5.01e-04 V
   Percentage drop  : 0.04 %
   Maximum current    : 7.58e-05 A
   Number of resistors: 648987

The files give only the two end points of a segment and its current, so
``scripts/check_current_density`` takes the width from the layout. It reads the supply wires, vias
and pins of the DEF and the supply pins of every placed cell and macro from their LEF, and finds
the shapes under both ends of each segment. A segment inside one shape gets that shape's width
across its direction, and a segment whose ends lie in two touching shapes (3.6% of them) gets the
narrowest side of any shape at either end. The solver merges
nodes closer than its node pitch, so a via's current is given to the nearest via of the net and
divided over all of its cuts. Wires are held to the technology LEF's DCCURRENTDENSITY in mA per um
of width, and cuts in mA per cut.

.. code-block:: text

   DENSITY vcat_slice VDD PASS worst 0.151 of the limit, Metal1 (2854.140, 601.650) (2854.380, 601.020): 0.03925 mA over 0.26 um, limit 1 mA/um (624329 wire segments, 22355 across shapes, 37054 vias)
   DENSITY vcat_slice VSS PASS worst 0.166 of the limit, Metal1 (2822.660, 604.800) (2822.685, 605.070): 0.04319 mA over 0.26 um, limit 1 mA/um (610061 wire segments, 21843 across shapes, 37114 vias)
   DENSITIES vcat_slice: PASS

.. list-table:: Worst share of the limit by layer
   :header-rows: 1

   * - layer
     - limit
     - VDD
     - VSS
   * - Metal1, cell pins
     - 1 mA/um
     - 0.151
     - 0.166
   * - Metal1, rails (0.44 um)
     - 1 mA/um
     - 0.104
     - 0.098
   * - Via1 to Via4
     - 0.4 mA per cut
     - 0.013
     - 0.011
   * - Metal4
     - 2 mA/um
     - 0.010
     - 0.009
   * - Metal5
     - 2 mA/um
     - 0.012
     - 0.009
   * - TopVia1
     - 1.4 mA per cut
     - 0.012
     - 0.010
   * - TopMetal1
     - 15 mA/um
     - 0.000
     - 0.000

The worst segments are the 0.26 um fingers of single cells' supply pins, and the worst rail
segment carries 46 uA. TopMetal1 carries no current because the IR check feeds each net over its
TopMetal1 pins, which are the straps themselves. The current enters through TopVia1. If the cut
limits were read as mA per um2 of cut instead, Via1 to Via4 (0.19 um cuts) would come to 0.36 of
the limit and TopVia1 to 0.07, so the slice passes either way.

We saw the check fail on real data too. With every VDD current scaled by ten, it printed 18 FAIL
lines, all on Metal1, and exited 1. ``scripts/check_current_density_test`` passes its small good
case and fails the over-limit segment, the unknown layer, the unparsed line and the missing folder,
each for its own reason.

What is not checked yet:

* The top has no whole sign-off run, so ``build/signoff/vcat_sink/ir`` does not exist and
  ``make current-density`` fails on it.
* The currents are the workload's average at the typical corner, as sign-off computes them. No
  other activity or corner was run.

Routed utilization
------------------

The floorplan check now also reads the routed slice (``scripts/check_floorplan vcat_slice routed``
reads ``final.def``, or ``route.def`` while there is no final database). It counts every standard
cell except fill, decap and taps, so the scan flip-flops, the clock tree, hold and repair buffers
and any antenna diode count, and adds the macros. The slice has no antenna diode, and the top has
1,705.

.. list-table:: Slice utilization, core 4,969,600 um2
   :header-rows: 1

   * - stage
     - cells
     - cell area
     - macro area
     - utilization
   * - placed (``place.def``)
     - 95,102
     - 2,130,889 um2
     - 891,400 um2
     - 60.8%
   * - routed (``final.def``)
     - 105,399
     - 2,227,131 um2
     - 891,400 um2
     - 62.8%

.. code-block:: text

   CHECK vcat_slice utilization PASS placed 60.8%, target 64% (cells 2130889 um2, macros 891400 um2, core 4969600 um2)
   CHECK vcat_slice utilization PASS routed 62.8%, target 64% (cells 2227131 um2, macros 891400 um2, core 4969600 um2)

Both lie within the check's bounds of 58% to 70%. The clock tree, hold fixing and routing added
10,297 cells (8,756 inverters, 1,102 buffers and 262 delay cells) and 96,242 um2, which is 4.5% of
the placed cell area. The outline allows 15% over the scan netlist's 1,990,273 um2 for the tree,
hold and repair cells, and the routed slice takes 11.9%, so it lands 1.2 points under the 64%
target. The outline still follows the netlist and is fixed at
RTL freeze from the routed figure. Every other floorplan and scan item passes on the routed slice
and on the routed top as well.
