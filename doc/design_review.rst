Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and saw only the requirements and the plan. Each of them worked concrete
cases through it and reported only the faults they could show. A second round
of cases was raised later against the plan and the requirements, a third
against the built reroute round and its mending, a fourth against the
plan for release 1.0 (held nets, registers, repair upsizes), a fifth
against the faster Vt phase, the budget shares and the sized slew repair,
a sixth against the revised reroute round (every unfreed net held, edits
dropped at new markers), the footprint margin and the order of the repair
rows, and a seventh against the repair upsizes that take Vt steps down on
the paths they break. The tables below keep each case with its severity,
what was changed, and the test or run that covers it. A row whose test does
not exist yet says so.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Floors of ``min(s, W) + 5 ps`` put the worst endpoint of a start with
       WNS +48 ps 5 ps under its floor, so not even a no-edit batch passes. A
       3 ps hold floor failed every endpoint that starts between 0 and 3 ps.
     - high
     - Floors per endpoint as the specification's floors table gives them.
       The unedited start passes them.
     - ``tests/unit/floors.tcl`` (both signs of W, touched and untouched);
       every run's first acceptance judges the unedited start against its
       own floors
   * - 2
     - Hold judged only at the fast corner misses a wire-dominated path that
       is +10 ps at FF and -3 ps at SS.
     - high
     - Setup, hold, slew and capacitance in all four scenes.
     - ``tests/unit/hold_scenes.tcl`` (hold broken at the slow corner only,
       and in div at the fast corner only)
   * - 3
     - A checkpoint written after extraction in the same session loses the
       router's patches, and decaps placed after routing can break spacing.
     - high
     - Extraction only in throwaway processes; the checkpoint is written by
       the reroute process straight after routing; plain fillers only; DRC
       markers and ``check_placement`` are part of acceptance.
     - extraction and the reroute round run as child processes; markers
       come from ``drt::check_drc`` on start and round alike; on the reduced
       tile a round ends with the start's own marker count (80 against 80)
       and on the full tile with 414 against 415 (run 3, counted on the
       written checkpoint in a fresh process); the full-size result passes
       signoff's routing check (``runs/compute_tile/reclaim.md``), but run 3
       kept its Vt checkpoint, so no rerouted full-size result has been
       judged yet
   * - 4
     - One failing endpoint threw away the whole Vt phase, and a failing last
       reroute batch threw away every footprint edit.
     - high
     - Only the swaps in the failing cones are undone before acceptance runs
       again; the second reroute round drops only the failing cones' edits.
     - ``tests/unit/undo_cone.tcl`` (acceptance undoes the failing cone and
       the loads of its nets, and leaves an unrelated swap);
       ``tests/unit/mend.tcl`` (a failed round's setup, hold and slew misses
       are mended by Vt steps on their own paths, the steps are undone
       exactly, and the checkpoint gets master changes only)
   * - 5
     - ``detailed_route`` can stop with DRT-1231 on nets nobody touched,
       leaving no result.
     - medium
     - The reroute round runs in a child process on a copy of the last
       accepted checkpoint. A pin-access stop destroys the named nets' wires
       and routes once more; a second stop leaves the checkpoint as it was.
     - ``tests/unit/reroute.tcl`` (the stop parser, and a stand-in router
       that stops once and twice); ``tests/unit/reroute_stop.tcl`` (a round
       stopped by its time limit leaves the Vt checkpoint as the result).
       Real DRT-1231 stops were met on the reduced tile (``_11322_/B``) and on
       the full tile (a reset pin), and each retry finished
       (``runs/compute_tile_reduced/reroute.md``, ``runs/compute_tile/reclaim.md``)
   * - 6
     - A four-scene session gives a divided clock the slow corner's latency
       at the fast corner, so absolute screening slack reads tens of ps wrong.
     - medium
     - Screening judges the change from the main session's own start value,
       added to acceptance's start slack per scene.
     - the Vt acceptance logs screening's prediction against acceptance per
       scene and check, and the compute tile's run records give the figures,
       div and the fast corner included
   * - 7
     - Layer resistance from the technology LEF, which has none on ASAP7,
       lets M2 and M3 win a promotion; M1's setRC capacitance carries no load.
     - high
     - Layer RC from the session's ``set_layer_rc``, routing layers only; a
       routing layer without resistance is an input error.
     - ``tests/unit/inputs_timing.tcl`` (zero resistance on M3);
       ``tests/unit/promote.tcl`` (M6 and M7 with the platform's RC, a pair
       that follows ``set_layer_rc`` and the layers in use, and the rewritten
       guides)
   * - 8
     - Three reroute rounds at ASAP7's 10 to 25 minutes each overrun a
       90-minute budget.
     - high
     - One reroute round in the usual case, a revert-only second round at
       worst.
     - run time by step in ``summary.json``; run 2 took 51 minutes with no
       reroute round and run 3 took 89 minutes with two
       (``runs/compute_tile/reclaim.md``)
   * - 9
     - The slack band in both modes would force the DMA domain's worst path to
       twice the core's, because div runs it at twice the core period.
     - medium
     - The band applies to each mode's block WNS, set by the core clock; the
       DMA clock pin's period puts the DMA domain in the band in func.
     - the compute tile's start record in ``runs/``
   * - 10
     - CI had no room for a fault in constraints or settings.
     - medium
     - That fault is drawn from the reduced block's SDCs or the settings
       file and caught by signoff's timing checks or a unit test.
     - ``tests/faults/table.tsv``
   * - 11
     - Placement density does not set utilisation, and ASAP7 cells grow 8 to
       24% on the way to routing.
     - medium
     - ``CORE_UTILIZATION`` below the routed aim, and the routed figure that
       signoff measures is recorded with the baseline. The compute tile uses
       62% with a committed SRAM placement that leaves channels for the
       hold buffers in front of the SRAMs, and routes at 65.6%.
     - the compute tile's start record in ``runs/``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A hold, slew or capacitance miss present at the start passes every
       floor and is never repaired.
     - high
     - Hold misses at the start are mended first, by raising the Vt of cells
       on the early path that have setup slack, and slew and capacitance
       misses by lowering the Vt of the net's driver. What cannot be mended
       is listed in ``summary.json`` with its reason. Resizing within the
       area already freed is not built.
     - ``tests/unit/start_repair.tcl`` (planted slew and hold misses mended, a
       clock-pin miss listed with ``clock``); the full-size run in ``runs/``
   * - 2
     - In div the DMA ports are timed against an internal divided clock whose
       phase the partner cannot see, so a word can be lost while STA is clean.
     - high
     - ``dma_clk_out`` forwards the DMA-side clock from a mux of its own, the
       div SDC times the ports against a generated clock on that port, and
       the bench drives and samples the DMA side from ``dma_clk_out`` only.
     - ``tests/cases/compute_tile/tb/compute_tile_tb.sv`` in both modes
   * - 3
     - A swap that changes a register's clock-pin load moves a neighbour's
       clock arrival, which the undo rules never reach.
     - high
     - Screening undoes swaps on the failing path, on every cell that loads
       a net of that path and on the registers of the path's clock leaves;
       acceptance undoes the fan-in cone and the loads of its nets; a batch
       that still fails is undone whole. Registers keep their Vt by default,
       because the clock-pin load differs between flavours.
     - ``tests/unit/undo_cone.tcl`` (screening undoes the path's swaps and
       those of a sibling load, one at a time, and stops once the endpoint
       passes)
   * - 4
     - Touched endpoints got no noise allowance, so router noise on an
       untouched net could fail every footprint round.
     - medium
     - After a reroute the noise allowance comes off every setup floor, and a
       start hold slack between 0 and the guard gets a floor of 0.
     - ``tests/unit/floors.tcl``
   * - 5
     - Downsizing the unmarked driver of a dont-touch net reroutes that net.
     - medium
     - Every instance with a pin on a dont-touch net is protected, and the
       reroute round stops with an error before destroying a protected net's
       wires.
     - ``tests/unit/protect.tcl`` (dont_touch_net_instances);
       ``tests/unit/protected_nets.tcl`` (a net marked at test time keeps its
       cells out of both candidate lists, and the reroute round refuses it)
   * - 6
     - A synchroniser's first stage has nearly a period of slack and is a
       prime Vt candidate, which cuts its MTBF without any timing miss.
     - high
     - Synchronisers are protected: registers whose data comes from a clock
       of another source, the registers they drive, and reset synchronisers
       found from their asynchronous pins. Registers also keep their Vt by
       default.
     - ``tests/unit/protect.tcl`` (fifo_pointer_synchronizers,
       reset_synchronizers)

