Interface of the clutter generator
==================================

``clutter_gen`` has three ports for traffic: the load stream from the
scenario processor, the output stream to the combiner, and the register
ring. The load and output streams run on ``clk`` (8.51 ns) and the ring on
``ring_clk`` (40 ns), which is asynchronous to ``clk``. Every valid/ready
port transfers a word in a cycle in which both valid and ready are high at
the rising edge. A source must hold its word and valid until the transfer.

Ports of clutter_gen
--------------------

==================  ====  =====  =========  =====  ==================================================
Port                Dir   Bits   Clock      Edge   Function
==================  ====  =====  =========  =====  ==================================================
clk                 in    1                 west   core clock, 117.5 MHz
rst_n               in    1      async      west   core reset, active low
load_valid          in    1      clk        west   load word valid
load_data           in    64     clk        west   load word (command or data)
load_ready          out   1      clk        west   load word accepted when high with load_valid
ring_clk            in    1                 west   register ring clock, 25 MHz
ring_rst_n          in    1      async      west   ring reset, active low
ring_in_valid       in    1      ring_clk   west   ring byte valid
ring_in_data        in    8      ring_clk   west   ring byte
ring_in_ready       out   1      ring_clk   west   ring byte accepted when high with ring_in_valid
ring_out_valid      out   1      ring_clk   west   returned ring byte valid (no back-pressure)
ring_out_data       out   8      ring_clk   west   returned ring byte
scan_en             in    1      static     west   scan shift enable
scan_mode           in    1      static     west   test mode, bypasses the reset synchronizers
scan_in             in    5      see note   west   chains 0 to 3 on clk, chain 4 on ring_clk
scan_out            out   5      see note   west   as scan_in
out_valid           out   1      clk        east   output word valid
out_data            out   96     clk        east   three complex samples
out_ready           in    1      clk        east   output word taken when high with out_valid
==================  ====  =====  =========  =====  ==================================================

In functional use ``scan_en`` and ``scan_mode`` are held low.

Ports of clutter_tile
---------------------

Every west input has an east output of the same width at the same height
on the opposite edge. The west inputs and south inputs are registered at
the tile edge, and every east output comes from a register.

=================  ====  ===========  ========  =====  ==========================================
Port               Dir   Bits         Clock     Edge   Function
=================  ====  ===========  ========  =====  ==========================================
west_sum_valid     in    1            clk       west   running sum valid
west_sum           in    48 x LANES   clk       west   running sum, 24-bit real and imaginary a lane
west_velocity      in    48           clk       west   velocity broadcast
west_pulse         in    20           clk       west   pulse index broadcast
west_ring_valid    in    1            ring_clk  west   ring byte valid
west_ring_data     in    8            ring_clk  west   ring byte
east_*             out   as west      as west   east   registered copies passed to the next tile
feed_valid         in    1            clk       south  patch valid
feed_first         in    1            clk       south  first patch of a ring
feed_last          in    1            clk       south  last patch of a ring
feed_record        in    36           clk       south  the four unit-vector components
feed_gain          in    16           clk       south  combined gain
feed_phase         in    16           clk       south  initial phase
clk                in    1                      south  core clock
rst_n              in    1            async     south  core reset from the top's synchronizer
ring_clk           in    1                      south  ring clock
ring_rst_n         in    1            async     south  ring reset from the top's synchronizer
scan_en            in    1            static    south  scan shift enable
scan_mode          in    1            static    south  test mode
scan_in            in    5                      south  scan chains 0 to 4
scan_out           out   5                      south  scan chains 0 to 4
=================  ====  ===========  ========  =====  ==========================================

``LANES`` is 3. A running sum is packed lane by lane, lane 0 in the low
bits, and within a lane the real part in the low 24 bits and the
imaginary part in the high 24 bits. The velocity broadcast is packed as
the first word of the dwell header (bits 47 to 0).

The top releases the tile's ``rst_n`` and ``ring_rst_n`` on their own
clocks, and a tile takes its first input at the third edge of that clock
after the pin rises.

