Mutant proofs of run 017
========================

The mutant check replaces a mutant that a proof shows to change no output, and sets aside one whose change stays
at a RAM's idle pins or in reads that no output uses. Run 017 left five survivors in the draw over all modules
(10, 12, 13, 14 and 24) and three in the control draw (91, 100 and 104). Its report lists them, but not whether
their proofs were decided or stopped. The verdicts below are read from the proof logs of run 017's mutant check
and of two repeats on commit 6a348cc, whose RTL, bench, cases and sign-off configuration are those of run 017.

Proof logs
----------

After the bench runs, the check gives each survivor two analyses in ABC. The first is an equivalence proof
(``dprove``) under ``prlimit --cpu=20``. The second is logged as ``spread`` (``pdr``) under ``prlimit --cpu=19``,
and it is the analysis that decided the equivalent mutants 6 and 30 and the set-aside mutant 9 of this draw. ABC
prints its verdict only at the end, so an empty log means that the CPU limit stopped the step. Sampled twice a
second, the undecided steps of the second repeat reached 19.5 to 19.9 s of CPU in the equivalence proof and 18.5
to 19.0 s in the spread analysis before they ended.

=======  ======  ===================================  ===================================  =====================
draw     mutant  equivalence proof                    spread analysis                      verdict
=======  ======  ===================================  ===================================  =====================
all      10      no verdict at the limit              output asserted in frame 2           undecided
all      12      no verdict at the limit              no verdict at the limit, frame 87    undecided
all      13      no verdict at the limit              no verdict at the limit              undecided
all      14      satisfiable, the miter has no flops  output asserted in frame 0           changes an output
all      24      no verdict at the limit              no verdict at the limit, frame 9     undecided
control  91      no verdict at the limit              no verdict at the limit              undecided
control  100     no verdict at the limit              no verdict at the limit              undecided
control  104     no verdict at the limit              no verdict at the limit              undecided
=======  ======  ===================================  ===================================  =====================

Run 017 and both repeats ended every one of these steps in the same way, though the spread analysis reached
frame 67 to 87 for mutant 12. The last lines of three logs of the first repeat::

    spread10.log   Output 0 of miter "spread" was asserted in frame 2.  Time =     0.26 sec
    spread12.log    87 : ... 6 9 21 32 35 81 21 388     6   267     15.64 sec
    proof14.log    The network has no latches. Running CEC.
                   SATISFIABLE    Time =     0.00 sec

Mutant 10's spread analysis finds a change beyond a RAM's idle pins, so it cannot be set aside, and its
equivalence proof is undecided. Mutant 14 is the only survivor whose proof ends by finding an output that changes.

Patience
--------

The first repeat set ``patience = 10`` at the top of the sign-off configuration and ran
``signoff run signoff/mtf.toml --only mutants -j 4``. The proof commands kept ``--cpu=20`` and ``--cpu=19``,
every verdict stayed as above, and the check took 559 s. The proofs' limits do not follow the key, so no value of
it can decide these mutants. The key was therefore not kept, because it would only lengthen every other time-out
of the sign-off and of the continuous integration.

Changes at the ports
--------------------

Each survivor of the draw over all modules was applied by hand to a copy of the RTL, and the eleven bench runs of
the copy were compared cycle by cycle with those of the unchanged RTL on ``s_axis_tready``, the output stream,
``irq`` and the AXI4-Lite read channel.

======  ==============================================================================================
mutant  result
======  ==============================================================================================
10      none of these ports differs in any run
12      none of these ports differs in any run
13      none of these ports differs in any run, with the RTL's assertions left out as in the mutant
        check. With them, its macro clock check (``TB0 accessed with its clock stopped``, once TB1)
        fails in 8 of the 11 runs.
14      every beat carries the same data and ``tlast``. The workload run's tiles 5 to 11 leave 2 to 14
        cycles earlier (``tile_cycles`` 17,357 against 17,359), and in the backpressure run the input
        takes 4 beats instead of 17 while the output is held.
24      none of these ports differs in any run
======  ==============================================================================================

Mutant 14 changes when beats leave, not what an output shows while its valid is low. No output moves while
``m_axis_tvalid`` waits for ``m_axis_tready``, and the bench already fails a held beat whose ``tdata`` or
``tlast`` changes. The specification fixes no time from an input tile to its output (Interface, Output stream, and
the Cycle budget), so no check that it supports catches mutant 14, and none was added to the bench.

Own port comparison
-------------------

