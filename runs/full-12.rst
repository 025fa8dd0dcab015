Run full-12: the ECO passes again on full-11's final database
===============================================================

Run full-12 keeps run full-11's stages up to the final database (a copy of
its build folder, the same input stamps) and runs the ECO again with two
changes to the flow:

- Commit 4ac44b3: a detailed route that stops with DRT-1231 writes its
  database and counts and exits with status 3, and a new session routes
  from them (``flow/eco_route.tcl``, ``ECO_RUN`` in ``flow/Makefile``).
- Commit eb7c024: a third pass, which repeats the second on the second
  pass's extraction. The second pass is now stage ``eco2``, and the third
  is ``eco``, the database that is signed off.

``make signoff`` ran in a clean clone of 4ac44b3 beside the lock folder
from 04:45, and at eb7c024 for the third pass from 05:57. The second
pass's database of 4ac44b3 served as ``eco2``, since its inputs are the
same.

First pass
----------

The first pass made the same edits as in full-11 (48 nets split, 179 cells
added, 15 resized), and its route stopped with DRT-1231 on the same pin.
The new session read the design again and routed it clean::

    eco: detailed route stopped with DRT-1231, attempt 1 goes on in a new session
    Number of violations: 3339, 260, 159, 10, 0
    detailed route 30.8 min, 0 violations
    after, flow extraction:
    ss setup -42.0 ps hold 30.4 ps failing hold endpoints 0 slew violations 0

So the broken routes of full-11 were not the cause of its setup miss. The
first pass's own repair misjudges one path on the routed wires: from
``u_tracker.queue_head[0]`` to ``u_packer.claim_row[23]``, 12 levels through
the pass's own slew split (``slew_split_3129047``, 33 loads) and three
buffers across the die, with the capture clock 24 ps ahead of the launch.

Second pass
-----------

The second pass repaired the 14 failing endpoints on the first pass's
extraction with three resizes (one up, two to a faster Vt) and one pin swap.
Its repair read the result as +18.1 ps, and the routed result was the
full-11 figure again::

    after, flow extraction:
    ss setup -2.3 ps hold 30.5 ps failing hold endpoints 0 slew violations 0
    ff setup 249.8 ps hold 4.5 ps failing hold endpoints 0 slew violations 0

The two misses are the ``rx_enable`` paths into the clock-gate enables of
halo bank 1, slot 1 (``u_icg_clone_3`` and ``_4``, 17 levels).

Third pass
----------

The third pass found the 9 endpoints at -2.26 ps, made one pin swap, and
read the result as +18.2 ps. It then found no cell or net changed (0
resized, 0 nets lost their wires), so it routed nothing new, and its own
extraction read -5.3 ps::

    cells added 0 (hold buffers 0), removed 0, resized 0, moved 0
    after, flow extraction:
    ss setup -5.3 ps hold 30.5 ps failing hold endpoints 0 slew violations 0

A pin swap changes which net reaches which pin, and the nets that it
touches lose their extracted parasitics, so the resizer times them on
wire-load models (EST-0027). The gain of 20 ps from a single swap is that
model's, not the wires'. The ECO's change scan saw no net with other pins,
so the swap did not reach the database's connectivity either, and the
pass ended where it began.

The next change (flow/eco.tcl, ``-skip_pin_swap`` in the ECO's setup
repair, commit after this record) was tried in a scratch run of the third
pass on the same ``eco2`` database, outside the stamps: the repair then
chose one Vt swap on the cell that the nine paths share and read +17.9 ps.
A Vt swap keeps the footprint and the pins, so the extracted parasitics
stay valid, and the routed result agrees with the estimate::

    cells added 0 (hold buffers 0), removed 0, resized 1, moved 0
    detailed route 24.5 min, 0 violations
    after, flow extraction:
    ss setup 17.9 ps hold 30.5 ps failing hold endpoints 0 slew violations 0
    ff setup 249.8 ps hold 4.5 ps failing hold endpoints 0 slew violations 0

That scratch database was not signed off, views were not written from it,
and the change has not yet run through the stamped flow. Since it changes
flow/eco.tcl, all three ECO passes will run again.

The views of the third pass's database were written with the early views
of release 1.0.1, and ``make check-views`` passes them in both modes at SS
and FF, min and max; ``make check-views-bad`` still fails on its bad
inputs. Sign-off's slack check on the third pass's database, at eb7c024
(the rest of that run had not ended when this record was committed)::

    FAIL  slack        35 of 36 items passed, 204 s
            fail setup/func/SS: -0.005315 ns (at least 0), rx_enable/QN to u_halo.g_bank[1].g_slot[1].u_slot_gate.u_icg_clone_3/ENA; 5 of 43130 endpoints miss, by 0.01303 ns in all

Not checked
-----------

- Why the first pass's repair misjudges the ``claim_row`` path was not
  traced beyond the path report.
- The third pass's extraction differs from the second's by 3 ps with no
  cell changed; the detailed route of the whole design in each pass moves
  some wires.
