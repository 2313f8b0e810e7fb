Alarm of a step on an unconfigured unit
=======================================

In release 1.4 a good step header that the decoder takes while the unit is not configured (weights,
checksums or scales not loaded since the last core reset) sets ``alarm`` on the next core edge, as a
bad header does. The alarm rises 5 to 6 core cycles after the header beat on ``pkt_in`` when nothing
is ahead of it in the decoder, and does not wait for the step's turn, its discarded payload or the
output stream. The step is still not run: its result has status bit 13 and no committed bit, and bit
17 now reads 1. A core reset clears the alarm as before, a good configuration packet with alarm clear
set clears it, and a fabric reset that cuts the step's payload leaves it set. Earlier releases left
``alarm`` as it was for such a step.

The release's sources stay as they are, and ``make metal-src`` applies these patches to a copy in
``build/rcu_top_metal/src``. The copy's generator then writes the cases again from the copy's model.
The patches touch separate files, so their order does not matter.

* ``rtl.patch`` gives the decoder the output ``unconfigured_step``, high while it holds a step header
  and ``configured`` is low, and adds it to the set term of the alarm register. No register is added,
  removed or renamed.
* ``model.patch`` sets the alarm in the reference model when the decoder takes a step header on an
  unconfigured unit, and updates and adds the model's tests.
* ``bench.patch`` adds the stimulus command ALARM_RISE, which times the rise edge of ``alarm`` and
  prints it, and a port check that a not-configured step result carries the alarm bit.
* ``cases.patch`` follows the new rule in the generator's cases and adds to ``bad_command`` a step
  behind an unload whose result is held, the same step cut by a fabric reset and by a core reset, a
  plain unconfigured step followed by an alarm clear, and a passing and a failing step on a
  configured unit.
