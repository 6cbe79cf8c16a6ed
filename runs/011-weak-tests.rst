Weak tests of the first full pass
=================================

The first full pass (run 010) left eight mutants alive and three branches of the flood core unreached, and
the threshold run checked the values 30 and 50 only on bench-made blob tiles. The bench and the case files
were extended, and a rule for the BIST was added to the interface chapter. The function checks were run on
23 December 2026. The RTL of the working tree was being changed for the macro clock gates at the start of
this work, so the comparison uses the frozen RTL of commit 1208b82, unpacked into
``build/tests-helper/head`` with the new bench and cases copied in. The last run took the working tree
once the change had been committed as c2798ad::

    signoff run signoff/mtf.toml --only design,bench,mutants --out build/tests-helper/m0-head -j 4
    signoff run signoff/mtf.toml --only design,coverage --out build/tests-helper/c0-pristine -j 4
    signoff run signoff/mtf.toml --only design,bench,coverage,mutants --out build/tests-helper/f1-head -j 4
    signoff run signoff/mtf.toml --only lock,design,bench,coverage,mutants --out build/tests-helper/f2-wt -j 4

``m0-head`` and ``c0-pristine`` (from a second unpacked copy, ``build/tests-helper/pristine``) ran the bench
of commit 1208b82, ``f1-head`` a first cut of the new one on the same RTL, and ``f2-wt`` the final bench on
c2798ad. A first run in the working tree (``build/tests-helper/m1``, RTL in mid-edit) drew the same eight
survivors as ``m0-head``.

Changes
-------

=================================  ===========================================================================
file                               change
=================================  ===========================================================================
``tb/mtf_tb.sv``                   the BIST run checks how long ``s_axis_tready`` stays closed, and the
                                   threshold run filters model tiles as well as blob tiles at 30, 50 and 0
``model/cases.py``                 new case ``threshold`` (four frame tiles of row 2, each at 30 and 50) and
                                   directed tile 15 (``sparse_impulses``)
``tests/cases``                    ``threshold_*.hex`` and the longer ``directed_*.hex``, written by
                                   ``python3 -m model.cases``
``doc/interface.rst``              Memory BIST gives the closed time of the input, which the bench checks
=================================  ===========================================================================

The BIST check adds up the words of the six groups in the specification's table, ten March C- operations a
word, one a cycle, and requires the input to stay closed for those 33,280 cycles plus 3 to 16. The lower
margin is the compare of the last read three edges after its access. The unchanged RTL closes the input for
33,286 cycles. The interface chapter had only the 40,000-cycle ceiling, so the closed time was added there.

In the threshold run the three loaded-tile cases (write, control reset, both) run with blob tiles as before,
and the write and the write with a reset run again with model tiles, which replace the model tiles at 24 and 0
of the old run. The write during a load uses model tiles, and the write beside a first beat, the first beat in
a control reset and the write racing a control reset take the two kinds in turn, so the run sends 35 tiles as
before. A model tile draws its input from the ``threshold`` case and takes its expected output from the case
tile with the same input at the threshold that the test decides, or its own input interior at 0. With the
thresholds 30 and 50 swapped in a copy of ``threshold_meta.hex`` (``+cases=build/tests-helper/badcases``) the
run failed on the first model tile, ``tile 9 (threshold tile 0, threshold 30) beat 4: expected
5657575757795579, got 56575757577a557a``.

Mutants
-------

=======  ===================================================  ===========  =========================
mutant   change                                               ``m0-head``  ``f1-head``
=======  ===================================================  ===========  =========================
11       ``tile_init.sv:47`` ``running`` kept at 1            survived     survived, no port sees it
12       ``sram_1p.sv:44`` NB3 ``ren`` stuck at 1             survived     survived, no port sees it
13       ``clock_gate.sv:8`` walk gate clock inverted         survived     survived, no port sees it
23       ``axis_out.sv:332`` ``!beat_pop`` stuck at 1         survived     survived, no port sees it
91       ``flood_ctrl.sv:669`` bank 2 clash term at 0         survived     survived, not reached
92       ``mbist.sv:77`` ``second`` kept at 1                 survived     caught by ``test=bist``
100      ``tile_sequencer.sv:224`` ``phase == WALK`` at 0     survived     survived, no port sees it
104      ``level_queue.sv:185`` ``a_kind_q == PENDING`` at 0  survived     survived, no port sees it
all      30 drawn (bar 85%)                                   26 caught    26 caught
control  20 drawn (bar 70%)                                   16 caught    17 caught
=======  ===================================================  ===========  =========================

