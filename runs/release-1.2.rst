Sign-off of release 1.2
=======================

Release 1.2 adds the 900 MHz grade ``evs_f`` (run 28f) to the A-step ``evs`` and the
B-step ``evs_b`` of release 1.1 (runs 26 and 26b). We ran ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit b245d81, beside the project's
other checkouts so that the lock check could read the specification's locked files.

What the clean checkout built
-----------------------------

The checkout rebuilt all three levels from the committed files. The A-step's and the
B-step's final DEF, netlist and SPEF are byte for byte those of release 1.1, and the
grade's netlists, DEF and SPEF, from synthesis to the final stage, equal those of run
28f in the working checkout. Its GDS differs from run 28f's only in the library and
cell records' time stamps.

The sign-off runs
-----------------

``make signoff`` started the three sign-off runs side by side at five threads each.

=========  ==============================================================  =========
level      verdict                                                         passed
=========  ==============================================================  =========
``evs_b``  SIGNOFF PASS, figures equal to release 1.1's record             29
``evs_f``  SIGNOFF PASS                                                    28
``evs``    SIGNOFF FAIL, ``routing`` in error                              27
=========  ==============================================================  =========

The A-step's failure is not in the design. The routing check's rule run ended with
``openroad exited with -9``, and the kernel's log holds the kill::

  Out of memory: Killed process 16553 (openroad.bin) total-vm:8712888kB,
  anon-rss:8273020kB

The three runs together had used up the machine's 47 GB. Every other check of
``evs`` passed, and its recorded figures equal release 1.1's (setup +32.0 ps, hold
+9.8 ps, 53.23 mW, 57,569 cells). Since a failed run stops ``make signoff``, the
project's own checks did not start. From commit e9839f9 on, ``make signoff`` runs two
of the three sign-off runs side by side at six threads, and the third when one ends.

The record of ``evs_b`` and ``evs_f`` went into ``runs/signoff.csv`` at commit
4a5ead6. The rows of ``evs`` are those of release 1.1, which its run matched.

Checks and release runs
-----------------------

In the same checkout, updated to commit 4a5ead6 (the record, with the Makefile fix and
documents, and no change to any input of the layout), we then ran the rest of ``make
signoff`` and ``signoff run --release`` on each level, at most two sign-off runs at a
time:

* ``make checks checks-selftest checks-b xor xor-selftest bstep-equiv handoff-check
  handoff-check-b``, then ``make grade-sources-check grade-sources-selftest checks-f
  pins-f-selftest handoff-check-f``, the last two lines of ``make signoff``, passed in
  38 minutes beside the first two release runs. On the A-step and B-step they read
  as in release 1.1 (``clk`` skew 38.7 ps and insertion 342.5 ps, spare reach 19.0 and
  19.5 um, or 19.1 and 19.5 um over the B-step's free spares), the XOR is empty below
  M1 and the B-step's netlist is equivalent to its patched RTL. On the grade they read
  as on run 28f, its pin list equals ``doc/pins.txt``, and its SDC and design
  description equal a fresh copy from the 800 MHz ones. Every self-test failed its bad
  input as it should.

=========  ==========================================================  ======  ======
level      ``signoff run --release``                                   passed  record
=========  ==========================================================  ======  ======
``evs``    SIGNOFF PASS, lock PASS, ``routing`` passed                 29      23/23
``evs_b``  SIGNOFF PASS, lock PASS, ``frozen`` 7 of 7                  30      26/26
``evs_f``  SIGNOFF PASS, lock PASS                                     29      23/23
=========  ==========================================================  ======  ======

Not run: a second ``make signoff`` from a clean checkout with the fixed Makefile,
which would take about two and a half hours. The release run of ``evs`` is a full
sign-off run of the same layout, and it passed.