Third round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With ``hold_nets`` off the router rips up and reroutes nets that nobody
       edited, clock trunks included, and the marker passes and the DRT-1231
       retry free protected nets too.
     - high
     - Holding every unedited net as a special net was built, but the router
       reads the design once, at ``pin_access``, and then writes a wire on
       every held net. Acceptance retimes the whole block with every endpoint
       judged as touched, so a moved trunk shows up as failing checks (21 in
       run 3), which are mended or reverted. The noise allowance applies to
       rerouted batches only. Taken as the worst endpoint loss of a no-edit
       reroute it let the round cost 1.11 ps of div WNS (run 4), so the
       full-size target uses none. The special-net hold has since been
       replaced by holding the protected and near-critical nets on FIXED
       copies of their wires (specification, Held nets).
     - the full tile's runs 3 and 4 in ``runs/compute_tile/reclaim.md``;
       the held round of the reduced tile's reroute record
   * - 2
     - A start hold, slew or capacitance violation that the Vt phase repaired
       keeps its start figure as floor, so a round or its mending can bring
       it back and still pass.
     - high
     - A round is judged against a start re-based on the Vt acceptance for
       those checks, and mending never steps a start-repair cell.
     - ``tests/unit/rebase.tcl``; ``tests/unit/mend.tcl``
       (repair_cells_never_stepped)
   * - 3
     - At the measured figures (a round of 23 minutes, a marker count of
       about 10, acceptance and mending) the usual run takes at least 114
       minutes against the plan's 72.
     - high
     - None yet. Run 3 took 89 minutes with a Vt phase of 42 minutes and two
       rounds in a footprint phase of 43, inside the two hours that the
       requirements give but not well under them.
     - the full tile's run 3 in ``runs/compute_tile/reclaim.md``
   * - 4
     - With ``hold_nets`` off a round with its passes for new markers can
       outrun ``reroute_timeout``.
     - medium
     - None. Each child has its own limit of 3,600 s. The longest full-tile
       routing child so far took 1,160 s (the no-edit reroute, with one
       DRT-1231 stop), and run 3's rounds took 740 and 770 s.
     - the full tile's run 3 and noise measurement in
       ``runs/compute_tile/reclaim.md``
   * - 5
     - A failing slew, capacitance or marker check has no endpoint cone, so
       the revert round loses every edit.
     - high
     - For slew and capacitance the cone is taken with ``get_fanin`` to the
       failing pin, which holds the net's driver, and the loads of every net
       in the cone are added, so those checks do have a cone (read in the
       code). A round with new markers drops the edits that freed their
       nets, after two passes.
     - ``tests/unit/round.tcl`` (slew_cone_has_driver)
   * - 6
     - Mending reads the worst slack over the four scenes, so it can step a
       path that is not the one failing at acceptance.
     - medium
     - None. The mended checkpoint is judged again in every scene, so a
       wrong step costs leakage or fails the mend, which then reverts.
     - ``tests/unit/mend.tcl``
   * - 7
     - Mending predicts each step's gain in the main session, whose wires
       are the start's, not the round's.
     - medium
     - None. A Vt step keeps the footprint, so its gain depends little on
       the wires, and acceptance on the round's own extraction decides.
     - ``tests/unit/mend.tcl``
   * - 8
     - A kept round can cost more leakage in mending steps than its
       downsizes save.
     - medium
     - A mended round is kept only if the leakage that its mending steps add
       is less than what its edits save.
     - ``tests/unit/round.tcl`` (mending_that_pays, mending_that_costs)
   * - 9
     - Acceptance compares marker counts, so a round that adds one marker and
       removes another passes with a new marker.
     - medium
     - Markers are compared with the start's by rule, layer and box, so a
       new marker fails the round whatever the count.
     - ``tests/unit/markers.tcl``; planted fault f06
   * - 10
     - The change list replays a round's mending steps before the round, not
       after it.
     - low
     - None. A Vt step keeps the footprint and pin shapes, so the route is
       the same in either order.
     - ``tests/unit/replay.tcl``
   * - 11
     - The noise allowance could pull a setup floor below zero for an
       endpoint that started positive.
     - low
     - Already covered: no setup floor is below ``min(s, 0)``.
     - ``tests/unit/floors.tcl``
   * - 12
     - Slew and capacitance mending takes one step on the driver even when
       that does not cover the shortfall.
     - low
     - None. The driver has at most one faster flavour left in most cases,
       and acceptance decides.
     - ``tests/unit/mend.tcl``

