route-14: global-route estimates with the extracted layer capacitance
===================================================================

The routed base misses setup by 1.354 ns on the extracted wires (route-11, the same routed database as clean-03),
although the repair on the global routes had left -0.057 ns. The ECO stage then repairs and routes all 69,558 nets
again, which takes most of its 85 minutes. This run looks for the cause in the 20 worst paths and tries one fix
ahead of the detailed route.

Cause
-----

``scripts/path_wires.tcl`` listed the worst setup paths at slow on route-11's routed database with its extracted
SPEF, and the same endpoints on its global-routed database routed globally again with the flow's settings. The worst
path runs from ``u_decimate.read_frame`` to ``u_keystore.frame0_bank3.macro/A_ADDR[7]``::

    stage driver                       global route   routed     (arrival, ns)
    u_decimate.read_frame/Q            4.379          4.067
    place25042/X  sg13g2_buf_1 fo 5     5.994          5.729      guides 762 um Metal3, 504 Metal4, 346 Metal5
    _196359_/Y    sg13g2_nand2_1 fo 3   8.637          9.186      guides 901 um Metal5, 346 Metal4
    place22437/X  sg13g2_buf_1 fo 3     9.654         10.405      guides 567 um Metal5, 472 Metal4
    endpoint slack                     +0.036         -1.354

The nand2 on 1.3 mm of wire, most of it on Metal5 over the macro rows, takes 1.32 ns in the estimate and 2.32 ns once
routed. A least-squares fit of route-11's extracted wire capacitance against each net's routed length by layer
(``scripts/fit_layer_capacitance.py``, 26,059 nets over 20 um, rms error 5.8 fF) gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Extracted (fF/um)
     - Platform's estimate (fF/um)
   * - Metal2
     - 0.148
     - 0.169
   * - Metal3
     - 0.153
     - 0.183
   * - Metal4
     - 0.164
     - 0.166
   * - Metal5
     - 0.163
     - 0.086

The platform's Metal5 figure is half of what extraction finds, so repair on the global routes saw every long net at
far less than its load, which is where the routed design misses. With the fitted figures the global-route estimate
of the same endpoints came near the routed slack (global route routed again, repair as in route-11):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Routed
     - Estimate, platform
     - Estimate, fitted
   * - ``u_keystore.frame0_bank3.macro/A_ADDR[7]``
     - -1.354
     - +0.036
     - -1.779
   * - ``u_keystore.frame0_bank1.macro/A_ADDR[7]``
     - -0.892
     - +0.385
     - -1.427
   * - ``u_decimate.column_enable/D``
     - -0.775
     - +0.021
     - -0.850
   * - ``u_decimate.column_write/D``
     - -0.759
     - +0.064
     - -0.760
   * - ``u_decimate.key_request/D``
     - -0.717
     - +0.277
     - -0.822

The bus read paths into ``u_regs.s_axi_rdata`` differ by up to 1.4 ns between the two global routes, which routed
them apart, and the scan enable paths to ``SCE`` pins are 0.5 ns better in both estimates than routed.

Fix tried
---------

The global-route stages take each layer's capacitance from ``LAYER_CAPACITANCE`` (the fitted figures) instead of the
platform's, scaled by corner as before, in a worktree of commit d4e3787; the pad, global-route and route stages ran
again at 5 threads on clean-03's clock-tree database.

.. list-table::
   :header-rows: 1

   * - Figure (slow setup)
     - route-11, clean-03
     - route-14
   * - global route, before repair
     - -3.049 ns
     - -4.222 ns
   * - global route, after repair
     - -0.057 ns
     - -0.386 ns
   * - detailed route, extracted (before the ECO)
     - -1.354 ns, TNS -32.669 ns
     - -0.208 ns, TNS -1.381 ns
   * - fast hold, routed
     - -0.092 ns
     - -0.149 ns
   * - instances after repair at global route
     - 69,110
     - 69,552
   * - antenna rounds after the detailed route
     - 1
     - 3

The routed design now stands within 0.21 ns of setup, against the aim of about 0.3 ns, and the key store address
paths have left the worst list. The worst routed paths are the lighting unit's sums
(``u_active.active[136]`` to ``u_light.light_sum_25[18]``, -0.208 ns) and the shadow plane's positions (-0.130 ns);
``u_decimate.read_frame`` to ``u_keystore.frame1_bank3.macro/A_MEN`` stands at -0.058 ns. One driver is over the
capacitance limit on the routes (``place22171/X``, 0.36 pF against 0.30), which the ECO's repair handles.

The detailed route took 2 h 12 min, at 5 threads and low priority beside clean-03 on a loaded machine, so its time is
not comparable with clean-03's 54 minutes at 8. The ECO and final stages were not run on this database.

Outcome
-------

The fix pays off at its cause. ``LAYER_CAPACITANCE`` and the fitting script are in the flow (commit 44718f5), empty
by default, so that the flow at that commit still builds clean-03's signed-off base. Setting the fitted figures
changes every stage from the pad stage on, so it waits for the next whole run of both revisions, which must then be
signed off again.
