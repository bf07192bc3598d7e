Specification of the clutter generator
======================================

The clutter generator produces the ground clutter that the scene emulator
adds to its radar returns. The ground is cut into patches that lie on range
rings, which are ellipses of constant bistatic range. For each patch and
pulse we form a Doppler phase from the transmitter and receiver
velocities, look up its sine and cosine, scale them by the patch gain and
sum the result over the ring. One complex sample per pulse and ring leaves
the block.

The block is a hard macro in IHP SG13G2 with a core clock of 117.5 MHz
(8.51 ns). It is built from two hardened levels. Four identical
``clutter_tile`` instances do the arithmetic, and the top ``clutter_gen``
holds the tiles, ten SRAMs and the logic that loads the scene, feeds the
tiles and drains their sums. The ports, the load stream, the register ring
and the registers are specified in *Interface of the clutter generator*,
and the bit-exact arithmetic in *Arithmetic of the tile*.

Units
-----

============  ======================  ===========================================================
Level         Unit (instance)         Job
============  ======================  ===========================================================
clutter_tile  port registers          register the west and south inputs and the east outputs
clutter_tile  doppler                 project both velocities onto the patch unit vectors
clutter_tile  lane (three)            phase, quarter-wave sine and cosine, gain product, ring sum
clutter_tile  chain                   add the closed local sum to the west sum and drive it east
clutter_tile  tile_ring               the tile node on the register ring and its ERROR register
clutter_gen   u_tile0 to u_tile3      the four tiles, west to east
clutter_gen   u_loader                decode the load stream, write memories and the header
clutter_gen   u_gain_pass             write amplitude times both pattern gains into gain memories
clutter_gen   u_feeder0 to u_feeder3  read one patch a cycle and drive the tile south edge
clutter_gen   u_sequencer             hold the active header, start rings, drive tile 0 west edge
clutter_gen   u_output, u_fifo        round, saturate and queue one 96-bit word per ring
clutter_gen   u_top_ring              ring entry and return, ID, SHIFT and STATUS registers
clutter_gen   u_control               apply the SHIFT value between runs, STATUS bits of the core
clutter_gen   u_resets                reset synchronizers and the reset crossings
============  ======================  ===========================================================

``LANES`` is a parameter of ``clutter_tile`` with the default 3 from
``clutter_pkg``. It is never overridden at instantiation, because the
hardened tile is used as its RTL stands. The requirement accepts 2 or 3
lanes, and with 2 the third output sample reads zero.

Data flow
---------

The scenario processor loads a scene over the load stream. It writes the
patch records into the record memory of each tile, the initial phases into
the upper half of each gain memory, the two antenna pattern tables and a
dwell header. A run command then starts the gain pass, which computes the
combined gain of each patch from its amplitude and both pattern gains and
writes it into the lower half of the gain memory. When the pass has
finished, the sequencer sweeps the dwell.

During the sweep each feeder reads one patch a cycle from the two memories
of its tile and presents it on the south pins of the tile. The sequencer
drives the velocity and pulse broadcast into the west edge of tile 0, and
each tile passes it east. A tile projects the velocities onto the unit
vectors of the patch, which gives the Doppler increment, and each of its
three lanes turns the increment into a phase for its pulse, looks up the
sine and cosine, multiplies them by the gain and accumulates the products
over the 16 patches of the ring. The chain then adds the closed local sum to
the running sum arriving from the west. Tile 0 receives a zero sum from the
sequencer, and the sum leaving tile 3 is the ring total, which the output
stage rounds, saturates and queues as one 96-bit word.

A ring has 64 patches, 16 in each tile, and a tile takes one patch a cycle.
One ring therefore leaves every 16 cycles. With three lanes in each of four
tiles, the block forms twelve patch-pulse products a cycle.

The register ring runs on a separate clock (``ring_clk``, 25 MHz) from the
west edge of the top through the top node and the four tile nodes and back to
the west edge. It reads the ID, STATUS and ERROR registers and writes
SHIFT, which sets the output scaling.

Tile pipeline
-------------

One patch enters the south port registers each cycle. The table counts
cycles from the cycle ``c`` in which a patch is on the feed pins, and each
stage names the register loaded at the end of the given cycle. The split
keeps each stage inside 8.51 ns at the slow corner, where a 16-bit
multiply with its final adder does not fit one cycle.

