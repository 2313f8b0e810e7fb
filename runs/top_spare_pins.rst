Spare output pins on the top
============================

Release 1.4 found a spare a21oi output under another net's Metal2 wire. We now block Metal2 over
every shape of each open spare gate output (517 pins, 2,256 obstruction boxes) from the power-grid
stage on, and prove the pins reachable with a trial route on a copy of the final top
(``make top-spare-trial``).

Trial
-----

The trial pairs the gates of each cluster and routes every output and every spare flip-flop Q to a
gate input of its own cluster, on Metal1 to Metal3 with every other net held, in five rounds. Each
round is spliced into the start, checked for opens, checked by the router's DRC over each cluster,
and held to its fix list by the floorplan check.

====================================  ===================  ===================
figure                                release 1.3's top    new top
====================================  ===================  ===================
spare outputs under obstructions      0                    517
router DRC after routing              0                    0
trial: outputs not reached (of 564)   21                   1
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

On the new top every gate output is reached. ``spare_15_flop_0/Q`` fails with a Metal1 spacing to
``spare_15_mux_0`` where its new branch meets ``spare_15_oai_0`` B1. The branch's held wires stand on
a pin that the scratch net no longer holds, which leaves 95 false violations in that round's scratch
layout, and the router does not clean the last real one. It stays in ``signoff/pending``.

The bad case covers ``spare_19_aoi_0/Y`` with four Metal2 wires of the nearest other net in a copy of
the final DEF, with its obstructions taken off, and the trial fails there::

    spare trial: FAIL spare_19_aoi_0/Y: Metal Spacing on trial_spare_19_aoi_0_Y; Off Grid near it at
    (939.2820, 1108.6000); Off Grid near it at (939.2820, 1110.4050); Short on trial_spare_19_aoi_0_Y

The obstructions cost nothing at the hub's worst cut, which passes through a memory pair. They take
3 Metal2 tracks off the one cut that crosses a cluster row. The whole trial takes about 2 minutes
at four threads, its bad case 1.5 minutes. Not run: ``make signoff`` as a whole, sign-off of the new
top, and the CI placement of release 1.3's top.
