Trial of the 1,200 MHz grade at placement
=========================================

The grade is the 1.2 RTL laid out again with clk at 833 ps (``make
grade``). Before building it we timed the released 1.0 placement at the
new period (``make grade-trial``), by path class, and ran the threshold
step on it. The grade itself was then synthesized in RVT and placed on the
1.0 floorplan with scan flops, clock gates, 5% OCV and 28 ps of setup
uncertainty. Figures are setup slack at SS on placement parasitics, in ps.

The 1.0 placement at 833 ps
---------------------------

The 1.0 netlist misses by 77.0 ps, close to the 75 ps that the stage budget
of ``doc/physical.rst`` (1,200 MHz grade) predicts. Every datapath class
fails. The ports, which count from the mean clock arrival, keep over
100 ps::

  PATH CLASSES 1.0 placement at 833 ps
    class                    worst ps  under 0 under 25
    ports                       > 100        0        0
    SRAM read into merge        -45.7       20       55
    lane multiplies             -56.2      165      218
    lane squares, sums          -77.0      128      239
    moment trees                -57.4       21       41
    48-bit accumulate           -25.1        4       15
    solver                      -48.2       13       46
    control and AHB               9.5        0        1

The threshold step moved 941 cells from RVT to LVT and then 958 from LVT
to SLVT, on the worst path to each failing endpoint, and left -1.4 ps.
Cell leakage at SS rose from 0.545 to 0.590 mW. That netlist was mapped
for 941 ps with all three thresholds open to synthesis, so 2,238 of its
logic cells were SLVT before the step.

The grade's placement
---------------------

Synthesis at 833 ps with RVT logic gave 55,386 cells (14,002.7 um2), 16%
more cells and 6% more area than the 1.0 netlist, and estimated a 27 ps
miss. After global placement, the floorplan's repair and the resize step,
only the accumulate class failed::

  PATH CLASSES placement
    ports                        82.4        0        0
    SRAM read into merge         45.0        0        0
    lane multiplies              26.4        0        0
    lane squares, sums           27.8        0        0
    moment trees                 76.3        0        0
    48-bit accumulate           -15.6        2        2
    solver                       42.8        0        0
    control and AHB              26.3        0        0

The two failing endpoints are bits 20 and 21 of one polarization's c_re
accumulator. Their path starts at the window's clear select
(``u_window.acc_load_q``), which reaches 27 loads behind one BUFx3 (108 ps
at SS), and then runs down the carry chain (on ``3_4_place_resized.odb``)::

     27  107.9  230.4 v load_slew3880/Y (BUFx3_ASAP7_75t_R)
      ...
      2   59.5  635.4 v _080806_/CON (FAx1_ASAP7_75t_R)
      1   60.8  696.2 v _080813_/Y (MAJx2_ASAP7_75t_R)
      1   45.9  742.1 ^ _080814_/CON (FAx1_ASAP7_75t_R)
      1   48.6  790.6 ^ _080817_/Y (XOR2x1_ASAP7_75t_R)
                -18.5   slack (VIOLATED)

Sizing alone (RVT only, no buffer removed) took them to +24.9 ps. The threshold step then
found no failing cone and moved nothing::

  PATH CLASSES placement after sizing
    ports                        55.8        0        0
    SRAM read into merge         83.9        0        0
    lane multiplies              26.1        0        0
    lane squares, sums           24.6        0        1
    moment trees                 76.5        0        0
    48-bit accumulate            24.9        0        1
    solver                       42.8        0        0
    control and AHB              80.4        0        0
  THRESHOLDS place after: logic R 45930, logic L 97, logic SL 0, ...,
    cell leakage 0.430 mW at slow, setup WNS 24.6 ps

The 97 LVT logic cells are buffers that repair took from the clock tree's
LVT buffer masters, which stay open for the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 placement at 833 ps
     - after thresholds
     - grade, placed
   * - setup WNS
     - -77.0
     - -1.4
     - +24.6
   * - failing endpoints
     - 351
     - 2
     - 0
   * - logic cells RVT / LVT / SLVT
     - 27,084 / 9,614 / 2,238
     - 26,143 / 9,597 / 3,196
     - 45,930 / 97 / 0
   * - cell leakage at SS
     - 0.545 mW
     - 0.590 mW
     - 0.430 mW

The grade's placed timing is within the 42 ps (5% of the period) that the
plan asks before the clock tree, and 24.6 ps above zero. The figures are
those of the third grade run (``runs/30_grade_signoff.rst``). The first
two runs placed the same netlist with +17.2 and +25.1 ps, and their faults
are described there.