=====  =====  =================================================================
Stage  Cycle  Work
=====  =====  =================================================================
F      c      south port registers (record, gain, phase, flags) and west port
              registers (velocity, pulse, running sum)
D1     c+1    four 12 x 9 products of a velocity component and a unit-vector
              component
D2     c+2    sum of the four products, the Doppler increment, and each lane
              pulse index (broadcast pulse plus the lane number)
P1     c+3    partial products of the 20 x 20 phase multiply on 10-bit halves
P2     c+4    product modulo 2^20 in units of 2^-16 turn
P3     c+5    initial phase added, phase bits 15:6 kept
S1     c+6    two quarter-wave table reads, at the step and at its mirror
S2     c+7    quadrant swap and signs, giving 12-bit sine and cosine
M1     c+8    gain bytes times sine and cosine
M2     c+9    partial products added, bits 27:10 kept
A      c+10   24-bit accumulators, loaded by the first patch of a ring
=====  =====  =================================================================

The increment is computed once per patch and shared by the lanes, which
differ only in their pulse index. The initial phase and the gain travel
beside the patch in delay registers and join it at P3 and M1.

The broadcast sampled by the west port registers in a cycle belongs to the
patch sampled by the south port registers in the same cycle. A running
sum, the broadcast and the ring bytes cross a tile in two cycles: the west
port register, then the east port register, which for the sum holds the
west sum plus the closed local sum. The requirement allows three.

After the last patch of a ring passes A in cycle ``c + 10``, the
accumulators hold the closed local sum during cycle ``c + 11``. That is the
cycle in which a west sum that was on the west pins in cycle ``c + 10`` sits
in the west port register, so the two meet in the add. The package
constant ``TILE_DEPTH`` (10) holds this offset, and the sequencer times the
zero sum into tile 0 from it, so a stage added to the tile moves both. A
west sum that arrives with no closed local sum, or a local sum that closes
with no west sum, sets the sticky error bit of the tile (see *Interface of the
clutter generator*, section Ports of clutter_tile).

Everything from D1 to A runs on a gated clock that is enabled while a
valid patch is in the south port register or anywhere in the pipeline, so
an idle tile stops its datapath clock. The port registers stay on the free
clock.

Formats and truncation
----------------------

The exact formulas and the sine table are given in *Arithmetic of the
tile*, and the NumPy model follows them bit for bit. The table below lists
where bits are dropped along the path.

=====================  =====================  =====================================================
Quantity               Format                 Where bits are dropped
=====================  =====================  =====================================================
velocity component     12-bit signed          none (2^-12 turn a pulse)
unit-vector component  9-bit signed           none (8 fraction bits)
Doppler product        21-bit signed          kept modulo 2^20, which loses only whole turns
Doppler increment      20 bits unsigned       sum of four products modulo 2^20
lane pulse index       20 bits unsigned       broadcast pulse plus lane modulo 2^20
phase product          20 bits                pulse index times increment modulo 2^20
phase                  16 bits, 2^-16 turn    low 4 product bits dropped, initial phase added
                                              modulo 2^16
table index            8 bits                 phase bits 13:6, low 6 bits dropped
sine, cosine           12-bit signed          table entries rounded when the table is built
gain product           18-bit signed          16 x 12 product shifted right by 10 (floor)
accumulator, sum       24-bit signed          none, 64 products cannot overflow
output sample          16-bit signed          shifted by SHIFT, rounded half to even, saturated
gain pass, first       16 bits                amplitude times transmit gain, shifted right by 12
gain pass, second      16 bits                times receive gain, shifted right by 16
=====================  =====================  =====================================================

The sine table holds 256 entries of a quarter wave, sampled at the middle
of each step, with magnitudes up to 2047. Because of the mid-step sampling,
entry ``255 - j`` is the cosine of the point whose sine is entry ``j``, so one
table serves both outputs. The table is a case statement in logic, read
twice in S1.

The pulse index is 20 bits because the increment has 20 fraction bits of a
turn. With a 16-bit index and an increment of one step (2^-20 turn), the
index would wrap after 2^16 pulses at a phase of 1/16 turn, and each patch
would see a phase step there. With 20 bits the product wraps after a whole
number of turns, and no step appears.

