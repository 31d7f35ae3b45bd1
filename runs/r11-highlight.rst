r11-highlight: the highlight of release 1.1 to detailed route
=============================================================

The RTL of commit 8e92dd0 with eco/rtl.patch, the pins from flow/pins.tsv and the aclk pads chosen over the crossing
registers (commit b0d9414), routability-driven placement as release 1.0's highlight. ``make highlight-final
NUM_CORES=8`` in the working build folder, started at 01:56 UTC beside r11-base. The session ended during the ECO
stage, so this record judges the routed database ahead of the ECO, as the ECO's first round takes every wire out.

Stages
------

The tree stage padded aclk to ``slow +0.048 fast -0.063`` ns against clk at the crossing registers. The pads stage's
global route of the trees and the global-route stage ended with no overflow. Repair at global route left::

    slow setup WNS -0.160 ns, TNS -2.052 ns, hold WNS 0.063 ns, hold TNS 0.000 ns
    fast setup WNS 1.946 ns, TNS 0.000 ns, hold WNS -0.080 ns, hold TNS -0.320 ns

Detailed route took 78 minutes and ended with ``0 violations, antenna repair rounds after it: 2``.

.. image:: r11-highlight/route_units.png

Power on the routed database
----------------------------

``signoff run`` of a copy of signoff/lsg_highlight.toml whose ``[files]`` name 5_2_route.odb, ``--only power``, in
the window of the level (the same activity rules as sign-off; parasitics extracted from the routed wires). The ECO adds
hold and repair buffers and changes the aclk pads, which this figure does not hold. Release 1.0 is run power-01::

    PASS  power        4 of 4 items passed, 252 s
            note: activity is counted from 241818 to 358959 ns of the run's 360357
    figures: power_mw=76.851

.. list-table:: Highlight, power at typical in the window, mW
   :header-rows: 1

   * - Group
     - release 1.0 (power-01)
     - routed, release 1.1
     - change
   * - total
     - 129.14
     - 76.85
     - -52.28
   * - clock network
     - 28.39
     - 24.53
     - -3.86
   * - sequential
     - 44.68
     - 38.31
     - -6.37
   * - combinational
     - 11.84
     - 11.67
     - -0.16
   * - SRAM macros
     - 44.23
     - 2.34
     - -41.89
   * - leakage
     - 0.02
     - 0.02
     - +0.00

76.85 mW is 40.5% below the baseline, against the goal of 25% (96.85 mW). The SRAMs fall from 44.2 to 2.3 mW, as the
read counts of the plan (Memories) foresaw. The pending set's gate takes ``u_regs`` from 2.75 to 0.24 mW. The clock
network falls by 3.9 mW, less than the register groups behind the new gates suggest, because the balance stage and the
pads lengthen the tree.

.. list-table:: Highlight, registers, SRAMs and clock gates by unit, mW
   :header-rows: 1

   * - Unit
     - Kind
     - release 1.0 (power-01)
     - routed, release 1.1
   * - u_normal
     - SRAMs
     - 22.17
     - 0.35
   * - u_keystore
     - SRAMs
     - 19.72
     - 0.66
   * - u_video
     - flip-flops
     - 7.89
     - 7.90
   * - u_light_plane
     - flip-flops
     - 6.57
     - 5.92
   * - u_normal
     - flip-flops
     - 6.43
     - 5.32
   * - u_shadow_plane
     - flip-flops
     - 6.05
     - 5.36
   * - u_shade
     - flip-flops
     - 4.15
     - 4.20
   * - u_shadow
     - flip-flops
     - 2.94
     - 2.95
   * - u_regs
     - flip-flops
     - 2.75
     - 0.24
   * - u_key
     - flip-flops
     - 2.20
     - 2.18
   * - u_light
     - SRAMs
     - 2.08
     - 1.07
   * - u_light
     - flip-flops
     - 1.64
     - 1.58
   * - u_decimate
     - flip-flops
     - 1.29
     - 0.62
   * - u_keystore
     - flip-flops
     - 1.01
     - 0.30
   * - top level
     - flip-flops
     - 1.00
     - 0.99
   * - u_markers_24
     - flip-flops
     - 0.26
     - 0.25
   * - u_decimate
     - SRAMs
     - 0.25
     - 0.25
   * - u_markers_35
     - flip-flops
     - 0.22
     - 0.23
   * - u_markers_12
     - flip-flops
     - 0.22
     - 0.23

Clocks on the routed database
-----------------------------

``scripts/check_clocks.sh`` on 5_2_route.odb with the extraction that the ECO stage writes before any change
(5_3_eco_routed.spef), as ``make check-clocks-routed`` runs it::

    CLOCK func slow clk: insertion mean 3.872 ns, min 3.385, max 4.194, skew 0.809
    CLOCK func slow aclk: insertion mean 4.145 ns, min 3.989, max 4.210, skew 0.221
    CLOCK func slow aclk - clk: +0.130 ns at the 1953 crossing registers, at most 0.100
    CLOCK func typ aclk - clk: +0.130 ns at the 1953 crossing registers, at most 0.100
    CLOCK func fast aclk - clk: +0.127 ns at the 1953 crossing registers, at most 0.100
    CLOCK func slow clk gated - ungated: +0.245 ns
    CLOCK func slow aclk gated - ungated: -0.042 ns
    CLOCK func fast clk gated - ungated: -0.034 ns
    CLOCK func fast aclk gated - ungated: -0.030 ns

The routed tree misses the match by 30 ps at every corner in both modes: aclk is late by about one buffer. The ECO's
third round chooses the aclk pads again on the extracted routes, which is where release 1.0's highlight met the
match, so the check stands open until the ECO's final database is checked. The clk insertion at slow is 3.87 ns
against release 1.0's final 3.22 ns, so the chip's port budgets and doc/integration.rst must take the final figures.
The clk registers behind gates arrive 0.245 ns after the others at slow and 0.034 ns before them at fast.

Not run: the ECO, the final database, sign-off, IR drop at the new power and every own check on the final database.
