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
