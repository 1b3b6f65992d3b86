.. ============================================================================
.. integration.rst : Guarana-NSD integration notes for the chip
.. ============================================================================

==================================
Guarana-NSD integration notes
==================================

1. Design
=========

Guarana-NSD is the navigation symbol synchronizer and deinterleaver of the
receiver. It is one flat hard block in sky130hd with eight SRAM macros of
the sky130 kit, clocked at 81.84 MHz on ``clk`` and 50 MHz on ``hclk``, with
AHB-Lite for configuration. The flow's final stage (``make final``) writes
its GDS, netlist, DEF, SPEF and SDC. The protocols are given in the design
specification, section 3, and the ports and registers in the interface
specification.

The chip must keep four rules of the block. Every fifth met4 track across
the block is left to the chip, the clock trunks inside the block stay on
met4 and met5, other nets of the block stay on met1 to met4, and every cell
with five or more signal pins keeps one free site on each side. Section 10
gives the scripts that check these rules on the chip's own database.

The block is not signed off. Release 1.1 passes the sign-off command, but
two of the block's own checks fail on it (clock skew and insertion delay
at ss, trunk layers) and the reserved-track rule is missed (section 3).
Its figures are given in section 11.

2. Outline and pins
===================

2.1 Outline
-----------

The outline is a 1.5:1 rectangle. Its sizes are given in this table.

=========  ========================================  ==============
Outline    Size (um)                                 Area (um2)
=========  ========================================  ==============
Die        2,925.36 x 1,950.24                       5,705,154
Core       (11.04, 10.88) to (2,914.56, 1,939.36)    5,599,380
=========  ========================================  ==============

The tables of this section are printed by ``scripts/pin_table.tcl`` (``make
pin-table``, or ``make pin-table DB=FILE.odb`` for another database). They
were printed from the final database of signoff_17, which release_06
rebuilt byte for byte. They must be printed again after every change of
the floorplan.

2.2 Macros
----------

The SRAMs stand in a north and a south row, turned by 90 degrees. Each
row is held off the core edge by a routing band for the macro pins that
face the edge, 32.11 um wide on the south and 33.47 um on the north. The
positions are given in this table.

====================================  ==================================  ======  ==================  ==================
Instance                              Master                              Orient  x (um)              y (um)
====================================  ==================================  ======  ==================  ==================
``g_lane[1].u_lane/u_ctx_hi/u_ram``   sky130_sram_1kbyte_1rw1r_32x256_8   MXR90    125.70 to  523.20    42.99 to  522.77
``g_lane[0].u_lane/u_ctx_hi/u_ram``   sky130_sram_1kbyte_1rw1r_32x256_8   R270     125.70 to  523.20  1426.11 to 1905.89
``g_lane[1].u_lane/u_ctx_lo/u_ram``   sky130_sram_1kbyte_1rw1r_32x256_8   R90      663.90 to 1061.40    42.99 to  522.77
``g_lane[0].u_lane/u_ctx_lo/u_ram``   sky130_sram_1kbyte_1rw1r_32x256_8   MYR90    663.90 to 1061.40  1426.11 to 1905.89
``u_deint/u_bank_2/u_ram``            sky130_sram_2kbyte_1rw1r_32x512_8   MXR90   1827.69 to 2244.23    42.99 to  726.09
``u_deint/u_bank_0/u_ram``            sky130_sram_2kbyte_1rw1r_32x512_8   R270    1827.69 to 2244.23  1222.79 to 1905.89
``u_deint/u_bank_3/u_ram``            sky130_sram_2kbyte_1rw1r_32x512_8   R90     2384.29 to 2800.83    42.99 to  726.09
``u_deint/u_bank_1/u_ram``            sky130_sram_2kbyte_1rw1r_32x512_8   MYR90   2384.29 to 2800.83  1222.79 to 1905.89
====================================  ==================================  ======  ==================  ==================

2.3 Signal pins
---------------

The block has 216 signal pins. They use met3 on the west and east edges
(1.00 x 0.30 um) and met2 on the north and south edges (0.28 x 1.00 um).
Positions are pin centres along the edge, from the die origin. Bus bits
rise with the position, from the bit given in the last column. The pins
are listed in this table.

