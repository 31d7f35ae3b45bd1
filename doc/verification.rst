Verification
============

The top-level testbench ``tb/lsg_tb.sv`` is self-checking and was written from :doc:`interface` and the reference
model, not from the RTL. It plays case files that ``model/make_cases.py`` generates from ``model/lsg_model.py`` into
``tests/cases/``: register writes in blanking, idle cycles and pixels in, and the expected pixels out. In every run it
compares each output pixel with the model, checks that every ``vout_`` output is 0 while ``vout_valid`` is 0, checks
the latency of 36 cycles with bubbles preserved, asserts the 36-cycle blanking rule on its own stimulus, and checks
the AXI4-Lite rules (ready only with valid, one access at a time, one response per accepted access, write before a
waiting read, three ``aclk`` cycles for a register access). A watchdog ends a run that stops making progress.

.. list-table:: Runs
   :header-rows: 1
   :widths: 15 85

   * - Run
     - Covers
   * - workload
     - a 1920-wide raster, three frames at one pixel per clock with a full mesh, lighting, specular and shadow;
       prints ``FIGURE pixels_per_kcycle`` and ``FIGURE latency_cycles`` and gives the activity for power
   * - frames
     - reset settings, full mesh with extreme and zero normals, flat one-vertex mesh, saturation, gaps, frames that
       end early
   * - shadow
     - shadow mapping over the whole key image on a flat mesh (DR-5), across the right and bottom edges (DR-9), with a
       negative denominator over half the frame and a zero denominator, and a commit that widens RASTER from 32 to
       64 after two narrow frames, whose first frame must read 0 for the samples the narrow frame did not write
       (pixel (33, 0) gives 941), then four frames on a raster of 32 by 17 whose shadow plane reads every entry of
       the reciprocal table (Reciprocal table entries)
   * - keystore
     - a key image of 18 by 4 samples (raster 288 by 64), in which every key store bank of both frames holds samples
       in words 0, 1, 7 and 8 and every sample changes from frame to frame. Of four frames, the last three read store
       frames 1, 0 and 1 over the whole image, the last one mirrored both ways. The generator requires every bank of
       both frames to be read in all four words
   * - short_lines
     - a key image of 2 by 3 samples (raster 32 by 40) over four frames. In the third, the last lines of block rows 0
       and 1 end inside a group, after 24 and 8 pixels, so three samples keep the values that the first frame stored,
       and the fourth frame reads the whole image. The generator requires each kept sample to differ from the mean
       of its block row's earlier lines
   * - raster
     - heights 24, 21, 33 and 40 (DR-8), raster changes, over-long lines and frames, ``rst_n`` in a block row (DR-7),
       a line of 4,112 pixels and a frame of 4,112 lines on a 16 by 16 raster, after which the shadow key must stay
       1000
   * - commit
     - COMMIT and a pending write at 20 offsets around ``vin_sof``, ``aresetn`` with a commit armed, COMMIT during the
       copy handshake (DR-1)
   * - memory
     - mesh and table writes during active video with the exact pixel that switches, the completion bound, a stream
       with no idle cycle holding the access, reads during video (DR-10), and the read-skip sequences (Read skipping)
   * - reset_core
     - ``rst_n`` alone in mid-traffic, the first pixel and access after it, minimum-length pulses at random points,
       sweeps over 26 offsets of a commit copy and 18 of a mesh write (DR-6, R2-2, R2-3), and a commit armed as
       ``rst_n`` falls with a ``vin_sof`` pixel on the second edge of the reset, on both ``aclk`` phases, after which
       the commit must still be armed and used by the first frame after the reset
   * - reset_bus
     - ``aresetn`` alone in the same ways
   * - reset_both
     - both resets at minimum length, overlapping at 15 offsets, from random traffic
   * - registers
     - reset values, byte strobes, decode errors, reserved offsets, write and read presented together, back-pressure

All twelve runs pass on the RTL under ``signoff run --only bench``. The eleven before ``short_lines`` took 6.4 s of
simulation, and the twelve took 10.1 and 10.7 s in two later runs on a machine loaded by a layout run, which slowed
every run and the Verilator build by about the same factor. ``short_lines`` itself takes 0.2 s. Together the runs
reach 99.7% of the lines (794 of 796) and 99.1% of the branches (349 of 352), against the 90% bar, and the bench
catches the mutants that the bars require (``make ci-function``). Twelve runs are the most that the sign-off command
takes for one bench, so a further case must join an existing run.

Read skipping
-------------

A pixel read of a normal bank, of a key store bank of the read frame or of the falloff table may be left out when the
same macro's last enable was a pixel read of the same address, because the macro output still holds that word. Any
other enable of the macro, ``rst_n``, and a frame start that swaps the key store frame or changes KEY_VALID must force
the next pixel read. The run ``memory`` plays the sequences below after its earlier frames. The interface (Mesh and
falloff table) allows bus writes during active video, so writes are among them. Each bus access is posted 48 pixels
ahead of a one-cycle bubble in a frame with no other idle cycle, so the interface's rule (first idle cycle at that
memory) serves it in that bubble. For each sequence the generator requires the pixel after it to differ from the
pixel that the stale word would give. Those checks were seen to fail, in scratch runs of the generator, with a key
that stays the same from frame to frame, with frame 26 played at its whole length and with no pixel at which a stale
word shows.

