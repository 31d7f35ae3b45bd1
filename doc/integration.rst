Integration notes
=================

The block is placed twice on the switcher chip, once for each DVE channel. Each copy needs the two clocks, the two
resets, one supply pair and the three interfaces of :doc:`interface`. Nothing else is shared between copies. The base
and highlight revisions have one outline of 2,640 by 1,292 um, one pin placement and one power grid, so the chip takes
either revision without a change to its floorplan or routing. The base's figures below are from its final database,
which runs clean-03 to clean-06 built byte for byte alike. The highlight's are from its final database of run
clean-06 (``make signoff`` on a clean checkout of commit 7da4c4f), which the release run signed off
(runs/release-1.0.rst).

Pins
----

Signal pins are stubs on the outline, 0.20 um wide and 0.72 um deep, on Metal3 on the west and east edges and on Metal4
on the north edge. The south edge has no pin. Positions are pin centres along the edge, measured from the south-west
corner of the outline, and the LEF abstract gives every shape. Both revisions place their pins from one table in the
repository, written from release 1.0's base final database, and each revision's final pins are checked against it.

.. list-table:: Pins
   :header-rows: 1
   :widths: 24 10 46 20

   * - Edge
     - Layer
     - Pins
     - Centres (um)
   * - west, south band
     - Metal3
     - ``vin_*`` (43), ``scan_in`` (8), ``scan_en``, ``scan_mode``
     - y 393.60 to 511.20
   * - east, south band
     - Metal3
     - ``vout_key``, ``vout_shadow``, ``scan_out`` (28)
     - y 140.16 to 468.96
   * - east, north band, below the falloff table
     - Metal3
     - ``vout_valid``, ``vout_sof``, ``vout_eol``, ``vout_r``, ``vout_g`` (23)
     - y 775.20 to 785.76
   * - east, north band, above the falloff table
     - Metal3
     - ``vout_b`` (10)
     - y 1,032.48 to 1,036.80
   * - north, pin corridor
     - Metal4
     - ``s_axi_*`` (110), ``clk``, ``aclk``, ``rst_n``, ``aresetn``
     - x 1,786.26 to 1,866.06
   * - over the block
     - TopMetal1
     - ``VDD`` (34 straps), ``VSS`` (35 straps)
     - see Power

``make compare-views`` compares the LEF abstracts of the two revisions pin by pin (direction, use, layer and every
shape with its place) and fails on any difference.

Clocks
------

``aclk`` must be ``clk`` divided by two, with its rising edges on every other rising edge of ``clk``. The block times
every path between the two clocks as synchronous and has no synchronizer between them. Its sign-off drives each clock
pin from an sg13g2_buf_4 whose inputs see the two edges together, and adds 100 ps to the setup and hold uncertainty of
the paths between the clocks for the skew of the chip. A larger skew can break hold on those paths in silicon even
though block sign-off passes.

The chip must hold that skew as the block's registers see it. In the base the clk pin loads its driver with 0.158 pF
and the aclk pin with 0.085 pF (slow corner), and the aclk tree is padded at its root to match the mean insertion of
clk with sg13g2_buf_4 drivers. From sharp edges that reach both pins together, the base's aclk registers are clocked
0.101 ns after its clk registers at slow, and the highlight's 0.146 ns. In the chip's timing with the Liberty models,
the edge at the aclk pin must therefore lead the edge at the clk pin by the amount in the last column below, within
100 ps either way, at each corner. Driving both pins from sg13g2_buf_4 cells whose inputs see coincident edges meets
this, as in sign-off.

.. list-table:: Insertion from the clock pins to the registers of the base (ns), clean-03
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Corner
     - ``clk`` mean (earliest, latest)
     - ``aclk`` mean (earliest, latest)
     - aclk - clk, sharp edges at the pins
     - aclk - clk, sg13g2_buf_4 drivers
     - aclk pin lead
   * - slow
     - 2.875 (2.261, 3.205)
     - 2.976 (2.954, 3.025)
     - +0.101
     - +0.002
     - 0.099
   * - typical
     - 1.826 (1.428, 2.056)
     - 1.871 (1.856, 1.901)
     - +0.045
     - -0.006
     - 0.051
   * - fast
     - 1.243 (0.971, 1.419)
     - 1.279 (1.269, 1.298)
     - +0.036
     - +0.008
     - 0.028

.. list-table:: Insertion from the clock pins to the registers of the highlight (ns), clean-06
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Corner
     - ``clk`` mean (earliest, latest)
     - ``aclk`` mean (earliest, latest)
     - aclk - clk, sharp edges at the pins
     - aclk - clk, sg13g2_buf_4 drivers
     - aclk pin lead
   * - slow
     - 3.220 (2.663, 3.505)
     - 3.366 (3.216, 3.422)
     - +0.146
     - +0.055
     - 0.091
   * - typical
     - 2.083 (1.723, 2.268)
     - 2.124 (2.030, 2.159)
     - +0.041
     - +0.001
     - 0.040
   * - fast
     - 1.442 (1.196, 1.606)
     - 1.450 (1.388, 1.473)
     - +0.008
     - -0.013
     - 0.021

