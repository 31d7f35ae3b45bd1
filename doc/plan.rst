Plan
====

The lighting and shadow generator (LSG) lights the foreground video of one DVE channel and makes its drop-shadow key.
It takes the warp engine's 1080p60 foreground as a valid-qualified stream at one pixel per clock and returns the lit
video, the unchanged key and a 10-bit shadow key exactly 36 core clocks later. It is one flat hardened block in IHP
SG13G2, placed twice on the switcher chip. Two revisions share one outline and one pin placement: the base revision and
the highlight revision, which scales the specular term per channel.

The RTL is frozen at commit 80faf6d. A change after it needs a reason from a report, a review finding or a failing
test, and names it in its commit.

The ports, registers and the outcome of every request that can meet another are in :doc:`interface`. This document
gives the function bit for bit, the pipeline, the memories, the resets, the modes, the floorplan and the clocking.
The reference model ``model/lsg_model.py`` implements the function below and is the arbiter where the two differ.

Function
--------

Every format below is two's complement where signed. A right shift of a signed value rounds toward minus infinity
(arithmetic shift). ``clamp(x, a, b)`` limits x to the range a to b.

Pixel position
~~~~~~~~~~~~~~

The pixel position (x, y) is never counted. A pixel with ``vin_sof`` is (0, 0), the pixel after one with ``vin_eol`` is
(0, y + 1), and every other pixel is (x + 1, y).

Plane unit
~~~~~~~~~~

The unit maps a pixel to a position in a grid by the inverse projective mapping

   u = (A x + B y + C) / (G x + H y + I),   v = (D x + E y + F) / (G x + H y + I)

with nine signed 32-bit coefficients. Two instances run side by side: the lighting plane (LIGHT_PLANE, bounded by the
mesh) and the shadow plane (SHADOW_PLANE, bounded by the decimated key image).

The numerators Nu, Nv and the denominator W are 32-bit pixel accumulators that wrap modulo 2^32. Each advances by A, D
or G once per valid pixel and reloads at line start from a line accumulator, which advances by B, E or H once per line
and reloads from C, F or I at frame start. Each reload or advance completes in one cycle, so the accumulators equal
A x + B y + C and so on, modulo 2^32.

If W <= 0 the position is (0, 0) and the pixel is outside. Otherwise the reciprocal of W is formed as follows.

1. e is the position of the most significant 1 of W (0 to 30), and M = W << (30 - e), so bit 30 of M is 1.
2. The index k = M[29:24] and the fraction f = M[23:14] (10 bits) address the table R(k) = floor(2^22 / (64 + k)) for
   k = 0 to 64 (R(0) = 65536, R(64) = 32768).
3. r = R(k) - (((R(k) - R(k + 1)) * f) >> 10), a 17-bit approximation of 2^(16 + e) / W.

Then U = (Nu * r) >> (8 + e) and V = (Nv * r) >> (8 + e), signed, in units of 1/256. The bounds are Umax = LAST_COLUMN * 256
and Vmax = LAST_ROW * 256. The pixel is outside if U < 0, U > Umax, V < 0 or V > Vmax. The unit gives U and V clamped
to 0 to Umax and 0 to Vmax as 15-bit positions (7 integer and 8 fraction bits) and the outside flag.

For the lighting plane LAST_COLUMN and LAST_ROW come from MESH_SIZE. For the shadow plane they are KEY_COLUMNS - 1 and
KEY_ROWS - 1, where KEY_COLUMNS = WIDTH / 16 and KEY_ROWS = ceil(HEIGHT / 16) (120 and 68 for 1920 by 1080).

Normal unit
~~~~~~~~~~~

The mesh position (U, V) gives the cell i0 = U >> 8, j0 = V >> 8, the fractions fu = U[7:0], fv = V[7:0] and the far
corner i1 = min(i0 + 1, LAST_COLUMN), j1 = min(j0 + 1, LAST_ROW). At the mesh edge i1 = i0 or j1 = j0, which repeats
the last vertex. The four corner vertices (i0, j0), (i1, j0), (i0, j1) and (i1, j1) lie in four different banks
(:doc:`interface`, Mesh and falloff table) and are read in one cycle.

With NB = NORMAL_BITS (9 to 12, see Sizing), each 16-bit component n is cut to n >> (16 - NB). For each component the
interpolation is

   top = n00 + (((n10 - n00) * fu) >> 8),  bottom = n01 + (((n11 - n01) * fu) >> 8),
   c = top + (((bottom - top) * fv) >> 8).

The sum of squares S = cx^2 + cy^2 + cz^2 (at most 2 NB bits) is renormalized by an inverse square root:

1. If S = 0 the normal is (0, 0, 0).
2. q = floor(p / 2), where p is the position of the most significant 1 of S, and Sn = S << (30 - 2q), so Sn lies in
   2^30 to 2^32 - 1.
3. The index k = Sn[31:26] (16 to 63) and the fraction g = Sn[25:16] address the table Q(k) = floor(sqrt(2^36 / k))
   for k = 16 to 64 (Q(16) = 65536, Q(64) = 32768).
4. rs = Q(k) - (((Q(k) - Q(k + 1)) * g) >> 10), an approximation of 2^(16 + q) / sqrt(S).

Each normalized component is clamp((c * rs) >> (17 + q - NB), -(2^(NB-1) - 1), 2^(NB-1) - 1), a signed NB-bit value
with NB - 1 fraction bits.

Lighting unit
~~~~~~~~~~~~~

With the light direction L and the half vector H (signed Q1.14 from LIGHT_XY, LIGHT_Z, HALF_XY and HALF_Z):

   diffuse = clamp((N . L) >> (NB + 3), 0, 1023),   index = clamp((N . H) >> (NB + 5), 0, 255),
   specular = table(index)[9:0].

Each renormalized component is clamped to 2^(NB-1) - 1, so a unit normal facing the light is (0, 0, 255) at NB = 9,
N . L = (2^(NB-1) - 1) * 2^14 = 4,177,920, and diffuse is 1020. The index is 255.

Shader
~~~~~~

For each channel X of the input color (10 bits) and the gains AMBIENT (Ka), DIFFUSE (Kd) and SPECULAR (Ks), all Q1.10:

   gain = Ka + ((Kd * diffuse) >> 10),   term = (Ks * specular) >> 10,   out = min(1023, ((X * gain) >> 10) + term).

In the highlight revision each channel scales the term by its own register before the sum, red by HIGHLIGHT_RED
(0x090), green by HIGHLIGHT_GREEN (0x094) and blue by HIGHLIGHT_BLUE (0x098), each Q1.10 with a reset value of 1024:

   term_X = (term * scale_X) >> 10,   out = min(1023, ((X * gain) >> 10) + term_X).

A scale of 1024 leaves the term unchanged, so at reset scales the highlight revision's output equals the base's bit
for bit. The scaled term reaches 4,088 (12 bits), and the sum before the clamp stays below 2^13.