.. list-table:: Read-skip sequences of ``memory``
   :header-rows: 1
   :widths: 12 88

   * - Frames
     - Sequence
   * - 12
     - 5 by 3 mesh. Bus reads of word 100 of banks 0 to 3, which hold normals far from the mesh's, in bubbles before
       pixels 136, 328, 520 and 712 (x = 8 of lines 2, 5, 8 and 11). Each bubble lies between two pixels of one cell
       inside the mesh, so all four banks are read at the same addresses on both sides of it
   * - 13 to 16
     - the same mesh. One bus write per frame of the X and Y half of the corner in use in bank 0, 1, 2 and 3, in
       bubbles before pixels 200, 392, 584 and 776 inside one cell. The pixels after the bubble must show the new
       vertex
   * - 17 to 20
     - flat plane (one vertex), so that every pixel reads bank 0, word 0 and one table entry. Frame 18 reads bank 0,
       word 1 in the bubble before pixel 148, frame 19 reads the table entry whose value lies farthest from the entry
       in use before pixel 233, and frame 20 writes the entry in use before pixel 289
   * - 21 to 25
     - raster 64 by 32 (key image 4 by 2), filled in frame 21 with the shadow plane outside everywhere. In frames 22
       to 25 every pixel reads the neighbours of key image position (1.5, 0.5), word 0 of the four banks of the read
       frame, and the key changes every frame. Each frame start swaps the read frame between two pixels of that
       address
   * - 26 to 28
     - the same position. Frame 26 ends after 20 of its 32 lines, so KEY_VALID is 0 in frame 27 and 1 in frame 28,
       which reads the store frame that frame 26 read, at the same address
   * - 29 to 31
     - ``rst_n`` at pixel (30, 9) of frame 29, which reads store frame 1. A COMMIT after the reset restores the
       pending settings, so the first pixel of frame 30 reads bank 0, word 0 and the same table entry as the last
       pixels before the reset. Frame 30 has KEY_VALID 0 and frame 31 reads store frame 1 at word 0 again

To show that the sequences catch a wrong skip, copies of the RTL with one of the skips below each were built outside
the repository and run with ``signoff run --only design,bench`` on a design file naming the copy. Each skip compares
the address with the last pixel read of the same bank and starts from no earlier read. The third column is the
committed bench, and the fourth the bench before the sequences were added. The last column gives the sequences that
fail alone, each played after the settings of ``memory`` in a scratch case that was not kept.

.. list-table:: Wrong skips on the base RTL
   :header-rows: 1
   :widths: 22 22 22 14 20

   * - Memory
     - Forced by
     - Failing runs (frame, pixel of the first failure)
     - Before
     - Alone
   * - normal banks
     - nothing
     - ``frames`` (1, 0), ``memory`` (1, 320), ``reset_bus`` (5, 34)
     - the same three
     - frames 12, 13 to 16 and 18
   * - normal banks
     - bus writes
     - ``memory`` (12, 136)
     - none
     - frames 12 and 18
   * - normal banks
     - every bus access, not ``rst_n``
     - none
     - none
     - none
   * - falloff table
     - nothing
     - ``memory`` (3, 192)
     - ``memory``
     - frames 19 and 20
   * - falloff table
     - bus writes
     - ``memory`` (19, 233)
     - none
     - frame 19
   * - falloff table
     - every bus access, not ``rst_n``
     - none
     - none
     - none
   * - key store
     - nothing, with one last address per parity bank for both frames
     - ten runs, all but ``workload`` and ``registers``; ``memory`` (2, 1)
     - the same ten
     - the sequences of frames 22 to 25, 26 to 28 and 29 to 31, each at its first frame swap
   * - key store
     - a change of read frame since the last read of the bank
     - ``raster`` (4, 0), ``memory`` (22, 0), ``reset_core`` (11, 5), ``reset_both`` (6, 0)
     - ``raster``, ``reset_core``, ``reset_both``
     - the sequences of frames 26 to 28 and 29 to 31, at frames 28 and 31
   * - key store
     - every frame start, not ``rst_n``
     - none
     - none
     - none

In the scratch cases every failure lies at the first pixel after the bubble or frame start of its sequence, which
confirms that each access was served in its own bubble. ``memory`` fails at
frame 1 or 3 for the naive normal and table skips because its earlier writes during video land on the flat plane's
word. It fails at frame 22 for the skip that compares the read frame, because frame 21 reads nothing between two reads
of one store frame at word 0. That is the hazard of the KEY_VALID sequence. The same variants of the three files on
the highlight revision's RTL (``eco/rtl.patch`` leaves them unchanged) fail ``memory`` at the same frame and pixel.

The following could not be shown. ``rst_n`` changes neither a macro's contents nor its output, and no bus access is
served while the core is in reset, so a skip that misses only ``rst_n`` reads the right word after it, and the three
variants forced by everything but ``rst_n`` pass every run. The reset only gives the skip a known state after power-up,
which no RTL bench case can disturb. KEY_VALID changes only at a frame start, which always swaps the key store frame,
so a skip forced at every frame start covers it and no sequence can tell the two apart. The key store has no bus
access, and the decimator writes only the fill frame. Every sequence above could be expressed in the case format. The
format places bubbles, not the cycle in which an access is served, so the serving bubble follows from the 48-pixel
lead, as the failing pixels confirm.

Surviving mutants
-----------------

