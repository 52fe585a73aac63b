Design review
=============

The plan was reviewed before design work by working concrete cases through
it, which found DR-1 to DR-14. A second reading of the plan against the
requirements found DR-15 to DR-19. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - At W = 4 on a back-to-back tap, swapping halves or taking the
       first-block bit at re-arm sends the last subbands of block 16 to the
       new half and starts the solver on 15 blocks.
     - Each block is tagged at its first analysis read with half and
       first-block bit. The window closes, the halves swap and the solver
       starts at the block's last merge write. Unit gates stay open until
       the pipeline is empty.
     - bench run ``workload`` (W = 4, tables and sets against the model at
       every close)
   * - DR-2
     - serious
     - A table read in flight when one domain resets alone. A stale response
       matches the next request and returns the wrong word with OKAY.
     - Four-phase handshakes, reset on both sides by either reset.
     - bench runs ``reset_compute``, ``reset_fabric``
   * - DR-3
     - serious
     - A fabric reset alone leaves the clk side enabled with the old W, a
       first-cycle write races the held data, and a compute reset that
       cleared the clk copy drops the first start-of-block.
     - Held data never changes while a request is outstanding. The clk copy
       is reset only by the synchronized fabric reset.
     - bench runs ``reset_compute``, ``reset_fabric``
   * - DR-4
     - serious
     - A reset during idle leaves flops behind closed gates at old values.
     - A registered copy of each reset is ORed into every gate enable of its
       domain. Interface control flops stay ungated. Resets last four cycles.
     - bench run ``stall`` (reset during idle, every status register at its
       reset value); four-state reset check (``make reset-check``)
   * - DR-5
     - serious
     - ``cor_ready`` held low across several windows tears a set, clears an
       unread half or stretches the window.
     - A four-beat buffer takes a set only when empty. A newer set is dropped
       and counted. ``cor_data`` holds while stalled.
     - bench run ``stall``
   * - DR-6
     - serious
     - 850 ps of logic a stage misses 941 ps by 109 ps with LVT flops.
     - A stage budget of about 700 ps, derived in the physical notes.
     - placed timing at SS, recorded in runs/
   * - DR-7
     - serious
     - The insertion budget summed to 350 ps before derate and for the mean
       sink. An RVT ICGx4 driving 32 flops takes 61 ps.
     - Budget the latest sink at 333 ps nominal with SLVT gates, measured
       with derates after the tree.
     - ``make clock-report`` (``scripts/clock_report.tcl``) on the routed
       design, at SS with derates, over every flop and SRAM clock pin
   * - DR-8
     - serious
     - No M7 straps, so the core grid is cut off from the M9 supply pins.
     - Vertical M7 straps join M6 and M8.
     - the flow's unconnected-supply check in CI; signoff grid and ir
   * - DR-9
     - minor
     - At LANES = 8 one positive and one negative word a cycle feed only half
       the pairs. At 2 lanes one word serves two cycles.
     - The specification gives the read sequence for each LANES.
     - bench runs at the default LANES = 8; ``make lanes-test`` (LANES = 2
       and 4 against the model)
   * - DR-10
     - minor
     - Trees east of the negative column put 896 lane outputs across it.
     - Trees and accumulators sit in the lane street.
     - ``make congestion``, the global-route maps by layer and region
       (``doc/physical.rst``)
   * - DR-11
     - minor
     - With the capture gate off while armed, a start-of-block after idle
       loses beat 0.
     - The tap register and capture controller stay ungated.
     - bench run ``registers`` (start-of-block after 4,000 idle cycles,
       captured whole)
   * - DR-12
     - minor
     - The IR budget was derived at 0.7 V.
     - Power and drop are judged at SS, 12.6 mV.
     - signoff ir at SS with the macro powers (missed in the first runs,
       listed in ``signoff/pending``)
   * - DR-13
     - minor
     - W = 3 outruns the solver and W = 17 overflows the sums.
     - A write of W outside 4 to 16 gets ERROR and leaves CTRL unchanged.
     - bench run ``registers``
   * - DR-14
     - minor
     - A set cut by a compute reset shifts every later set at a beat-counting
       receiver.
     - Each beat carries its lane index and window sequence number.
     - bench run ``reset_compute`` (next set checked by lane index)
   * - DR-15
     - serious
     - Skew alone on independent, equally strong I and Q: the mean of
       Z(f)Z(-f) is the same for every skew and the powers do not depend on
       it, so a skew fitted from these moments is noise.
     - The solver was rederived. Independent content gives gain and phase
       from 2 SC / SP. Skew comes from windows of diagonal training content
       (Q repeats I), whose mirrored power imbalance is sin(2 pi f tau). The
       content bit in CTRL tells the solver which, and the fields the content
       cannot show are sent as zero.
     - model tests ``test_skew_recovery`` and
       ``test_gain_and_phase_recovery``; bench runs ``recovery_skew`` and
       ``recovery_gain``
   * - DR-16
     - serious
     - A four-cycle compute reset while a table read waits. The clk side
       leaves reset first, still sees the old request, serves it, and the
       next read completes with OKAY and the old data.
     - After its reset the clk side serves a request only once it has seen it
       low.
     - bench run ``reset_compute`` (short reset during a table read)
   * - DR-17
     - serious
     - A configuration write sent just before a compute reset is never loaded,
       and the clk copy keeps the old W while CTRL reads the new one.
     - The fabric side sends its whole configuration again when it sees a
       compute reset end.
     - bench run ``reset_compute`` (write in flight at reset)
   * - DR-18
     - serious
     - A reset asserted asynchronously lets ``cor_valid`` and the beat counter
       disagree for a cycle, and the held beat changes before its transfer.
     - Both edges of each reset are synchronous to its clock and meet the
       stated input delay, an integration rule that the constraints time.
     - signoff timing of ``rst_n`` and ``hresetn`` as inputs
   * - DR-19
     - serious
     - A fabric reset alone: the clk copy of the configuration is reset only
       by the synchronized fabric reset, but its gate opens only on a load or
       on the compute reset, so it keeps enable high.
     - The registered synchronized fabric reset is ORed into that gate's
       enable.
     - bench run ``reset_fabric`` (STATUS enable reads 0, capture stops)

