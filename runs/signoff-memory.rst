Memory of the sign-off runs
===========================

A sign-off run at six threads needs 19.5 to 24.0 GiB: the A-step ``evs`` at most
20.1 GiB, 8.6 GiB of that a single rule run of the routing check, and the B-step
``evs_b`` the most, 24.0 GiB. In release 1.2, ``make
signoff`` started three sign-off runs side by side at five threads, and the kernel
killed a routing rule run of ``evs`` when the machine ran out of memory
(``release-1.2.rst``). We measured one run so that ``make signoff`` of release 1.3
can take its concurrency from figures rather than from that failure. Only ``evs`` was
measured first, and the derivative's record run later, with the same monitor. The
figures of ``evs_b`` and ``evs_f``, and of all four levels in one ``make signoff``, came
from the release run of 1.3.

How we measured
---------------

``flow/memory_monitor.py`` runs beside the sign-off command and does not wrap it.
Every 2 s it reads the machine's used memory (MemTotal less MemAvailable) and, for
each running ``signoff run`` of a configuration, sums the proportional set size (Pss)
of that process and all its descendants. Pss divides each shared page among the
processes that map it, so the sum over a tree counts no page twice. A run's wall time
is taken from the first to the last sample that saw it. ``make
memory-monitor-selftest`` shows that the monitor sums a known tree of a 500 MiB child
and a 200 MiB grandchild under a stand-in ``signoff run x.toml`` (it reads 724 MiB),
and that it fails when the configuration it watches never runs.

The run used the A-step layout built by the clean checkout of release 1.2 (run 26,
byte for byte release 1.1's), with ``build/flow`` of this checkout pointing at it,
and the thread count of ``make signoff``::

  python3 flow/memory_monitor.py build/mem-evs-monitor.log --config signoff/evs.toml &
  signoff run signoff/evs.toml -j 6 --out build/mem-evs

It ended as release 1.2's run did, with the same figures (setup +32.0 ps, hold
+9.8 ps, 53.23 mW)::

  SIGNOFF PASS evs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The monitor's summary::

  samples: 1786, memory as Pss
  machine peak used: 34013 MiB at 2026-12-21 09:52:54
  run signoff/evs.toml: first seen 2026-12-21 08:58:40, last seen 2026-12-21 09:58:04,
    wall 3564 s, peak 20558 MiB at 2026-12-21 09:25:21, largest descendant openroad.bin 8762 MiB

Figures
-------

The first two rows are the runs measured on their own, the other four the release run
of 1.3 (`release-1.3.rst`_), where ``make signoff`` ran the four levels one after
another on a clean checkout. "Machine" is the machine's used memory at the run's peak,
which includes whatever else ran then.

=========  ================  ============  ===========  =========================================  ========
level      run               wall time     peak memory  checks at the peak                         machine
=========  ================  ============  ===========  =========================================  ========
``evs``    alone             59 min 27 s   20.1 GiB     ``routing``, its rule run on tile 17       24.1 GiB
                                                        (8.6 GiB)
``evs_w``  record, run 31w   51 min 13 s   20.5 GiB     timing audits, equivalence and grid side   26.4 GiB
                                                        by side, 9 minutes in (largest process
                                                        3.0 GiB); 17.3 GiB in ``routing``
``evs``    release 1.3       56 min 17 s   19.5 GiB     10 minutes in, before ``routing``'s rule   22.5 GiB
                                                        runs (largest process 3.0 GiB)
``evs_b``  release 1.3       60 min 7 s    24.0 GiB     7 minutes in, before ``routing``'s rule    27.6 GiB
                                                        runs (largest process 2.9 GiB)
``evs_f``  release 1.3       60 min 36 s   21.1 GiB     ``routing``, at the end of its rule run    21.7 GiB
                                                        on tile 21-1 (9.0 GiB)
``evs_w``  release 1.3       47 min 20 s   20.4 GiB     8 minutes in, before ``routing``'s rule    21.1 GiB
                                                        runs (largest process 3.0 GiB)
=========  ================  ============  ===========  =========================================  ========

The peak came in the last sample before the routing check's rule run on tile 17
ended. Two seconds later the sum had dropped by 8.5 GiB, from 20,558 to 11,870 MiB::

  2026-12-21 09:25:21             24720  signoff/evs.toml=20558:openroad.bin
  2026-12-21 09:25:23             22822  signoff/evs.toml=11870:openroad.bin

The run's second highest point, 19.3 GiB, came likewise at the end of the rule run on
tile 21-1, and the sum dropped by 8.9 GiB. Beside the rule run on tile 17 the tool
logs of the run folder show the two slow-corner timing audits and the checks power,
macros, drc, gatesim and mutants at work, which together held the other 11.5 GiB. The
routing check ran from 16 to 43 minutes into the run, with its rule runs one after
another. In release 1.2 the rule run on tile 17-1 was the one killed, with 7.9 GiB
resident.

The machine was shared with other jobs during the run. At the run's peak the machine
used 24.1 GiB, and its own peak of 33.2 GiB came late in the run, when the sign-off run
held only 9.8 GiB. The machine's column is therefore no figure of the sign-off run.

Concurrency
-----------

