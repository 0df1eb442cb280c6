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
     - The whole run. With ``-time_budget``, no Vt batch starts once
       ``vt_budget_share`` of the budget has passed, no buffer is screened
       for removal once ``screen_budget_share`` has passed, and no reroute
       round starts once 80% has passed, so that the round, acceptance and
       the outputs fit in the rest. The revert round starts only if a round
       as long as the first can end within the budget. The candidates not reached are listed in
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
for the reroute round. It is 0 by default, so that WNS never drops, and the
reroute round holds the near-critical nets instead (see Held nets).

reclaim judges every endpoint as touched, which is the stricter floor,
because tracing the fan-out cones of a batch costs more than the slack it
would free. The unedited start passes every floor, for either sign of ``W``. An endpoint
that is negative at the start may not get worse. A hold violation present at
the start is a target of the repair step that opens the Vt phase, and so are
the slew and capacitance violations present at the start.

Acceptance also requires ``check_placement`` to be clean, the standard-cell
area to be no larger than at the start, and, after a reroute round, no router
marker that the start does not have (see Reroute round) and every protected
net's wire unchanged. Each scene's acceptance measures the area, and a larger
one is the failure ``area``, which no mending can cover.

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

A register is not protected otherwise and is a Vt candidate (setting
``swap_registers``, on by default). A register's clock pin has another
capacitance in each flavour (0.449 fF in RVT against 0.462 fF in LVT for
DFFHQx4), so a swap moves its clock leaf's arrival by up to about 0.1 ps, and
with it every endpoint launched or captured on that leaf. A register swap
therefore marks every endpoint on its clock leaf as touched. Screening
refuses the swap when one of those endpoints is within ``leaf_shift`` of its
floor, and the undo rules search the registers of the failing endpoint's
launch and capture leaves as well as its path. The refusal is decided once
the undo rules have passed every endpoint of the batch, since until then the
batch's other swaps hold margins down, and a refused register is tried again
in a later pass. Synchronisers stay protected.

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
   * - Repair upsize
     - wider driver, pins move
     - the instance's nets

The block's standard-cell area never grows, and every acceptance checks it
against the start. A repair upsize is the only edit that makes a cell larger.
It is used only in a reroute round, to clear a hold, slew or capacitance
violation that no Vt step can, and it spends area that the same round's
downsizes and removals free. A buffer is any single-input cell whose function
is its input, or a delay cell. Whether it served as a repeater or a hold fix
is decided by timing.

Vt phase
~~~~~~~~

Candidates are the unprotected instances below the highest flavour of their
family, each for one step up. The cost of a step is the instance's present
worst arc delay times the share of that delay which the step adds, with the
late derate. The share is measured once per pair of masters on one sample
instance, with the samples of all pairs swapped together in one timing
update and each read on its own arcs. The share hardly moves with load (on
INVx1 between 0.72 and 25 fF, from 1.22 to 1.18 for LVT over SLVT), while the
added delay itself grows several times over, so the cost follows each
instance's own load. An instance is a candidate when its slack covers the
cost with ``vt_min_slack`` to spare above the floor, and candidates are
ranked by leakage saved per picosecond of cost. A second step waits for the
next pass, because it saves about a tenth as much per picosecond as a first
step and would spend the path slack that the first steps of other cells
need.

Swaps are applied in batches. The first pass starts at ``vt_batch_size`` and
later passes at a quarter of it, at least 50. A batch that keeps 90% of its
swaps or more doubles the size of the next one, up to four times the pass's
first size, and one that keeps under half returns to the first size,
because every batch costs a few timing updates of the whole block whatever
its size. After each batch the endpoints are screened against their floors.
An endpoint that was already under its screening floor before the batch,
which the cone undo of a failed Vt acceptance can leave, counts only where
the batch makes it worse, because no undo within the batch can lift it. In
two full-size attempts (commits 5700cfc and bbade1a) the footprint batch
lost all 300 downsizes after such an undo, most likely to such an endpoint. For every endpoint under its floor, the swaps on its worst path, on cells
that load a net of that path and on the registers of its launch and capture
clock leaves are undone in order, largest estimated loss at that endpoint
first, until it passes. Swaps whose estimated losses together still fall
short of the endpoint's miss are undone without a timing check between
them, and from then on the endpoint is checked after each undo. A path
cell's loss is its arc delay on the path times the share of that delay that
its step added, from the two masters' delay ratio, which is measured once
per master pair on the first cell that needs it. A register on the leaves,
the endpoint's own included, counts as ``leaf_shift`` and a load as
nothing, and among equal figures the cheapest saving goes first. For a hold
miss a path cell's figure counts the other way, because a slower path cell
helps hold. When acceptance fails, only the swaps in the failing endpoints'
fan-in cones, on the loads of those cones' nets and on the clock leaves of
their registers are undone, and acceptance runs again. After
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

