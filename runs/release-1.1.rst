Release 1.1
===========

Release 1.1 is commit 3aa8f4a (tag ``v1.1``): the RTL with the five port
repairs and the batch overlap (commit 688afd9's RTL), laid out by run
full-13 up to its final database and by run full-14's ECO passes, with
that run's views and ``runs/signoff.csv`` (``runs/full-14.rst``).

Run at the release commit
-------------------------

``signoff run signoff/hxe.toml -j 8 --release --out
build/signoff-runs/release14`` in a checkout of 3aa8f4a beside the lock
folder, on run full-14's build folder, with an empty HOME (00:37 to 01:13
on 26 December), ends::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hxe: 31 passed; not applicable: frozen, antenna, levels

Not applicable: frozen (the configuration freezes nothing), antenna (the
kit has no antenna rules), levels (no hardened block). An earlier start of
the same run at commit d6de495 failed the lock check, since commit fe42996
had removed two locked clock-gate models; commit 95f7104 restored them, and
the run was started again.

The figures are run full-14's: setup +22.1 ps at SS, hold +6.8 ps at FF,
no slew miss, IR drop 1.34%, power 133.6 mW, standard-cell power 21.32 mW
against the goal of 21.4 mW; ``make check-clock-tree`` passes every target
(clk_core skew 69.3 ps). ``make ci`` passed in a fresh clone of 3aa8f4a.

What the release leaves open
----------------------------

The project's own row ``cell_count`` in ``signoff/pending`` (74,730 placed
against about 48,000 planned). The README's Open list holds the rest.

What this record does not show
------------------------------

The build folder's stages up to the final database are run full-13's, from
a clean clone of 688afd9 with an empty build folder; full-14 ran only the
ECO passes, on a copy of that folder. No ``make signoff`` from an empty
build folder has run at the release commit, so the release's database has
not been rebuilt from nothing by the release's own flow.
