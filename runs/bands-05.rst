bands-05: units held to their bands (failed)
============================================

Trial-03's flow (commit 934297a) with a placement script, not in main, that puts each unit's registers into a
placement region of the band that the plan gives it: the bus slave, settings, normal, lighting and shading units north,
the plane units, decimator, shadow unit and video delay south, and the per-parity read and row registers of the normal
and shadow units in the band of their banks. Combinational cells, which keep no unit name in the flat netlist, were
left free. Two runs were read; the run was stopped at the end of the session.

.. image:: bands-05/placement.png

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-03
     - bands-05, second run
   * - nets crossing the spine
     - 503
     - 1,255
   * - gap 2, nets and share of tracks
     - 209, 110%
     - 650, 342%
   * - north / south band density
     - 53.5% / 51.9%
     - 51.9% / 57.3%
   * - WNS after placement (ns)
     - +0.017
     - -0.059

Holding registers alone more than doubled the crossings. The free combinational cells between registers of two
bands are pulled to either side, so every register-to-logic net of a split unit crosses, and gap 2, next to the pin
corridor and the bus slave, took most of them. Band assignment stays open: it needs the combinational cells to carry
their unit's name (hierarchical synthesis) or a cut of the units along registers that the data flow already
registers on both sides of the spine.