======  =====  =====================  ======  ====  ==========  ==========  =========
Side    Layer  Port                   Dir     Pins  From (um)   To (um)     First bit
======  =====  =====================  ======  ====  ==========  ==========  =========
west    met3   ``dump_valid``         input      1      850.34      850.34         --
west    met3   ``dump_ready``         output     1      853.74      853.74         --
west    met3   ``dump_data[71:0]``    input     72      857.14     1098.54          0
north   met2   ``ahb_hsel``           input      1     1248.21     1248.21         --
north   met2   ``ahb_haddr[11:0]``    input     12     1252.35     1297.89          0
north   met2   ``ahb_htrans[1:0]``    input      2     1302.03     1306.17          0
north   met2   ``ahb_hwrite``         input      1     1310.31     1310.31         --
north   met2   ``ahb_hsize[2:0]``     input      3     1314.45     1322.73          0
north   met2   ``ahb_hburst[2:0]``    input      3     1326.87     1335.15          0
north   met2   ``ahb_hprot[3:0]``     input      4     1339.29     1351.71          0
north   met2   ``ahb_hready``         input      1     1355.85     1355.85         --
north   met2   ``ahb_hwdata[31:0]``   input     32     1359.99     1488.33          0
north   met2   ``hresetn``            input      1     1492.47     1492.47         --
north   met2   ``hclk``               input      1     1496.61     1496.61         --
north   met2   ``irq``                output     1     1500.75     1500.75         --
north   met2   ``ahb_hrdata[31:0]``   output    32     1504.89     1633.23          0
north   met2   ``ahb_hreadyout``      output     1     1637.37     1637.37         --
north   met2   ``ahb_hresp``          output     1     1641.51     1641.51         --
east    met3   ``sym_valid``          output     1      923.78      923.78         --
east    met3   ``sym_ready``          input      1      927.86      927.86         --
east    met3   ``sym_data[7:0]``      output     8      931.94      960.50          0
east    met3   ``sym_channel[4:0]``   output     5      964.58      980.90          0
east    met3   ``sym_first``          output     1      984.98      984.98         --
east    met3   ``sym_last``           output     1      989.06      989.06         --
east    met3   ``dec_valid``          input      1      993.14      993.14         --
east    met3   ``dec_ready``          output     1      997.22      997.22         --
east    met3   ``dec_bit``            input      1     1001.30     1001.30         --
east    met3   ``dec_channel[4:0]``   input      5     1005.38     1021.70          0
east    met3   ``dec_last``           input      1     1025.78     1025.78         --
south   met2   ``scan_in[7:0]``       input      8     1388.05     1429.91          0
south   met2   ``scan_en``            input      1     1435.89     1435.89         --
south   met2   ``rst_n``              input      1     1441.87     1441.87         --
south   met2   ``clk``                input      1     1447.85     1447.85         --
south   met2   ``test_mode``          input      1     1453.83     1453.83         --
south   met2   ``scan_out[7:0]``      output     8     1459.81     1501.67          0
======  =====  =====================  ======  ====  ==========  ==========  =========

2.4 Supply pins
---------------

The supply pins are the block's met4 and met5 straps, which reach the die
edges. The strap ends on each edge are counted in this table.

======  =====  =====  ===========
Side    Layer  Net    Strap ends
======  =====  =====  ===========
west    met5   VDD             69
west    met5   VSS             69
north   met4   VDD             45
north   met4   VSS             46
east    met5   VDD             69
east    met5   VSS             69
south   met4   VDD             45
south   met4   VSS             46
======  =====  =====  ===========

3. Reserved met4 tracks
=======================

Met4 tracks lie at x = 0.46 + 0.92 i um from the block's west edge, and
the tracks with i mod 5 = 0 belong to the chip. These are the 636 tracks at
x = 0.46 + 4.6 k um (k = 0 to 635). The flow blocks each of them with a
met4 blockage of the minimum wire width (0.30 um), centred on the track,
from the south to the north die edge. Where an SRAM stands the track is not
reserved, because the kit's SRAM abstracts obstruct met4 over each whole
macro. The north and south macro rows stand over the same x ranges, so they
cut 352 of the 636 tracks, each of them twice, and only 284 tracks cross
the block free. That leaves 1,340 open spans (636 + 2 x 352). The
requirement that every fifth met4 track is reserved across the block is
therefore not met, and the block lists it as an open item.
The block's met4 straps lie midway between reserved tracks, and its met4
signal wires use the other tracks.

The chip may route vertical met4 wires of 0.30 um on these tracks, centred
on them, within the open spans. Such a wire has the size and place of the
blockage that the block's router worked around. The chip must place no via
on a reserved track inside the outline, because met3 and met5 there are the
block's. A wider wire, or a wire over an SRAM, needs its own check against
the block's GDS.