Dwell sequencing
----------------

A dwell header carries the velocity pair, a first pulse index, a ring count
``R`` from 1 to 32 and a group count ``G`` from 1 to 65,536. The loader
writes a header into the pending copy, and a complete header overwrites
the pending copy whether or not a run has used it. A run command copies the
pending copy into the active copy, which the sequencer, feeders and gain
pass use until the run ends. It waits with ``load_ready`` low while a run or
gain pass is active, while the ring domain is in reset, and until the
control set has been applied after the last reset.

A run first spends ``64 R`` cycles in the gain pass, one address a cycle,
because each address needs a read of both pattern tables and each table has
one port. The sweep then runs ``G`` pulse groups of ``LANES`` pulses. In
group ``g`` the broadcast pulse index is ``first + 3g`` (modulo 2^20), and
lane ``l`` uses that index plus ``l``. Within each group the rings run from
0 to ``R - 1``, and ring ``r`` of tile ``k`` is the patches at addresses
``16r`` to ``16r + 15`` in the memories of tile ``k``. One output word
leaves per ring and group, in sweep order, so a run gives ``G R`` words.

Feeder ``k`` starts each ring ``2k`` cycles after feeder 0, because the
broadcast and the running sum each take two cycles to cross a tile. Tile
``k`` therefore sees the broadcast of a ring together with its patches,
and its local sum closes just as the running sum from tile ``k - 1``
arrives. The sequencer drives the zero sum with ``west_sum_valid`` into
tile 0 ``TILE_DEPTH`` cycles after the last patch of the ring was on the
feed pins of tile 0.

The sequencer starts a ring only when the output FIFO has room for its
word. The FIFO is four words deep, and a credit is taken at the ring start
and returned when the word leaves at ``out_data``. That round trip is about
45 cycles (five cycles from the start to the first patch on tile 0's feed
pins, 16 patches, ``TILE_DEPTH``, 8 cycles through the chain, then the
output stage and the FIFO), and four credits cover up to 64 cycles, so
with ``out_ready`` held high the rings follow each other every 16 cycles.
With ``out_ready`` low the sweep stops at a ring boundary and nothing is
lost.

The sustained rate is measured within one run, as the mean number of
cycles between output words over at least 64 rings with ``out_ready`` held
high. It must be at most 16. The testbench prints it as
``FIGURE ring_interval_cycles N``. The gain pass between two runs is not
part of the interval.

Worked example
~~~~~~~~~~~~~~

Take a dwell with ``R = 2``, ``G = 2`` and a first pulse index of 1000. The
scenario processor sends the following words (hexadecimal, data words
left out).

===========================  ================================================
Word                         Meaning
===========================  ================================================
``3000_0000_0000_0100``      transmit pattern, address 0, 256 gains follow
``4000_0000_0000_0100``      receive pattern, address 0, 256 gains follow
``1k00_0000_0000_0020``      records of tile k, address 0, 32 records follow
``2k00_0000_0000_0020``      phases of tile k, address 0, 32 phases follow
``5000_0000_0000_0000``      header, two words follow
``0000_0001_0100_03E8``      header word 1 (G - 1 = 1, R - 1 = 1, first 1000)
``6000_0000_0000_0000``      run
===========================  ================================================

Header word 0 holds the four velocity components. The run spends 128
cycles (two rings of 16 addresses in four tiles) in the gain pass plus its
pipeline, then sweeps four rings. Counting cycles from the first patch of
the sweep on the feed pins of tile 0, the rings run as follows.

====  =====  =====  ==============  ===========  ===========  ==========  ==========
Word  Group  Ring   Lane pulses     Tile 0 feed  Tile 3 feed  Zero sum    Tile 3 sum
====  =====  =====  ==============  ===========  ===========  ==========  ==========
0     0      0      1000 to 1002    0 to 15      6 to 21      25          33
1     0      1      1000 to 1002    16 to 31     22 to 37     41          49
2     1      0      1003 to 1005    32 to 47     38 to 53     57          65
3     1      1      1003 to 1005    48 to 63     54 to 69     73          81
====  =====  =====  ==============  ===========  ===========  ==========  ==========

