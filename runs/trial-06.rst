trial-06: the highlight placed for the base's pins, to the pad stage
====================================================================

``make highlight-final NUM_CORES=8`` at commit da60e94 in the working build, whose base stages up to global placement
were built at 2b4eb99 (the base's global placement at da60e94 was run on its own and is byte for byte the same
database, md5 0939289d690e58943c556dd9f4571b54). The highlight's placement copies every signal pin from the base's
global placement between the placement without pins and the timing-driven one (``pins copied from
.../lsg/3_1_global.odb: 228 ports``), so its cells are placed for the pins that it keeps.

Placement (``place_figures.rpt`` after detailed placement)::

    standard cells: 67931, 1030766 um2
    utilization: 46.0%
    north_band density: 49.0% (493774 of 1007496 um2)
    south_band density: 48.3% (481545 of 997593 um2)
    shading region density: 42.9% (55825 of 129993 um2 outside the macros)
    worst setup slack: -0.037 ns

The clock trees built, and the pad stage's global route (of every net, for the trees' wires) ended with overflow and
stopped the run::

    Metal2          259813        130354           50.17%             0 /  1 /  2
    Metal3          411358        212037           51.55%             1 /  0 /  5
    Metal5          683396        152978           22.38%             1 /  0 /  8
    Total          1991755        604442           30.35%             2 /  1 / 15
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing edge but the four of one clock net lies in the column from x = 2,406.6 to 2,412.9 um, between
y = 762 and 903 um: the channel below the falloff table (2,392.8 to 2,629.6 um, from y = 903.4 um) and above the
normal store's bank 1, which ends at x = 2,443.0 um. A dump of the special wires there finds the VDD TopMetal1 strap at
x = 2,409.5 to 2,413.5 um with its via stack down to every VDD rail, which leaves 17 to 18 horizontal tracks per gcell
(capacity 17, usage 18 in the congestion report) to the nets between the shader, east of the column, and the rest of
the north band; the four other edges are a clock net turned into the falloff table's blocked strip beside them. The
cells in the column stand at 14 to 20% density, so the overflow is wires through it, not cells in it.

The pad stage was run again on the same clock-tree database with more horizontal tracks:

.. list-table::
   :header-rows: 1

   * - Metal3 and Metal5 held back
     - overflow
     - aclk - clk after the pads, slow and fast
   * - 40% and 5% (the run above, 8 threads)
     - 15
     - (stopped)
   * - 35% and 5% (6 threads)
     - 5, all in the same column
     - (stopped)
   * - 30% and 5% (4 threads)
     - 0
     - -0.249 and -0.197 ns
   * - 35% and 0% (4 threads)
     - 0
     - -0.121 and -0.119 ns

The highlight takes 35% and 0% (commit 84c7ff4): Metal5 holds no straps over the logic, so opening it draws wiring up,
as the base's adjustments mean to, and it left aclk closer to clk after the pads. The figures of the later stages are
those of run clean-05, which builds this revision with the setting.

Not run: the later stages in this build. The picture (``trial-06/highlight_units.png``, scripts/unit_picture.py on the
detailed placement) shows the shader (red) along the east edge, as in clean-04.
