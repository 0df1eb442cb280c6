reclaim user guide
==================

reclaim takes a block that the stock flow has already placed, routed and
extracted, and gives back some of its standard-cell leakage. It raises cells
to a higher threshold voltage where the slack allows it, downsizes cells, and
removes buffers and hold cells that the netlist no longer needs. Each batch of
edits is timed at the slow and the fast corner in all modes, with a 5% early
and late derate, and a batch is kept only if no endpoint falls below its
floor. The floors come from the start itself. An endpoint may give up slack
that it does not need, but the setup WNS at the slow corner does not fall and
no new hold, slew or capacitance violation appears. What you get back is the
edited block, a change list that replays on the same start, and a reason for
each cell that stayed at low Vt.

A run goes through six steps, and ``run.log`` names each one as it starts
and says how long it took.

#. ``read`` reads and checks the database, Liberty, SPEF and SDCs, and
   compares the SPEF with reclaim's own extraction.
#. ``start_acceptance`` times the unedited start in one fresh OpenROAD per
   scene. The endpoint floors are taken from this timing.
#. ``vt`` repairs the start's hold, slew and capacitance violations by Vt
   changes, then swaps the Vt candidates up in ranked batches.
#. ``vt_acceptance`` times the Vt result again in fresh processes on a fresh
   extraction and undoes the swaps in any failing cone.
#. ``footprint`` screens downsizes, buffer removals and repair edits and
   routes them in a reroute round, which is judged like any batch.
#. ``finish`` writes the outputs.

Screening in the main session is fast but approximate. Acceptance in fresh
processes is the authority, and only what it passes ends up in the result.
The rules behind the floors are in the reclaim specification, section
Floors.

Inputs
------

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Input
     - Requirement
     - Compute tile
   * - Database
     - placed and routed, all signal nets with wires
     - ``6_final.odb`` from the stock flow
   * - Liberty
     - all Vt flavours of the families in use, and all macros, at each corner
     - ASAP7 NLDM files for LVT, RVT and SLVT at SS and FF, and
       ``fakeram7_256x32.lib``
   * - SPEF
     - one per corner, extracted from this database with the rules that are
       passed as ``-rcx_rules``
     - ``6_final.spef`` for both corners, with ``rcx_patterns.rules``
   * - SDC
     - one or more files per mode
     - ``sdc/func.sdc`` and ``sdc/div.sdc`` in the block's case folder
   * - Layer RC
     - a script of ``set_layer_rc`` and ``set_wire_rc`` commands
     - ``setRC.tcl`` in the platform folder
   * - Dont-use list
     - glob patterns of masters that no edit may use (optional)
     - the platform's ``DONT_USE_CELLS``

Families and their Vt flavours are built from the fast-corner Liberty, by
function, pin names and LEF footprint, never from cell names. A flavour that
the fast corner has and another corner lacks stops the run. A flavour that you
leave out at all corners is not an error. reclaim simply does not use it, and
the saving is smaller.

Note that the ASAP7 ``lib/NLDM`` folder holds the FF corner of the RVT
``SIMPLE`` library under two names (the ``211120`` name is a link to the
``250407`` file) and a set of ``DFFHQN*_FAKE`` files, so a glob over the
folder reads cells twice. List the files that the stock flow read, as the
example below does. Reading them gives about 150 warnings on the reduced tile
(STA-1212 from the libraries, STA-1111 because the FF RVT ``SIMPLE`` library
has XOR2 arcs that the SS one lacks, and STA-1062 from the forwarded DMA
clock). The project's setup for the test blocks gives the same warnings.

The stock flow on ASAP7 writes one SPEF, and its rules file has a single
process corner, so both corners name the same SPEF. reclaim extracts each
checkpoint again with the rules you give, and the start's floors are only
meaningful if the given SPEF agrees with that extraction. The check at the
start compares total capacitance per net and stops the run when they differ by
more than ``spef_total_tolerance`` over the block or ``spef_net_tolerance`` on
any net above 1 fF.

Each mode's SDC files are read with ``read_sdc -mode`` and with
``::clock_tree_built`` set, so budgets count from the built tree. All clocks
are propagated, and reclaim reads ``set_timing_derate -early 0.95 -late
1.05`` after your files, which replaces any derate the SDC sets. An SDC is
sourced from its own path, so ``info script`` finds the files beside it.

Setup script
------------

A run is described by a setup script in Tcl. It declares the corners, the
modes, the layer RC and the dont-use list, may override settings, and ends
with ``reclaim_run``. This one runs the compute tile from the stock flow's
results, started from the top of the repository. For a quick run on the
reduced tile, set ``start`` to
``build/stock/compute_tile_reduced/results/asap7/compute_tile_reduced/base``.
For a run of the Vt phase alone, add ``reclaim_set footprint_phase 0``.

