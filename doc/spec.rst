reclaim specification
=====================

reclaim recovers standard-cell leakage on a block that has already been routed
and extracted. It raises cells to a higher threshold voltage where the slack
allows it, downsizes cells, and removes buffers and hold cells that the current
netlist no longer needs. Every batch of edits is judged at the slow and fast
corners in every mode, with a 5% early and late derate, and only batches that
keep every timing floor are kept. The run leaves an edited database, a change
list that replays on the same start, and a reason for every cell left below the
highest Vt of its family and for every buffer kept.

reclaim is a Tcl package that runs inside OpenROAD 26Q2. It uses OpenSTA for
timing, OpenRCX for extraction, the detailed placer for legalisation and the
global and detailed routers for repair, but it makes its own decisions and
recognises no block, instance or net by name.

Commands
--------

A run is described by a setup script, which declares the corners and modes and
then starts the run. ``bin/reclaim SETUP.tcl`` runs the script in a fresh
OpenROAD with the package loaded.

.. code-block:: tcl

   reclaim_corner slow -role slow -liberty $slow_libs -spef start/slow.spef -rcx_rules $rules
   reclaim_corner fast -role fast -liberty $fast_libs -spef start/fast.spef -rcx_rules $rules
   reclaim_mode func -sdc sdc/func.sdc
   reclaim_mode div  -sdc sdc/div.sdc
   reclaim_layer_rc $platform/setRC.tcl
   reclaim_run -db start/6_final.odb -out out/run1

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Use
   * - ``reclaim_corner NAME -role slow|fast -liberty FILES -spef FILE -rcx_rules FILE``
     - Declares a corner. FILES holds every Vt flavour and every macro view
       for that corner.
   * - ``reclaim_mode NAME -sdc FILES``
     - Declares a mode, read with ``read_sdc -mode NAME``.
   * - ``reclaim_layer_rc FILE``
     - A script of ``set_layer_rc`` and ``set_wire_rc`` commands, sourced once
       the database is read. It gives the per-layer resistance and capacitance
       that wire estimates and layer promotion use.
   * - ``reclaim_dont_use PATTERNS``
     - Masters that no edit may swap or size into, as glob patterns (the
       flow's own dont-use list).
   * - ``reclaim_set KEY VALUE``
     - Overrides one setting (see Settings).
   * - ``reclaim_run -db START.odb -out DIR [-time_budget MIN]``
     - The whole run. With ``-time_budget``, no Vt batch and no reroute round
       starts once 80% of the budget has passed, so that acceptance and the
       outputs fit in the rest. The candidates not reached are listed in
       ``reasons.tsv`` as ``not_considered``. A budget that is not a positive,
       finite number is an input error.
   * - ``reclaim_replay -db START.odb -changes FILE -out DIR [-no_edits]``
     - Replays a change list. With ``-no_edits`` it reroutes the same nets and
       edits nothing, which measures the rerun noise of that run.

The scene of mode M at corner C is named ``M_C`` (for example ``div_fast``).
Every mode is timed at every corner, so two modes and two corners give four
scenes.

Input checks
------------

Every check below runs before the first edit. A failure stops the run with one
line ``reclaim: error: TEXT`` on standard error and in ``run.log``, exit status
2, and an output folder that holds only ``run.log``. The input database is
never written.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition
     - Message text
   * - no corner, or no corner with role slow, or none with role fast
     - ``no slow corner declared`` (or ``no fast corner declared``)
   * - no mode
     - ``no mode declared``
   * - a file named by a declaration is missing
     - ``missing file: PATH``
   * - an instance whose master has no Liberty cell at some corner
     - ``corner C has no Liberty cell for master M``
   * - a family whose Vt flavours differ between corners
     - ``corner C lacks flavour M of family F``
   * - an SDC that does not read
     - ``mode M: SDC does not read: TOOL MESSAGE``
   * - an unplaced instance, or a signal net with no wires
     - ``database is not placed: N instances`` or ``database is not routed: N nets``
   * - a SPEF whose nets do not match the database
     - ``SPEF for corner C does not match the database: N nets missing``
   * - a SPEF whose capacitance differs from our extraction with the given rules
     - ``SPEF for corner C differs from extraction: total X%, worst net N Y%``
   * - a routing layer without resistance after ``reclaim_layer_rc``
     - ``routing layer L has no resistance``

The SPEF comparison uses the total capacitance of each net. It fails when the
total over the block differs by more than ``spef_total_tolerance`` or any net
with more than 1 fF differs by more than ``spef_net_tolerance``.

Timing model
------------

The main session loads the four scenes with ``define_scene`` and
``read_sdc -mode`` and reads each corner's SPEF. Clocks are propagated, and the
SDCs are read with ``::clock_tree_built`` set, so that port budgets count from
the built tree. After each mode's own files, reclaim reads
``set_timing_derate -early 0.95 -late 1.05`` (the ``derate`` setting) on cell
and net delays, so every scene carries the 5% derate. Setup, hold, max slew
and max capacitance are checked in all four scenes.

Two levels of timing are used.

Screening runs in the main session and is incremental. A trial edit is
applied, OpenSTA updates, and the edit is kept or undone. The main session
sees the worst slack of each endpoint over all scenes. An endpoint is judged by
its slack change from the main session's own start value, added to its start
slack in each scene from acceptance, so that a session artefact present at the
start cancels instead of reading as a violation.

Acceptance runs once per batch in fresh processes, one OpenROAD process per
scene with only that scene loaded, on the checkpoint database and on a SPEF
that a throwaway process has just extracted from it with OpenRCX and the given
rules. The session that writes databases never extracts, because
``extract_parasitics`` drops the router's patches. A batch is kept only if
acceptance passes.

Floors
~~~~~~

Floors are taken per scene and per endpoint from the acceptance of the
unedited start. ``s`` is an endpoint's start setup slack, ``h`` its start hold
slack, and ``W`` the scene's start worst setup slack at a slow corner. At a
fast corner ``W`` is taken as 0, so setup there only has to stay clear of the
guard. The bar on WNS and TNS is a slow-corner bar, and holding the fast
corner's WNS, which is several times larger, would freeze every near-critical
path for no gain in sign-off. An endpoint is touched when a net in its
fan-in cone had its driver, its loads or its wires changed in the batch.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Touched endpoint
     - Untouched endpoint
   * - Setup
     - ``min(s, max(W, 0) + setup_guard)``, less ``noise_allowance`` after a
       reroute
     - ``min(s, max(W, 0))``, less ``noise_allowance`` after a reroute
   * - Hold
     - ``min(h, hold_guard)``, and ``0`` where ``0 <= h < hold_guard``
     - ``min(h, 0)``
   * - Max slew, max capacitance
     - no new violation, none worse
     - the same

No setup floor is below ``min(s, 0)``, so the allowance never opens a new
violation. The noise allowance comes off the setup floors of a rerouted batch
only, because a reroute moves nets that nobody edited. A Vt batch changes no
wire, so its floors keep the start's figures, and the allowance is left whole
for the reroute round. With ``swap_registers`` on, the allowance comes off the
floors of every batch (see Protected objects). It is 0 by default, so that WNS
never drops.

reclaim judges every endpoint as touched, which is the stricter floor,
because tracing the fan-out cones of a batch costs more than the slack it
would free. The unedited start passes every floor, for either sign of ``W``. An endpoint
that is negative at the start may not get worse. A hold violation present at
the start is a target of the repair step that opens the Vt phase, and so are
the slew and capacitance violations present at the start.

Acceptance also requires ``check_placement`` to be clean and the router's DRC
marker count to be no higher than at the start.

Cells and families
------------------

Cells are grouped into families by Liberty function and pin names. Within a
family, the Vt flavours are the members whose LEF size and pin shapes are
identical, ordered by their leakage at the fast corner. reclaim never reads a
Vt from a cell name. A flavour swap therefore changes no geometry and needs no
routing. Sizes within a family that share a flavour are ordered by area, and a
downsize is a move to a smaller member with the same leakage order position.

Protected objects
-----------------

Protected objects are never swapped, resized, removed or moved, and no wire of
a protected net is destroyed. They are found by structure and timing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Object
     - How it is found
   * - Clock network
     - every net and instance that OpenSTA marks as clock in any scene, from
       the clock sources to the register clock pins, clock mux and dividers
       included
   * - Dont-touch
     - ``dont_touch`` on the net or instance in the database or the SDC, and
       every instance with a pin on a dont-touch net
   * - SRAM interface
     - every net on a signal pin of a BLOCK macro, and every instance that
       drives or loads such a net
   * - Port buffers
     - the instance that drives or loads each switching top-level port
   * - Synchronisers
     - each register whose data input is launched by a clock that is
       asynchronous to its own (no path in any scene shares the two clocks'
       source, or the path carries a false path or a clock group), the
       registers it drives directly in its own domain, and the cells between
       them
   * - Physical cells
     - taps, fill, decap, tie cells and anything FIXED

A register is not protected otherwise, but by default it keeps its Vt
(setting ``swap_registers``). A register's clock pin has another capacitance in
each flavour (0.449 fF in RVT against 0.462 fF in LVT for DFFHQx4), so a swap
moves its clock leaf's arrival by about 0.1 ps, and with it every port budget
that counts from that leaf. That is a loss of WNS that no floor may allow,
because the bar keeps WNS no worse than the start. With the setting on,
registers are swapped like other cells and the noise allowance must cover the
shift.

Edits
-----

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Edit
     - Geometry
     - Routing
   * - Vt up-swap, one or more steps
     - unchanged
     - none
   * - Downsize within the same flavour
     - narrower or equal, pins move
     - the instance's nets
   * - Buffer or hold-cell removal
     - instance removed, two nets merge
     - the merged net
   * - Layer promotion
     - none
     - the promoted net, on the lowest-resistance routing layers

No edit makes a cell larger, so area cannot grow. A buffer is any single-input
cell whose function is its input, or a delay cell. Whether it served as a
repeater or a hold fix is decided by timing.

Vt phase
~~~~~~~~

Candidates are the unprotected instances below the highest flavour of their
family. Each step up is ranked by leakage saved per picosecond of slow-corner
delay added, where the delay added is the instance's present worst arc delay
scaled by the two flavours' delay ratio measured on the same arc. Swaps are
applied in batches of ``vt_batch_size``. After each batch the endpoints are
screened against their floors. For every endpoint under its floor the swaps on
its worst path, and the swaps on cells that load a net of that path, are undone
one at a time, cheapest saving first, until it passes. When acceptance fails,
only the swaps in the failing endpoints' fan-in cones and on the loads of those
cones' nets are undone, and acceptance runs again. After
``accept_retries`` failures the whole batch is undone. An instance that is
already one step up can take a second step in a later pass. Undoing that step
returns it to its first step, never to its start master, because the first
step was screened with the batch that made it and the start master is faster,
which can break hold.

Before the ranked batches, the hold, slew and capacitance violations present at
the start are repaired, in every scene, by Vt changes alone. A hold miss is
mended by raising the Vt of the cells on its early path that have setup slack,
one cell and one step at a time, until its predicted hold slack reaches
``hold_guard``. It counts as mended once the prediction is zero or more, but if
acceptance still finds it below zero it is listed with the reason that stopped
the steps short of the guard. A slew or capacitance violation on a pin is
mended by lowering the Vt of the cell that drives the pin's net, one step at a
time, because the faster flavour has the same footprint and a stronger drive,
until its predicted slack is zero or more. As for endpoints, a pin's slack at
acceptance is predicted per scene from its start slack there and its change in
the main session. Each step is screened like a batch and kept only if no
endpoint falls below its floor and no other slew or capacitance violation
appears or worsens. A lower flavour that does not move the violation's figure
is undone. The cells that the repair changed, and the cells that serve a
violation it could not mend, keep their Vt through the ranked batches.

A violation that is still there after every legal step has been tried is
listed in ``summary.json`` under ``start_violations`` with the reason that
stopped it:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reason
     - Meaning
   * - ``clock``
     - the pin or its net, or every cell that could mend it, is on the clock
       network, which the tool never edits (a clock mux's select pin is a pin
       of the clock network)
   * - ``protected``
     - the same for another protected object (dont-touch, SRAM interface,
       port buffer, synchroniser, physical)
   * - ``register``
     - the cell that could mend it is a register, which keeps its Vt while
       ``swap_registers`` is off
   * - ``no_flavour``
     - the cells that could mend it are already at the end of their family's
       Vt order, or no flavour moves the figure
   * - ``setup``, ``hold``, ``slew``, ``capacitance``
     - every remaining step would break that check elsewhere
   * - ``acceptance``
     - screening saw it mended, but the final acceptance still shows it

Footprint phase
~~~~~~~~~~~~~~~

Downsizes and removals are screened in the main session. Each changed net gets
a wire estimate from the session's layer RC: the highest resistance and
capacitance among the routing layers for setup and slew, the lowest for hold.
A removal whose merged net fails slew or setup at screening is tried again with
layer promotion. A slew violation of the start that the start repair could not
mend is also tried with layer promotion of its net, when the net is not
protected, because its driver is already at the fastest flavour and a larger
driver would grow the area. The screened edits go into one reroute round,
spread so that no two touch the same net. The round runs in a child process on
a copy of the last accepted checkpoint, so a failed round leaves that
checkpoint as the result. A round fails when its child exits with an error or
runs longer than ``reroute_timeout``, and the batch is then recorded as not
accepted.

A round is judged against the start's floors, except that the start's hold,
slew and capacitance violations keep what the Vt phase gained on them, so that
a round cannot bring a repaired one back within the start's own figure. A hold endpoint that was
negative at the start takes as its start slack the larger of its start slack
and its slack at the Vt acceptance, capped at zero. Slew and capacitance are
compared with the Vt acceptance's own violations, so a pin that the repair
cleared fails on any new violation.

When acceptance of a round fails, the failing checks are first mended by Vt
changes, which need no routing, as long as no more than ``mend_limit`` checks
fail. The main session applies the round's edits,
and for each failing check it steps cells one flavour at a time until the
change that it predicts covers the shortfall at acceptance plus the check's
guard (``setup_guard`` for setup, ``hold_guard`` for hold):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Failing check
     - Vt changes, in this order
   * - setup
     - cells on the endpoint's worst path one flavour down, first the cells
       that this run raised (smallest saving first), then the others
       (smallest leakage increase first)
   * - hold
     - cells on the endpoint's early path one flavour up, most setup slack first
   * - slew, capacitance
     - the driver of the pin's net one flavour down

Registers (unless ``swap_registers`` is on), protected instances, the
round's own edited instances and the cells that the start repair stepped or
kept at their Vt are never stepped. Each step is screened like a
Vt batch and undone if any other endpoint falls below its floor or another
slew or capacitance violation appears or worsens. The steps are applied to the
round's checkpoint by a child process, which changes masters only, so the
round's extraction stays valid and acceptance runs again on the same
parasitics. If it passes, the round is kept with its mending steps, and both
go into the batch's change list. Otherwise the steps are undone in the main
session, the edits in the failing endpoints' fan-in cones are dropped, and a
second round, which makes no new edit and no mending, routes the rest from the
same checkpoint. When no edit lies in a failing cone, the failures come from
nets that the router moved on its own, and no second round is run. Buffer
removal is screened and routed by the same round once built. Until then every
buffer is listed with the reason ``not_considered``.

Reroute round
~~~~~~~~~~~~~

#. ``global_route -start_incremental``
#. apply the batch's edits
#. remove the fillers that overlap an edited instance
#. ``detailed_placement`` with every unedited instance locked
#. plain fillers into the gaps (taps and decaps never move)
#. ``odb::dbWire_destroy`` on every net whose pins changed or moved, and on
   every promoted net
#. ``global_route -end_incremental``, then the promoted nets' guides
#. with ``hold_nets`` on, ``pin_access`` and hold every other routed net
#. ``detailed_route`` (``-no_pin_access`` while nets are held), release
#. ``global_connect``, write the checkpoint
#. count the router's markers on the written checkpoint in a fresh process,
   and route the nets of new markers again among the held rest, at most twice

The router rips up and reroutes any net with a plain wire, so a plain
``detailed_route`` on the whole block moved about 20 clock-trunk nets of the
reduced tile that nobody had edited, and moved untouched port paths by 0.07 to
0.27 ps. A FIXED wire type keeps a net in place but slows the router down, and
``dont_touch`` changes nothing. A special net, on the other hand, is a fixed
obstacle to the router. Each held net's wire is therefore detached and kept,
its shapes are copied into special boxes, its guides are saved and cleared
(the router refuses guides of a net it cannot route), and the net is made
special. After the route the boxes go, the wire and guides are put back, and
the net is plain again. Only the freed nets can change, so the noise
allowance stays at zero. The setting ``hold_nets`` is off by default: on the
reduced tile the freed nets of a round met markers against held nets that the
router cannot move, and its passes did not converge (see the run records).

The router keeps the access points that ``pin_access`` stored beforehand,
because computing them during the route fails on instances whose nets are
special. The router's own checker does not check corner spacing to the held
nets' boxes, and a count in the routing process read fewer markers than one
on the written database, so the count that acceptance compares is taken on
the written checkpoint in a fresh process. When it finds more markers than
the checkpoint had before the round, the nets of the new markers, held or
not, are freed with their wires and routed again while the rest stays held.

When ``detailed_route`` stops on a pin-access error (DRT-1231), the wires of
the nets on the pins it names are destroyed and the router runs once more.
The error that reaches Tcl carries only the message number, so the pins are
read from the router's own output. If it stops again, the child fails and the
last accepted checkpoint stays the result. The main session applies a batch's
edits only once the round has routed, so a router failure leaves it nothing to
revert. A round's child that
runs longer than ``reroute_timeout`` is stopped, and so is any other child
longer than ``child_timeout``. Acceptance always retimes the whole block. When
the run cannot be accepted at all, the result is the last accepted checkpoint,
so a run never ends worse than its start.

Layer promotion
~~~~~~~~~~~~~~~

Promotion asks the router for a lower-resistance layer on chosen nets only.
The layer pair is the two adjacent routing layers with the lowest resistance
per micron in the session's layer RC, among the routing layers that the
block's wires use, and the pair's resistance is the larger of its two layers'.
On ASAP7 with the platform's layer RC this is M6 and M7 (11.9 and
12.5 ohm/um, against 46.2 on M2).

