Releases
========

Each release of the recurrent cell unit is one commit of this repository, signed off by one
``make signoff`` from a clean checkout of that commit with an empty build folder, followed by
``make release`` on the same layouts. The run records in ``runs/`` hold the figures. A release has
no tag, and the commit names it.

Every release builds from a checkout of its commit, as release 1.0 does. The sign-off command's
``lock`` check compares that checkout with the project's current lock, not with the lock of the
day the release was signed off. Since the merge of release 1.4's change into the RTL (commit
``ece35bd``) the lock holds release 1.4's bench, so ``signoff lock`` fails at the commits of every
earlier release, 1.3 and 1.4 included, whose tree bench is release 1.2's. The sign-off of each
release stands on the recorded run that its table names: ``clean_signoff`` for 1.0, ``clean_1_0_1``,
``clean_1_1``, ``clean_1_2``, ``clean_1_3`` and ``clean_1_4``, each with its record in ``runs/``.
Release 1.5 is signed off by run ``clean_1_5c``, release 1.6 at both of its grades by run
``clean_1_6``, release 1.7 at both grades, busy and with no command, by run ``clean_1_7``, and
release 1.7.1 in the same way by run ``clean_1_7_1``.

1.0
---

========================  ==================================================================
commit                    ``8977162``
sign-off runs             ``clean_signoff`` (``runs/clean_signoff.rst``): SIGNOFF PASS at
                          both levels with ``--record``, 17 of 17 own checks; the release
                          bars passed at both levels (30 and 31 checks)
========================  ==================================================================

What it holds:

* Both levels from the RTL to GDS, the hand-off views (``make handoff``) and their read-back
  against the routed top, and the integration notes.
* The partition's port-level bench as its design bench, the scan-mode reset procedure and its
  check, flat timing with scaled parasitics and the stricter antenna deck in ``make signoff``.

Open at this release:

* Metal fill and density at both levels, and the kit's extra DRC rules at the top.
* Nominal extraction only. The hand-off SPEF and timing views were nominal, and the views read up
  to about 0.3 ns more slack than sign-off at the slow corner.
* ``rcu_top.gds`` carried two stray top cells from the memory kit beside ``rcu_top``.
* The top's fill held 18 decap cells.
* IR drop was judged with every TopMetal2 strap held ideal.
* Mutant survivors: two at the partition and three at the top, shown unreachable by argument only.
* The four-state reset check played one seed.

1.0.1
-----

========================  ==================================================================
commit                    ``f777bde``, with ``4d4ba99`` (a bad-case script) and ``0e19222``
                          (the text of the hand-off note) after it; neither changes a layout,
                          view or netlist
sign-off runs             ``clean_1_0_1`` (``runs/clean_1_0_1.rst``), from a clean checkout
                          of ``f777bde``: SIGNOFF PASS at both levels with ``--record``, 22
                          of 23 own checks, the 23rd (a bad case that changed only one of
                          two arcs) mended in ``4d4ba99`` and passed on the same build; the
                          release bars passed at both levels (30 and 31 checks)
========================  ==================================================================

The RTL is unchanged. The layouts of both levels were built again from the RTL, and the top's
layout changed, because its flow reads the partition's new timing views and gained a stage.

What changed:

* Each GDS holds exactly one top cell, the block's, and ``make signoff`` checks it.
* The release list replaces the tag that the README had claimed.
* The top's IR drop is judged from feed points at the ends of its TopMetal2 straps, with each
  partition drawing the power of its own run. The integration notes give the specification's 3% to
  the block from those points down.
* The timing views of both levels are written with the parasitics scaled for their corner as at
  sign-off, and the standalone constraints count each port delay from the derated clock arrival at
  its reference register. ``make handoff-check`` compares every budgeted port with the top's
  sign-off figures and allows no view to read more than 50 ps more slack.
* The top's flow gained an ECO stage that repairs on the extracted routed wires, after flat timing
  missed func setup at slow by 0.078 ns on the moved layout. The route stage replaces the decap
  cells of the router's antenna cure with plain fill.
