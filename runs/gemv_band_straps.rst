Partition grid: Metal5 straps over the band
===========================================

The first grid of ``rcu_gemv`` had Metal1 rails, Metal5 straps over the MAC band and TopMetal1
straps, as the plan describes. The grid stage failed: the grid generator found 29 groups of rails
between the Metal5 straps that it could not connect, and stopped (excerpt in
``tools/logs/rcu_gemv_pdn_band_straps.txt``). Moving the straps midway between two rails, at a
pitch of 52.92 um (14 rows), did not change the result.

Cause
-----

Metal1 and Metal5 both run horizontally, so a Metal5 strap never crosses a rail. The rails reach
TopMetal1 only through via stacks at the TopMetal1 straps, and a Metal5 strap of the other net
over a rail's stack blocks it. The straps over the band add no path to the rails, only
obstacles.

Fix
---

The band keeps Metal1 rails with stacks straight to the TopMetal1 straps (2.2 um wide at a
pitch of 75.6 um), which are the partition's supply pins. Metal5 straps stay where the plan needs
them, across the memories' upright Metal4 supply pins (2.0 um at a pitch of 20 um, over each
memory). Both supply nets then passed the grid's connection check, and every supply pin of cells
and memories is on its net.

==========================  =========================  =========================
                            with band straps           without
==========================  =========================  =========================
grid stage                  failed, 29 open rail runs  passed
VDD and VSS shapes          not checked                all connected
==========================  =========================  =========================

Not checked: static IR drop of the grid without band straps. It is judged by the sign-off run on
a routed layout.
