Register port reset gate and macro check derates: runs 32, 32b, 33f and 34w
===========================================================================

Two repairs after release 1.3, each made on every level: the register port no longer
takes a request once the ``clk`` domain is in reset, and the macros' setup and hold
checks take the specification's 10% derate (*eysturoy-evs specification*, section
"Timing budget"). Run 32 is the A-step laid out again from the changed RTL and SDC,
row 32b its B-step (the metal change on run 32), run 33f the 900 MHz grade and run 34w
the 2:1 derivative. All were built by ``make`` in the working checkout, from commits
1834eb8 to 6c5e182, on a machine whose build cache was empty, and signed off there with
``--record``.

The register port in reset
--------------------------

``evs_regs`` held ``awready``, ``wready`` and ``arready`` low while a ``clk``-domain copy
of the synchronized reset was set. The copy was one more ``clk`` flop behind the
synchronizer, so the ``ctl_clk`` registers saw the ``clk`` domain's reset one cycle after
the ``clk`` registers had acted on it, and a request first sampled in that cycle was
taken. The gate now reads the synchronizer's output. No other place in the RTL holds a
delayed copy of one domain's reset for the other.

The testbench is the specification's locked copy, which judges the register port's
ready from the fourth cycle after ``rst_n`` falls and presents a read and a write at
each offset from 0 to 5 cycles after it, at both ``ctl_clk`` phases. ``signoff run
signoff/evs.toml --only bench`` on the RTL of release 1.3 with that bench::

  FAIL  bench        15 of 16 items passed, 55 s
          fail run/test=rst: BENCH FAIL, after: ERROR at edge 1556: register port ready while a domain is in reset

and the ``rst`` run's log holds four such errors, at edges 1556, 1852, 2738 and 3034.
With the change all 16 runs pass, on the A-step and on the B-step (the sign-off runs
below). The B-step's patches apply unchanged but for their line numbers.

The macros' setup and hold checks
---------------------------------

The SDCs derated only the macros' arcs (``-cell_delay``), which in OpenSTA never scales
a setup or hold check, so every macro input was timed against the view's 50 ps. The
functional and shift SDCs now add ``-cell_check`` derates of 1.10, early and late, on
``fakeram_256x64`` and ``fakeregfile_64x64``, and the grade's SDC is written again by
its generator. ``make check-macros`` (in ``make checks`` of every level) times one
input of each macro kind under the level's functional SDC, at each corner in a session
of its own, with the SDC's derates and again with none, and fails unless each check is
1.10 times the view's. On run 32's final netlist (``build/checks/macro_checks.rpt``)::

  == constraints/evs_func.sdc, slow corner, g_backlog_bank[0].g_backlog_type[0].u_backlog.u_sram.u_ram/ce_in, setup with the SDC's derates
  ...
   -55.000 1157.000   library setup time
  ...
  == constraints/evs_func.sdc, slow corner, g_backlog_bank[0].g_backlog_type[0].u_backlog.u_sram.u_ram/ce_in, hold with the SDC's derates
  ...
    55.000   63.000   library hold time

  macros evs_func slow: g_backlog_bank[0].g_backlog_type[0].u_backlog.u_sram.u_ram/ce_in setup 55.0 ps, 1.10 x the view's 50.0 ps   PASS
  macros evs_func slow: g_backlog_bank[0].g_backlog_type[0].u_backlog.u_sram.u_ram/ce_in hold 55.0 ps, 1.10 x the view's 50.0 ps    PASS
  macros evs_func slow: u_swap.u_counts.u_regfile/wen_in setup       55.0 ps, 1.10 x the view's 50.0 ps   PASS
  macros evs_func slow: u_swap.u_counts.u_regfile/wen_in hold        55.0 ps, 1.10 x the view's 50.0 ps   PASS