Four of the 50 mutants of the default draw survived in release 1.0, and a fifth, in the key store's read skip, survives in release 1.1. A draw on an earlier commit of release 1.1 also left ``u_normal.pixel_repeat[3]`` stuck at 0, which only makes bank 3 read at every pixel as in release 1.0. Each was read against the RTL, and each changes only logic whose
effect no input can bring to an output, so no test was found for it. They are listed as weaknesses of the bench or of
the RTL's structure, not removed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no test reaches it
   * - ``lsg_multiply_csa`` Booth digit 8 of the lighting plane's numerator multiply, the "two" term
     - the multiplier input is the reciprocal, which always lies from 2^15 to 2^16, so that digit is never 2
   * - ``lsg_shadow`` column of the odd-parity bank, ``column[0] != parity`` stuck at 0
     - the word address is the same for c and c + 1 when c is even, so only the read-as-0 test of the column past the
       last one changes; positions are clamped to the last column, where that neighbour has zero weight. The DR-9
       logic is therefore unobservable at the outputs while positions stay clamped.
   * - ``lsg_normal`` ``row_edge`` stuck at 0
     - at the last mesh row the position is clamped so the row fraction is 0; reading one more row only spends power
   * - ``lsg_normal`` ``serve`` inverted as the load condition of ``read_bank``
     - the bus side holds the request's bank stable while the request is high, so the register holds the same value
   * - ``lsg_keystore`` ``frame_before`` stuck at 1 in ``read_frame == frame_before`` (release 1.1)
     - the key store then may skip a read in the cycle of a frame swap, and no run has a shadow read in that cycle
       (Weaknesses found)

The second draw, ``signoff run signoff/lsg.toml --only mutants --seed 2``, drew five mutants that survived the bench
before ``keystore``. Two are caught now, and three cannot be caught by any test that follows from the specification.

.. list-table:: Survivors of the second draw
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Outcome
   * - ``lsg_sram_256x64`` ``A_REN`` of key store frame 1, bank 3 inverted
     - caught by ``keystore``, since no other base case places samples of an odd key row beyond the first word of
       their bank. On a copy of the RTL with only that change, ``keystore`` fails at frame 1, pixel 290 (shadow 35
       where 36 is expected), and the other ten runs pass
   * - ``lsg_decimate`` ``row_closes`` stuck at 1 in the condition of ``key_request``
     - caught by ``short_lines``. The mutant writes a sample on every line of its block row, and the last line
       writes it again, unless that line ends inside the sample's group. On a copy of the RTL with only that change,
       ``short_lines`` fails at frame 3, pixel 1 (shadow 476 where 461 is expected), and the other eleven runs pass
   * - ``lsg_sram_256x48`` ``A_REN`` of normal bank 1 held at 1, also during writes
     - survives (Normal bank 1 read enable)
   * - ``lsg_decimate`` ``next_x[3:0] == READ_PHASE`` stuck at 1 in ``read_request``
     - survives (Column sum read phase)
   * - ``lsg_active`` ``ready`` stuck at 1
     - survives (Core ready after rst_n)

On the release 1.1 freeze the second draw passes (``--seed 2``) with five survivors. Two are the release 1.0
survivors above (``read_request`` and ``ready``). The other three change only the new power logic, and no input at
the ports can show them:

.. list-table:: New survivors of the second draw, release 1.1
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no test reaches it
   * - ``u_normal.read_first`` stuck at 1 at the GATE pin of ``u_normal.hold_gate``
     - the bus hold register then loads every cycle, but the bus side takes the word on the ``aclk`` edge after
       ``read_first``, before the hold register can differ
   * - ``u_light`` ``reset_n`` stuck at 0 in the reset branch of ``pixel_last``
     - the table's flag stays 0, so the table is read at every pixel as in release 1.0; only the power changes
   * - ``u_light.falloff.enable`` stuck at 0 as the load condition of ``pixel_last``
     - the flag never sets, with the same effect as the mutant above

.. list-table:: Mutants caught as the runs were added
   :header-rows: 1
   :widths: 34 22 22 22

   * - Draw
     - Before ``keystore``
     - With ``keystore``
     - With ``short_lines``
   * - default, all modules
     - 28 of 30
     - 28 of 30
     - 28 of 30
   * - default, control logic
     - 18 of 20
     - 18 of 20
     - 18 of 20
   * - ``--seed 2``, all modules
     - 28 of 30
     - 29 of 30
     - 29 of 30
   * - ``--seed 2``, control logic
     - 17 of 20
     - 17 of 20
     - 18 of 20

On copies of the RTL with one of the three remaining mutants each, all twelve runs pass. The RTL and each of them
were also simulated side by side, outside the bench, on random traffic within the interface's rules: short and
over-long lines, bubbles, every kind of bus access, and both resets alone and together at their minimum lengths and
longer. In 15 million ``clk`` cycles over five seeds no output differed for the bank 1 and read phase mutants. The
two seeds that counted them held 19,782 writes to normal bank 1, 977,683 pixels that left bank 1 unread while it held a
written word, and 134,877 column sum updates. The ``ready`` mutant first differed on the third ``clk`` edge after
``rst_n`` rose, in each of 12 seeds.

Normal bank 1 read enable
~~~~~~~~~~~~~~~~~~~~~~~~~

With ``A_REN`` at 1 during a write, the kit's model writes through, so after a bus write to bank 1 the macro output
shows the written word instead of holding the last word read. The data register beside the macros loads in every
cycle, but a bus access is served only in a cycle without a pixel at the banks (``serve`` requires ``in_valid`` at 0).
The written word therefore reaches only that bubble and the later pixels that do not read bank 1. A pixel leaves bank
1 unread only at the last mesh column with an even index, where ``column_used[1]`` is 0 and every bit of ``select_u``
takes the even bank, or at the last mesh row with an odd index, where ``row_used[0]`` is 0 and every bit of
``select_v`` takes the odd row. The word never enters a normal. A bus read of the mesh reads the macro again and takes
its own word two cycles later (``read_first``).

Column sum read phase
~~~~~~~~~~~~~~~~~~~~~

