Trial synthesis at each lane count
==================================

The first synthesis of the whole design, with scan-capable flops and clock
gates, was run at each legal ``LANES`` to set the size. Synthesis ran at SS
with LVT, RVT and SLVT cells and the SRAM views last.

=======  ==================  =====  =========================
LANES    cells (synthesis)   flops  placed cells, taps aside
=======  ==================  =====  =========================
2        22,158              5,465  not placed
4        29,834              7,018  not placed
8        46,311              10,372 48,305
=======  ==================  =====  =========================

Placement adds port buffers, repair buffers and the ``scan_en`` tree (about
2,000 cells at 8 lanes) and 3,317 tap cells. The planned size is 51,000
placed cells, so eight lanes come nearest it, and ``LANES`` is 8. The lane
datapath grows with the lanes while the solver (about 5,400 cells), the merge
and the host side stay the same.

At 8 lanes the block period is 256 + 128 = 384 cycles, inside the 512 that
the specification allows.

The counts are from ``tools/log_excerpts.rst`` (synthesis at the three lane
counts). The LANES = 2 and 4 netlists were not placed.