Fourth round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A register swapped in a Vt batch shares the clock leaf of an endpoint
       with ``s = W``. Its clock pin capacitance moves the leaf by 0.04 ps
       and the endpoint falls under its floor, and neither undo rule holds
       the register, so every acceptance of the batch fails the same way.
     - high
     - A register swap marks every endpoint on its clock leaf as touched,
       screening refuses it where one of them is within ``leaf_shift`` of
       its floor, and both undo rules search the launch and capture leaves'
       registers.
     - ``tests/unit/round.tcl`` (leaf_endpoints,
       register_swap_refused_near_leaf_floor); the reduced tile's register
       record in ``runs/compute_tile_reduced``
   * - 2
     - A hold path at +0.4 ps at the fast corner, every cell at the top Vt
       and no edit in its cone. The router moves one of its nets around a
       marker near a downsize and hold reads -0.2 ps. Mending has no step
       and the revert has no edit, so the round is lost.
     - high
     - Endpoints within ``critical_margin`` of their hold floor at either
       corner have their early paths' nets held. A failing endpoint with no
       edit in its cone has every net of its cone held in the second round.
     - ``tests/unit/round.tcl`` (hold_path_held); the cone hold has not yet
       met a failing round in a run
   * - 3
     - A start slew violation on a near-critical path whose SLVT driver has
       no faster flavour. The upsize that clears it touches held nets, so it
       is forbidden and the violation is listed although an upsize clears it.
     - medium
     - The nets of a repair edit leave the held set for its round, a
       protected net never does, and their endpoints are judged as touched.
     - ``tests/unit/round.tcl`` (repair_nets_leave,
       protected_net_never_leaves)
   * - 4
     - DRT-1231 on the clock pin of a register beside a downsize. Destroying
       the named net's wire reroutes a protected clock leaf, and the
       after-round comparison fails the round.
     - medium
     - A stop on a held net's pin never frees the net. The edits and fillers
       within ``access_sites`` sites of the pin are put back and legalised,
       and the router runs once more.
     - ``tests/unit/round.tcl`` (edits_near_pin); a forced stop in the
       reduced tile's reroute record
   * - 5
     - A round with repair upsizes paid for by downsizes and removals. The
       revert takes back part of the freed area and the result is larger
       than the start, which acceptance never checked. Upsizes could also
       mend a failed round, which has no routed round left.
     - medium
     - Every acceptance checks the standard-cell area against the start. The
       revert drops the upsizes that gained least while the freed area does
       not cover them, and mending uses Vt steps only.
     - ``tests/unit/area.tcl``; ``tests/unit/round.tcl``
       (upsize_refused_without_freed_area)

