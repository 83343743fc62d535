Coverage of the RTL by the bench
================================

Sign-off's coverage check runs the twelve bench runs on the RTL and counts the lines and the
branches they reach (``signoff run signoff/vcat_sink.toml --only coverage``, and the same for
``vcat_slice``). The bar is 90% of each. The first measurement, with the bench as it stood before
the mutant work, already passed at both levels. It left one piece of reachable logic and two
saturating counters unreached, one of them at the top only.

.. list-table:: Coverage over all twelve runs
   :header-rows: 1

   * - level
     - lines, before
     - lines, after
     - branches, before
     - branches, after
   * - ``vcat_sink``
     - 99.75 % (1,612 of 1,616)
     - 100 % (1,616 of 1,616)
     - 99.52 % (620 of 623)
     - 99.68 % (621 of 623) without exclusions
   * - ``vcat_slice``
     - 99.69 % (1,265 of 1,269)
     - 100 % (1,269 of 1,269)
     - 99.58 % (469 of 471)
     - 99.79 % (470 of 471) without exclusions

The figures after are with the shortened runs, the new tests of ``runs/mutants.rst`` and the
test below. Both levels count 26 points in constant functions or in code that parameters switch
off, which the check leaves out.

Enable during a page switch
---------------------------

``coverage/uncovered.txt`` listed the rescan of ``stage_write`` at both levels::

  rtl/stage_write.sv:465  stage_write  elsif  end else if (switching && (|enable_rise)) begin

A slice that counts its open sets for a switch starts the count again when a group is enabled in
the meantime, because the enable forgets that group's open sets. No run wrote ``GROUP_EN`` in
that window. The ``lcas`` run now polls ``LCAS_STATUS`` until the second multiframe pulse after
arming, at which slice 3, which takes no beat through the switch, starts its switch, and then
enables group 51 of slice 3. The switch must still end in time with the right ``DISCARD_COUNT``,
and slice 3's traffic after it must follow the new page. The branch and its four lines are now
reached at both levels.

Exclusions
----------

The two branches left are the saturation of 16-bit and 32-bit counters. They stand as
``[[coverage.exclude]]`` entries under ``# COVERAGE`` at the end of ``signoff/vcat_sink.toml`` and
``signoff/vcat_slice.toml``. Each entry matches two points, and with them both levels reach 100% of
lines and branches: 1,614 lines and 619 branches at the top, 1,269 lines and 469 branches in the
slice. The top's check reads::

  PASS  coverage     5 of 5 items passed, 284 s
        note: 2 of 802 points left out, in bist_seq: BIST_CYCLES saturates only in a run of ...
        note: 2 of 802 points left out, in stage_write: DISCARD_COUNT saturates only after ...

.. list-table::
   :header-rows: 1

   * - place
     - level
     - reason
   * - ``bist_seq``, ``BIST_CYCLES`` at 0xFFFF
     - top
     - a run of 65,535 cycles needs the deframers to hold ready low for about 59,000 cycles of the
       quiesce, over 0.4 ms of simulated time
   * - ``stage_write``, ``DISCARD_COUNT`` at 0xFFFF_FFFF
     - both
     - 2\ :sup:`32` discarded sets, which no simulation reaches

Not measured
------------

Coverage is measured on the RTL only. Toggle coverage does not apply, since the design has no
emitted Verilog.