With the compare at 1, the column sum memory is read at every pixel of a line that does not start a block row, at the
column of the pixel being taken in, rather than at the fifth pixel of each group. ``column_sum`` is used only at a
group end, where it holds the word read for a pixel taken in at least two cycles before the group's last one, which
is a pixel of the same group. In both designs it is therefore the word of the group's own column, and that word is
written only at the end of a group of that column. The previous group's write goes to the previous column, and on a
raster one group wide the previous line's write reaches the macro one cycle before the first read that the mutant can
make in the new line. A read that meets a group end outside the raster takes the old column's address, and the
group's later pixels read the right word again.

Core ready after rst_n
~~~~~~~~~~~~~~~~~~~~~~

``ready`` holds ``CORE_READY`` at 0 after ``rst_n`` until the bus side has dropped a memory request from before the
reset. The bus side drops a request on the first ``aclk`` edge that sees ``CORE_READY`` at 0, and a reset of the
minimum length in :doc:`interface` (Resets) holds it at 0 over at least four such edges. At release no request is
left, and ``ready`` only delays ``CORE_READY`` by one ``clk`` cycle. Where the core's reset ends on a ``clk`` edge
between two ``aclk`` edges, a mesh, table or commit access decided on the next ``aclk`` edge is answered SLVERR by the
RTL and performed by the mutant, and a STATUS read there returns CORE_READY as 0 or 1. The interface gives no outcome
for that edge, and the bench accepts OKAY or SLVERR for the first memory access after ``rst_n``, checking only that
the memory agrees with the response. The interface (Resets) states the outcome one ``aclk`` edge later: an access
whose valid signals are 1 on the first ``aclk`` edge after the core's reset ends is performed, and a STATUS read
taken there returns CORE_READY at 1. The RTL and the mutant both give that outcome, so the mutant is told apart only
by an access decided on the edge before, which the bench accepts either way.

Weaknesses found
~~~~~~~~~~~~~~~~

A read skip that misses only ``rst_n`` reads the right word in every run, because the core reset changes neither a
macro's contents nor its output and no bus access is served while the core is in reset. The reset sequence of
``memory`` can catch only a skip that also mishandles the frame. KEY_VALID changes only at a frame start, which always
swaps the key store frame, so no sequence can tell a skip that misses KEY_VALID from one that misses the swap.

The key store's skip in the cycle of a frame swap itself is excluded in the RTL, since the read state then still
belongs to the old frame. No run has a shadow read in that cycle, so no run shows the difference.

The workload never leaves a carry unresolved in a plane unit's line accumulator, which the clock gate of release 1.1
holds between line starts. Random side-by-side runs of the plane unit against the release 1.0 RTL (2 million
cycles, outside the bench) showed no difference. A key-write transport gate that opens one cycle early passes
``workload`` and fails ``shadow``.

Reciprocal table entries
~~~~~~~~~~~~~~~~~~~~~~~~

The reciprocal table (``reciprocal_entry`` in ``lsg_plane``) holds floor(2^22 / (64 + k)) for k = 0 to 64, and both
plane units read it. A change of one LSB in an entry seldom reaches an output by chance. The interpolation changes the
reciprocal r by one or by nothing, depending on the fraction, and one more in r adds the numerator to its product,
which is about u / r of a position step. A change therefore crosses a step in under 3% of the pixels for positions
within a key image four columns wide, and a crossed step is lost again where the position is clamped, where the
neighbouring key samples or normals are equal, and in the truncation after the interpolation.

``model/make_cases.py`` therefore ends ``shadow`` with four entry frames on a raster of 32 by 17, whose key image is 2
by 2 samples with a last block row one line high. The first fills the key store with samples 0 and 128 in key row 0
and 127 and 255 in row 1, alternating by column, while the shadow plane is outside everywhere. The other three carry
the same key, so each reads the image that the frame before it filled. With these samples a step of u changes the
shadow key by 2, and a step of v by 1 or 2, at SHADOW_GAIN 1024. The testbench counts frames from 0, so the three
frames that read the table are frames 13 to 15.

.. list-table:: Table reads of the entry frames
   :header-rows: 1
   :widths: 10 40 50

   * - Frame
     - Shadow plane denominator at pixel x
     - Table read
   * - 13
     - (64 + x) * 2^20
     - entry x at fraction 0
   * - 14
     - (96 + x) * 2^20
     - entry 32 + x at fraction 0
   * - 15
     - (127 * 2^10 + 601) * 2^10
     - index 63 at fraction 601, whose slope ends at entry 64

At fraction 0 the reciprocal is the entry itself. Entry 64 is read only as the upper end of index 63's slope, so the
generator takes the first fraction of index 63 at which both of its changes move the interpolated reciprocal. At
fraction 601 the reciprocal is 32875, and entry 64 one larger or one smaller makes it 32876 or 32874.

The numerators are half the denominator, so each product lies near the step at 128/256 of a sample, off it by the
rounding of its entry. Line y takes 1 + 128 y off the u numerator and adds 128 y to the v numerator. In some lines of
every entry the u product then lies under a step by less than the numerator, and an entry one larger moves u up by
one step. In other lines the v product lies at or over a step by less than the numerator, and an entry one smaller
moves v down by one step. In line 0 the v product of most entries also lies just under the step, so an entry one
larger moves both there and changes the shadow key by 4.

The generator requires each pixel of frames 13 to 15 to read its entry at fraction 0, or index 63 at the chosen
fraction, each of these frames to read a whole key image, and each of the 130 changes, made in the model's table, to
change the shadow key of at least one pixel of its frame. ``shadow`` holds 28,024 stimulus words and 26,752 pixels
in 16 frames, and simulates 271 us (40,192 ``clk`` cycles).

