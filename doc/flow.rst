Hunza-PRF layout flow
=====================

Each level is laid out by Tcl stages under make (``flow/flow.mk``), one layout
tool session a stage, each stage starting from the database of the one
before. The stages keep to OpenROAD's commands and reach the layout tool's own
commands only through ``tools/layout_hooks.tcl``. The floorplan and the
project's own ECO decisions are computed by Python scripts in ``flow/``. The
layout tool runs Tcl only, so a stage writes the facts that a script needs
(a DEF, lists of cells and slacks from the timer), runs the script with
``exec python3``, and applies what the script writes. The scripts run in the
system ``python3`` with the standard library alone and share their readers
for settings, LEF, netlists and DEF in ``flow/flowdata.py``.

Every figure stays in ``flow/settings/LEVEL.tcl``, which both the stages and
the scripts read. A script takes each line there as ``set NAME VALUE``, where
the value is a word, a braced list, or a ``[concat ...]`` of words and earlier
settings. Any other line stops the script.

Scripts and stages
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - reads
     - writes
     - applied by
   * - ``2_floorplan``
     - ``floorplan.py``
     - ``synth.v``, the LEF views, the settings
     - ``floorplan.txt``
     - ``initialize_floorplan``, ``place_macro``, ``setOrient``,
       ``setLocation``, ``setPlacementStatus``, ``tapcell`` for the halo
   * - ``5_place`` (partition)
     - ``port_buffers.py``
     - ``5_place_ports.def``, ``5_place_order.txt``
     - ``5_place_ports.txt``
     - ``dbInst_create``, ``dbNet_create``, ``connect``, ``swapMaster``,
       ``setLocation``, then ``detailed_placement``
   * - ``5_place``
     - ``ties.py``
     - ``5_place_ties.txt``, the settings
     - ``5_place_ties_plan.txt``
     - ``dbInst_create``, ``dbNet_create``, ``connect``, ``setLocation``,
       ``setDoNotTouch``, then ``detailed_placement``
   * - ``5_place``, ``10_finish``
     - ``threshold_recovery.py``
     - ``STAGE_recovery_L.cells``, then ``STAGE_recovery_R.cells``
     - ``STAGE_recovery_L.txt``, ``STAGE_recovery_R.txt``
     - ``swapMaster``, each swap tried on the timer
   * - ``10_finish``
     - ``threshold_repair.py``
     - ``10_finish_repair_paths.txt``
     - ``10_finish_repair.txt``
     - ``swapMaster``, each swap tried on the timer
   * - ``5_place`` (top)
     - ``chain_repeaters.py``
     - ``5_place_crossing_nets.txt``, the partition's slow view
     - ``5_place_repeaters.txt``
     - ``insert_buffer -location``, before the repairs
   * - ``6_cts``, ``9_eco`` (top)
     - ``hold_branches.py``
     - ``STAGE_critical_nets.txt``, ``STAGE_hold_paths.txt``
     - ``STAGE_hold_branches.txt``
     - ``dbInst_create``, ``connect``, ``setDoNotTouch`` while the test-mode
       hold repair runs
   * - ``9_eco``
     - ``eco_hold.py``
     - ``9_eco_hold_ends.txt``
     - ``9_eco_hold.txt``
     - the router's repair on extracted wires (``repair_after_routing``)

Every file lies in the level's build folder. A written file begins with a
comment line that names the script and its input.

