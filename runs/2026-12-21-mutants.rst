First mutant runs and the tests they called for
===============================================

We ran ``signoff run --only mutants`` at both levels once the testbench passed
(four threads each). Both passed their bars at the first try, and each left one
survivor, which got a better test.

.. list-table::
   :header-rows: 1

   * - level
     - survivor
     - why the bench missed it
     - new test
   * - ``bamberg_mxu``
     - ``mxu_drain_lane.sv:108``, digit 11 stuck at 0 in the search for the lowest nonzero base-4 digit, which sets the sticky bit of round to nearest even
     - a single product lands at bit 24 or above, so random sums seldom have small digits, and no case had its sticky bits in one low digit alone
     - run ``normalize``: every PE sees leading base-4 digits 0 to 18 in both signs and rounding modes (first try, which did not catch it), then nearest-even cases whose sticky bits lie in each single digit
   * - ``mxu_tile``
     - ``mxu_drain_lane.sv:121``, exact-zero flag stuck at 0
     - no product cancelled to zero after the accumulator exponent had risen, and at a low exponent the flag changes nothing
     - run ``first_update``: 72 products end every PE at S = 0 with a biased exponent of 22 to 30

Lines from the runs::

    PASS  mutants      2 of 2 items passed, 620 s
            note: survivor 16 (all): rtl/mxu_drain_lane.sv:108: ... digit_nonzero[11] stuck at 0
    PASS  mutants      2 of 2 items passed, 110 s
            note: survivor 21 (all): rtl/mxu_drain_lane.sv:121: g_lane[0].u_lane.stage_zero stuck at 0

After the new tests the tile's run left no survivor (87 s). The first version of
the ``normalize`` run drove every leading digit but did not catch the top's
survivor (629 s, the same survivor), because the mutant sits in the search for the
lowest nonzero digit, not the leading one. The run was then extended with
nearest-even cases in which the half bit is set, the kept mantissa is even and the
only sticky bits lie in one base-4 digit, for every digit below the half bit.

With the extended run the top's mutant check left no survivor (687 s, three
threads). The same result came from the CI run of a clean clone (595 s, four
threads).
