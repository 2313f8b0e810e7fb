Fabric reset at a step's last beat, and the surviving mutants
=============================================================

The top's sign-off mutant runs left three survivors at the top (``status_held[2]`` stuck at 0, a
clock inversion on cell-update buffer word 41 and ``beat_valid`` without reset) and two at the
partition (the accumulate enable of MAC lane 3 and ``valid_s3`` without reset). We added a sweep
of ``fab_rst_n`` around a step's last vector beat to the top's bench, which was aimed at
``beat_valid``, and we show with runs that none of the five brings a legal input to a port.
``beat_valid`` does reach a port in the new sweep, but only as a move between the two outcomes
that the interface note allows, so it stays a survivor.

Sweep of the fabric reset
-------------------------

The interface note (section "Order and collisions") puts the start of a step's flight at the cycle
in which the decoder takes its last vector beat. A fabric reset after that cycle must let the step
finish and commit, and its result is sent after the output FIFO's reset. A reset before it cancels
the step. The bench cannot see the decoder, so the ``reset_fab`` run now plays the case's last
step 14 more times, each from the state that the case's unload showed, with ``fab_rst_n``
asserted a quarter and three quarters into each of the seven core cycles after the fabric edge
that took the last beat. Every point must give exactly one of the two outcomes:

* in flight: the case's own step result, compared beat for beat with the reference model's, then
  an unload whose h words match the result and whose c words match every other in-flight point;
* not run: no result, and an unload that returns the state as loaded.

The outcome must change exactly once over the sweep, from not run to in flight. The sign-off
bench run gave::

    135158.000 ns: sweep: fab_rst_n in core cycle 2.25, 16.382 ns after the last step beat: not run
    136578.000 ns: sweep: fab_rst_n in core cycle 2.75, 18.825 ns after the last step beat: not run
    142128.000 ns: sweep: fab_rst_n in core cycle 3.25, 19.602 ns after the last step beat: in flight
    147678.000 ns: sweep: fab_rst_n in core cycle 3.75, 23.546 ns after the last step beat: in flight

Cycles 1 and 2 cancel the step and cycles 3 to 7 let it finish. The probe trace in the section on
``beat_valid`` shows the last beat entering the FIFO's beat register at the fourth core edge after
the fabric edge that took it, so the decoder takes it at the fifth. The reset synchronizer into
``core_clk`` takes two edges, so a reset asserted in cycle 3 reaches the decoder just after it has
taken the beat. The same run passed in the four-state simulator, and the sign-off gate simulation
(``--only gatesim``, 22 of 22 items, 478 s) passed on the synthesized and the final netlists from
all four starts, each with the same 4 points not run and 10 in flight.

To see the sweep's own checks fail, the run was played against a copy of the cases in which one
bit of the last step result's payload was inverted, with the simulator's error limit raised so that
the run went on past the case's own mismatch. Every in-flight point then failed::

    142128.000 ns: sweep: fab_rst_n in core cycle 3.25, 19.602 ns after the last step beat: neither
    %Error: ... sweep: fab_rst_n in core cycle 3.25 gave 52 output beats that are neither outcome
    %Error: ... sweep: the outcome changed 0 times and ended not run, expected one change from not run to in flight
    BENCH FAIL: 12 bench errors, 0 port check errors

Sign-off figures
----------------

``signoff run signoff/rcu_top.toml --only lock,design,bench,coverage,mutants -j 4`` passed every
check (5 passed, 343 s). The bench runs took 14.2 s of simulation together, and the ``reset_fab``
run 1.2 s.

=======================  ============================  ============================
figure                   before the sweep              with the sweep
=======================  ============================  ============================
mutants, all             28 of 30 (93.3%)              28 of 30 (93.3%)
mutants, control logic   19 of 20 (95%), 1 set aside   19 of 20 (95%), 1 set aside
lines, branches          99.8%, 99.4%                  99.77%, 99.44%
bench_max_step_latency   628                           628
bench_step_cycles        512                           512
=======================  ============================  ============================

The mutant figures before come from a mutants-only run on the bench without the sweep, and the
coverage before from the clean sign-off run. The survivors are unchanged: 12 (``status_held[2]``),
18 (word 41) and 91 (``beat_valid``).

Why ``beat_valid`` survives
---------------------------

Without its reset, the beat register of the input FIFO keeps ``beat_valid`` high for the first
core cycle of a fabric reset. The decoder clears its packet state one edge later, so in that cycle
it can still take the step's last beat and issue the step. ``tests/survivors_bad.sh`` builds this
mutant and compares its port trace with the original's. In the ``reset_fab`` run they part at the
sweep point in core cycle 2, where the original sends the unload (``6020...``) and the mutant the
finished step's result (``7010...``)::

    original fab_clk 13440 134403.000 1 0 6000000000000003 1 1 6020000000000003 1
    mutant   fab_clk 13826 138263.000 1 0 6000000000000003 1 1 7010000000000003 1

