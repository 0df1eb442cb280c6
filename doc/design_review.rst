Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and saw only the requirements and the plan. Each of them worked concrete
cases through it and reported only the faults they could show. A second round
of cases was raised later against the plan and the requirements, a third
against the built reroute round and its mending, a fourth against the
plan for release 1.0 (held nets, registers, repair upsizes), and a fifth
against the faster Vt phase, the budget shares and the sized slew repair.
The tables
below keep each case with its severity, what was changed, and the test or run
that covers it. A row whose test does not exist yet says so.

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
