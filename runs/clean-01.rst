clean-01: make signoff from a clean checkout
============================================

``make signoff NUM_CORES=8`` on a fresh clone of commit 3e9c789, with ``build/`` a link to an empty folder, beside
other runs on the same machine. It ran every stage from synthesis to GDS, then the whole ``signoff run`` and the
project's own checks with their bad cases.

Stage times (``/usr/bin/time``, elapsed)::

    tree stage 227 s, pad stage 187 s, global-route stage 1,274 s, detailed route 4,924 s, ECO 6,668 s,
    final stage 182 s, GDS 16 s; synthesis to GDS from 15:07 to 19:09

The flow is deterministic: at 8 threads the final stage gave route-09's figures (run at 12 threads from route-07's
tree database) to the last digit::

    slow setup WNS -0.728 ns, TNS -115.928 ns, hold WNS -0.221 ns, hold TNS -0.221 ns
    fast setup WNS 2.246 ns, TNS 0.000 ns, hold WNS -0.151 ns, hold TNS -0.414 ns
    clk   slow  insertion mean 3.330 ns, min 2.597, max 3.908, spread 1.311
    aclk - clk at slow: +0.053 ns, at fast: -0.038 ns
    instances: 173415, of which fill 102148

Its placement is the one that route-11 starts from.

The whole ``signoff run`` inside it (at 8 cores, DRC 4,693 s) judged the build against that commit's pending rows::

    PASS  bench        14 of 14 items passed, 73 s
    OPEN  electrical   13 of 19 items passed, 384 s
    OPEN  slack        23 of 30 items passed, 396 s
    PASS  clocks       16 of 16 items passed, 675 s
    PASS  routing      6 of 6 items passed, 1179 s
    PASS  gatesim      20 of 20 items passed, 1257 s
    PASS  lvs          12 of 12 items passed, 1539 s
    PASS  drc          3 of 3 items passed, 4693 s
            note: density was not checked
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN lsg (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

Every other check passed. Record passed: the build's figures are those that route-09's run wrote to
runs/signoff.csv.

After the sign-off, the recipe's loop over the own checks started synthesis again instead of the first check. The
platform's settings append its cells to the exported DONT_USE_CELLS, so the make that the loop calls inherited the
list and appended it a second time; the stamps of every stage changed, and the design was being built again from
synthesis when the run was stopped. The own checks of ``make signoff`` therefore did not run in clean-01, and its exit
status was not seen. The Makefile now starts the list empty before the platform's settings, and the same loop, with
the list exported as the recipe exports it, ran the own checks on route-11's final build without rebuilding
anything (:doc:`route-11`).
