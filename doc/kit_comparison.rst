Kit comparison
==============

The same RTL is synthesized for IHP SG13G2, which goes to sign-off, and for sky130, which is the
reference. Only the technology wrappers in ``rtl/ihp/`` and ``rtl/sky130/`` differ: they map the
three memories, the clock gate and the synchronizer, and both give a one-cycle read into the
caller's register.

Size
----

``make ref-synth area-report`` synthesizes both levels in both kits at the slow corner of each kit
and writes the table below to ``build/reports/area.rst``. The figures are from run ``clean_1_7_1`` at commit ``6fcdfb0``, the release commit.
Cells exclude the memory macros, and the top is counted without its four partitions.

==================  ====================  ======  ==========  ===============  ======  ================
kit                 level                 cells   flip-flops  cell area (um2)  macros  macro area (um2)
==================  ====================  ======  ==========  ===============  ======  ================
IHP SG13G2          partition (one copy)  9,316   1,574       154,296          3       345,514
IHP SG13G2          top, own logic        25,505  6,607       508,980          4       602,601
sky130 (reference)  partition (one copy)  7,940   1,574       78,774           5       1,422,692
sky130 (reference)  top, own logic        22,318  6,607       246,823          4       1,138,154
==================  ====================  ======  ==========  ===============  ======  ================

The flip-flop counts agree, since synthesis keeps every register in both kits. A sky130 weight
memory is two 32-bit macros, so the partition has five macros there against three. The sky130
memories have typical-corner Liberty only, so the reference's timing is not judged.

Output traces
-------------

``tests/compare_traces.sh`` builds the testbench once with each wrapper set and its memory models,
plays every bench run in both, and compares the beats taken on ``pkt_in`` and ``pkt_out`` (data, order
and time) and, at every edge of ``fab_clk`` and ``core_clk``, the values of ``pkt_in_valid``,
``pkt_in_ready``, ``pkt_out_valid``, ``pkt_out_ready`` and ``alarm``. In run ``clean_1_7_1`` all
twelve runs were identical (571 to 9,245 beats and up to 42,994 core edges a run).
``tests/compare_traces_bad.sh`` shows the comparison failing on a trace with one beat bit changed,
with ``alarm`` changed in one core cycle, and with ``pkt_out_ready`` or ``pkt_in_ready`` changed in one
fabric cycle.
