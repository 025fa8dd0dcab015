Release 1.0
===========

Release 1.0 is commit 32b0c6e (tag ``v1.0``): the RTL frozen at e54a155
with four timing changes since, the flow of commit f0daa04 (two-pass ECO),
the views and ``runs/signoff.csv`` of the two-pass ECO database of run
full-9 (``runs/full-9.rst``).

Runs at the release commit
--------------------------

Both ran in a checkout of 32b0c6e beside the lock folder, so that the lock
check compares the locked limits, with a copy of run full-9's build folder
(a clean build at commit 6997d45, moved to f0daa04 for the two-pass ECO).
Every stage's input stamp matched, so no flow stage ran again; the
scan-shift simulation, four-state check, clock-tree check, view read-back
and sign-off ran in full.

``make signoff`` (19:06 to 20:08), last line of the sign-off run::

    SIGNOFF PASS hxe: 31 passed; not applicable: frozen, antenna, levels

``signoff run signoff/hxe.toml --release -j 8 --out
build/signoff-runs/release`` (19:10 to 19:51), run once::

    SIGNOFF PASS hxe: 31 passed; not applicable: frozen, antenna, levels

Both passed lock (2 of 2), rebuilt (6 of 6 views), record (18 of 18
figures) and every other check. Not applicable: frozen (the configuration
freezes nothing), antenna (the kit has no antenna rules), levels (no
hardened block). Figures of the sign-off run::

    setup slack +12.4 ps (SS, func)   hold slack +7.4 ps (FF, both modes)
    cell area 12,642 um2              placed standard cells 72,868
    wire length 1,114,220 um          power 136.14 mW, IR drop 1.46%
    synthesized cells 52,115          timed endpoints 87,470

The other checks of ``make signoff`` on the same database:

- ``make check-clock-tree``: every target passes; clk_core skew 65.3 ps,
  latest 288.8 ps; core-to-fab mean insertion 16.0 ps; hold buffers 4.3%
  of standard-cell area (7,506 buffers); SLVT 3.0%. Its bad input fails as
  it should.
- Scan shift and four-state pass, and each catches its deliberate fault.
- ``make check-views`` fails on 3 of 24 compared arcs (the outputs'
  earliest change 15.3 and 18.9 ps later at SS, 11.2 ps at FF); that is the
  project's row ``views_output_arcs``, which ``make signoff`` prints and
  goes past (``make: [Makefile:92: signoff] Error 2 (ignored)``).

What the release leaves open
----------------------------

The project's own rows in ``signoff/pending``: ``cell_count`` (72,868
placed against about 48,000 planned) and ``views_output_arcs``. The
README's Open list holds the rest: clock nets rewired by detailed route,
two surviving mutants, the repeated queue module.

What this record does not show
------------------------------

The release commit's ``make signoff`` above did not start from an empty
build folder: its stages before the ECO were built by run full-9 from a
clean clone of commit 6997d45, whose flow up to the final database is the
release's (the same input stamps), and the ECO stages by the same folder
at f0daa04. A clean clone of commit dd02858 (the release's flow) with an empty build
folder and an empty HOME, run full-10, ran ``make signoff`` from 16:27. Its
databases have the same SHA-256 as those that the release runs read:

::

    stage                          full-10            full-9 build folder (release runs)
    global route                   c03cf743f292dec2   c03cf743f292dec2
    detailed route                 443126cceadf6f10   443126cceadf6f10
    ECO first pass                 892e60eb889218fb   892e60eb889218fb
    ECO second pass (signed off)   34646c400b30fff2   34646c400b30fff2

So the signed-off database is rebuilt bit for bit from an empty build
folder by the release's flow. Run full-10's views and sign-off had not
ended when this record was written, so its own verdict is not read here.
