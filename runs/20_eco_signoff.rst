ECO of release 1.1 and its first sign-off
==========================================

``make eco eco-views eco-timing`` ran on the routed 1.0 layout that the flow
rebuilds (DEF sha256 5ca2a8b2...), with the identification register patch.
The stage took 80 s on 6 threads and wrote the ECO layout (DEF sha256
886e4443...), which two later runs of the same commit rebuilt to the same
file. Then ``signoff run signoff/tse_eco.toml --record`` ran every check but
faults, and the own scripts and long runs ran on the patched copy.

ECO stage
---------

The patched netlist was first given to the router's netlist update straight
from synthesis. The update then swapped all 11,562 scan flops for their
plain twins and cut the scan enable of 110 clock gates, because synthesis
knows no scan. ``scripts/eco_target.py`` now gives the patched netlist the
release's register cells, scan chains, scan enable and input buffers. With
it, the update changed the inputs of 10 registers (the bits of the read data
register that are 1 in 0x75E0_0101), added 23 cells and removed 10 gates
left without loads, and proved the other 5,461 nets that it compared equal.

A first run joined 11 new gates to ``haddr`` ports ahead of their input
buffers, which sign-off's electrical check failed (``port_buffers``). The
stage now moves such loads behind the port's buffer.

The ten spare groups were placed at:

=========  ===============  =====
group      place (um)       cells
=========  ===============  =====
ahb        170.0, 18.2      13
read       165.9, 55.9      12
status     176.1, 43.6      12
capture    104.9, 50.6      13
reader     47.9, 62.2       12
window     175.1, 40.8      13
port       152.2, 52.2      12
solver_s   181.8, 38.9      13
solver_n   180.2, 87.1      12
result     185.0, 33.4      13
=========  ===============  =====

A first run left the spare flops' CLK pins open, because only inputs of
signal type were tied, and sign-off's structure check failed them as
undriven. Clock inputs are now tied as well.

Worst slack on the stage's own extraction, in ps:

==============  ========  ========  ========  ========
step            setup SS  hold SS   setup FF  hold FF
==============  ========  ========  ========  ========
func, 1.0       +20.1     +18.2     +281.4    +5.7
func, routed    +20.1     +18.6     +280.7    +5.7
func, repaired  +20.2     +18.4     +281.2    +5.7
shift, 1.0      +2,939.9  +18.2     +3,210.0  +5.7
shift, routed   +2,795.9  +18.3     +3,141.6  +5.7
==============  ========  ========  ========  ========

Nothing failed, so repair added no buffer. The stage's extraction reads
setup about 6 ps lower than sign-off's.

Sign-off
--------

::

  PASS  frozen       7 of 7 items passed, 155 s
  PASS  slack        36 of 36 items passed, 150 s
  PASS  electrical   13 of 13 items passed, 147 s
  PASS  drc          3 of 3 items passed, 768 s
  PASS  ir           2 of 2 items passed, 973 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PARTIAL tse_eco (not signed off): 29 passed; not applicable: antenna, rebuilt, levels, record; not run: faults

==========================  ====================  ====================
figure                      1.0                   1.1
==========================  ====================  ====================
cells added                                       148
cells removed                                     10
cells moved                                       0
nets rerouted                                     83
placed cells                55,075                55,213
cell area                   8,906.8 um2           8,920.5 um2
utilization                 62.6%                 62.7%
setup, func, SS             +26.1 ps              +26.1 ps
hold, func and shift, FF    +5.1 ps               +5.1 ps
setup, shift, SS            +2,944 ps             +2,814 ps
power                       62.3 mW               62.3 mW
static drop                 1.60% VDD, 0.90% VSS  1.60% VDD, 0.90% VSS
clk latest sink, skew       245.4 ps, 49.1 ps     245.4 ps, 49.1 ps
flops behind clock gates    99.3%                 99.3%
SLVT share                  4.4%                  4.4%
idle, quarter load          11.9%, 33.2%          11.9%, 33.2%
==========================  ====================  ====================

The frozen check found the ports, pins, pin order, outline, placement of
every 1.0 cell and the clock tree unchanged, with the five spare flops and
the ten removed gates listed under ``except``. The shift-mode setup fell by
130 ps on a path of the AHB slave, against 5 ns. Cell area grew by 13.7 um2,
12.3 um2 of it spares and 1.4 um2 the net growth of the read mux.

Own scripts and long runs on the patched copy
---------------------------------------------

::

  spare scan flops: 5 (not in the pass rules)
  SCAN FLUSH PASS: 16 chains, 11562 flops, 91 to 765 a chain, flushed at 200 MHz in 1658 shift cycles
  ID 0x75e00101 after reset
  RESET CHECK PASS: cor_valid, hreadyout, hresp, STATUS and the counters known for 400 clk and 148 hclk cycles ...
  full: 115 spare cell outputs drive nothing and have no activity (not in the pass rule)
  POWER RATIOS PASS: idle/full 11.9% (limit 15%), quarter/full 33.2% (limit 40%), ...
  spare flops: 5 (not in the pass rules)
  spare cells: 125 (not in the SLVT share)
  clk   sinks  11481  latest  245.4 ps  mean  229.6 ps  earliest  196.3 ps  skew  49.1 ps
  CLOCK REPORT PASS
  FLOORPLAN CHECK PASSED
  window: PASS in 1 s
  wrap: PASS in 16 s

The first run of the power ratios on the ECO layout failed, because the 115
outputs of the spares drive nothing and get no activity. The script now
lists the pins without activity and counts spare outputs apart. The floorplan
check on the ECO placement first broke 6,100 flops off their chains, as it
also did on the routed 1.0 DEF, because its trace followed buffers only and
repair had put inverter pairs on chains. It now follows inverters too.

The first faults run of the ECO configuration caught five of its six faults
and errored on ``lane_gate_open``, whose clean copy failed the power ratios
for the reason above. Run again after the fix, it passed 6 of 6 in 401 s::

  PASS  faults       6 of 6 items passed, 401 s
        pass lane_gate_open: the command exited with 2 and printed 'of full load, over 15%'


Not run here: DRC beyond the default draw (``runs/19_eco_drc_draws.rst``),
and the release bars, which the release run applies.
