Sign-off of release 1.3
=======================

Release 1.3 adds the 2:1 derivative ``evs_w`` (run 31w) to the A-step ``evs``, the
B-step ``evs_b`` and the grade ``evs_f`` of release 1.2 (runs 26, 26b and 28f). Its
release run is one ``make signoff SIGNOFF_FLAGS=--release`` of all four levels, from a
clean checkout of commit f4d96a9 in ``/work/clean13``, beside the project's other
checkouts so that the lock check could read the specification's locked files (R-15 in
*eysturoy-evs design review*). The machine was newly set up and its build cache was
empty, so the run built every result from the committed files on a machine that had
built none of them before. It started at 13:48 and ended at
17:42, 3 hours 54 minutes later, with ``make`` exiting 0.

What the clean checkout built
-----------------------------

``make signoff`` first builds the A-step (``make all``: synthesis through GDS, the
hand-off views and the pictures), which took 8 minutes. It then builds the B-step, the
grade and the derivative, two jobs at a time, beside the sign-off runs.

To show that the flow scripts changed for the derivative leave the three released
levels as they were, the same machine rebuilt release 1.2 (commit b245d81: ``make
final``, ``make bstep`` and ``make GRADE=f final``) and run 31w (commit 7528128: ``make
GRADE=w final``) in checkouts of their own, with their own build folders, while the
release run went on. The final DEF, netlist and SPEF of each level are byte for byte
equal to the release run's (first 16 hex digits of the SHA-256 of each file)::

  level   file      release run (f4d96a9)  rebuilt reference        reference commit
  evs     evs.def   b88af39a2027f51d       b88af39a2027f51d  equal  b245d81
  evs     evs.v     6b819ffae5a9d724       6b819ffae5a9d724  equal  b245d81
  evs     evs.spef  0c0129853571f8a6       0c0129853571f8a6  equal  b245d81
  evs_b   evs.def   498c8f911a6518d7       498c8f911a6518d7  equal  b245d81
  evs_b   evs.v     39180e261499348b       39180e261499348b  equal  b245d81
  evs_b   evs.spef  7ec7be5a6ad37bb4       7ec7be5a6ad37bb4  equal  b245d81
  evs_f   evs.def   7e4d3523aac83312       7e4d3523aac83312  equal  b245d81
  evs_f   evs.v     f6edb5f11d5978f6       f6edb5f11d5978f6  equal  b245d81
  evs_f   evs.spef  b77be37899fb5f64       b77be37899fb5f64  equal  b245d81
  evs_w   evs.def   35b4e375b7e84674       35b4e375b7e84674  equal  7528128
  evs_w   evs.v     de9c919ad6b047c8       de9c919ad6b047c8  equal  7528128
  evs_w   evs.spef  4556dd943404fd18       4556dd943404fd18  equal  7528128

Both references were rebuilt on this machine, since the earlier builds were made on
the previous one. The comparison therefore shows that the changed
scripts give the released layouts, and, with the figures below, that the new machine
gives the figures of the record; it does not compare files across the two machines.

The sign-off runs
-----------------

``make signoff`` ran the four sign-off runs one after another at six threads, each with
``--release``, and ``flow/memory_monitor.py`` sampled each run every 2 s. Wall time and
peak are the monitor's (``build/signoff-memory.log``); the peak is the run's
proportional set size, summed over the sign-off process and all its descendants.

=========  ============================================  ======  ===========  ========  ==========
level      ``signoff run --release``                     passed  wall time    peak      machine at
                                                                                        the peak
=========  ============================================  ======  ===========  ========  ==========
``evs``    SIGNOFF PASS, lock PASS, ``record`` 23 of 23  29      56 min 17 s  19.5 GiB  22.5 GiB
``evs_b``  SIGNOFF PASS, lock PASS, ``frozen`` 7 of 7,   30      60 min 7 s   24.0 GiB  27.6 GiB
           ``record`` 26 of 26