On c2798ad the RTL changes moved the draw. ``f2-wt`` caught 25 of 30 (bar 85%, so the check failed) and 17
of 20 in control. The survivors are 91, 100, 104 and, under new numbers, 11, 13 and 23 as above (13, 14 and
24 there), and two new ones that come from the macro clock gates:

- 10, ``mtf.sv:556`` ``in_enable | init_enable | out_enable`` stuck at 1 in the clock enable of TB0 and TB1,
  which then keeps both tile-buffer clocks running. Every access still has its clock, so only power changes.
- 12, ``sram_1p.sv:54`` ``read_done`` of TB0 stuck at 1, which reloads the read register from ``A_DOUT`` in
  every cycle of the macro clock, as mutant 12 of ``m0-head`` does for NB3 (below).

Mutant 92 holds ``second`` at 1 while the BIST runs, where the RTL clears it in the first and the last
element and toggles it in the others. Every element then takes one write a word and no read, and the run ends after 19,974 closed cycles with ``BIST_RESULT.PASS`` set. The
old bench allowed up to 40,064 cycles from the write of ``CTRL`` to ``irq``, so it passed. The new check
fails it with ``input closed for 19974 cycles by the BIST, 33280 operations need 33283 to 33296``.

Mutants that no port shows
--------------------------

The mutants below change registers or pins that reach no output in any reachable state, or change only a
latency that the interface does not fix. Mutant 13 was also simulated with the mutant build of ``m0-head``
(``directed`` run), and the others are argued from the RTL.

11, ``tile_init`` stop
    ``running`` stays 1 after the 1,024 steps of the pass, so the unit goes on reading tile-buffer words 0 to 2
    and repeats the label write of word 0 with the value that it already holds. ``clk_init`` runs only to one
    edge past the INIT phase, and the counter freezes on step 5. Since ``tb_req`` is ``running & ~step[0]``,
    it is low while frozen, the later writes are dropped because ``init_active`` is low, and the next start
    restarts the pass, whose own writes follow the residue of the frozen pipeline. The survival rests on the
    parity of that edge count. One edge more would leave ``tb_req`` high through the next phases, and since
    the initializer has the first claim on its tile buffer, the label copy of the walk would be blocked.
    The stop serves a function.

12, NB3 read flag
    ``read_done`` becomes 1 in every cycle outside BIST, so the read register of NB3 reloads from ``A_DOUT``
    in every cycle. The kit's model changes ``A_DOUT`` only at the edge of a read, so the register holds the
    value of the last read either way. The flag is a load enable that saves power.

13, walk gate clock
    The walk gate's cell sees ``clk_root`` inverted, so ``restore_walk`` is clocked on falling edges. Every
    signal it exchanges is a registered handshake (``start``, ``rd_valid`` with ``rd_rec``, ``done``) or a
    memory pin that the RL macro samples at the next rising edge, so in a simulation without delays the walk
    only runs half a cycle ahead. In the directed run the tiles whose walk outlasts the 576-read label copy
    left two cycles earlier (tile 7, 646 nodes, last input beat to first output beat 16,614 cycles instead
    of 16,616), and the others left at the same latency. No interface rule fixes that latency. In silicon the
    change would halve the time of every path between the walk and the other units, which is a timing
    matter.

23, output skid buffer
    ``spare_data`` also loads when a beat is popped and pushed in one cycle with the spare empty. The spare
    stays empty in that cycle, and every cycle that fills it loads ``spare_data`` as well, so the extra
    value is overwritten before it is read. The term ``spare_valid || !beat_pop`` is a load enable that
    saves power.

100, node clock enable
    Without the ``phase == WALK`` term, ``clk_node`` misses the edge at the end of the first cycle after the
    WALK phase. ``node_store`` returns the last record two edges after the walk's last read, and the walk
    raises ``done`` three edges after that, so ``read_q1``, ``rd_valid`` and ``write_valid`` of ``node_store``
    are already 0 at that edge and it changes no register. The term has no function.