In the round, the promoted net's wires are destroyed and its route guides are
rewritten before detailed routing. Every guide box goes onto both layers of
the pair. In the gcells that hold one of the net's pins, the old boxes stay and
a box goes onto every routing layer from the pin's layer up to the pair, so
that the router can drop a via stack to the pin. The router then routes the
net within those guides like any other net. A promoted net is never a
protected net.

Outputs
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Content
   * - ``result.odb``, ``result.v``, ``result.def``
     - the edited block, legal and routed
   * - ``changes.tcl``
     - the change list
   * - ``reasons.tsv``
     - a row for every instance left below the highest flavour of its family
       and for every buffer kept
   * - ``summary.json``
     - figures before and after
   * - ``run.log``
     - the log

Change list
~~~~~~~~~~~

``changes.tcl`` is plain Tcl in reclaim's replay commands, one line per edit,
grouped by batch. Names are Tcl list elements, so escaped names survive.

.. code-block:: tcl

   reclaim_fingerprint 3f7a...c2
   reclaim_batch 1 vt
   reclaim_swap {g_row[0].g_col[3].u_pe._1234_} AO21x1_ASAP7_75t_SL AO21x1_ASAP7_75t_L
   reclaim_batch_end 1
   reclaim_batch 2 footprint
   reclaim_resize _5678_ BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R
   reclaim_remove_buffer hold42 BUFx2_ASAP7_75t_L net_in net_out
   reclaim_promote net_out M6 M7
   reclaim_batch_end 2