Peaks of runs side by side add when they meet, and nothing in ``make signoff`` keeps
them apart. A routing check lasts about 27 minutes, nearly half of a run, so two runs
side by side are likely to meet there. The kernel gives 47.2 GiB of the 48 GiB machine, and about 2 GiB is in
use before any run starts.

====================  ===========================  ==================
runs side by side     sum of peaks, with 2 GiB     share of 47.2 GiB
====================  ===========================  ==================
1                     22.1 GiB                     47%
2                     42.2 GiB                     89%
3                     62.2 GiB                     over the machine
====================  ===========================  ==================

Three runs cannot fit, as release 1.2 found. Two would leave 5 GiB, less than one
routing rule run, and that for a peak measured on ``evs`` alone, while ``evs_f`` and
the new floorplan of ``evs_w`` may need more. We conclude that ``make signoff`` should
run one sign-off run at a time at six threads, which leaves about 25 GiB free. The
cost is time: four runs of about an hour each follow one another, where two at a time
would take about two hours. The ``signoff`` target now runs them one at a time, and
builds the next level and runs the project's checks beside each run.

The derivative
--------------

The record run of ``evs_w`` on run 31w went the same way, beside the monitor::

  python3 flow/memory_monitor.py build/memory-w31.log --config signoff/evs_w.toml &
  signoff run signoff/evs_w.toml -j 6 --out build/so-w31 --record

  SIGNOFF PASS evs_w: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  run signoff/evs_w.toml: first seen 2026-12-21 10:44:06, last seen 2026-12-21 11:35:19,
    wall 3073 s, peak 20951 MiB at 2026-12-21 10:53:13, largest descendant openroad.bin 3028 MiB

Its peak, 20.5 GiB, came nine minutes in, while the timing audits, the equivalence and
the grid check ran side by side, and no single process held more than 3.0 GiB. Its
routing check, on the shorter rows of the 2:1 outline, peaked at 17.3 GiB for the
run. Both levels thus need about 20 GiB, and the conclusion above stands: one run at
a time, as ``make signoff`` now does. The derivative's run shared the machine too,
with the project's checks and a CI run, and at its peak the machine used 26.4 GiB.

The release run of 1.3
----------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit f4d96a9 ran the
four sign-off runs one after another at six threads, with the monitor started by the
target itself (`release-1.3.rst`_). All four ended SIGNOFF PASS. The monitor's summary
(``build/signoff-memory.log``)::

  samples: 6745, memory as Pss
  machine peak used: 28302 MiB at 2026-12-21 15:01:26
  run signoff/evs.toml: first seen 2026-12-21 13:57:21, last seen 2026-12-21 14:53:38,
    wall 3377 s, peak 19981 MiB at 2026-12-21 14:06:57, largest descendant openroad.bin 3065 MiB
  run signoff/evs_b.toml: first seen 2026-12-21 14:54:02, last seen 2026-12-21 15:54:08,
    wall 3607 s, peak 24612 MiB at 2026-12-21 15:01:26, largest descendant openroad.bin 3008 MiB
  run signoff/evs_f.toml: first seen 2026-12-21 15:54:10, last seen 2026-12-21 16:54:47,
    wall 3636 s, peak 21584 MiB at 2026-12-21 16:21:13, largest descendant openroad.bin 9245 MiB
  run signoff/evs_w.toml: first seen 2026-12-21 16:54:49, last seen 2026-12-21 17:42:09,
    wall 2840 s, peak 20917 MiB at 2026-12-21 17:02:49, largest descendant openroad.bin 3045 MiB

The B-step's run is the largest, 24.0 GiB seven minutes in, when its early checks run
side by side, before its routing rule runs. The monitor does not split the sum by
check, so which of them added the 4.5 GiB over the A-step's early peak is not known;
the B-step runs more bench cases than the A-step (the two refill-wait goals). The grade's peak came at the end of
a routing rule run of 9.0 GiB, as the A-step's did when it was measured alone; in the
release run the A-step's and the derivative's early peaks were higher than their
routing rule runs. The same layout thus peaks in different checks from run to run, by
about 0.6 GiB (20.1 and 19.5 GiB for ``evs``, 20.5 and 20.4 GiB for ``evs_w``).

The machine's own peak, 27.6 GiB, came at the B-step's peak, while the release run's
build of the derivative ran beside it and a rebuild of run 31w in another checkout
(`release-1.3.rst`_) ran too. It left 19.6 GiB of the 47.2 GiB free.

With these figures the choice stands. The two largest peaks, 24.0 and 21.1 GiB, with
2 GiB in use, sum to 47.1 GiB: two runs side by side could take the whole machine if
their peaks met. One run at a time leaves at least 21 GiB beside the largest run, which
is room for the next level's build and the project's checks, as ``make signoff`` runs
them. The four runs took 3 hours 45 minutes one after another, and the whole target 3
hours 54 minutes.

Not measured
------------

The build stages before sign-off and the project's own checks were not watched on
their own; they only enter the machine's column. No run at other than six threads was
made, so we do not know how much of a run's peak a lower thread count would save, or
how much time a higher one would gain alone on the machine. A process that lives less
than 2 s between two samples is missed. The other jobs on the machine may have
lengthened the wall times.

.. _release-1.3.rst: release-1.3.rst