The two revisions' trees differ, so the chip takes the pin lead of the revision that it places; the leads differ by
11 ps at most. The insertion figures were read while the timing views of the run's final database were written, with
sharp edges at the pins. They count the registers, and leave out the SRAM clock pins and the clock gates. The sg13g2_buf_4 column is
the clock check on the same database with the SDC of each mode.

The Liberty models give each clock pin its earliest and latest insertion as min_clock_tree_path and
max_clock_tree_path, which the chip's tree builder reads as the block's part of the tree. The port budgets count from
the block register nearest each clock's mean insertion.

.. list-table:: Port budgets in func
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Input and output delay (ns)
   * - ``vin_*``
     - ``clk``
     - 2.7 in
   * - ``vout_*``
     - ``clk``
     - 3.0 out
   * - ``s_axi_*``
     - ``aclk``
     - 6.7 in, 6.7 out
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 2.0 in, 2.0 out

The chip's tree must therefore bring each block clock pin ahead of the chip registers that exchange data with the
block by about that clock's mean insertion. The setup and hold arcs of the models at the pins include the insertion, so
a pin clocked late shows as a hold miss at the top (``vin_valid`` needs 1.84 ns of hold after the clk edge at the pin
in the slow model).

Resets
------

``rst_n`` resets the ``clk`` side and ``aresetn`` the ``aclk`` side. Both are active low and may be driven from any
source, asynchronously to both clocks. Each passes a two-stage synchronizer in its own domain for assertion and
release, so both clocks must run while a reset is applied. Either reset may be applied alone at any time, with the
effects given in :doc:`interface` (Resets).

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Low for at least
   * - ``rst_n``
     - 8 ``clk`` cycles
   * - ``aresetn``
     - 4 ``aclk`` cycles
   * - both together
     - the longer of the two

The models give each reset pin a setup arc to its clock and no hold arc, and the chip may treat both pins as
asynchronous. In scan shift the resets bypass the synchronizers (see Scan).

Video
-----

The warp engine must leave at least 36 ``clk`` cycles with ``vin_valid`` low between a frame's last pixel and the next
frame's first pixel. Every 1080p raster does. The block does not check this rule. A frame that breaks it can start with
the previous frame's settings in the units that the old pixels still occupy.

The mesh and the falloff table serve every valid pixel. A bus access to them waits for an idle cycle in the
stream, and waits indefinitely on a stream with no idle cycle, so software must load them in vertical blanking, or
at least keep the stream gapped while it loads them.

Register bus
------------

The slave serves one access at a time and never returns a response without an accepted access. It raises no
interrupt. Software commits a new settings set by writing CONTROL.COMMIT after the pending registers and before the
frame that is to use them; the bit reads 1 until the copy has happened.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are joined to
``VDD`` inside the block and their ``VSS!`` to ``VSS``. The supply pins are the TopMetal1 straps of the block's grid,
4 um wide, running north to south from about y = 11 um to y = 1,282 um. Each net's straps stand 75.6 um apart, the
35 ``VSS`` straps with their west edges at x = 28.08 + 75.6 k um and the 34 ``VDD`` straps at x = 65.88 + 75.6 k um.

The static IR-drop limit of 3% per rail covers the chip's grid and the block together. The block takes 0.5% (6 mV),
measured with each TopMetal1 strap held at its supply along its whole length. The chip takes the other 2.5% (30 mV),
from its supply pads to every point of those straps, so it joins each strap through TopVia2 at every TopMetal2 strap
that crosses it.

.. list-table:: Sustained power on the workload (release 1.0's layouts)
   :header-rows: 1
   :widths: 14 40 26 20

   * - Revision
     - Power
     - IR drop in the block
     - Run
   * - base
     - 126.63 mW, of which the clock network 26.97 mW and the SRAMs 44.16 mW
     - not yet run at this power
     - power-01
   * - highlight
     - 129.14 mW, of which the clock network 28.39 mW and the SRAMs 44.23 mW
     - not yet run at this power
     - power-01

Power is taken at the typical corner in func over the sustained video of the testbench's workload run, from the first
pixel in to the last pixel out (``test=workload`` for the base, ``test=highlight_workload`` for the highlight, the same
workload with scales 1800, 1024 and 400), with ``clk`` at 148.5 MHz and ``aclk`` at 74.25 MHz. The bus loading ahead
of the video is left out, because the chip's budget and grid must carry the block while it processes video. Its
activity comes from a simulation without cell delays, so glitch power is left out. The IR drop is the static drop at
that power. Release 1.0's sign-off averaged the whole run (88.19 and 90.35 mW) and gave an IR drop of at most 0.112%
(1.35 mV) there.

TopMetal2 and keep-outs
-----------------------

TopMetal2 and TopVia2 belong to the chip, and the block's GDS has no shape on either. The chip may run power straps and
signals on TopMetal2 over the block. Its straps there must keep the kit's TM2.bR ("SG13G2 Open Source Layout Rules",
section 5.25, TopMetal2): two TopMetal2 lines stand at least 5.0 um apart where one of them is wider than 5.0 um and
they run side by side for more than 50.0 um. Straps of rings and grids count as lines, so a ``VDD`` and a ``VSS`` strap
over the block that are wider than 5 um and run together need 5 um between them.

