Partition placement against the kit's own LEF
=============================================

The first placed DEF of ``rcu_gemv`` was built with the technology and cell LEF files of the PDK
(``$PDK_ROOT/ihp-sg13g2/libs.ref``). The early sign-off run on it failed in every check that reads
the layout::

    ERROR constrained  0 of 1 items passed, 1 s
            error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file VIA GENERATE
            rule in technology (viaTop1Array).

Cause
-----

Sign-off reads the flow platform's copies of the kit files, and their technology LEF differs from
the PDK's: the Metal5 to TopMetal1 via rule has another name (``viagen56`` against
``viaTop1Array``), TopMetal1 has a pitch of 2.28 um against 3.28 um, and the Liberty files differ
in footprints and in one unit. The grid's vias named a rule that the reader's LEF lacks.

Fix
---

``scripts/kit_setup.py`` takes each file from the flow platform where it has one and from the PDK
otherwise (the 512x16 and two-port 512x32 memories), so that the flow and sign-off read the same
views. The placement was then repeated.

================================  ==============  ================
                                  PDK files       platform files
================================  ==============  ================
early sign-off                    failed to read  SIGNOFF PARTIAL
worst setup slack at placement    0.728 ns        0.646 ns
worst hold slack (ideal clocks)   -0.628 ns       -0.548 ns
================================  ==============  ================

The setup figures differ because the standard-cell Liberty files differ between the two copies.