Ring 0 reads addresses 0 to 15 and ring 1 addresses 16 to 31 of each tile.
The zero sum is on the west pins of tile 0 in cycle 25 (last patch in cycle 15
plus ``TILE_DEPTH``). Tile 1's last patch is on its pins in cycle 17, and
the sum of tile 0 reaches the west pins of tile 1 in cycle 27, again ten cycles
later. The ring total leaves the east pins of tile 3 in cycle 33. The output
words leave in the order of the table, 16 cycles apart, each holding lanes
0 to 2 in the low to high 32 bits.

Memories and ownership
----------------------

The SRAMs are IHP single-port macros behind one wrapper each, with the BIST
inputs tied off and ``A_DLY`` tied high.

=======================  ================================  =====  ==================================
Instance                 Macro                             Count  Contents
=======================  ================================  =====  ==================================
u_record0 to u_record3   RM_IHPSG13_1P_512x64_c2_bm_bist   4      patch records of one tile
u_gain0 to u_gain3       RM_IHPSG13_1P_512x32_c2_bm_bist   4      gain (bits 15:0), initial phase
                                                                  (bits 31:16) of one tile
u_txpattern              RM_IHPSG13_1P_256x16_c2_bm_bist   1      transmit antenna gain by index
u_rxpattern              RM_IHPSG13_1P_256x16_c2_bm_bist   1      receive antenna gain by index
=======================  ================================  =====  ==================================

Each macro has one port, so each has one owner at a time.

============  ==========================  ==========================  ==================
Phase         Record memory of tile k     Gain memory of tile k       Pattern tables
============  ==========================  ==========================  ==================
idle          loader                      loader                      loader
gain pass     gain pass                   gain pass                   gain pass
sweep         feeder k                    feeder k                    loader
============  ==========================  ==========================  ==================

An owner is released only when its last access has reached the request
register beside the macro. Feeder 3 reads for six cycles after feeder 0 has
finished, so its memories return to the loader later than those of tile 0. A
loader write to an owned memory waits with ``load_ready`` low. The pattern
tables can be loaded during a sweep because only the gain pass reads them.

All requests to a macro meet in one register stage beside it, which holds
enable, write, read, address, data and the owner of the request. The bit
mask is a constant of that owner. A gain memory takes the gain half from the
gain pass and the phase half from the loader, and the record and pattern
memories are always written whole, so their mask is tied high. The address,
data and owner flops have no reset, and the enables take the synchronous
reset of the top. An SRAM input therefore changes only at a clock edge. Read data go straight
into a flop beside the macro with no logic in front of it, because the
clock-to-output is up to 6.73 ns at the slow corner. For the feeders a
second register in the feeder band, under the tile, drives the south pins.

Floorplan
---------

Tile
~~~~

A tile is two high by one wide at 58% utilization. The first cut is sized
from the cell estimate.

===================================================  =============
Item                                                 Area (um²)
===================================================  =============
17,000 cells at about 14 um²                         238,000
1,600 flops made scan flops (63.5 instead of 49.0)   23,000
clock tree, hold delay cells and repair (about 3%)   9,000
placed cells                                         270,000
core at 58%                                          466,000
===================================================  =============

Two high by one wide gives 483 x 966 um, which we round to 480 x 970 um.
If repair adds 15% instead of 3%, the tile grows to about 510 x 1,020 um,
so the first synthesis sets the final size.

The tile routes Metal1 to Metal4. West and east pins are on Metal3 at the
same heights on both edges, so a wire across the channel is straight.
Each edge has 222 pins (sum, broadcast and ring). South pins are on Metal2,
with the 71 feed pins centred under the tile and the clock pin at the
centre of the edge.

Top
~~~

The tiles sit in one row along the north edge, with 20 um channels. The west
strip beside tile 0 carries the broadcast, ``west_sum_valid`` and the ring
into tile 0, 78 nets, because the west sum of tile 0 is a constant zero tied
at its pins. At 2.9 usable vertical tracks per um (Metal2 and Metal4 at 0.48
um pitch, 70% usable after the global-route layer adjustment) that needs 27
um, and we give it 40 um. The east strip carries the east sum of tile 3, its
valid and the ring, 154 nets or 53 um, and gets 60 um. The core is then 40 +
4 x 480 + 3 x 20 + 60 = 2,080 um wide.

