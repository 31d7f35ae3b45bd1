power-01: release 1.0's power in the window of sustained video
===============================================================

Release 1.0's final databases of both revisions, in the build folder that run clean-06 filled from a clean checkout of
commit 7da4c4f (no stage input differs from the release commit b334af5), measured by ``signoff run
signoff/LEVEL.toml -j 4 --only power`` in a checkout of b334af5 whose two level configurations took the ``[power]``
window of this commit and nothing else. The window is each level's sustained video, from the first pixel in to the
last pixel out, as ``make check-power-window`` finds it on the RTL (``scripts/power_window.sh``):

.. list-table::
   :header-rows: 1

   * - Level
     - First pixel in
     - Last pixel out
     - Window
   * - lsg
     - 241,171.476 ns (clk cycle 35,814)
     - 358,312.773 ns (clk cycle 53,209.5)
     - 117.14 us
   * - lsg_highlight
     - 241,817.940 ns (clk cycle 35,910)
     - 358,959.237 ns (clk cycle 53,305.5)
     - 117.14 us

From the console::

    PASS  power        4 of 4 items passed, 274 s
            note: activity is counted from 241171 to 358313 ns of the run's 360006
    figures: power_mw=126.63
    PASS  power        4 of 4 items passed, 283 s
            note: activity is counted from 241818 to 358959 ns of the run's 360357
    figures: power_mw=129.14

The whole-run figures of release 1.0 were 88.19 and 90.35 mW. The SRAMs take three times their whole-run share,
because nearly all of their power is pixel reads.

.. list-table:: Power at typical in the window, mW
   :header-rows: 1

   * - Group
     - lsg
     - lsg_highlight
   * - total
     - 126.63
     - 129.14
   * - clock network
     - 26.97
     - 28.39
   * - sequential
     - 43.81
     - 44.68
   * - combinational
     - 11.69
     - 11.84
   * - macros
     - 44.16
     - 44.23
   * - leakage
     - 0.017
     - 0.017

``scripts/power_units.py`` groups power/instances.tsv. The clock network's cells are the tree's buffers, delay
cells and pads, named by the flow. The leaf nets are the switching power of the leaf buffers, whose loads are the
register clock pins. The registers' own clock-pin power is part of the sequential group.

.. list-table:: Clock network, mW
   :header-rows: 1

   * - Part
     - lsg
     - lsg_highlight
   * - tree cells, internal
     - 14.94
     - 15.76
   * - tree nets above the leaves
     - 5.47
     - 5.87
   * - leaf nets
     - 6.52
     - 6.68

.. list-table:: Registers, SRAMs and clock gates by unit, mW
   :header-rows: 1

   * - Unit
     - Kind
     - lsg cells
     - lsg mW
     - lsg_highlight cells
     - lsg_highlight mW
   * - u_normal
     - SRAMs
     - 4
     - 22.15
     - 4
     - 22.17
   * - u_keystore
     - SRAMs
     - 8
     - 19.69
     - 8
     - 19.72
   * - u_video
     - flip-flops
     - 840
     - 7.90
     - 840
     - 7.89
   * - u_light_plane
     - flip-flops
     - 879
     - 6.57
     - 879
     - 6.57
   * - u_normal
     - flip-flops
     - 952
     - 6.41
     - 952
     - 6.43
   * - u_shadow_plane
     - flip-flops
     - 869
     - 6.01
     - 869
     - 6.05
   * - u_shade
     - flip-flops
     - 394
     - 3.45
     - 510
     - 4.15
   * - u_shadow
     - flip-flops
     - 460
     - 2.92
     - 460
     - 2.94
   * - u_regs
     - flip-flops
     - 825
     - 2.65
     - 858
     - 2.75
   * - u_key
     - flip-flops
     - 340
     - 2.24
     - 340
     - 2.20
   * - u_light
     - SRAMs
     - 1
     - 2.08
     - 1
     - 2.08
   * - u_light
     - flip-flops
     - 223
     - 1.63
     - 223
     - 1.64
   * - u_decimate
     - flip-flops
     - 212
     - 1.30
     - 212
     - 1.29
   * - top level
     - flip-flops
     - 129
     - 1.02
     - 129
     - 1.00
   * - u_keystore
     - flip-flops
     - 514
     - 1.01
     - 514
     - 1.01
   * - u_decimate
     - SRAMs
     - 1
     - 0.25
     - 1
     - 0.25
   * - u_markers_24
     - flip-flops
     - 36
     - 0.24
     - 36
     - 0.26
   * - u_markers_12
     - flip-flops
     - 33
     - 0.23
     - 33
     - 0.22
   * - u_markers_35
     - flip-flops
     - 33
     - 0.22
     - 33
     - 0.22

Unnamed logic, repair and hold buffers take 11.69 and 11.88 mW. The two read paths of the normal banks and
the key store take 41.8 mW of the base's 126.6, and the falloff table 2.1 mW more.

Not run: every other check. The window and the goals of 94.97 and 96.85 mW (25% below) are in the level
configurations from this commit on.