The same holds at the fast corner and on the B-step's, the grade's and the
derivative's netlists. Its self-test drops the ``-cell_check`` lines and sees the check
fail at 50.0 ps, 1.00 times the view. The shift SDC is not checked this way: there
``scan_en`` holds the macro clock gates' test enable at 1, such a gate passes no edge
in OpenSTA, and a session finds no timed macro input. The sign-off command times them.

The synthesized netlist follows the SDC, and the A-step's has 50,639 cells where
release 1.3's had 50,529. Hold repair now pads the macro inputs to 55 ps: run 32 has
863 hold buffers on macro inputs against run 26's 758, and 2,132 hold buffers in all
against 2,423 (``make breakdown``, ``BREAKDOWN_NAME='run 32'``).

Layouts
-------

The flow's figures at its last stage, on its own extraction (ps; area is the
standard-cell area with spares, without taps and macros)::

  run   level   placement WNS  final WNS  hold (fast)  DRC  cells   area um2  global route
  32    evs     +48.9          +29.6      +4.1         0    56,945  9,269     no overflow
  32b   evs_b   \-             +13.0      +4.1         0    56,945  9,269     \-
  33f   evs_f   +42.0          +15.2      +10.9        0    57,661  9,362     no overflow
  34w   evs_w   +46.4          +19.5      +10.7        0    57,354  9,246     2 tracks over at the end, free tracks left

No run needed a change to a setting. The routed ECO stage left setup as it was on runs
32 and 34w, and its hold repair cost the grade 8.6 ps of it (+23.8 to +15.2 ps).

B-step
------

The metal change's first pass on run 32 missed setup on one new path by 14.3 ps at the
slow corner (flow extraction): from ``u_swap.merge_stage_q[11]`` through the feedback
skid's count logic and the spare AO21 into the spare flop that holds that skid's
``above_two_q``. The flop nearest the skid, in spare cluster 40, shared 3 of the 8
levels of its clock path with the skid's count register, so the path got 14.8 ps of
clock reconvergence credit where the count register's own path gets 42.2 ps. Taking a
flop of cluster 16, which shares 7 levels, alone gave -32.1 ps: its AO21 stayed at
cluster 40 and drove 5.8 fF of wire to it (66.7 ps, 48.2 ps of setup at the flop's
slow input). ``flow/bstep.tcl`` now takes each select flop, within 10 um of the
nearest free one, where its clock path shares the most levels with the count
register's, and then the AO21 beside that flop, so that the count logic's drivers carry
the wire. The path then met setup by 13.0 ps at the flow (credit 49.0 ps) and by
32.2 ps at sign-off. The flops of clusters 13, 14, 15 and 16 were taken, one each, and
the free spares still reach every core point within 19.0 um (gates) and 19.6 um
(flops) (``make checks-b``). ``doc/spares_b.txt`` lists the cells.

Derivative outline
------------------

The derivative's floorplan search takes the smallest outline within 1% of 2:1 that
holds 47% with its taps as placed. On the new netlist (8,369.9 um2 of cells) it first
built 123 of 1,291 candidates and took 249.480 x 123.660 um (30,850.7 um2, 2.0175:1),
where run 31w had 248.940 x 123.660 um (30,783.9 um2). That layout was built and its
configuration written again, but the project's floorplan check, which holds the core
(rows and macros, one row shorter than the die) within 1% as well, failed on it::

  floorplan: core aspect width/height             2.022 (249.480 x 123.390 um), target 2 +- 1%   FAIL

The search now also holds the core within the tolerance. It built 124 candidates, 15
of them with the core outside, and took 247.320 x 124.740 um (4,580 sites by 462 rows,
30,850.7 um2, die 1.9827:1, core 1.9870:1), of the same area; 3,789 taps bring the
starting utilization to 47.00%. Run 34w is that layout, and no sign-off ran on the
first one. The generated sign-off configuration and the pin list were written again
(``make derivative-sources``, ``make pins-w-list``); the pins keep their edges, order
and layers and move with the outline. The A-step and the grade keep their frozen
outlines and do not search, and their rebuilds with the changed floorplan script gave
the same files.

