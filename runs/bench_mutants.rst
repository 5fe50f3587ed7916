Bench, mutants and coverage
===========================

The first sign-off mutant run on the bench of commit bce04be caught 22 of the
30 mutants drawn over all modules, under the 85% bar, and 16 of 20 in control
logic. Each survivor was read against the specification.

Five were gaps in the bench. A core reset synchronizer stuck on released the
reset one edge early, and the memory test's counters could run a cycle long,
but the specification gave only bounds for both. It now gives the exact
cycle at which the first beat is accepted after a core reset (the 515th edge)
and the exact test length (5,642 edges), and the bench checks them. A clear
toggle that never returns and a ring reset that clears the sticky bits are
now caught by repeated clears and a ring reset after an odd number of them.
A frame-counter bit that matters only for windows of 64 frames or more is
caught by a run at ``m = 3`` with uneven frame lengths, since at full rate the
mutant restores the right value at every frame start.

After these tests (commit e8e5809) the sign-off run caught 26 of 30 and 17 of
20. Coverage was 99.1% of lines and 98.6% of branches.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason it is not caught
   * - ``queue_overflow`` sticky logic in ``gusty_ceq``
     - The engine queue cannot overflow on any stream the specification allows, so the bit never sets.
   * - Collar ``fail`` never reset; first stage of the ``bist_mode`` synchronizer never reset; lane ``beat_s4`` never reset
     - Each is overwritten in the first clock of any reset, which lasts at least four, before it is used.
   * - Functional applied-table read enable during the memory test
     - The memory test owns the macro then, and the read data reaches no output.
   * - Memory test sets ``BIST_EN`` one cycle early
     - Every functional enable is already held low by the test in that cycle, so no macro pin differs.
   * - Crossing ``capture`` stuck at 1 for ``LOOP.m``
     - The set is taken three core cycles early, which the specification's 1 us freedom covers, except for a write of ``m`` and a delay inside one 25 ns handshake window that the ports cannot aim at.

Not covered: the engine's saturation paths for ``|w|`` of 8192 and more and
``|T|^2`` above 2^30, which need hundreds of frames at low gain; the
memory-test controller's idle state with ``bist_mode`` low, where its clock is
gated off; a ``bist_mode`` pulse of two cycles; a collar's fail flag, which
needs a faulty macro; the reset synchronizers' ``test_mode`` bypass.
