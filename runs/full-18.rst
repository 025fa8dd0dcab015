Run full-18: the layout of the port repairs from an empty build folder
=====================================================================

Run full-18 lays out the present RTL, with the three port repairs of the
specification's RTL freeze section (a status packet taken just after
``rst_fab_n`` fell, a flit taken just after ``rst_lnk_n`` fell, a stray
read return on a waiting tag), with the flow of run full-17 and the fix
that makes the ECO's last step write its routed database before the
extraction (commit 4d16587). Run full-17's record run had failed routing,
DRC and LVS on a database written after the extraction, which rewrites
every routed wire.

It was ``make signoff`` in a clean clone of commit 174b011 beside the lock
folder, with an empty build folder and an empty HOME, at the flow's thread
counts (8, and 14 for the routes), started at 06:09 on 27 December. No
flow input changed after the start.

Stages
------

Every stage up to the third ECO pass gave the same timing and cell figures as run full-17,
as the flow repeats exactly at fixed thread counts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis, placement
     - 06:17
     - 53,371 cells with the 24 macros; design area 34,954 um2 (58%)
   * - trees
     - 06:21
     - 1,125 clock gates; 8,087 hold buffers (4.76% of the standard-cell
       area)
   * - clock routing
     - 06:46
     - clock nets routed alone and extracted
   * - global route and repair
     - 07:28
     - no overflow; +43.8 / +70.4 / +58.2 ps (core, fabric, link)
   * - detailed route
     - 08:26
     - 54.6 min, 0 violations
   * - final database
     - 08:28
     - +1.4 ps at SS, hold -1.2 ps at FF
   * - ECO first pass
     - 09:04
     - clk_core 162 clock cells to RVT, 606 to LVT; one clock gate resized
       for clock-pin slew (ICGx5 to ICGx6p67DC); 265 cells added, 83 of
       them hold buffers; route 19.4 min, 0 violations; +9.8 ps at SS,
       hold -4.3 ps at FF
   * - ECO second pass
     - 09:23
     - 13 drivers resized for long-net slew, 96 hold buffers; route 16.1
       min, 0 violations; +13.0 ps at SS, hold +4.8 ps at FF
   * - ECO third pass
     - 09:40
     - 5 cells; route 13.5 min, 0 violations; 3 pins over the slew limit
   * - ECO last step
     - 10:06
     - 4 threshold-voltage swaps, 4 repeaters on ``net16294`` and
       ``net16528``; route 21.3 min, 0 violations; no pin over the slew
       limit, +13.0 ps at SS, hold +4.8 ps at FF
   * - views and own checks
     - 10:23
     - scan-shift simulation and its broken chain, clock-tree check,
       views, ``check-views`` and ``check-views-bad``

The last step's report (``build/flow/eco/eco.rpt``)::

    threshold voltages swapped 4: place16294, place16294, place16528, place16528
    repeaters 4: slew_repeat_030088, slew_repeat_130089, slew_repeat_230090, slew_repeat_330091
    before, third pass extraction:
    ss setup 13.0 ps hold 25.4 ps slew violations 3
    ff setup 241.1 ps hold 8.1 ps slew violations 3
    after, repeaters routed and extracted:
    ss setup 13.0 ps hold 25.4 ps slew violations 0
    ff setup 249.8 ps hold 4.8 ps slew violations 0

The step wrote its routed database and DEF at 10:05 and the extraction's
SPEF after them, so the database that sign-off reads carries the router's
wires.

Clock tree and own checks
-------------------------

``make check-clock-tree`` on the ECO database passes every target::

    check_clock_tree: PASS clk_core skew with macro clock pins, ps [clk_core_skew]: 72.8 (at most 80)
    check_clock_tree: PASS clk_core insertion, ps [clk_core_insertion]: 311.6 (at most 350)
    check_clock_tree: PASS clk_fab skew with macro clock pins, ps [clk_fab_skew]: 28.5 (at most 80)
    check_clock_tree: PASS clk_fab insertion, ps [clk_fab_insertion]: 265.0 (at most 350)
    check_clock_tree: PASS clk_lnk skew with macro clock pins, ps [clk_lnk_skew]: 33.9 (at most 80)
    check_clock_tree: PASS clk_lnk insertion, ps [clk_lnk_insertion]: 172.4 (at most 350)
    check_clock_tree: PASS clk_core to clk_fab mean insertion difference, ps [core_fab_match]: 30.8 (at most 40)
    check_clock_tree: PASS hold-buffer share of standard-cell area, % [hold_buffer_share]: 4.7 (under 10)
    check_clock_tree: PASS SLVT share of standard cells, % [slvt_share]: 1.4 (at most 25)
    check_clock_tree: PASS clock-net drivers without extracted parasitics [clock_parasitics]: 0.0 (none)

