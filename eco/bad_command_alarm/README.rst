Bad-command alarm
=================

In release 1.2 a bad command (opcode 0x0 or 0x8 to 0xF, or a fixed-length opcode with another length)
sets ``alarm``, and its error report's trailer carries status bit 17 beside bit 14. The decoder raises
``bad_command`` while it holds a bad header, and the alarm register is set from it in the next cycle.
A core reset clears the alarm as before, and a fabric reset that cuts the bad packet leaves it set. The
release's sources stay as they are, and ``make eco-src`` applies these patches to a copy in
``build/rcu_top_eco/src``.

The patches touch separate files, so their order does not matter. ``rtl.patch`` holds the decoder's new
output, the alarm register's new set term and the wire between them in the top. ``model.patch`` sets
the alarm in the reference model when the decoder takes a bad header, adds bit 17 to the error report
and to a step that is not run, marks the step trailers whose bit 17 is left free by a bad header that
arrives while the step is open, and adds the model's tests of these rules. ``bench.patch`` gives the
testbench a timed alarm check and a trailer kind with bit 17 not compared, and lets the port monitor
accept the new error report trailer. ``cases.patch`` updates the generator's bad-command cases, adds
the case ``bad_command`` with the review's scenarios, describes the new command and kind, and lists
the new bench run in the design file.