=======================  ===========  ===================================================
Band, north to south     Height (um)  Content
=======================  ===========  ===================================================
tile row                 970          tiles 0 to 3, west and east strips
feeder band              170          feed registers under each tile, sequencer, loader,
                                      output stage and FIFO at the east end, ring node
                                      and reset logic at the west end, 40 um halo to row 1
SRAM row 1               191.34       four gain memories, each under its tile, pins north
routing channel          40           no cells
SRAM row 2               191.34       record memories of tiles 0 and 3 at the ends,
                                      transmit table in the middle, pins south
memory band              150          record read registers, gain pass, request registers
                                      of rows 2 and 3, 40 um halo to each row
SRAM row 3               191.34       record memories of tiles 1 and 2, receive table,
                                      pins north
=======================  ===========  ===================================================

The bands add to 1,904 um. With the core margins and the west and east
strips beside the tile row, the floorplan of the first synthesis gave a die
of 2375.04 x 2097.90 um (4.98 mm2, against the outline limit of 5 mm2). The
floorplan now sizes the bands as described below and gives 2376.96 x
2101.68 um (4,995,610 um²). Unused area in
the rows is blocked. The north and south margins are one row (3.78 um),
since no pins sit on those edges.

The routing stage places an antenna diode beside every tile input that the
facing tile does not drive across a channel, beside every gate that a tile
drives and beside every driven SRAM input. The floorplan counts these
diodes into the band that will hold them, 786 in the feeder band and 358 in
the memory band (5.44 um² each). Without them the feeder band ended 0.1
point over its utilization ceiling after routing, because its growth since
placement also holds the clock trunk and the fanout buffers of the tile
edges.

Registers without a reset have their reset pin tied high. Up to eight
neighbouring bits of one register share a tie cell, which took 2,591 tie
cells (18,800 um²) out of the bands. Ties on macro pins keep one cell a pin
beside the pin.

Each band starts at 52%, or lower where the growth from the clock tree,
repair and hold buffers would take it past 65% at the end, against the
area check's ceiling of 66.7%. The growth is the final cell area over the
area that the floorplan counts, 1.33 in the feeder band and 1.38 in the
memory band on the top of commit a6bbaa2 with the ties shared. The memory
band is the one that grows, by one row.

The logic of the top itself starts at 52%. The feeder band has 130 um of
rows below the tiles and the memory band 70 um between its halos, which
gives 270,000 and 146,000 um² over the core width, 416,000 um² in all.

==============================================================  =============
Item                                                            Area (um²)
==============================================================  =============
13,000 cells at about 14 um²                                    182,000
about 2,500 flops made scan flops                               36,000
hold delay cells on about 660 SRAM inputs (16.3 um² each)       11,000
clock tree and repair                                           5,000
placed cells                                                    234,000
area at 52%                                                     450,000
==============================================================  =============

The estimate exceeds the two bands by 8%, which is within the accuracy of
a cell count before synthesis. Each 10 um added to the memory band gives
21,000 um², and the first synthesis decides the band heights.

Corridors
~~~~~~~~~

About 300 nets run between the memory band and the feeder band: 144 record
bits to the feeders, about 40 feeder read addresses and enables, about 30
gain-pass write nets to row 1 and about 80 nets of the write bus of the loader
to rows 2 and 3. The SRAMs block Metal1 to Metal4, so these nets cross row 2
through two corridors beside the transmit table, jog in the routing channel
and cross row 1 through the gaps between the gain memories.

Row 2 holds 2 x 784.48 + 236.8 = 1,805.8 um of macros, which leaves two
corridors of 137 um in a core of 2,080 um. The first estimate of about
190 um a corridor would need a 2.19 mm core, and the track count below
shows that 137 um is enough. In row 1, gain memories 0 and 1 sit
at the west edges of their tiles and gain memories 2 and 3 at the east
edges. That keeps 83 um between memories 0 and 1 and between 2 and 3, and
widens the middle gap, which lies right beside both corridors, to 147 um.

