Interface
=========

The lighting and shadow generator (LSG) takes one channel's foreground video as a valid-qualified stream, lights it
and returns it with its key and a drop-shadow key exactly 36 ``clk`` cycles later. Settings, the surface mesh and the
specular falloff table are written over an AXI4-Lite slave on ``aclk``. This document gives everything that is seen at
the ports and in the registers. The arithmetic is given in the plan (:doc:`plan`), and the reference model
``model/lsg_model.py`` computes it bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``vin_valid``
     - in
     - 1
     - clk
     - a pixel is present in this cycle
   * - ``vin_sof``
     - in
     - 1
     - clk
     - first pixel of a frame (qualified by ``vin_valid``)
   * - ``vin_eol``
     - in
     - 1
     - clk
     - last pixel of a line (qualified by ``vin_valid``)
   * - ``vin_r``, ``vin_g``, ``vin_b``
     - in
     - 10 each
     - clk
     - foreground color
   * - ``vin_key``
     - in
     - 10
     - clk
     - foreground key
   * - ``vout_valid``, ``vout_sof``, ``vout_eol``
     - out
     - 1 each
     - clk
     - input markers delayed by 36 cycles
   * - ``vout_r``, ``vout_g``, ``vout_b``
     - out
     - 10 each
     - clk
     - lit color
   * - ``vout_key``
     - out
     - 10
     - clk
     - input key delayed by 36 cycles
   * - ``vout_shadow``
     - out
     - 10
     - clk
     - shadow key
   * - ``s_axi_*``
     - 
     - 
     - aclk
     - AXI4-Lite slave, 14-bit byte address, 32-bit data, no AxPROT
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 148.5 MHz
   * - ``aclk``
     - in
     - 1
     - 
     - register bus clock, 74.25 MHz, divided from ``clk`` on the chip
   * - ``rst_n``
     - in
     - 1
     - 
     - core reset, active low, asynchronous to both clocks
   * - ``aresetn``
     - in
     - 1
     - 
     - register bus reset, active low, asynchronous to both clocks
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - 
     - scan shift enable and test mode; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - 
     - scan chains; ``scan_out`` is 0 in the RTL, the layout flow stitches the chains

Clocks
~~~~~~

``aclk`` is ``clk`` divided by two on the chip. Its rising edges must coincide with every other rising edge of ``clk``
at the block's pins, and the two clocks are timed together as synchronous clocks, so no transfer between them passes a
synchronizer. The integration notes (:doc:`integration`) give the skew that the chip must hold between the two pins.
In scan shift both pins are driven at 50 MHz.

Video
-----

A pixel is transferred in every ``clk`` cycle in which ``vin_valid`` is 1. ``vin_valid`` may be 0 for any number of
cycles between pixels. There is no back-pressure. ``vin_sof`` marks the first pixel of a frame and ``vin_eol`` the last
pixel of each line, so the pixel after one with ``vin_eol`` starts the next line. Both are ignored while ``vin_valid``
is 0.

Between the last pixel of a frame and the next pixel with ``vin_sof``, ``vin_valid`` must be 0 for at least 36 cycles.
Every 1080p raster has this blanking. The frame start is the ``clk`` edge that takes in a pixel with ``vin_sof``; the
settings change and the key store frames swap on that edge, and the blanking rule ensures that no pixel of the old
frame is still in the pipeline then.

The output stream is the input stream delayed by exactly 36 ``clk`` cycles: ``vout_valid``, ``vout_sof`` and
``vout_eol`` in cycle n + 36 equal ``vin_valid``, ``vin_sof`` and ``vin_eol`` in cycle n, bubbles included, and the
pixel data follows the pixel. ``vout_key`` is ``vin_key`` unchanged. In every cycle in which ``vout_valid`` is 0, every
other ``vout_`` output is 0 too.

The line and frame geometry is set by the RASTER register. WIDTH must be a multiple of 16 from 16 to 1920 and HEIGHT
from 1 to 1080. A frame with more pixels per line or more lines than RASTER states is processed, but the extra pixels
take no part in the decimated key, however long the line or the frame. A line shorter than WIDTH is processed too,
and the samples of the groups of 16 pixels that a line of their block row does not complete are undefined in the
decimated key. A frame that ends early (the next ``vin_sof`` arrives before its last line) leaves an
incomplete decimated key, which gives a zero shadow key in the next frame.

