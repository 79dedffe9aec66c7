Landing check time
==================

The landing check (``make ci`` through ``.ci/run``) aims at 20 minutes. From
a clean clone of commit ``f24ee63`` with an empty home folder, pinned to eight
CPUs, it passed in 26.5 minutes (1,590 s). Every step ran after the one before
it, and the function checks took 83% of that time:

==========================================================  ===========  =============
Step                                                        Serial, 8    Groups
==========================================================  ===========  =============
top: lock, design, bench, coverage, mutants                 979 s        937 s (6 CPUs)
lane: lock, design, bench                                   333 s        389 s (1 CPU)
lane synthesis to global placement                          10 s         15 s (1 CPU)
lane equivalence                                            108 s        225 s
lane early sign-off                                         34 s         97 s
lane floorplan and scan check, scan shift                   2 s          2 s
lane clock tree to views, for the top's synthesis           47 s         85 s
top synthesis and equivalence                               5 s          6 s
top early sign-off                                          33 s         99 s
four-state reset check, BIST with faults                    15 s         23 s
strict antenna check's own test                             24 s         (left out)
whole landing check                                         1,590 s      939 s
==========================================================  ===========  =============

The second column is the run above (8 threads, every step in turn). The third
is the new ``ci.mk`` on the same commit, where three groups run side by
side, each pinned to its own CPUs of the range in ``CPUS``: the top's function
checks on six, the lane's bench on one, and the flow with the own checks on
the last, step by step. The flow's steps add up to 552 s there, so the
landing check's time is the top's function checks alone.

Inside those checks the mutant check sets the time. Its proof set-up (about
5 minutes) and the compile of the mutated bench (4 to 6 minutes) each run as
a single job, and only the runs of the bench for the 52 mutants and the proofs
after them spread over the CPUs. Each compile of the bench waits about 5
minutes on the one C++ file of the testbench's own code, which is also why the
lane's bench gains nothing from more than one CPU. A longer testbench will
add to the first group in the same measure, while the other two have about 6
minutes in hand.

A trial with five CPUs for the top's function checks and two for the flow
took 1,184 s, because the mutant runs slowed more than the flow gained, so
the split moved to six, one and one. The strict antenna check's own test,
which checks the check and not the design, has left the landing check and is
repeated by ``make antenna-self-test`` (``antenna-self-test.rst``).

The same landing check from a clean clone of commit ``8ca812f``, which
commits this split, passed in 1,205 s (20.1 minutes) on CPUs 7 to 14 with
an empty home folder. The machine was then busy with other builds, one of
them pinned to CPUs 0 to 7 for the last eight minutes, and the jobs that run
alone were slower: the mutated bench compiled in 6.8 minutes against 4.4, and the
top's function checks took 1,202 s against 937. The lane's bench ended after
555 s and the flow after 714 s, so the other two groups
still ended well ahead. A first
try of that run, while another build ran pinned to the same eight CPUs, took
1,226 s.

What was not run: the split was timed on eight CPUs only, and the landing
check was not timed on the machine's other seven, nor on an idle machine.

One process for each test
-------------------------

The long pole was the compile of the testbench. Every test was a task called
from one initial block, and the simulator inlined them all into one function
of 13.8 MB of C++ (196,000 lines), which one compiler job took about six
minutes to build, once for the bench, once for coverage and once for the
mutants. Since ``2b32b69`` each test runs in a process of its own, started by
``run_test``, so the compiled tests are separate functions spread over the
compiler's jobs. A build of the mutated lane bench then took 2.3 minutes on
three CPUs, against about six on four, with the same checks and cycles in
every run.

==============================================  ============  ==========  ====================
Clean clone                                     CPUs          Time        Top's mutants check
==============================================  ============  ==========  ====================
``d4b9df7`` (before)                            8 to 14       1,997 s     about 16 minutes
``e0191cc`` (tests in processes)                0 to 7        406 s       404 s
``e95ff7a`` (release, with the new tests)       8 to 14       518 s       518 s
``3a419c9`` (records of release 1.0)            0 to 7        418 s       417 s
``221fc13`` (1.1 work, spare cells)             8 to 14       510 s       --
``d38c260`` (1.1 work, records)                 8 to 14       507 s       --
==============================================  ============  ==========  ====================

The three new trials ran ``.ci/run`` with an empty home folder, the one on
CPUs 8 to 14 with ``CPUS=8-14`` in its environment while the release
candidate's run held CPUs 0 to 7. In each the top's mutants check set the
time, and the lane's bench (1 CPU) ended after 250 s in the first and 279 s
in the second. The landing check is now well inside the
20 minutes aimed at. It was not timed on an idle machine.

The clean clone of ``221fc13``, with the spare cells, the IDCODE version
field and the stage in metal, ran ``make ci CPUS=8-14`` with an empty home
folder while a release candidate's sign-off held CPUs 0 to 7, and passed in
510 s (``ci: every check passed``); the split of its time was not read out.

The clean clone of ``d38c260`` ran ``.ci/run`` with ``CPUS=8-14`` and an
empty home folder while a trial layout held CPUs 0 to 7, and passed in 507 s
(``ci: every check passed``).

The clean clone of ``0baa26f``, with the records of candidate ``949fec1``,
ran ``.ci/run`` with ``CPUS=0-7`` and an empty home folder while a
rehearsal's sign-off held CPUs 8 to 14, and passed in 532 s (``ci: every
check passed``).

The clean clone of ``274448d``, release 1.1 (tag ``v1.1``), ran ``.ci/run``
with ``CPUS=8-14 THREADS=7`` and an empty home folder while the release run
held CPUs 0 to 7, and passed in 624 s (``ci: every check passed``).

The clean clone of ``e3df21e``, with the records of release 1.1, ran
``.ci/run`` with ``CPUS=0-7 THREADS=8`` and an empty home folder on an
otherwise idle machine, and passed in 513 s (``ci: every check passed``).

The clean clone of ``975a73d``, with the records of release 2.0's run, ran
``.ci/run`` with ``CPUS=8-14 THREADS=7`` and an empty home folder while the
rehearsals' top sign-offs shared those CPUs and a repeat of the release run
held CPUs 0 to 7, and passed in 2,014 s (``ci: every check passed``, the
period check first). The load average stood near 27 on 15 CPUs, which sets
the time; the commits after it add records and the README only.

The clean clone of ``b31b3df``, with 2.0.1's changes up to the lane's slew
bound and before the top's floorplan and ECO changes,
ran ``.ci/run`` with ``CPUS=8-14 THREADS=4`` and an empty home folder while a
sign-off run held CPUs 0 to 7, and passed in 694 s (``ci: every check
passed``, the lane configuration test among the flow's steps).

The clean clone of ``576d5b0``, the build of release 2.0.1, ran ``.ci/run``
with ``CPUS=8-14 THREADS=4`` and an empty home folder while its release run
held CPUs 0 to 7, and passed in 675 s (``ci: every check passed``).

The clean clone of ``c4d4f8b``, with release 2.0.1's records and README, ran
``.ci/run`` with ``CPUS=8-14 THREADS=4`` and an empty home folder while a
repeat of the release run held CPUs 0 to 7, and passed in 596 s (``ci: every
check passed``).