===============================  ==========  ===========================  =====  ==========
Opening                          Width (um)  Usable tracks (M2 + M4)      Nets   Use
===============================  ==========  ===========================  =====  ==========
row 2 corridor, each             137         2 x 285 x 0.7 = 399          150    38%
row 1 middle gap                 147         2 x 306 x 0.7 = 428          240    56%
row 1 outer gaps, each           83          2 x 173 x 0.7 = 242          30     12%
routing channel (M3 + M5)        40 high     2 x 95 x 0.7 = 133           120    90%
===============================  ==========  ===========================  =====  ==========

No standard cells sit in the corridors or gaps, so no Metal1 rails or
Metal4 straps take tracks there, and the routing channel counts Metal3 and
Metal5 with no grid strap in it. Corridor 1 lands in the west half of the
middle gap and corridor 2 in the east half, so their jogs do not share a
stretch of the channel. The channel is still the tightest opening, because
each corridor sends about 120 nets sideways through it. The first global
route must confirm it, and the channel can grow to 60 um at a cost of 20 um
of die height.

Pins of the top
~~~~~~~~~~~~~~~

The west edge holds the load port, the ring ports, both clocks, both
resets and the scan ports. The east edge holds ``out_valid``, ``out_data``
and ``out_ready``, next to the combiner. The top routes up to Metal5.

Clocks and timing
-----------------

======  =============  ============  ===========================================
Mode    clk            ring_clk      scan_en, scan_mode
======  =============  ============  ===========================================
func    8.51 ns        40 ns         low
shift   40 ns          40 ns         high
======  =============  ============  ===========================================

Timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV, 0.25 ns
setup and 0.05 ns hold uncertainty, and hold also at the fast corner.

Insertion delay
~~~~~~~~~~~~~~~

The clock enters the top at the west edge and runs as a balanced trunk along
the feeder band to the four tile clock pins, the ten SRAM clock pins and
the registers of the top. The insertion delay must stay under 5.1 ns at the
slow corner, counted over all sinks of both levels, because the
target-echo generator shares the clock root and is balanced against it.

==========================================================  ===========
Segment                                                     Slow (ns)
==========================================================  ===========
clk pin to each tile clock pin (trunk of about 1.8 mm)      2.5
tile clock pin to its registers (fanout of 8 on 1,600)      1.8
total                                                       4.3
limit                                                       5.1
margin                                                      0.8
==========================================================  ===========

The four tile clock pins must agree within 50 ps, and the port
registers of each tile must lie within 50 ps of the mean latency of that
tile.

Skew
~~~~

The SRAM clock pins are planned 0.3 ns ahead of the register mean, so that
the slow SRAM read path gains time. No register of either level may lie
more than 0.2 ns after the mean. The unshared branches add about 0.2 ns of
OCV (5% of roughly 2 ns on each side). The skew budget is therefore
0.3 + 0.2 + 0.2 = 0.7 ns, which uses the whole limit, so the tree has no
spare skew.

Input budgets count from the register mean, so a flop that captures an input
port loses its own lead on the mean and the early derate as well. Where such a
path still fails after routing, the fix stage puts a small delay cell in front
of that flop's clock pin, and keeps it only while the flop stays within
0.1 ns after the mean and its own paths keep their margins.

The SRAM read path then has this slack at the slow corner:

==================================================  ===========
Item                                                ns
==================================================  ===========
period                                              8.51
SRAM clock lead                                     +0.30
clock-to-output at the largest load, plus 5%        -7.07
setup uncertainty                                   -0.25
setup of the read flop                              -0.32
slack                                               1.17
==================================================  ===========

The read flop is placed beside the macro, where the load is a few fF and
the clock-to-output about 0.2 ns shorter than in the table.

The same lead helps hold at the SRAM inputs, whose hold time is up to
about 1.1 ns at the slow corner.

==================================================  ===========
Item                                                ns
==================================================  ===========
SRAM clock lead                                     +0.30
request flop clock-to-output, shortest, less 5%     +0.26
one sg13g2_dlygate4sd3_1, less 5%                   +0.51
SRAM hold at a clock slew of 0.2 ns                 -0.92
hold uncertainty                                    -0.05
OCV on the unshared branches                        -0.20
slack                                               -0.10
==================================================  ===========

