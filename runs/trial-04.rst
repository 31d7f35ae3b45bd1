trial-04: the highlight revision placed in the base's outline
============================================================

The highlight revision (``eco/rtl.patch`` of commit d4e3787 on the frozen RTL) through synthesis, floorplan, placement,
clock trees and the pad stage's global route, with the base's flow and settings at 4 threads, in build/highlight of a
scratch folder. The floorplan, macros, pins and grid come from the same scripts as the base's, so they are the base's.
The pad stage ran with the layer capacitances of route-14 (the global route itself does not depend on them).

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure, after detailed placement
     - base (clean-03)
     - highlight
   * - placed cells, area (um2)
     - 65,316, 997,281
     - 68,016, 1,031,241
   * - utilization
     - 44.5%
     - 46.0%
   * - north / south band density
     - 49.6% / 47.2%
     - 50.8% / 47.8%
   * - shading region density
     - 46.2%
     - 47.3%
   * - slow setup WNS, ideal clocks
     - +0.015 ns
     - -0.082 ns
   * - slow setup WNS after the trees and repair
     - -0.015 ns
     - -0.166 ns

The highlight adds 2,700 cells and 34,000 um2 at placement (3.4%). The base gains 3.6 points of utilization from
placement to the final database (route-13), so the highlight should end near 50%, below the plan's 54%. The worst
paths after placement lie in the normal unit and on ``scan_en``, not in the shader.

Global route
------------

The pad stage's global route did not converge. After 100 extra iterations 107 edges overflowed::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal3          411358        217153           52.79%             3 /  0 / 27
    Metal4          637188        112243           17.62%             0 /  1 /  3
    Metal5          626367        153234           24.46%             3 /  0 / 77
    Total          1934726        612873           31.68%             6 /  1 / 107

Every overflowing edge lies between x = 2,387 and 2,432 um and y = 800 and 920 um, at the west end of the band below
the falloff table. The table's pins face that band, the lit video pins leave it at the east edge, and the shader's
new stages stand beside it (nets ``u_shade.scaled_sum_32``, ``u_shade.gain_sum_31``, ``u_light.falloff.read_data``
among the sources). The base needed 10 extra iterations and overflowed nowhere.

On the overflowing global routes (``make check-spine`` on the stage's failed database), 513 nets cross the spine, and
gap 2 carries 58.9% of its tracks against the bar of 55% (base 49.5%). Gap 1 carries 51.6%, the west end 17.5% and the
east end 25.6%.

Attempts
--------

A partial placement blockage of 40% over the band below the table, from 100 um west of it to the core's edge,
emptied the shading region to 35.4%, but pushed the logic across the spine: gap 2 then held 271 crossing nets in the
placement report (143% of its tracks), the south band rose to 49.0%, and setup after placement fell to -1.355 ns. It
was not carried on.

Routability-driven global placement (``global_placement -routability_driven`` in the second placement pass, set by
PLACE_ROUTABILITY = 1 for this revision) spreads the cells where the placer's own global route finds congestion. The
pad stage's global route then converged with no overflow::

    Metal2          259813        138871           53.45%             0 /  0 /  0
    Metal3          411358        219143           53.27%             0 /  0 /  0
    Metal4          637188        108536           17.03%             0 /  0 /  0
    Metal5          626367        151946           24.26%             0 /  0 /  0
    Total          1934726        618496           31.97%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - highlight
     - highlight, routability-driven
   * - placed cells, area (um2)
     - 68,016, 1,031,241
     - 67,952, 1,030,728
   * - north / south band density
     - 50.8% / 47.8%
     - 48.5% / 48.5%
   * - shading region density
     - 47.3%
     - 41.0%
   * - gap 1 / gap 2 in the placement report
     - 70% / 90%
     - 77% / 81%
   * - slow setup WNS after placement
     - -0.082 ns
     - -0.100 ns
   * - slow setup WNS after the trees and repair
     - -0.166 ns
     - -0.010 ns
   * - pad stage's global route
     - 107 edges overflow
     - no overflow

The global-route stage then routed the design again after the pad stage's changes, and 28 edges overflowed (12 on
Metal3, 16 on Metal5), all between x = 2,387 and 2,451 um and y = 762 and 907 um: the west end of the band below the
table and the north-east end of the spine, where the nets that pass the spine's east end meet those of the table and
the lit video pins. The stage stopped there, so setup at global route, its repair and the spine's track use on the
final global routes were not measured.

The global router suggested a smaller Metal5 adjustment (GRT-0704). With routability-driven placement and Metal5
held back 5% in place of 10% (the other layers as before), the pad stage and the global-route stage both routed with
no overflow, and repair on the global routes reached -0.215 ns::

    global route, before repair   slow setup WNS -9.600 ns, TNS -604.015 ns, hold WNS -0.179 ns
    global route, after repair    slow setup WNS -0.215 ns, TNS   -0.395 ns, hold WNS +0.094 ns (fast +0.050 ns)
    slew, capacitance and fanout violations: none
    instances: 72332, of which fill 0

On those global routes (``make check-spine``) 472 nets cross the spine, and gaps 1 and 2 both take 54.2% of their
tracks, under the bar of 55% with little to spare. The west end takes 14.7% and the east end 18.7%.

.. list-table::
   :header-rows: 1

   * - Figure, global-route stage
     - base (route-14, fitted capacitances)
     - highlight
   * - slow setup after repair
     - -0.386 ns
     - -0.215 ns
   * - instances after repair
     - 69,552
     - 72,332
   * - spine gap 1 / gap 2
     - 52.6% / 49.5% (route-11)
     - 54.2% / 54.2%

``mk/highlight.mk`` now gives the highlight these settings: PLACE_ROUTABILITY = 1, the Metal5 adjustment of 0.05, and
the fitted layer capacitances of route-14. The detailed route, ECO, sign-off and views of the highlight have not run.