* The top's bench sweeps a fabric reset over a step's last beat. ``tests/survivors.sh`` shows by
  runs that the five surviving mutants reach no port.
* The size report gives area per class and fails on an unclassified instance, the stricter antenna
  deck has a case joined only through Metal2, and the four-state reset check plays eight random
  starts.

Open at this release:

* Metal fill and density at both levels, and the kit's extra DRC rules at the top.
* Nominal extraction only, scaled by 1.12 and 0.88 at the corners. Current density in the supply
  grid was not judged.
* Mutant survivors: two at the partition and three at the top, each shown by runs to change no
  port, ``beat_valid`` only between two outcomes that the interface note allows.
* The top's IR check draws the partitions' power only because the configuration names it.

1.1
---

========================  ==================================================================
commit                    ``82b1a1f``, with documents, run records and two test scripts after
                          it that change no layout, view or netlist
sign-off runs             ``clean_1_1`` (``runs/clean_1_1.rst``), from a clean checkout of
                          ``82b1a1f``: SIGNOFF PASS at both levels with ``--record``, 26 of
                          26 own checks; the release bars passed at both levels
========================  ==================================================================

The RTL, the bench and the partition are those of release 1.0.1. The partition's final DEF, LEF,
timing views, netlist, SPEF and GDS equal release 1.0.1's by checksum, and ``make signoff`` checks
them against that release's list. Release 1.0.1 stays buildable from its commit ``f777bde``.

What changed:

* The top's die shrank from 2,948.64 x 1,965.60 um (5.80 mm2) to 2,733.12 x 1,821.96 um (4.98
  mm2), under a new sign-off goal of at most 5,000,000 um2, and the hub from 1,097.36 to 881.84 um.
* Each pair of state memories is turned about a vertical channel centred in the hub, which leaves
  columns of about 175 um beside every memory. TopMetal1 straps reach the turned memories' supply
  pins. The feed points were written again for the shorter straps.
* ``make top-cuts`` counts the nets across every horizontal cut of the hub after placement against
  its tracks (worst 63.2%), and ``make top-clocks`` reports both clock trees.
* The kit's extra DRC rules ran once on the top's GDS (862 rules, no marker).
* The floorplan check holds the turned memory pairs and the die area, and reads DEF's flipped
  turns correctly.
* The flow notes say which steps of the top's ECO stage remove the wires of changed nets.

Open at this release:

* Metal fill and density at both levels. The kit's extra DRC rules at the top are not part of
  ``make signoff``.
* Nominal extraction only, scaled by 1.12 and 0.88 at the corners. Current density in the supply
  grid was not judged.
* Mutant survivors: two at the partition and three at the top, each shown by runs to change no
  port, ``beat_valid`` only between two outcomes that the interface note allows.
