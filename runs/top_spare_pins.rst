Spare output pins on the top
============================

Release 1.4 found a spare a21oi output under another net's Metal2 wire. We now block Metal2 over
every shape of each open spare gate output (517 pins, 2,256 obstruction boxes) from the power-grid
stage on, and prove the pins reachable with a trial route on a copy of the final top
(``make top-spare-trial``).

Trial
-----

The trial pairs the gates of each cluster and routes every output and every spare flip-flop Q to a
gate input of its own cluster, on Metal1 to Metal3 with every other net held, in five rounds. A
flip-flop's Q keeps its scan chain wire, and its new branch starts from that wire. Each
round is spliced into the start, checked for opens, checked by the router's DRC over each cluster,
and held to its fix list by the floorplan check.

====================================  ===================  ===================
figure                                release 1.3's top    new top
====================================  ===================  ===================
spare outputs under obstructions      0                    517
router DRC after routing              0                    0
first trial: not reached (of 564)     21                   1
hub cuts, placement                   63.2%                61.6%
hub cuts, CI placement                not run              66.2%
hub cuts, final layout                67.2%                69.0%
====================================  ===================  ===================

Release 1.3's top was rebuilt from its commit for this and matches its recorded DEF and netlist
checksums. On it the trial fails at 21 outputs, mostly where a pin's access points lie under a held
Metal2 wire and the router patches beside the pin into its neighbour's (for example
``spare_00_xor_0/X`` against ``spare_00_buffer_0/X``). Cluster 19's a21oi is not among them: the
trial reaches its Y through the pin's west leg, which release 1.4's fix could not use because the
gate's three inputs were wired as well.

On the new top every gate output is reached from the first run. ``spare_15_flop_0/Q`` fails with a Metal1
spacing to ``spare_15_mux_0`` where its new branch meets ``spare_15_oai_0`` B1. The branch's held
wires stand on pins that the scratch net no longer holds, which leaves 95 false violations in that
round's scratch layout, and the router does not clean the last real one.

Branch of spare_15_flop_0/Q
---------------------------

The spliced check of round 3 gives one violation::

    violation type: Metal Spacing
        srcs: net:spare_15_q inst:spare_15_mux_0
        bbox = (1386.3850, 780.2550) - (1386.5500, 780.4650) on Layer Metal1

The scan chain wire leaves Q through a Via1 at (1385.76, 781.20), on the one Metal2 track that
crosses the pin, and runs up that track and the next one (x = 1386.24) past ``spare_15_oai_0`` to the
next flip-flop. The router had to join Q to the new load as if Q had no wire. It left the track of
the held via and reached Q with a Metal1 stub east to a Via1 at (1386.24, 780.36), on the track at
the flip-flop's edge. That via's Metal1 pad ends 0.165 um from a Metal1 shape of the abutting
``spare_15_mux_0``, against 0.18 um, and 21 passes of the router did not move it. The rest of the
branch ran up the chain wire's own track to B1. The miss is therefore the trial's own, and not the
layout's. The chain wire passes 0.665 um from B1, so a fix taps it there and never touches Q. The
earlier tries that only moved Q's target hit the same access problem at other flip-flops.

We now route a branch the way a fix would. The held Metal2 or Metal3 wire of the net nearest to the
new load stands in as a pin of the scratch net, and the driver is left off with the old loads. In
round 3 the 47 taps lie 0.67 to 4.91 um from their new loads. The branch of ``spare_15_q`` is now a
Via1 on B1 and three Metal2 segments to the chain wire at x = 1386.24, and Q gets no new shape.

Leaving the driver off the scratch net doubles the false violations at the held vias, which the
router now counts apart from the rest. Its verdict is not used. The check of the spliced layout is
unchanged, and it still joins every branch's pins through the old and new wires.

================================================  ====================  ======================
figure                                            branch from Q         branch from held wire
================================================  ====================  ======================
trial: outputs not reached (of 564)               1                     0
router DRC of the spliced round 3                 1                     0
scratch violations in round 3                     95                    203
of them at a branch net's own old pins            94                    203
whole trial at four threads                       about 2 min           2 min 20 s
================================================  ====================  ======================

The bad case covers ``spare_19_aoi_0/Y`` with four Metal2 wires of the nearest other net in a copy of
the final DEF, with its obstructions taken off, and the trial fails there. With branches routed
from their held wires it fails on that output alone::

    spare trial: FAIL spare_19_aoi_0/Y: Off Grid near it at (939.2820, 1108.6000); Off Grid near it
    at (939.2820, 1110.4050); Short on trial_spare_19_aoi_0_Y

The obstructions cost nothing at the hub's worst cut, which passes through a memory pair. They take
3 Metal2 tracks off the one cut that crosses a cluster row. The bad case takes about 1.5 minutes,
and both kept library bad cases (the splice and the floorplan check's fix list) pass on the new
trial's files. Not run: ``make signoff`` as a whole, sign-off of the new top, the CI placement of
release 1.3's top, and the trial on release 1.3's top with branches routed from their held wires.