Three repairs stay with the layout tool, since they are its own commands and
the project adds no rule to them: the top's port buffers (``buffer_ports``),
the hold repair in shift after the clock tree (``repair_hold_beyond`` in
``flow/cts.tcl``, at the settings' ``test_hold_beyond``) and the functional
repair on the routed design in ``flow/finish.tcl``. In the test-mode ECO the
router's repair also picks the cells, and ``eco_hold.py`` sets which ends it
must pad and how far.

Repairs
-------

Every ``repair_design`` call bounds the unbuffered wire at
``repair_wire_length`` (160 um at both levels). A wire of length L on M4 and
M5 (0.0198 kOhm and 0.181 fF a micron in the platform's values) adds
ln 9 r c L^2 / 2 to the slew at its far pin, which reaches a third of the
cells' 320 ps limit at 165 um. The repairs keep to the cells' slew,
capacitance and fanout limits and to that bound. The layout tool's own
crosstalk repairs, which buffer nets into and over hardened blocks with sharper
edges than any limit asks for, are off at the top (``noise_repair 0``,
through the hook ``set_noise_repair``). At release 1.4 these took 8,835 nets
at the top's global route and most of its 3,058 long-wire buffers. The
partition has no hardened block other than its macros, and its repairs made
no such buffers.

The nets between partitions 3 and 4 cross the 89.9 um top region. For each
one ``chain_repeaters.py`` takes the slew of the partition's output at the
wire's load from the slow view and adds the wire's own RC step. A net gets
the fewest repeaters, evenly spaced along its run, that hold the far pin
under ``repeater_slew`` (107 ps, a third of the limit). Each piece is driven
as the partition's output drives the whole net, which errs long. The 2,368
nets need none: the worst far pin reads 95 ps, on an address net with its
13.5 fF input. ``make scripts-bad`` runs the script on a 90 um net, which
must take none, and a 600 um one, which must take some.

The test-mode hold repair pads the ends that miss hold in shift. At the top,
the stage first lists, in the functional mode, every net that a path with
less than ``test_hold_guard`` (50 ps) of setup slack passes, and then the
paths of the ends that miss in shift. For each such end ``hold_branches.py``
finds the last listed net on its path, and the end's pin on that net is cut
onto a buffer of its own (``hold_branch_N``). The listed nets on the path
stay under dont_touch while the repair runs, so its padding goes on the
branch. The reset synchronizer's two ``RESETN`` pins, which missed hold in
shift on the trunk of ``rst_n`` that also carries the 200 ps bound into
partitions 2 and 3, are the case that the rule was written for. ``make
scripts-bad`` runs the script on that case, where it must cut the branch and
keep the trunk, and on the same paths with nothing critical, where it must
do neither.

Floorplan file
--------------

One line a fact, fields separated by single spaces, lengths in um.

.. list-table::
   :header-rows: 1

   * - line
     - fields
   * - ``die``
     - x0 y0 x1 y1 of the die
   * - ``core``
     - x0 y0 x1 y1 of the core, the die itself at both levels
   * - ``rows``
     - site, count of rows, sites in a row, which the stage checks after
       ``initialize_floorplan``
   * - ``halo``
     - master and the keep-out around each of its instances, by which
       ``tapcell`` cuts the rows
   * - ``place``
     - instance, master, x, y, orientation, and ``track`` for a macro that
       ``place_macro`` moves onto the tracks or ``exact`` for a partition,
       which stands on the partition grid

The floorplan has no placement or routing blockage beyond the halos, so the
file has no line for one. The outline is derived in Hunza-PRF plan, Partition
size and Die outline.

Change lists
------------

The port cell list holds one change a line, in the order in which the stage
makes them, each with the rule that asked for it and the port that it serves.
Positions are in database units.

.. list-table::
   :header-rows: 1

   * - line
     - fields
   * - ``swap``
     - instance, new master, rule, port
   * - ``place``
     - instance, x, y, rule, port
   * - ``insert``
     - new instance, master, input net, x, y, rule, port, the output port it
       takes over or ``-``, then the input pins it takes over as instance
       and pin pairs

.. list-table::
   :header-rows: 1

   * - rule
     - change
   * - ``gate_of_ports``
     - a two-stage gate whose inputs are all ports becomes its inverting twin,
       with an inverter at each input pin
   * - ``gate_to_output``
     - a two-stage gate that alone drives an output port becomes its inverting
       twin, with an inverter at the pin
   * - ``feedthrough``
     - a buffer from an input port to an output port is the hop's one
       buffer and stands midway between the pins
   * - ``input_port``
     - a buffer at the pin for every other load of an input
   * - ``output_driver``
     - a buffer or inverter that alone drives an output port is taken for
       its port cell and stands at the pin
   * - ``output_port``
     - a buffer at the pin of every other output

The tie plan holds a ``tie`` line for each new tie cell (name, master, x and
y, then its loads as instance and pin pairs) and a ``remove`` line for each
tie cell that it replaces.

The threshold lists give the margins first (``margin``) and then one
``swap`` line a proposal: instance, present master, new master, and the slack
or path that asked for it. The repair list gives each path (``path``, with
its index, end and slack) and each of its cells (``cell``) before the cell's
swaps. The stage tries every swap in turn on the timer. A recovery swap stays
where the cell keeps the threshold margin. A repair swap stays where the
path's end gains setup and every pin of the cell keeps the hold floor, and the
rest of a path is left once its end meets the setup margin. Each stage prints
how many swaps it kept of those proposed.

The hold list gives the repair's margin and reach (``repair``) and one
``pad`` line for each end under the margin, with its slack and its target
after the repair. The stage prints how many listed ends reach their target.

Stage inputs
------------

.. list-table::
   :header-rows: 1

   * - file
     - one line holds
   * - ``5_place_order.txt``
     - ``instance`` name and do-not-touch flag, or ``port`` name, in the
       database's order, which the DEF does not keep
   * - ``5_place_ties.txt``
     - ``dbu``, a ``tie`` line (net, cell, master) for each net that a tie
       cell drives, and after it a ``load`` line (instance, pin, x, y) for
       each pin on that net and a ``port`` line for each port
   * - ``*_recovery_*.cells``
     - instance, master, do-not-touch, sequential, drives a clock net, worst
       setup slack of its pins (ps)
   * - ``10_finish_repair_paths.txt``
     - ``path`` index, end and slack, then ``cell`` name, master and the same
       three flags, or ``cell`` name ``-`` where the database has no such
       instance
   * - ``9_eco_hold_ends.txt``
     - end and its hold slack (ps)
   * - ``5_place_crossing_nets.txt``
     - ``net`` name, the driving and the loading partition pin, and x y of
       each pin (um)
   * - ``*_critical_nets.txt``
     - ``net`` name and the worst setup slack of the paths through it (ps)
   * - ``*_hold_paths.txt``
     - ``end`` pin and its hold slack (ps), then ``step`` net and input pin
       for each input pin of the path

``make scripts-bad`` feeds each script a bad input from ``tests/cases/`` and
fails unless every script stops with the line that names the fault. CI runs
it with the floorplan checks.

Tie cells
---------

Synthesis drives the constant inputs of a level from one tie cell of each
value, and the layout tool's repair gives each tied pin a tie cell of its own.
The placement stage shares them out instead. Once the port cells stand,
``flow/ties.tcl`` lists every tie net with the position of each load pin, and
``ties.py`` groups the loads of each tie master. The loads of one instance stay
together where they fit, so that a macro's ``wmask_in`` bus takes one tie
cell. A group is filled along the longer side of its loads' box and halved
while its loads reach further than half the distance bound from the box's
centre, which leaves the other half for legalization. The new tie cell
stands at that centre. The tie cells and their nets are set do-not-touch, so
that the later repairs leave them whole. Each repair then warns that it left
the shared tie cells as they are, which is expected.

.. list-table::
   :header-rows: 1

   * - setting
     - partition
     - top
     - bound
   * - ``tie_max_fanout``
     - 64
     - 64
     - load pins on one tie cell
   * - ``tie_max_distance``
     - 20
     - 20
     - um from a tie cell's pin to each load pin, Manhattan
   * - ``tie_cells_max``
     - 64
     - 128
     - tie cells in the level

The kit's Liberty gives the tie cells no ``max_capacitance`` and no fanout
limit, so sign-off's electrical checks do not bound a tie net. The bounds are
the project's and are derived beside them in ``flow/settings/LEVEL.tcl``.
``flow/check_ties.py`` (``make check-ties`` on both final layouts, and on the
placed partition in CI) fails a tie net over either bound and a level over its
count. Run ``ties_01`` gives 26 tie cells in the partition's final layout and
63 at the top's placement, against 1,065 and 2,410 before. ``make
check-ties-bad`` must see the check fail each bound of
``tests/cases/ties_bad.tcl`` on ``tests/cases/ties_bad.def`` and stop on a
layout cut short.

Equality with release 1.2
-------------------------

With the decisions moved to the scripts, the partition built at eight threads
(``make build/prf_cluster/final.def THREADS=8``) gives DEFs byte for byte
equal to those of release 1.2 at every stage from the floorplan to
``final.def``, and the same ``final.v``. So does the top, built from release
1.2's netlist and partition views (run ``flow_scripts_01``).
The port cell list applies every change that it makes: 215 gates of ports
alone and 1,281 gates to outputs turned inverting, 1,803 inputs and 646
outputs buffered at their pins, and 243 feedthroughs buffered midway, as in
release 1.2. The swaps tried on the timer were kept as follows.

.. list-table::
   :header-rows: 1

   * - stage of the partition
     - kept
     - proposed
   * - threshold recovery (``5_place``)
     - 4,752
     - 5,251
   * - hold ECO ends (``9_eco``)
     - 2 at their target
     - 2
   * - threshold repair (``10_finish``)
     - 51 (54 tried)
     - 98
   * - threshold recovery (``10_finish``)
     - 3,595
     - 5,635
