Mutants of the first passing bench
==================================

The first run of the mutant check on the top's bench (``signoff run signoff/vcat_sink.toml --only
mutants``, 24 minutes on this machine) met both bars. Six mutants survived. Each needs a better
test; none has one yet.

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - why no run sees it
   * - all, 11
     - ``test_mode`` stuck at 0 in ``u_slice0.u_rst_sync``
     - every run keeps ``test_mode`` at 0 after the first 30 ns; no run shifts
   * - all, 16
     - first stage of status synchronizer 25 of ``apb_regs`` stuck at 0
     - that status bit is never read as 1 by a run
   * - all, 18
     - one clock-gate enable of a band-plane entry stuck at 1
     - an extra write of a free entry is overwritten before it is read
   * - all, 19
     - the front-end terms of ``slice_idle`` stuck at 1 in slice 1
     - the BIST run waits on the other idle terms and the east buffers as well
   * - control, 91
     - one plane entry's write select stuck at 1
     - as draw 18, for an entry that no group of the runs uses
   * - control, 106
     - the multiframe-seen flag of slice 2 inverted on arming
     - slice 2 always has traffic at the switch, so the idle rule never decides

The slice's own draw, run through the same twelve runs with the slice as ``dut.u_slice0`` to
``u_slice3`` (``signoff run signoff/vcat_slice.toml --only mutants``, 9.5 minutes), caught 25 of 30
over all its modules, one short of the bar of 26, and 17 of 20 in control logic, which meets its
bar. A first try with the workload run alone caught 18 and 12. The survivors:

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - why no run sees it
   * - all, 0; control, 100
     - a row enable of the arrival counts of one group and slot stuck or inverted
     - groups 58 and 67 carry no traffic in any run, so an extra write of their rows is never read
   * - all, 11
     - the order table's BIST clock inverted
     - the March run still passes when that macro samples on the other edge
   * - all, 13
     - the front-end term of ``slice_idle`` stuck at 0
     - BIST also waits on the east buffers, which empty later
   * - all, 21; control, 95
     - ``rs_tile_index`` and ``scan_done`` without reset
     - both are loaded before they are used after every reset of the runs
   * - all, 26
     - the member-state clock enable of member 143 inverted
     - member 143's state is rewritten before it is read in every run
   * - control, 91
     - the order table's port B read enable held on during a write
     - a read with a write on the same port returns the written word, which nobody reads