On the model, the stimulus of ``shadow`` was replayed with each of the 130 changes in the table, so in both plane
units, and the pixels were compared with the committed ones. With the table unchanged the replay gives exactly the
committed pixels. Every change alters pixels of the entry frames: each change of entries 0 to 63 in 3 to 16 pixels,
and entry 64 in 64 pixels one larger and 480 one smaller. The fewest are entries 3 and 13 one larger, with 3 pixels
each. No change is left that no run shows, and none shows in fewer than three pixels. The other runs were not
replayed for these changes.

On the RTL a sample of the changes was run. For each of entries 0, 19, 22, 29, 30, 41, 50, 63 and 64, a copy of the
committed RTL with the entry one larger and one with it one smaller were built outside the repository with the
committed cases, and each was run with ``signoff run --only design,bench`` on 4 threads on both revisions, the highlight on the
copy's own ``build/highlight`` made by ``make highlight-rtl``. ``shadow`` fails on every copy of both revisions, at
the pixel where the model puts the first difference and with the same values on both revisions. The committed RTL
passes all twelve runs of both revisions.

.. list-table:: Changed table entries on the bench, identical on both revisions
   :header-rows: 1
   :widths: 10 14 46 30

   * - Entry
     - Change
     - First failure of ``shadow`` (frame, pixel, shadow key where expected)
     - Other failing runs
   * - 0
     - 65537
     - 1, 42, 143 where 156
     - nine
   * - 0
     - 65535
     - 2, 0, 504 where 506
     - eight
   * - 19
     - 50534
     - 13, 19, 510 where 506
     - ``frames``
   * - 19
     - 50532
     - 13, 211, 506 where 508
     - none
   * - 22
     - 48771
     - 13, 22, 510 where 506
     - none
   * - 22
     - 48769
     - 13, 278, 506 where 508
     - none
   * - 29
     - 45101
     - 13, 29, 510 where 506
     - none
   * - 29
     - 45099
     - 13, 61, 506 where 508
     - none
   * - 30
     - 44621
     - 13, 30, 510 where 506
     - none
   * - 30
     - 44619
     - 13, 126, 506 where 508
     - none
   * - 41
     - 39946
     - 14, 9, 510 where 506
     - none
   * - 41
     - 39944
     - 14, 297, 506 where 508
     - none
   * - 50
     - 36793
     - 14, 18, 510 where 506
     - ``frames``
   * - 50
     - 36791
     - 14, 82, 506 where 508
     - none
   * - 63
     - 33027
     - 14, 31, 510 where 506
     - ``frames``
   * - 63
     - 33025
     - 14, 63, 506 where 508
     - ``frames``
   * - 64
     - 32769
     - 15, 480, 510 where 508
     - ``frames``
   * - 64
     - 32767
     - 15, 0, 506 where 510
     - none

Changes of entry 0 also show in the earlier frames of ``shadow`` and in most other runs, so they fail there first. In
the entry frames they change 4 and 5 pixels on the model.

``signoff run signoff/lsg.toml -j 4 --only lock,design,bench,coverage,mutants`` on the repository's RTL with these
cases passed every check. Coverage reached 829 of 831 lines (99.8%) and 358 of 361 branches (99.2%), and the default
draw of mutants caught 28 of 30 over all modules and 17 of 20 in control logic. The five survivors are those listed under Surviving mutants. ``make ci`` runs the same checks on the
highlight level, and passed with these cases.

Highlight revision
------------------

The highlight revision is tested by the same testbench. Its one change, ``eco/tb.patch``, prints the ``FIGURE`` lines
in the run ``highlight_workload`` as in ``workload``. ``make highlight-rtl`` applies it with the RTL patch to a copy of
``tb/`` in ``build/highlight/tb``, so the base's bench is not touched. The level is configured by
``signoff/lsg_highlight.toml`` and ``design_highlight.json``. A design file takes no entry of ``[vars]``, so the latter
names the patched copy under ``build/highlight``, and ``make ci-highlight`` stops when ``BUILD`` is another folder.

``model/make_cases.py`` also writes the highlight's cases into ``tests/cases/highlight_*``, from the model with
``highlight=True``. The base's cases come out of it byte for byte as before. Four base runs never write the scale
registers and are played on the highlight revision unchanged, so at reset scales its pixels must equal the base's.

.. list-table:: Runs of the highlight revision
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - highlight_workload
     - the workload with scales 1800, 1024 and 400; prints ``FIGURE pixels_per_kcycle`` and ``FIGURE latency_cycles``
   * - highlight_unity
     - a strong specular term at reset scales, then with 1024 written (once with the unused bits set), and a key
       image 18 samples wide, in which every key store bank holds samples in two words. Still at unity scales, the
       frames of ``short_lines``, a frame whose shadow positions each lie just under a step, and a frame of 2,064
       lines (Further mutant draws). The generator requires the pixels to equal those of the model without the
       highlight
   * - highlight_scales
     - eleven scale sets at full and at random specular gain, on dark and random pixels, one written with the unused
       bits set. The generator requires each channel to meet scales 0, 1, 1024 and 2047 on a term, an exact scaled
       term, a clamp that only the scale causes, and a scaled term above 2047 whose low 11 bits stay under the clamp
   * - highlight_commit
     - the cases of ``commit`` with scales in every committed set. The pending write at 20 offsets around
       ``vin_sof`` is a scale write, with every register at every offset, and the generator requires the two
       outcomes of each offset to differ in at least 8 pixels. After ``aresetn`` a commit without a scale write
       gives unity
   * - highlight_registers
     - the cases of ``registers``, in which the three scales read back their value under every byte strobe and their
       reset value after ``aresetn``
   * - highlight_reset_core, highlight_reset_bus, highlight_reset_both
     - the cases of the base's reset runs with scales in every committed set, a scale read in the first cycle after
       each reset ends, and the scales that each reset leaves in the pending set committed without a new write
   * - frames, shadow, raster, memory
     - the base's cases, unchanged