Release 1.1 plan
----------------

The plan of release 1.1 (the identification register by ECO, with spare
cells) was read once against the released design's documents and scripts,
which found ECO-1 to ECO-8. Each has its fix and the test or run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - ECO-1
     - serious
     - A spare scan flop is on no chain and its tied clock is reached by no
       clock, so the scan flush, the floorplan check and the clock report
       fail, and sign-off's frozen clock tree counts each spare flop as
       added.
     - Spare flops are the design's SDFHx1 with clock, enable and data tied,
       named ``spare_*``. The own scripts count spares apart and leave them
       out of their pass rules. The ECO configuration's frozen table lists
       them under ``except`` with the reason.
     - own scripts and frozen check on the ECO layout, with the spares
       counted apart; the six planted faults of the ECO configuration
   * - ECO-2
     - serious
     - With only ``rtl/`` and ``tb/`` copied, the reset check, power ratios,
       scan flush and long runs take the 1.0 design from the checkout's
       root. The floorplan check given the final ECO DEF counts fill and
       decap as logic.
     - ``make eco-source`` copies the whole checkout under ``build/eco/src``
       and applies the patches there. The own scripts and long runs run from
       that copy, and the floorplan check reads the ECO placement before
       fill (``eco_placed.def``).
     - ``make eco-targets`` and ``make eco-long-runs``, with the ID read in
       the bench and reset check logs of the copy
   * - ECO-3
     - serious
     - A bench run that fails with the new SRAM fill would be listed as
       pending, and the release bars allow nothing open.
     - A failure found on 1.0 stays in 1.0's pending list and is fixed in
       the ECO patch. None was found: every run passes at both fills and
       with X content, so no fix patch exists.
     - 1.0 sign-off with the new models; the ECO configuration under the
       release bars
   * - ECO-4
     - serious
     - ``make signoff`` signed off 1.0 only, so the 1.1 layout was never
       rebuilt and judged by it.
     - ``make signoff`` runs the 1.0 build and sign-off, then the ECO stage,
       the ECO configuration and the own scripts and long runs on the
       patched copy.
     - ``make signoff`` on a clean clone, with both verdicts recorded
   * - ECO-5
     - serious
     - 1.0 holds by +5.1 ps at FF, and an ECO route moves neighbouring wires
       and clock trunks. A stage that goes from route to extraction has no
       repair for a new hold miss.
     - The ECO stage times both modes at SS and FF on its own extraction and
       repairs setup and hold with the 1.0 cells dont_touch. Repair buffers
       count among the cells added.
     - sign-off's slack on the ECO layout; the before-and-after table of the
       ECO run record
   * - ECO-6
     - minor
     - ``make release`` signed off 1.0's configuration and collected the
       hand-off from the 1.0 layout.
     - ``make release`` signs off the ECO configuration under the release
       bars and writes ``build/handoff/tse-1.1`` from the ECO layout.
     - the hand-off manifest, which names the ECO GDS and its sign-off run
   * - ECO-7
     - minor
     - The ECO configuration has no rows in the run record, and the release
       bars refuse ``--record``, so its first release run fails the record
       check.
     - Its rows are committed from a recorded run before the release run.
     - the record check in the release run
   * - ECO-8
     - minor
     - The long runs use the four-state simulator, where unknown power-up
       content is X, so long runs at two fills cannot be run.
     - X in the four-state runs, and a fill chosen by ``+sram_fill`` in the
       two-state bench, which runs at two fills.
     - sign-off's bench at ``ones`` and ``alternate``; long runs and reset
       check with X power-up

