Integration notes
=================

``clutter_gen`` is a hard macro in IHP SG13G2 with a die of 2375.04 x
2097.90 um. It takes a scene from the scenario processor on its west edge
and gives one 96-bit word of three complex samples per range ring to the
combiner on its east edge. Inside are four ``clutter_tile`` hard macros
and ten SRAMs, which the chip sees only as part of the merged layout. The
ports and their protocols are specified in *Interface of the clutter
generator*, and the design in *Specification of the clutter generator*.

The pin, supply and clock tables come from release 1.1
(runs/2026-12-25-release-1.1), both levels rebuilt from an empty build
folder and signed off. Figures of the other sections come from the
port-register pass (runs/2026-12-24-port-registers) where the section says
so, and were not taken again from the release. Each table names the run or
report it was taken from. The
pin, supply and clock tables are printed by
``scripts/integration_tables.tcl`` from the repository root:

.. code-block:: text

   openroad -no_init -no_splash -exit -threads 4 scripts/integration_tables.tcl

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff``,
with a manifest that names the database, extraction and sign-off run of
each file, and then loads every view as a new user would (see Hand-off
check below).

==========  ============================================================
View        Content
==========  ============================================================
GDS         merged layout of the top, the four tiles and the SRAMs
LEF         abstract with the die size, the pins and an obstruction on
            every layer that the block uses
Liberty     timing models at slow_1p08V_125C and fast_1p32V_m40C, one
            file per corner, written from the routed top and the
            sign-off run's extraction
netlist     Verilog of the final layout as sign-off read it, scan included
SPEF        sign-off's extraction at the slow corner (maximum RC) and the
            fast corner (minimum RC)
SDC         constraints of the ``func`` and ``shift`` modes
==========  ============================================================

The Liberty views are written from constraints without a driving cell and
with zero source latency, so the chip's clock driver and tree are not
counted twice. Both levels' views carry the latency behind the clock pin as
the clock tree path of ``clk`` and ``ring_clk``. In the top's views that
path is OpenSTA's figure with an ideal edge at the pin. At slow it gives
``clk`` 2.140 to 2.538 ns on the rising edge, below the register mean of
the clock table further down, because the table counts the slew of the
``sg13g2_buf_4`` that the constraints put in front of the pin. For
``ring_clk`` the view's maximum (0.499 ns) even lies below its minimum
(0.546 ns). Balance the chip's tree on the clock table, not on these
arcs.

Pins
----

Every signal pin is on Metal3 at the west or east edge, within the height
of the feeder band. A pin is 0.72 um deep from the die edge and 0.2 um
wide, and neighbouring pins are at least 0.84 um apart. The north and south
edges carry supply pins only. The pin placer put the bits of each bus in no
particular order, and the ports interleave, so the ranges below overlap and
every bit must be connected by name. Positions are pin centres in um from
the south edge of the die.

=====  ==============  ====  ======  ========  ========  ============  ======
Edge   Port            Bits  Layer   Lowest    Highest   Pitch         Order
=====  ==============  ====  ======  ========  ========  ============  ======
west   scan_out        5     Metal3  843.36    1005.48   3.36 or more  mixed
west   load_data       64    Metal3  861.00    914.76    0.84 or more  mixed
west   load_valid      1     Metal3  916.44    916.44    n/a           n/a
west   load_ready      1     Metal3  926.52    926.52    n/a           n/a
west   rst_n           1     Metal3  959.28    959.28    n/a           n/a
west   ring_out_data   8     Metal3  962.64    982.80    0.84 or more  mixed
west   ring_out_valid  1     Metal3  971.88    971.88    n/a           n/a
west   ring_in_valid   1     Metal3  976.08    976.08    n/a           n/a
west   ring_in_ready   1     Metal3  978.60    978.60    n/a           n/a
west   ring_in_data    8     Metal3  979.44    996.24    0.84 or more  mixed
west   ring_rst_n      1     Metal3  993.72    993.72    n/a           n/a
west   clk             1     Metal3  1000.44   1000.44   n/a           n/a
west   scan_mode       1     Metal3  1001.28   1001.28   n/a           n/a
west   scan_en         1     Metal3  1002.96   1002.96   n/a           n/a
west   ring_clk        1     Metal3  1003.80   1003.80   n/a           n/a
west   scan_in         5     Metal3  1004.64   1008.84   0.84 or more  mixed
east   out_data        96    Metal3  850.08    1008.00   0.84 or more  mixed
east   out_valid       1     Metal3  937.44    937.44    n/a           n/a
east   out_ready       1     Metal3  939.12    939.12    n/a           n/a
=====  ==============  ====  ======  ========  ========  ============  ======