On the base RTL every ``highlight_*`` run fails. In copies of the patched RTL with one fault each, at least one run
failed for the scaled term cut to 11 bits (``highlight_scales`` alone), the red and blue scales swapped, a pending
reset value of 1023, scales that the commit does not copy, and the wrong byte strobe on one scale.

The reset value of the active scales cannot reach an output. ``rst_n`` returns the active SPECULAR gain to 0 with
them, and only a commit, which copies all three pending scales, changes them again. With the active scales reset to 0
every run still passes.

``make ci-highlight`` runs ``signoff run signoff/lsg_highlight.toml --only lock,design,bench,coverage,mutants`` on
the patched copy. It took 5 to 6.5 minutes on three cores, and it is part of ``make ci``. ``make early-highlight``
runs ``signoff run --early`` on the highlight's synthesized netlist, where lock, sdc, constrained and exceptions pass.
Synthesis took 2.2 minutes and the run 2, which CI's 20 minutes do not leave, so it runs outside CI.

.. list-table:: Function checks of the highlight revision
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - bench
     - 12 of 12 runs pass, 12.5 s of simulation; 1000 pixels per 1,000 clocks, latency 36 cycles
   * - coverage
     - lines 99.8% (814 of 816), branches 99.2% (369 of 372); every line and branch of the patch is reached
   * - mutants
     - 28 of 30 over all modules (93.3%), 18 of 20 in control logic (90%)

The four survivors of the default draw are those of the base (Surviving mutants). The survivors of two more draws
are given under Further mutant draws. None of them lies in the highlight's logic.

``make signoff`` builds both revisions' layouts side by side from the start, since both take their pins from
``flow/pins.tsv`` (two makes, each running one stage at a time with ``NUM_CORES`` threads), then signs each side by
side: ``make signoff-revision`` runs ``signoff run signoff/lsg.toml``
and every own check with its bad case on the base, and ``make highlight-signoff-revision`` does the same with
``signoff/lsg_highlight.toml`` on the highlight's build, with ``-D build`` naming the top build folder, since the
level's files lie under ``build/highlight/lsg`` and its ``[frozen]`` start is ``build/lsg/6_final.odb``. The highlight
is signed only once the base's layout is built, because ``[frozen]`` compares the outline and pins with the base's
final database. Then come the views of both revisions and ``make compare-views`` with its bad case. The target fails
if any step fails. ``make release`` runs ``signoff run --release`` on both levels side by side, each into a folder of
its own.

Further mutant draws
~~~~~~~~~~~~~~~~~~~~

The highlight's bench holds twelve runs, the most that the sign-off command takes, so the base runs ``keystore`` and
``short_lines`` are not played on it. Base logic that only they reach is therefore tested in ``highlight_unity``,
which plays the following frames at unity scales after its 18-sample key image. That image's key changes from block
to block, and the generator requires a key store bank that keeps the word of its first read in a frame to change
the shadow key, for each of the four banks, so the key store's read skip with its address compare stuck at 1 is
caught there as the base's ``keystore`` catches it. The other highlight cases and every
base case are written byte for byte as before, as ``sha256sum`` over ``tests/cases`` confirms.

* One frame that fills the 2 by 3 key image of the raster of ``short_lines`` (32 by 40) with the shadow plane at 0,
  then the four frames of ``short_lines``, which the generator writes for both cases from one function.
* One frame on the same raster whose shadow plane has the denominator 7 times 2^26 and a v numerator that grows
  by 11,010,090 per line, six times (2^36 - 1) / 37449. The reciprocal of that denominator, 37449, is rounded down,
  so on every line but the first the v product lies within 2^-28 of a position step, and only the carry out of the
  product's low bits decides v. The generator requires that on every such line, and requires the frame to read a
  whole key image.
* A frame of 2,064 lines on a raster of 16 by 16. Lines 2,048 to 2,063 lie beyond the raster and carry a key whose
  mean is 200, against 60 in the lines before them. One frame then shows sample (0, 0) in every pixel.

``highlight_unity`` now holds 71,176 stimulus words and 69,088 pixels. The testbench reads at most 131,072 words of
each case file, so a further frame of this size must go into another case.

The survivors below are those of the first reports of the two draws. Each was applied alone to a copy of the patched
RTL, and the twelve runs were played on it before and after the change. In the reruns of the draws on the landed
bench the two key store mutants were drawn again and caught, and the inverted read request was not drawn.

