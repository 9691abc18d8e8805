Memory of the sign-off runs
===========================

A sign-off run of the A-step ``evs`` at six threads needs at most 20.1 GiB, and
8.6 GiB of that is a single rule run of the routing check. In release 1.2, ``make
signoff`` started three sign-off runs side by side at five threads, and the kernel
killed a routing rule run of ``evs`` when the machine ran out of memory
(``release-1.2.rst``). We measured one run so that ``make signoff`` of release 1.3
can take its concurrency from figures rather than from that failure. Only ``evs`` was
measured first, and the derivative's record run later, with the same monitor. The
figures of ``evs_b`` and ``evs_f`` will come from the release run of 1.3.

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

=========  ============  ===========  ========================================  ============
level      wall time     peak memory  check at the peak                         machine peak
=========  ============  ===========  ========================================  ============
``evs``    59 min 27 s   20.1 GiB     ``routing``, its rule run on tile 17      33.2 GiB
                                      (8.6 GiB)
``evs_b``  release run   release run  release run                               release run
``evs_f``  release run   release run  release run                               release run
``evs_w``  51 min 13 s   20.5 GiB     timing audits, equivalence and grid side  26.4 GiB
                                      by side, 9 minutes in (largest process
                                      3.0 GiB); 17.3 GiB in ``routing``
=========  ============  ===========  ========================================  ============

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

Not measured
------------

The levels ``evs_b`` and ``evs_f`` were not run. The build stages before
sign-off and the project's own checks were not watched. No run at fewer than six
threads was made, so we do not know how much of the 11.5 GiB beside the routing rule
run a lower thread count would save. A process that lives less than 2 s between two
samples is missed. The other jobs on the machine may have lengthened the wall time.