Timing at the tile edge
~~~~~~~~~~~~~~~~~~~~~~~

A value on the west pins in cycle ``c`` is on the east pins in cycle
``c + 2``, for the running sum, the broadcast and the ring alike (the ring
counts ``ring_clk`` cycles). The broadcast on the west pins in cycle ``c``
belongs to the patch on the feed pins in the same cycle.

If a ring's last patch is on the feed pins in cycle ``c``, the tile's
local sum of that ring is closed in time to meet a west sum on the west
pins in cycle ``c + TILE_DEPTH``. ``TILE_DEPTH`` is 10 and is defined once,
in ``clutter_pkg``. The east sum is then the west sum plus the local sum.

A tile sets its sticky error bit when a west sum arrives with no closed
local sum to meet it, or when a local sum closes with no west sum. It
still passes the west sum east (plus zero) in the first case and drops
the lone local sum in the second.

Load stream
-----------

The load stream is a sequence of command words, each followed by the data
words that it announces. Fields not named below are ignored and should
be zero.

Command word
~~~~~~~~~~~~

=========  ===========  ======================================================
Bits       Field        Meaning
=========  ===========  ======================================================
63:60      op           operation, below
57:56      tile         tile for the record and phase writes
40:32      address      first memory address (bits 39:32 for pattern tables)
9:0        count        number of data words that follow (memory writes only)
=========  ===========  ======================================================

======  =============  ===========================================================
op      Name           Data words
======  =============  ===========================================================
1       record write   ``count`` records into the tile's record memory
2       phase write    ``count`` initial phases into the tile's gain memory
3       tx pattern     ``count`` gains into the transmit pattern table
4       rx pattern     ``count`` gains into the receive pattern table
5       header         exactly two words, the dwell header; count is ignored
6       run            none; starts the gain pass and then the run
other   no-op          none; the word is dropped
======  =============  ===========================================================

The address increments by one for each data word and wraps at the end
of the memory (512 words, or 256 for a pattern table). A count of zero
writes nothing.

Data words
~~~~~~~~~~

Record (op 1), one patch a word:

=======  ===============================  ===================
Bits     Field                            Format
=======  ===============================  ===================
8:0      transmitter unit vector, x       signed, 8 fraction bits
17:9     transmitter unit vector, y       signed, 8 fraction bits
26:18    receiver unit vector, x          signed, 8 fraction bits
35:27    receiver unit vector, y          signed, 8 fraction bits
47:36    amplitude                        unsigned, 12 fraction bits
55:48    transmit pattern index           unsigned
63:56    receive pattern index            unsigned
=======  ===============================  ===================

Bits 35:0 are what a feeder sends to its tile as ``feed_record``.

Phase (op 2): bits 15:0 are the patch's initial phase, unsigned, in
units of 2^-16 turn. It is stored in bits 31:16 of the gain memory word.

Pattern (op 3 and 4): bits 15:0 are the antenna gain, unsigned, 16
fraction bits.

Dwell header (op 5):

======  =======  =================================  ==========================
Word    Bits     Field                              Format
======  =======  =================================  ==========================
0       11:0     transmitter velocity, x            signed, 12 fraction bits of a turn a pulse
0       23:12    transmitter velocity, y            as above
0       35:24    receiver velocity, x               as above
0       47:36    receiver velocity, y               as above
1       19:0     first pulse index                  unsigned
1       28:24    ring count less one                0 to 31 (1 to 32 rings)
1       47:32    group count less one               0 to 65535 (1 to 65536 groups)
======  =======  =================================  ==========================

Header and run
~~~~~~~~~~~~~~

A header is written into the pending copy. A complete header always
overwrites the pending copy, whether or not it has been used, so the
stream can always make progress. A run command copies the pending copy
into the active copy and starts the gain pass, then the sweep. The
pending copy is kept, so a second run command with no header between
repeats the same dwell. A run command waits with ``load_ready`` low while
a gain pass or a run is active, while the ring domain is in reset, and
after either reset until the control set has been received and applied.
The core sees ``ring_rst_n`` fall two ``clk`` edges late (three with a late
synchronizer), so a run command taken by then can still start, with the
SHIFT value in force.