.. list-table:: Survivors of the further draws
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Outcome
   * - ``lsg_sram_256x64`` ``A_REN`` of key store frame 1, bank 3 inverted (``--seed 2`` and ``--seed 3``)
     - caught by ``highlight_unity`` before this change, whose 18-sample key image fails at frame 5, pixel 464
       (shadow 634 where 635 is expected). The reruns of both draws catch it
   * - ``lsg_decimate`` ``row_closes`` stuck at 1 in the condition of ``key_request`` (``--seed 2``)
     - caught by the frames of ``short_lines``, which fail at frame 12, pixel 1 (shadow 476 where 461 is expected)
   * - ``lsg_multiply_csa`` in the v numerator multiply of the shadow plane, bit 9 of ``majority`` of the second
       adder of the second level stuck at 1 (``--seed 3``)
     - caught by the carry frame, which fails at frame 13, pixel 32 (shadow 693 where 695 is expected). The mutant
       adds 2^10 to a product whose position starts at bit 38, which shows only on a product within 2^-28 of a step
   * - ``lsg_decimate`` ``y[11]`` stuck at 0 (``--seed 3``)
     - caught by the frame of 2,064 lines, whose lines from 2,048 on come back as lines 0 to 15. The next frame
       fails at its pixel 0, frame 15 (shadow 800 where 240 is expected)
   * - ``lsg_sram_256x48`` ``A_REN`` of normal bank 1 held at 1 (``--seed 2``)
     - survives (Normal bank 1 read enable)
   * - ``lsg_sram_256x48`` ``A_REN`` of normal bank 2 held at 1 (``--seed 3``)
     - survives (Normal bank 2 read enable, below)
   * - ``lsg_decimate`` ``next_x[3:0] == READ_PHASE`` stuck at 1 in ``read_request`` (``--seed 2``)
     - survives (Column sum read phase)
   * - ``lsg_active`` ``ready`` stuck at 1 (``--seed 2``)
     - survives (Core ready after rst_n)
   * - ``lsg_decimate`` ``write_request`` stuck at 1 in the condition of ``column_enable`` (``--seed 3``)
     - survives (Column sum enable, below)
   * - ``lsg_decimate`` ``read_request`` inverted in the condition of ``column_enable`` (``--seed 2``)
     - survives (Column sum enable, below)

For each caught mutant ``highlight_unity`` alone failed, at the pixel given. With each of the six others all twelve
runs pass. ``eco/rtl.patch`` changes neither ``lsg_normal``, ``lsg_decimate`` nor the SRAM wrappers, and in
``lsg_active`` it adds only the scales to the active set, so the base's arguments for the bank 1, read phase and
``ready`` mutants hold on the highlight revision unchanged.

.. list-table:: Mutants caught on the highlight revision
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Draw
     - All modules, before
     - Control logic, before
     - All modules, after
     - Control logic, after
   * - default
     - 28 of 30
     - 18 of 20
     - 28 of 30
     - 18 of 20
   * - ``--seed 2``
     - 29 of 30
     - 17 of 20
     - 29 of 30
     - 18 of 20
   * - ``--seed 3``
     - 28 of 30
     - 18 of 20
     - 29 of 30
     - 19 of 20

Before and after mean the landed bench and the bench with the frames above, each run with ``signoff run
signoff/lsg_highlight.toml -j 2 --only mutants``. The first reports of the two draws, made on an earlier bench, gave
28 of 30 with 16 of 20 for ``--seed 2`` and 28 of 30 with 17 of 20 for ``--seed 3``. Coverage still passes, unchanged
at 814 of 816 lines and 369 of 372 branches.
``signoff run signoff/lsg_highlight.toml -j 2 --only lock,design,bench`` took 38 s before and 39 s and 35 s in two
runs after, on a machine loaded by a layout run. ``highlight_unity`` itself took about 1.0 s of simulation before and
1.5 to 1.9 s after, in three runs of each on the same build.

Normal bank 2 read enable
~~~~~~~~~~~~~~~~~~~~~~~~~

Bank 2 holds the even columns of the odd mesh rows. A pixel leaves it unread only at the last mesh column with an odd
index, where ``column_used[0]`` is 0 and every bit of ``select_u`` takes the odd column, or at the last mesh row with
an even index, where ``row_used[1]`` is 0 and every bit of ``select_v`` takes the even row. As for bank 1, the word
that a bus write shows at the macro output reaches only the write's bubble and pixels that do not use bank 2, and a
bus read reads the macro again.

Column sum enable
~~~~~~~~~~~~~~~~~

With ``write_request`` stuck at 1, ``column_enable`` is 1 in every cycle, so the column sum memory is read at
``column_address`` in every cycle without a write. With ``read_request`` inverted it is 1 in every cycle but the one
after a read request, so the read of a group's column comes one cycle after the RTL's. Neither mutant changes a
write. ``column_address`` holds the group's own column from the read request at its fifth pixel to its group end, and
no write reaches that column in between, because the previous group's write lands before the fifth pixel.
``column_sum`` is used only at a group end outside the first line of a block row, where it therefore holds the same
word in both designs. The reads that the RTL does not make, at a column left by a group end outside the raster or in
the first line of a block row, are overwritten by the read of the next group's column before that group ends.

The arguments for bank 2 and for the two enable mutants were also checked side by side with the patched RTL, outside
the bench, on the random traffic used for the base mutants. In 6 million ``clk`` cycles over three seeds for each
mutant no output differed. The traffic held about 19,800 writes to normal bank 2 and about 1,069,000 pixels that left
bank 2 unread while it held a written word, and the column sum enable differed from the RTL's in about 5.6 million
cycles with ``write_request`` stuck at 1 and 5.8 million with ``read_request`` inverted. The same traffic shows the
``row_closes`` mutant at the outputs within 253,000 cycles.

Scan shift
----------

``scripts/scan_flush.sh`` (``make scan-flush``) writes the netlist of a stitched database, holds ``scan_mode`` and
``scan_en`` at 1 with both clocks at 50 MHz in phase, shifts random bits into all eight chains and requires each
``scan_out`` to repeat its ``scan_in`` exactly the chain's length later, with the lengths that the floorplan check
reports. On the trial-03 placement it passed for chains of 952, 952, 952, 953, 952, 952 and 953 ``clk`` registers and
827 ``aclk`` registers, in about 2.5 minutes in Icarus. With chain 0 expected one register longer it fails
(``make scan-flush-bad``).