Release 1.2 plan
----------------

The plan of release 1.2 (the result buffer's new acceptance rule and the
ID word, as a metal-only change on the spares) was read once against the
1.1 design, its scripts and sign-off configurations, which found MO-1 to
MO-7. The same reading of the 1.1 release found R-10 to R-12.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - MO-1
     - serious
     - In the direct form the drop event reads ``cor_ready`` in the same
       cycle and enables the STATUS unit gate, an SLVT clock gate with 60 to
       90 ps of setup at SS. The margin was estimated near zero, and the
       load select needs about 300 ps of the 400 left.
     - Both endpoints are named and timed. The beat select was taken off
       ``cor_ready`` (a clocked beat register with v and z set is in a
       transfer, so s alone decides), and only the fourth beat's clock gate
       and the drop read it. The registered forms were not needed.
     - ``make metal-timing``: load select +51.3 ps, fourth beat's gate
       +124.9 ps, STATUS gate enable +40.7 ps at SS; sign-off's slack on
       the 1.2 layout
   * - MO-2
     - serious
     - In the registered form the beat gate is enabled by ``set_valid`` or
       valid, both low at t + 1, and a used spare flop is an added clock
       sink.
     - The direct form is built, so no spare flop is used and the beat
       gates keep their enable. The fallback's fix (the held flop also
       enables the gate, the flop listed under ``except`` and put on a
       chain) stays in the plan.
     - the patched bench's coincidence cases on the 1.2 netlist (sign-off's
       gatesim); frozen check (clock tree unchanged); scan flush on the 1.2
       layout
   * - MO-3
     - minor
     - The floorplan check counts fill as logic, and a metal-only layout
       keeps its fill.
     - The check and its fault read a copy of the 1.2 DEF with the fill
       removed (``scripts/remove_fill.py``, ``make metal-unfilled``).
     - the floorplan check and the ``table_turned`` fault of
       ``tse_metal``
   * - MO-4
     - minor
     - The locked reset-check patch expects the 1.1 ID word.
     - ``metal/reset_check_id.patch`` expects 0x75E0_0102.
     - the reset check on the 1.2 copy logs ``ID 0x75e00102``
   * - MO-5
     - minor
     - Adding the 1.2 patches to the 1.1 list would rebuild 1.1 from the
       1.2 RTL with a new DEF.
     - Release 1.2 has its own copy and build folder (``build/metal``),
       made from the 1.1 patches and then those in ``metal/``.
     - ``make release`` checks the 1.0 and 1.1 DEFs against
       ``runs/released_defs.sha256``
   * - MO-6
     - minor
     - A listed timing miss would fail the release bars.
     - 1.2 is released only with nothing listed; a miss after three
       attempts would stay listed and the README would say 1.2 is not
       signed off.
     - the release run's verdict
   * - MO-7
     - minor
     - The 1.1 database marks every cell dont_touch, and the router moves
       other wiring.
     - The edit clears the mark on each cell it rewires and sets it again.
       Every other net is held as special wiring in a scratch session, and
       only the changed nets' routing is spliced into the DEF.
     - ``metal_edits.rpt``; the frozen check's 25 nets rerouted, equal to
       the stage's list
   * - R-10
     - minor
     - The ID's release number is synthesized into the read logic, so no
       bit can be flipped by metal alone.
     - The next base-layer release puts each release bit on its own tie
       cell (``doc/physical.rst``, Next base-layer release).
     - none yet; a plan for the next base-layer release
   * - R-11
     - minor
     - No ID read in the first hclk cycle after a fabric reset.
     - The 1.2 bench reads ID in the first hclk cycle after two fabric
       resets, one cutting a STATUS read and one an ID read.
     - bench run ``reset_fabric`` on the 1.2 copy
   * - R-12
     - minor
     - Mutant 18 was set aside in one run and survived in another.
     - The cause is a configuration without the scan enable hold, which
       every project configuration has; the records are corrected.
     - ``runs/24_mutant_18.rst``: seven ``--only mutants`` runs