The fingerprint is the SHA-256 of the sorted lines ``instance master`` and
``net pin pin ...`` of the start database, physical cells left out.
``reclaim_replay`` refuses a database with another fingerprint, applies each
batch, and runs the reroute round after every footprint batch. A replay gives
the same netlist as the run. Its routing may differ, so its timing is judged
again and must stay within the rerun noise.

With ``-no_edits`` every instance keeps its start master. The swaps are
skipped, a resized instance is routed again with its start master, and a
promoted net is routed again on its own guides. A line that names an instance
expects the master that the run gave it, so a resize of a cell that an
earlier swap changed is checked against that swap's new master.

Reasons
~~~~~~~

``reasons.tsv`` has a header line and these columns, separated by tabs.

.. list-table::
   :header-rows: 1
   :widths: 20 80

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

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reason
     - Meaning
   * - ``clock``, ``dont_touch``, ``sram_interface``, ``port_buffer``, ``synchronizer``, ``physical``
     - a protected object
   * - ``setup``
     - the next step (or the removal) would leave the figure, a slack below
       its floor, at the scene given; with no scene, the step was never tried
       because the instance's worst setup slack (the figure) was below
       ``vt_min_slack`` plus the step's measured cost
   * - ``hold``
     - as ``setup``, for hold
   * - ``slew``, ``capacitance``
     - the edit would add or worsen a violation; the figure is the worst slack
       against the limit
   * - ``acceptance``
     - the edit passed screening and was undone by acceptance
   * - ``register``
     - a register, left at its Vt because ``swap_registers`` is off
   * - ``start_violation``
     - the endpoint this cell serves was already failing at the start and
       could not be mended; the figure is the start slack
   * - ``not_considered``
     - the edit kind was not tried in this run (for example buffer removal
       when the footprint phase is off, or the time budget ran out)