After ``rst_n``, incoming pixels are dropped until the first pixel with ``vin_sof``: no ``vout_valid`` follows from
them.

Register bus
------------

The slave serves one access at a time. When it is idle and ``s_axi_awvalid`` and ``s_axi_wvalid`` are both 1, it takes
the write; otherwise, if ``s_axi_arvalid`` is 1, it takes the read. A write and a read that wait in the same cycle are
served write first, so a read of the address being written returns the new value. ``s_axi_awready`` and
``s_axi_wready`` are 1 together for one cycle, the ``aclk`` cycle that follows the edge on which the idle slave sees
both valid signals at 1, and ``s_axi_arready`` likewise for a read. The response follows on ``s_axi_bvalid`` or ``s_axi_rvalid`` and is held until ``s_axi_bready``
or ``s_axi_rready``. The next access is taken after that handshake. A register access takes three ``aclk`` cycles
from the valid signals to the response when the master is ready, and a memory access takes longer (see below). An
access answered DECERR, or SLVERR because the core is not ready, is answered on the same schedule, three ``aclk``
cycles from the valid signals to the response.

The two low address bits are ignored. ``s_axi_wstrb`` masks the bytes of every register, mesh and table write.

.. list-table:: Responses
   :header-rows: 1
   :widths: 15 85

   * - Code
     - When
   * - OKAY (0)
     - every access that the slave performed
   * - SLVERR (2)
     - a mesh or table access, or a write of 1 to CONTROL.COMMIT with ``s_axi_wstrb[0]`` set, while the core is not
       ready (``STATUS.CORE_READY`` = 0), or a mesh or table access cancelled by ``rst_n``; the access has no effect,
       except as stated under Resets. CONTROL reads and other CONTROL writes are answered OKAY while the core is not
       ready
   * - DECERR (3)
     - an address outside the map below; a read returns 0 and a write has no effect

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Offset
     - Contents
   * - 0x0000 to 0x00FF
     - registers; offsets that are not listed below give DECERR
   * - 0x0100 to 0x0FFF
     - DECERR
   * - 0x1000 to 0x2FFF
     - surface mesh
   * - 0x3000 to 0x33FF
     - specular falloff table
   * - 0x3400 to 0x3FFF
     - DECERR

Registers
~~~~~~~~~

Every register except CONTROL and STATUS belongs to the pending set, which is written over the bus and takes effect
only when it is committed. Unused bits read 0 and are ignored on write. The base and highlight revisions differ only
in the three registers at 0x090 to 0x098.