and just before that, at the core edges around the decoder's take::

    edge 16105 at 134203.965 ns: fab_rst_core_n=1  beat_valid=1  decoder_state=2  issue=0
    edge 16106 at 134212.298 ns: fab_rst_core_n=0  beat_valid=0|1  decoder_state=2  issue=0|1
    edge 16107 at 134220.631 ns: fab_rst_core_n=0  beat_valid=0|1  decoder_state=0  issue=0

(original|mutant). The bench passes on both, correctly: the mutant moves the boundary from core
cycle 3 to cycle 2, and both outcomes are legal at the ports. The interface note gives the
decoder's take only as about 3 core cycles after the beat, and a reset crossing a two-flop
synchronizer cannot be placed to the cycle in silicon. A bench that pinned the boundary to one
cycle would test the RTL's pipeline depth, not the interface, so we leave the mutant as a
survivor. The reset_random runs of both seeds also changed their port traces under this mutant and
passed, for the same reason.

Note that the trace puts the decoder's take at the fifth core edge after the beat, 4 to 5 cycles
later, where the interface note says about 3.

Survivors that reach no port
----------------------------

``tests/survivors.sh`` builds each survivor as a patched copy of the RTL under ``build/``, on the
one instance that the mutant run names, plays every run of its level's design bench on the mutant
and on the original, and compares every port at every rising edge of its clock (inputs and
outputs, data included, valid or not). A small wrapper module around the bench logs the ports and
a few internal signals next to the mutated one. Both builds start from all-ones registers, as the
sign-off mutant runs do. The script fails if a run does not pass, if a port differs anywhere, if
no internal signal ever differs (the patch did not act) or if a build or comparison cannot run.

===============  =========  ====  ==========================  ============================  =======
mutant           level      runs  port changes compared       runs with internal change     verdict
===============  =========  ====  ==========================  ============================  =======
accumulate       rcu_gemv   7     26,234 to 62,172 per run    7                             PASS
valid_s3         rcu_gemv   7     26,234 to 62,172 per run    7                             PASS
status_held      rcu_top    11    444 to 8,482 per run        1 (checks)                    PASS
word41           rcu_top    11    444 to 8,482 per run        8                             PASS
===============  =========  ====  ==========================  ============================  =======

The script printed ``SURVIVORS PASS: no run brings a surviving mutant to a port``. The patch of
``status_held`` was then made to clear the bit at its reader as well, so that it also holds from
the all-ones start, and ``--only status_held`` passed again with the same figures. The bad-input
script, with the ``beat_valid`` mutant above, printed ``FAIL  beat_valid: 3 of 11 runs failed or
gave a different port trace`` and ``SURVIVORS BAD-INPUT PASS``. The two took 10 minutes together
on four cores. The internal traces show where each change ends (original|mutant):

* **Accumulate enable of lane 3 without reset.** The enable follows ``valid_s3`` into the reset, so
  the accumulator takes one more sum. The first column of the next block (``restart``) replaces it,
  and the lane's drain register never differs (partition ``workload`` run, power-up reset)::

      edge 1 at 12.501 ns: core_rst_n=0  valid_s3=0  accumulate=0|1  restart=0  accumulator=ffffff  drain_load=0  drain=ffffff
      edge 2 at 20.835 ns: core_rst_n=0  valid_s3=0  accumulate=0  restart=0  accumulator=ffffff|000000  drain_load=0  drain=ffffff
      edge 1551 at 12930.201 ns: core_rst_n=1  valid_s3=1  accumulate=1  restart=1  accumulator=ffffff|000000  drain_load=0  drain=ffffff
      edge 1552 at 12938.535 ns: core_rst_n=1  valid_s3=1  accumulate=1  restart=0  accumulator=fff814  drain_load=0  drain=ffffff