Fifth round
-----------

The Vt phase had used a whole 90-minute budget on the full tile, so the
reroute round was never reached. The change gave two-step targets, a larger
batch after a good one, grouped undos in mending, budget shares for the Vt
phase and removal screening, and a probe of every driver size for slew.
One reviewer who had no part in it worked cases from the ASAP7 tables.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Ten INVx1 SLVT cells in series with 35 ps above the floor. Two steps
       cost 7.9 ps each against 3.3 ps for one, so all ten go to RVT, the
       path misses by 44 ps, and mending puts six back to SLVT, which then
       cover no single step. The leakage left is 7.3 times that of ten
       single steps.
     - high
     - One step a pass, as before. The second step, worth a tenth as much
       per picosecond, waits for the next pass.
     - ``tests/unit/vt_targets.tcl`` (one_step_up,
       second_step_in_later_pass); the first release attempt kept 6 to 193
       of 400 swaps in its batches 5 to 17 with two-step targets
   * - 2
     - The cost of a master pair came from one sample instance. With a
       12 fF sample every INVx1 SLVT cell needs 13.4 ps for one step, and a
       lightly loaded cell that needs 4.2 ps is never tried. With a light
       sample a heavy cell is sent up and misses by 22 ps.
     - high
     - Each candidate is costed by its own worst arc delay times the step's
       delay share, which is measured per pair and moves little with load.
     - ``tests/unit/vt_targets.tcl`` (cost_follows_own_arc_delay,
       slack_covers_cost); min_slack_covers_share_spread is a listed miss,
       since 50 of 4,133 candidates on the reduced start exceed their
       estimate by more than ``vt_min_slack``
   * - 3
     - With the shares, screening ends at 54 minutes of 90, and a first
       round, acceptance, mending and a revert round reach 114 minutes,
       since nothing checked the budget before the second round.
     - medium
     - The revert round starts only if a round as long as the first can end
       within the budget; otherwise the last accepted checkpoint stands.
     - ``tests/unit/revert_budget.tcl`` (revert_round_past_budget,
       round_fits_whole_budget)
   * - 4
     - Two slew violations on one net, one failing only at func_slow by
       0.77 ps and one only at func_fast by 4.02 ps. The first row keeps
       the smallest size that clears its own pin, and the second finds the
       driver repaired and is left to an unscreened promotion.
     - medium
     - Driver sizes are probed on the worst figure over every open slew and
       capacitance violation of the net.
     - ``tests/unit/size_probe.tcl`` (probe_reads_worst_of_net,
       second_row_of_net_shared)
   * - 5
     - When no driver size clears, the sizes are screened by the figure they
       reach, so the largest (BUFx24 from BUFx2, 0.36 um2) is kept first and
       can use up the area that other rows need, while a promotion might
       have cleared the net with a smaller driver.
     - low
     - None yet. The promotion is decided by the router, and the probe
       does not estimate it. Listed in the known issues.
     - none

Sixth round
-----------