The footprint phase runs by default (setting ``footprint_phase``). It screens
downsizes, buffer and hold-cell removals and repair edits in the main session,
routes them in one reroute round, and judges the round like any batch. Each
changed net gets a wire estimate from the session's layer RC: the highest
resistance and capacitance among the routing layers for setup and slew, the
lowest for hold. The screened edits are spread so that no two touch the same
net, and no edit touches a held net (see Held nets) except a repair edit.

Screening of downsizes, removals and the edits of hold repair rows can take
``wire_guard`` on top of the setup floor of every endpoint whose setup slack
has fallen since the footprint phase began. It is off by default, because at
full size it refused every downsize (see below). Removal screening takes
``loss_guard`` times the slack that the endpoint has lost on top of that,
because the estimate of a merged net is off by a share of the delay it
adds. In
the full-size release attempt of commit 83fbda5 a removal merged the loads
of a BUFx5 onto the net of another BUFx5 on the tree of ``pipe_first[3]``
and downsizes on the same tree went with it. Screening let
``g_row[0].g_col[0].u_pe.acc[20]`` fall from 97.51 ps towards its floor of
42.13 ps, and acceptance read 35.13 ps, so the estimate of a 55 ps loss was
at least 7 ps, or 13%, short. At 0.2 the screened slack of such an endpoint
must stay above 51.4 ps. A downsize keeps its nets and their wires, so its
estimate needs no such share, and the downsize batch does not take it. The prediction is
read as everywhere in screening, from acceptance's start slack plus the
main session's change since the run's start. An
endpoint that an edit leaves alone, or speeds up, keeps its plain floor. A
slew or capacitance upsize speeds its own net and takes no margin.

The guard covers the wire estimates of resized and merged nets. In run 6
on the full compute tile, the first to hold every unfreed net, the round's
26 failing checks were at most 0.9 ps under their floors, and ``wire_guard``
is twice that, rounded up. At 15 ps the guard refused every downsize on the
reduced tile (0 of 10, at 5 ps 1 of 10, at 2 ps 2 of 10), because the Vt
phase leaves many endpoints within a few picoseconds of their floors, and
the repair upsizes then had no freed area to spend. At 2 ps the full
compute tile's release attempt of commit 9dfbb5e passed none of 300
downsizes either, its round had no area for repair upsizes, and its
removals failed 174 checks. An endpoint counts as fallen at any loss, so an
endpoint left by the Vt phase within the guard of its floor fails on the
smallest change in its cone. Until the guard is limited to real losses,
the round relies on ``footprint_margin``, the mending by Vt steps and the
revert round, as in run 6, whose 26 misses of at most 0.9 ps were mended.

As a first filter, a downsize or removal is a candidate only where the
worst setup slack through the cell, in the main session, is at least
``footprint_margin`` above the slack floor. For a removal the worst slack through the driver of
its input net counts too, because the merged net loads that driver for
every path through it. A buffer below the margin is listed as ``setup``
with that slack. The wire estimates of a resized or merged net were off by up to
4.75 ps on the full compute tile (16 endpoints of the release run's round
fell under their floors, all with a downsize or removal in their cones that
screening had passed), while Vt swaps change no wire. A margin of 15 ps
keeps those edits off every path within three times that error of the floor.
The filter alone is not enough. The main session's absolute slack lies more
than 50 ps above acceptance at 382 of the reduced start's 1,261 endpoints,
and a downsize can cost tens of picoseconds (49.34 ps for an AOI21x1 to
AOI21xp33 there), so 21 of 271 downsizes whose endpoints all started 15 ps
above their floors ended within 4.75 ps of them.
On the reduced tile the first trial, which read only the slack through the
removed buffer, let a removal through whose merged net (43 fF after the
round) slowed a sibling repeater's path to the SRAM address registers by
6.7 ps.
Repair edits take no margin, because their violations are often on such
paths.