Summary
~~~~~~~

``summary.json`` holds one object.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Key
     - Content
   * - ``fingerprint``
     - the start database's fingerprint
   * - ``settings``
     - every setting in force
   * - ``scenes``
     - per scene, ``before`` and ``after`` objects with ``setup_wns_ps``,
       ``setup_tns_ps``, ``hold_wns_ps``, ``hold_tns_ps``,
       ``slew_violations``, ``capacitance_violations``, all from acceptance
   * - ``leakage_fast_uw``
     - ``logic_before``, ``logic_after``, ``physical_before``,
       ``physical_after``, with macros left out
   * - ``area_um2``
     - ``before`` and ``after``, standard cells only
   * - ``edits``
     - ``vt_swaps``, ``downsizes``, ``buffer_removals``, ``promotions``,
       ``undone_screening``, ``undone_acceptance``
   * - ``batches``
     - a list of ``{index, kind, edits, accepted, seconds}``; batch 1 is the
       start repair, a Vt batch's time is its screening (the Vt acceptance
       is timed as a step), and a footprint batch's time runs from screening
       to its last acceptance
   * - ``seconds``
     - run time by step and in total
   * - ``start_violations``
     - a list of ``{scene, kind, pin, start, end, reason}`` for every hold,
       slew or capacitance violation of the start that is still there at the
       end; ``start`` and ``end`` are slacks against the limit, in ps or fF
   * - ``result``
     - ``edited`` or ``start`` (nothing could be accepted)