On the final database of signoff_17 the track check found no met4 wire
or via of the block on a reserved track within the open spans. It
examined 12,902 signal, 9,818 clock and 55,597 supply met4 shapes, and
found the flow's blockage on all 636 tracks.

4. Supply
=========

The grid has met1 rails (0.48 um) under the cell rows, met4 vertical straps
and met5 horizontal straps, all 1.6 um wide. Met4 straps come in VDD and
VSS pairs on a 27.6 um pitch, and met5 straps in pairs on a 27.2 um pitch,
with one more pair over the supply bars of each SRAM row. Each SRAM's met4
supply pins connect to the met5 straps, and a 2 um halo is kept around it.

The grid is fed only at the block boundary. The chip connects its supply to
the ends of the met5 straps on the west and east edges and of the met4
straps on the north and south edges (section 2.4). The sign-off power
configuration takes these strap ends as the sources of the static IR-drop
analysis, 228 on VDD and 230 on VSS, so a chip grid that reaches fewer of
them does not match the block's figure.

The block takes 3% of the supply per rail (54 mV at 1.80 V) as its share
of the chip's static IR-drop budget, measured from its boundary to any cell
with each SRAM taken at 8 mW. Drops of the levels add, so the chip's grid
must bring the supply to the block's boundary within the rest of the chip
budget.

The static IR drop in this table was measured by the sign-off run
signoff_17 with these feed points. The power figures come from the block's
own power check on the final netlist of the same design with its SPEF.

===================================  ==============================================
Figure                               Value
===================================  ==============================================
Static IR drop, worst rail           0.66% (VDD, 11.8 mV), limit 3% (54 mV)
Standard cells, full load, typical   39.72 mW
Standard cells, idle, typical        4.05 mW, 10.20% of full load (limit 15%)
SRAMs, typical (kit Liberty)         30.75 mW in all
===================================  ==============================================

5. Clocks
=========

``clk`` enters on the south edge at x = 1,447.85 um and ``hclk`` on the
north edge at x = 1,496.61 um, both on met2. ``clk`` runs at 12.219 ns
(81.84 MHz) and ``hclk`` at 20 ns (50 MHz) in mode func, and both at 40 ns
in mode shift. The two clocks are asynchronous. Every crossing between them
is inside the block, so the chip needs no relation between them.

Each clock pin drives one ``sky130_fd_sc_hd__clkbuf_16`` beside the pin,
the first buffer of the block's clock trunk. The clock arrival at the
block's sinks, from the clock pin, is given in this table for each corner,
in ns. Sinks are the register clock pins and, for ``clk``, the 16 SRAM
clock pins. The figures were measured by the block's clock check on the
final database of signoff_17 with that run's sign-off parasitics, and
were the same in modes func and shift.

======  ==============  ======  ========  ========  =====  ==========================
Clock   Corner          Sinks   Earliest  Latest    Skew   Limit (skew, latest)
======  ==============  ======  ========  ========  =====  ==========================
clk     ss_100C_1v60    14,747  3.128     4.123     0.996  0.6, 3.5 (both missed)
clk     tt_025C_1v80    14,747  1.695     2.230     0.535  0.6, 3.5
clk     ff_n40C_1v95    14,747  1.110     1.459     0.349  0.6, 3.5
hclk    ss_100C_1v60       109  1.867     2.179     0.311  not set
hclk    tt_025C_1v80       109  1.021     1.183     0.162  not set
hclk    ff_n40C_1v95       109  0.685     0.786     0.101  not set
======  ==============  ======  ========  ========  =====  ==========================

The ``clk`` tree meets its limits at ff_n40C_1v95 and tt_025C_1v80 and
misses both at ss_100C_1v60. Parts of its trunk nets are routed on met1 to
met3 (section 11), so these figures are expected to change when the block
is routed again. Two registers that were close to missing setup, lane 0's
``slot_confirm`` and ``slot_cfg[3]``, take their clock through one more
cell (clkdlybuf4s25_2) after their leaf buffer; ``slot_confirm`` is the
latest sink at every corner. The earliest is ``u_core_regs/response_valid``
at ss and ``u_handshake/host_read_data[23]`` at tt and ff.

The latest arrival is the insertion delay that the chip balances against its
other sinks. The SRAM clock pins are timed with the kit's typical-only
model, so their figures are estimates.

6. Resets
=========

