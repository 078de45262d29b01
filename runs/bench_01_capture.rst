Capture pulses at the cluster's ports
=====================================

A capture controller whose counting branch takes ``!armed`` in place of ``armed`` (``rtl/capture_controller.sv``, the
branch after the synchronised ``scan_en``) passed every CI test. It counts and opens its gate while it is not armed,
so pulses come without a shift, and it stays armed after a shift, so no pulse follows the fall of ``scan_en``. The
cluster's bench, which is locked, captures only after shifting and returns to functional operation through a reset,
so it judges no output of a capture. No RTL changed.

The test
--------

``tests/capture_tb.sv`` (``cgra_capture_tb``) watches group 0's pulses at ``ring_out``: the ring side runs on group
0's clock in test modes, and with ``ring_in_valid`` low its delay line only passes bytes on, so while the line holds
counting bytes every pulse moves ``ring_out`` one byte on. The checks and their grounds are in the specification,
Verification plan. It is configured as ``[[extra_bench]]`` in ``signoff/cluster.toml`` and
``signoff/cluster_repair.toml``, and ``make check-capture`` runs it in the simulator on both clusters' RTL. Its bad
case, ``tests/cases/capture/armed_inverted.patch``, is the fault above, applied to a copy by ``make test-checks``.

Runs
----

All on this machine, on the sources of the commit that adds this record; release 2.1.1's layouts were rebuilt by
``make`` beforehand, with releases 1.2's, 1.3's, 2.0's and 2.1's DEFs matching their checksums byte for byte.

``make check-capture``, both passing::

    build/checks/capture/cluster:        round 0: capture pulses 26.43 and 27.43 clk cycles after the fall of scan_en
                                         round 1: capture pulses 26.43 and 27.43 clk cycles after the fall of scan_en
                                         BENCH PASS
    build/checks/capture/cluster_repair: the same three lines

``make test-checks``, every check failing on its bad case, the new one among them::

    test-checks: capture fails on its bad case: where no capture pulse may come

The bad case's log::

    ERROR at 367.500 ns: ring_out moved 19 times after test mode was entered with scan_en low, where no capture pulse may come
    ERROR at 409.500 ns: ring_out moved 2 times while scan_en was high and no shift clock ran, where no capture pulse may come
    ERROR at 541.548 ns: round 0: 0 capture pulses reached group 0 after the fall of scan_en, expected 2
    ERROR at 715.596 ns: round 1: 0 capture pulses reached group 0 after the fall of scan_en, expected 2
    BENCH FAIL

The same fault planted in a copy of the project made sign-off's coverage check end in error on ``cgra_capture_tb``'s
run (``ring_out moved 19 times after test mode was entered``); its faults check does not count an error as a catch,
so the bad case stays with the project's own ``make test-checks``.

``signoff run signoff/cluster.toml --only lock,design,bench,coverage,mutants`` (``make ci-cluster-bench`` and
``ci-cluster-mutants`` together)::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        21 of 21 items passed
    PASS  coverage     3 of 3 items passed
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 100.0% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed
            all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
            control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

The survivors are 7, 21 and 110, as in release 2.1.1's sign-off. Two mutants of the capture logic are listed as
caught by ``cgra_capture_tb``: 12 (the ``scan_en`` synchroniser's reset inverted) and 98 (``last_count`` inverted).
The same check with the locked bench alone (a copy of ``signoff/cluster.toml`` without the extra bench, in the build
folder and not committed) also gives 28 of 30 and 19 of 20, with the same survivors: it sets 12 and 98 aside by rule,
without proof, as changing only scan mode, and draws others in their place. The notes of 90.0% count them as missed
by the locked bench. The fault of the first section is of that kind, which is why sign-off's own draws never showed
it.

``make ci-repair-bench`` (lock, design, bench, coverage and mutants of release 2.1.1's patched copy): every check
passing, with the same figures and notes (28 of 30 and 19 of 20, 90.0% and 90.0% by the own bench alone, survivors 7,
21 and 110).

``signoff run signoff/cluster.toml --only gatesim``: 24 of 24 items, all of them runs of the locked bench on the
synthesized and final netlists; sign-off does not run the extra bench at gate level.

``make ci`` in a fresh clone of commit 00158a7 with an empty HOME: 33 of 33 steps passed in 20 minutes 13 seconds,
among them ``ci-cluster-bench`` (lock, design, bench and coverage with the capture bench), ``ci-cluster-mutants``,
``ci-repair-bench``, ``check-capture`` and ``test-checks``.