.. code-block:: tcl

   # reclaim on the compute tile
   set platform $::env(FLOW_HOME)/platforms/asap7
   set lib_dir $platform/lib/NLDM
   set rules $platform/rcx_patterns.rules
   set start build/stock/compute_tile/results/asap7/compute_tile/base
   set sdc_dir tests/cases/compute_tile/sdc

   proc corner_libs {corner} {
       global lib_dir
       set files {}
       foreach vt {LVT RVT SLVT} {
           foreach group {AO OA SIMPLE} {
               lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
           }
           lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
           lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
       }
       lappend files $lib_dir/fakeram7_256x32.lib
       return $files
   }

   # corners and modes
   reclaim_corner slow -role slow -liberty [corner_libs SS] -spef $start/6_final.spef -rcx_rules $rules
   reclaim_corner fast -role fast -liberty [corner_libs FF] -spef $start/6_final.spef -rcx_rules $rules
   reclaim_mode func -sdc $sdc_dir/func.sdc
   reclaim_mode div -sdc $sdc_dir/div.sdc
   reclaim_layer_rc $platform/setRC.tcl
   reclaim_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

   reclaim_set threads 4
   reclaim_run -db $start/6_final.odb -out build/reclaim/my_run

It is started with

.. code-block:: sh

   bin/reclaim my_setup.tcl

which runs the script in a fresh OpenROAD with the package loaded. Relative
paths in the script are taken from the folder that ``bin/reclaim`` is started
in. The repository's setup for the test blocks, ``flow/reclaim_setup.tcl``,
does the same with the start, output and case folders taken from the
environment (``START``, ``OUT``, ``BLOCK_DIR``).

The exit status tells you how the run ended.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Status
     - Meaning
   * - 0
     - the run finished and wrote its outputs
   * - 2
     - an input or usage error, with one line ``reclaim: error: TEXT`` on
       standard error and in ``run.log``, and nothing else in the output
       folder
   * - 1
     - any other stop, with ``reclaim: internal error: TEXT`` on standard
       error and the Tcl trace in the OpenROAD output

Note that ``reclaim_run`` empties its output folder before it starts, so never
point ``-out`` at a folder that holds anything you want to keep. The input
database is not written.

The child processes (extraction, one acceptance per scene, the reroute
round and the marker count) write their jobs and logs under ``work/`` in the
output folder. When ``run.log`` says that a child failed, the line names the
log to read.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Command
     - Use
   * - ``reclaim_corner NAME -role slow|fast -liberty FILES -spef FILE -rcx_rules FILE``
     - Declares a corner. FILES holds all Vt flavours and macro views for
       that corner. At least one slow and one fast corner are needed.
   * - ``reclaim_mode NAME -sdc FILES``
     - Declares a mode. Each mode is timed at each corner, and the scene of
       mode M at corner C is named ``M_C`` (``div_fast``).
   * - ``reclaim_layer_rc FILE``
     - Names the layer RC script, sourced once the database is read. Wire
       estimates and layer promotion use it.
   * - ``reclaim_dont_use PATTERNS``
     - Masters that no edit may swap or size into, as glob patterns.
   * - ``reclaim_set KEY VALUE``
     - Overrides one setting. The value must be a number.
   * - ``reclaim_run -db START.odb -out DIR [-time_budget MIN]``
     - The whole run.
   * - ``reclaim_replay -db START.odb -changes FILE -out DIR [-no_edits]``
     - Replays a change list on its start. With ``-no_edits`` it reroutes the
       same nets and edits nothing.

With ``-time_budget``, the Vt phase starts no batch once
``vt_budget_share`` of the budget has passed, the repair rows and removal
screening stop at ``screen_budget_share``, and no reroute round starts once
80% has passed. The revert round starts only if a round as long as the
first can end within the budget. This leaves the reroute round, acceptance
and the outputs room in the rest. The candidates that were not reached are
listed as ``not_considered``. The full compute tile is run with a budget of
90 minutes.

The package also has ``reclaim_measure -db DB -out DIR``, which times a
database the way acceptance does and writes ``measure.json``. It is a
measurement aid and not part of the specification.

Settings
--------

