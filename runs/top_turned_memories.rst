Top on 2,733.12 x 1,821.96 um with turned state memories
========================================================

Trial ``t1`` is the first layout of the release 1.1 floorplan (specification, "Floorplan", top).
The partition's layout, views and GDS are release 1.0.1's, rebuilt from the same commit and equal
to it by checksum. Only the top's floorplan and grid scripts changed: the die shrinks from
2,948.64 x 1,965.60 um to 2,733.12 x 1,821.96 um, the hub from 1,097.36 um to 881.84 um, and each
pair of state memories is turned (R90 and MXR90) about a vertical channel of 90.72 um, centred in
the hub on its partition row. The turned memories' Metal4 supply pins run east and west, so their
own TopMetal1 straps (2.2 um at 37.8 um) replace the Metal5 straps of release 1.0.1. The trial ran
``make top-eco`` at 8 threads on processors 0 to 7.

Placement
---------

The floorplan stage's outline report::

    die                   2733.12 x 1821.96 um, aspect 1.500
    die area              4979635 um2
    hub                   881.84 um wide, 925.64 to 1807.48 um
    memory pairs          530.26 um wide from 1101.32 um, bottoms at 824.04, 49.14 um
    hub columns           175.68 and 175.90 um
    free core             1426678 um2
    utilization           42.2 %

The wires across each horizontal cut of the hub after global placement (``make top-cuts``),
counted between the partitions' pin edges, against the vertical tracks after the router's reserve,
with TopMetal1 at every second track::

    cells in the hub 503852 um2, 52.2% of its free area of 965459 um2
          y_um     nets   Metal2   Metal4 TopMetal1   tracks   share  memory
        625.59      995      942      942      178     1592   62.5%  through a pair
        795.69     1096     1858     1858      184     2971   36.9%
        833.49     1006      942      942      178     1592   63.2%  through a pair
    worst:     833.49     1006      942      942      178     1592   63.2%  through a pair

The busiest cuts lie through the lower half of the north pair and the upper half of the south pair,
where the broadcast and drain nets of the far row and the memories' own nets pass. The same netlist
with each pair upright across the hub, as in release 1.0, needs 144.6% at its worst cut (the bad
case of ``make top-cuts-bad``). The first count of this trial took TopMetal1 at every track of its
2.28 um grid and read 56.8% (118.8% upright); review case A1 corrected that to every second track.

Route
-----

=====================================  ==================  ==================
figure                                 release 1.0.1       ``t1``
=====================================  ==================  ==================
HPWL after legalization                2,336,545 um        2,431,873 um
placed setup at slow                   +0.702 ns           +0.793 ns
clock buffers (flow's tree report)     2,883               2,497
setup on the global routes             +0.544 ns           +0.684 ns
gcell edges over the adjusted          27, all with free   5, all with free
capacity after repair                  tracks              tracks
first detailed-route pass              3,100 violations    2,749 violations
last detailed-route pass               0                   0
setup, hold on the extracted wires     -0.078, +0.072 ns   +0.504, +0.006 ns
before the ECO stage
setup, hold after the ECO stage        +0.205, +0.125 ns   +0.516, +0.129 ns
routed wire length                     2,820,433 um        2,793,054 um
=====================================  ==================  ==================

The turned memories' pins were reached in the first global and detailed route: the router ended
with no violation, and sign-off's lvs on the merged GDS found every memory pin on its net. The
signal pins are Metal2 squares on the memory's edge, 0.51 um apart at the closest, and the router
leaves them sideways on Metal2 before it climbs to Metal3.

The ECO stage buffered or resized cells on 1,216 nets and cleared 85 wires itself. The others were
new buffer nets or nets whose wires the hold repair had removed (flow notes, "Stages").

Flat timing of both levels on the routed top::

    flat func slow: setup 0.516 ns at u_drain.check_fail$_DFF_PP0_/D, hold 0.197 ns
    flat func fast: setup 3.944 ns at alarm, hold 0.063 ns
    flat shift slow: setup 2.105 ns, hold 0.197 ns
    flat shift fast: setup 5.886 ns, hold 0.063 ns

The layout went on to sign-off unchanged. The clean run of release 1.1 (``runs/clean_1_1.rst``)
rebuilt it from the committed scripts.
