pins-01: both revisions placed from the pin table, against release 1.0's placements
===================================================================================

Commit cf6d932 in a build folder of its own, with 4 threads. The base ran ``make place NUM_CORES=4`` from synthesis
(its stages up to global placement first ran at the same scripts with a longer comment in flow/place.tcl, then
global placement and the later placement stages again at the commit). The highlight ran ``make highlight-place
NUM_CORES=4`` from synthesis, and a second run at the commit found every stamp unchanged. Both floorplans logged
``pins from flow/pins.tsv: 228 shapes on 228 ports``. The base's netlist is byte for byte clean-06's ``1_synth.v``.

Each database was dumped (every instance with master, location, orientation and status, and every pin shape with
direction, layer, rectangle and status) and compared, sorted, with clean-06's, the build of release 1.0:

.. list-table::
   :header-rows: 1

   * - Database
     - Lines compared
     - Differences from clean-06
   * - base ``3_1_global.odb``
     - 71,629
     - none
   * - base ``3_4_detail.odb``
     - 65,627
     - none
   * - highlight ``3_1_global.odb``
     - 74,338
     - none
   * - highlight ``3_4_detail.odb``
     - 68,242
     - none

The files themselves differ in bytes, which was not traced further (the pin objects are made by another script). At
the floorplan the base's
instances are clean-06's, and 195 of its 228 pins differ, since clean-06's floorplan held the pin placer's first pins.
The placement without pins ahead of the timing-driven one therefore keeps both revisions' placements as release
1.0's. ``make check-floorplan`` and ``make highlight-check-floorplan`` passed on the two detailed placements.

``make check-pins`` with ``PINS_ODB`` on each placed database::

    PINS PASS: 228 signal ports, 228 shapes as flow/pins.tsv (.../lsg/3_1_global.odb)
    PINS PASS: 228 signal ports, 228 shapes as flow/pins.tsv (.../lsg/3_4_detail.odb)
    PINS PASS: 228 signal ports, 228 shapes as flow/pins.tsv (.../highlight/lsg/3_1_global.odb)
    PINS PASS: 228 signal ports, 228 shapes as flow/pins.tsv (.../highlight/lsg/3_4_detail.odb)

and on release 1.0's final databases, read in place, with ``make check-pins-bad`` on each::

    PINS PASS: 228 signal ports, 228 shapes as flow/pins.tsv (/var/cache/lsg-clean06/lsg/6_final.odb)
    PINS PASS: 228 signal ports, 228 shapes as flow/pins.tsv (/var/cache/lsg-clean06/highlight/lsg/6_final.odb)

    MISMATCH clk: Metal4 (1834.880 1291.280 1835.080 1292.000) PLACED is not in the table
    MISMATCH clk: the table's Metal4 (1834.460 1291.280 1834.660 1292.000) PLACED is missing
    PINS FAIL: 2 mismatches (.../lsg/bad_pins.odb against flow/pins.tsv)
    PINS FAIL: no table at .../lsg/missing_pins.tsv
    MISMATCH line 6 does not read: rst_n	Metal4	1786.160	1291.280	1786.360	1292.000
    MISMATCH rst_n: a signal port with no row in the table
    PINS FAIL: 2 mismatches (.../6_final.odb against .../lsg/cut_pins.tsv)

``make pin-table`` on the base's final database wrote ``flow/pins.tsv`` again byte for byte. Not run: clock trees,
routing, ``make signoff`` and sign-off of either revision from the table. No later stage moves a pin, and their input
matches release 1.0's placement instance for instance, but no final database has been built from the table yet.