Sign-off
--------

Each level's sign-off ran alone at six threads, watched by ``flow/memory_monitor.py``:
``evs`` and ``evs_b`` in one ``make signoff SIGNOFF_FLAGS=--record``, whose project
checks then stopped on the derivative's stale configuration, so that it started no
further run; ``evs_f`` with the same command after it; and ``evs_w`` on run 34w, after
the outline search was mended. ``--record`` writes each run's figures to ``runs/signoff.csv``, so the
``record`` check compared nothing in these runs (N/A); a run without it compares the
next layout with them.

=========  =====================================  ======  ===========  ========  ==========
level      ``signoff run --record``               passed  wall time    peak      machine at
                                                                                 its peak
=========  =====================================  ======  ===========  ========  ==========
``evs``    SIGNOFF PASS, lock PASS                28      44 min 11 s  18.0 GiB  \-
``evs_b``  SIGNOFF PASS, lock PASS, ``frozen``    29      41 min 44 s  21.6 GiB  22.6 GiB
           passing
``evs_f``  SIGNOFF PASS, lock PASS                28      45 min 57 s  19.0 GiB  19.8 GiB
``evs_w``  SIGNOFF PASS, lock PASS                28      48 min 19 s  18.1 GiB  19.5 GiB
=========  =====================================  ======  ===========  ========  ==========

Wall time and peak are the memory monitor's (the run's proportional set size, summed
over the sign-off process and its descendants). The machine's peak is the largest
sample of each monitor's log: 22.6 GiB over the ``evs`` and ``evs_b`` runs, at 00:50
during ``evs_b``, with the project's checks beside it; 19.8 GiB over ``evs_f``; and
19.5 GiB over ``evs_w``. The largest run peaked 2.4 GiB below release 1.3's largest
(24.0 GiB, ``evs_b``), so one run at a time stays.

The main figures of the four runs, in ps and mW::

  level   setup func SS  setup shift SS  hold func FF  hold shift FF  port spread  power   drop VDD / VSS
  evs     +40.1          +4,746          +9.4          +14.0          17.3         52.87   0.83% / 0.77%
  evs_b   +32.2          +4,746          +9.7          +14.0          17.3         52.87   0.83% / 0.77%
  evs_f   +36.2          +4,746          +9.8          +13.3          13.9         60.01   0.88% / 0.72%
  evs_w   +45.8          +4,799          +9.8          +13.6          16.2         52.82   0.88% / 1.05%

The worst setup paths (``make signoff-paths``): ``evs`` from
``u_slot_ctrl.refill_slot[21]`` to a refill arbiter's ``above_q[15]``, ``evs_b`` from
``u_swap.merge_stage_q[11]`` to ``spare_16_flop_0`` (the feedback select of the
B-step), ``evs_f`` from ``u_counters.count[192]`` to ``count[223]``, and ``evs_w`` from
``u_swap.age_q[387]`` to ``group_max_q[109]``. Every worst hold path lies inside the register block, between
``ctl_clk`` registers.

The four runs' last lines::

  SIGNOFF PASS evs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS evs_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS evs_f: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS evs_w: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Project checks
--------------

``make signoff-checks`` on the final layouts of all four levels, in the working
checkout at commit 6c5e182 (it rebuilt the A-step, B-step and grade first, to the same
files), passed every check and self-test and exited 0: ``make checks checks-selftest
checks-b xor xor-selftest bstep-equiv handoff-check handoff-check-b``, the grade's
source check and self-test, ``checks-f``, ``pins-f-selftest`` and
``handoff-check-f``, the derivative's source check and self-test, ``checks-w``,
``pins-w-selftest``, ``handoff-check-w`` and ``GRADE=w selftest-floorplan``, and the
path class and memory monitor self-tests. ``checks-selftest`` now counts seven checks
seen to fail on bad inputs, the macro check among them::

  selftest: no_check_derate fails as expected: macros no_check_derate slow: g_backlog_bank[0].g_backlog_type[0].u_backlog.u_sram.u_ram/ce_in setup 50.0 ps, 1.00 x the view's 50.0 ps   FAIL
  checks-selftest: PASS (7 checks seen to fail on bad inputs)