Settings
--------

Settings have defaults in ``reclaim/settings.tcl`` and are printed at the start
of every run.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Setting
     - Default
     - Use
   * - ``setup_guard``
     - 1 ps
     - margin for touched endpoints, covering screening against acceptance
       and acceptance against sign-off
   * - ``hold_guard``
     - 3 ps
     - the same for hold
   * - ``noise_allowance``
     - 0 ps
     - slack an endpoint may lose to reroute noise; it must not exceed the
       rerun noise that the no-edit replay measures
   * - ``swap_registers``
     - 0
     - 1 lets registers change Vt (see Protected objects)
   * - ``vt_min_slack``
     - 2 ps
     - slack an instance needs above its floor, beyond the step's measured
       cost, to be a Vt candidate; it covers the spread of a cost measured on
       one sample instance of each master pair
   * - ``footprint_batch_size``
     - 300
     - downsizes per reroute round
   * - ``mend_limit``
     - 40
     - failing checks of a round that mending takes on; a round with more
       goes straight to the revert, because each check costs a screening pass
   * - ``hold_nets``
     - 0
     - 1 holds every net that a reroute round did not free while the router
       runs (see Reroute round)
   * - ``derate``
     - 0.05
     - early and late derate on cells and nets
   * - ``child_timeout``
     - 3600 s
     - longest run of one child process
   * - ``reroute_timeout``
     - 3600 s
     - longest run of a reroute round's child
   * - ``vt_batch_size``
     - 400
     - swaps per Vt batch
   * - ``accept_retries``
     - 3
     - acceptance failures before a batch is undone whole
   * - ``footprint_phase``
     - 0
     - 1 runs downsizing and the reroute round; off by default because the
       round's router noise fails acceptance on the reduced tile (see the
       project's known issues)
   * - ``threads``
     - 15
     - threads for the router and the acceptance processes
   * - ``spef_total_tolerance``
     - 0.02
     - input check, relative
   * - ``spef_net_tolerance``
     - 0.10
     - input check, relative, per net over 1 fF