The table was generated by ``scripts/integration_tables.tcl`` on the
top's database of runs/2026-12-25-release-1.1. "Order" says whether the
bits rise with their index. With ``INTEGRATION_PIN_LIST`` set to a file
name, the script also writes the edge, layer and position of every pin
into that file.

Clocks
------

``clk`` (8.51 ns, 117.5 MHz) and ``ring_clk`` (40 ns) enter on the west
edge and each drives its own tree in the top, which reaches the top's
registers, the ten SRAM clock pins (``clk`` only) and the clock pins of the
four tiles. Each tile has its own tree behind its pins. ``ring_clk`` is
asynchronous to ``clk``. In the ``shift`` mode both clocks run at 40 ns.

========  ======  =========  ========  ==============  ==============  ========  =========  =====
Clock     Corner  Registers  Mean      Tile pins       Inside tiles    Earliest  Insertion  Skew
========  ======  =========  ========  ==============  ==============  ========  =========  =====
clk       slow    3099       2.717     1.219 to 1.244  1.460 to 1.569  2.329     3.026      0.563
clk       fast    3099       1.204     0.520 to 0.531  0.658 to 0.718  1.007     1.353      0.284
ring_clk  slow    63         0.841     0.723 to 0.750  0.244 to 0.253  0.775     1.040      0.265
ring_clk  fast    63         0.361     0.300 to 0.321  0.110 to 0.117  0.319     0.454      0.135
========  ======  =========  ========  ==============  ==============  ========  =========  =====

All times are in ns from the clock pin, in the ``func`` mode with 5% OCV.
The table was generated by ``scripts/integration_tables.tcl`` on the
top's database of runs/2026-12-25-release-1.1 with the sign-off run's
extraction at each corner. It runs OpenSTA on the top with the tile's
Liberty views, so a tile counts as its clock pin ("Tile pins", the range
over the four tiles) plus the early and late tree path of its view
("Inside tiles"). "Registers" counts the top's own registers on the clock,
and "Mean" is their mean arrival, which is the reference of every port
budget below. For ``clk`` the
earliest sink is an SRAM clock pin, which the tree sets about 0.3 ns ahead
of the register mean on purpose. "Insertion" is the latest late arrival at
any sink, and "Skew" is the latest late against the earliest early arrival
with the common part of the clock path credited.

The flat check (``make clock-sinks``, same pass) times every tile
register through the tile's routed netlist and extraction. It runs at the
slow corner only and reads somewhat higher than the views:

==========  ==========================  ==========  =========  =====
Clock       Mean over both levels (ns)  Sinks       Insertion  Skew
==========  ==========================  ==========  =========  =====
clk         2.794                       10,089      3.003      0.669
ring_clk    1.037                       203         1.184      0.375
==========  ==========================  ==========  =========  =====

Both clocks meet the block's plan of at most 5.1 ns insertion and 0.7 ns
skew at the slow corner. At the slow corner the views give 0.046 ns less
insertion and 0.183 ns less skew than the flat check for ``clk``, and
0.078 ns less insertion and skew for ``ring_clk``. At the fast corner only the figures
from the views exist, and they may be low in the same way.