1,200 MHz grade plan
--------------------

The plan of the 1,200 MHz grade (release 1.2 synthesized and laid out again
at 833 ps) was read against the released design's documents, constraints,
flow settings and sign-off configurations, and against sign-off's notes on
timing and frozen layouts, which found GR-1 to GR-5. Margins marked as
estimates come from the plan's budgets, the 1.0 and 1.2 run records and the
kit's SS Liberty, not from a run. R-13 concerns the README. A covering run
marked open has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - GR-1
     - serious
     - The link outputs' 388 ps were counted from the clk pin, which left
       about 30 ps after a 245 ps sink, so the plan moved the link registers
       onto an early branch. Port budgets count from the mean clock
       arrival, so about 250 ps is spare. A register 60 ps early leaves
       sign-off's port-register window (5% of 833 ps, 41.7 ps, where 1.0
       measured 13.9 ps) and cuts the ``cor_ready`` to load select budget
       from 343 to 283 ps.
     - Port budgets count from the mean arrival. The link registers stay on
       ordinary leaves within the window, and the closure work goes to the
       ``cor_ready`` side.
     - sign-off timing on ``tse_1200``: the clocks check passed at every
       corner with a port skew of 15.1 ps (window 41.7 ps), and setup from
       ``cor_ready`` met at SS, +32.4 ps at the load select (run record
       *Closure and sign-off of the 1,200 MHz grade*)
   * - GR-2
     - serious
     - The 941 ps period stood in files that the grade shares with the
       released levels: the functional constraints (period, the 40%
       budgets of ``rst_n`` and scan, both crossing bounds, port delays),
       the flow settings, the power-ratio script and its power top, and the
       power-sources file. Left as they were, sign-off's sdc check fails the
       grade at 0.941 ns. Edited in place, they rebuild 1.0 to 1.2
       differently and the release's checksum step fails.
     - ``constraints/func.sdc`` takes the period from ``TSE_CLK_PS``
       (941 ps by default) with the port budgets of each period in a table.
       ``flow/config_1200.mk`` includes the 1.0 settings and overrides the
       period, the placement hooks and the threshold step. The power-ratio
       script takes ``--period-ps`` and checks it against the constraints,
       and the power top takes ``CLK_PS`` as a parameter. The grade reads
       its own feed points (``signoff/power_sources_1200.toml``). The long
       runs stay at 941 ps.
     - the 1.0 DEF rebuilt with the shared constraints to its released
       checksum (sha256 5ca2a8b2...); sign-off sdc and slack items on
       ``tse_1200`` (23 of 23 and 36 of 36 passed, run record *Closure
       and sign-off of the 1,200 MHz grade*); the 1.0, 1.1 and 1.2 DEFs
       equal to ``runs/released_defs.sha256`` after the change, in the
       working build and in the release run (run record *Release of the
       1,200 MHz grade*); the power-ratio log naming the period
       (``clk period 833 ps``, checked against the constraints' 833 ps)
   * - GR-3
     - minor
     - The STATUS unit gate is clocked about 80 ps ahead of the mean and
       has about 65 ps of setup, so its enable path from ``cor_ready`` has
       about 241 ps at 833 ps. The 1.2 layout's path took 256 ps and would
       miss by about 14 ps (estimate).
     - The budget is derived in the physical notes (1,200 MHz grade,
       Correction link). Synthesis brings ``cor_ready`` into the enable's
       last gate. Otherwise the gate's enable is widened to every cycle in
       which a set finishes while the buffer holds one, and the counter
       keeps its exact enable on its data path.
     - placed and sign-off timing at SS with the three ``cor_ready``
       endpoints named (``make grade-timing``): +32.4, +34.8 and +41.9 ps
       at SS, +36.4, +77.7 and +79.6 ps hold at FF. The enable met without
       the widened form (run record *Closure and sign-off of the 1,200 MHz
       grade*)
   * - GR-4
     - minor
     - A grade patch that registered the drop event would change the
       STATUS snapshot in the increment cycle under the same ID as 1.2.
     - A grade patch must be proved equal to the 1.2 RTL at every port and
       register by the equivalence checker, and the locked bench must pass
       unchanged. A change that shows at the ports or registers is not
       made but listed with its report.
     - no grade patch was needed, so the grade's RTL is the 1.2 copy and
       the locked bench passed on it at 833 ps (sign-off bench 16 of 16)
   * - GR-5
     - minor
     - At 833 ps hclk (2,500 ps = 3 x 833 + 1 ps) hardly moves in phase
       against clk, so the bench's reset and crossing cases meet nearly one
       phase, against a drift of 618 ps an hclk cycle at 941 ps.
     - With a grade patch, the bench runs at 941 ps as well as 833 ps.
     - no grade patch exists, so no run at both periods was needed. The
       1.2 copy's bench runs at 941 ps in ``tse_metal`` and at 833 ps in
       ``tse_1200``
   * - R-13
     - minor
     - The README had grown to three pictures and full tables for each
       release.
     - A short README with one picture and one table of targets for 1.2 and
       the grade. The history of the releases moved to the release notes.
     - the README itself

Compact derivative plan
-----------------------

The plan of the compact derivative (release 1.2 at 941 ps in at most 90% of
the 1.0 die) was read against the released floorplan, grid, clock and
budgets, which found CD-1 to CD-4. The plan then under review asked for 85%
of the 1.0 die. Figures marked as estimates come from the plan's 1.0
figures, not from a run. R-14 to R-16 come from the review of the grade's
results.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - CD-1
     - serious
     - At 85% the street narrowed to about 61 um holds 4,300 um2 at 65%
       of its placeable rows, against 1.0's rule of at most 60%, and the
       other cells go to about 80% of their rows (estimate).
     - The goal is 90% of the 1.0 die (22,173 um2). The street keeps at
       most 60% on its placeable rows, the other columns take the rest,
       each column's density on rows is reported at global placement, and
       halos and strips narrow only where pin access and DRC are seen to
       hold.
     - the floorplan check's column densities at the trial's global
       placement: 63.0% at the plan's 66 um, 57.2% at 71.0 um with the
       street's partial blockage, the other columns 69.5 to 74.4%; the
       congestion by layer and region at global route (run record *Trial
       of the compact derivative at placement*); the floorplan check on the
       signed-off layout, street 57.4% (run record *Sign-off of the compact
       derivative*). Halos and strips were not narrowed.
   * - CD-2
     - serious
     - The same power in less area raises the current density: 1.0's
       1.60% on VDD becomes about 1.88% at 85% (estimate).
     - The pad columns on the new die are listed (VDD 41 to 161 um, VSS
       21 to 141 um, pads wholly on the die), about 1.78% is expected at
       90% before the nearer pads count, and M8 and M9 are strengthened
       where the drop map shows need. The integration notes give the bump
       positions.
     - sign-off's ir check on ``tse_compact`` with the derivative's own
       feed points from its routed grid: 1.45% on VDD, 0.74% on VSS, with
       the 1.0 grid, which needed no strengthening (run record *Sign-off of
       the compact derivative*)
   * - CD-3
     - minor
     - The width cut followed the 1.0 cell areas before the solver moved
       east, so the east column would lose about 20% of its rows while
       taking the solver's table-read logic.
     - Each column is sized from the cells that it holds after the
       solver's placement is decided, and checked at global placement.
     - the physical notes (Compact derivative, Columns): the solver stays
       in the east column as in 1.0, the merge and east columns are sized
       from the first trial's 1,489 and 1,666 um2 to 20.9 and 21.3 um, and
       held 69.5% and 71.9% of their rows at the sized trial's global
       placement
   * - CD-4
     - minor
     - 176.7 x 118.5 um is not a whole number of sites and rows; rounded
       up it exceeds the cap, and at 430 core rows the stacks with their
       gaps do not fit.
     - The outline is given in whole sites and rows under the cap, and
       the gaps are derived from that core.
     - the physical notes (Compact derivative, Outline): 3,372 sites by
       451 rows, 22,172.9 um2, core 179.928 x 119.610 um, gaps 32.67 and
       26.01 um (32.40 and 25.82 um on the layout); sign-off's die area goal
       (22173, at most 22173)
   * - R-14
     - minor
     - The grade's synchronizer figures were scaled from 1.0 (about 200
       years at the highest read rate), not computed from its own layout.
     - ``make integration-figures`` prints each synchronizer's MTBF from
       the layout's own resolution time, with the receiving clock from the
       constraints and the rate assumed.
     - the grade's own layout: 698.7 and 698.4 ps, 380 years for both
       requests at 150 MHz of level edges; the derivative's: 795.8 and
       801.5 ps, 1.3e5 years at 145 MHz; 1.0's figures reproduce the
       integration notes' 1.2e5 years (integration notes, Crossings, 1,200
       MHz grade and Compact derivative). The figures stay estimates for
       the assumed tau and T0.
   * - R-15
     - minor
     - The grade's utilization read 66.4% in the README and 63.8% in the
       floorplan check, without saying what each counts.
     - The physical notes and the README name both: sign-off's figure is
       the flow's final design area (every placed cell but fill, taps
       included, with the macros) over the core on the routed layout; the
       floorplan check counts standard cells without taps and end caps,
       with the macros, on the placed DEF.
     - the physical notes (Compact derivative, Utilization) and the
       README's table: the derivative at 69.7% and 72.3%, the grade at
       63.8% and 66.4%
   * - R-16
     - minor
     - The four verdicts of the grade's run came from two invocations of
       ``make signoff`` after a watchdog time-out.
     - ``make signoff`` gives all five verdicts in one invocation on a
       clean clone, and the power-ratio watchdog is 900 s.
     - ``make signoff`` on a clean clone of c7c3dad with an empty build
       folder gave ``SIGNOFF PASS`` for ``tse``, ``tse_eco``,
       ``tse_metal``, ``tse_1200`` and ``tse_compact`` in one invocation,
       exit status 0 (run record *Clean make signoff with five verdicts in
       one invocation*); an earlier run on the release clone was ended
       after three verdicts (run record *Clean make signoff with five
       verdicts*)