The release round left new markers on two nets that no edit had freed, and
it failed 16 setup checks by up to 4.75 ps through its own downsizes and
removals. The change holds every net that a round's edits do not free,
drops the edits that new markers blame and routes the round again from its
base (since revised: a pass that drops no removal takes the blamed edits back
on its own checkpoint), asks ``footprint_margin`` of setup slack through every downsized or
removed cell, and runs the hold repair rows first and the slew and
capacitance rows upstream first. The cases below were worked through these
rules with figures from the compute tile's release record and from the
reduced start, timed in read-only sessions with its start acceptance and
routed once with every unfreed net held. The Fix column gives what was
changed, or the reason for none.

Holding every net costs what the plan says. On the reduced start the
signatures of its 9,471 routed nets took 4.1 s, the FIXED copies 3.4 s and
the comparison 3.6 s, which scales to about a minute a route for the full
tile's 50,791 nets. The signatures stay in memory through the route, 192 MB
here and about 1 GB at full size. The held round of the reduced start
(``footprint_batch_size`` 60, 113 edits, 166 nets routed, 9,252 held,
4 threads) routed in 364 s with a
router peak of 5.7 GB. The router reported no violation at its end, and the
checker on the written database found 4 new ``Lef58EolKeepOut`` markers on
the merged nets of two removals, one of them promoted.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 6
     - The margin is read on the main session's absolute slack, which on
       the reduced start lies more than 50 ps above acceptance at 382 of its
       1,261 endpoints (375 of them in ``u_cmd_fifo``). The buffer
       ``place816`` (BUFx6f to BUFx4f, 26 pins) reads 215.33 ps through the
       cell and passes the bar of 117.03 ps, while the worst path through it
       ends at ``u_cmd_fifo.store[2][32]`` only 11.41 ps above its func_slow
       floor as screening predicts it. The downsize costs 9.15 ps and
       screening passes it at 2.26 ps. In the batch of 48 downsizes that
       screening passed on that start, two such buffers left five endpoints
       between 2.26 and 4.66 ps above their floors, inside the 4.75 ps error
       that the margin was set for. The held round above routed the other
       one, ``place823``.
     - high
     - Built but off by default: screening of downsizes, removals and
       hold-row edits can add ``wire_guard`` to the setup floor of every
       endpoint whose slack the edit lowers, read as screening reads slack.
       At 2 ps it passed no downsize at full size (release attempt of
       9dfbb5e), because any loss counts. The round relies on the 15 ps
       candidate filter, mending and the revert round. Listed in the known
       issues.
     - ``tests/unit/screen_margin.tcl``
   * - 7
     - Even when it is read as screening reads slack, the margin is checked
       before any edit, and screening then lets the edit take its endpoints
       down to the floor. At the slow corner a downsize on the reduced start
       can cost tens of picoseconds through the cell (49.34 ps for
       ``_11296_``, AOI21x1 to AOI21xp33). Of 271 candidates tried whose
       fan-out endpoints were all at least 15 ps above their floors, 21
       leave one between 0 and 4.75 ps above it when downsized alone, and
       each passes screening's setup check. For example ``_12001_`` (NAND2x1
       to NAND2xp33) takes ``g_row[1].g_col[0].u_pe.product[15]`` from
       17.94 ps to 0.07 ps above its div_slow floor. The errors of several edits in one cone add up
       besides, as with the downsize and two removals behind the release
       round's worst endpoints.
     - high
     - The same fix as row 6. A guard of 15 ps refused every downsize on
       the reduced tile, and 2 ps is twice the worst miss of the first round
       that held every unfreed net (0.9 ps, full tile, run 6).
     - ``tests/unit/screen_margin.tcl``
   * - 8
     - Repair edits take no margin, but a hold row's edits slow their paths
       on purpose. A hold row downsizes a cell on the early path of an
       endpoint at -1.5 ps of hold. The same cell lies on a setup path
       1.2 ps above its floor, and screening costs the downsize 1.0 ps
       there and passes it at 0.2 ps. The downsized cell's nets are judged
       as a routine downsize's are, with the error of up to 4.75 ps that the
       margin covers, and the setup path can reach acceptance 4.5 ps under
       its floor. A routine downsize of the same cell would never have been
       a candidate.
     - medium
     - A hold row's downsizes and load upsizes are screened with the guard
       of row 6. A slew or capacitance upsize takes none.
     - ``tests/unit/screen_margin.tcl``
   * - 9
     - Ordering the rows upstream first does not help when the upstream row
       ends in a promotion, because a promotion is not estimated in the main
       session. In
       the release run the reset net's INVx1 driver broke setup elsewhere at
       INVx2 (40.95 ps against a floor of 42.13 ps), so the larger sizes were
       skipped and the row ended with the promotion of the net. The row of
       ``place9036``, which the reset net feeds, now runs after it, but
       every size of that buffer still worsens the reset net's own slew
       violations in screening and is refused for slew, as in the release
       run. The order changes nothing in the case that it was made for. A
       slew refusal does not stop the larger sizes either, and each of them
       still costs a screening of about 10 s.
     - high
     - Not fixed. Estimating a repair promotion in the main session is
       listed in the known issues. The order still serves a chain whose
       upstream row ends in a size, as on the reduced tile, where the reset
       net's INVx2 passes screening.
     - no test
   * - 10
     - Screening floors stay the start's for the whole round, so a later row
       can take back what a hold row gained. An endpoint starts at -2.0 ps
       of hold at func_fast, which the Vt phase could not mend. Its hold row
       downsizes a cell on its early path and reaches +3.0 ps. The slew row
       that follows upsizes the INVx1 driver of a net on the same early
       path, whose faster transition takes 4.0 ps off that path. The
       endpoint falls to -1.0 ps, which is above its screening floor of
       -2.0 ps and above the round's re-based floor, and screening and
       acceptance both pass. The violation stays open while its try is
       recorded as ``kept`` at +3.00.
     - medium
     - Not fixed, and listed in the known issues. Acceptance reads the
       violation as open, so the try's ``kept`` outcome overstates it but
       the bar is judged on the result.
     - no test
   * - 11
     - A marker pass drops the blamed edits and routes the rest without
       screening them again, although removals were screened with the
       round's downsizes in place. An endpoint has +6.0 ps of hold at
       func_fast. A downsize two stages up its early path adds 2.5 ps, and
       the removal of a buffer on the same path takes 5.0 ps off. Screening
       passes the pair at +3.5 ps against a floor of 3.0 ps. A new
       marker at the downsize drops it, the next route keeps the removal,
       and the endpoint reaches acceptance at +1.0 ps, under its floor.
       Once a marker pass has run, a revert round no longer fits in the
       budget (row 15), and only mending can keep the round.
     - medium
     - Not fixed. Acceptance judges the routed round, and mending or the
       revert round takes what screening would have dropped. Listed in the
       known issues.
     - no test
   * - 12
     - New markers that are left after the last pass have no failing cone.
       The revert round as the specification gives it drops only the
       failing cones' edits, so it would route the same edits into the same
       markers, and the code keeps none of the round's edits instead. In the
       release run 4 new markers after the third route cost all 117 edits
       of the round.
     - medium
     - Not fixed. Later passes now take back blamed edits on their own
       checkpoint, so clean nets keep their wires and the passes converge
       where the earlier routes from the base did not. Listed in the known
       issues.
     - no test
   * - 13
     - Marker blame keeps one edit per freed net, but a slew row can keep a
       driver size that does not clear its net and then promote the same
       net as well. Two edits then free that net. A new marker on that net drops the
       promotion only. The next pass routes the net again for the upsize,
       and a second marker there uses up the last pass.
     - low
     - Fixed as proposed: a marker blames every edit that frees one of its
       nets.
     - ``tests/unit/marker_blame.tcl``
   * - 14
     - With ``hold_nets`` 2 every net is either held or freed, and every
       freed net's wire is destroyed before the route. A pin-access stop
       (DRT-1231) at a freed net's pin therefore finds no wire to destroy,
       the child fails with nothing left to free, and the footprint phase
       routes the whole round again without the edits on that net, once and
       with no budget check. On the reduced tile ``_11322_/B`` had no access
       point in every route that computed access afresh, and any edit that
       frees its net would stop the round this way.
     - medium
     - Partly fixed: the second try starts only where the budget allows
       (row 15). Detaching the wires instead of destroying them is not
       built, and is listed in the known issues.
     - ``tests/unit/screen_margin.tcl`` (budget check); the stop itself
       has no test
   * - 15
     - After removal screening ended at 54 minutes, the release run spent
       1,606 s on the start's markers, three routes with their marker reads,
       extraction and acceptance, which leaves about 390 s a route once the
       77 s marker reads and about 120 s of extraction and acceptance are
       taken out. With about 60 s a route for holding every net, a round with
       its two marker passes takes about 28 minutes rather than 20 to 25, and
       the usual run ends at about 90 minutes with 3 minutes for extraction
       and acceptance, 4 for mending and 1 for the outputs. Neither a marker
       pass nor the second try after a pin-access stop (row 14) checks the
       budget. A stop in the first route ends the run at about 97 minutes,
       and one in the last pass at about 114.
     - medium
     - A marker pass and the second try after a pin-access stop start only
       if a route as long as the last one ends within the budget. The
       specification's run time section now gives about 28 minutes for a
       round with its passes.
     - ``tests/unit/screen_margin.tcl``