104, level queue fetch return
    The term ``a_kind_q == PENDING`` sits beside ``a_count_q != 2'd2``, and the cache is always empty while a
    fetch is pending. The state is entered only by a pop from the linked part, which needs the read, wait and
    compare stages empty and no push to the current level in that cycle. Until the fetch returns, no compare
    can fire (``top_known`` is 0), no pop can follow (``top_valid`` is 0) and no pixel stands behind the
    popped one, so no push, return or climb reaches the current stack. The unit bench (``tests/flood``,
    built in ``build/tests-helper/probe`` with counters) saw 0 fetch returns with a pending kind and a
    non-empty cache over the 38 hazard and case tiles and about 1,040 random tiles. The term has no function.

Mutant 91 not reached
---------------------

Mutant 91 drops the stale-link check of bank 2 for the third-oldest entry of its write queue. It shows only
when a link fetch in bank 2 is free of lane reads and its word waits in the queue behind exactly two other
writes. The unit bench counted fetches held by one queue entry alone, by bank and by position, over the 38
hazard and case tiles and about 1,040 random tiles of sparse impulses, stripes and few-level noise. Fetches
held by the oldest entry came about ten times a workload tile and by the second-oldest up to seven times a
tile, but none was held by the third-oldest. No directed tile was found, and it was not shown that none
exists. The same rule at the second-oldest entry of bank 0 (mutant 98) is caught by ``test=backpressure``.

Coverage
--------

================================================  ===============  ===========  ===========
point                                             ``c0-pristine``  ``f1-head``  ``f2-wt``
================================================  ===============  ===========  ===========
``flood_ctrl.sv:566`` ``if (pick_pending)``       not reached      not reached  not reached
``flood_ctrl.sv:578`` ``else if (pick_pending)``  not reached      not reached  not reached
``flood_ctrl.sv:851`` ``else if (replay)``        not reached      reached      reached
``level_queue.sv:623`` ``EMPTY`` arm              not reached      not reached  not reached
``mtf.sv:856`` else of the macro check arming                                   not reached
lines                                             99.45%           99.57%       99.57%
branches                                          99.30%           99.48%       99.33%
================================================  ===============  ===========  ===========

``c0-pristine`` is commit 1208b82 as it stands. The point in ``mtf.sv`` is new in c2798ad: the macro check
counter is armed by the core reset, which every run applies from time 0, so its idle arm is never taken. The
replay is reached by directed tile 15, a quarter of its pixels at random levels on a plateau of 120. Once in
that tile all six tracker entries are taken while a compare waits, so the compare reads its neighbours again.
The unit bench found that event in 8 of about 1,080 tiles, each time once, and none in the case tiles before.
It depends on the cycle timing of the flood core.

The other three points cannot be reached:

- The pending bitmap of ``pending_nodes`` and the occupancy bitmap of ``level_queue`` change at the same
  edges through the same masks of the current level. A climb sets the occupancy bit and loads the pending
  bit with the pending flag of the level's node, a close clears both (the pending bit also at the close of
  the root), a push sets occupancy bits only, and both are cleared in the cycle after start. From reset,
  a pending bit therefore always has its occupancy bit.
- Both searches are registered in every cycle with the same masks, and the occupancy search also takes the
  highest push below the level. So ``pending_below_valid`` implies ``occupied_below_valid`` and
  ``pending_below`` is never above ``occupied_below``, which makes ``pick_pending`` 0 in every cycle.
- A close in the last arm of the parent choice needs ``occupied_below_valid``, since without it the parent
  would come from the closing pixel's own pushes or from a pending level. ``parent_occupied`` is then 1,
  as it is in the first arm, so only the ``pick_pending`` arm could close onto an unoccupied level.

The pending search still decides ``parent_pending``, but the two arms that take a pending parent and the
``EMPTY`` value of a plain close are logic without a function.

Bench time
----------

The new checks add 32,714 simulated cycles to the 2,168,893 of the eleven runs (1.5%), all in the
directed run (tile 15) and in the threshold run, whose model tiles flood longer than blob tiles. The steps
of the write racing a control reset no longer wait for the tile of the step before to leave, which keeps
the threshold run at 472,516 cycles against 457,820. Sign-off measured the CPU time of all runs under a
load average of 10 to 18 from other jobs on the machine:

===========  =======  =======================  ========
run          RTL      bench                    all runs
===========  =======  =======================  ========
``m0-head``  1208b82  old                      49 s
``f1-head``  1208b82  new, 40 threshold tiles  46 s
``f2-wt``    c2798ad  new                      59 s
===========  =======  =======================  ========

The first cut of the new bench ran every loaded-tile case and the write during a load with both kinds of
tile, 40 tiles in the threshold run. The final one runs 35 tiles there, as the old bench did. The loads
differed between the three runs, so the figures cannot be compared closely. The 40-second budget is not met
on this machine with either bench, and it has to be measured again on an idle machine.

Not checked
-----------

- Mutant 91 was not reached (see above).
- A BIST six cycles short, as a missing first read in every group would give, also fails the check, since
  the lower margin of 3 cycles is below the 6 that the RTL takes. Mutant 92 itself shortens the run by
  13,312 cycles.
- The BIST check cannot see reads that are dropped while the length stays right. The reads of each group
  show only through a failing macro, which only the sign-off fault patch of a label bank provides.
- The replay of tile 15 and the events of the other directed tiles depend on the cycle timing of the flood
  core, which the model does not follow. A change of that timing can move them without any failure.
- The runs on 1208b82 left out ``lock``, because the unpacked copy has no ``../shared`` beside it.

Survivors of the macro clock gates
----------------------------------