Release 1.3 plan
----------------

The plan of release 1.3 (the 1.2 function laid out again for less power,
with the ID bits on tie cells) was read against the released design's
documents, scripts and sign-off configurations, which found P-1 to P-8. The
plan then under review asked for 10% less power at full load. R-17 to R-19
come from a reading of the released compact derivative.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P-1
     - serious
     - A 10% cut at full load (1.36 mW) was out of reach: two RVT layouts
       of the 1.2 function gave none, and the listed means about 0.2 to
       0.3 mW.
     - The target moves to quarter load (at most 4.07 mW, full load and
       idle no higher than 1.2's). A measured breakdown by group and unit
       and a savings table come before any layout, with the three-attempt
       rule for a miss.
     - ``make power-baseline`` on the 1.2 layout and the savings table (run
       record *Power breakdown of release 1.2 and the savings table of
       release 1.3*); three attempts to GDS, each measured by the
       power-ratio script (run record *Attempts at the quarter-load target
       of release 1.3*): 4.03 mW at quarter load, 13.42 mW full, 0.95 mW
       idle; a fourth attempt on the layout with the ID rows, delay cells
       for hold (run record *Release 1.3 with the ID rows: delay cells for
       hold, sign-off and the metal-only ID edit*): 3.97, 13.17 and
       0.93 mW
   * - P-2
     - serious
     - Flops moved to RVT by slack pick the synchronizers first, and their
       mean time between failures falls to about a year while the script
       still prints 1e5 years.
     - Flops stay LVT. The 1.3 flow holds the synchronizer flops against
       repair, and the integration-figures script fails when a stage has
       another master than the LVT SDFHx1.
     - the script on 1.3 (every stage SDFHx1, 1.2e5 years for both
       requests), on a planted swap of ``u_read_cdc.u_req_sync.stage1_q``
       to RVT (fails), and on the first attempt's layout, where repair had
       sized ``u_crst_sync`` to SDFHx2 (fails)
   * - P-3
     - serious
     - One power-ratio script with a 1.3 bound fails the five released
       levels and their ``lane_gate_open`` faults.
     - The bound is an option (``--bound LOAD=MW``) that only the 1.3
       targets pass.
     - ``make power-bound-on-1.2``: the 1.2 layout fails the 1.3 bound at
       4.521 mW against 4.070; the released levels' runs pass no bound
   * - P-4
     - serious
     - With group gates under the lane gate, bypassing that gate leaves the
       gated share high and the faults no longer fail.
     - Every fault of ``signoff/tse_power.toml`` is aimed at the 1.3
       netlist and layout. The lanes keep their unit gates with no gates
       added below them.
     - sign-off's faults check on ``tse_power``
   * - P-5
     - minor
     - The reset check and the model know only 0x75E0_0102.
     - The 1.3 ID patches cover the RTL, the bench and the reset check, and
       the model's release tables gain 1.3.
     - each patch seen to fail on the 1.2 RTL (bench: ID reads 75e00102,
       expected 75e00103; reset check likewise; 37 of 38 new model tests);
       bench, reset check and model tests pass on 1.3
   * - P-6
     - minor
     - A power patch proven against the 1.2 RTL differs at ``hrdata_q`` on
       an ID read.
     - The equivalence reference is the 1.2 RTL with the 1.3 ID patch.
     - the unit-gate patch proved against that reference, and failing on
       two planted enable faults; the capture SRAM gate patch was not
       decided by the checker and stands on the bench, mutants and long
       runs
   * - P-7
     - minor
     - A goal below 62.33 mW says nothing about the target.
     - Sign-off's ``power_mw`` is at most 62.33 mW, a bound against a
       full-load rise only; the target is the power-ratio script's bound.
     - sign-off's goals check on ``tse_power`` (it failed on the first
       attempt at 62.54 mW)
   * - P-8
     - minor
     - A fourth placement lengthens CI, and the 0x0104 edit was checked
       only by a gate-level read.
     - CI places 1.3 and runs its early check. The edited copy must also
       pass sign-off's frozen, routing, DRC and LVS checks.
     - CI with four placements: 638 s on a clean clone of d8644fa; the
       edit to 0x0104 on a copy of the 1.3 layout changed three nets on
       M2 and V1 only, reads 0x75E0_0104 at gate level, and passed
       sign-off's frozen, routing, drc and lvs checks (run record
       *Release 1.3 with the ID rows: delay cells for hold, sign-off and
       the metal-only ID edit*)
   * - R-17
     - minor
     - The derivative's hand-off folder holds integration notes written
       before its section.
     - Write the derivative's hand-off folder again from a commit whose
       notes describe it, with its DEF unchanged.
     - open: ``make release-compact`` has not run from 9ef6045 or later,
       whose integration notes describe the derivative
   * - R-18
     - minor
     - ``runs/released_defs.sha256`` lacks the derivative's DEF.
     - Add the derivative's DEF now and 1.3's at its release.
     - the derivative's DEF is listed (sha256 f87d2141...), and 1.3's
       (57c4dfaa...) since its release from 9ef6045
   * - R-19
     - minor
     - The README had grown to 188 lines, mostly history.
     - One picture and one table for the current release and the two
       derivatives; open items only for what is open now.
     - the README at this commit