The target-echo generator is clocked from the same root as ``clk``, and the
chip clock tree must give both the same latency from that root to their
registers. Balance on our mean register arrival, 2.741 ns at slow and
1.218 ns at fast for the top's own registers, or 2.794 ns at slow over the
registers of both levels. For example, if the echo generator's registers
sit 1.5 ns behind its own clock pin at the slow corner, the chip tree must
deliver ``clk`` to our pin 1.241 ns earlier than to the echo generator's.
Check the balance at the fast corner as well, because our latency shrinks
by a factor of 2.3 from slow to fast, and a chip delay that scales
differently leaves skew at one of the corners. ``ring_clk`` needs no
balancing against ``clk``, but its latency counts in the ring port
budgets.

Port budgets
------------

The budgets are external delays counted from the clock edge at the mean
arrival of the port's clock at our registers, not at the clock pin. For an
input the chip's path may take up to the larger figure from that edge to
our pin. For an output the larger figure is what the chip's path needs from
our pin to its capturing register, setup included. The smaller figure is
the hold side. Every port is timed with an ``sg13g2_buf_4`` driver and a
20 fF load, clocks included.

==============================================  ==========  ============  ============
Ports                                           Clock       func (ns)     shift (ns)
==============================================  ==========  ============  ============
load_valid, load_data, load_ready               clk         0.0 to 4.6    0.0 to 4.6
out_ready, out_valid, out_data                  clk         0.0 to 3.4    0.0 to 3.4
ring_in_valid, ring_in_data, ring_in_ready      ring_clk    0.0 to 18.0   0.0 to 18.0
ring_out_valid, ring_out_data                   ring_clk    0.0 to 18.0   0.0 to 18.0
scan_in[3:0], scan_out[3:0]                     clk         0.0 to 4.255  0.0 to 20.0
scan_in[4], scan_out[4]                         ring_clk    0.0 to 20.0   0.0 to 20.0
rst_n, ring_rst_n                               none        at most 8.51  at most 8.51
scan_en, scan_mode                              none        held at 0     held at 1
==============================================  ==========  ============  ============

The budgets are those of the block's constraints
(``flow/constraints/clutter_gen.sdc``). The load port allows 4.6 ns
because the scenario processor sits far away, and the output port 3.4 ns
because the combiner is adjacent to the east edge. In the ``shift`` mode
the load and output ports keep their ``func`` budgets. A scan port gets
half a period of its clock in either mode. The resets are bounded to
8.51 ns from the pin to every register they reach, with no hold check,
because the synchronizers time their release. The sign-off run of
runs/2026-12-24-port-registers meets every budget, with worst setup slack
+0.087 ns (``func``) and +0.509 ns (``shift``) at slow and hold slack
+0.060 ns at fast in both modes.

Resets
------

The two resets are independent. Each is asserted asynchronously and
released through a two-flop synchronizer in the top, and again in each
tile.

============  ========  ========================  ===============================================
Reset         Domain    Held low for at least     After release
============  ========  ========================  ===============================================
rst_n         clk       160 ns (19 clk periods)   the 11th or 12th ``clk`` edge after ``rst_n``
                                                  rises is the first that can take a word
ring_rst_n    ring_clk  160 ns (4 ring_clk        the 7th or 8th ``ring_clk`` edge after
                        periods)                  ``ring_rst_n`` rises is the first that can
                                                  take a byte
============  ========  ========================  ===============================================

The minimum length is derived in *Specification of the clutter generator*,
section Resets. It lets the other domain's synchronizer see the reset with
one period to spare, so both clocks must run while a reset is held. The
ready counts are those that the top testbench checks after every reset,
and its runs pass in the bench check of the sign-off run of
runs/2026-12-24-port-registers.

The resets may be asserted and released in any order, alone or together.
At power-up both are held low for at least 160 ns with both clocks running.