.. list-table::
   :header-rows: 1
   :widths: 10 18 22 12 38

   * - Offset
     - Name
     - Field
     - Reset
     - Meaning
   * - 0x000
     - CONTROL
     - [0] COMMIT
     - 0
     - write 1 to arm the copy of the pending set at the next frame start; reads 1 while armed
   * - 0x004
     - STATUS
     - [0] CORE_READY, [1] KEY_VALID
     - 
     - read only, writes are ignored with OKAY; CORE_READY is 1 when the core is out of reset and accepts mesh
       and table accesses and a write of 1 to CONTROL.COMMIT with ``s_axi_wstrb[0]`` set; KEY_VALID is 1 when the shadow key reads a whole decimated frame
   * - 0x008
     - RASTER
     - [11:0] WIDTH, [27:16] HEIGHT
     - 1920, 1080
     - pixels per line and lines per frame
   * - 0x00C
     - MESH_SIZE
     - [5:0] LAST_COLUMN, [12:8] LAST_ROW
     - 0, 0
     - index of the mesh's last vertex column (at most 32) and row (at most 18); 0, 0 is a flat plane of one vertex
   * - 0x010 + 4k
     - LIGHT_PLANE_A to _I
     - [31:0], k = 0 to 8
     - 0 (I: 1)
     - signed coefficients of the mapping from pixel to mesh position
   * - 0x040 + 4k
     - SHADOW_PLANE_A to _I
     - [31:0], k = 0 to 8
     - 0 (I: 1)
     - signed coefficients of the mapping from pixel to key image position
   * - 0x070
     - LIGHT_XY
     - [15:0] X, [31:16] Y
     - 0, 0
     - light direction, signed Q1.14
   * - 0x074
     - LIGHT_Z
     - [15:0] Z
     - 16384
     - 
   * - 0x078
     - HALF_XY
     - [15:0] X, [31:16] Y
     - 0, 0
     - half vector between light and viewer, signed Q1.14
   * - 0x07C
     - HALF_Z
     - [15:0] Z
     - 16384
     - 
   * - 0x080
     - AMBIENT
     - [10:0]
     - 1024
     - ambient gain, Q1.10
   * - 0x084
     - DIFFUSE
     - [10:0]
     - 0
     - diffuse gain, Q1.10
   * - 0x088
     - SPECULAR
     - [10:0]
     - 0
     - specular gain, Q1.10
   * - 0x08C
     - SHADOW_GAIN
     - [11:0]
     - 1024
     - shadow key gain; 1024 maps a full key of 255 to 1020
   * - 0x090, 0x094, 0x098
     - HIGHLIGHT_RED, HIGHLIGHT_GREEN, HIGHLIGHT_BLUE
     - [10:0]
     - 1024 each (base: 0)
     - highlight revision: specular scale of the red, green and blue channel, Q1.10, in the pending set and
       committed like every other setting. Base revision: reserved, read 0, writes are ignored with OKAY

With the reset values the output color equals the input color. The reset shadow plane maps every pixel to sample
(0, 0) of the key image, so the shadow key is 0 until a whole frame has been decimated and then follows that sample.

The shadow key of a pixel mixes four neighbouring samples of the previous frame's decimated key (:doc:`plan`, Key
store and shadow unit). A neighbour reads 0 when it lies outside the key image of the active RASTER or outside the
key image of the frame that was decimated. After a commit that enlarges RASTER, the first frame therefore reads 0
where the previous, smaller frame wrote no sample.

Mesh and falloff table
~~~~~~~~~~~~~~~~~~~~~~

The mesh holds up to 33 by 19 vertices, each a surface normal of three signed 16-bit components (Q1.14). Vertex
(i, j), column i and row j, is stored in bank b = 2 * (j mod 2) + (i mod 2) at word w = (j div 2) * 17 + (i div 2).
Its bus address is 0x1000 + b * 0x800 + w * 8 + h * 4, where half h = 0 holds X in bits [15:0] and Y in bits [31:16],
and h = 1 holds Z in bits [15:0] (bits [31:16] read 0). Words that no vertex uses can be written and read.

The falloff table has 256 entries at 0x3000 + 4 * k. Bits [9:0] of an entry are the specular term for the index k;
bits [15:10] are stored and read back but not used.

The mesh and the table sit in memories that the pixel pipeline uses for every valid pixel. A bus access to one of them
is performed in the first ``clk`` cycle without a valid pixel at that memory, and is answered after that. A pixel that
needs the same word as the pixel before it may leave the memory unread (:doc:`plan`, Read schedule), but the access
waits for it all the same. Pixels dropped after ``rst_n`` do not reach the memories, so a mesh or table access is
served in their cycles. With any idle cycle in the stream it completes within one line: on a 1080p raster the longest wait is one line of 1920
pixels. While ``vin_valid`` stays 1 without a break the access waits, so software loads the mesh and the table in
vertical blanking. A written value is used by every pixel that reaches the memory after the write, so a write during
active video can change the lighting in the middle of a frame; written in blanking, it applies to the whole next frame.

Commit
~~~~~~