The kit's cell models have no delay. On a netlist with clock trees a flip-flop whose clock passes more buffers then
samples its neighbour's new value, and the first run on the route-06 netlist failed with 454 mismatches in chains 1, 4
and 5 for that reason alone. The script therefore compiles a working copy of the models in which every flip-flop has
0.1 ns from clock to Q. ``make check-final`` runs it on the final netlist.

Four-state run
--------------

``scripts/xcheck.sh`` (``make xcheck``) runs the RTL in Icarus with both resets applied, then idle inputs, and
requires every marker, handshake and response output to be 0 or 1 after 64 cycles. Without the resets the same run
fails (``make xcheck-bad`` requires that). It runs on the RTL in ``RTL_DIR`` with the testbench in ``TB_DIR``
(``rtl`` and ``tb``). ``make highlight-xcheck`` sets both to the patched copy under ``build/highlight``, where the run
passes and fails without the resets as on the base. The sign-off's gate-level runs of the bench cover the netlists from
random and all-ones start states.

Clock trees
-----------

``scripts/check_clocks.sh`` (``make check-clocks``) reads the final database with its extracted parasitics in each
mode (func, shift) at each corner (slow, typical, fast), one corner per session, so that no corner's delays leak into
another. The slow and fast corners take their own parasitic files, with the capacitance scaled as sign-off scales it
(flow/extract.tcl), and typical the nominal one; a missing file stops the check. For each clock it gives the mean, earliest and latest insertion delay at the registers and their spread, and
for the SRAM clock pins their offset from the clk mean. It fails where the aclk and clk means differ by more than
100 ps. With the aclk root pads taken out (``tests/cases/bad_clocks.tcl``, ``make check-clocks-bad``) it fails, by
-1.197 ns at the slow corner on the cts-04 database.

The SDC sets no transition limit on clock paths, so clock-pin slew is judged by Liberty's limits in the sign-off's
electrical check alone.

GDS layers
----------

``scripts/check_gds.py`` counts the shapes on TopVia2 and TopMetal2, which belong to the chip, and measures TM2.bR:
TopMetal2 lines wider than 5 um must stand 5 um from their neighbours where they run side by side for more than
50 um. It fails on each of the layouts that ``tests/cases/bad_gds.py`` writes, and reports TM2.bR places exactly for
the pair 6 um wide and 3 um apart and for the notch (``make check-gds-bad``, run in CI). The kit's own deck reports
none for that pair under KLayout 0.30, because its wide parts share edges with the metal and shield every pair, so
the project's check measures with shielding off.

GDS stream
----------

The three SRAM layouts share 77 subcell names, and reading them into one layout, as the stock stream script does,
adds the contents of each shared name together. ``scripts/stream_gds.py`` reads each GDS file into a layout of its
own, copies in the masters that the DEF uses, and reuses a subcell of a taken name only where its whole tree is
identical (otherwise it takes the file's name as a suffix). It then reads its output back and compares the shapes per
layer of every master's flattened tree with the source, and fails on any difference, on an empty master, an orphan
cell or a LEF file that the technology file cannot reach from the DEF's folder. ``tests/cases/bad_stream.sh`` (``make
check-stream-bad``, run in CI) streams a small block with two SRAMs both ways, and the check fails with the merged
trees.

Pins
----

``scripts/check_pins.tcl`` (``make check-pins``) compares every signal port of the final database with the pin table
``flow/pins.tsv``: each port must have exactly the table's shapes, each with the table's layer, rectangle and
placement status, with none missing and none added, and every row must name a signal port. It prints one line for each
mismatch and ends with ``PINS PASS`` or ``PINS FAIL``. A missing table or database, a table without its generator's
first line or column header, and a row that does not read (a wrong field count, an unknown layer or status, a
coordinate off the database grid) fail it. ``PINS_ODB`` points it at another database. ``make check-pins-bad`` runs
``tests/cases/bad_pins.tcl``, which moves ``clk`` east by one Metal4 track (0.42 um) in a copy of the database, and
requires the check to find that pin's moved shape added and its table shape missing, then requires it to fail without
a table and with the ``rst_n`` row cut to six fields. Both run in ``make signoff-revision`` for either revision. On
release 1.0's two final databases (run clean-06) the check passes with 228 ports and 228 shapes each, its three bad
cases fail, and it passes on both revisions' placements built from the table (run pins-01).

Hand-off views
--------------

``scripts/compare_lef_pins.py`` (``make compare-views``) compares the LEF abstracts of the two revisions pin by pin:
name, direction, use, and every shape with its layer and place, as well as the outline. It prints each difference and
fails on any, on a missing file and on an abstract without pins. ``tests/cases/bad_lef_pins.py`` moves ``vin_valid``
by one track (0.48 um on Metal3) in a copy of the base's abstract, and ``make compare-views-bad`` requires the
comparison to fail on that pin. The views of route-13 run 2's final database were built in a scratch folder. Their
abstract's 230 pins equal the DEF's shape for shape, with ``VDD`` and ``VSS`` on 34 and 35 TopMetal1 straps, and the
slow and fast SPEF equal the final stage's byte for byte. The highlight revision's views have not been built.

Utilization and bands
---------------------

``scripts/check_floorplan.tcl`` gives the utilization as the plan defines it (placed standard-cell area, fill left
out, over the core area outside the macros) and the density of each logic band, and fails above 52% and 55%. On the
final database it runs in ``make check-final`` together with the scan shift on the final netlist.