The round runs in a child process on a copy of the last accepted checkpoint, so a
failed round leaves that checkpoint as the result. A round fails when its
child exits with an error or runs longer than ``reroute_timeout``, and the
batch is then recorded as not accepted.

Buffer and hold-cell removal
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A candidate is an unprotected instance whose master is a buffer by function
(one input, output equal to it) or a delay cell, found from Liberty, never by
name. A buffer on a protected net, a port buffer, a synchroniser cell and a
buffer whose input or output net is held are never removed. Removing one
connects the loads of its output net to its input net and deletes the
instance and the output net. Its role is read from timing before it is tried:
it is a hold fix when, in some scene, the early path through it has less
hold slack than the cell's own early delay, so that the endpoint would fail
hold without it, and a repeater otherwise. Both kinds are screened alike, and
the role is written to ``reasons.tsv`` for every buffer that stays.

The main session's absolute hold slacks can be far off acceptance, so the
path's slack in a scene is the start acceptance's hold slack of the worst
endpoint in the buffer's fan-out, plus the margin that the main session's
worst early path through the buffer has over that endpoint. The cell's
early delay is its Liberty arc delay in that scene with the early derate.

Screening removes the buffer in the main session, gives the merged net a
wire estimate in every corner, and judges the edit against the floors, in
all four scenes for hold, because a hold cell is often needed only at the
fast corner. The estimate is a pi model on the driver and an Elmore delay to
each load. The wire length is the routed length of the two nets, or the
half-perimeter of the pins' bounding box if that is more. A load's path runs
from the driver to it in Manhattan distance, over the removed buffer's place
for the loads that the removal moved, and its Elmore delay counts half the
wire capacitance and every pin capacitance behind that path's resistance.
On a routed 42-load net of the reduced tile this bound came within 1 ps of
the extracted wire delay, where a plain distributed estimate read 6 times
too little and let through a removal that broke slew on every load. The
estimate takes the highest resistance and capacitance per micron among the
routing layers in use for setup and slew, and the lowest for hold. A removal
that fails slew or setup there is tried once more with the merged net
promoted to the lowest-resistance layer pair, estimated with that pair's RC;
if it passes, the round promotes the net. A removal that fails either way is
undone, and the buffer is listed with the check, the scene and the slack that
the removal left.

Removals are screened one at a time, most leakage first, with the round's
downsizes and the removals already passed in place. A buffer on a net of
another edit of the round is screened all the same, so that a failing one is
listed with its check, and one that passes is listed as ``round_full``. The
round takes at most ``footprint_batch_size`` removals besides its
downsizes.

Repair upsizes
^^^^^^^^^^^^^^

A hold, slew or capacitance violation of the start that the Vt phase could
not mend gets every other legal edit in the round, in this order, each
screened like any edit:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Violation
     - Edits tried after the Vt steps
   * - slew, capacitance
     - a larger size of the net's driver, in the same flavour; then
       promotion of the net
   * - hold
     - a downsize of a cell on the early path that has setup slack; then the
       next larger size of a load on the early path's last net, whose larger
       input pin slows that net

A repair edit, like a Vt step of the start repair or of mending, is
screened like any edit, except that a slew or capacitance violation still
open may go back as far as its start figure, as the round's judge allows
(see Judging a round). At full size every size of the buffer
behind the reset net was refused for making the reset net's own violation,
which the Vt phase had taken from -109.38 ps to -29.40 ps, 0.05 ps worse.

Hold rows are tried first. Slew and capacitance rows follow with their nets
upstream first: a net whose driver is fed by another violating net comes
after that net, because an upsize loads its input net and would fail on
that net's own violation until it is repaired. On the full compute tile a
buffer fed by the reset net failed this way at every size.

