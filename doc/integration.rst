=============================
Jarvis-GLRT integration notes
=============================

Jarvis-GLRT is the adaptive Doppler detector of the radar processor, delivered
as one flat hardened block, ``jarvis_glrt``, in IHP SG13G2. It contains two
detector lanes and twelve 512x32 SRAM macros, six along each long edge, and it
sits in a 4.5:1 strip between the pulse compressor to the south and the plot
extractor to the north. Samples come in at the south edge, detection words
leave at the north edge, the register port is on the west edge and the test
pins are on the east edge. The ports and their protocols are specified in the
interface document, and the function, floorplan and long-life grade in the
specification.

These notes give what the chip must provide around the block. Every layout
figure comes from run K, the frozen layout of commit 62a2496, unless a section
names another run or command.

Outline and pins
================

The die is 4941.60 x 1111.32 um, with the core of 4932.96 x 1096.20 um at
(4.32, 7.56) um. The LEF abstract is of class BLOCK with its origin at the lower
left corner of the die. The block is placed as drawn (orientation N), so that
the stream pins face the pulse compressor.

``flow/pins.tcl`` sorts the ports into four interfaces by name and gives each
interface its own stretch of one edge. The stream and detection pins stay
within the middle gaps of the two macro rows, and the register and test pins
stay between the macro rows. Only ``clk`` has a fixed place, the middle of the
south edge under the clock trunk. The other positions were chosen by the pin
placer inside those stretches, and the LEF abstract gives each one.

.. list-table:: Signal pins of run K
   :header-rows: 1
   :widths: 14 40 8 10 8 20

   * - interface
     - ports
     - pins
     - layer
     - edge
     - stretch (um)
   * - sample stream
     - ``clk``, ``rst_n``, ``smp_valid``, ``smp_first``, ``smp_last``,
       ``smp_data[63:0]``, ``smp_ready``
     - 70
     - Metal2
     - south
     - x 2471.04 to 2663.52
   * - detections
     - ``det_valid``, ``det_data[39:0]``, ``det_ready``
     - 42
     - Metal2
     - north
     - x 2593.44 to 2659.68
   * - register port
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``
     - 77
     - Metal3
     - west
     - y 209.58 to 901.74
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - Metal3
     - east
     - y 209.58 to 901.74

The counts agree with the pin table of the specification (Floorplan and
clocking, Placement). We checked them against the PINS section of run K's
routed DEF, which holds these 223 signal pins and the two supply pins, every
signal pin on the stated edge and layer. A pin is 0.20 um wide and 0.72 um deep
on Metal2, and 0.72 by 0.20 um on Metal3, and it touches the die edge. ``clk``
is at x = 2471.04 um. The block never reads ``reg_wdata[31:16]``, because no
register field is wider than 16 bits.

Supplies
========

The block has one supply, ``VDD`` at 1.2 V, and one ground, ``VSS``. Their pins
are vertical TopMetal1 straps, 2.2 um wide, that run the full height of the core
(y = 7.34 um to 1103.98 um).
Inside, the grid has Metal1 rails and horizontal Metal5 straps, and a Metal5
grid over each macro.

.. list-table:: TopMetal1 supply straps
   :header-rows: 1

   * - net
     - straps
     - first centre
     - pitch
     - last centre
   * - ``VSS``
     - 66
     - x = 17.92 um
     - 75.6 um
     - x = 4931.92 um
   * - ``VDD``
     - 65
     - x = 55.72 um
     - 75.6 um
     - x = 4894.12 um

Chip straps
-----------

The chip must run horizontal TopMetal2 straps of both nets across the whole
block, each net at a pitch of 75.6 um, with the two nets half a pitch apart.
Every crossing with a TopMetal1 strap of the same net needs a via stack. The
static drop analysis of the block fed the grid at exactly these crossings,
which ``scripts/power_sources.py`` finds in the routed DEF and writes to
``signoff/power_sources.toml``. The analysis takes every feed point as an ideal
source, so the resistance of the TopMetal2 straps themselves belongs to the
chip.

.. list-table:: TopMetal2 straps and feed points, die coordinates
   :header-rows: 1

   * - net
     - strap centres
     - straps
     - feed points
   * - ``VDD``
     - y = 37.8 um + n x 75.6 um, n = 0 to 14
     - 15
     - 975
   * - ``VSS``
     - y = 75.6 um + n x 75.6 um, n = 0 to 13
     - 14
     - 924

Drop budget
-----------

The specification's static drop limit is 3% a rail, 36 mV at 1.2 V. In a
hierarchy the drops of the levels add, so the limit is shared between the chip
and the block. In run K the block's own share, from the feed points to the
cells, was 0.84 mV on ``VDD`` and 0.86 mV on ``VSS``, 0.07% on each rail (the
sign-off's ``ir`` check, with 105.5 mW from the testbench workload at the
typical corner). That leaves the chip 2.93% of each rail, 35.1 mV, for its own
drop from the supply to the feed points.

The block's share holds only for the feed points above. A chip grid with
another pitch or offset moves them, and then the block's analysis must be run
again on the new points before the chip counts on 35.1 mV. For example, straps
every 151.2 um would feed the block at about half the points.

Over the block
==============

The block uses every layer from Metal1 to TopMetal1, and its LEF abstract
blocks all of them over the whole outline. The chip must route nothing on
TopMetal1 or below over the block, its own supply straps included, and reaches
the signal pins from outside the outline. TopMetal2 belongs to the chip, which
runs its supply straps there (see `Chip straps`_).

The GDS of run K has no metal fill, and the kit's density rules were not run
on it. The density of the block's area is therefore still open at chip level.

Clocks and resets
=================

``clk`` enters at the middle of the south edge and ``reg_clk`` on the west
edge. Both clock trees are inside the block, and the timing views give the
latency from each clock pin to the registers. The two clocks are asynchronous
to each other. The chip's clock skew between this block and the stream and
register masters must stay inside the port budgets of the specification.

Each reset must be held for at least 80 ns with both clocks running, as the
specification derives. The reset pins may be asserted asynchronously, and are
released inside the block through synchronizers.

Test
====

``test_mode`` high selects shift: it bypasses the reset synchronizers, and
``scan_en`` then shifts the 16 chains from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 14 run on ``clk`` and chain 15 on ``reg_clk``, both at 40 ns. In
functional use ``test_mode`` and ``scan_en`` must be tied low.

Hand-off views
==============

``make views`` writes the views of the routed block into ``build/views``: the
GDS, the LEF abstract, a Liberty timing model for each corner (the slow one
with the long-life grade in force), the netlist, the parasitics as SPEF and
the constraints. The slow corner's Liberty is the one to time the chip with
under the long-life grade.