* **valid_s3 without reset.** With the clock running, ``valid_s3`` is cleared at the first edge of the
  reset and the lanes are still in reset then. With the reset asserted and released while the clock
  is stopped, ``valid_s3`` survives it and every lane accumulates once more, which the next block's
  first column again replaces. ``drain_load`` and ``drain_sum`` never differ (``reset_stopped`` run,
  lane 0; the 100 ns before edge 2225 is the stopped clock)::

      edge 2225 at 18914.013 ns: core_rst_n=1  valid_s2=0  valid_s3=0|1  accumulate=0  restart=0  accumulator=00ad0b  drain_load=0  checksum_accumulate=0  drain_sum=665c525
      edge 2226 at 18922.347 ns: core_rst_n=1  valid_s2=0  valid_s3=0  accumulate=0|1  restart=0  accumulator=00ad0b  drain_load=0  checksum_accumulate=0|1  drain_sum=665c525
      edge 2227 at 18930.681 ns: core_rst_n=1  valid_s2=0  valid_s3=0  accumulate=0  restart=0  accumulator=00ad0b|00ad8b  drain_load=0  checksum_accumulate=0  drain_sum=665c525
      edge 2230 at 18955.683 ns: core_rst_n=1  valid_s2=1  valid_s3=1  accumulate=1  restart=1  accumulator=00ad0b|00ad8b  drain_load=0  checksum_accumulate=1  drain_sum=665c525
      edge 2231 at 18964.017 ns: core_rst_n=1  valid_s2=0  valid_s3=1  accumulate=1  restart=0  accumulator=fff90e  drain_load=0  checksum_accumulate=1  drain_sum=665c525

* **status_held[2] stuck at 0.** The held status differs after every failed decision with a
  checksum miss in partition 2. It is read only with the last state write of a step that passed,
  and that step's decision has overwritten it by then (``checks`` run)::

      edge 8753 at 72939.749 ns: decide=1  pass=0  status_held=10000  last_write=0  push=1  push_status=20084
      edge 8754 at 72948.082 ns: decide=0  pass=1  status_held=20084|20080  last_write=0  push=0  push_status=30000
      edge 9446 at 78714.518 ns: decide=0  pass=1  status_held=30000  last_write=0  push=0  push_status=30000
      edge 9460 at 78831.180 ns: decide=0  pass=1  status_held=30000  last_write=1  push=1  push_status=30000

* **Clock inversion on buffer word 41.** The word is written at the falling edge, half a cycle
  before the original, with the same data. Its readers (``read0`` and the commit read of group 10,
  ``commit_h1``) never differ, so the word is never read in that half cycle (``workload`` run,
  unit 41 is 0x29)::

      edge 7850 at 65415.050 ns: write0=1  stage2_unit=28  word0=ffff  read0=ffff  commit_group=0  commit_h1=5c13
      edge 7851 at 65423.383 ns: write0=1  stage2_unit=29  word0=ffff|2f05  read0=ffff  commit_group=0  commit_h1=5c13
      edge 7852 at 65431.716 ns: write0=1  stage2_unit=2a  word0=2f05  read0=ffff  commit_group=0  commit_h1=5c13

ECO of release 1.2
------------------

The ECO configuration draws its mutants from the patched copy of the top. In its first whole run
(``runs/clean_1_2.rst``) the draw held no mutant in the new logic, and its survivors are release
1.1's ``status_held[2]`` and the clock inversion on buffer word 41, with ``beat_valid`` without
reset among the control mutants, as above.

The new lines were therefore also mutated by hand, each on a copy of the patched copy, and played
on the ECO's twelve bench runs in Verilator (scratch run ``hand_mutants_1_2``, not part of
``make signoff``). Six of eight fail at least one run:

==============================================================  =================================
mutant                                                          runs that fail
==============================================================  =================================
``bad_command = bad`` (held after the packet too)               ``bad_command``
``bad_command = state != TAKE_HEADER`` (any packet)             10 of 12
``bad_command`` stuck at 0                                      5 of 12
no bit 17 in the error report                                   5 of 12
alarm set by ``alarm_set`` alone                                5 of 12
alarm set by ``alarm_set && bad_command``                       6 of 12
``bad_command = bad && state == WAIT_TURN``                     none
clear ahead of set in the alarm register                        none
==============================================================  =================================

Both survivors are equivalent to the design for every input, by these arguments:

* **Set in WAIT_TURN only.** A bad header always spends at least one cycle in ``WAIT_TURN`` before
  ``TAKE_PAYLOAD``, and the alarm is set at the end of that cycle either way, also when a fabric
  reset falls in it. By the time the decoder discards the payload the alarm is already set, and
  no clear can come while the decoder holds the bad header.
* **Clear ahead of the set.** The clear needs a good configuration packet at its turn, that is
  ``bad`` clear in the decoder and no step in flight, while a bad command's set needs ``bad`` set
  and a failed step's set needs a step's decision. The three never meet in one cycle, and the run
  ``bad_command`` with its clear followed at once by an all-zero beat passes on both.

These are arguments, not proofs, and both mutants stay listed.

Survivors of the gated RTL (release 1.7)
----------------------------------------

Release 1.7's clock gates changed the text of the top's RTL, and the top's mutant draw changed
with it. The development sign-off (``runs/trial_1_7.rst``) left six survivors at the top, the same
in all four top configurations, and the partition's two of before:

==========================================================  ======================================
mutant                                                      answer
==========================================================  ======================================
``u_commit.status_held[2]`` stuck at 0                      as before, ports identical
clock inverted at ``u_cell.g_entry[41].u_gate0``            as before, now on the data clock
``u_fifo_in.beat_valid`` never reset                        as before
lane 9's ``accumulate`` never reset (drawn at the top)      ports identical in every top run,
                                                            patched in lane 9 of all four
                                                            partitions
``g_partition[2].u_port.drain_start`` stuck at 1 in the     ports identical; only the hold-off
gates' request                                              differs, so the gates stay open
bit 7 of ``u_sequencer.drain_count`` stuck at 1 in the      proved to change no output of the
upper bound of ``unit_read``                                sequencer in any state
==========================================================  ======================================

The request stuck open is a power fault that no port shows: the partition's gates never close.
``scripts/idle_clocks.py`` is the check that sees it on a layout, as its bad case with one gate held
open shows, but the mutant run plays only the bench. The bound of ``unit_read`` cannot change the
read, because the other term of ``unit_read`` needs ``drain_count`` of at least ``READ_CYCLE``
(140), where bit 7 is already set below 256, and forcing it moves no count of 256 or more below the
bound of 204. ``tests/survivors.sh`` now proves such a mutant instead of playing it: the patched
module against the original, register for register (``equiv_make``, ``equiv_simple``,
``equiv_status -assert``). Its bad case forces bit 6 instead, which keeps ``unit_read`` low at counts
140 to 191, and the proof must fail there. All seven table entries passed on the development build
(331 s), and the bad case passed.

Survivors after the memory request change (release 1.7.1)
-----------------------------------------------------------

The memory requests of release 1.7.1, which clear on the clock, changed the partition's and the
state memory's RTL text, and the draw changed with it. ``signoff run ... --only
lock,design,bench,coverage,mutants`` on the development tree left one survivor at the partition and
six at the top (CI on ``6b7423d`` passed both with the same list):

==========================================================  ======================================
mutant                                                      answer
==========================================================  ======================================
partition: lane 3's ``accumulate`` never reset              as before, ports identical
top 12: ``u_commit.status_held[2]`` stuck at 0              as before, ports identical
top 14: ``hold != 0`` stuck at 1 in partition 0's port      new: ports identical in all 12 runs,
gate enable                                                 only ``port_enable`` differs
top 18: clock inverted at ``u_cell.g_entry[41].u_gate0``    as before, ports identical
top 91: ``u_fifo_in.beat_valid`` never reset                ``tests/fab_reset_stop.sh`` fails on it
top 100: lane 9's ``accumulate`` never reset                as before, ports identical
top 106: partition 2's ``drain_start`` stuck at 1 in the    as before, ports identical
gates' request
==========================================================  ======================================

``valid_s3`` without reset at the partition and the bound of ``unit_read`` at the top were not
drawn this time. Their table entries stay, and still pass. The new entry ``port_hold`` holds the
port registers' gate open (``tests/survivors.sh --only port_hold``: identical ports in all 12
runs, internal signals differ in 12). Like the gate request stuck open, it is a power fault that no
port shows.

The interface note now gives the two figures that decide the reset_fab sweep: the decoder takes a
step's last beat on the fifth core edge after the fabric edge that took it, and takes no beat after
the second core edge after ``fab_rst_n`` falls. ``tests/fab_reset_stop.sh`` holds all 14 sweep
points at both core periods to the outcome that these give (not run in core cycles 1 and 2, in
flight from 3 on), which the design meets. ``beat_valid`` without reset takes one beat more and
turns core cycle 2 into a run step, and the check fails there at both periods
(``tests/fab_reset_stop_bad.sh``)::

    FAIL  8.333 ns: core cycle 2.25 gave in flight, expected not run
    FAIL  8.333 ns: core cycle 2.75 gave in flight, expected not run
    FAIL  7.143 ns: core cycle 2.25 gave in flight, expected not run
    FAIL  7.143 ns: core cycle 2.75 gave in flight, expected not run

The sign-off mutant run still counts 91 as a survivor, because the check is not a bench run. The
bars are met without it.

Unchecked
---------

* The patches are hand-written equivalents of the sign-off mutants on a copy of the RTL, not the
  mutant run's own mutated netlist.
* Only the all-ones start was compared. A random start is not, because the simulator's random
  initial values depend on the build.
* A survivor that no run reaches is shown by these runs only for the runs of the bench. The runs
  are not a proof, which the mutant run's own prover did not finish.
* The specification's table of bench runs does not yet describe the sweep in ``reset_fab``.