``rst_n`` resets the core domain. It is asserted asynchronously and
released through a two-stage synchronizer on ``clk``. ``hresetn`` resets
the AHB domain. It is asserted asynchronously, must be released
synchronously to ``hclk`` as AMBA requires, and is used directly. Both are
active low. Each must be held low for at least 60 ns with both clocks
running, which covers both synchronizers and one turn of the register
handshake.

The resets may be asserted and released in any order, alone or together.
A reset of one domain leaves the other running. The effect of each is
given in this table.

===========  ==============================================================
Reset        Effect
===========  ==============================================================
``rst_n``    Clears configuration, channel enables, queues, status, CRC
             state and interrupts. SRAM contents are kept. ``dump_ready``,
             ``dec_ready`` and ``sym_valid`` are low while it is asserted.
             An AHB access gets an ERROR response until two ``hclk`` rising
             edges after its release.
``hresetn``  Clears the AHB slave, the request flag of the handshake and
             ``irq``. Configuration and status are kept.
===========  ==============================================================

Configuration is lost on ``rst_n``, so software configures the channels
again after every core reset. In mode shift ``test_mode`` bypasses the
synchronizer and ``rst_n`` reaches the core registers directly, so it must
be held high throughout.

7. Port budgets
===============

Input delays are the time that the chip may take from its clock edge to the
block's input pin. Output delays are the time that the chip needs from the
block's output pin to its capturing edge. Both are relative to the mean
clock arrival at the block's registers, so the block's insertion delay is
not charged to them. Minimum delays are 0 ns, inputs are driven by
``sky130_fd_sc_hd__buf_4`` and outputs see 10 fF. The budgets of each mode
are given in this table, in ns.

=========================================================================  =====  ========  =========  ========  =========
Ports                                                                      Clock  func in   func out   shift in  shift out
=========================================================================  =====  ========  =========  ========  =========
``dump_valid``, ``dump_data``                                              clk    4.9                  6.1
``dump_ready``                                                             clk              5.5                  5.5
``sym_ready``                                                              clk    6.1                  6.1
``sym_valid``, ``sym_data``, ``sym_channel``, ``sym_first``, ``sym_last``  clk              5.5                  5.5
``dec_valid``, ``dec_bit``, ``dec_channel``, ``dec_last``                  clk    6.1                  6.1
``dec_ready``                                                              clk              5.5                  5.5
AHB inputs and ``hresetn``                                                 hclk   10.0                 10.0
``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``                  hclk             9.0                  9.0
``scan_in[6:0]``, ``scan_out[6:0]``                                        clk    10.0      10.0       10.0      10.0
``scan_in[7]``, ``scan_out[7]``                                            hclk   10.0      10.0       10.0      10.0
=========================================================================  =====  ========  =========  ========  =========

``rst_n`` has no clock. Its paths to the synchronizer, and in mode shift
to the core registers, are held to 12.219 ns. ``scan_en`` and
``test_mode`` are constants of each mode (0 and 0 in func, 1 and 1 in
shift) and are not timed, so the chip must settle them before the first
clock edge of a mode. The sign-off port check takes the func budgets of
this table for the functional ports, and holds the scan ports in func, and
every port in shift, to 4.9 ns input and 5.5 ns output.

8. Scan
=======

Scan is full. The 14,840 flops are stitched by placement into eight
chains, seven on ``clk`` and one on ``hclk``. Each chain runs from
``scan_in[i]`` to ``scan_out[i]``, with one port buffer on each of the 16
scan pins. The chain lengths are given in this table. They were traced in
the final netlist of signoff_17 by the scan flush check, which
then shifted a pattern through every chain with no bit lost. The repair
stage may end a ``clk`` chain on another flop nearer its pins (section 9
of the specification), which changes chain lengths by a few flops.

=====  =====  =====
Chain  Clock  Flops
=====  =====  =====
0      clk    2,104
1      clk    2,104
2      clk    2,105
3      clk    2,104
4      clk    2,105
5      clk    2,104
6      clk    2,105
7      hclk   109
=====  =====  =====

The chains are shifted as follows.

1. Hold ``rst_n`` and ``hresetn`` high, and set ``test_mode`` and
   ``scan_en`` to 1. This opens every clock gate.
2. Run ``clk`` and ``hclk`` at 40 ns or slower. They need no phase
   relation, since no chain crosses between them.
3. Drive ``scan_in[i]`` before each rising edge of the chain's clock and
   sample ``scan_out[i]`` at the falling edge after it. A bit driven before
   rising edge k + 1 appears at ``scan_out[i]`` after edge k + L, where L
   is the chain length, so the longest chain takes 2,105 edges (84.20 us)
   to load.

