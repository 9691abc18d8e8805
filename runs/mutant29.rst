Mutant 29 against the RTL
=========================

Mutant 29 of the release 1.1 sign-off survived every run of the locked bench, and
the README called the term that it changes redundant. The mutant ties
``merge_accept`` to 1 where it gates the load of a pending bit in ``evs_swap``.
The sign-off's mutated netlist changes one instance of that line only, the bit of
slot 5 and tag 15 (flow 485), whose AND now compares the merge stage's slot with 5
and its tag with 15 alone. The patch in ``tests/cases/mutant29`` makes the same
change in a copy of the RTL.

The claim was that the list gate of a slot opens only at reset, at a swap commit of
the slot and for an accepted merge into the slot, and that a merge never meets a
commit of its own slot (*eysturoy-evs design review*, DR-40). Both hold, but they
cover accepted merges alone. The merge stage's slot and tag registers load in every
cycle, valid or not. With no miss request the entry arbiter's index is 0, so they
follow the network port's head registers, which keep the flow of the last network
event once the skid is empty. At a swap commit of slot 5 the gate is open for the
commit, and the mutant sets ``pending_q[5][15]`` whenever the idle merge stage
still names flow 485 and the flow brought in is another. Flow 485 is then marked
waiting with nothing held. The mutant is therefore not equivalent to the RTL.

What follows at the pins
------------------------

The stimulus in ``tests/cases/mutant29/mutant29_tb.sv`` sends one network event of
flow 485, which fills slot 5 and issues, then one application event of flow 5, which
takes the slot from the idle flow 485, and reads ``STATUS`` and ``SWAPS``. A second
application event of flow 5 follows. In the mutant the commit that brings flow 5 in
also marks flow 485 waiting, so 17 cycles later, once flow 5 is idle, the slot goes
back to flow 485, which holds nothing. The waiting count wraps below zero, and the
second event of flow 5 takes the miss path and a swap where the RTL writes it
straight into its head.

===================================================  ======  ======
at the pins                                          RTL     mutant
===================================================  ======  ======
``STATUS`` waiting flows after flow 5's first event  0       1023
``SWAPS`` after flow 5's first event                 2       3
flow 5's second event, transfer to issue (cycles)    5       17
``STATUS`` waiting flows at the end                  0       1022
``SWAPS`` at the end                                 2       5
``MISSES`` at the end                                2       3
===================================================  ======  ======

The first line that differs is the read data of ``STATUS`` (``03ff0001`` against
``00000001``) at cycle 233 of the transcript. The interface specifies that a
resident flow stays until another flow of its slot has events waiting, and that an
idle resident flow issues within 6 cycles (*Interface of eysturoy-evs*, section
"Rates and latencies"), and the mutant breaks both. The same stimulus on the
sign-off's mutated netlist of the release run, with mutant 29 selected, prints the
same transcript line for line, and with no mutant selected prints the RTL's, so the
patch is the sign-off's mutant.

Method
------

``make mutant29-proof`` runs two checks, and each must tell the two designs apart.

The first is a sequential equivalence check of ``evs_swap`` of the RTL against the
mutant's ``evs_swap``, both started from two cycles of ``clk`` reset, registers free
to pair or not, and with the test enable held at 0. It answers whether any sequence
at the unit's inputs after reset parts the two. The same check of the whole block
gave no answer, because its search used up its 1,185 s share with 1,408 registers
still unknown, so it runs on the unit. A difference at the unit's ports alone would not show that the block's
pins can see it, which is why the second check runs on the whole block.

The second runs the stimulus above on the RTL and on the RTL with the patched
``evs_swap``, prints every output pin at each falling edge of ``clk``, and compares
the two transcripts. Both runs use the macro models of ``tb/models``.

``make mutant29-reach`` runs the twelve runs of the locked bench on the RTL with a
watch of every swap commit, to see whether the bench ever meets the case.

Results
-------

.. code-block:: text

   mutant29-proof: swap unit from reset: a difference  PASS
   mutant29-proof: pins: rtl    cycle 233 ready 1111 axi 00001 rdata 00000001
   mutant29-proof: pins: mutant cycle 233 ready 1111 axi 00001 rdata 03ff0001
   mutant29-proof: pins: the runs part at line 235  PASS

The equivalence check finds the two units differ at ``swap_hold[5]``, in frame 498
of its search, and traces it to the pending bit of slot 5 and tag 15. Its lines, and those of the
whole block's run, are kept in the tools folder (``logs/mutant29.txt``). Its own
waveform of the difference shows no change of that bit in the mutant, so we do not
take it as the trace. The trace is the pin-level run.

The locked bench never reaches the case:

.. code-block:: text

   mutant29-reach: +test=swap: swap commits 713, with the merge stage on the slot and not accepting 155, of those on a flow not pending 152, pending bits reached 32, loads of pending_q[5][15] 0
   mutant29-reach: +test=random +seed=3: swap commits 371, with the merge stage on the slot and not accepting 13, of those on a flow not pending 7, pending bits reached 4, loads of pending_q[5][15] 0
   mutant29-reach: pending bits reached in all runs together: 56 of 512, flow 485 not among them

Over the twelve runs, 196 of 3,030 swap commits meet an idle merge stage on a flow of
the same slot that is not waiting, and they reach 56 of the 512 pending bits, mostly
in the ``swap`` run. No run leaves flow 485 on the network port's head while another
flow of slot 5 is brought in, so mutant 29 never loads another value. Had a run
met the case, it would most likely have failed: every run ends with a drain and a
``STATUS`` read that fails on any waiting flow, and the trace above reads 1023 there
already. Only a reset in between would hide it. This is a weakness of the locked bench's stimulus, listed in *Verification of
eysturoy-evs*, section "Not covered". The bench takes no new case, and the mutant
list and its threshold stay as they are.

Self-test
---------

``make mutant29-selftest`` runs the same two checks with the RTL in place of the
mutant, and both must fail, each for its own reason:

.. code-block:: text

   mutant29-proof: swap unit from reset: exit 0 where a difference (1) was due  FAIL
   mutant29-proof: pins: the two runs are equal  FAIL
   mutant29-selftest: PASS, the RTL against itself fails both checks

The equivalence check proves the unit equal to itself with a checked certificate
in 6 s, which also shows that lowering the second design to gate cells adds no
difference of its own. The check of the mutant took 136 to 159 s on four threads.

Not covered
-----------

The equivalence check compares the counts macro at its pins and holds the scan enable
at 0. The pin-level run rests on the behavioural macro models. The fault in the
argument applies to every pending bit, but only the bit of mutant 29 is in the
sign-off's draw, and only it is checked here. The DR-40 gate itself still holds: the
RTL and release 1.0 load the same values, since neither loads a pending bit without
an accepted merge. No sign-off run was made for this record.
