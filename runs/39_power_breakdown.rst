Power breakdown of release 1.2 and the savings table of release 1.3
===================================================================

Release 1.3 must bring the standard-cell power at quarter load from 4.52 to
at most 4.07 mW, with full load and idle no higher than 1.2's. Before any
layout of 1.3, we measured where 1.2's power goes and priced each candidate
change.

The breakdown is the power-ratio script with ``--breakdown`` on the routed
1.2 layout (``make power-baseline``, scripts of ffe1c4c): the same bench
runs, windows, seeds and SS power analysis as the script's ratios, with the
power of every instance. Named registers and gates belong to the unit of
their name. Synthesized logic, which has no name, goes to the unit of the
cells it drives, and clock cells go to the unit of the sinks below them, or
to the clock trunk where those sinks lie in more than one unit. The quarter
figures are taken to the nominal 64 block periods as in the ratios. The
instances add up to the script's totals::

  load     bench run   cycles captured  unknown  cells mW  macros mW  bench errors
  full     workload     12288    32.00    0.07%    13.632     17.544             0
  quarter  quarter      24723    16.00    0.35%     4.521      5.349             0
  idle     idle          4096     0.00    7.67%     1.621      1.289             0
  POWER RATIOS PASS: idle/full 11.9% (limit 15%), quarter/full 33.2% (limit 40%), ...

Breakdown
---------

By group, in mW (clock network: tree buffers, clock gates and the clock port
nets; leakage of every cell apart)::

  clock network                      2.451       1.227       0.821
  registers                          6.014       1.577       0.082
  combinational logic                4.574       1.105       0.000
  leakage                            0.593       0.613       0.719
  total                             13.632       4.521       1.621

By unit, leakage included, in mW, and the flops clocked in an average cycle:

========================  ======  =======  ==========  =======  =====================  =======  ====
unit                       flops  full mW  quarter mW  idle mW  clocked a cycle, full  quarter  idle
========================  ======  =======  ==========  =======  =====================  =======  ====
tap register and capture     270    1.681       0.469    0.111                  182.7     50.0   6.0
pair reader                  559    0.627       0.223    0.089                  191.6     53.9   8.0
X lanes                    3,440    4.073       1.147    0.205                1,173.4    293.4   0.0
Y lanes                    3,440    4.071       1.144    0.198                1,173.4    293.4   0.0
trees and accumulators     1,016    1.368       0.383    0.061                  342.4     85.6   0.0
merge and table ports      1,322    0.804       0.362    0.222                  124.5     38.3  10.0
window and status            164    0.100       0.077    0.070                   33.1     25.5  23.0
solver                       679    0.227       0.101    0.058                   23.4      5.9   0.0
result buffer and link       259    0.019       0.019    0.019                    3.2      3.0   3.0
AHB and crossings            413    0.178       0.113    0.106                   29.5     22.0  21.6
spare cells                    5    0.002       0.000    0.000                    0.0      0.0   0.0
clock trunk                    0    0.482       0.482    0.482                    0.0      0.0   0.0
total                     11,567   13.632       4.521    1.621                3,277.2    871.0  71.6
========================  ======  =======  ==========  =======  =====================  =======  ====

Quarter load is about a quarter of full load plus three quarters of idle
(0.25 x 13.63 + 0.75 x 1.62 = 4.62 mW), so the idle floor weighs three
times as much as the work. At idle 72 flops are clocked a cycle, and the
floor is the clk tree and leakage:

- The clk buffers that no gate stops are 77 cells (38 of them BUFx12f) and
  cost 0.689 mW in every load: 0.482 mW in the trunk and 0.207 mW in the
  leaves of single units. They reach 140 sinks spread over the die: 75
  group gates from synthesis, the 10 SRAM gates, 9 unit gates and 46
  ungated control flops. The group gates under the trunk belong to the
  table ports' read data (16), the pair reader (18), the window controller
  (13) and the capture unit (9, eight of them the tap register's). Their
  clock pins cost about 1.8 uW each at idle, 0.135 mW together.
- Leakage is 0.72 mW at idle: 0.30 mW in the LVT flops, 0.09 mW in the
  SLVT clock gates, 0.30 mW in logic (0.12 LVT, 0.12 SLVT, 0.06 RVT) and
  0.03 mW in LVT clock buffers.
- The tap register is not ungated in 1.2. Synthesis put its 256 flops
  behind eight group gates enabled by ``tap_load``, which ``tap_valid``
  gives in the same cycle, so only the capture unit's six control flops
  are clocked at idle.

Hold buffers cost 0.56 mW at full load and 0.11 mW at quarter load, and the
timing repair's other buffers 0.45 and 0.11 mW.

Savings table
-------------

Each candidate was priced on the 1.2 layout or its placement. The swaps on
the routed layout (``scripts/power_trial.tcl``) keep every wire, so their
figures are estimates, and the power of a swap is read with the same
activity as the breakdown (window figures, not taken to the nominal
quarter). The trees (``flow/power_cts_trial.tcl``) were built again on the
1.0 placement, and their part above the gates was priced with clk switching
every cycle.

.. list-table::
   :header-rows: 1

   * - candidate
     - priced
     - expected, quarter / full / idle (mW)
     - rule of 1.0 that it reopens
   * - tap register on a gate that ``tap_valid`` enables in the same cycle
     - already so in 1.2 (eight group gates on ``tap_load``); 6 capture
       flops clocked a cycle at idle
     - 0 / 0 / 0
     - none (DR-11 holds: no gate on a registered enable)
   * - logic in RVT, thresholds by slack
     - all 11,186 LVT and SLVT logic cells to RVT: -0.198 / -0.358 / -0.221,
       with setup then missed by 368 ps; the compact derivative went from
       4.52 to 4.38 mW at quarter load and 1.62 to 1.33 mW at idle
     - -0.15 / -0.25 / -0.20
     - logic mapped with LVT first and repaired in every flavour
       (``doc/physical.rst``, Flow)
   * - clk tree built with BUFx4 tree cells (``-tree_buf``), clusters still
       driven by larger cells
     - buffers above the gates 563 to 428 uW and the clock pins on them 640
       to 503 uW; every branch open +319 uW; insertion 249.5 to 315.4 ps,
       spread 45.2 to 50.4 ps. Shrinking 1.2's tree cells in place gave
       -0.19 mW in every load but 387 ps and 128 ps, so the tree must be
       built for it
     - -0.15 / -0.05 / -0.20
     - the tree builder's free choice among BUFx4, BUFx8 and BUFx12f
   * - group and SRAM gates under new unit gates (table ports, pair reader,
       window, capture), data registers only
     - 75 group gates and 10 SRAM gates on the trunk, 0.135 mW in their
       clock pins at idle, and the leaves that reach them
     - -0.12 / 0 / -0.15
     - group gates hang from the clock root; the spec's two gating levels
       gain unit gates for four more units
   * - enables from the lanes' valid bits
     - open 131 of 384 cycles with data in 128 (plan review)
     - +0.07 / +0.07 / 0
     - rejected
   * - total of the kept rows
     -
     - -0.42 / -0.30 / -0.55
     -

The table reaches about 0.42 mW against the 0.45 mW needed, within its own
uncertainty but without margin. The plan is therefore revised. The tap
register row, which the plan counted at about 0.32 mW, gives nothing, and
the new unit gates take its place. The three remaining rows are needed
together, and the attempts run in this order:

1. RVT logic with thresholds by slack and the BUFx4 tree cells, flow
   settings alone, on the 1.3 copy with the ID patches.
2. The same with the new unit gates, an RTL patch proven register-preserving
   by the equivalence checker against the 1.2 RTL with the 1.3 ID patch.
3. Chosen from what the first two show by unit.

If the third attempt still misses 4.07 mW, the target stays listed with
its best figure and cause, and the release goes on from the best routed
database.

Not run or not checked
----------------------

- The swap figures keep 1.2's wires and the tree figures use placement
  parasitics and default activity on the gates' enables, so both are
  estimates. Only a routed layout measured by the power-ratio script
  counts.
- The breakdown's split of synthesized logic between units follows the
  cells it drives, so logic shared by two units goes wholly to one.
