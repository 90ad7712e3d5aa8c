Run b01: tests of the receive lane's lock logic
===============================================

A second mutant draw on release 1.1's bench (``--seed 2``) left ten
survivors, six of them in the receive lane's lock and scrambler-state logic.
Release 1.3's bench adds one run, ``limits``, written from the
specification's Lock, Payload slots, Alignment and Unstripe and crossbar
sections and from the interface's register port, as a patch on the release
1.1 bench (``eco/release_1_3/tb.patch``). The bench README lists its cases
and the rule that each one tests. Every earlier case, check and assertion
stays, and the bench has twelve runs.

A failing case
--------------

The case with one receive lane 63 words behind the others failed on the
release 1.1 RTL (output folder ``build/tb13/bench``):

.. code-block:: text

   M = 6: receive lane 0 trails the others by 63 words
   BENCH FAIL at 40188.261 ns: transmit lane 5: link status 0 in a metaframe that carried payload
   BENCH FAIL at 40778.300 ns: register 0x100 reads 00060c0c, expected 00060c09 under mask ffffffff
   BENCH FAIL: 9 checks failed in limits

The specification raises the alignment error only for a write 64 rows ahead
of the read row, so this is a fault of the RTL, which releases 1.0 to 1.2
carry. Release 1.3 fixes it (run f01). The case stays in the bench, and
``make limits-case`` runs it on the release 1.1 RTL, where it must fail at
its checks, and on release 1.3's, where it must pass. Given release 1.3's RTL
in both places, the target failed, as it must.

A first version drew the trailing lane from 0 to 10. With the lane forced in
turn, lanes 0 to 5 failed on the release 1.1 RTL and lanes 6 to 10 passed, so
that version would have caught the fault only about half the time. The run
now draws from lanes 0 to 5.

Mutant draws
------------

Each draw ran with ``signoff run signoff/kufstein_gbx_1_3.toml --only
mutants`` (with ``--seed``), first on the bench as first written and again on
the final bench (output folders ``build/tb13/mutants*``). The bars are 26 of
30 and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Draw
     - First bench
     - Final bench
     - Survivors on the final bench
   * - sign-off
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 10, 15, 95
   * - seed 2
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 2
   * - seed 3
     - 28 of 30, 16 of 20
     - 29 of 30, 18 of 20
     - 24, 102, 109
   * - seed 4
     - 25 of 30, 17 of 20
     - 26 of 30, 18 of 20
     - 1, 11, 13, 26, 93, 96

On the first bench, seed 4 missed the bar with 25 of 30. Five survivors got a
new test or check: a transmit word seen at a falling edge must still stand
late in the low phase (seed 3, mutant 13, an inverted transmit clock gate),
new settings written without a restart must leave the applied settings and
the link as they are (seed 3, 97), the longest metaframes at M = 7 (seed 3,
105, and seed 4, 19), and two bad scrambler states just after a new lock
(seed 4, 100). Release 1.1's seed-2 survivors in the lock logic are all
caught. The survivors left are answered by written arguments in the bench
README. None of them is a proof, and mutant 1 of seed 4, which only
stretches the restart's clear, has no test.

Coverage on the final bench is 99.7% of lines and 99.3% of branches. The
twelve runs simulate 544 us together and took 14 to 17 s, 8 to 11 s of it in
``limits``, against a bar of 40 s.

Model
-----

The reference model loaded the scrambler state from every scrambler-state
word. The specification's Lock section has a locked lane that already holds
a state keep it and count a mismatch. Release 1.3's model patch does so, and
four tests written from that section (``model/test_lock.py``) pass on it, two
of which fail on the release 1.1 model. All 99 model tests pass.
