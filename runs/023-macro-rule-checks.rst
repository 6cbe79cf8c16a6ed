Run 023: macro rules and the port checks
========================================

The mutant check catches 25 of 30 mutants over all modules against a bar of 26. The survivors are 10, 12, 13,
14 and 24 (run record Mutant proofs of run 017). Two of them break rules of the specification that no bench
check tested: ``MEN`` is high only in a cycle with an access and every access has its macro clock (Memories,
Macros and Clocks), and every macro's clock is stopped while none of its units runs (Power). Mutant 10 keeps the
tile buffers' clock enable at 1, and mutant 13 keeps ``u_tile_init.running`` at 1, so that init goes on
accessing TB0 after its clock has stopped. Both rules are seen only at the wrapper pins, inside ``dut``. The
bench may not reach there (``bench/inside``), so one trial of a hierarchical check was made on a scratch copy and
the rest of the work looked for rules at the ports and registers that a survivor could break.

The mutant check was run with ``signoff run signoff/mtf.toml --only lock,design,bench,mutants,coverage`` on
commit bc0a753 (before), on 210e134 (second attempt, ``-j 3``) and on 5495c37 (third attempt, ``-j 4``), beside
a physical-design run on the same machine.

Survivors at the ports
----------------------

Read from the RTL and the kit's SRAM model, four of the survivors change nothing that a port shows, and the own
port comparison (``make own-mutant-ports``, run 019) found every output equal in every run for them.

======  ===========================================  ==============================================================
mutant  change                                       what it changes
======  ===========================================  ==============================================================
10      TB0 and TB1 clock enable at 1                clock edges at both tile buffers while no unit uses them. The
                                                     pins ``MEN``, ``WEN`` and ``REN`` still follow the accesses,
                                                     so only power changes.
12      ``u_tb0.read_done`` at 1                     the read register of TB0 is loaded at every macro edge. The
                                                     model changes ``A_DOUT`` only on a read, and every read is
                                                     followed by its capture edge, so the register is loaded with
                                                     the value it already holds.
13      ``u_tile_init.running`` kept at 1            init goes on stepping until its clock stops, one cycle after
                                                     the init phase, and the capture of its last read of TB0
                                                     falls in a cycle with the buffer clock stopped. The next
                                                     start clears the state, and the extra label-bank writes
                                                     either carry the value already stored or come before init
                                                     writes that word again.
14      walk gate clocked by the inverted root       the walk moves to the falling edge. Every beat is the same,
                                                     and tiles leave 2 to 14 cycles earlier (run 019). The
                                                     specification fixes no latency.
24      ``!beat_pop`` at 1 in the spare beat load    the skid buffer's data register is also loaded when the beat
                                                     goes straight to the output register. Its valid flag stays
                                                     low, so the data is never shown.
======  ===========================================  ==============================================================

Attempts
--------

Hierarchical check of the wrapper pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy of the project (outside the repository) had the bench read ``dut.u_tb0``, ``dut.u_tb1`` and ``dut.u_rl``
each cycle and fail on a request or read capture with the wrapper's clock enable low, and count macro clock
edges of six wrappers in the idle window. The bench passed on the unchanged RTL, and sign-off refused it::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 15 places where the bench reaches inside the design: tb/mtf_tb.sv:769 dut.u_tb0,
            tb/mtf_tb.sv:769 dut.u_tb1, tb/mtf_tb.sv:769 dut.u_rl, tb/mtf_tb.sv:770 dut.u_lb0,
            tb/mtf_tb.sv:770 dut.u_nb0 and 10 more
    PASS  bench        15 of 15 items passed, 50 s

The copy was deleted and no such check was kept, by hierarchical name or by any other way into ``dut``. The
mutant check was not run on it.

Registers during traffic
~~~~~~~~~~~~~~~~~~~~~~~~