The settings in force are printed at the top of ``run.log`` and written to
``summary.json``. The defaults below are those of ``reclaim/settings.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Setting
     - Default
     - Use, and when to change it
   * - ``setup_guard``
     - 1 ps
     - Margin above the floor for touched endpoints. It covers the gap
       between screening and acceptance and between acceptance and sign-off.
       Raise it if sign-off disagrees with the run's ``after`` figures by
       more than that on your block.
   * - ``hold_guard``
     - 3 ps
     - The same for hold. Raise it if hold fails at sign-off after a run.
   * - ``noise_allowance``
     - 0 ps
     - Setup slack that an endpoint may lose to router noise in a reroute
       round. Leave it at 0 (see Known limits). It must not exceed what a
       no-edit replay measures.
   * - ``swap_registers``
     - 1
     - 0 keeps all registers at their Vt. Set it to 0 when the clock
       arrivals at the registers must not move at all.
   * - ``leaf_shift``
     - 0.1 ps
     - The largest clock-leaf shift that a register swap can cause. Raise it
       for a library whose register clock pins differ more between flavours
       than ASAP7's (0.449 fF in RVT against 0.462 fF in LVT for DFFHQx4).
   * - ``vt_min_slack``
     - 2 ps
     - Slack a cell needs above its floor, beyond the step's estimated cost
       (its own worst arc delay times the step's delay share), to be a Vt
       candidate. Lower it to try more cells at the price of more undone
       swaps.
   * - ``vt_batch_size``
     - 400
     - Swaps in the first Vt batch. A batch that keeps 90% or more doubles
       the next, up to four times this, and later passes start at a
       quarter of it. Smaller batches lose less to a batch that cannot be
       mended but need more timing updates.
   * - ``vt_budget_share``
     - 0.4
     - Share of the time budget after which no Vt batch starts. Lower it
       when the footprint round matters more than the last Vt batches.
   * - ``screen_budget_share``
     - 0.55
     - Share of the time budget after which the repair rows and removal
       screening stop. The reroute round then takes most of the rest.
   * - ``accept_retries``
     - 3
     - Acceptance failures before a Vt batch is undone whole.
   * - ``footprint_phase``
     - 1
     - 0 stops after the Vt phase. A Vt-only run needs no router, uses far
       less memory and is much shorter.
   * - ``footprint_batch_size``
     - 300
     - Downsizes per reroute round.
   * - ``mend_limit``
     - 40
     - Failing checks of a round that mending takes on. A round with more
       goes straight to the revert round, because each check costs a
       screening pass.
   * - ``marker_passes``
     - 2
     - Later routes of a round that leave out the edits at its new router
       markers. Each costs a detailed route and a marker count (about 8
       minutes on the full compute tile).
   * - ``footprint_margin``
     - 15 ps
     - Setup slack above the floor that a path through a cell needs before
       the cell is downsized or removed. Lower it only after a kept round
       shows that the wire estimates of resized and merged nets are close
       on your block.
   * - ``wire_guard``
     - 0 ps
     - Slack above the floor that a downsize or removal must leave at every
       endpoint whose slack it lowers, for the error of the wire estimates.
       Leave it off: at 2 ps it left no downsize on the compute tile, and
       with them no area for repair upsizes.
   * - ``loss_guard``
     - 0.2
     - Share of the setup slack that a buffer removal takes from an
       endpoint that it must leave above the floor, for the error of the
       merged net's wire estimate, which grows with the change. Raise it when a round
       fails acceptance by several ps on endpoints that screening let fall
       far.
   * - ``hold_nets``
     - 2
     - 2 holds every net that the round's edits do not free, so the router
       can change only the edited nets. 1 holds only the protected and
       near-critical nets, and 0 none, for measurements only.
   * - ``critical_margin``
     - 5 ps
     - An endpoint this close to its scene's WNS, or to its hold floor, has
       the nets of its worst path held during the route. Keep it above the
       worst endpoint loss that a no-edit replay measures on your block.
   * - ``access_sites``
     - 10
     - Sites around an unreachable pin of a held net within which edits and
       fillers are dropped after a DRT-1231 stop. Raise it if the retry stops
       at the same pin again.
   * - ``derate``
     - 0.05
     - Early and late derate on cells and nets. Set it to your sign-off
       derate.
   * - ``child_timeout``
     - 3600 s
     - Longest run of any child process.
   * - ``reroute_timeout``
     - 3600 s
     - Longest run of a reroute round's child. Raise both for a block much
       larger than the compute tile.
   * - ``threads``
     - 15
     - Threads for the router and the child processes. Acceptance shares
       them out over the scenes, and the marker count takes half. Use 4 on a
       shared machine.
   * - ``spef_total_tolerance``
     - 0.02
     - Input check on the SPEF, relative, over the block.
   * - ``spef_net_tolerance``
     - 0.10
     - The same per net over 1 fF. Extract again with the right rules
       rather than loosening either tolerance, because the start's floors
       are taken on the given SPEF and each batch is judged on reclaim's extraction.

Outputs
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``result.odb``, ``result.v``, ``result.def``
     - the edited block, legal and routed
   * - ``changes.tcl``
     - the change list
   * - ``reasons.tsv``
     - a row for each cell left below the highest flavour of its family and for each buffer kept
   * - ``summary.json``
     - figures before and after, edits, batches and run time
   * - ``run.log``
     - the log
   * - ``work/``
     - checkpoints, jobs and logs of the child processes

When nothing could be accepted, the result is the start itself and
``summary.json`` says ``"result": "start"``.

reasons.tsv
~~~~~~~~~~~

The file has a header line and one row per cell and kind, separated by tabs.
A cell that is both below its highest flavour and a buffer has two rows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Column
     - Content
   * - ``instance``
     - the instance name
   * - ``master``
     - its master at the end of the run
   * - ``kind``
     - ``low_vt`` or ``buffer``
   * - ``reason``
     - one code from the table below
   * - ``figure``
     - the number behind the reason, or empty for a structural reason
   * - ``unit``
     - ``ps``, ``fF`` or empty
   * - ``scene``
     - the scene that decided, or empty
   * - ``role``
     - for a buffer, ``repeater`` or ``hold_fix`` as read from timing
      

.. list-table::
   :header-rows: 1
   :widths: 22 45 33

   * - Reason
     - Meaning
     - What you can do
   * - ``clock``, ``dont_touch``, ``sram_interface``, ``port_buffer``, ``synchronizer``, ``physical``
     - a protected object, never edited
     - nothing, or remove a ``dont_touch`` you did not mean
   * - ``setup``
     - the next step or the removal would leave the figure, a slack below
       its floor, at the scene given. With no scene the edit was not
       tried, because the cell's worst setup slack (the figure) was not
       above its floor by ``vt_min_slack`` plus the step's cost, or, for a
       buffer, by ``footprint_margin``.
     - nothing, unless many cells sit just under ``vt_min_slack``
   * - ``hold``
     - as ``setup``, for hold
     - nothing
   * - ``slew``, ``capacitance``
     - the edit would add or worsen a violation, and the figure is the worst
       slack against the limit
     - nothing
   * - ``acceptance``
     - the edit passed screening and acceptance undid it
     - compare screening and acceptance in ``run.log``
   * - ``held_net``
     - a buffer on a near-critical net, which the round holds
     - nothing
   * - ``marker``
     - a new router marker lay on the removal's merged net or beside the
       buffer, and the edit was dropped
     - nothing
   * - ``register``
     - a register, left at its Vt because ``swap_registers`` is 0
     - leave ``swap_registers`` at 1
   * - ``leaf``
     - a register whose swap would take an endpoint on its clock leaf within
       ``leaf_shift`` of its floor, and the figure is that endpoint's margin
      
     - nothing
   * - ``start_violation``
     - the endpoint this cell serves was failing at the start and could not
       be mended, and the figure is the start slack
     - see ``start_violations`` in ``summary.json``
   * - ``not_considered``
     - the edit was not tried, because the time budget ran out or because
       the footprint phase is off
     - give a longer budget, or turn the footprint phase on

Here are a few rows of a Vt-only run on the reduced compute tile, with the
tabs shown as spaces.

.. code-block:: text

   instance                                              master                   kind    reason          figure  unit  scene
   place795                                              BUFx5_ASAP7_75t_L        low_vt  setup           22.32   ps    func_slow
   place946                                              BUFx2_ASAP7_75t_L        low_vt  setup           68.95   ps
   act_bc\[0\]\[0\]$_DFFE_PP_                            DFFHQx4_ASAP7_75t_L      low_vt  register
   clkbuf_regs_0_core_clk                                BUFx16f_ASAP7_75t_L      low_vt  clock
   u_cmd_fifo.g_ptr_sync\[0\].u_rd_to_wr.meta$_DFF_PN0_  DFFASRHQNx1_ASAP7_75t_L  low_vt  synchronizer
   hold1086                                              BUFx2_ASAP7_75t_R        buffer  not_considered

The first row says that raising ``place795`` from LVT to RVT would have left
an endpoint in ``func_slow`` at 22.32 ps, under its floor of 22.80 ps (the
scene's WNS of 21.80 ps plus ``setup_guard``). The second has no scene, so
the step was never tried. Its figure is the main session's worst slack at
the cell's output over all four scenes, which the candidate needed to beat
by ``vt_min_slack`` plus the step's cost above its floor. Note that this
figure belongs to the main session and is not an acceptance slack. The present
code also writes it for any low-Vt cell with no other recorded reason,
and on the reduced tile 55 of these rows show negative figures (down to
-176 ps) although no scene has a negative setup slack. The buffer in the
last row was not considered because the example run had the footprint phase
off.

summary.json
~~~~~~~~~~~~

``summary.json`` holds one object. Slacks are in ps, leakage in uW and area
in um2. All timing figures come from acceptance, not from screening.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Key
     - Content
   * - ``fingerprint``
     - the start database's fingerprint, as in the change list
   * - ``settings``
     - the settings in force
   * - ``scenes``
     - per scene, ``before`` and ``after`` objects with ``setup_wns_ps``,
       ``setup_tns_ps``, ``hold_wns_ps``, ``hold_tns_ps``,
       ``slew_violations`` and ``capacitance_violations``
   * - ``leakage_fast_uw``
     - ``logic_before``, ``logic_after``, ``physical_before`` and
       ``physical_after`` at the fast corner, with macros left out, and the
       ``scene`` they were read in.
   * - ``area_um2``
     - ``before`` and ``after``, standard cells only
   * - ``edits``
     - kept edits by kind: ``vt_swaps``, ``register_swaps``, ``downsizes``,
       ``buffer_removals`` (repeaters), ``hold_removals`` (hold fixes),
       ``promotions``, ``upsizes``, ``repair_steps`` (Vt steps that let a
       repair upsize pass), and the swaps undone by
       ``undone_screening`` and ``undone_acceptance``
   * - ``leakage_saved_uw``
     - the fast-corner leakage saved by each kind of kept edit
   * - ``buffers_not_considered``
     - buffers that the time budget left untried
   * - ``rounds``
     - one object per reroute round with ``tag``, ``edits``, ``held_nets``,
       ``protected_nets_compared``, ``protected_nets_changed``,
       ``markers_start``, ``markers_new``, ``markers_gone``,
       ``failing_checks`` and ``kept``
   * - ``batches``
     - one object per batch with ``index``, ``kind``, ``edits``,
       ``accepted`` and ``seconds``. Batch 1 is the start repair.
   * - ``seconds``
     - run time by step and in total
   * - ``start_violations``
     - every hold, slew or capacitance violation of the start that is still
       there at the end, with ``scene``, ``kind``, ``pin``, ``start`` and
       ``end`` slack, the ``reason`` that stopped it and the ``tries`` made
       for it. A try's outcome is one of those that the specification lists
       under Repair upsizes (``kept``, ``probed``, ``no_gain``, ``area``, a
       broken check such as ``setup``, ``short``, ``shared``, ``larger``, ``largest``,
       ``budget``, ``clock``, ``protected``, ``acceptance``, ``unchecked``).
       A ``probed`` try names the driver size in its edit field.
   * - ``result``
     - ``edited``, or ``start`` when nothing could be accepted

The ``reason`` of a start violation is one of these:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reason
     - Meaning
   * - ``clock``
     - the pin or its net, or every cell that could mend it, is on the clock
       network
   * - ``protected``
     - the same for another protected object
   * - ``register``
     - the cell that could mend it is a register and ``swap_registers`` is 0
   * - ``no_flavour``
     - the cells that could mend it are at the end of their Vt order, or no
       flavour moves the figure
   * - ``setup``, ``hold``, ``slew``, ``capacitance``
     - every remaining step would break that check elsewhere
   * - ``acceptance``
     - screening saw it mended, but the final acceptance still shows it

Here is the summary of the same run, with the settings, three of the four
scenes and most batches left out. Fast-corner logic leakage fell from 16.90
to 10.59 uW (37.3%) with no change in area, and the slow-corner WNS stayed
where it was. The start had no violation to repair, so batch 1 is empty, and
screening undid the whole of batch 2. A batch's ``edits`` counts the cells
whose last step it made. ``run.log`` says that batch 3 kept 391 of its 400
swaps, but 177 of those cells took a second step in a later pass and are
counted there.

.. code-block:: json

   {
       "fingerprint": "25c4cdd4d2e3f37ba2de183033e9fea4c307224df8d838fb4b57268c7274d7a4",
       "scenes": {
           "func_slow": {
               "before": {"setup_wns_ps": 21.8008, "setup_tns_ps": 0.0, "hold_wns_ps": 25.292,
                          "hold_tns_ps": 0.0, "slew_violations": 0, "capacitance_violations": 0},
               "after": {"setup_wns_ps": 21.8009, "setup_tns_ps": 0.0, "hold_wns_ps": 25.2919,
                         "hold_tns_ps": 0.0, "slew_violations": 0, "capacitance_violations": 0}
           }
       },
       "leakage_fast_uw": {"scene": "func_fast", "logic_before": 16.8953, "logic_after": 10.5946,
                           "physical_before": 0.0001, "physical_after": 0.0001},
       "area_um2": {"before": 1223.0433, "after": 1223.0433},
       "edits": {"vt_swaps": 1440, "downsizes": 0, "buffer_removals": 0, "promotions": 0,
                 "undone_screening": 335, "undone_acceptance": 0},
       "batches": [
           {"index": 1, "kind": "vt", "edits": 0, "accepted": true, "seconds": 0.0},
           {"index": 2, "kind": "vt", "edits": 0, "accepted": true, "seconds": 14.3},
           {"index": 3, "kind": "vt", "edits": 214, "accepted": true, "seconds": 10.2}
       ],
       "seconds": {"read": 30.4, "start_acceptance": 20.6, "vt": 173.2, "vt_acceptance": 14.9,
                   "finish": 1.6, "total": 240.8},
       "start_violations": [],
       "result": "edited"
   }

Change list and replay
----------------------

``changes.tcl`` is plain Tcl, one line per edit, grouped by batch. It starts
with the fingerprint of the start, the SHA-256 of its sorted instance and net
lines with physical cells left out. Names are Tcl list elements, so escaped
names survive. The Vt-only run above begins like this.

.. code-block:: tcl

   reclaim_fingerprint 25c4cdd4d2e3f37ba2de183033e9fea4c307224df8d838fb4b57268c7274d7a4
   reclaim_batch 3 vt
   reclaim_swap _10819_ NOR2x2_ASAP7_75t_SL NOR2x2_ASAP7_75t_L
   reclaim_swap _11154_ NOR2x2_ASAP7_75t_SL NOR2x2_ASAP7_75t_L

A cell that took two steps has one line, from its start master to its last
one (``_SL`` to ``_R``), in the batch of its second step. A batch with no
kept edit has no lines. A footprint batch holds lines like these.

.. code-block:: tcl

   reclaim_batch 20 footprint
   reclaim_resize _5678_ BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R
   reclaim_remove_buffer hold42 BUFx2_ASAP7_75t_L net_in net_out
   reclaim_promote net_out M6 M7
   reclaim_batch_end 20

A replay takes the same setup script with ``reclaim_replay`` in place of
``reclaim_run``:

.. code-block:: tcl

   reclaim_replay -db $start/6_final.odb -changes build/reclaim/my_run/changes.tcl -out build/replay/my_run

It refuses a database with another fingerprint, applies each batch, and runs
a reroute round after each footprint batch. Each line that names an
instance checks that the instance has the master the line expects, so a
change list made on another start stops at its first line. A replay gives
the same netlist as the run. Its routing can differ, so it times the start
and the replayed result again on a fresh extraction. The output folder
receives ``result.odb``, ``result.v``, ``result.def``, ``run.log`` and
``replay.tsv``, which has these columns:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Column
     - Content
   * - ``scene``
     - the scene
   * - ``setup_wns_start``, ``setup_wns_replay``
     - setup WNS of the start and of the replay, in ps
   * - ``setup_tns_start``, ``setup_tns_replay``
     - the same for TNS
   * - ``worst_endpoint_loss``
     - the largest setup slack that any endpoint lost, in ps

In runs 2 to 4 of the full tile the replay gave a ``result.v`` identical to
the run's. The last column of a replay with edits mostly shows the slack that
the edits spent (135 ps on the reduced tile, where the Vt swaps use up slack
that endpoints did not need), so it says nothing about noise.

With ``-no_edits`` each instance keeps its start master. The swaps are
skipped, a resized instance is routed again with its start master, and a
promoted net is routed again on its own guides. What is left is a reroute of
the same nets on an unchanged netlist, so ``replay.tsv`` shows how far the
router alone moves the timing. That is the rerun noise of the run. A change
list with no footprint batch reroutes nothing, and its no-edit replay reads
zero loss in all scenes.

The project's judge runs sign-off on a start and a result and then checks
the bars.

.. code-block:: sh

   tclsh flow/judge.tcl run start
   tclsh flow/judge.tcl run result
   tclsh flow/judge.tcl bars compute_tile start result -noise_ps 0.1884 -tns_noise_ps 0

``run VARIANT`` takes a variant from ``signoff/compute_tile/`` (``start``,
``result``, ``reduced_start``, ``reduced_result``). ``-D
result_dir=FOLDER`` points the ``result`` variant at another output folder
(``reduced_result_dir`` for the reduced tile), relative to the top of the
repository. For the reduced tile the last step is ``bars
compute_tile_reduced reduced_start reduced_result -leakage report``, because
the leakage bar belongs to the full tile. ``bars`` lets each slow-corner
setup WNS fall by at most ``-noise_ps`` and each TNS by at most
``-tns_noise_ps``, both 0 by default. These are taken from the no-edit
replay as the largest drop of a slow scene's ``setup_wns`` and
``setup_tns`` in ``replay.tsv``. Hold, slew and capacitance get no
allowance. In run 4 of the compute tile the no-edit replay lowered the
func WNS by 0.1884 ps and the div WNS not at all, which gives the command
above. Note that the replay's ``worst_endpoint_loss`` (3.425 ps there, at
an endpoint with 168 ps of slack) is not the figure to pass, because the
bar is on WNS. With ``make judge-compute_tile`` the options go in
``JUDGE_NOISE``.

Run time and memory
-------------------

The figures below were measured on the earlier starts, before the compute
tile's floorplan was revised. The full tile's was the frozen start
``884d5210...``, built with a core utilisation of 58% and a setup repair
margin of 45 ps, and the reduced tile's was ``dbcac920...``. The machine had
15 cores and 47 GB. They come from the run records "Compute tile, reclaim at
full size" and "Reduced compute tile: start, reclaim and judge" and from the
repository overview, section Status.

.. list-table::
   :header-rows: 1
   :widths: 26 30 16 28

   * - Run
     - What ran
     - Time
     - Peak memory
   * - reduced tile, CI clone of 7812a90
     - Vt only, 15 threads
     - 258 s
     - not recorded
   * - reduced tile, footprint round of d4c2f92
     - one plain round with a DRT-1231 retry, 4 threads
     - 950 s for the footprint step
     - not recorded
   * - full tile, run 2 (74f586e)
     - Vt only
     - 51 minutes
     - 2.4 GB main session, 6.7 GB in all
   * - full tile, run 4 (2dc1398)
     - footprint phase, one round
     - 71 minutes
     - 2.3 GB main session, 40.6 GB in all
   * - full tile, run 3 (118157d)
     - footprint phase, a round and its revert round
     - 89 minutes
     - 2.3 GB main session, 35.6 GB in all

On the full tile the start repair and Vt phase took 42 to 47 minutes. The
footprint phase took 20 minutes with one round in run 4 and 43 minutes with
a round and its revert round in run 3, most of it in the detailed route. The
router's checker alone reached 29 GB at 15 threads, so only one full-size
reroute fits on the machine at a time. The specification's budget of 72
minutes in the usual case and 98 at worst is an estimate and has not been
measured as such. No run has yet been made with the revised footprint phase
(held nets, buffer removal, repair upsizes). Its time and memory are not known.

Error messages
--------------

Input and usage errors stop the run with exit status 2 and the line
``reclaim: error: TEXT``. All of them but the last row are found before the
first edit. An error in a command before ``reclaim_run``, such as an unknown
setting, is printed on standard error only and leaves the output folder
alone.

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Message text
     - What to do
   * - ``usage: bin/reclaim SETUP.tcl``
     - Give ``bin/reclaim`` exactly one argument, the setup script.
   * - ``no slow corner declared``, ``no fast corner declared``
     - Declare a corner with ``-role slow`` and one with ``-role fast``.
   * - ``no mode declared``
     - Declare at least one mode with ``reclaim_mode``.
   * - ``missing file: PATH``
     - Fix the path. Relative paths start from the folder that
       ``bin/reclaim`` was started in.
   * - ``database does not read: MESSAGE``
     - The file is not an OpenDB database of this OpenROAD version.
   * - ``database is not placed: N instances``
     - Give the routed result of the flow, not an earlier stage.
   * - ``database is not routed: N nets``
     - The same. Each signal net with two or more pins needs wires.
   * - ``corner C has no Liberty cell for master M``
     - Add the Liberty file that holds M to corner C.
   * - ``corner C lacks flavour M of family F``
     - Give all corners the same set of Vt flavours.
   * - ``mode M: SDC does not read: MESSAGE``
     - Fix the SDC. It is read after the Liberty, with ``-mode M``.
   * - ``routing layer L has no resistance``
     - Name a layer RC script with ``reclaim_layer_rc`` that covers L.
   * - ``SPEF for corner C does not match the database: N nets missing``
     - The SPEF is from another database. Extract this one.
   * - ``SPEF for corner C differs from extraction: total X%, worst net N Y%``
     - The SPEF was extracted with other rules or from an older database.
       Extract again with the rules given as ``-rcx_rules``.
   * - ``COMMAND: unknown option FLAG``, ``COMMAND: FLAG needs a value``, ``COMMAND: FLAG is required``
     - Fix the command line, as in Commands.
   * - ``reclaim_corner NAME: -role must be slow or fast, got 'ROLE'``
     - Use ``slow`` or ``fast``.
   * - ``unknown setting KEY``
     - Check the spelling against Settings.
   * - ``setting KEY needs a number, got 'VALUE'``
     - Give a plain number, in the unit of Settings.
   * - ``-time_budget needs a positive number of minutes, got 'VALUE'``
     - Give a positive, finite number of minutes.
   * - ``change list is for another database: fingerprint F, database D``
     - Replay on the start that the run used.
   * - ``change list has no reclaim_fingerprint line``, ``change list has no reclaim_fingerprint line before its first edit``
     - The file is not a complete change list. Use the run's ``changes.tcl``.
   * - ``change list names instance I, which the database lacks``
     - The same as another fingerprint. Replay on the run's start.
   * - ``change list expects I as M, database has M2``, ``change list expects I as M, the skipped swap gave M2``
     - The list was edited by hand or lines are out of order. Use the run's ``changes.tcl``.
   * - ``layer promotion needs two routing layers in use, ...``, ``layer promotion needs two adjacent routing layers in use, ...``
     - The block's wires use too few layers for promotion. This is found
       only in the footprint phase, after the Vt phase, and the output
       folder is left with ``run.log`` alone. Run with ``footprint_phase 0``.

Any other stop gives exit status 1 and ``reclaim: internal error: TEXT``.
In the footprint phase a failed marker count, reroute or mending child does
not stop the run. ``run.log`` then gives the message (after ``reroute
failed`` for the route) and the last accepted checkpoint becomes the result.
A failed extraction or acceptance stops the run in any phase. The messages
below can reach you in either way.

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Message text
     - What to do
   * - ``SCRIPT for LABEL timed out after N s and was stopped; see LOG``
     - Read LOG. Raise ``child_timeout``, or ``reroute_timeout`` for a
       reroute round, if the child was only slow.
   * - ``SCRIPT failed for LABEL (exit N, see LOG), ...``
     - Read LOG. A child that the kernel killed for memory (exit 137)
       leaves no Tcl error there. Lower ``threads`` or run nothing large
       beside it.
   * - ``extraction left no FILE``, ``mending left no FILE``
     - The child finished without its output. Read its log in ``work/``.
   * - ``the router's checker wrote no report FILE``, ``marker without a box in the checker's report: ...``
     - The marker count could not be read, and the round is not judged.
       Read the checker's log in ``work/``.
   * - ``detailed route failed: MESSAGE``, ``detailed route stopped again: MESSAGE``, ``detailed route stopped at pins whose nets have no wires left``
     - The router stopped in the round, and the round is dropped. Read the
       reroute log.
   * - ``the round moved protected net NAME``
     - The router changed a clock or other protected wire, and the round is
       dropped. Report it with the reroute log.
   * - ``refusing to destroy the wires of protected net NAME``, ``cannot promote net NAME ...``, ``the global route left promoted net NAME without route guides``, ``the router named an unknown pin ...``, ``the router wrote a wire on held net NAME``, ``reroute round has no edit KIND``, ``promotion layer ...``, ``a guide box needs ...``, ``guide box ...``, ``a pin on layer L lies above promotion layer H``, ``pin P of net N has no shape on a routing layer``, ``the block has no gcell grid``, ``no layer NAME``, ``layer NAME appears twice in the layer order``
     - Faults in the reroute child, which drop the round. Report them with
       the reroute log and the setup script.
   * - ``cannot swap I to M``, ``no instance I``, ``I is not M``, ``no net N``, ``no master M``, ``I does not take M``, ``no instance I in DB``, ``I is M, not M2``, ``no scene S``
     - Faults in reclaim's bookkeeping. Report them with ``run.log`` and
       the setup script.
   * - ``max KIND report gave N violator lines for a count of C``, ``KIND at PIN has no check in some scene of the main session``, ``hold miss at PIN has no hold slack in the main session``, ``start KIND violation at PIN has no repair outcome``
     - The start repair could not read OpenSTA's report for a violation.
       Report it with ``run.log`` and the setup script.

Known limits
------------

The full list, with the run that showed each one, is in the repository
overview, section Known issues. The ones a block owner meets first are these.

- A round holds only the protected nets, the near-critical nets and the nets
  of the start's slew and capacitance violations. Any other net may move, and
  acceptance retimes the whole block, so a round can still fail on a moved
  net that was not held.
- Removal screening retimes the block for every buffer (about 2 s each on the
  reduced tile), so on a large block the time budget leaves many buffers
  ``not_considered``.
- Repair upsizes take one size step of the driver, then promote the net. A
  violation that needs more stays listed with its tries.
- The flow's own power recovery can leave many slew violations (78 on the
  compute tile's start). They are the tool's to clear, but only repair
  upsizes and promotion in the reroute round can clear most of them.
- Screening reads the worst slack over the four scenes. At the fast corner it
  predicted hold up to 38 ps too high and setup up to 86 ps too low on the
  earlier start of the full tile. Acceptance undoes what screening let
  through.