A run sweeps ``G`` pulse groups of ``LANES`` pulses. For group ``g`` the
broadcast pulse index is ``first + g * LANES`` (modulo 2^20), and lane
``l`` uses that index plus ``l``. Within each group the run sweeps rings 0
to ``R - 1``. Ring ``r`` of tile ``k`` is the records at addresses ``16r``
to ``16r + 15`` of tile ``k``'s memories. One output word leaves for each
ring of each group, in order, so a run gives ``G * R`` words.

Memory owners
~~~~~~~~~~~~~

Each memory has one owner at a time. The gain pass owns every record and
gain memory and both pattern tables from the run command until its last
write has reached the memory. Feeder ``k`` then owns tile ``k``'s record
and gain memories until its last read has reached the memory. A loader
write to a memory that is owned waits with ``load_ready`` low, so a
record or phase write waits for the end of the run, and a pattern write
waits only for the end of the gain pass. A header is accepted at any
time. The order between a write and a run command is the order of the
stream: a write that arrives before the run command is seen by that run.

Note that a word that has to wait is itself taken by the handshake. It
waits inside the loader, and ``load_ready`` is low from the next cycle
until the word has been carried out. Deciding in the same cycle would
need a path from ``load_data`` to ``load_ready`` that the port budgets
leave no room for.

Gain pass
~~~~~~~~~

For each tile and each address ``a`` below ``16R``, the gain pass reads
the record, looks up ``tx = txpattern[record.tx_index]`` and
``rx = rxpattern[record.rx_index]``, and writes

.. code-block:: text

   gain = (((amplitude * tx) >> 12) * rx) >> 16

into bits 15:0 of the gain memory word, leaving the phase bits alone.

Output stream
-------------

One 96-bit word leaves for each ring: three complex samples, lane 0 in
bits 31:0, lane 1 in bits 63:32 and lane 2 in bits 95:64. Within a
sample the real part is in the low 16 bits and the imaginary part in the
high 16 bits. Both are signed. ``out_data`` holds while ``out_valid`` is
high and ``out_ready`` low. The output FIFO is 4 words deep, and the
sequencer starts a ring only when the FIFO has room for it, so
``out_ready`` held low stalls the run at ring boundaries and loses
nothing.

Register ring
-------------

The ring carries bytes through a chain of nodes: the top's node (hop 0),
then tiles 0 to 3 (hops 1 to 4), and back to ``ring_out``. The top adds
three ``ring_clk`` register stages (entry, its node, return) and each tile
two, so a byte leaves ``ring_out`` 11 ``ring_clk`` cycles after it entered.
A frame is a run of bytes with valid high in consecutive cycles, and a
source leaves at least one idle cycle between frames. A node starts a
frame only on a valid byte that follows a cycle without one, and after
its reset it must first see such an idle cycle, so a frame cut by a reset
is dropped whole.

====  ===========================================================
Byte  Content
====  ===========================================================
0     hop count; a node is addressed when it receives 0, and every
      node passes the byte on less one (modulo 256)
1     bit 7 write (1) or read (0), bits 3:0 register address,
      bits 6:4 must be zero
2     write data, or for a read the register value, which the
      addressed node puts in its place
3+    passed on unchanged
====  ===========================================================

A frame shorter than three bytes reads and writes nothing and is passed
on like any other frame. An address with bits 6:4 set, or with no
register, reads zero and ignores writes. Bits not listed in the register
tables below read zero and ignore writes.

``ring_in_ready`` is low while any node is in reset and for 4 ``ring_clk``
cycles after the top's ring reset synchronizer releases. After a ring
reset, the top's ring entry takes bytes and drops them until
``ring_in_valid`` has been low for one cycle with ``ring_in_ready`` high.
``ring_out`` has no ready and must always be taken.

