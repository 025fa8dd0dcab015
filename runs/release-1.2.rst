Release 1.2
===========

Release 1.2 is commit ca6a98f (tag ``v1.2``): the present RTL, with the
three port repairs after release 1.1, laid out by run full-18 from an
empty build folder with ``make signoff`` (``runs/full-18.rst``), with that
run's views and ``runs/signoff.csv``.

Run at the release commit
-------------------------

``signoff run signoff/hxe.toml --release -j 7 --out
build/signoff-runs/release12`` in the checkout of run full-18, pulled to
ca6a98f, beside the lock folder, on that run's build folder, with an empty
HOME (10:52 to 11:24 on 27 December), ends::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 5 s
    PASS  drc          3 of 3 items passed, 1713 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 158 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hxe: 31 passed; not applicable: frozen, antenna, levels

Not applicable: frozen (the configuration freezes nothing), antenna (the
kit has no antenna rules), levels (no hardened block). The figures equal
the record run's: setup +12.98 ps, hold +1.17 ps, IR drop 1.41%, power
132.79 mW, standard-cell power 20.499 mW against the goal of 21.4 mW.
``make check-clock-tree`` on the same database passes every target
(clk_core skew 72.8 ps, core-fab match 30.8 ps, hold buffers 4.7%).
``make ci`` in a fresh clone of ca6a98f with an empty HOME and build
folder passed (10:51 to 11:04).

What the release leaves open
----------------------------

The project's own row ``cell_count`` in ``signoff/pending`` (74,502 placed
against about 48,000 planned). The README's Open list holds the rest.
Sign-off's DRC ran the deck on 128 of the die's 638 windows, and the
others have not been checked.