For slew and capacitance every larger size of the driver is first probed,
with no other check, on the worst predicted slack over every open slew and
capacitance violation of the driver's net, so that one size serves all the
pins of the net. The sizes that clear the net are then screened smallest
first, followed by the others in the order of the figure they reach, and
the first size that passes screening ends the row. Once a size has broken
setup or hold elsewhere, the larger sizes are not screened, because a larger
driver loads its own input net more. The later rows of the same net share
the first row's outcome and record ``shared``. Repair rows stop with removal
screening at ``screen_budget_share`` of the time budget, because a row can
cost a dozen screenings of the block. A full screening costs several timing updates of the block,
which is why the probe comes first.

A driver size that breaks setup is tried once more with Vt steps down on
the paths it broke. The larger driver loads its own input net, and the path
through that net's other loads can lose a ps or less, where one step on the
path wins it back for a few nW. At full size the reset net's inverter at
INVx2 slowed the net of its hold buffer and broke a path beside it by
0.94 ps, which left 13 slew violations open. A size that breaks hold itself
gets no steps, because a faster path cannot mend hold. With the size
applied, each step takes the cell that lies on the most worst paths of the
20 endpoints furthest under their floors, from the cells that mending would
step for them (see below), and among equal counts the first in the worst
endpoint's order. The loss of one net is often shared by hundreds of
endpoints, and a step for one endpoint at a time would run out of steps. The
steps go on until screening passes, ``mend_limit`` cells have been tried or
the repair rows reach ``screen_budget_share`` of the time budget. Registers
and the cells that the start repair stepped or kept are never stepped here.
A step that opens a hold miss is taken back at once and its cell is passed
over. Only the first size of a row that breaks setup takes steps. The size is then screened
as a whole with its steps, and the size and its steps are kept or given
back together, in the round and in every later drop, such as a marker
pass, the area balance or the revert round. A step keeps the cell's
footprint, so it frees no net and the router leaves its wires as they are.
In ``tries`` the size is recorded again with the figure it reached, and each
step as ``step`` with the flavour it took. The change list writes a step as a
``reclaim_resize`` line, and ``summary.json`` counts the steps as
``repair_steps``.

A repair edit's nets leave the held set for its round, and their endpoints
are judged as touched. A protected net never leaves it, so an edit that would
need to free one is not legal. An upsize is kept only while the round's
accepted downsizes and removals have freed at least the area that the
round's upsizes add, and it is refused otherwise. When the revert round takes
back freed area, the upsizes that gained least slack go with it. Every try
is written to ``summary.json`` under the violation's ``tries``, and a
violation is listed as unfixable only after every edit in its row has been
tried. A try's figure is the violation's predicted slack after the edit, and
its outcome is one of these:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Outcome
     - Meaning
   * - ``kept``
     - the edit passed screening and is in the round that was kept
   * - ``probed``
     - a driver size (the edit names it) probed with no other check; the
       figure is the worst predicted slack over the net's open violations
       at that size
   * - ``no_gain``
     - it passed screening but did not move the violation's figure
   * - ``area``
     - the round's downsizes and removals do not free the area it adds; the
       figure is the shortfall in um2
   * - ``setup``, ``hold``, ``slew``, ``capacitance``
     - screening found that check broken elsewhere, with the slack where known
   * - ``short``
     - it passed screening, but the whole row left the violation open with
       no promotion to decide it, so the row's resizes were given back
   * - ``shared``
     - another violation's repair already edited that cell or net, or
       already sized the driver of the same net
   * - ``larger``
     - a size not screened, because a smaller size of the same driver
       broke setup or hold elsewhere
   * - ``largest``
     - no size was tried, because the driver is already the largest of its
       family
   * - ``budget``
     - no edit was tried, because the repair rows had reached
       ``screen_budget_share`` of the time budget
   * - ``clock``, ``protected``
     - no edit is legal, because the Vt phase found the violation on the
       clock network or on another protected object, or the net to promote
       is protected or has no wire
   * - ``acceptance``
     - the round's acceptance, or its revert, dropped the edit
   * - ``unchecked``
     - the main session cannot predict the violation's figure, so no edit
       was tried for it

Judging a round
^^^^^^^^^^^^^^^