One delay cell on each SRAM input brings it within about 0.1 ns, and hold
repair adds the rest. The record and pattern masks are tied high, and a
gain memory's mask comes from one owner flop, so the masks need almost no
delay cells. That leaves about 660 inputs with a cell of their own, about
11,000 um² or 5% of the cell area of the top, under the 8% limit for hold
buffers.

Hold at the channel
~~~~~~~~~~~~~~~~~~~

The running sums, the broadcast and the ring cross each channel from an
east port register straight into the west port register of the neighbour, and
the 20 um channel has no room for buffers. We therefore give the tile a
hold budget at its west pins that allows for the neighbour. The earliest
arrival at a west pin, measured from the mean clock of the receiving tile, is
estimated at the fast corner below.

==========================================================  ===========
Item                                                        Fast (ns)
==========================================================  ===========
neighbour east register clock-to-output, less 5%            +0.11
wire across the channel                                     +0.01
neighbour east register ahead of its tile mean              -0.05
neighbour clock pin ahead of this tile's                    -0.05
OCV on the unshared clock paths (5% of about 1.2 ns each)   -0.12
earliest arrival                                            -0.10
==========================================================  ===========

The tile constraints set the minimum input delay at the west pins to
-0.2 ns, which covers this with 0.1 ns to spare. Hold repair in the tile flow
then places about 0.3 ns of delay (one sg13g2_dlygate4sd3_1 and a buffer)
between each west data pin and its port register. That costs about
4,400 um², under 2% of the tile, and the crossing keeps several ns of setup
slack. Flat timing of all four tiles at the fast corner must confirm the
estimate.

Power
-----

The tile grid joins each Metal1 rail to horizontal Metal5 straps through
narrow vertical Metal4 straps, because Metal1 and Metal5 run the same way
and a via stack would otherwise join only the rails lying under a strap.
With 0.8 um straps every 40.32 um the grid takes about 3 of every 84 Metal4
tracks. The Metal5 straps are the supply pins of the tile.

The top builds its grid on Metal5, TopMetal1 and TopMetal2. TopMetal1 straps
cross the tiles and drop vias onto their Metal5 pins, and Metal5 straps
cross the Metal4 supply pins of the SRAMs (``VDD!``, ``VDDARRAY!`` and
``VSS!``) in a macro grid. Supply nets are ``VDD`` and ``VSS``.

The static drop limit of 3% per rail is shared between the levels, since
their drops add. The top takes 2.0% (24 mV at the typical 1.2 V), measured
from its TopMetal2 pins to its rails and to the tile pins. The tile
takes 1.0% (12 mV) from its Metal5 pins to its rails. The top gets the
larger share because its path carries the current of all four tiles and
ten SRAMs over up to a millimetre, while the tile path runs from a strap to
the nearest rails.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are asserted asynchronously and released through two-flop
synchronizers, which ``scan_mode`` bypasses. The reset controller of the top
produces three resets:

* ``core_rst_n``, asserted at once and released on ``clk``, which drives the
  tile ``rst_n`` pins and gates ``load_ready`` and ``out_valid``.
* a core reset that is asserted and released on ``clk`` edges, used as a
  synchronous reset by all other top logic on ``clk``. The SRAM enables
  therefore change only at a timed edge, even when ``rst_n`` falls in the
  middle of a write.
* ``ring_rst_n_sync``, asserted at once and released on ``ring_clk``, for the
  top ring logic and the tile ``ring_rst_n`` pins.

Each tile synchronizes both resets again, so the tiles leave reset two
cycles after the top. The ready counts cover this. ``load_ready`` rises 8
``clk`` cycles and ``ring_in_ready`` 4 ``ring_clk`` cycles after the
synchronizer of the top releases.

Each reset is also brought into the other domain through a synchronizer
and clears both halves of each handshake between the clocks. Crossing data
registers have no reset and load only on a new request, so a reset does
not change data inside the capture window.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset empties the tile pipelines, the loader, the gain pass, the
sequencer, the output stage and the FIFO, returns both header copies to
zero and clears the tile error bits. ``load_ready`` and ``out_valid`` fall at
once. The memory contents are kept. A load burst that a core reset cuts, of
any op, must be sent again whole from its command word.
After the release the loader drops words until ``load_valid`` has been low
for one cycle, and the tail of a cut burst is not decoded as commands.