The comparison above is kept as an own check, ``make own-mutant-ports``
(``tests/mutants/compare_ports.py --threads 3``), which stands in for the mutant check's undecided proofs of these
survivors. Each survivor is a patch, ``tests/mutants/mNUMBER.patch``, that is applied to a copy of ``rtl/`` in
``build/mutant-ports/``. Mutant 12 changes ``read_done`` in ``u_tb0`` alone, so its patch gives ``sram_1p`` a
parameter that only ``u_tb0`` sets. The clean copy and every patched copy are built by Verilator
(``--binary --timing``) from the files of ``design.json``, the bench and the kit's SRAM and cell models, with
``FUNCTIONAL`` defined. Assertions are left out and ``SYNTHESIS`` is defined in every build, as in the mutant
check, which reads the RTL through Yosys. A probe module (``tests/mutants/port_probe.sv``) is bound into
``mtf_tb``, so the bench is unchanged. It prints the ports whenever one changes, at the bench's sampling point
0.05 ns after the falling edge of ``clk``. The eleven runs of ``design.json`` start from all ones with seed 1, as
the mutant check's runs do.

Every output of ``mtf`` is compared: ``s_axis_tready``, the output stream, the AXI4-Lite write and read channels,
``irq`` and ``scan_out``. Mutants 10, 12, 13 and 24 must leave every output equal in every cycle of every run.
Mutant 14 is held only to equal output beats, the sequence of ``m_axis_tdata`` and ``m_axis_tlast`` taken while
``m_axis_tvalid`` and ``m_axis_tready`` are high, because it changes latency alone. The check fails if a tool, a kit
model or a patch is missing, a patch does not apply, a build fails, a run takes over 600 s, a probe line cannot be
read, a run prints no trace, or the clean RTL fails one of its runs.

The C++ is compiled at ``-O0``. In trial builds of this commit at ``-O1``, the bench's main process became one
9 MB file that took 565 s to compile, against 82 s at ``-O0``, while the threshold run, the longest, took 61 s at
``-O0`` instead of 10 s.

=======  ==========================================================================================
mutant   result of ``make own-mutant-ports`` on commit f01f873
=======  ==========================================================================================
10       no output differs in any run
12       no output differs in any run
13       no output differs in any run
14       all output beats equal in every run. Their timing differs in 7 runs (workload, half_rate,
         resets, backpressure, directed, noisy and framing), first in ``m_axis_tvalid`` and
         ``m_axis_tdata``. In idle, registers, bist and threshold no output differs.
24       no output differs in any run
=======  ==========================================================================================

The check passed in 687 s at three threads beside other jobs on the machine, of which 182 s went to the six
builds and 502 s to the 66 runs. It is part of ``make own-checks``.

Trials
~~~~~~

The check was run on inputs whose answer is known. Mutants 2 (``u_axis_out.label[6]`` stuck at 1) and 3
(``pending_is_occupied`` stuck at 1 in the parent search) are caught by the bench, and their patches were held
to each criterion in turn. An unpatched second copy of the RTL (``--self``) was run beside the survivors.

================================================  ======  ===========================================================
command                                           exit    result
================================================  ======  ===========================================================
``compare_ports.py 2 3``                          1       mutant 2 differs in 10 runs, mutant 3 in 9, first in
                                                          ``m_axis_tdata``. Only idle, and registers for mutant 3,
                                                          are equal, and each differing run also fails the bench.
``compare_ports.py --criterion beats 2 3``        1       the same runs break the beat criterion, for example
                                                          3,282 of 3,457 output beats of mutant 2's workload run
                                                          and 2,604 of mutant 3's differ
``compare_ports.py --self``                       0       the unpatched copy equals the clean RTL in every run,
                                                          and the survivors give the results above (813 s)
``compare_ports.py 99``                           1       ``tests/mutants/m99.patch is missing``
================================================  ======  ===========================================================

Results
-------

All runs used four processes beside other jobs on the machine.

=================================  ==============  ===================  ===================
figure                             run 017         repeat, patience 10  repeat, as committed
=================================  ==============  ===================  ===================
mutants, all (bar 26 of 30)        25 of 30        25 of 30             25 of 30
mutants, control (bar 14 of 20)    17 of 20        17 of 20             17 of 20
time of the mutant check           2,156 s         559 s                847 s
=================================  ==============  ===================  ===================

The run as committed is the group that ``make verify`` runs (``--only lock,design,bench,mutants,coverage``),
which took 14 min 9 s in all. Run 017 timed its mutant check inside the whole sign-off run.

The continuous integration is unchanged, because the sign-off configuration is. Its steps were timed one after
another at four threads on this commit, and each passed:

==================================  ========
step                                time
==================================  ========
``make model-check``                101 s
``make own-reset-states``           1 s
``make verify`` group (four jobs)   849 s
``make flow-checks NUM_CORES=4``    540 s
==================================  ========

``.ci/run`` runs the verify group beside the flow, so at these thread counts it takes about 16 minutes, well
inside its limit of 180. The script itself, with its package steps, was not run.

Open
----

- The bar over all modules is still missed by one mutant.
- The proofs of mutants 10, 12, 13, 24, 91, 100 and 104 stop at fixed CPU limits of about 20 s, so they stay
  undecided whatever the configuration allows.
- Mutant 14 is proved to change an output, but only in latency, which the specification leaves free.
- Mutant 91 was not reached by any run, and the port comparison was not made for the control draw.