Margins
-------

The guards and the noise allowance are set from measurements on the compute
tile, which are kept in the project's run records. The guards cover the gap
between screening in the four-scene session and acceptance in single-scene
processes, and the gap between acceptance and sign-off. The noise allowance is
the worst endpoint loss seen in a no-edit reroute (``reclaim_replay
-no_edits``) of the same nets. On the full compute tile that figure was
3.425 ps, at an endpoint with 168 ps of slack, while the endpoints near the
WNS moved by 0.8 ps at most. Used as the allowance it let a round's own loss
of about 3 ps through at a near-critical div endpoint, so one figure for the
whole block is too loose, and the full-size target runs with no allowance.

On the full compute tile, with Vt swaps only, acceptance and the judge's fresh
OpenSTA agreed on every slow-corner WNS to 1e-4 ps, at the start and on the
result. Screening predicted slow-corner setup at acceptance to 0.024 ps on
average, with seven outliers of up to 9.6 ps on the FIFO pointers, and
acceptance undoes the cones of whatever screening misses. A setup guard of
1 ps is therefore ample. The first full run, at 5 ps, left 9,725 swaps
rejected for setup whose failing endpoint was predicted between the floor and
the scene's WNS plus 5 ps, 7,752 of them above WNS plus 1 ps. Slacks are
compared to 1e-6 ps, because the judge holds WNS to the start's own value and
a tolerance of 0.005 ps let a real loss of 0.004 ps through.

Leakage arithmetic
~~~~~~~~~~~~~~~~~~

At the fast corner an INVx1 leaks 33 pW in RVT, 274 pW in LVT and 3,297 pW in
SLVT, a ratio of 1 to 8.4 to 101. SLVT cells therefore dominate the leakage of
any start that has a tenth or more of them, and a one-step move of an SLVT cell
saves about 92% of its leakage. The measured start mix of the compute tile and
the saving it allows are given in the run records.

Run time
~~~~~~~~

The budget for the compute tile on 15 cores is about 72 minutes in the usual
case and 98 at worst: reading and the extraction check 6, the Vt phase with two
acceptances 24, footprint screening 8, one reroute round 20, extraction and
acceptance 6, mending by Vt 4, finish 4, and at worst a revert-only round of
26.