A round is judged against the start's floors, except that the start's hold,
slew and capacitance violations keep what the Vt phase gained on them, so that
a round cannot bring a repaired one back within the start's own figure. A
hold endpoint that was negative at the start takes as its start slack the
larger of its start slack and its slack at the Vt acceptance, capped at zero.
Slew and capacitance are compared with the Vt acceptance's own list of
violating pins, so a pin that the repair cleared fails on any new violation.
A pin still on that list keeps the worse of its start and Vt figures as its
floor. A held net's slew still moves with the coupling to rerouted
neighbours: on the reduced tile the reset net, held in a revert round that
had dropped its repair, read 0.07 ps worse than at the Vt acceptance and
0.28 ps better than at the start, and under the Vt figure alone that failed
30 checks and the round.

When acceptance of a round fails, the failing checks are first mended by Vt
changes, which need no routing, as long as no more than ``mend_limit`` checks
fail. The main session applies the round's edits, and for each failing check
it steps cells one flavour at a time until the change that it predicts
covers the shortfall at acceptance plus the check's guard (``setup_guard``
for setup, ``hold_guard`` for hold):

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

Mending uses Vt steps only, never an upsize. Protected instances, the
round's own edited instances and the cells that the start repair stepped or
kept at their Vt are never stepped. Each step is screened like a Vt batch
and undone if any other endpoint falls below its floor or another slew or
capacitance violation appears or worsens. The steps are applied to the
round's checkpoint by a child process, which changes masters only, so the
round's extraction stays valid and acceptance runs again on the same
parasitics. If it passes, and the fast-corner leakage that the mending steps
add is less than what the round's downsizes and removals save, the round is
kept with its mending steps, and both go into the batch's change list. The
repair edits are left out of that balance, because they are made for the
bars and their own cost would otherwise count against the mend.

Otherwise the steps are undone in the main session and a second round, which
makes no new edit and no mending, routes from the same checkpoint. It drops
the edits in the failing endpoints' fan-in cones. A failing endpoint whose
cone holds no edit was moved by the router alone. The second round starts
from the same checkpoint and holds every net of that cone that no edit
frees, so the cone keeps its pre-round wires, instead of edits being reverted
for it. Holding the whole cone is simpler than finding the nets that moved,
and holding a net that did not move costs nothing.

Held nets
^^^^^^^^^

Every reroute round, its later marker passes and its pin-access retry hold
nets in place while the router runs. By default (``hold_nets`` 2) every net
that the round's edits do not free is held, so the router can change only
the freed nets and a new marker can only come from an edit. On the full
compute tile a round that held only the protected and near-critical nets
left new markers on two nets that no edit had freed, among them a corner
spacing marker that came back after the router had cleared it once. Holding
the block's 50,791 routed nets costs about a minute a route there (re-encoding
17 s, two wire comparisons of 21 s each) against six minutes of detailed
route.

The edits themselves stay off two sets of nets. The protected nets are held
always. The near-critical nets are the nets on the worst setup path of every
endpoint whose slow-corner setup slack is within ``critical_margin`` of its
scene's WNS, and on the early path of every endpoint whose hold slack is
within ``critical_margin`` of its hold floor at either corner, in either
mode, and the nets of the start's slew and capacitance violations, whose own
figures are their floors. The margin is set from the no-edit reroute of the
compute tile, whose worst endpoint loss was 3.425 ps. A downsize or removal
never touches either set, and with ``hold_nets`` 1 the router holds only
these two sets.

The nets that a round's edits change are freed, and a repair edit's nets are
freed even when they are near-critical. A protected net is never freed. The
detailed router never rips up a wire whose first path is FIXED, so each held
net's wire is re-encoded with a FIXED first path for the route and restored
to its own encoding after it. A marker between a freed net and a held net is
resolved by dropping the edit that freed the net, never by freeing the held
one.

After every round, each protected net's wire is compared, shape by shape,
with its wire before the round. A change fails the round with the error
``reclaim: the round moved protected net NAME``.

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
#. hold the held nets (FIXED first path)
#. ``detailed_route``, then release the held nets
#. compare every protected net's wire with its wire before the round
#. ``global_connect``, write the checkpoint
#. read the router's markers on the written checkpoint in a fresh process and
   compare them with the start's by rule, layer and box; while new markers
   remain, at most ``marker_passes`` times, take back the edits that they
   blame and route again