The highlight revision is the frozen RTL with the patch ``eco/rtl.patch`` applied (``make highlight-rtl``). It keeps
the shader at six stages. The product Ks * specular moves forward into the reserved stage 30 and stage 31, so that
each scaled term gets two stages of its own. Because the term is weighted 2^10, it joins its channel's sum only after
the carry out of the low ten bits is formed.

.. list-table:: Shader stages
   :header-rows: 1
   :widths: 10 45 45

   * - Stage
     - Base
     - Highlight
   * - 30
     - input registers only
     - Ks * specular in carry-save form
   * - 31
     - Kd * diffuse plus Ka, and Ks * specular, in carry-save form
     - term from its carry-save pair (11 bits), and Kd * diffuse plus Ka in carry-save form
   * - 32
     - gain (12 bits) and term (11 bits) from their carry-save pairs
     - gain from its carry-save pair, and term * scale_X in carry-save form for each channel (22 bits)
   * - 33
     - X * gain + term * 2^10 in carry-save form for each channel (23 bits)
     - X * gain in carry-save form (23 bits) and term_X from its carry-save pair (12 bits), for each channel
   * - 34
     - carry out of the low ten bits
     - carry out of the low ten bits, and term_X added to the upper bits in one row of full adders
   * - 35
     - upper bits added, clamp to 1023
     - upper bits added, clamp to 1023

Decimator
~~~~~~~~~

The key is decimated 16 to 1 each way into an image of KEY_COLUMNS by KEY_ROWS samples of 8 bits, written into the key
store frame being filled.

1. Over each group of 16 pixels of a line (x = 16c to 16c + 15) the keys are summed, and the sum is cut to 12 bits as
   sum >> 2.
2. On the first line of each block row (y mod 16 = 0) the 12-bit sum is written into the column-sum memory at column c
   without reading it, so no earlier content is used. On every other line it is added to the stored value (16 bits,
   read-modify-write).
3. On the last line of a block row (y mod 16 = 15, or y = HEIGHT - 1) the total T (the stored value plus this line's
   sum) of n = (y mod 16) + 1 lines gives the sample min(255, (T * floor(2^20 / n)) >> 24), which is T >> 8 for a
   full block row and scales a short last row by 16 / n.
4. The sample (c, r), r = y >> 4, is written into bank 2 * (r mod 2) + (c mod 2) of the fill frame, at byte
   index mod 8 of word index >> 3, where index = (r >> 1) * 60 + (c >> 1).

Groups with c >= KEY_COLUMNS and lines with y >= HEIGHT are ignored. The frame is whole when the sample
(KEY_COLUMNS - 1, KEY_ROWS - 1) is written.

Key store and shadow unit
~~~~~~~~~~~~~~~~~~~~~~~~~

The key store is a ping-pong pair of frames, as in "A Two-Input Polygraph", section 3.2.2 (The Memory Module): one
frame's four banks are filled while the other frame's four banks are read. At every frame start the roles swap, and
KEY_VALID takes the value "the frame just filled is whole". After ``rst_n`` KEY_VALID is 0, so the shadow key stays 0
until a whole frame has been decimated.

The shadow plane gives the position (U, V) in the key image. With c = U >> 8, r = V >> 8, fu = U[7:0] and fv = V[7:0],
the four neighbours k00 = s(c, r), k10 = s(c + 1, r), k01 = s(c, r + 1) and k11 = s(c + 1, r + 1) are read from the four
banks of the read frame, where s reads 0 for a column c >= KEY_COLUMNS or a row r >= KEY_ROWS, of the active RASTER
or of the RASTER under which the read frame was filled. The second pair is taken at each frame start from the
settings of the frame that ends, because a commit on that edge can enlarge the key image beyond the samples that
were written. Then

   top = k00 * (256 - fu) + k10 * fu,   bottom = k01 * (256 - fu) + k11 * fu,
   mixed = (top * (256 - fv) + bottom * fv) >> 8,   shadow = min(1023, (mixed * SHADOW_GAIN) >> 16).

The shadow key is 0 for a pixel outside the shadow plane and while KEY_VALID is 0.

Pipeline
--------

Every unit is a fixed-depth pipeline that advances every ``clk`` cycle. A valid bit and the two markers travel with
each pixel, and the video and key wait in delay lines. Stage 1 is the input port registers and stage 36 the output
port registers.

.. list-table::
   :header-rows: 1
   :widths: 15 25 40 20

   * - Stages
     - Module
     - Work
     - Cycles
   * - 1
     - ``lsg``
     - input registers
     - 1
   * - 2 to 12
     - ``lsg_plane`` (two)
     - accumulators, reciprocal, two multiplies, shift and clamp
     - 11
   * - 13 to 24
     - ``lsg_normal``
     - bank addresses, SRAM read, bank select, bilinear in u then v, renormalize
     - 12
   * - 25 to 29
     - ``lsg_light``
     - dot products, clamp, falloff table read
     - 5
   * - 30 to 35
     - ``lsg_shade``
     - gain, specular term, multiply-add and clamp. Stage 30 holds registers only in the base and starts the
       specular term in the highlight revision (Shader)
     - 6
   * - 13 to 35
     - ``lsg_shadow``, ``lsg_keystore``
     - key store addresses and read, byte select, bilinear, gain, delay
     - 23
   * - 2 onwards
     - ``lsg_decimate``
     - group sums, column sums, key store writes within 24 cycles of a group's last pixel
     - 
   * - 36
     - ``lsg``
     - output registers
     - 1

The chain of plane, normal, lighting and shading units has exactly the depth of the latency, so no stage can be added
to absorb a slow multiply. Multiplies wider than about 12 by 12 bits are split over two stages: the partial products
are reduced to carry-save form in the first, and the sum and carry vectors are registered and added in the second.

Settings
~~~~~~~~

Settings are written into the pending set in the ``aclk`` domain. A commit copies the whole pending set into the
active set (about 750 flip-flops behind one clock gate) on the frame-start edge, the ``clk`` edge that takes in a
pixel with ``vin_sof``. The copy enable is formed from the ports in the cycle before that edge, so the first pixel of
the frame and all later ones see the new set, and the 36-cycle blanking rule ensures that no pixel of the old frame is
in flight. The copy is a four-phase handshake between the two domains (commit request in ``aclk``, acknowledge in
``clk``), whose registers change only on their own clock's edges, so they need no synchronizer. The highlight
revision's three scales (33 bits) are part of both sets, in the active set's shading bank with the other shader gains.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 32

   * - Macro
     - Count
     - Use
     - Access per clock
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 8
     - key store, 4 parity banks by 2 frames, 8 samples of 8 bits per word
     - at most 4 banks of the read frame for a pixel that fetches (Read schedule); at most 1 byte of the fill frame
       every 16 pixels
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 4
     - normals, 4 parity banks, one vertex per word
     - at most 4 banks for a valid pixel (Read schedule), or one bus access in a cycle without a pixel
   * - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 1
     - specular falloff table
     - at most 1 read for a valid pixel (Read schedule), or one bus access in a cycle without a pixel
   * - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 1
     - decimator column sums, 120 of 256 words
     - one read and one write every 16 pixels