After ``rst_n`` rises, the source holds ``load_valid`` low for at least one
``clk`` cycle before its next command (a cycle before ``load_ready`` rises
counts), because the loader drops the words of a burst that the reset cut
until it sees that idle cycle. The scene memories keep their contents
through a core reset, but the dwell header returns to zero, so a header
must be loaded again before the next run command. A load burst that a core
reset cuts, of any op, must be sent again whole from its command word.

After ``ring_rst_n`` is released, SHIFT reads 6 again. A frame cut by the
reset is dropped whole and must be sent again.

After either reset the block moves SHIFT from the ring domain to the core
by itself, and a run command waits until that has happened. STATUS bit 3
shows when it has. ``scan_mode`` must be low in functional operation,
because it bypasses the reset synchronizers.

Scan
----

Every flop is a scan flop. Chain ``n`` runs from ``scan_in[n]`` through
chain ``n`` of tiles 0 to 3 and then through the top's own registers of its
clock to ``scan_out[n]``, and no chain changes clock.

=====  ========  ===============  ==========  ===============  ===========
Chain  Clock     Ports            Each tile   Top's own flops  Total flops
=====  ========  ===============  ==========  ===============  ===========
0      clk       scan_in[0],      436         775              2,519
                 scan_out[0]
1      clk       scan_in[1],      437         775              2,523
                 scan_out[1]
2      clk       scan_in[2],      436         775              2,519
                 scan_out[2]
3      clk       scan_in[3],      436         774              2,518
                 scan_out[3]
4      ring_clk  scan_in[4],      35          63               203
                 scan_out[4]
=====  ========  ===============  ==========  ===============  ===========

The tile and total lengths are those that ``make scan-sim`` shifted through
the routed netlists of runs/2026-12-24-port-registers with no mismatch. The top's
own counts come from the top's placement report of the same pass.

To shift, both clocks run at 40 ns with ``scan_en`` and ``scan_mode``
high. ``scan_mode`` bypasses the reset synchronizers, so the tester drives
both resets directly. Loading the longest chain takes 2,523 cycles, about
101 us. The clock gates take their test enable from ``scan_en``, so gated
flops shift too.

Power
-----

The top's grid has Metal1 rails under the rows, TopMetal1 straps running
north to south across the whole die and TopMetal2 straps running east to
west across it. Metal5 straps lie only over the SRAMs, where they join the
SRAM supply pins on Metal4 to TopMetal1. The tiles take their supply from
TopMetal1 through their own Metal5 pins.

===  =========  ==========  =========  ========  ============  =====  ========  ===========
Net  Layer      Direction   Positions  First     Pitch         Width  Longest   Pins at
===  =========  ==========  =========  ========  ============  =====  ========  ===========
VDD  Metal5     horizontal  26         21.38     3.04 or more  2.00   775.96    none
VDD  TopMetal2  horizontal  28         14.98     75.60         2.20   2376.96   east west
VDD  TopMetal1  vertical    32         18.88     75.61         2.20   2101.68   north south
VSS  Metal5     horizontal  29         8.78      3.04 or more  2.00   771.70    none
VSS  TopMetal2  horizontal  28         7.78      75.60         2.20   2376.96   east west
VSS  TopMetal1  vertical    32         11.68     75.61         2.20   2101.68   north south
===  =========  ==========  =========  ========  ============  =====  ========  ===========

Positions and lengths are in um, and a position is a strap centre from the
south edge (horizontal straps) or the west edge (vertical straps). The
table was generated by ``scripts/integration_tables.tcl`` on the top's
database of runs/2026-12-25-release-1.1. The Metal5 straps sit at 25.2 um
within each SRAM, and their positions interleave between the SRAMs.