Seventh round
-------------

At full size the reset net's INVx2 broke one setup path by 0.94 ps and left
13 slew violations open. The change tries such a size once more with Vt
steps down on the paths it broke, keeps or gives back the size and its steps
together, sends the steps to the router as plain swaps, and records them in
``tries``, the change list and ``summary.json``. A slew or capacitance row
whose driver has no larger size now records ``largest``. The cases below
were worked through these rules with figures from the run records and from
read-only sessions on the reduced start, which loaded its four scenes in the
main session with the package's own procedures on four threads and ran no
acceptance. The Fix column gives the change proposed.

On the reduced start the reset net's driver ``_15915_`` (INVx1 RVT) is fed
by the net ``_00080_``, whose other loads are two OR3x1 cells. At INVx2 it
slows 367 endpoints in the main session by up to 0.093 ps and takes up to
19.96 ps of removal slack at 68 ``RESETN`` pins. At INVx8 the setup loss
reaches 16.4 ps, and at CKINVDCx20 73.0 ps at 437 endpoints. A timing update
with a read of all 1,318 endpoints took 1.1 to 1.3 s, and a read alone
0.7 s.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - The steps mend one endpoint at a time, each with the first cell of
       mending's order on that endpoint's own worst path. On the reduced
       start the INVx2 size of ``_15915_`` slows 367 endpoints, 364 of them
       through one load of its input net (the OR3x1 ``_09315_``, already
       SLVT). On the start the first cells of mending's order on their
       paths are 317 different instances. If more than about 40 of those
       endpoints lie within 0.093 ps of their floors after the Vt phase,
       the loop stops at ``mend_limit`` and gives the size back. One step
       of the XNOR2x2 ``_09310_`` from RVT to LVT (1.1 nW) lies on 354 of
       the paths, and tried in the same session it won back the loss at
       those 354 (by up to 11.7 ps).
     - medium
     - Each step takes the cell that lies on the most worst paths of the 20
       endpoints furthest under their floors, and among equal counts the
       first in the worst endpoint's mending order.
     - no test yet; ``upsize_steps`` covers a size rescued by one step
   * - 17
     - Each step costs about one screening of the block, a timing update
       and two reads of every endpoint, which took about 10 s at full size
       in the compute tile's second release attempt. A size that runs to
       ``mend_limit`` therefore costs about 40 screenings, or seven minutes
       at full size. Only the sizes larger than one that broke setup are
       skipped, so each smaller size that breaks setup runs the loop again.
       A BUFx2 driver has 11 larger sizes, and on a net that only BUFx12 and
       larger clear, one row can run eight loops, about an hour. The budget
       share is checked only before each row, so removal screening gets no
       time and the round would start long after 72 minutes, when the plan
       starts no round.
     - high
     - As proposed: one size a row, the first that breaks setup, and
       ``screen_budget_share`` checked before every step.
     - no test yet
   * - 18
     - At INVx2 the reset net's driver on the reduced start takes up to
       19.96 ps of removal slack at 68 ``RESETN`` pins. Where one of those
       checks starts within that of its floor, the size breaks hold and
       setup together, and the try records whichever failure comes first in
       endpoint order. When that is setup, the loop compares the hold of
       each step with the state before the size, so every step sees the
       size's own hold miss, is taken back and has its cell passed over
       until the cells or ``mend_limit`` run out. The size then goes back
       as before, after about 40 screenings for nothing.
     - medium
     - A size with any new hold failure gets no steps. A step's hold check
       still compares with the state before the size, which is the same
       once the size breaks no hold.
     - no test yet
   * - 19
     - The steps' hold check uses the screening floors, which stay the
       start's, while the round's judge re-bases a start hold violation on
       the Vt acceptance. An endpoint H starts at -2.0 ps of hold and reads
       +0.3 ps at the Vt acceptance because a ranked batch raised a cell D
       on its early path. D also lies on the worst path of the endpoint
       that a slew size broke by 0.94 ps, and as a raised cell it comes
       first in mending's order. Its step takes H to -0.2 ps, which
       screening passes against -2.0 ps and the round's judge fails against
       0. Mending may not step D, an edit of the round, so the revert drops
       D and the size with it. The code also steps the cells of the start
       repair, which mending never does. Neither tile's start has a hold
       violation, so the case waits for a block that has one.
     - medium
     - The steps pass over the start repair's cells as mending does. The
       hold check still uses the screening floors, listed in the README.
     - no test yet
   * - 20
     - The steps stop as soon as screening passes, so the rescued endpoint
       ends within one step's surplus of its floor, on a path through the
       size's input net, which the round reroutes. Run 6's held round
       missed by up to 0.9 ps on rerouted nets. A register step is not
       checked against ``leaf_shift`` either. A DFFHQx4 that a Vt batch
       raised from LVT to RVT saved 2,268 pW, less than any logic master
       of the reduced start raised from SLVT (3,023 pW at least, for
       INVx1), so mending's order steps an
       endpoint's own capture register before those cells, and the
       register's clock pin (0.462 fF in LVT against 0.449 fF in RVT)
       moves the leaf of an endpoint that is left 0.02 ps above its floor.
       On the reduced tile the Vt acceptance failed two ports by 0.098 ps
       whose budgets register swaps had moved.
     - medium
     - Registers are never stepped. The steps still stop at the touched
       floor, which holds ``setup_guard`` above the scene's WNS, and
       mending aims one guard higher, listed in the README.
     - no test yet
   * - 21
     - A mend is kept only if its steps add less leakage than the round's
       edits save, and those edits include the repair upsizes and their
       steps, which add leakage. The reduced tile's kept trial round saved
       70 nW, and its 12 mending steps added 54 nW. Had the reset net's
       INVx2 taken four steps on the path it broke, at the 4.5 nW that a
       mending step cost in that round, the edits would save 52 nW, the
       mend of the ten product registers would fail on leakage, and the
       round would go to the revert, which at full size does not fit the
       budget. The same round with no failing check is kept whatever its
       repairs cost.
     - high
     - As proposed: the repair edits count on neither side of the balance.
     - no test yet
   * - 22
     - A pin of a held net within ``access_sites`` of the upsized driver
       loses access (DRT-1231). The child puts back the edits near the pin,
       the driver among them, but the steps came to it as plain swaps,
       which are not edits there, so they stay on the checkpoint. The main
       session drops only what the child names and runs neither the
       pairing nor the area balance, so the round is judged with the steps
       and without their size. If it passes, the steps are kept and counted
       while the violation stays open. Without the size the broken paths
       are faster than screening saw them, so a step can also fail hold
       there.
     - medium
     - After a pin-access stop the main session runs the pairing and the
       area balance on the kept edits, and the steps of a dropped size are
       undone on the checkpoint as master changes, as mending applies its
       steps. Not built, listed in the README.
     - ``upsize_steps.pin_stop_drops_steps_with_size``, a listed miss
   * - 23
     - The change list writes a step as a plain ``reclaim_resize`` line,
       and nothing in it names the size that the step serves. A replay
       routes a freed net differently from the run, and when its route
       leaves a new marker on the size's input net, its marker pass drops
       the size and keeps the steps, because the pairing lives only in the
       run's memory.
     - low
     - A step line names the size it serves (for example as a trailing
       argument), and the replay's drops keep the pairing. Not built,
       listed in the README.
     - no test yet
   * - 24
     - Flavours are the members of a family with identical LEF, but ASAP7
       gives four pairs of CKINVDC drive strengths one footprint (x5p33 and
       x8, x6p67 and x10, x9p33 and x14, x11 and x12). CKINVDCx9p33 and x14
       both measure 1.512 by 0.27 um, so their size holds six masters in
       leakage order (x14 SLVT, x9p33 SLVT, x14 LVT, x9p33 LVT, x14 RVT,
       x9p33 RVT). A slew row whose driver is CKINVDCx9p33 records
       ``largest``, since no larger size of the family has six members,
       although CKINVDCx16 and x20 are larger. A step down from CKINVDCx9p33
       RVT gives CKINVDCx14 RVT, a stronger inverter with a 7.81 fF input
       against 5.79 fF, which loads the size's input net more and is
       written and counted as a Vt step. On the reduced start these masters
       serve only as dummy loads of the clock tree, which are protected.
     - low
     - Members of one footprint are split by drive, which the output's
       ``max_capacitance`` gives (368.64 fF for x9p33 and 737.28 fF for x14
       at every Vt), so that a size holds one master per flavour, and
       ``largest`` is recorded only where no member of the family has a
       larger area. Not built, listed in the README.
     - no test yet
   * - 25
     - A step can take back a Vt batch's swap (an INVx1 that a batch raised
       from SLVT to LVT goes back to SLVT), but the steps bypass the Vt
       record. ``summary.json`` then counts the cell under ``vt_swaps``
       with its 3,023 pW saving and under ``repair_steps`` with the same
       cost, and ``reasons.tsv`` gives the cell, now at SLVT, a ``setup``
       reason that does not name the repair. A step dropped with its size
       by the area balance reads ``acceptance`` while its size reads
       ``area``.
     - low
     - A step that takes back a Vt swap leaves the Vt record, as a mending
       step does, a stepped cell is listed with a reason that names the
       size it serves, and a step takes its size's outcome. Not built,
       listed in the README.
     - no test yet
