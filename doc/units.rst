RTL units
=========

The RTL is one module a file in ``rtl/``, all SystemVerilog, with the top
``tse`` in ``rtl/tse.sv``. ``LANES`` (2, 4 or 8, default 8) is a parameter of
the top and of every unit that depends on it. Resets inside the design are
active high and synchronous: ``rst`` is a unit's reset input.

Reset and clock signals at the top
----------------------------------

==============  =====  =================================================
signal          clock  meaning
==============  =====  =================================================
rst_port        clk    ``~rst_n``, for interface flops
rst_q           clk    registered ``~rst_n``, for bulk flops and gate enables
hrst_clk        clk    fabric reset synchronized into clk (tse_sync)
hrst_clk_q      clk    registered hrst_clk, for the configuration copy gate
hrst_port       hclk   ``~hresetn``, for the AHB slave
hrst_q          hclk   registered ``~hresetn``
crst_hclk       hclk   compute reset synchronized into hclk (tse_sync)
==============  =====  =================================================

Units
-----

================  =======================================================
module            contents
================  =======================================================
tse               top: ports, resets, unit gates, instances
tse_sync          two-flop synchronizer (``clk``, ``d``, ``q``)
tse_icg           clock gate wrapper over the kit's ICG cell (``clk``,
                  ``en``, ``se``, ``gclk``)
tse_sram_128x64   capture SRAM wrapper: gate on chip enable, ``ce`` held off
                  by ``scan_en``
tse_sram_64x256   table SRAM wrapper, the same
tse_capture       tap register and capture controller, capture SRAM writes
tse_pair_reader   analysis read sequence, carried bin, pair operands
tse_pair_lane     five moments of one pair, pipelined
tse_moment_tree   adder tree over LANES lane outputs of one moment
tse_subband_acc   subband accumulator of one moment
tse_window        tagging, block count, window close, half, sequence
tse_merge         read-add-write of one table word per subband
tse_table_port    table port arbitration: merge slots, solver, host
tse_solver        CORDIC, divider and multiply-accumulate over a closed half
tse_result_buf    four-beat result buffer and correction link
tse_ahb           AHB-Lite slave and CTRL register
tse_cfg_cdc       configuration handshake and the clk copy
tse_read_cdc      table and status read handshake and holding register
tse_status        counters and STATUS snapshot sources (clk)
================  =======================================================

Unit interfaces
---------------

``tse_table_port`` (one a table, clk domain) serves three requesters and owns
the SRAM wrapper's pins.

===================  ====  ===============================================
signal               dir   meaning
===================  ====  ===============================================
mrg_rd, mrg_addr     in    merge read of word mrg_addr[5:0]
mrg_wr, mrg_wdata    in    merge write of mrg_wdata[255:0] to mrg_addr
sol_req, sol_addr    in    solver read request, held until granted
sol_gnt              out   solver request taken this cycle
host_req, host_addr  in    host read request, held until granted
host_gnt             out   host request taken this cycle
rdata                out   read-data register [255:0]
mrg_rvalid           out   rdata holds the merge read (two cycles after)
sol_rvalid           out   rdata holds the solver read
host_rvalid          out   rdata holds the host read
===================  ====  ===============================================

A request granted in cycle t drives the SRAM in cycle t and its data is in
``rdata`` with its valid in cycle t+2. The merge never asks for a cycle in
which it is not granted.

``tse_window`` to ``tse_solver``: ``solve_start`` (one-cycle pulse),
``solve_half``, ``solve_content``, ``solve_seq[7:0]``; the solver answers
with ``solver_busy``.

``tse_solver`` to ``tse_result_buf``: ``set_valid`` (one-cycle pulse) with
``set_beats[255:0]``, the four 64-bit beats with XI at [63:0]. The buffer
answers with ``set_dropped`` (one-cycle pulse) and ``result_pending``.

``tse_cfg_cdc`` gives the clk domain ``cfg_enable``, ``cfg_content`` and
``cfg_w[4:0]``.

``tse_status`` takes one-cycle event pulses ``ev_block_captured``,
``ev_block_dropped``, ``ev_window_closed`` and ``ev_set_dropped``, and the
state bits of the STATUS register, and gives ``status_word(index)`` as a
32-bit mux over the five clk-side registers for ``tse_read_cdc``.

``tse_read_cdc`` asks ``tse_table_port`` of the table that ``haddr[11]``
names for a host read (``host_req``, ``host_addr``) at offset 0, and keeps
the 256-bit holding register.