Writing 1 to CONTROL.COMMIT arms the copy. On the next frame start every pending register is copied into the active
set on one ``clk`` edge, CONTROL.COMMIT then reads 0 again within two ``aclk`` cycles, and the whole frame that starts
on that edge uses the new settings. Without a commit the active set stays as it is. The cases where requests meet:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests in one cycle
     - Outcome
   * - a pending register write and the frame start edge, commit armed
     - the copy takes the value from before the write; the write goes into the next commit
   * - a pending register write while the commit is armed, before the frame start
     - the copy takes the written value
   * - the COMMIT write and the frame start edge
     - the commit is armed after the edge and copies at the following frame start
   * - a HIGHLIGHT_RED, _GREEN or _BLUE write and the frame start edge, commit armed
     - highlight revision: as for every pending register, the copy takes the scale from before the write and the
       written scale goes into the next commit. Base revision: the write has no effect. A scale write and a COMMIT
       write are never performed in one cycle, because the slave serves one access at a time
   * - a COMMIT write while the previous copy's handshake is still finishing
     - the write response waits (at most two ``aclk`` cycles) and the commit is then armed
   * - a read and a write of one register
     - the write is served first; the read returns the written value
   * - a mesh or table access and a valid pixel at that memory
     - the pixel is served; the access waits for the first idle cycle
   * - ``aresetn`` with the commit armed
     - the commit is disarmed and the pending set returns to reset values; the active set is unchanged

Resets
------

``rst_n`` resets the core (``clk``) side and ``aresetn`` the register bus (``aclk``) side. Each is active low and
passes a two-stage synchronizer in its own domain for both assertion and release, so a reset takes effect on the second
``clk`` (or ``aclk``) edge after the pin falls and ends on the second edge after it rises. Each can be asserted alone.
A pixel on the second ``clk`` edge after ``rst_n`` falls is dropped and uses no armed commit, and the pipeline and the
outputs are cleared on the third edge. A pixel on the second edge after ``rst_n`` rises is still dropped.

``rst_n`` alone clears every pixel in the pipeline and the output registers (``vout_valid`` and every other ``vout_``
output are 0), drops incoming pixels until the first ``vin_sof`` after the reset, returns the active set to the reset
values above and marks the key store empty, so the shadow key is 0 until one whole frame has been decimated. The mesh
and the table keep their contents. The bus side keeps its pending set and an armed commit, which is copied at the first
frame start after the reset, whatever the phase of ``aclk`` against the edge on which the reset takes effect. A commit
copied at a frame start one edge or more before that edge has been used, and is not copied again. While the core is in reset, and until a bus memory access that was waiting has been
cancelled, STATUS.CORE_READY reads 0 and mesh, table and commit accesses are answered with SLVERR. A memory access
that was still waiting when ``rst_n`` took effect is answered with SLVERR and has no effect. One that the core had
already performed is answered OKAY.

``aresetn`` alone returns the pending set to its reset values, disarms the commit and returns the slave to idle with
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` at 0. No access is
accepted while it is in reset. The core keeps running on its active set. A memory access that the bus side had
requested is either performed whole or not at all.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Low for at least
     - Reason
   * - ``rst_n``
     - 8 ``clk`` cycles
     - two synchronizer stages, then long enough for the bus side to see CORE_READY at 0 on two ``aclk`` edges
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - two synchronizer stages, then long enough for the core side to see a cleared request and commit
   * - both together
     - the longer of the two
     - 

The first access after a reset ends: a pixel with ``vin_sof`` on the first ``clk`` edge after ``rst_n`` has taken its
effect (the second edge after it rises) is taken in, and a bus access whose valid signals are 1 on the first ``aclk``
edge after ``aresetn`` has taken its effect is taken. A mesh, table or commit access whose valid signals are 1 on the
first ``aclk`` edge after the core's reset ends is performed, and a STATUS read taken there returns CORE_READY at 1.

Scan
----

With ``scan_mode`` at 1 every clock gate is open and both resets come straight from their pins, bypassing the
synchronizers. With ``scan_en`` at 1 the flip-flops shift from ``scan_in`` to ``scan_out`` on eight chains; the
``aclk`` flip-flops form a chain of their own. In functional operation both are 0. Every flip-flop holds shift data after a
scan test, the memories' read-skip flags among them, so ``rst_n`` and ``aresetn`` must be asserted before functional
operation starts again.
