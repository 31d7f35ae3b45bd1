trial-05: the highlight revision with the base's pins, to global route
======================================================================

``make highlight-groute NUM_CORES=6`` at commit 2b4eb99 in a scratch build, whose base stages up to global placement
were clean-04's. The highlight's placement copies every signal pin from the base's global placement
(``PIN_SOURCE``) after its own global placement, so its cells stand where clean-04 placed them for its own pins, and
repair, detailed placement, the clock trees, pads and global route then ran on the base's pins.

The 228 signal pins of ``3_1_global.odb`` have the layers and boxes of the base's ``6_final.odb``, compared shape by
shape in a dump of both databases (``pins copied from .../lsg/3_1_global.odb: 228 ports``).

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-04 (own pins)
     - trial-05 (base's pins)
   * - slow setup after repair at global route (flow)
     - -0.215 ns, TNS -0.395 ns
     - -0.256 ns, TNS -4.792 ns
   * - fast hold after repair (flow)
     - +0.050 ns
     - +0.044 ns
   * - global-route overflow
     - 0
     - 0
   * - instances after global route
     - 72,332
     - 72,758
   * - aclk - clk at global route, slow and fast (flow)
     - +0.091 and -0.111 ns
     - +0.294 and -0.010 ns
   * - spine gap 1 and gap 2, Metal2 and Metal4 track use (make check-spine)
     - 54.2%, 54.2% (trial-04)
     - 55.2%, 51.6%

From ``make highlight-check-spine``::

    FIGURE spine gap 1      981.8 to  1021.9 um:  106 tracks used of  192 on Metal2 and Metal4,  55.2% (rows: 106 99; bar 55%)
    FIGURE spine gap 2     1806.4 to  1846.6 um:   99 tracks used of  192 on Metal2 and Metal4,  51.6% (rows: 99 99; bar 55%)
    SPINE CHECK FAIL: 1

Cells placed for pins that then moved up to 147 um leave more negative slack to the repair and more nets through gap 1.
Copying the pins ahead of the timing-driven global placement, so that the cells are placed for the pins that the
layout keeps, is the next change to try; it has not been made. Not run: the detailed route and the later stages,
since the target ends at global route.