The interface chapter fixes ``STATUS.TILE_BUSY`` (from beat 0 of a tile to its last output beat),
``STATUS.IN_FULL`` (no tile buffer can take a beat outside reset and BIST) and ``TILE_COUNT`` (tiles sent since
the core reset). The bench read them only at quiet points. The backpressure run now reads ``STATUS`` and
``TILE_COUNT`` at random gaps of 20 to 619 cycles, 338 times in the run, and each field must equal what the
ports showed in one of the 12 cycles before the read was taken. ``IN_FULL`` is held to ``s_axis_tready``, since
that run has no reset and no BIST. A copy of the RTL with ``in_full`` from ``hold[0] | hold[1]``,
``tile_busy`` set only with two tiles in flight and ``tile_count`` counting by 2 failed the run::

    BENCH FAIL STATUS.TILE_BUSY read 0 at edge 218, the ports showed 1 tiles in the block (cycle 224, 2240.0 ns)
    BENCH FAIL STATUS.IN_FULL read 1 at edge 686 with s_axis_tready 1 before it (cycle 692, 6920.0 ns)
    BENCH FAIL TILE_COUNT read 00000002 at edge 55172, 1 tiles taken (cycle 55174, 551740.0 ns)

The mutant check on 210e134 caught 25 of 30 with the same five survivors. None of them moves a register.

Input hold with both buffers full
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface chapter holds ``s_axis_tready`` low while both tile buffers hold tiles, and high when one can take
the beat. The stream releases a buffer after its last out-level read, and runs at most three beats ahead of the
sink (output register, skid buffer, beat being packed). With two whole tiles in the block and fewer than 280
beats of the older one taken, the bench now fails if more than one beat of a third tile has been taken, the one
in the input register. The check runs in every cycle of the workload, half_rate, backpressure, directed and
noisy runs, which have no reset and no BIST. Before, the hold was checked only after the input had stalled for
1,000 cycles. A copy of the RTL whose ready looks at the buffer being loaded instead of the next one failed the
workload and backpressure runs at the first tile boundary, long before the data went wrong::

    BENCH FAIL 2 beats of a third tile taken with tile 0 (workload 0) and tile 1 (workload 1) in the block,
    0 beats of the first sent (cycle 1054, 10540.0 ns)
    BENCH FAIL tile 2 (workload 2) beat 0: expected 535151525251514e, got 5354565656565554 (cycle 45191, ...)

The other half of the rule, an open input whenever a buffer is free, was also tried and not kept. On the
unchanged RTL the input stays closed for up to 2 cycles after the last beat of the older tile has been taken (1
with a beat waiting), because the release is registered as the last beat enters the output register. The
interface chapter gives no time for the input to open, so any bound would come from the RTL.

Results
-------

=================================  ==============  ======================  ======================
figure                             before          registers in traffic    input hold added
                                   (bc0a753)       (210e134)               (5495c37)
=================================  ==============  ======================  ======================
mutants, all (bar 26 of 30)        25 of 30        25 of 30                25 of 30
mutants, control (bar 14 of 20)    17 of 20        17 of 20                17 of 20
survivors, all                     10 12 13 14 24  10 12 13 14 24          10 12 13 14 24
survivors, control                 91 100 104      91 100 104              91 100 104
coverage                           pass            pass                    pass
time of the mutant check           433 s           517 s (``-j 3``)        512 s
=================================  ==============  ======================  ======================

The eleven bench runs, one after another on one thread beside the physical-design run, took 20.1 to 25.5 s of
CPU before the change and 20.0 to 27.2 s after it, in two rounds each, within the 40 s that sign-off allows. The
spread comes from the load of the machine.

Open
----

- The bar over all modules is still missed by one. By the reading above, no check at the ports can catch 10,
  12, 13 or 24, and 14 only by a latency that the specification leaves free.
- The macro rules of Memories and Power stay unchecked by the bench. The RTL's own assertion checks every access
  against its clock enable in every bench run, but the mutant check reads the RTL without assertions.
- The open input with a free buffer is not checked, for want of a time in the interface chapter.
- ``make own-mutant-ports`` was not repeated with the new bench.
