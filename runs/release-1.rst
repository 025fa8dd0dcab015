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

So on this machine the signed-off database is rebuilt bit for bit from an
empty build folder by the release's flow. The sums hold for this machine's
OpenROAD build at the flow's thread counts only. A clean checkout of the
release's flow built on another machine gave every figure of the README,
from global route's slacks to the ECO reports, and SIGNOFF PASS, but other
sums (``7628c9df...`` for global route). So the release is compared by its
figures, and the sums above only show that this machine repeats itself.

Run full-10's own sign-off
--------------------------

Run full-10 was stopped by the end of the session while it built the
views. Its build folder was kept, and ``make signoff`` was run again in a
clean clone of the tag ``v1.0`` beside the lock folder, with that folder
and an empty HOME, on 25 December from 01:35 to 02:51 (``JOBS=4``). Every
flow stage's input stamp matched, so no stage ran again; the four-state and
scan-shift checks with their faults, the clock-tree check, the views, their
read-back and sign-off ran in full. The last line of the sign-off run::

    SIGNOFF PASS hxe: 31 passed; not applicable: frozen, antenna, levels

Its figures are the README's: setup +12.4 ps at SS, hold +7.4 ps at FF,
cell area 12,642 um2, 1,114,220 um of wire, power 136.14 mW, 52,115
synthesized cells, 87,470 timed endpoints. ``make check-clock-tree``
passes every target with the README's figures (clk_core 65.3 ps skew and
288.8 ps latest, clk_fab 57.2 and 289.4 ps, clk_lnk 39.2 and 165.5 ps,
core-to-fab 16.0 ps, hold buffers 4.3%, SLVT 3.0%). ``make check-views``
fails on the three arcs that the README gives (``lnk_tx_data[0]`` min 15.3
ps and ``agg_rsp_data[0]`` min 18.9 ps late at SS, ``agg_rsp_data[0]`` min
11.2 ps at FF), which release 1.0.1 closes.


Release 1.0.1
-------------

Release 1.0.1 is commit 71ae1ad (tag ``v1.0.1``): release 1.0's flow and
layout with an early timing view beside each late one
(``runs/views-2.rst``). In a clean clone of 71ae1ad beside the lock folder,
with a copy of run full-10's build folder, ``make views check-views
check-views-bad`` rebuilt every view from the released ECO database (no
flow stage ran). ``make check-views`` passes in both modes at SS and FF,
min and max, every compared arc within 0.9 ps of the block:

::

    arc (func, SS)       block ps   view ps   diff
    lnk_tx_data[0] min      336.5     336.3   -0.2   pass
    fab_out_data[0] min     436.9     436.1   -0.8   pass
    agg_rsp_data[0] min     364.0     363.8   -0.3   pass
    lnk_tx_data[0] max      627.0     627.2   +0.2   pass

``make check-views-bad`` still catches the SS views against the block at
FF (11 arcs) and the late view read as the early one (2 arcs, the release
1.0 misses). Then ``signoff run signoff/hxe.toml --release -j 4 --out
build/signoff-runs/release`` ran once, from 02:53 to 03:51 on 25 December::

    PASS  lock         3 of 3 items passed, 4 s
    PASS  rebuilt      10 of 10 items passed, 7 s
    SIGNOFF PASS hxe: 31 passed; not applicable: frozen, antenna, levels

The rebuilt check now compares the LEF, the four late and four early views
and the pin order. Every figure is release 1.0's (setup +12.4 ps, hold +7.4
ps, power 136.14 mW). The row ``views_output_arcs`` is closed. The project's
row ``cell_count`` stays open, and so do the README's open items.