Only the shift is timed. A capture cycle, with ``test_mode`` high and
``scan_en`` low, is in neither mode of the SDC.

9. SRAM macros and views
========================

The block uses two macros of the sky130 SRAM kit, four instances each. The
chip takes their views from the kit in ``$PDK_ROOT``. They are listed in
this table.

===================================  =========  ===================================
Macro                                Instances  Use
===================================  =========  ===================================
sky130_sram_1kbyte_1rw1r_32x256_8    4          channel contexts, two per lane
sky130_sram_2kbyte_1rw1r_32x512_8    4          deinterleaver banks
===================================  =========  ===================================

The chip needs these views of both macros.

=========  ===============================  ===============================================
View       Kit folder                       Use and note
=========  ===============================  ===============================================
GDS        ``gds/``                         stream-out, merged into the block's GDS by
                                            the flow
LEF        ``lef/``                         placement and routing, with an antenna gate
                                            area of 0.06 um2 that the flow adds to every
                                            input pin
Liberty    ``lib/``                         timing at the typical corner only (TT, 1.8 V,
                                            25 C), without the kit's 0.04 ns pin slew
                                            limit, which the flow removes in favour of
                                            the design limit of 1.5 ns
SPICE      ``spice/``                       LVS
Verilog    ``verilog/``                     simulation of the netlist
=========  ===============================  ===============================================

The block times the macros at every corner with the typical model and twice
the standard derate (0.90 early, 1.10 late), so every macro path figure is
an estimate. Power and IR drop take 8 mW per macro.

10. Rule checks
===============

10.1 Checks
-----------

Three scripts check the rules of section 1 on a database or DEF. They are
the same scripts that the block's own sign-off runs. The checks are given
in this table.

=======  ================================================  ==========================================
Check    Measured                                          Pass
=======  ================================================  ==========================================
tracks   met4 wires and vias of the block's nets, and      no shape on a reserved track within an
         supply straps, that overlap a reserved track's    open span, every track on the met4 grid,
         0.30 um wire within its open spans                and on the block's own database a
                                                           blockage on every track
layers   every routed shape of the trunk nets and of the   trunk nets routed on met4 and met5, and
         block's other nets                                below met4 only within 2.0 um of a pin
                                                           of their net, and other nets on met1 to
                                                           met4
padding  the site on each side of every placed cell of a   every such site empty or holding fill or
         master that the flow pads                         decap
=======  ================================================  ==========================================

Trunk nets are the nets on any pin of a trunk cell (``clock_trunk_*``).
These are the nets of the clock pins and of the root gates that feed the
trunk buffers, and every net that the trunk buffers and delay cells drive,
up to the enable gates and the ``clock_leaf_*`` buffers. On signoff_17's
final database the block has 732 of them, on 2 clock ports, 27 root gates,
412 trunk buffers and 283 delay cells. The 2.0 um allowance is the via stack from met4 down to
a cell or macro pin, and a trunk wire below met4 beyond it fails. The layer
check fails when it finds no trunk net, as on a chip database where the
block's prefix was left out of the trunk cell pattern.

10.2 Commands
-------------

``scripts/check_rules.sh`` runs the checks in turn and ends with one line,
``CHECK rules PASS`` or ``CHECK rules FAIL`` with each failed check's
reason, and exits non-zero on a failure. Without options it checks the
block's final database. Its options are given in this table.

=============================  ==============================================================
Option                         Meaning
=============================  ==============================================================
``--db FILE.odb``              OpenROAD database
``--def FILE.def``             DEF, read with the ``--lef`` files
``--lef FILE``                 LEF file, technology LEF first, repeated for each file (the
                               flow's sky130hd LEFs and the kit's SRAM LEFs by default)
``--checks LIST``              comma-separated subset of tracks, layers, padding
``--scope GLOB``               instance names of the block's cells in a chip database
``--outline "X0 Y0 X1 Y1"``    block outline in um in the chip, needed with ``--scope``
                               by the track check
``--trunk-cells GLOB``         trunk cells, ``clock_trunk_*`` by default
``--trunk-nets GLOB``          further trunk nets by name
``--hooks DIR``                folder of the flow's ``padding.tcl``
=============================  ==============================================================

On a chip database with the block instantiated as ``u_nsd`` the command
is::

    scripts/check_rules.sh --db chip.odb --scope 'u_nsd/*' \
      --outline '100.0 200.0 3025.36 2150.24' --trunk-cells 'u_nsd/clock_trunk_*'