Every SRAM is clocked by ``clk`` and sits behind a wrapper (``lsg_sram_256x64``, ``lsg_sram_256x48``,
``lsg_sram_256x16``) that ties the BIST port inactive and A_DLY to 1 and drives A_REN as the inverse of A_WEN, so a
write never writes through. The clock-to-output time is about 5.3 ns at the slow corner, so every read data bit is
registered beside the macro before any logic, and the lane or frame select happens in the next cycle. A macro is
enabled only in a cycle in which it is read or written.

Read schedule
~~~~~~~~~~~~~

Neighbouring pixels mostly read the same words. At 1080p with a full mesh the mesh cell changes about once in 58
pixels, and the key sample about once in 16. A pixel read is therefore skipped when the same macro's last enable was a
pixel read of the same address. The macro's output still holds that word, and so does its data register, which is
clocked only in the cycle after a read of its macro. Any other enable of the macro, the core reset and a swap of the
key store frames force the next pixel read. The pipeline's timing does not depend on the schedule: a bus access to the
mesh or the table still waits for a cycle without a valid pixel at that memory, as before.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Memory
     - A pixel reads the macro when
     - The next pixel read is forced by
   * - normal bank b
     - the pixel is valid, uses bank b (at the last mesh column or row one parity is not used, see Normal unit), and
       its row half or column half in bank b differs from that of the bank's last pixel read
     - a bus read or write of bank b, ``rst_n``
   * - falloff table
     - the pixel is valid and its index (stage 27) differs from that of the table's last pixel read
     - a bus read or write of the table, ``rst_n``
   * - key store bank b of the read frame
     - the pixel fetches (valid, inside the shadow plane, KEY_VALID at 1) and its address in bank b differs from that
       of the bank's last read
     - a frame start, ``rst_n``
   * - column sums
     - as in Decimator, without a skip
     - 

A normal bank's word is (j >> 1) * 17 + (i >> 1) of the vertex it holds, so for every mesh size that MESH_SIZE allows
two pixels need the same word exactly when their row and column halves are equal. The halves are compared in place of
the address to keep the multiply by 17 off the path to A_MEN. The frame being read takes no write, so the key store
needs no force from the decimator's writes. Every frame start swaps the frames, and KEY_VALID changes only at a frame
start or at ``rst_n``, so a change of KEY_VALID always comes with a forced read. Each normal bank and the table keep a
flag (``pixel_last``) that is set by a pixel read and cleared by any other enable. A fetch of the key store enables the
four banks of the read frame together, each at its own address, so one flag (``read_last``) serves the four, and a
bank is skipped only where its own address equals its own last one. A read in the cycle of a frame swap is never
skipped. The core reset
clears the flags, and a frame start clears ``read_last``. The last addresses are data registers without a reset.

.. list-table:: Read data registers
   :header-rows: 1
   :widths: 30 12 58

   * - Registers
     - Bits
     - Clocked
   * - normal bank data, one group per bank
     - 4 x 48
     - in the cycle after a read of the bank, for a pixel or for the bus
   * - normal bus read hold
     - 48
     - when the bus word is taken (``read_first``)
   * - falloff table entry
     - 16
     - in the cycle after a read of the table
   * - falloff table bus read hold
     - 16
     - when the bus word is taken (``read_first``)
   * - key store data, one group per macro
     - 8 x 64
     - in the cycle after a read of the macro

Each group has its own clock gate (``lsg_clock_gate``, test enable ``scan_mode``), because a multiplexer in front of
the registers would add delay to the macro output paths, which kept 0.22 to 0.57 ns of slack at the slow corner in
the sign-off of release 1.0. The halves of the normal banks' last pixel reads (4 x 14 bits) and the key store's last
read addresses (4 x 8 bits) also sit behind one gate per unit, which opens only in a cycle in which a bank of that
unit is enabled or read.

The schedule relies on the macro holding A_DOUT while A_MEN is low. The kit's documents say the following of it.

* The datasheet, section Macro Interface Signal List, describes A_MEN as "Memory enable -> if disabled, the memory
  is deactivated" and A_DOUT as "48 data bits, no high impedance function". Its section Operation Tables gives "No
  Operation" for A_MEN at 0, and for A_MEN at 1 with A_REN and A_WEN at 0. In its section Timing Diagrams A_DOUT
  changes T_CLK2DOUT after a READ or WRITE-THROUGH edge only. It stays 'X' through the WRITE, and keeps the
  write-through word A_D3 through the NO OPERATION cycle.
* The Verilog model, whose behavioural core is shared by every single-port macro, drives ``A_DOUT`` from one register
  (``assign A_DOUT = dr_r``) that is written only on a rising clock edge with A_MEN and A_REN at 1, with the stored
  word on a read and the written word on a write-through. The model takes this core with and without ``FUNCTIONAL``
  defined, and the sign-off's gate-level runs use the kit's model.
* The Liberty gives A_DOUT a single arc, ``rising_edge`` from A_CLK, with no ``when`` condition and no arc from any
  other pin. It neither states nor contradicts the hold, and takes no part in it beyond timing. Its A_CLK power
  groups are the ones used in the estimate below.

.. list-table:: Energy per rising edge of A_CLK at typical (Liberty, ``internal_power`` of A_CLK)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Macro
     - Read (A_MEN, A_REN)
     - Write (A_MEN, A_WEN)
     - Idle (A_REN alone)
   * - 256x48
     - 37.82 pJ
     - 48.44 pJ
     - 0.31 pJ
   * - 256x64
     - 49.63 pJ
     - 63.44 pJ
     - 0.31 pJ
   * - 256x16
     - 14.19 pJ
     - 18.46 pJ
     - 0.30 pJ

The workload run of the testbench (``+test=workload``), simulated in Verilator on the RTL with the kit's models and a
count of A_MEN at every ``clk`` edge, gives the enables below. Every pixel read of the run lies in the power window
(Power), from 241,171.5 ns to 358,312.8 ns. The savings are estimates before layout, counted as reads saved times the
read energy over that window. They leave out the idle energy, the clock gates and the flip-flops.

.. list-table:: Pixel reads over the workload run
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Macros
     - Before
     - After
     - Saved in the window
     - Saved over the run
   * - 4 normal banks
     - 69,114
     - 528
     - 22.1 mW
     - 7.2 mW
   * - 8 key store banks
     - 45,504
     - 156
     - 19.2 mW
     - 6.3 mW
   * - falloff table
     - 17,280
     - 8,616
     - 1.05 mW
     - 0.34 mW

Resets
------

``rst_n`` and ``aresetn`` each pass a two-stage synchronizer (``lsg_reset_sync``) in their own domain, which delays
assertion and release alike. Every register of the design that has a reset is reset synchronously from that output, so
a reset reaches every register of a domain on one edge, and a register that the other domain reads changes only on an
edge of its own clock. Data registers have no reset. What each reset does alone, and the minimum lengths, are given in
:doc:`interface` (Resets).

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Mode
     - Clocks
     - Settings
   * - func
     - clk 148.5 MHz, aclk 74.25 MHz
     - ``scan_mode`` = ``scan_en`` = 0
   * - shift
     - clk and aclk 50 MHz
     - ``scan_mode`` = ``scan_en`` = 1; every clock gate open, resets straight from the pins