The figures, at the slow corner where a clock is named::

  check                      evs (run 32)   evs_b (32b)    evs_f (33f)    evs_w (34w)
  utilization placed         48.2%          48.2%          48.2%          48.2%
  SLVT share                 1.9%           1.9%           2.9%           4.3%
  spares reach, gates/flops  18.9 / 19.5    19.0 / 19.6    18.9 / 19.4    18.9 / 19.4 um
  clk insertion / skew       316.5 / 51.3   316.4 / 51.2   339.2 / 39.9   280.6 / 47.4 ps
  chains                     770 to 771     770 to 771     770 to 771     770 to 771
  macro checks               55.0 ps        55.0 ps        55.0 ps        55.0 ps

The B-step's XOR is empty on every layer below M1, and its netlist is equivalent to the
patched RTL (``make bstep-equiv``). The grade's pin list equals ``doc/pins.txt`` (485
lines) and the derivative's ``doc/pins_w.txt`` (485 lines); the derivative's abstract
holds 2,922 shapes inside its 247.320 x 124.740 um outline. That run of the checks
first failed on the derivative's floorplan, as told above; the figures here are from
the run after the outline was searched again.

Against release 1.3
-------------------

Each pair is release 1.3's figure (runs 26, 26b, 28f and 31w, from ``runs/signoff.csv``
before these runs) and this one's::

  figure                     evs              evs_b            evs_f            evs_w
  setup func SS (ps)         +32.0 / +40.1    +25.7 / +32.2    +35.2 / +36.2    +35.2 / +45.8
  hold, all corners (ps)     +9.8 / +9.4      +9.8 / +9.7      +9.8 / +9.8      +9.4 / +9.8
  power (mW)                 53.23 / 52.87    53.23 / 52.87    60.45 / 60.01    53.24 / 52.82
  synthesized cells          50,529 / 50,639  50,543 / 50,691  50,714 / 50,756  50,529 / 50,639
  placed cells               57,569 / 56,945  the same         58,773 / 57,661  57,728 / 57,354
  die (um)                   unchanged        unchanged        unchanged        248.940 x 123.660 /
                                                                                247.320 x 124.740

The macro checks' derate costs each path into a macro 5 ps of setup and asks 5 ps more
of hold. Neither shows in the worst paths, which end elsewhere; hold repair placed 105
more buffers on macro inputs in run 32 than in run 26, and the layouts came out with
fewer cells in all.

Mutants
-------

The mutants are drawn over the RTL, and the one flop fewer changed the A-step's draw:
26 of 30 are caught (bar 26) and 16 of 20 control mutants (bar 14), where release 1.3
caught 27 of 30. The new survivor is mutant 9, the application type's write grant
stuck at 1 in ``rtl/evs.sv`` line 328, so that slot control commits a position-1
enqueue of that type in a cycle in which its backlog macro gave the write slot to
another request. It is not equivalent to the RTL. A probe in a scratch copy of the
RTL, which printed every cycle with a position-1 write request whose write was not
granted, saw two such cycles in all 14 runs of the locked bench, both of the network
type in the ``swap`` run, and none of the application type; the bench takes no new
case. The B-step's draw catches 27 of 30 and 16 of 20, as before.

Not run
-------

- No ``make signoff`` ran from a clean checkout, and these runs are not a release run:
  the four sign-off runs used the working checkout's build folder. The final DEF,
  netlist and SPEF of the A-step, B-step and grade were rebuilt in a fresh clone of
  commit 6c5e182 and came out byte for byte the same; the derivative was not rebuilt
  there, and the GDS files were not compared.
- ``make power-swap`` and the grade's and the derivative's breakdowns were not run
  again.
