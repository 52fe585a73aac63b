Attempts at the quarter-load target of release 1.3
==================================================

Release 1.3 must bring the standard-cell power at quarter load from 4.52 to
at most 4.07 mW, with full load and idle no higher than 1.2's (13.63 and
1.62 mW). The savings table (`Power breakdown of release 1.2 and the
savings table of release 1.3 <39_power_breakdown.rst>`_) planned three
attempts: RVT logic and smaller tree cells, then new unit gates, then a
choice from what those showed. Each attempt was laid out to GDS on the 1.3
copy with the ID patches, each variant in a build folder of its own with its
patches and tree settings on the make command line, and measured by the
power-ratio script with ``--breakdown`` on its routed layout (same bench
runs, windows and seed as for 1.2). The flow takes about 15 minutes to GDS,
so every variant was routed rather than judged at placement. The settings
that were kept are committed in ``flow/config_power.mk`` and
``scripts/power.mk``.

Results
-------

Standard-cell power at SS in mW, hold buffers from the repair after the
tree, and the flow's own slack on the routed layout (setup at SS and hold at
FF, in ps):

===============================  =======  ======  =======  =====  ======  =====
build                            hold     full    quarter  idle   setup   hold
                                 buffers                          slack   slack
===============================  =======  ======  =======  =====  ======  =====
release 1.2 (released layout)    4,258    13.632  4.521    1.621  \+26.1  \+5.1
1: RVT logic, BUFx4 tree cells   4,733    13.858  4.375    1.265  \+14.8  \+3.2
2a: 1 with new unit gates,       3,540    13.540  4.166    1.087  \+10.5  \+4.3
builder's tree cells
2b: 1 with new unit gates        4,766    13.630  4.102    0.963  \+18.3  \+6.0
3c: 2a with the capture SRAM     2,786    13.513  4.120    1.047  \+23.5  \+5.2
unit gate
3d: 2b with the capture SRAM     4,425    13.763  4.105    0.937  \+16.5  \+7.3
unit gate
3e: 3c, tree aimed at 50 ps      2,896    13.423  4.028    0.952  \+19.7  \+5.0
slew, synchronizers held
3f: 3c, tree aimed at 60 ps      5,440    13.778  4.151    1.006  \+25.4  \+2.6
slew, synchronizers held
===============================  =======  ======  =======  =====  ======  =====

The 1.2 slacks are sign-off's. Hold buffers for 1.2 are the cells named
``hold`` in its netlist.

Quarter-load power by unit, in mW, for each build (1.2 and the variants
above, same script and breakdown):

======================== ====== ====== ====== ====== ====== ====== ====== ======
unit                        1.2      1     2a     2b     3c     3d     3e     3f
======================== ====== ====== ====== ====== ====== ====== ====== ======
tap register and capture  0.469  0.510  0.571  0.500  0.517  0.534  0.480  0.558
pair reader               0.223  0.292  0.214  0.223  0.196  0.213  0.213  0.218
X lanes                   1.147  1.136  1.112  1.133  1.117  1.131  1.114  1.123
Y lanes                   1.144  1.143  1.116  1.134  1.105  1.131  1.102  1.112
trees and accumulators    0.383  0.405  0.396  0.411  0.404  0.397  0.400  0.387
merge and table ports     0.362  0.343  0.264  0.246  0.252  0.257  0.263  0.273
window and status         0.077  0.119  0.064  0.066  0.070  0.068  0.061  0.073
solver                    0.101  0.095  0.087  0.091  0.091  0.096  0.097  0.091
result buffer and link    0.019  0.026  0.026  0.024  0.026  0.023  0.018  0.025
AHB and crossings         0.113  0.093  0.102  0.092  0.104  0.087  0.101  0.085
clock trunk               0.482  0.213  0.214  0.182  0.238  0.166  0.178  0.205
total                     4.521  4.375  4.166  4.102  4.120  4.105  4.028  4.151
======================== ====== ====== ====== ====== ====== ====== ====== ======

Attempt 1: RVT logic and BUFx4 tree cells
-----------------------------------------

Logic mapped in RVT with thresholds by slack (as in the grade) took 93
cells back to LVT and cut leakage from 0.72 to 0.52 mW at idle. The tree's
own buffers in BUFx4 cut the trunk from 0.48 to 0.21 mW, but its deeper
branches raised the clock network at full load from 2.45 to 2.54 mW and hold
repair put in 4,733 buffers. RVT logic itself raised the registers and
logic at full load by 0.26 mW, from slower edges at the flops and gates.
Full load rose to 13.86 mW, so this attempt fails the full-load bound and
the quarter target. Its sign-off run passed everything but the goals
(``power_mw`` 62.54 against at most 62.33), the faults (the clean run of
``lane_gate_open`` fails on the power bound) and the record.

Attempt 2: new unit gates
-------------------------