Sizing
------

NORMAL_BITS is 9. The first placement at 10 bits held 74,301 cells, and each bit costs about 1,600 cells in the normal
and lighting units, so the smallest accepted value is the one nearest the requirements' estimate of 30,000 placed
cells. The requirements' 30,000 for the base and 32,500 for the highlight were estimates. The planned size is the
measured one: about 70,000 placed cells for the base (69,599 in run route-13, clock trees, repair, hold buffers and tie
cells included, fill excluded) and about 75,000 for the highlight. The function is neither padded nor cut to meet either
figure.

The flip-flops are on the estimate, and the logic is not. Synthesis at 9 bits leaves 58,796 logic cells once its
buffers are removed (run trial-03), against 29,000 in the unit estimates below. Placement adds a tie cell for the reset
pin of every flip-flop without a reset, since every IHP flip-flop has one. Floorplanning puts one tie cell on every
constant pin (about 9,200), and after global placement the loads in each 50 um square share one, up to the fanout
limit of 8, which leaves about 1,500 and saves about 56,000 um2. With repair, the clock trees and the hold buffers the
base places 10,803 cells more than synthesis gives (run route-13).

.. list-table:: Size by unit at NORMAL_BITS = 9 (run trial-03; cells from each unit's own synthesis)
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Cells
     - Estimate (flip-flops, cells)
     - Cause of the difference
   * - two plane units
     - 1,748
     - 18,800
     - 1,400, 7,000
     - each plane forms two 32 x 17 bit products (Nu * r, Nv * r), the reciprocal's interpolation product and two
       shifts by 8 + e, and the carry-save trees of the products came out near three times the estimate
   * - normal unit
     - 952
     - 10,550
     - 1,300, 7,500
     - nine interpolation products of the three components and the corner selection over four banks
   * - lighting unit
     - 223
     - 5,293
     - 320, 2,500
     - the two dot products N . L and N . H, six products of the 9-bit normal by the 16-bit vectors
   * - shader
     - 394
     - 3,543
     - 350, 3,000
     - on the estimate
   * - shadow unit and key store
     - 974
     - 6,400
     - 1,000, 3,000
     - the sample selection from the 64-bit words of four banks in two frames, and the interpolation and gain products
   * - decimator
     - 212
     - 1,381
     - 170, 600
     - the 16-bit read-modify-write adder and the 16 x 17 bit product of the last block row's scaling
   * - video, key and marker delay lines
     - 1,282
     - 1,282
     - 1,300, 1,400
     - on the estimate
   * - bus slave, pending and active settings
     - 1,575
     - 5,732
     - 1,600, 4,000
     - the read-back selection over every setting and the write decode
   * - reset synchronizers and ports
     - 133
     -
     -
     -
   * - total
     - 7,493
     - 58,796 after synthesis, 69,599 placed
     - 7,400, 34,000
     -

Floorplan
---------

The macros are strips 118.78 um tall (784.48 um for 256x64, 596.48 um for 256x48 and 236.80 um for 256x16) with every
signal pin on one long edge, and they block Metal1 to Metal4. They stand in four rows of two key store macros and one
normal macro, 2 x 784.48 + 596.48 + 2 x 40 = 2,245.44 um long, as drawn below (north at the top). Every pin edge faces
a logic band, and the two spine rows stand back to back, 5.96 um apart. Sign-off's DRC reads an SRAM's NWell within
3 um of another macro without its taps, so each array strip counts as a net of its own and the strips, 1.66 um apart,
break NW.b1. At 2.18 um apart the spine gave 1,420 such markers (run route-06), so the rows keep more than 3 um.

.. code-block:: text

   north row     KS f0 b0   KS f0 b1   corridor   NRM b0     R0, pins south
                 north band                        falloff table at the east end
   spine upper   KS f1 b0   KS f1 b1              NRM b1     MX, pins north
   spine lower   KS f1 b2   KS f1 b3              NRM b3     R0, pins south
                 south band  column sums at the west end
   south row     KS f0 b2   KS f0 b3              NRM b2     MX, pins north

Banks b0 and b1 hold the even rows of samples and vertices, b2 and b3 the odd rows, so each band faces the banks of
one row parity of every structure. The north row has an 80 um corridor in place of its second gap, which takes the
register bus, clock and reset pins from the north edge.

The outline follows from the cell area of the routed design. The macros take 1.085 mm2 of the core. The clock trees,
their repair and routing bring the placed cells to 1.116 mm2 (run route-06, fill left out), so the core outside the
macros must be 2.232 mm2 at the required 50%, and the core 3.32 mm2. The macro rows set the core's height at
1,270 um (336 rows), and the width follows at 2,620 um. With a 10 um margin the die is 2,640 by 1,292 um (3,410,880 um2), at an
aspect of 2.04. Run route-06 measures 49.8% in it, with the north band at 56.0% and the south band at 52.2%. The two
bands are about 398 um tall each, and each spine end is (2,620 - 2,245.44) / 2 = 187 um wide, about 890 Metal2 and
Metal4 tracks, against 190 tracks in each 40 um gap.

The signals that cross the spine were estimated at 250. On the global routes of the final outline (run route-11, the
same routed design as route-13), 452 nets have pins on both sides of the spine, and their guides take these Metal2
and Metal4 tracks at the more crowded of the two spine rows' middle lines:

.. list-table:: Spine track use at global route (run route-11)
   :header-rows: 1

   * - Opening
     - Span (um)
     - Tracks
     - Used by crossing nets
   * - west end
     - 0.0 to 197.3
     - 938
     - 131 (14.0%)
   * - gap 1
     - 981.8 to 1,021.9
     - 192
     - 101 (52.6%)
   * - gap 2
     - 1,806.4 to 1,846.6
     - 192
     - 95 (49.5%)
   * - east end
     - 2,443.0 to 2,640.0
     - 938
     - 163 (17.4%)

The openings were sized for half their tracks. Gap 1 stands 2.6 points over that and routes clean. The global route
holds back 65% of Metal2 and 15% of Metal4, so it can give crossings at most 60% of an opening's tracks, and a crossing
that finds its nearest gap full runs to a farther opening: in route-13 one such net ran through the west end, 1.3 mm of
wire for 410 um between its pins. The floorplan is therefore held to at most 55% of each opening's tracks for crossing
nets at global route (``make check-spine``, SPINE_TRACK_USE_MAX), rather than to a count of nets. The highlight's
logic adds crossings, so both revisions are measured. The highlight revision was planned at about 54% in the same
outline. It places 3.4% more cell area than the base (run trial-04), so it should end near 50%. This outline is final
from RTL freeze.

The figures above were taken at each row's middle line, which lies 0.2 um above a global-route cell boundary. A guide
is a whole cell high, and a net that changes layer in a cell has a guide of each layer there, so the middle line
counted such a net once on each layer, and a net whose jog lies in that cell once in each column. At the pad stage the
highlight's guides across gap 1 equalled its 92 crossing nets, but after the repair at global route 115 guides stood
for 99 nets, and gap 1 read 59.9% (run clean-05). The check therefore measures on the cell boundary nearest each
middle line, where only a guide that runs across the boundary counts: there the base's global route of clean-04 takes
50.0% of gap 1 and 49.5% of gap 2, the highlight's of clean-04 50.5% and 50.0%, and the highlight's of clean-05 53.1%
and 50.5%. The bar is unchanged.

Every macro has a 10 um halo. Row channels narrower than 100 um and the pin corridor hold no logic. The lit video pins
stand on both sides of the falloff table, because the channel below it also takes the pins of the table and of
normal bank 1, and with all of them there it overflowed in global route after the clock trees (run cts-04).

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west
     - Metal3
     - ``vin_*``, ``scan_in``, ``scan_en``, ``scan_mode``
   * - east, north band
     - Metal3
     - ``vout_valid``, ``vout_sof``, ``vout_eol``, ``vout_r``, ``vout_g`` below the falloff table, ``vout_b`` above it
   * - east, south band
     - Metal3
     - ``vout_key``, ``vout_shadow``, ``scan_out``
   * - north, in the corridor
     - Metal4
     - ``s_axi_*``, ``clk``, ``aclk``, ``rst_n``, ``aresetn``

The pins are release 1.0's and do not move again. They are held in ``flow/pins.tsv``, one row per pin shape with its
layer, rectangle in um and placement status, which ``flow/pin_table.tcl`` wrote from release 1.0's base final database
(``make pin-table``). Both revisions' floorplans place every signal pin from the table, so the pin placer no longer
runs and the edges and layers above are those of release 1.0's pins. The highlight revision is placed again from its
own netlist on the same floorplan, and its layout needs nothing of the base's before sign-off. The pin placer had
chosen each pin's place within its edge region from the cells' positions, so on the highlight's netlist it moved 94 of
the 228 signal pins along their edges, by up to 147 um, and changed their order (run clean-04). The placement still
places the cells once without the pins and then, timing-driven, with them, the order in which release 1.0 was placed
with the pin placer between the two. The cells of both revisions are therefore placed for the pins that they ship
with, and both placements come out instance for instance as release 1.0's (run pins-01). With pins that moved after
the timing-driven placement, the cells stood where they had been placed for other pins, and spine gap 1 took 55.2% of
its tracks against the 55% bar (run trial-05). No later stage moves a pin. ``make check-pins`` compares the final
database's pins with the table, and sign-off's frozen check compares the highlight's outline and pins with the base's
final database.

A functional ECO on the base's routed database was not chosen for the highlight, because it adds about 2,700 cells
(34,000 um2), most of them in the shader beside the falloff table, where the band below the table is the most crowded
of the block. Placed in the base's way, the highlight overflowed 107 global-route edges there (run trial-04).
Routability-driven global placement (PLACE_ROUTABILITY = 1), which spreads the cells where the placer's own route
finds congestion, brought the shading region to 41.0% and both bands to 48.5%, and with Metal5 held back 5% in place
of 10% both global routes of the revision converged with no overflow. The highlight revision is built with those
settings (mk/highlight.mk), and the base keeps its own. Placed for the base's pins, the highlight's first global route
(the pad stage's) overflowed 15 edges, all in one column of the channel below the falloff table, where the supply vias
under a TopMetal1 strap at x = 2,410 um leave 17 to 18 horizontal tracks per gcell to the nets between the shader and
the rest of the band. The highlight therefore holds back less of Metal3 and none of Metal5: 35% overflowed 32 edges
there on the repaired RTL of commit 47d422e, and 25% routes with no overflow (runs trial-06 and repair-01).

The highlight's lighting unit takes the normal from the south band and the light and half vectors from the settings
in the north band. Its registers are placed in the north band, but the second placement pass starts from a new
quadratic placement with the pins and drew most of the logic that feeds them into the south band's middle, across the
spine from the settings and the shader; repair at global route then ended at -3.483 ns (run repair-01). The
highlight is therefore placed by ``flow/place_cluster.tcl``: after the two passes, the lighting unit's registers and
the logic that feeds them (about 6,400 cells) are mapped into the north band's east end, x = 1,600 to 2,380 um and
y = 775 to 1,150 um, keeping their order, and a third pass starts from there. The lighting unit then stands between
the settings and the falloff table, and the global-route stage ends at -0.544 ns with no overflow (run repair-02).
The placer's regions, which would hold the cells by rule, diverged here (GPL-0307), since the placer counted every
macro as fixed area inside the region.

Power
-----

Power is judged at typical over the sustained video of each level's workload run, from the first pixel in to the last
pixel out (``[power]`` in the level configuration). About 1,540 blocking register-bus accesses load the mesh, the
table and the settings before the first pixel, so a whole-run figure would average in a long idle stretch. The edges
move by about 20 us for one aclk cycle more per bus access, so ``make check-power-window`` finds them again in a dump
of ``vin_valid`` and ``vout_valid`` from the workload run on the RTL and fails when the committed window is more than
one clk period off.

Release 1.0's final databases set the baseline in that window (run power-01). The target of release 1.1 is at least
25% less in each revision.

.. list-table::
   :header-rows: 1

   * - Group, mW
     - Base, release 1.0
     - Highlight, release 1.0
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
   * - SRAM macros
     - 44.16
     - 44.23
   * - leakage
     - 0.017
     - 0.017
   * - target of release 1.1
     - 94.97
     - 96.85

Of the SRAMs' 44.2 mW, the normal banks take 22.2, the key store 19.7, the falloff table 2.1 and the column sums 0.25.
Nearly all of it is pixel reads that return the word of the previous read, because at 1080p with a full mesh the
mesh cell changes about once in 58 pixels and the key store sample about once in 16. The clock network's 27 mW is
mostly the leaf and branch buffers of the clk tree (about 22 mW). Of the base's 26.9 mW in the tree's buffers, delay
cells and pads, 14.9 mW is their internal power, 5.5 mW the nets above the leaves and 6.5 mW the leaf nets that drive
the register clock pins, while the 85 balancing delay cells take 0.27 mW. The registers' own clock pins are part of
the sequential group, so clock power is recovered at the sinks, by gating registers that load only on an enable.

Power grid
----------

Metal1 rails follow the rows and join TopMetal1 straps, 4 um wide at a 75.6 um pitch, which run north to south and
carry the block's supply pins. Over every SRAM, Metal5 straps at a 30 um pitch, closer than the 38.8 um length of the
macro's Metal4 supply pins, join VDD!, VDDARRAY! and VSS! to TopMetal1. TopMetal2 is left to the chip. Metal5 straps
across the logic bands, as first planned, left Metal1 rails unconnected in the grid generator (PDN-0179), so Metal5
carries straps only over the macros. The static IR-drop limit is 3% per rail.

Routing
-------

Signals route on Metal2 to Metal5. Global route runs after the clock trees and holds back 65% of the Metal2 tracks, 40%
of Metal3 and 10 to 15% of Metal4 and Metal5, which moves wiring off Metal2 and shortens the detailed route. For global
route every macro is blocked on Metal2 to Metal4 except for 2 um along its pin edge. The SRAM obstructions leave short
pieces of Metal2 and Metal4 track free over the macro, and without the blockage the global router strings them into
crossings that the detailed router cannot use (run route-07).

Timing is then repaired on the global-route parasitics, which see every net that runs round a macro row. Each corner's
estimates take the capacitance that sign-off's extraction gives that corner: 1.12 times the kit's nominal rules at
slow and 0.88 times at fast. The nets round the macro rows run long on Metal5, whose capacitance the platform's
estimate puts at half of what extraction finds there, so repair at global route holds slew 30% and capacitance 20%
under the Liberty limits, and the estimates take the signal wire capacitance by layer that a fit to route-11's
extracted nets gives (LAYER_CAPACITANCE, scripts/fit_layer_capacitance.py, run route-14). The base took the platform's figures
until run repair-05: its global-route stage of run repair-01 took 139 minutes, most of it in hold repair at about
1,100 endpoints, and with the fitted figures and the leaves below the stage took 19 minutes and repaired hold at 164
endpoints. The two changes came in one run, so the share of each is not known. Antenna diodes go in at global route with a 20% margin on the ratio, and again after the
detailed route where needed. The fill is plain (no decap cells), placed ahead of the detailed route.

An ECO stage on the routed database closes what the estimates missed. It extracts the routed wires for each corner as
sign-off does, strengthens clock nets whose sink slew is over the limit, delays the few port registers clocked far
ahead of their clock's mean, chooses the aclk pads again, splits the nets still over the slew or capacitance limit
with a buffer midway (and a strong buffer beside a small driver), gives the heaviest drivers on failing paths a
buffer beside them or a strong buffer in place of a weak one, moves the clock of an SRAM whose read still misses to an
earlier net of the clk tree, and repairs slew, capacitance, setup and hold on the extracted parasitics. Every signal
net then loses its wires and the design is routed in detail again from new global routes with the stages' layer
adjustments: kept signal wires against new guides left the detailed router twenty times the violations of a route
from guides alone (run route-09). The clock nets are routed again too, since kept clock wires left the detailed router
over 34,000 violations after three passes (run route-10). That moves the tree after the repair: in route-11 the clk
spread at slow grew from 0.685 to 0.994 ns, and hold missed on up to 26 endpoints a corner.

The ECO stage therefore repairs a second time in the same session, once the new routes are in detail: it extracts
them, repairs slew, capacitance, setup and hold (with a 0.05 ns hold margin), places only the new and resized cells
with the rest locked, and routes again only the nets whose pins or cells changed. A clock net keeps its wires unless
its register was resized, and the nets that keep their wires keep their guides. Read back in a new session, the router's own wires left it 545,589
violations in its first pass and did not converge, so this second repair cannot be a stage of its own.

The resizer buffers a net along its global route, and stops with RSZ-0074 where that route does not reach every pin of
the net as the global router now places them. On a routed design the two part ways: each start of an incremental global
route reads every pin's grid cell again from the detailed router's access points, which each detailed route may move,
while a net keeps the route that it was given until a change to its own cells moves one of those grid cells. So a net
that no round touches can keep a route that misses a pin: in the base of run clean-07 the fourth round's setup repair
stopped so on store_read_enable (the shadow unit's read enable, into the key store) four times, each after the changed
nets had been routed again, and the ECO stopped. A repair that stops so has the named net routed again: a standard cell
on it (the load of a pin off its route where the router's files show one) moves 20 um towards the middle of the die,
which the router reads as a change of the net's pins, the changed nets are routed, the cell moves back and they are
routed again, and the repair runs again. The timer keeps the net's extracted parasitics through the moves; taking a load
off the net and putting it back, which also gives a new route, left the net partially annotated and its load 29 ps early
on gcd. A second stop on a net so routed holds the net from the repair (dont_touch, which the resizer's buffering move
honours), since its route was then not the cause; at most eight such runs follow a repair. The held nets are let go when
the repair returns, the round's summary names the nets routed again and the nets held, and the nets that keep their
wires get back the guides saved ahead of the first route. Each round from the second on also counts, at its start, the
nets whose global route misses a pin (flow/hold.tcl, stale_routes; the list is in the round's report), so that the
rounds show how often the two part ways. ``make check-rerouting`` tests this against stand-ins for the router, the nets
and the repair. ``make probe-rerouting`` runs it on the real router and resizer: on ORFS's example design gcd, routed in
full, one load moves 40 um beyond the net's other cells while the router is not listening, the resizer's buffering of
that net stops with RSZ-0074, the round's count names the moved cell's nets and no other, the retry reports the moved
load off the route and routes the net again, the net keeps the arrival and slew at each load, and the buffering then
returns; on a copy that moves no cell away, the probe fails.

Each repair on the routed design keeps ECO_SETUP_MARGIN (0.15 ns) of setup slack for the detailed route that follows
it. In the highlight's run clean-05, each of three rounds repaired the
shadow unit's step counter to zero slack on the estimates of the nets that it changed, and each detailed route after
it took back 0.45, 0.08 and 0.13 ns, which left -0.132 ns at sign-off; so the repairs keep 0.15 ns. In
route-15 that margin held nothing on the paths that the repair touched: each route took back 0.67, 0.30 and 0.24 ns,
and the step counter ended at -0.124 ns. A net that the repair changes loses its extracted parasitics, and the
resizer, with no estimate to fall back on (EST-0027), times it with no wire; estimates from placement beside the
extracted parasitics stop the repair (EST-0104). So the later rounds, ahead of their repair and on the extracted
routes alone, give a failing capture leaf useful skew: a delay cell ahead of its leaf buffer, chosen by timing the
leaf's registers in and out, which no estimate flatters (flow/late_clocks.tcl). On route-15's database an
sg13g2_dlygate4sd2_1 ahead of the step counter's leaf took it from -0.124 to +0.033 ns. The same rounds mend the
clock sinks over the slew limit again, since the first round's route of every net moves the clock wires after their
mending: route-15 left one register at 158 ps of clock slew at typical, over sign-off's 150. In route-16 the two met setup at
+0.151 ns and the clock slew at 126.6 ps at sign-off, and the last round's own route then took 0.08 ns of hold from
four SRAM address pins of the key store, which missed by 0.031 ns at fast. The cause was the round's own clock
mending: it split a sink off the tree net clknet_7_50_0_clk_regs, and the repair then timed that net on its old
wires, 0.264 pF at fast; routed again without the sink, the net came to 0.228 pF, the launch leaf of
u_shadow.read_address[19] took its clock 0.106 ns earlier, and hold at frame1_bank2's A_ADDR[3] went from +0.081 ns on
the old wires to -0.031 ns. A placement estimate of the net cannot stand in for those wires: on route-16's database,
with the round's extracted parasitics read, est::estimate_parasitic_net on that net left the leaf's delay as it was.
So only the third round mends the clocks, and a fourth round (ECO_ROUNDS 4) repairs on the routes alone, with every
clock net timed on its own extracted route; in route-16 the second round, which changes no clock net, moved the worst
hold at fast by 0.004 ns through its route. Both revisions take four rounds: the base of run repair-02, with two, left
11 clock pins over sign-off's slew limit.

A clock gate's clock pin stands near the root of its branch, so the gate's enable has the branch's insertion delay
less time than a path between registers. The tree stage places each gate at the middle of its registers, and in the
base of run repair-02 it moved the active set's frame gate, whose registers stand in three groups in both bands, below
the spine; its clock pin arrived 2.5 ns ahead of the register that times vin_sof, and sign-off found the enable from
vin_sof 0.368 ns short of setup at slow. The branch below the gate began with three of the tree builder's balancing
delay cells. So the ECO's first round moves the first delay cell of a failing gate's branch ahead of the gate: the
gate's clock pin then arrives one delay cell later, and its registers as before (delay_gate_clocks in
flow/late_clocks.tcl). A move stands only when the enable's setup at slow gains and the enable's hold at fast, and the
gated registers' setup and hold in and out, stay above the repair's margins.

The hold repairs of the tree and global-route stages work on estimated clock wires, and most of the cells that they
insert are not needed on the routes. In the base of run repair-02 the global route put the clk spread at 1.458 ns at
slow against 0.585 ns at the tree stage, the two stages left 1,653 hold cells in the north band (27,029 um2, 2.7% of
its area), and the band went from 50.7% at placement to 57.3% at the end, over its 55%. On that layout's extracted
routes 1,566 of its 2,283 hold cells held over 0.15 ns of hold slack at both corners with their own delay taken off.
So the ECO's first round, on the extracted routes and ahead of every other change, takes out each hold cell whose
path would keep HOLD_ECO_MARGIN plus HOLD_RECOVER_GUARD (0.10 ns) of hold slack at both corners without it, one at a
time on timing updated after each, most slack first (recover_hold_cells in flow/hold.tcl). The guard covers the clock
arrivals that the later routes move, by up to 0.106 ns at fast in route-16, and the round's hold repair puts a cell
back wherever one is still needed: on repair-02's final database the step took out 1,462 cells (23,841 um2) and the
repair put 24 back.

The port budgets count from the register nearest each clock's mean arrival, which the SDC chooses when it is read, so
every extraction is followed by reading the SDC again. Chosen before the wires were extracted, the reference of
route-12's first run was not sign-off's, and its repair added a hold buffer that left an input 0.34 ns short of setup.

In the base, the heaviest drivers on failing paths get their buffers in every round on the ECO's own routes as well
as in the first (HEAVY_NET_EVERY_ROUND): in run repair-04 the fourth round's extracted routes put 0.41 and 0.40 pF
behind the sg13g2_sdfrbpq_2 of u_shadow.read_enable and an sg13g2_nand2_2 on the path into the key store's last_gate,
which that round's resizing took to -0.081 ns on estimates and its route left at -0.439 ns. And a port register that
stands later than its bound after its clock's mean (0.45 ns on the functional arcs, 0.58 ns on all) takes its clock
from an earlier net of its own branch with room on it, or else a stronger cell for its leaf buffer, as long as no port
register's excess over its bound grows (CLOCK_PORT_LATE_MOVE, hasten_late_port_registers in flow/eco.tcl): in
repair-04 u_active.mesh_last_row[1] under the frame gate stood 0.629 ns after the clk mean at slow in shift, against
sign-off's 0.6 ns. The highlight's signed layout was built without either, and keeps its settings.
The driver of a net still over a slew or capacitance limit after repair_design takes an sg13g2_buf_8, since
repair_design sizes the buffers that it adds for the short wires that placement estimates. On the routes, the nets
that the second repair makes have no wire in view at all, so every weak buffer that its repair_design adds takes
sg13g2_buf_8 too, and that repair_design keeps a 10% margin on slew and capacitance, since the second detailed route
adds coupling to nets that it passes (route-13).

The func SDC checks no hold from a reset port into its synchronizer's first stage, but the shift SDC times that D pin
as a port path against the tester's 0 ns input delay, and the flow repairs with the func SDC only. In route-12 it
missed hold by 29 ps at fast on aresetn, behind a single input buffer, so the ECO puts an sg13g2_dlygate4sd3_1 ahead
of each first stage; the functional bound of one clk period from the port takes it easily.

Clocking
--------

``clk`` reaches about 6,660 flip-flops and all 14 SRAM clock pins, and ``aclk`` about 830 flip-flops near the corridor.
Both trees are rooted at their pins in the corridor, with leaves clustered at 8 at most, as the Liberty fanout limit of
8 requires, and the SRAM clock pins on the register tree. The clk tree spans the whole die and is several levels deeper
than the aclk tree, so the aclk tree is padded at its root to clk's mean insertion delay within 100 ps at every corner.
The pads are chosen three times: by the tree stage on placement estimates, again on the global routes of the trees, in
a stage of its own ahead of global-route repair (clk's mean grew 0.5 ns past aclk's between the two in route-08), and
once more in the ECO stage on the extracted wires.

The pads stand in one chain between the aclk port and its tree, so one pad's cell shifts aclk's mean at a corner by
nearly the same amount whatever the others are. A choice of one pad at a time keeps no change where each overshoots:
on the highlight's final database in run clean-05, aclk - clk stood at +0.127 ns at slow, its one delay gate changed to
sg13g2_dlygate4sd2_1 took it to -0.183 ns, and no other single change lowered the worse of the two corners. The ECO's
later rounds, on routes that stay in place but for the nets that they touch, therefore also try pads two at a time
(flow/pad_pairs.tcl): each single change to a cell of CLOCK_PAD_PAIR_CELLS is timed, each pair on two pads is
predicted as the sum of its two shifts, and the eight pairs predicted best are timed. On that database the best pair
was predicted at 0.035 ns and timed at +0.006 ns at slow and -0.032 ns at fast, the delay gate and one sg13g2_buf_8
both changed to sg13g2_dlygate4sd2_1, in 246 s of a session with two threads. The first round's choice comes before
every net is routed again, which moved the base's offset from 0.142 to under 0.01 ns, so it keeps one pad at a time.

The tree builder balances the clk tree on straight wires, but the trunks that cross a macro row run round it or
through a spine gap once routed: on the global routes of a clean build the clk registers spread over 1.17 ns at slow,
against 0.47 ns at the tree stage, with the gated branches (the key store's held registers among them) the earliest.
The stage that chooses the pads on the global routes therefore balances clk first: each tree buffer whose latest
register arrives more than 0.08 ns before the 90% quantile of all arrivals at slow gets delay cells ahead of it
(sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd1_1 and sg13g2_buf_2, planned from the routed arrivals top down), and the aclk
pads follow clk's later mean. In route-11, 85 cells ahead of 72 buffers took the spread at slow from 1.167 to 0.737 ns
on the global routes; routed in detail it was 0.685 ns, against 1.335 ns in route-09, and no SRAM read missed. The
ECO stage routes the clock nets again, and the spread came out at 0.994 ns after it, which the ECO's second repair
on the new routes allows for.
The tree builder takes the strongest buffer of its list at every level, leaves too. In the base of run repair-04 the
clk tree put 1,026 sg13g2_buf_8 in the north band, whose density ended at 56.1% over its 55%, so the base's leaves
take sg13g2_buf_4 (CTS_SINK_BUFFER), whose leaf nets of at most 8 sinks within 50 um keep the clock pins' slew of
sg13g2_buf_8 leaves (35 pins over 0.15 ns at slow against 38 on the tree stage's estimates) and save 4,300 um2 in the
north band. Leaves of sg13g2_buf_2 saved 9,200 um2, but on the extracted routes their registers arrived 0.1 to 0.2 ns
later than the other branches' and left 117 port registers up to 0.709 ns ahead of the clk mean at slow, and
sg13g2_buf_4 above the leaves as well saved nothing, since the tree stage's hold repair then put in 190 more hold
cells there (run repair-05). The highlight keeps sg13g2_buf_8 at every level, the tree of its signed layout.

Paths between the two clocks are timed as synchronous, with the chip's 100 ps pin-to-pin skew
(:doc:`integration`) added to their uncertainty.

Registers that load only on an enable which is low in most cycles of sustained video stand behind clock gates
(``lsg_clock_gate``, an sg13g2_slgcp_1 in the RTL): they load per bus write, per frame, per line, per group of 16
pixels or after a key store read. Registers that load with every pixel are not gated, because a pixel arrives in
nearly every cycle of a frame. A gate passes the edge that follows a cycle with its enable at 1. Its test input is
``scan_mode``, so every gate is open in scan and the gated registers shift in their chains like the others. The
enables of gated registers with a reset include that reset, so they take their reset values on the same edge as
before.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 27 6 22 30 15

   * - Gate
     - Clock
     - Enable
     - Registers (flip-flops after synthesis)
     - Enable duty
   * - ``u_regs.u_pending_gate``
     - aclk
     - register write, ``reset_n`` low
     - pending set (752)
     - 0
   * - ``u_active.u_light_plane_gate``, ``u_shadow_plane_gate``, ``u_shading_gate``, ``u_frame_gate``
     - clk
     - commit copy, ``reset_n`` low
     - active set in four banks (288, 288, 129, 43)
     - 0.006%
   * - ``u_keystore.frame_registers[f].bank_registers[b].gate``, eight
     - clk
     - macro (f, b) read in the cycle before
     - read data of each key store macro (64 each)
     - 156 reads of the eight in all, about 0.1% each
   * - ``u_light_plane.u_denominator_line_gate``, ``u_shadow_plane.u_denominator_line_gate``
     - clk
     - ``restart``, ``new_line``
     - ``denominator_line`` (34 each)
     - 0.052%
   * - ``u_light_plane.numerator[k].u_line_gate``, ``u_shadow_plane.numerator[k].u_line_gate``, four
     - clk
     - ``restart_delay[5]``, ``new_line_delay[5]``
     - ``line_start`` (34 each)
     - 0.052%
   * - ``u_decimate.u_group_gate``
     - clk
     - ``group_end``
     - ``total``, ``key_bank``, ``key_slot``, ``total_line`` with its scale table (49)
     - 6.2%
   * - ``u_decimate.u_scale_gate``
     - clk
     - ``scale_active``
     - ``accumulator`` (17)
     - 22.8%
   * - ``u_decimate.transport[k].u_gate``, three
     - clk
     - the bit entering ``transport_enable[k]``
     - the key write word of stage k (21 each)
     - 2.1% each

The duty is the share of cycles in which the gate passes an edge, counted over the workload run of the testbench
(``test=workload``) from the first rise of ``vin_valid`` to the last fall of ``vout_valid``: 17,397 ``clk`` and 8,698
``aclk`` cycles. That raster is 1920 by 3, so line and block-row events come more often than at 1080 lines. The
flip-flop counts are those of the synthesized netlist, which folds ``total_line`` into the 19 bits of its scale table.

A line accumulator of a plane unit is clocked only at a frame or line start. Between starts it can therefore hold a
carry between its parts that is not yet added in, which ``accumulate`` and ``resolve`` take as it is, so its position
arithmetic is unchanged. A stage of the decimator's key write is clocked only when a 1 enters its enable bit, and the
key store takes the word only with that enable.

The pending set launches the copy into the active set, so 748 of its registers (all but the four low bits of WIDTH)
launch paths between the two clocks from behind a gate of their own. Every other ``aclk`` register on such a path is
ungated, and no gate of a plane unit or of the decimator stands ahead of a ``clk`` register on one. The registers on
these paths, on which the ``aclk`` pads are matched to ``clk``, therefore stand on both gated and ungated branches of
the ``aclk`` tree.

.. list-table:: Registers on paths between ``aclk`` and ``clk`` (synthesized netlist)
   :header-rows: 1
   :widths: 20 80

   * - Path
     - Registers
   * - ``aclk`` to ``clk``, launch
     - ``u_regs``: the pending set (gated), ``address`` (bank bits), ``s_axi_rdata`` (write data), ``memory_address``,
       ``memory_bytes``, ``memory_table``, ``request``, ``write``, ``commit_request``
   * - ``aclk`` to ``clk``, capture
     - ``u_active``: the active set and its four gates' enables, ``commit_ack``, ``ready``. ``u_normal``: the four
       normal macros' inputs, ``memory_ack``, ``read_bank``, ``read_pending``. ``u_light``: the falloff table's inputs,
       ``memory_ack``, ``read_pending``
   * - ``clk`` to ``aclk``, launch
     - ``u_active.commit_ack``, ``u_active.ready``, ``u_core_reset.stage``, ``u_decimate.key_valid``. ``u_normal``:
       ``word``, ``read_hold``, ``lerp_u`` bank samples, ``read_bank``, ``read_first``, ``memory_ack``. ``u_light``:
       ``entry``, ``read_hold``, ``read_first``, ``memory_ack``
   * - ``clk`` to ``aclk``, capture
     - ``u_regs``: ``access``, ``request``, ``commit_request``, ``memory_address``, ``memory_bytes``,
       ``memory_table``, ``s_axi_rdata``, ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_rvalid``

Scan
----

The flip-flops are replaced by scan flip-flops after the floorplan and stitched by location from west to east into
eight chains after global placement: seven of about 955 ``clk`` flip-flops and one of the 827 ``aclk`` flip-flops.
Once the clock trees are built, each chain is ordered again by clock leaf: it keeps its registers and its two ends,
and between them goes leaf by leaf, the leaves from west to east by their registers' mean place. Stitched by place
alone, 6,082 shift hops joined registers on different leaf nets and needed hold buffers where those leaves' clocks
differ; ordered by leaf, 1,356 do, and the tree stage's hold buffers on scan inputs fell from 333 to 57.
No chain ends on a synchronizer's first stage. The chains are stitched in the layout, so the RTL ties ``scan_out``
low, and the sign-off configuration holds ``scan_en`` and ``scan_mode`` at 0 when it compares functional behavior.