The router rips up and reroutes any net with a plain wire near a marker in
its later passes, so a plain round on the reduced tile moved about 20 clock
nets that nobody had edited, and a no-edit reroute of the compute tile moved
WNS by 0.19 ps. Holding by special nets, an earlier approach, failed because
the router reads the design once at ``pin_access``, before the nets are made
special, and wrote a wire on every held net.

A marker is new when no marker of the start has the same rule, layer and
box. A round that adds one marker and removes another therefore fails. A
new marker blames every edit that freed one of its nets (a slew row can both
upsize a driver and promote its net). A marker on no freed
net blames every resized or removed cell within ``access_sites`` sites of
its box. The removal of a buffer and the promotion of its merged net are
dropped together, and upsizes that the remaining edits no longer pay for go
as in the revert round.

A later pass starts only if a route as long as the last one ends within
the time budget, and so does the second try of a round that stopped on a
pin it could not reach.

The next pass starts from the pass's own checkpoint, so that every net that
routed clean keeps its wire and is held. It resizes each dropped cell back
to its master before the round and routes a dropped promotion's net again
on its own guides, as a plain reroute. A removal cannot be taken back on
the checkpoint, so a pass that drops one routes the round again from its
base without the dropped edits. On the reduced tile, passes that routed
again from the base found new markers on other freed nets in each of
three routes, because a freed net's route differs from one run to the next.

Routing a new marker's nets again, which an earlier version did first, does
not help. The router's own check passes what the checker on the written
database flags, so the router sees nothing to repair. On the full compute
tile a pass that rerouted the four nets of ten new markers left nine of them
in exactly the same boxes, and two such passes on the reduced tile cleared
none of five.

The router's own checker does not check corner spacing to some fixed
shapes, and a count in the routing process read fewer markers than one on
the written database, so the markers are read on the written checkpoint in
a fresh process.