The breakdown showed 75 group gates and 10 SRAM gates on the ungated trunk.
``power/unit_gates.patch`` puts the group-gated data registers of the pair
reader (18 group gates), the table ports' read data (16) and the window
controller (11) behind three new unit gates, each enabled by the OR of the
enables of the registers behind it and the registered reset ``rst_q``, with
``scan_en`` as test enable. The control flops that see every cycle stay on
the ungated clock. The sinks on the clk port net before the tree fell from
143 to 97. The equivalence checker proved the patched RTL equal to the 1.2
RTL with the 1.3 ID patch (mode replace, registers free, ``scan_en`` held
at 0), and failed on two planted faults (a term left out of the window
gate's enable, then of the reader gate's). The sign-off bench (16 of 16
runs) and both other lane counts passed on the patched copy.

With the builder's own tree cells (2a) the hold buffers fell to 3,540 and
full load to 13.54 mW. With BUFx4 tree cells (2b) idle fell to 0.96 mW but
hold repair grew again, leaving full load at the bound.

Attempt 3: the capture SRAM gate and the tree's slew aim
--------------------------------------------------------

``power/capture_sram_gate.patch`` hangs the eight capture SRAM gates from
one unit gate enabled by any capture chip enable or ``rst_q``, so the trunk
no longer reaches the eight macros at idle. The tree was then built with the
builder's cells aimed at 50 ps of slew at the register clock pins (3e),
where 1.0 took the libraries' 37.5 ps, and at 60 ps (3f). 3e and 3f also
hold the synchronizer flops against repair (below). At 50 ps the clock
network fell to 2.20 mW at full load and 0.36 mW at idle with 2,896 hold
buffers, and every target was met: 13.42 mW full (at most 13.63), 4.03 mW
quarter (at most 4.07) and 0.95 mW idle. At 60 ps skew after the tree fell
to 26 ps but hold repair put in 5,440 buffers.

3e is kept. By group and unit against 1.2, in mW::

                                 1.2 full  quarter   idle   1.3 full  quarter   idle
  clock network                     2.451    1.227  0.821      2.202    0.821  0.364
  registers                         6.014    1.577  0.082      6.103    1.599  0.081
  combinational logic               4.574    1.105  0.000      4.655    1.130  0.000
  leakage                           0.593    0.613  0.719      0.462    0.478  0.508
  tap register and capture          1.681    0.469  0.111      1.710    0.480  0.109
  pair reader                       0.627    0.223  0.089      0.715    0.213  0.046
  X lanes                           4.073    1.147  0.205      4.071    1.114  0.126
  Y lanes                           4.071    1.144  0.198      4.028    1.102  0.124
  trees and accumulators            1.368    0.383  0.061      1.462    0.400  0.048
  merge and table ports             0.804    0.362  0.222      0.730    0.263  0.112
  window and status                 0.100    0.077  0.070      0.101    0.061  0.047
  solver                            0.227    0.101  0.058      0.241    0.097  0.050
  result buffer and link            0.019    0.019  0.019      0.019    0.018  0.018
  AHB and crossings                 0.178    0.113  0.106      0.168    0.101  0.094
  clock trunk                       0.482    0.482  0.482      0.178    0.178  0.178

Against the savings table, at quarter load: RVT logic gave 0.135 mW in
leakage and cost about 0.05 mW in switching (0.15 expected), the unit gates
and the tree together 0.41 mW in the clock network (0.27 expected for the
tree cells and the unit gates), and the tap register nothing, as the
breakdown had shown.

Synchronizer masters
--------------------

With ``TSE_SYNC_MASTER`` set, the integration-figures script fails when a
synchronizer stage has a master other than the LVT SDFHx1 that its time
constant is taken for. It failed on attempt 1, whose placement repair had
sized both stages of ``u_crst_sync`` to SDFHx2::

  u_hrst_sync stages are SDFHx1_ASAP7_75t_L
  u_crst_sync.stage1_q has master SDFHx2_ASAP7_75t_L, not SDFHx1_ASAP7_75t_L

The 1.3 flow now holds the twelve synchronizer flops against repair from
global placement on, and frees them only while the tree builder connects
their clock pins (``flow/synchronizers.tcl``). The compact derivative, which
did not hold them, has one synchronizer stage in SDFHx2.

Measurement notes
-----------------

- With the new unit gates, the idle run of 2b showed 75.8% of its nets
  unknown, against 7.7% for 1.2. The reader's data registers take the SRAM
  read port's power-up X when the flop seed starts ``loaded_q`` high, and
  pass it to the lanes, where it stays while the gates are shut. With seeds
  2 and 3 the same layout gave 8.0% and 70.5% unknown and 0.985 and 0.966 mW
  at idle (0.963 mW with the script's seed 1), and 4.106 and 4.105 mW at
  quarter load (4.102). Those nets do not switch at idle, so the figures
  move by about 0.02 mW. 3e, like 3c, shows 7.1% unknown at idle.
- The equivalence checker gave no answer on the capture SRAM gate (mode
  replace, no reset named: 6,525 registers stayed unknown behind the
  macros' clock pins), so that patch is shown by the sign-off bench, the
  mutant draw and the long runs instead.

Not run or not checked
----------------------

- Variants were not repeated, so the spread between runs of one setting is
  not known. 3e's 0.04 mW of margin at quarter load is 1%.
- The tap register behind a same-cycle ``tap_valid`` gate was not tried: in
  1.2 it is already behind eight group gates on ``tap_load``.