The ring keeps running, and ring frames are answered. Once the core is up
again, the ring side resends the SHIFT value and the core applies it. A run
command waits until that has happened, so readback and the value in force
agree from the first run on.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset returns the ring nodes to idle, drops frames in flight and sets
SHIFT back to 6. ``ring_in_ready`` falls at once. The previous-valid flag of
each node resets to 1, and the ring entry drops bytes until
``ring_in_valid`` has been low for one cycle, so the tail of a cut frame is
not taken as a new frame.

A run in progress continues with its SHIFT value. A run command waits while
the ring domain is in reset, and the resent SHIFT value is applied between
runs. The core sees ``ring_rst_n`` fall two ``clk`` edges late (three with a
late synchronizer), so a run command taken by then can still start, with the
SHIFT value in force.

Both resets
~~~~~~~~~~~

Both resets together clear everything above. They may be asserted and
released in any order. The SHIFT value is sent once both domains are up,
and the first run command waits for it.

Minimum length
~~~~~~~~~~~~~~

Each reset must clear the far half of a crossing before the near half
leaves reset. Otherwise a toggle left in the far half can look like a new
request to the near half as it comes out of reset. The far half sees a core
reset through a ``ring_clk`` synchronizer, which takes up to three
``ring_clk`` periods (one to the first sampling edge, two through the
flops), or 120 ns. We add one period to spare, which gives 160 ns, or 19
``clk`` periods. The same length covers the other direction (three ``clk``
periods) and the synchronous core reset of the top, which acts within three
``clk`` cycles. Both resets must therefore be held low for at least
160 ns, alone or together.

Scan and clock gating
---------------------

All flops are scan flops. Each clock domain has separate chains, and no
chain changes clock. A tile has five chains, four on ``clk`` and one on
``ring_clk``. At the top, chain ``n`` runs from ``scan_in[n]`` through chain
``n`` of tiles 0 to 3 to ``scan_out[n]``, and the flow adds the flops of the
top to the chains of their clock. No chain ends on the first stage of a
synchronizer. In the ``shift`` mode both clocks run at 40 ns with
``scan_en`` and ``scan_mode`` high, and ``scan_mode`` bypasses the reset
synchronizers, so the tester controls the resets directly.

Clock gates are ``sg13g2_slgcp_1`` cells behind the ``clock_gate`` wrapper,
with their test enable on ``scan_en``, so gated flops shift too. The gates
cover the tile datapath from D1 to A, the gain pass while it runs, the
header copies on a load and the FIFO storage on a write.

Verification
------------

The NumPy model (``model/clutter_model.py``) is the reference for all
output words. It writes the test cases, and the testbenches compare against
them bit for bit.

=============================  ======================================================
Run                            Checks
=============================  ======================================================
``test=workload``              sustained run of 96 rings and a second dwell loaded
                               during it, interval figure, ERROR registers read zero
``test=backpressure``          random and long ``out_ready`` stalls, a header loaded
                               in several cycles of a run
``test=ring20``                a 20-ring dwell and the edge case (ownership order,
                               unknown ops, count 0, address wrap, header overwrite,
                               repeated run)
``test=wrap``                  pulse index wrap, saturation, SHIFT of 7 with ties
``test=core_reset``            ``rst_n`` at 160 ns during a load burst, the gain pass
                               and a stalled sweep, then a rerun
``test=ring_reset``            ``ring_rst_n`` at 160 ns in mid-frame, cut frames,
                               a run continuing through it
``test=both_resets``           both resets from a random state, ``rst_n`` released in
                               each ``clk`` cycle of a SHIFT transfer
``test=control``               SHIFT written during a run, run command waiting for
                               the control set, STATUS bits
``test=stream`` (tile)         closed local sums against the model, pass-through
                               latencies
``test=misalign`` (tile)       a dropped and a mistimed west sum set ERROR, clear
``test=resets`` (tile)         each reset alone and both, mid-stream
=============================  ======================================================

Besides the sign-off checks, project scripts cover a scan shift
simulation through all chains, a four-state simulation in which no
control output is unknown after reset, flat timing across all four tiles,
the insertion and skew over all sinks of both levels, the hold-buffer
share, the floorplan targets of both levels and the alignment of each
tile-to-tile pin pair across its channel.