* The top's IR check draws the partitions' power only because the configuration names it.
* The hub cut count reads 73.6% of the tracks, over its 70% limit, on the early placement that CI
  makes (63.2% on the routed layout's). It runs in ``make signoff`` only.

1.2
---

========================  ==================================================================
commit                    ``f735571``, with the size report's class for ECO cells
                          (``d27ab29``), the picture target, documents and run records after
                          it, none of which changes a layout, view or netlist
sign-off runs             ``clean_1_2`` (``runs/clean_1_2.rst``), from a clean checkout of
                          ``f735571``: SIGNOFF PASS for the partition, release 1.1's top and
                          the ECO top with ``--record``, 42 of 43 own checks, the 43rd (the
                          ECO top's size report) mended in ``d27ab29`` and passed on the same
                          build; the release bars passed on all three configurations
========================  ==================================================================

Release 1.2 is release 1.1's routed top with a functional ECO. The partition equals release 1.0.1's
and release 1.1's top DEF, netlist and GDS equal that release's, both by checksum in every ``make
signoff``. Release 1.1 stays buildable from its commit ``82b1a1f``, and ``make`` still builds and
signs off its top beside the ECO. Its abstract obstructs the keep-out square.

What changed:

* A bad command sets ``alarm`` one core edge after the decoder takes its header, 5 to 6 core cycles
  after the header on ``pkt_in``, and its error report carries status bit 17 (interface note, "Bad
  commands and the alarm"). Review cases R13 to R17 are covered.
* The RTL, model, case generator and bench changes are patches in ``eco/bad_command_alarm/``, applied
  by make to a copy. The ECO's bench adds the run ``bad_command`` and a timed alarm check.
* ``flow/rcu_top/alarm_eco.tcl`` changes release 1.1's routed database in place: 4 cells on the sites
  of 7 fill cells, 11 nets rerouted, no start cell moved. The ECO netlist is proved equal to the
  patched RTL.
* ``signoff/rcu_top_eco.toml`` signs the ECO top off with a frozen table against release 1.1's
  final DEF and the ECO's targets as goals.
* The hand-off views are the ECO top's. The abstract leaves the keep-out square open on every layer
  and covers the rest of the block with OVERLAP obstructions, and ``make abstract-check`` places a
  250 um dummy monitor there.

Open at this release:

* Metal fill and density at both levels. The kit's extra DRC rules at the top are not part of
  ``make signoff`` and were not run on the ECO top.
* Nominal extraction only, scaled by 1.12 and 0.88 at the corners. Current density in the supply
  grid was not judged.
* Mutant survivors: the same five as release 1.1, and two hand mutants of the ECO's new lines,
  argued equivalent.
* The ECO's review scenarios are one bench run, since the sign-off command takes at most 12.
* The top's IR check draws the partitions' power only because the configuration names it.
* The hub cut count reads 73.6% of the tracks on the early placement that CI makes.

1.3
---

========================  ==================================================================
commit                    ``341dcaf``, with documents, pictures, run records and a comment in
                          ``tests/ci.sh`` after it, none of which changes a layout, view or
                          netlist
sign-off runs             ``clean_1_3`` (``runs/clean_1_3.rst``), from a clean checkout of
                          ``341dcaf``: SIGNOFF PASS for the partition and the top with
                          ``--record``, 30 of 30 own checks; the release bars passed on both
                          levels
========================  ==================================================================

Release 1.3 is the top for the next tape-out: release 1.2's change merged into the RTL, spare cells
placed by design, and a new layout of the top around the released partition, on release 1.1's
floorplan. The partition equals release 1.0.1's by checksum in every ``make signoff``.

What changed:

* Release 1.2's RTL, model, model tests, bench, case generator and cases are the tree's, and its
  bench is the locked bench. The alarm ECO left the tree: the patches in ``eco/``,
  ``flow/rcu_top/alarm_eco.tcl`` with its make rules (``flow/rcu_top/alarm_eco.mk``),
  ``flow/rcu_top/alarm_eco_picture.tcl`` and ``signoff/rcu_top_eco.toml``, and with them the checks
  that only the ECO had: the equivalence of the ECO netlist and its bad case, the frozen table and
  goals of its sign-off configuration, and the top's half of the release checksums in
  ``scripts/release_sums.sh``. Release 1.2's commit ``f735571`` still holds them.
* The flow's own post-route repair stage, stage 8 (``flow/rcu_top/eco.tcl``, ``8_eco.def``), stays.
  It is not the retired alarm ECO.
* 47 clusters of spare cells, 799 cells with 564 of logic, are fixed on the top's rows before
  placement, each within 200 um of every site that it serves, with every spare flip-flop on a
  free-running clock leaf, its domain's reset, ``scan_en`` and a chain of its clock (specification,
  "Spare cells"; integration notes, "Spare cells"). Review cases R18 to R22 are covered.
* The floorplan check counts and connects the spare cells, the scan-mode reset check holds the spare
  flip-flops at 0, and the size report gives them a class. ``make top-equiv-final`` proves the top's
  final netlist equal to the RTL, with a bad case.
* ``make signoff`` looks for the packages that it needs first (``scripts/check_packages.sh``).
* The kit's extra DRC rules were run once on the new top's GDS (``make top-drc-extra``): 862 rules,
  no marker.

Open at this release:

* Metal fill and density at both levels. The kit's extra DRC rules at the top are not part of
  ``make signoff``.
* Nominal extraction only, scaled by 1.12 and 0.88 at the corners. Current density in the supply
  grid was not judged.
* Mutant survivors: the same five as release 1.1, and two hand mutants of the alarm's set term,
  argued equivalent.
* The bad-command review scenarios are one bench run, since the sign-off command takes at most 12.
* The four-state reset check plays the RTL, which has no spare flip-flops. After a metal-only fix
  the floorplan check will report the spare cells that the fix used, and nothing yet lets the fix
  name them.
* The top's IR check draws the partitions' power only because the configuration names it.
* The hub cut count runs in ``make signoff`` only. On CI's early placement it read 73.6% of the
  tracks in release 1.1 and 66.5% on this release's (limit 70%), too close to the limit for a check
  whose placement may differ with the thread count.

1.4
---

========================  ==================================================================
commit                    ``8efe1cf``, with documents, pictures, run records, a report script
                          (``scripts/wire_layers.py``) and ``tools/README.rst`` after it, none
                          of which changes a layout, view or netlist
sign-off runs             ``clean_1_4`` (``runs/clean_1_4.rst``), from a clean checkout of
                          ``8efe1cf``: SIGNOFF PASS for the partition, release 1.3's top and the
                          fixed top with ``--record``, 47 of 47 own checks; the release bars
                          passed on all three
========================  ==================================================================

Release 1.4 is release 1.3's top with one fix made in metal and vias only: a good step header that
the decoder takes while the unit is not configured raises ``alarm``, as a bad header does
(interface note, "Bad commands and the alarm"). The partition and every cell of the top are
release 1.3's, so only the masks of Metal1, Via1, Metal2, Via2 and Metal3 change.

What changed:

* The change's RTL, model, model tests, bench, case generator and cases stood as patches applied to
  a copy, so that the tree still rebuilt release 1.3 and the ``lock`` check passed. The copy's
  ``bad_command`` run held the review scenarios of R24.
* ``make signoff`` held the rebuilt top to release 1.3's checksums (``runs/rcu_top_1_3.sha256``,
  from run ``clean_1_3``) before the fix, with a bad case.
* The fix stage built the term from seven spare gates of clusters 22 and 25, routed only the 22
  changed nets on Metal1 to Metal3 with every other net held, kept the old wires of the nine
  register nets that gain a load, and wrote its list of used cells and nets. The floorplan check
  held the layout to that list.
* The fix had its own sign-off configuration (level ``rcu_top_metal``), which froze ports, pins, pin
  order, outline, placement, clock tree, base layers and every layer from Via3 up, with goals of no
  cell changed and at most 40 nets rerouted (22 were). Equivalence with the patched RTL was proved
  by sign-off and by the project's own proof, which release 1.3's top failed.
* Every own check of release 1.3 also ran on the fixed top, and the hand-off views were the fixed
  top's. The kit's extra DRC rules found no marker on the fixed GDS.
* Timing, IR drop and power are those of release 1.3 to within 3 ps and 0.002 mW: the new paths
  into the alarm register keep +1.465 ns of setup at slow and +0.413 ns of hold at fast.

The merge (commit ``ece35bd``) put the change into the RTL and retired the fix stage, so the tree
no longer builds the fixed top. Release 1.4's commit ``8efe1cf`` holds the stage: the patches in
``eco/not_configured_alarm/``, ``flow/rcu_top/metal.mk`` with its scripts,
``signoff/rcu_top_metal.toml`` and the own checks on the fixed top. Commit ``404494b``, the last
before the merge, also holds the fix's picture (``doc/rcu_top_metal_fix.png``).

Open at this release:

* Metal fill and density at both levels, nominal extraction only, and current density, as in
  release 1.3.
* The fix stage leaves cluster 19 out, because a trial found its a21oi output under another net's
  Metal2 wire; the stage does not test pin access itself, and its buffer and delay-cell rules were
  not exercised.
* The four-state reset check plays the patched RTL, which has no spare cells.
* Mutant survivors as in release 1.3. The bad-command and not-configured-step scenarios share one
  bench run, since the sign-off command takes at most 12.

1.5
---

========================  ==================================================================
commit                    ``15e8f20``, with documents, run records, pictures, excerpts and the
                          top's checksum list (``runs/rcu_top_1_5.sha256``) after it, none of
                          which changes a layout, view or netlist
sign-off runs             ``clean_1_5c`` (``runs/clean_1_5c.rst``), from a clean checkout of
                          ``15e8f20``: SIGNOFF PASS for the partition and the top with
                          ``--record``, 37 of 37 own checks; the release bars passed on both
                          levels
========================  ==================================================================

Release 1.5 is the top for the next full-mask tape-out: release 1.4's change merged into the RTL,
the ten ``core_clk`` scan chains balanced, every signal pin where release 1.3 placed it, and every
open spare output under a Metal2 obstruction, on release 1.1's floorplan around the released
partition. The partition equals release 1.0.1's by checksum in every ``make signoff``. The first
release run of this top, ``clean_1_5`` on ``17c47f5`` (``runs/clean_1_5.rst``), did not sign it
off: its spare-pin trial reached 563 of 564 outputs, and the pin placer had moved three scan
outputs. The second, ``clean_1_5b`` on ``b2659b9``, failed the hub count on the routed top
(``runs/dev_1_5.rst``).

What changed:

* Release 1.4's RTL, model, model tests, bench, case generator and cases are the tree's (commit
  ``ece35bd``), and release 1.4's bench is the locked bench, so ``signoff lock`` passes on the tree
  again. The fix stage left the tree, and the term is synthesized with the rest of the logic, so
  every spare cell is free again. The parts of the fix library that do not depend on the term stay
  for the next metal fix.
* Each partition chain continues at the top through a segment of the top's ``core_clk``
  flip-flops, so the ten ``core_clk`` chains hold 1,227 or 1,228 flip-flops. The longest takes
  1,228 shift cycles (49.1 us at 25 MHz) against 2,989 (119.6 us) before.
* The floorplan places every signal pin from release 1.3's pin map instead of running the pin
  placer, and the floorplan check holds each pin to the map, so the chip's wiring to the block does
  not change.
* Flat timing in shift mode at the fast corner names the eight hand-overs from the partition chains
  to the top's segments, with hold slack from +0.240 to +0.505 ns. No lock-up latch is used.
* Every open spare gate output sits under a Metal2 routing obstruction, and ``make signoff`` routes
  every spare output on a scratch copy of the final top in a trial (``make top-spare-trial``),
  which reached all 564.
* The hub cut count subtracts every routing obstruction and also runs in CI. Its worst line needed
  59.8% of its tracks after placement, 67.1% on the routed top and 64.0% on CI's placement.
* A ``sg13g2_buf_8`` repeater drives each of chain 10's two long hops, about 1.6 mm between the south
  edge and the north strip, and timing repair may not resize it.
* The top's extraction for flat timing and the hand-off views takes the technology LEF's via
  resistance.
* The top's DEF, netlist and GDS are recorded by checksum in ``runs/rcu_top_1_5.sha256``, for the
  next metal fix to start from.

Open at this release:

* The hub's routed margin (67.1% against 70%) rests on the placement. With only the south pins
  fixed, the same flow read 75.0% (run ``clean_1_5b``).
* The spare-pin trial's verdict depends on how the router converges where several trial nets cross
  one small cell; run ``clean_1_5``'s layout left one short there.
* The flow's wire model and the ECO stage's repair still take 2 ohms a via, a tenth of the LEF's
  figure, and the partition's released views were written with that figure.
* Metal fill and density at both levels, corner extraction and current density, as in release 1.4.
* Mutant survivors as in release 1.4.
* The kit's extra DRC rules ran once on this release's GDS outside ``make signoff``: 862 rules, no
  marker (``runs/clean_1_5c.rst``).

1.6
---

========================  ==================================================================
commit                    ``e1f5782``, with documents, run records, excerpts and both levels'
                          checksum lists (``runs/rcu_gemv_1_6.sha256``,
                          ``runs/rcu_top_1_6.sha256``) after it, none of which changes a
                          layout, view or netlist
sign-off runs             ``clean_1_6`` (``runs/clean_1_6.rst``), from a clean checkout of
                          ``e1f5782``: SIGNOFF PASS for ``rcu_gemv``, ``rcu_gemv_140``,
                          ``rcu_top`` and ``rcu_top_140`` with ``--record``, 41 of 41 own
                          checks; the release bars passed on all four
========================  ==================================================================

Release 1.6 is one layout of both levels signed off at two grades: at 120 MHz under the
specification's limits and at 140 MHz (``core_clk`` 7.143 ns) under the grade's limits. The
function, the memories, the die, the floorplan, the pins, the scan chains and the spare lattice are
release 1.5's, and the RTL is unchanged. The partition is rebuilt and no longer equals release
1.0.1's. The first release run, on ``8a509db``, stopped in the top's clock-tree stage, where no
tap gave one state memory its full advance.

What changed:

* The constraints take the grade from ``RCU_GRADE`` and stop without it, and the crossing bound
  follows the grade's core period. The flow builds both levels at 140 MHz. The grade has its own
  configurations, design files (the bench runs at 7.143 ns) and, at the top, a supply file from the
  partition's grade run. ``make signoff`` runs all four sign-offs, flat timing and the hand-off
  check at both grades and adds the IR drops at both.
* Each memory is clocked ahead of the registers that capture its read data, by an advance that the
  clock-tree stage builds from a tap of the tree found by query: the state memories 1.019 to
  1.305 ns ahead at slow on the final layout, the partition's memories 0.448 to 0.468 ns.
  Placement sees the advance as an ideal latency. ``make memory-clocks`` reports every memory.
* The flow's wire model takes each via's resistance from the technology LEF (20 ohms on Via1 to
  Via4), at both levels and in the ECO stage.
* The partition's outline is fixed at release 1.0's core, since the 140 MHz netlist would have
  grown it by one row and nine sites.
* The top's clock tree takes leaf clusters up to 150 um, which took the routed hub count from
  72.3% on a development build to 69.9% and the tree from 2,594 buffers to 1,548.
* Hand-off constraints for both grades. The top's timing views take their delay arcs from a model
  written without derates and their checks from one written with them, so the standalone
  constraints derate every delay arc once.
* Both levels' DEF, netlist and GDS are recorded by checksum from the release run. The partition's
  check against release 1.0.1's list retires, and that list stays as a record.

Figures: setup at slow +0.244 ns in the partition and +0.509 ns at the top at 140 MHz (+1.434 and
+1.699 ns at 120 MHz), flat +0.235 ns; hold at fast +0.034 ns (partition), +0.139 ns (top) and
+0.036 ns flat; step latency 630 core cycles at 140 MHz and 628 at 120 MHz; power 195.77 mW at
140 MHz and 168.44 mW at 120 MHz (estimates); summed IR drop 0.666% at 140 MHz.

Open at this release:

* The hub's routed margin is 0.1% (69.9% against 70%).
* Hold at the weight memories' data inputs at fast is +0.034 ns, and the flow's estimate reads it
  about 0.07 ns kinder than extraction.
* The partition's own timing views were said to carry the derates on their delay arcs, so that the
  top's sign-off would count them twice there. Release 1.7 found that the timing model never
  derates delay arcs, so the top counted them once (``runs/views_hold_1_6.rst``).
* The spare-pin trial's verdict depends on router convergence in crowded rounds.
* Metal fill and density at both levels, corner extraction and current density, as in release 1.5.
* Mutant survivors as in release 1.5.
* The kit's extra DRC rules ran once on this release's GDS outside ``make signoff``: 862 rules, no
  marker (``runs/clean_1_6.rst``).

1.7
---

========================  ==================================================================
commit                    ``7256e41``, with documents, run records, excerpts and the top's
                          checksum list (``runs/rcu_top_1_7.sha256``) after it, none of
                          which changes a layout, view or netlist
sign-off runs             ``clean_1_7`` (``runs/clean_1_7.rst``), from a clean checkout of
                          ``7256e41``: SIGNOFF PASS for ``rcu_gemv``, ``rcu_gemv_140``,
                          ``rcu_top``, ``rcu_top_140``, ``rcu_top_idle`` and
                          ``rcu_top_140_idle`` with ``--record``, 48 of 48 own checks; the
                          release bars passed on all six
========================  ==================================================================

Release 1.7 is a new layout of the top that stops the clock of everything without work, so that
the unit draws little with no command, and is signed off for power with no command at both grades
against a goal of 10 mW for the whole block. The function is release 1.6's cycle for cycle at both
grades, and the partition equals release 1.6's by checksum. The die, floorplan, pins, spare lattice,
chain lengths and hub rule stay. Two release runs before ``clean_1_7`` stopped: on ``11a74e1`` the
gate-level runs of the final netlist failed from one random start, and on ``6c2f1fb`` the spare-pin
trial failed at one output (``runs/clean_1_7.rst``).

What changed:

* Each partition's clock is gated at the top by a gate fixed at the partition's clock pin, open
  for 19 core cycles after its last broadcast, load or drain start and while the core reset is
  asserted; the top's port registers of each partition have a gate of their own. Coarse gates
  stop the nonlinearity lane, the cell update (with its buffer gates), the drain receiver, the state
  memory's request and read data and the encoder's queue entries while they have no work. Control
  stays on the free clock. Assertions check every gate's qualifiers, and a planted fault that closes
  the partitions' gates a cycle early must fail the bench.
* Configurations ``rcu_top_idle`` and ``rcu_top_140_idle`` sign off the same layout for power with
  no command, from the model-generated ``idle`` case, with the partitions at their leakage and an
  own check that no partition clock toggles in the window.
* The top's scan segments are stitched as short paths; chain lengths are unchanged.
* The spare outputs' Metal2 obstructions leave open the shapes that lie across an input of the same
  cell.
* The partition's views are merged as the hand-off's are. They equal release 1.6's, because the
  timing model never derates delay arcs, so the top's sign-off counted the derates once in release
  1.6 too, not twice as its notes said.
* The flow bounds ``scan_mode`` by the shift period; it is a constant in both sign-off modes.

Figures: power with no command 6.84 mW at 120 MHz and 7.80 mW at 140 MHz
(release 1.6: about 49.5 and 57.6 mW, the partitions estimated); busy power 162.78 and 189.04 mW
(168.44 and 195.77 mW); setup at slow +0.244 ns in the partition and +0.489 ns at the top at
140 MHz (+1.434 and +1.679 ns at 120 MHz), flat +0.235 ns; hold at fast +0.034 ns (partition),
+0.132 ns (top) and +0.036 ns flat; step latency 630 core cycles at 140 MHz and 628 at 120 MHz;
summed IR drop 0.617% at 140 MHz; routed hub 67.2%; stitch wire 188.1 mm after placement.

Open at this release:

* Hold at the weight memories' data inputs at fast is +0.034 ns; the flow's estimate reads it
  0.068 ns kinder than sign-off, mostly its wire estimate, and the partition's last hold repair
  should run on extracted wires at its next rebuild.
* The top's ECO stage adds about 1,000 hold cells, mostly on scan paths.
* The mutant that holds partition 2's gates open changes no port; only ``scripts/idle_clocks.py``
  on a layout catches it.
* The ``idle`` case is played by the sign-off command only for power, on the final netlist, and
  by CI on the RTL.
* The spare-pin trial's verdict depends on router convergence in crowded rounds.
* Metal fill and density at both levels, corner extraction and current density, as before.
* The kit's extra DRC rules ran once on this release's GDS outside ``make signoff``
  (``runs/clean_1_7.rst``).
* A core reset asserted during a weight or checksum load can write the load's word to another
  address (mended in release 1.7.1).

1.7.1
-----

========================  ==================================================================
commit                    ``6fcdfb0``, with documents, run records, excerpts, the checksum
                          lists (``runs/rcu_gemv_1_7_1.sha256``, ``runs/rcu_top_1_7_1.sha256``)
                          and two bad cases (``tests/scan_reset_bad.sh``, run in CI, and
                          ``tests/release_sums_bad.sh``, run by hand) after it, none of which
                          changes a layout, view or netlist
sign-off runs             ``clean_1_7_1`` (``runs/clean_1_7_1.rst``), from a clean checkout of
                          ``6fcdfb0``: SIGNOFF PASS for ``rcu_gemv``, ``rcu_gemv_140``,
                          ``rcu_top``, ``rcu_top_140``, ``rcu_top_idle`` and
                          ``rcu_top_140_idle`` with ``--record``, 50 of 50 own checks; the
                          release bars passed on all six
========================  ==================================================================

Release 1.7.1 mends a defect of releases 1.0 to 1.7: a core reset asserted while a weight or
checksum load was being written could clear a partition's memory enables and move its address
select between two clock edges, inside the memory's hold window for the address, and put the load's
word at the address of the last broadcast column. It is a new layout of both levels with the same
function at every port, the same floorplan, pins, spare lattice, chain lengths and hub rule. The
first release run, on ``6b7423d``, stopped at the partition's fanout check (``runs/clean_1_7_1.rst``).

What changed:

* The partition's ``valid_s1`` and ``load_valid_s1`` and the state memory's ``write_enable_q`` and
  ``read_enable_q`` clear on the first clock edge of a core reset instead of at once, as the FIFO
  write pointers do. A request in them when the reset begins still reaches its memory at the next
  edge, at its own address. The scan-mode reset procedure clears them on its clock cycles.
* Concurrent assertions at each memory check the enables and the partition's address select
  against the ports of the edge before.
* The memory clock taps keep to the fanout limit of 8; one weight memory of the partition is now
  clocked from the clock port's net.
* The interface note states the timing of resets across the clocks, the loaded flags, the decoder's
  stop at a fabric reset, the alarm clear, ``pkt_in_ready`` and the GRU step latency, and how edges
  are counted across the clocks. ``tests/fab_reset_stop.sh`` checks the decoder's stop.
* The partition no longer equals release 1.6's. Both levels are recorded by checksum from the
  release run.

Figures: setup at slow +0.294 ns in the partition and +0.561 ns at the top at 140 MHz (+1.484 and
+1.751 ns at 120 MHz), flat +0.290 ns; hold at fast +0.065 ns (partition), +0.130 ns (top) and
+0.068 ns flat; power with no command 6.66 and 7.58 mW; busy power 162.84 and 189.13 mW; step
latency 628 and 630 core cycles; summed IR drop 0.628% at 140 MHz; routed hub 69.2%.

Open at this release:

* The routed hub needs 69.2% of its tracks at its worst line, against the limit of 70%.
* The reset's free assertion is sampled by the memory requests' synchronous clear, and the
  partition's clock gate opens at once on it; see the README.
* The partition's last hold repair still runs on the flow's wire estimate.
* The kit's extra DRC rules ran once on this release's GDS outside ``make signoff``
  (``runs/clean_1_7_1.rst``).
* Metal fill and density, corner extraction, current density, as before.
