First route to GDS
==================

The first run through global and detailed routing met timing at every stage
and reached a GDS in about two minutes from synthesis. Two things came out
of it: the router cannot keep a double-width rule on M5 to M7 of this kit,
and the two stacked X capture macros leave one pin that cannot be routed
clean.

Clock net rule
--------------

The clock nets had a rule of double width and double spacing on M5 to M7.
The router kept neither on those layers and wrote 10.5 mm of clock wire at
the least width. The width tables of M6 and M7 allow 0.032 um, then 0.16 um
and wider, so 0.064 um is not a legal width there, and a wider M5 wire needs
cuts as wide below it. The log says so in one line (``tools/log_excerpts.rst``).

We dropped the width and kept double spacing. The router then keeps the rule
on all but 1.45 mm of clock wire, near the pins.

Router violations at the stacked macros
---------------------------------------

Two violations were left after 11 rounds::

  violation type: Metal Spacing
    srcs: net:_012459_ inst:g_capture_sram\[1\].u_sram.u_macro
    bbox = (17.7760, 105.8400) - (17.8000, 105.8880) on Layer M4
  violation type: Metal Spacing
    srcs: net:_012395_ inst:g_capture_sram\[2\].u_sram.u_macro
    bbox = (87.9120, 105.8400) - (87.9360, 105.8880) on Layer M4

``rd_out[0]`` of a 128x64 macro is 48 nm above its bottom edge. In the X
columns the upper macro stands directly on the lower one (X pa on X pb, X nb
on X na), so the wire from that pin comes within spacing of the lower
macro's M4 obstruction. The Y columns are stacked from the south and keep a
gap of 0.288 um, and route clean. A trial with the same floorplan but one
row between the stacked X macros routed with no violation (WNS +23.9 ps,
hold +5.4 ps). The floorplan script is not changed by this record.

Results
-------

At LANES = 8, 8 threads, from one synthesized netlist. Timing is the flow's
at SS (setup) and FF (hold). The first row has the double-width rule, the
others have double spacing alone.

=================================  ============  ============  ============
figure                             width and     spacing       spacing,
                                   spacing                     row gap
=================================  ============  ============  ============
WNS after the tree (ps)            +16.8         +19.0         +17.7
hold after the tree (ps)           +5.6          +5.8          +5.4
WNS on global routes (ps)          +17.0         +10.4         +12.3
overflow on global routes          0             0             0
routed WNS (ps)                    +26.8         +14.6         +23.9
routed TNS (ps)                    0             0             0
routed hold (ps)                   +4.1          +5.2          +5.4
router violations                  2             2             0
clock wire at least width (mm)     10.5          1.45          1.70
design area (um2)                  14,989        not kept      14,998
=================================  ============  ============  ============

Global routing left no overflow. The 16 gcell edges that used part of the
25% reserve of their layer all lie on the pin edge of the tables
(x = 131 um).

Stage times of the first run: tree and repair 27 s, global route 15 s,
detailed route 18 s, fill 1 s, final report 4 s, GDS 9 s.

Not checked
-----------

The row-gap trial was not taken into the floorplan. Sign-off was not run on
these layouts.