The make target ``check-rules`` takes the same settings as variables
(``DB``, ``DEF``, ``LEF``, ``SCOPE``, ``OUTLINE``, ``TRUNK_CELLS``,
``TRUNK_NETS`` and ``CHECKS``), for example ``make check-rules DB=chip.odb
SCOPE='u_nsd/*' ...``. The targets ``check-tracks``, ``check-layers`` and
``check-padding`` run one check each on the block's final database.

10.3 Limits of the checks on a chip database
--------------------------------------------

With ``--scope``, a net is the block's only when all of its cell pins are,
so nets that cross the block's boundary are counted and reported but not
judged. The outline places the reserved tracks, so it must be given with the
block in orientation N or FS, whose x positions are the block's own. The
reserved tracks must then fall on the chip's met4 track grid, or the track
check stops with an error. The blockage criterion is judged only on the block's own database, because the
chip routes on these tracks and the flow's final DEF carries no blockages.
On the block, the DEF and the database give the same figures otherwise.

10.4 Bad inputs
---------------

Each check is seen to fail on a bad input. The targets are given in this
table, and each succeeds only when its check fails for the reason given.

=======================  ==============================================  ========================================
Target                   Bad input                                       Reason required
=======================  ==============================================  ========================================
``check-tracks-bad``     a signal, a clock and a supply met4 shape on    more met4 shapes on reserved tracks
                         three reserved tracks at the die centre         than on the final database
``check-layers-bad``     a signal wire on met5 and a ``clk`` trunk wire  more shapes outside met1 to met4 on
                         on met3, far from any pin                       other nets than on the final database
``check-padding-bad``    a cell moved against a padded neighbour         more padding sites taken by other cells
                                                                         than on the final database
``check-trunks-bad``     the layer check with a trunk cell pattern       no trunk net found
                         that matches nothing
=======================  ==============================================  ========================================

11. Release run release_06
==========================

Release 1.1 is run release_06. It ran the whole sign-off command with the
release bars in modes func and shift, on a clean checkout of commit
b83fae1 (the RTL of b321369, the flow of 78eab5a and the record of its
recording run signoff_17), on the design that ``make`` built from an empty
build folder, which is byte for byte signoff_17's. Its verdict was SIGNOFF
PASS with 30 groups passed. Two of the block's own checks fail (clock skew
and insertion delay at ss, trunk layers), and the reserved-track rule is
missed (section 3), each in the list of open items with its figure. The
main figures are given in this table.

===================================  ==============================================
Figure                               signoff_17 and release_06
===================================  ==============================================
Die area                             5,705,154 um2 (2,925.36 x 1,950.24 um)
Placed cells without taps and fill   81,863
Setup WNS, func, ss / tt / ff        +0.138 / 0.979 / 1.300 ns inside the block,
                                     +0.160 / 0.974 / 1.285 ns at the outputs
Setup WNS, shift, ss / tt / ff       9.207 / 10.631 / 11.242 ns
Hold WHS, func, ss / tt / ff         0.189 / 0.069 / 0.033 ns
Hold WHS, shift, ss / tt / ff        0.189 / 0.069 / 0.033 ns
Clock group (clock-pin slew at tt)   pass (16 of 16), 118.02 ps against 150 ps
Slew / capacitance pins              0 / 0 over the limit
Static IR drop, VDD / VSS            0.66% / 0.60% (limit 3%)
Idle power, standard cells, tt       10.20% of full load (limit 15%)
Router violations                    0 (sign-off routing group)
DRC (deck)                           pass (236 rules)
LVS                                  pass (11 of 11)
Antenna                              pass (no net)
Gate-level simulation                24 of 24 pass
===================================  ==============================================

The placed cells are 59,840 logic cells, 3,370 clock tree cells, 202 port
buffers, 6,304 repair buffers and 12,147 antenna diodes. The routed clock
skew and insertion delay are given in section 5. The setup, hold and IR
figures take the SRAMs from the kit's typical-only model (section 9), so
they are estimates.

The rule checks of section 10 gave these results on the final database of
signoff_17.

=======  ======  ====================================================
Check    Result  Figure
=======  ======  ====================================================
tracks   pass    no met4 wire or via on a reserved track, blockage on
                 all 636 tracks
layers   fail    2,564 trunk wires below met4 over 2.0 um from a pin
                 (worst 317.625 um)
padding  pass    no padding site taken
=======  ======  ====================================================