Every TopMetal2 strap is a supply pin along its whole length, and the
TopMetal1 straps have pin shapes where they meet the north and south
edges. TopMetal2 is the kit's top metal, so the chip grid cannot reach the
macro from above. It joins the TopMetal2 straps at the west and east
edges, at the heights in the table, and it can also join the TopMetal1
straps at the north and south edges. The chip must run no other supply or
signal over the macro on either layer.

The block's static drop budget is 3% per rail from its TopMetal2 pins,
1.0% in each tile and 2.0% in the top. ``make own-checks`` on the closure
pass adds the sign-off figures of both levels to 0.403% (tile 0.246%, top
0.158%). Sign-off holds all 84 TopMetal2 pin shapes of each net at the
ideal supply, so the drop along the TopMetal2 straps from their edge pins
to the middle of the die is not in that figure and belongs to the chip's
share. The sign-off run of the closure pass estimates 146.0 mW at
typ_1p20V_25C on the workload bench run, about 122 mA at 1.2 V. That
figure leaves out glitch power and counts each tile with the 27.43 mW of
its own bench run.

Keep-outs
---------

The block uses every layer from Metal1 to TopMetal2 over its whole area.
Signals route on Metal2 to Metal5, the rails are on Metal1, and the grid
takes Metal5 over the SRAMs and TopMetal1 and TopMetal2 everywhere. The
chip must therefore place no cells and route nothing over the macro, and
its signal wires reach the pins from outside the west and east edges on
Metal3. In the top's database the core starts 7.68 um inside the west and
east edges and 3.78 um inside the south and north edges.

The top's database keeps no placement blockages or routing obstructions
after the closure pass (the band regions that fence placement are removed once
the cells are placed). The obstructions are in the LEF, which
``make handoff`` writes with an obstruction over the whole die on each
layer from Metal1 to TopMetal2. The tile's abstract, written by the same
command, obstructs Metal1 to Metal5 up to 1074.52 um of its 1081.08 um
height, which matters only inside the top.

What the chip provides
----------------------

* ``clk`` at 8.51 ns from the root shared with the target-echo generator,
  balanced as above, and ``ring_clk`` at 40 ns.
* Supply on every TopMetal2 strap pin at the west and east edges.
* A load source that holds its word and ``load_valid`` until the transfer,
  and that follows the reset rules above.
* A combiner that takes ``out_data`` with ``out_ready``. With ``out_ready``
  high a run gives one word every 16 cycles (16.00 cycles in the workload
  bench run of the port-register pass's sign-off). With ``out_ready`` low the sweep
  stops at a ring boundary and no word is lost, but the rate drops.
* A ring master that sends frames only while ``ring_in_ready`` is high,
  leaves at least one idle cycle between frames, and takes
  ``ring_out_data`` in every ``ring_clk`` cycle in which ``ring_out_valid`` is
  high. The ring has no back-pressure on its return.
* A test controller for ``scan_en``, ``scan_mode``, ``scan_in[4:0]`` and
  ``scan_out[4:0]``, with ``scan_en`` and ``scan_mode`` low in functional
  use.

Limitations and open items
--------------------------

The port-register pass (runs/2026-12-24-port-registers) passes sign-off
at both levels and every check of the project's own, and
``signoff/pending`` is empty. The limits that remain:

* Neighbour hold at fast rests on the tile's port registers lying within
  34 ps of their tile's mean (50 ps allowed); it is 0.624 ns or more
  between tiles and 0.228 ns from tile 3 to the top.
* The SRAM clock leads span 0.251 to 0.337 ns against 0.30 +- 0.05 ns, so
  ``u_gain3`` has 1 ps of the lead's tolerance left.
* The clock figures at the fast corner rest on the tile's views, because
  the flat clock check runs at the slow corner only.
* Sign-off's DRC checks the tiles and the SRAMs as black boxes (the tile
  passes DRC in its own sign-off run).
* The equivalence and RTL comparisons of sign-off compare with
  ``scan_en`` and ``scan_mode`` low only, and scan shift is covered by
  ``make scan-sim`` alone.