Signals of the block use Metal1 to Metal5, and its grid Metal5 and TopMetal1. The LEF abstract obstructs Metal1 to
TopMetal1 over the whole block, from 10.71 um above the south edge (below which the block has no shape) to the north
edge, so the chip's wiring crosses the block on TopMetal2 only. The block's cells and macros stand 10 um inside the
outline, so the chip's cells may abut it and the block needs no halo.

The abstract carries no antenna figures, so a chip net joined to a block pin can break the antenna rule in the GDS
while the chip's antenna check passes. The chip places an sg13g2_antennanp beside each of its gates that a block output
drives, and on each net that enters a block input, next to the pin.

The block's GDS holds no metal fill, and its sign-off ran the kit's DRC deck without the density rules. The chip's
fill and density check therefore cover the block's area on every layer as they cover the rest of the chip.

Scan
----

The flip-flops form eight scan chains from ``scan_in[k]`` to ``scan_out[k]``, stitched by location from west to east.

.. list-table:: Scan chains of the base revision (clean-03)
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Registers
   * - 0 to 6
     - ``clk``
     - 952, 952, 952, 953, 952, 952 and 953
   * - 7
     - ``aclk``
     - 827

In shift, ``scan_mode`` and ``scan_en`` are 1 and the tester drives ``clk`` and ``aclk`` together at 50 MHz. Every
port is then timed against the tester's strobe, with 5 ns of input and output delay on its clock. ``scan_mode`` opens
every clock gate and takes both resets straight from their pins, so ``rst_n`` and ``aresetn`` must be held at 1 while
the chains shift. In functional operation both test controls are 0. Capture, with ``scan_mode`` at 1 and ``scan_en``
at 0, is not a signed-off mode. Sign-off holds ``scan_en`` constant in each mode, so the models give it no arc. The
flow times it free against one 6.734 ns period and meets that, and the chip changes it at least one shift period
(20 ns) ahead of the next clock edge. In the highlight's database of run clean-06 chains 0 to 6 hold 973 or 974
registers and chain 7 holds 860, and they follow the same rule.

Views
-----

``make views`` builds the views of the base revision from its final database into ``build/views/lsg``, and
``make highlight-views`` (or ``make BUILD=build/highlight views``) builds those of the highlight revision into
``build/highlight/views/lsg``. The final stage must have run first, since the views read only its files. With
``make -j3`` the openroad sessions run side by side, which took 8 minutes on clean-03's database on a machine busy
with two layout runs. Views are built and never committed.

.. list-table:: Views
   :header-rows: 1
   :widths: 28 42 30

   * - File
     - Contents
     - Use
   * - ``lsg.gds``
     - the final layout with the kit's cells and SRAMs
     - chip assembly, DRC and LVS
   * - ``lsg.lef``
     - outline, pins with ``clk`` and ``aclk`` as clock pins, and obstructions on Metal1 to TopMetal1
     - floorplan, placement and routing
   * - ``lsg_slow_1p08V_125C.lib``, ``lsg_typ_1p20V_25C.lib``, ``lsg_fast_1p32V_m40C.lib``
     - timing models of func, each from its corner's libraries and parasitics
     - timing and clock tree of the chip
   * - ``lsg.v``
     - the final netlist without fill cells
     - gate-level simulation and flat timing
   * - ``lsg.slow.spef``, ``lsg.typ.spef``, ``lsg.fast.spef``
     - extracted parasitics, with 1.12, 1 and 0.88 times the capacitance of the kit's nominal rules
     - flat timing with ``lsg.v``
   * - ``lsg_func.sdc``, ``lsg_shift.sdc``
     - the constraints of each mode as the timer wrote them, with the reference registers of the port budgets chosen
       on the slow corner's parasitics
     - budgets, and flat timing of the block

The models leave out the block's OCV derates, clock uncertainty, port delays and loads, so the chip applies its own.
Each model is written in an openroad session that loads only its corner's libraries, because with several corners
loaded the fast model takes the slow corner's delays. The models take the func SDC without its set_driving_cell,
because write_timing_model counts an input's driving cell into every arc from that input. The fast model uses the
SRAMs' fast view, which the kit characterizes at -55 C, with the cells' at -40 C. For flat timing the chip reads
``lsg.v`` under the block's instance and each corner's SPEF with ``read_spef -path`` and that instance.