``evs_f``  SIGNOFF PASS, lock PASS, ``record`` 23 of 23  29      60 min 36 s  21.1 GiB  21.7 GiB
``evs_w``  SIGNOFF PASS, lock PASS, ``record`` 23 of 23  29      47 min 20 s  20.4 GiB  21.1 GiB
=========  ============================================  ======  ===========  ========  ==========

The last lines of the four runs::

  SIGNOFF PASS evs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS evs_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS evs_f: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS evs_w: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``evs_w`` passes 29 checks where its record run passed 28, since ``record`` now has
run 31w's figures to compare with.

The sign-off command's ``record`` check passed on each level, so every recorded figure
lies within its bar of ``runs/signoff.csv``. Read against the csv to the digits that
each row gives, with a short script that is not part of the repository, every recorded
figure of the four runs' ``report.json`` equals its row: setup +32.0, +25.7, +35.2 and +35.2 ps, hold
+9.8, +9.8, +9.8 and +9.4 ps, power 53.23, 53.23, 60.45 and 53.24 mW for ``evs``,
``evs_b``, ``evs_f`` and ``evs_w``. The figures of release 1.2 and of run 31w thus stand
as the figures of release 1.3.

The project's checks
--------------------

Beside the first two sign-off runs, ``signoff-checks`` ran every project check with its
self-test, and all passed (``make checks checks-selftest checks-b xor xor-selftest
bstep-equiv handoff-check handoff-check-b``, the grade's and the derivative's source
checks and self-tests, ``checks-f``, ``checks-w``, the pin lists, the read-back of the
four levels' views, the derivative's floorplan self-test, and the path class and memory
monitor self-tests). The A-step, B-step and grade read as in release 1.2 (``clk`` skew
38.7 ps and insertion 342.5 ps on the A-step, the XOR empty below M1, the B-step's
netlist equivalent to its patched RTL). The derivative read as on run 31w: ``clk``
insertion 292.5 ps and skew 42.1 ps at the slow corner, 485 pin lines equal to
``doc/pins_w.txt``, 2,904 abstract shapes inside the 248.940 x 123.660 um outline. Each
self-test failed its bad input, as it should; the log's ``xor: FAIL`` line is the
XOR self-test's moved cell.

Concurrency
-----------

The four runs peaked at 19.5, 24.0, 21.1 and 20.4 GiB, and the machine at 27.6 GiB,
with the release run's own build of the derivative and a reference rebuild in another
checkout beside the B-step's run. Two runs side by side could meet at 47.1 GiB with the
memory in use before a run, the whole of the machine's 47.2 GiB, so one run at a time
stays, with at least 21 GiB to spare beside the largest run. The record of the
measurement and of this choice is ``signoff-memory.rst``.

Worst paths
-----------

``make signoff-paths`` on the four release runs' folders gives the same worst setup
and hold paths as the records: ``evs`` +32.0 ps (``u_counters.count[288]`` to
``count[319]``) and +9.8 ps, ``evs_b`` +25.7 ps (``u_swap.merge_stage_q[9]`` to
``spare_39_flop_1``) and +9.8 ps, ``evs_f`` +35.2 ps (``u_slot_ctrl.countdown_q[4]`` to the
swap unit's candidate arbiter) and +9.8 ps, and ``evs_w`` +35.2 ps (``u_swap.age_q[385]`` to ``group_max_q[109]``) and
+9.4 ps (``u_regs.s_axil_rdata[13]`` to ``s_axil_rdata[15]``). The excerpts stand
in ``signoff-paths-1.2.rst`` and ``derivative-closure.rst`` and are not repeated.

Continuous integration and what was not run
-------------------------------------------

After the release run, ``.ci/run`` in a fresh clone of commit f4d96a9, with an empty
home folder, passed its 11 steps in 1,319 s (22 minutes), on the machine with nothing
else running.

No run of ``make signoff`` at other thread counts or with two sign-off runs side by side
was made.