Registers of the top (hop 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =======  ======  =====  ===================================================
Address  Name     Access  Reset  Bits
=======  =======  ======  =====  ===================================================
0        ID       R       0xC6   constant
1        SHIFT    R/W     0x06   2:0 output shift, applied between runs
2        STATUS   R       0x00   0 sweep active (clear during the gain pass),
                                 1 gain pass active, 2 header loaded since the
                                 last run started, 3 control set applied
=======  =======  ======  =====  ===================================================

STATUS bits are registered in the core and synchronized one bit at a time,
so they can lag the core by one ``clk`` cycle and up to three ``ring_clk``
cycles. Bits 0 and 1 are synchronized separately, so a read in the
``ring_clk`` cycle in which the gain pass ends can show both clear or both
set.

Registers of a tile (hops 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =======  ======  =====  ===================================================
Address  Name     Access  Reset  Bits
=======  =======  ======  =====  ===================================================
0        ID       R       0xC7   constant
1        ERROR    R/W1C   0x00   0 sticky misalignment error; writing 1 clears it
=======  =======  ======  =====  ===================================================

The error bit is held in the ``clk`` domain and read through a
synchronizer, so it shows two to three ``ring_clk`` cycles after the event.
A clear reaches the core within four ``clk`` cycles plus synchronization.

Control set
~~~~~~~~~~~

The control set is the SHIFT register. It is sent from the ring domain to
the core on every write, and once more after either reset ends. The core
applies a received value when no run or gain pass is active, so a run
uses one value throughout. STATUS bit 3 is set once a value has been
applied after the last reset of either domain.

Output arithmetic
~~~~~~~~~~~~~~~~~

Each 24-bit component ``S`` of the final running sum becomes
``y = sat16(rne(S / 2^shift))``, where ``rne`` rounds half to even and
``sat16`` clips to -32768 and 32767.

Resets
------

========================  =====================================================
Event                     Outcome
========================  =====================================================
``rst_n`` low             clk logic of every level empties: pipelines, FIFO,
                          loader, gain pass, sequencer, header copies
                          (pending and active return to zero, which is one
                          ring, one group, zero velocities), error bits.
                          ``load_ready`` and ``out_valid`` fall at once.
                          Memory contents are kept.
``ring_rst_n`` low        ring logic of every level returns to idle, frames
                          in flight are dropped, SHIFT returns to 6.
                          ``ring_in_ready`` falls at once.
either reset              both halves of every crossing between the clocks
                          are cleared.
``rst_n`` rises           ``load_ready`` rises 8 clk cycles after the top's
                          synchronizer releases. If ``load_valid`` is high
                          when the core's synchronous reset begins (two clk
                          edges after ``rst_n`` falls, three with a late
                          synchronizer), the loader drops words until
                          ``load_valid`` has been low for one cycle, in the
                          reset or after it. After
                          ``rst_n`` rises, the source holds ``load_valid``
                          low for at least one clk cycle before its next
                          command (a cycle before ``load_ready`` rises
                          counts).
``ring_rst_n`` rises      ``ring_in_ready`` rises 4 ring_clk cycles after
                          the top's synchronizer releases. The SHIFT value
                          is sent to the core again.
========================  =====================================================

Both resets must be held low for at least 160 ns (four ``ring_clk``
periods, 19 ``clk`` periods), alone or together. That is long enough for
the other domain's synchronizer to see the reset with one period to
spare.

Where requests meet
-------------------

===================================================  ==========================================
Meeting                                              Outcome
===================================================  ==========================================
loader write and feeder or gain pass on one memory   the loader waits (``load_ready`` low)
header while one is pending                          the new header overwrites the pending one
run command while a run is active                    waits until the run and its last memory
                                                     access are done
ring write of SHIFT during a run                     applied after the run, before the next
                                                     run starts
SHIFT value reaching the core as a run starts        the run uses the old or the new value,
                                                     and one value throughout
two ring frames                                      cannot meet; each node handles one frame
                                                     at a time in stream order
error event and clear in one cycle                   the event wins and the bit stays set
===================================================  ==========================================