When ``detailed_route`` stops on a pin-access error (DRT-1231), the error
that reaches Tcl carries only the message number, so the pins are read from
the router's own output. A pin on a freed net has its net's wire destroyed.
A pin on a held net never frees that net. The edited instances and removed
fillers within ``access_sites`` sites of the pin are dropped and legalised
again, and the router then runs once more. An edited instance gets its
master and its origin back, and the gap fillers placed over it go. A removed
filler comes back where no instance sits. Distances are measured between the
pin's box and the instance's box, in site widths, in x and in y. If the
router stops again, the child fails and the last accepted checkpoint stays
the result. The main session applies a batch's
edits only once the round has routed, so a router failure leaves it nothing
to revert. A round's child that runs longer than ``reroute_timeout`` is
stopped, and so is any other child longer than ``child_timeout``. Acceptance
always retimes the whole block. When the run cannot be accepted at all, the
result is the last accepted checkpoint, so a run never ends worse than its
start.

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
   * - ``role``
     - for a buffer, ``repeater`` or ``hold_fix`` as read from timing;
       otherwise empty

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
     - the edit passed screening and was undone by acceptance; a downsize
       that acceptance dropped leaves the instance's own Vt reason in place
   * - ``held_net``
     - a buffer on a near-critical net, which the round holds in place
   * - ``marker``
     - the removal's merged net met a router marker, and the edit was dropped
   * - ``round_full``
     - a removal that the round had no room for: it passed screening on a
       net of another edit of the round, or the round already held
       ``footprint_batch_size`` removals
   * - ``register``
     - a register, left at its Vt because ``swap_registers`` is off
   * - ``leaf``
     - a register whose swap would take an endpoint on its clock leaf within
       ``leaf_shift`` of its floor; the figure is that endpoint's margin
   * - ``start_violation``
     - the endpoint this cell serves was already failing at the start and
       could not be mended; the figure is the start slack
   * - ``not_considered``
     - the edit was not tried because the time budget ran out, or because
       the footprint phase is off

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
     - ``vt_swaps`` (logic cells), ``register_swaps``, ``downsizes``,
       ``buffer_removals`` (repeaters), ``hold_removals`` (hold fixes),
       ``promotions``, ``upsizes``, ``repair_steps``, ``undone_screening``,
       ``undone_acceptance``
   * - ``leakage_saved_uw``
     - the fast-corner Liberty leakage saved by each kept edit kind, with the
       keys of ``edits``
   * - ``buffers_not_considered``
     - buffers that the time budget left untried
   * - ``rounds``
     - a list with one object per reroute round: ``tag``, ``edits``,
       ``held_nets``, ``protected_nets_compared``,
       ``protected_nets_changed``, ``markers_start``, ``markers_new``,
       ``markers_gone``, ``failing_checks``, ``kept``
   * - ``batches``
     - a list of ``{index, kind, edits, accepted, seconds}``; batch 1 is the
       start repair, a Vt batch's time is its screening (the Vt acceptance
       is timed as a step), and a footprint batch's time runs from screening
       to its last acceptance
   * - ``seconds``
     - run time by step and in total
   * - ``start_violations``
     - a list of ``{scene, kind, pin, start, end, reason, tries}`` for every
       hold, slew or capacitance violation of the start that is still there
       at the end; ``start`` and ``end`` are slacks against the limit, in ps
       or fF, and ``tries`` lists each edit tried for it as ``{edit, object,
       figure, outcome}``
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
     - 1
     - 0 keeps every register at its Vt (see Protected objects)
   * - ``leaf_shift``
     - 0.1 ps
     - the largest clock-leaf shift that a register swap can cause; a swap
       is refused where an endpoint on its leaf is this close to its floor
   * - ``vt_min_slack``
     - 2 ps
     - slack an instance needs above its floor, beyond the step's estimated
       cost, to be a Vt candidate; it covers the spread of a delay share
       measured on one sample instance of each master pair
   * - ``vt_budget_share``
     - 0.4
     - share of the time budget after which no Vt batch starts, so that the
       reroute round is reached
   * - ``screen_budget_share``
     - 0.55
     - share of the time budget after which no buffer is screened for
       removal, so that the round ends near the budget
   * - ``footprint_batch_size``
     - 300
     - downsizes per reroute round, and removals per round besides them
   * - ``mend_limit``
     - 40
     - failing checks of a round that mending takes on; a round with more
       goes straight to the revert, because each check costs a screening pass
   * - ``marker_passes``
     - 2
     - later routes of a round that drop the edits at its new markers
   * - ``footprint_margin``
     - 15 ps
     - slack above the floor that a cell needs to be downsized or removed
   * - ``wire_guard``
     - 0 ps
     - slack above the floor that a downsize, removal or hold-row edit must
       leave at every endpoint whose slack it lowers; off by default
   * - ``loss_guard``
     - 0.2
     - share of the setup slack lost that a buffer or hold-cell removal
       must leave above the floor, besides ``wire_guard``
   * - ``hold_nets``
     - 2
     - 2 holds every net that the round's edits do not free, 1 only the
       protected and near-critical nets, 0 none (for measurements only)
   * - ``critical_margin``
     - 5 ps
     - an endpoint this close to its scene's WNS, or to its hold floor, has
       the nets of its worst path held (see Held nets)
   * - ``access_sites``
     - 10
     - sites around a held net's unreachable pin within which edits and
       fillers are dropped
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
     - swaps in the first Vt batch of the first pass
   * - ``accept_retries``
     - 3
     - acceptance failures before a batch is undone whole
   * - ``footprint_phase``
     - 1
     - 0 stops after the Vt phase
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

The compute tile runs with a 90-minute budget on 15 cores. Reading, the
extraction check and the start acceptance take about 4 minutes. The Vt phase
starts no batch after 36 minutes (``vt_budget_share``), and its
acceptance takes about one more. Downsize screening, the repair rows and
removal screening end by 49.5 minutes (``screen_budget_share``). The two
shares were 0.45 and 0.6 until the release attempt of commit 83fbda5, whose
round needed a second marker pass for one new marker at 80 minutes and did
not fit it within the budget, so its round was lost. A route of
the round takes about 8 minutes (6.5 of detailed route, one of holding every
other net, and the marker count), so a round with its two marker passes
takes about 28 minutes, extraction and acceptance about 3, mending by Vt
about 4, and the outputs 1. That gives about 90 minutes in the usual case.
A marker pass, the second try after a pin-access stop and the revert round
each start only if a route as long as the last one ends within the
90 minutes, so the worst case stays near the budget. The release run took 82 minutes (run records, compute
tile release).
