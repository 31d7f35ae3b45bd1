clean-02: make signoff from a clean checkout, whole
===================================================

``make signoff NUM_CORES=8`` on a fresh clone of commit 4d550c2, with ``build/`` a link to an empty folder, beside
other runs. It ran every stage from synthesis to GDS, the whole ``signoff run``, and the loop over the project's own
checks and their bad cases, and it exited non-zero, as it must while a sign-off check fails. It started at 21:14 and
ended at 01:25.

Stage times (``/usr/bin/time``, elapsed)::

    synthesis 101 s, placement 234 s, tree stage 269 s, pad stage 306 s, global-route stage 1,556 s,
    detailed route 3,122 s, ECO 3,676 s, final stage 112 s, GDS 12 s

Its final database is route-11's to the last digit, as the flow is deterministic at a fixed thread count::

    slow setup WNS -0.052 ns, TNS -0.061 ns, hold WNS -0.268 ns, hold TNS -2.725 ns
    fast setup WNS 2.282 ns, TNS 0.000 ns, hold WNS -0.195 ns, hold TNS -2.085 ns
    clk   slow  insertion mean 3.182 ns, min 2.547, max 3.541, spread 0.994
    aclk - clk at slow: -0.035 ns, at fast: -0.011 ns
    instances: 173350, of which fill 103839

The whole sign-off, with the DRC that route-11's final database had not had::

    OPEN  electrical   11 of 19 items passed, 251 s
    OPEN  slack        21 of 30 items passed, 257 s
    PASS  clocks       16 of 16 items passed, 387 s
    PASS  routing      6 of 6 items passed, 734 s
    PASS  gatesim      20 of 20 items passed, 736 s
    PASS  lvs          12 of 12 items passed, 1084 s
    PASS  drc          3 of 3 items passed, 3943 s
            note: density was not checked
    FAIL  record       14 of 17 items passed, 0 s
            fail cell_area_um2: 1.076e+06, recorded as 1.1057e+06 (within 2.21e+04)
            fail setup_slack_ns: -0.052208, recorded as -0.72754 (within 0.135)
            fail wire_length_um: 3.7059e+06, recorded as 3.848e+06 (within 7.7e+04)
    SIGNOFF FAIL lsg (not signed off): 27 passed; failed: record; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

Every other check passed, the function checks on RTL among them. Record failed because runs/signoff.csv still held
route-09's figures; the figures of :doc:`route-12` are recorded in it now. The own checks then ran on the final
build without rebuilding anything, and all passed, each bad case failing as required::

    check_floorplan: passed
    SCAN PASS: 8 chains of 952 952 952 953 952 952 953 827 registers
    CLOCK CHECK PASS
    XCHECK PASS: every control output is known after reset
    FAIL: u_normal.bank0 is MX, its row needs R0
    GDS CHECK PASS

The ECO stage has changed since commit 4d550c2 (:doc:`route-12`), and the whole target has not run again since.