The hold buffers are 8,269 cells and 602.8 of the 12,771.2 um2 of
standard cells. The macro clock pins lead the flops' mean by 31.7 ps in
clk_core and 26.9 ps in clk_lnk (the ECO stage's ``clock_tree.rpt``).
There are 74,502 standard cells, 1,079 of them SLVT.

The scan-shift simulation shifts every chain on the ECO database, and its
broken chain 5 is caught. ``make check-views`` passes in both modes at SS
and FF, and ``make check-views-bad`` catches the views of the wrong corner
and the late view read as the early one. The views that ``make views``
built equal the committed ones byte for byte (LEF, the eight Liberty
files and the pin order), since the last step changed no port timing
against run full-17's database.

Sign-off
--------

``signoff run signoff/hxe.toml --only drc -j 6`` on the ECO database
(10:10 to 10:22, ``build/signoff-runs/drc18``) found no marker in any
judged rule and failed only on the five DRC rows that ``signoff/pending``
still held from run full-17 ("nothing fails under the pending row"). The
DRC and ``record`` rows were removed (commit 2b053f2), the sign-off step of
``make signoff`` was stopped as it began, and ``signoff run
signoff/hxe.toml --record -j 14`` ran at that commit (10:25 to 10:50,
``build/signoff-runs/record18``)::

    PASS  electrical   13 of 13 items passed, 219 s
    PASS  slack        36 of 36 items passed, 226 s
    PASS  lvs          7 of 7 items passed, 322 s
    PASS  routing      5 of 5 items passed, 717 s
    PASS  power        5 of 5 items passed, 884 s
    PASS  drc          3 of 3 items passed, 958 s
            note: the deck ran on 128 of the die's 638 windows; --seed draws others
            note: 68962 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1038 s
    PASS  clocks       22 of 22 items passed, 1176 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hxe: 30 passed; not applicable: frozen, antenna, levels, record

Its figures, with run full-17's record run for comparison:

===================================  ==============  ==============
figure                               full-17         full-18
===================================  ==============  ==============
setup, worst (func, SS)              +12.98 ps       +12.98 ps
hold, worst (func and shift, FF)     +1.17 ps        +1.17 ps
routing, DRC, LVS                    fail            pass
IR drop VDD / VSS                    1.41% / 1.17%   1.41% / 1.17%
power, workload at TT                132.79 mW       132.79 mW
standard-cell power                  20.499 mW       20.499 mW
===================================  ==============  ==============

The worst setup path runs from ``u_fab_if.phase_sample`` to the enable of
``u_tracker.g_entry[40].u_gate.u_icg_clone_1``. The worst hold path is
``scan_in[3]`` to ``u_dedup.write_index[7]/SI`` at FF in both modes, an
input that the ECO's flow extraction reads at +4.8 ps. Timing, clock and
power figures are estimates, since the SRAM macros have a typical view
only. The figures that the run wrote are committed as
``runs/signoff.csv``.

Not run or not checked
----------------------

- Sign-off's DRC ran the deck on 128 of the die's 638 windows. The rest
  were not checked.
- The clock-pin slew at TT was judged by sign-off's ``clocks`` check
  only. The probe that read run full-17's worst pin at 49.4 ps was not
  run on this database.
- ``make signoff``'s own sign-off step was stopped, so ``make signoff``
  did not print its verdict. The record run read the same database and
  the same committed views.

Layout
------

.. figure:: full-18-units.png

   The ECO database of run full-18 (``flow/unit_cells.py`` and
   ``flow/unit_image.py``, reduced to 640 pixels and 64 colours with
   ImageMagick): macros by memory, standard cells by unit.