Mutants 10 and 12 of ``f2-wt`` were to be caught by two bench checks of the power rules of the macro clock gates:
no edge of a wrapper's ``macro_clk`` while none of the macro's units is enabled, and no load of a read register
except at the edge after a read of its port. Both would read nets inside ``mtf`` (``macro_clk``, ``read_done``
and the wrapper's request pins). The design check of sign-off counts every place where the bench reaches inside
the design (``bench/inside``) and fails on any. The checks were therefore not written, and no port shows either
mutant:

- Mutant 10 adds edges to the clock of TB0 and TB1 in cycles in which ``axis_in``, ``tile_init`` and
  ``axis_out`` are idle. Neither port has an access in such a cycle, which the assertion in ``mtf`` checks in
  every run, so the macro changes nothing, ``read_done`` loads 0 and the read register holds. Only the clock
  power of the two buffers changes.
- Mutant 12 loads the read register of TB0 at every edge of its clock. The kit's model changes ``A_DOUT`` only
  at the edge that samples a read, and the register samples ``A_DOUT`` as it was before that edge. After any
  edge the register holds the data of the last read sampled at an earlier edge, and so does the register of the
  RTL, because the edge after every read is passed by the gate. The two registers hold the same value in every
  cycle after reset, and only the enable differs, so not even a check of the register's value inside the
  design could tell them apart.

The Memories section of the specification now states the second rule: the read register is loaded only at the
edge after a read of its port. The clock rule was already given there and in Clocks, where each gate's enable is
the OR of the enables of the units that access the macro and of the BIST. No check was added, so none was tried
on a bad input. The function checks were run again in the working tree of 6be0720, with its RTL and bench as
committed::

    signoff run signoff/mtf.toml --only lock,design,bench,coverage,mutants --out build/tests-helper/f3 -j 4

=====================================  ===========  ===========
figure                                 ``f2-wt``    ``f3``
=====================================  ===========  ===========
mutants, all (bar 85%)                 25 of 30     25 of 30
mutants, control (bar 70%)             17 of 20     17 of 20
lines                                  99.57%       99.57%
branches                               99.33%       99.33%
CPU time of the eleven bench runs      59 s         53 s
=====================================  ===========  ===========

``f3`` drew the same mutants and left the same eight survivors. Mutants 18, 19, 97 and 109 were counted as
hangs, because their registers run was stopped with an empty log, where in ``f2-wt`` the same run failed with
``BENCH FAIL`` after about 20 s. The bench runs of ``f3`` all passed and took 53 s of CPU time under a load
average of 15 to 19 from other jobs, of which the threshold run took 11.8 s, the directed run 8.0 s and the
resets run 7.1 s.

The bar over all modules is still missed by one mutant. Of the survivors in that draw, 10, 12, 13 and 24
reach no port, and 14 only lets some tiles leave two cycles earlier, a latency that no rule of the interface
fixes. The 40-second budget of the bench is also still unmet on this machine.

Survivors of run 014
--------------------

Run 014 caught 25 of 30 mutants in the draw over all modules, one short of the bar of 26, and 17 of 20 in the
draw from control logic, where the bar is 14. Each draw is judged on its own survivors:

=======  ======  ===================================================  ==============================
draw     mutant  change                                               reason it survives
=======  ======  ===================================================  ==============================
all      10      ``mtf.sv:556`` TB clock enable terms stuck at 1      changes only power
all      12      ``sram_1p.sv:54`` TB0 ``read_done`` stuck at 1       changes only power
all      13      ``tile_init.sv:47`` ``running`` kept at 1            reaches no port
all      14      ``clock_gate.sv:8`` walk gate clock inverted         changes only a latency
all      24      ``axis_out.sv:332`` ``!beat_pop`` stuck at 1         changes only power
control  91      ``flood_ctrl.sv:669`` bank 2 clash term at 0         not reached
control  100     ``tile_sequencer.sv:218`` ``phase == WALK`` at 0     no change at any port
control  104     ``level_queue.sv:185`` ``a_kind_q == PENDING`` at 0  no change at any port
=======  ======  ===================================================  ==============================

Mutants 91, 100 and 104 belong to the control draw, which passes. A test that caught them would not move the
figure over all modules, which only a test for 10, 12, 13, 14 or 24 can raise. The work below looked for a test
of each survivor in both draws. The mutant numbers are those of run 014, and the check repeated on the working
tree drew the same mutants.

Changes
~~~~~~~

==============================  ===============================================================================
file                            change
==============================  ===============================================================================
``tests/flood/build.sh``        compiles ``clock_gate.sv`` and the kit's standard-cell models, because every
                                wrapper has had a clock gate since c2798ad and the flood unit bench had not
                                built since then
``tests/flood/flood_tb.sv``     drives the wrappers' clock enables from its phases and the crossbar's phase
                                selects one per bank, and counts the link fetches held by a queued write of
                                their own word, by the place of that write in its bank queue
``tests/flood/check_flood.py``  prints those counts for every tile and set
``tb/mtf_tb.sv``                the workload run fails when ``tile_cycles`` exceeds 21,000 with four lanes
==============================  ===============================================================================

The repaired unit bench passes the hazard tiles and the directed, noisy, workload and threshold cases against the
model (``FLOOD PASS``).

Mutant 91
~~~~~~~~~

Mutant 91 lets a link fetch in bank 2 go ahead while the write of the fetched word waits as the third-oldest entry
of that bank's queue. A fetch is checked in a cycle in which its bank has no lane read, and the queue gives up its
oldest entry in every such cycle that no fetch takes. An entry therefore only moves forward, and the third-oldest
one must have entered behind two others with no free cycle of its bank since. The fetched word belongs to the
pixel below the two cached entries of the current level.

In the unit bench that write is still queued only after a close that returns to the saved level. The close takes
the saved top into the cache, and the fetch of the entry below it follows in the next cycle. The closing pixel's
compare needs an empty stack and no pixel behind it, so in its compare and execute cycles the bank has no lane
read and no fetch, and it gives up two entries. The compare fired only with at most two entries and reservations
in the closing pixel's own bank and three in the others. At most one entry, the closing pixel's own label write,
can therefore stand ahead of the fetched word.

The other ways in leave more free cycles. A fill after a close has no pixel in flight from the close until the
pop of the level's top. A new pixel goes below the cache only when one pixel pushes three at the current level
and no pop takes one of them in that cycle. Its write then enters with at most three entries ahead, and the two
cycles after it free the bank before the fetch can come, so at most one stays ahead. The fetches of a chain read
words written before the word of the entry above them. This is an argument from the RTL, not a proof.

The unit bench counted, in every cycle with a fetch request and no lane read of its bank, the fetches held by
exactly one queued write of their word, by the place of that write. A held fetch counts once for each cycle.

==========================================  ======  ========  ========  =====  ======
tiles                                       number  oldest    second    third  fourth
==========================================  ======  ========  ========  =====  ======
hazard tiles of the unit bench              5       777       1         0      0
directed case                               16      304       22        0      0
noisy case                                  5       728       5         0      0
workload case                               12      411       15        0      0
threshold case                              8       314       14        0      0
``stress40`` of the unit bench, seeds 1-16  640     32,554    1,954     0      0
random textures                             7,500   490,294   27,811    0      0
==========================================  ======  ========  ========  =====  ======

Every set passed against the model. The random textures came from a search script kept outside the repository,
run with the same counter in the unit bench: sparse impulses of random density on a random plateau, noise of 2
to 7 levels, blocks of 2 to 4 pixels, ramps with impulses, stripes, plateaus with darker holes and uniform noise,
3,000 of the 7,500 from the three textures richest in second-place holds. All 76 second-place holds that were
traced, in the case tiles and in three noise tiles, came in the cycle after a close that returned to the saved
level. No tile was found that holds a fetch by the third-oldest entry in any bank, so none was added to the
directed case, and mutant 91 remains a survivor.

Latency
~~~~~~~

The specification's Cycle budget gives the tile period as ``T_init + T_flood + T_walk``, with ``T_init`` of 1,024
and ``T_walk`` of the larger of the node count and 576, but ``T_flood`` only as an estimate, and its one limit is
21,000 cycles a tile on the workload images with four lanes. The Interface chapter fixes no time from the input of
a tile to its output. No figure of either chapter is exact enough to tell a tile that leaves a few cycles early.

Mutants 100, 104 and 14 were run in the mutant build of run 014 (``bench0``, commit 83b5495, with the RTL and
cases of this tree and the bench before the change above) with each of the eleven bench runs, and the logs were
compared with the same build without a mutant:

======  ==================================================================================================
mutant  result
======  ==================================================================================================
100     every log identical, including the first and last cycle of every input and output tile
104     every log identical
14      every run passes. Tiles with more than 576 nodes leave two cycles earlier (workload
        ``tile_cycles`` 17,357 against 17,359), and in the backpressure run the input takes 4 beats
        instead of 17 while the output is held from cycle 78,167, which the tiles reach two cycles
        further on.
======  ==================================================================================================

Mutants 100 and 104 change nothing that a port shows, as argued above, and mutant 14 changes a latency that the
specification leaves free. The tile-time limit is fixed, so the workload run now fails when ``tile_cycles``
exceeds 21,000 with four lanes (the lane count read from ``ID``). Before, only the sign-off goal on
``bench_tile_cycles`` held it, which the mutant check does not see. None of the three survivors comes near the
limit, and none is caught by it. With the limit set to 17,000 in a copy of the bench, the workload run failed
with ``BENCH FAIL tile time 17359 cycles with four lanes, limit 17000``.

Power and unreachable state
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutants 10 and 12 stay as recorded under Survivors of the macro clock gates. Mutant 10 adds edges to the clock
of TB0 and TB1 in cycles without an access, and 12 reloads the read register of TB0 with the value that it
already holds. Mutant 24 is mutant 23 of the first full pass, a load of the spare beat that is overwritten before
it is read. Mutant 13 is mutant 11 of the first full pass. ``tile_init`` freezes on step 5 one edge after the
INIT phase, and every pass starts again from step 0. The number of edges after INIT is fixed by the tile
sequencer, and a core reset clears ``running``, so no input sequence reaches the state in which the frozen step
is even.

Results
~~~~~~~

The bench and the mutant check were run on the working tree with the changes above, at most three processes at
a time::

    signoff run signoff/mtf.toml --only lock,design,bench --out /var/cache/mtf-mut/bench -j 1
    signoff run signoff/mtf.toml --only mutants --out /var/cache/mtf-mut/mutants -j 3

==================================  ============  ============
figure                              run 014       this tree
==================================  ============  ============
mutants, all (bar 26 of 30)         25 of 30      25 of 30
mutants, control (bar 14 of 20)     17 of 20      17 of 20
bench runs passing                  11 of 11      11 of 11
CPU time of the eleven runs         52 s          45 s
workload ``tile_cycles``            17,359        17,359
==================================  ============  ============

Open
~~~~

- The bar over all modules is missed by one mutant. Its five survivors change only power, reach no port or
  change only a latency that the specification leaves free, so no test from the specification catches them.
- A test could catch mutant 14 only if the specification fixed when a tile leaves, which it does not.
- Mutant 91 was not reached, and it was not proved that no tile reaches it.
- The 40-second budget of the bench is still unmet on this machine (45 s under other jobs).
