Lockstep benches
================

A lockstep bench runs a unit beside its own RTL at an earlier commit and
compares every output port of the two in every cycle. It is meant for
changes that must leave the ports alone, such as registered copies of
selects, clock enables or reset-pin clears added to cut fan-out. The unit in
the working tree is called the changed unit here, and the copy taken from
git the reference.

Running a comparison
--------------------

Give the unit and the reference commit::

   make lockstep UNIT=sched REF=<commit>
   make lockstep UNIT=loop REF=<commit> CHANGED=<other working tree>

``CHANGED`` compares the RTL of another working tree in place of this one.
The stimulus then still comes from this tree. ``LOCKSTEP_SEEDS`` (``1 2 3``
by default) and ``CYCLES`` set the random runs, and ``COMMANDS_IN_SEARCH=1``
lets ``random_sched`` send commands to tracks under hand-off search (see
Stimulus). The target is not part of ``make test``. You can call
``tb/lockstep/run.sh`` directly with the same arguments (``--root``,
``--seeds``, ``--cycles``, ``--no-unit-bench``, ``--no-random``,
``--commands-in-search``). Results go to ``build/lockstep/<unit>/``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Top module
     - Files always taken from the reference
     - Files taken from the reference only where they differ
   * - ``sched``
     - ``scheduler``
     - ``rtl/sched/*.sv``
     - the four packages, ``sync_bit``, ``pool_phase``, ``ctl_to_pool``,
       ``pool_to_ctl``, ``simple_dual_port_ram``
   * - ``loop``
     - ``loop_processor``
     - ``rtl/loop/*.sv``
     - ``corridor_pkg``, ``simple_dual_port_ram``, ``registered_multiplier``

How the pair is built
---------------------

``tb/lockstep/make_lockstep.py`` reads the reference files with
``git show <commit>:<path>`` and writes them under
``build/lockstep/<unit>/pair/reference``. Every module and package that they
define gets the prefix ``ref_`` where it is declared, imported, named in a
scope or instantiated. A shared file that is the same in both trees is used
once, and any other file that names a prefixed module or package is copied
and renamed too.

Where either unit instantiates a module that none of the listed files
defines, the script looks for its definition under ``rtl/`` of that unit's
own tree and adds the file to the shared files. A module that is defined
nowhere stops the run.

The script then lists the ports of both top modules with Yosys
(``read_slang`` and ``portlist``) and compares names, directions and widths,
and it compares the parameter names of both headers. A port that is new,
missing or of another width stops the run with a message that names the
port, because no lockstep comparison is possible then.

Last, the script writes a checker module that holds the reference unit and
binds it into the changed unit with ``bind``. Any testbench that
instantiates the changed unit therefore drives the reference with the same
inputs and the same parameter values, and the checker sees the outputs of
both.

Comparison
----------

The checker compares every output port at each rising edge of every
``clk*`` input, on the values that the edge captures, with ``!==``. For the
scheduler that is each ``clk_pool`` edge and each ``clk_ctl`` edge. It
prints the first 20 mismatches (``+lockstep_report=<n>`` changes the limit)
with the clock and its cycle count, the time, the port and both values in
hexadecimal. The run ends at 100,000 mismatches (``+lockstep_stop=<n>``, 0
for never), because the units have parted by then. At the end of the run the
checker prints a count for every port that differed and one summary line::

   lockstep: scheduler, clk_ctl 10000001 cycles, clk_pool 20000001 cycles, 30000002 samples, 0 mismatches

Registers and block RAM start at zero (Verilator ``--x-initial 0``), as
ECP5 flip-flops and block RAM do after configuration. Both units therefore
begin from the same state, and a register that loses its reset in the
changed unit is seen only through a reset in mid-traffic.

A run passes when its summary line is present, at least one sample was
compared, no sample differed, the simulation ended normally and, for the
random runs, the traffic counts show results, write-backs and records (and
telemetry for the loop processor) and the bench saw no stall. A stall fails
the run even where both units stopped alike. ``run.sh`` ends with ``<n> passed, <m>
failed`` and a non-zero exit status on any failure.

The units' own simulation checks (``$error`` in the RTL) do not stop a run.
Each run that meets one is reported with a ``NOTE`` line that gives the count
in the changed unit and in the reference, and the closing summary gives the
number of such runs.

Stimulus
--------

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
     - Stimulus
   * - ``tb_sched``
     - main scenario and every case of ``tests/cases/scheduler/cases.json``
     - hand-off vectors from the model, directed cases with resets
   * - ``random_sched``
     - one per seed, 20 million ``clk_pool`` cycles
     - pool with two engines and eight jobs, random job refusals and beat
       gaps, loop processor stand-in with random latency, random commands,
       track register reads and record stalls, a pool reset or a ctl reset
       alone every 1 to 5 million cycles
   * - ``tb_loop_processor``
     - every case of ``tests/cases/loop/cases.json``, once per seed
     - model vectors with random stalls
   * - ``random_loop``
     - one per seed, 20 million ``clk_ctl`` cycles
     - random results, tracks 0 to 3 with a signal that reaches bit sync,
       random contexts, configuration and time anchors, sink stalls of up to
       60 cycles, a ctl reset every 0.1 to 1.5 million cycles

The ctl reset of ``random_sched`` follows ``clock_reset``: the request is
seen on a mid-cycle edge, ``rst_ctl`` rises after the next shared edge,
``ctl_reset_early`` holds for 17 more pool cycles, and ``rst_ctl`` falls on
the second shared edge after that.

``random_sched`` sends no command to a track between its acquisition result
and its hand-off record, unless you give ``--commands-in-search`` (the plusarg
``+commands_in_search``). Such a command waits for the search. Every command
must end, or be discarded by a ctl reset, within 3.03 million pool cycles of
its offer, which is one hand-off search of the bench (3 million cycles) and
its longest acquisition. A command still waiting then, or a command port that
refuses a command for as long, ends the run with a ``random sched: STALLED``
line, and so does a ``CMD_DONE`` whose tag no command waits for. The progress
lines and the closing line give the longest wait seen.

Commands to searching tracks make the scheduler of commit ``1014b10`` and
earlier stop, because a waiting command was selected again every four
cycles and held off the search's own dwell. Compare such runs with a
reference that parks waiting commands, or the two units part at the first
stall of the reference.

Planted faults
--------------

``make lockstep-faults`` (``tb/lockstep/faults.sh``) plants each fault of its
list in a copy of ``rtl/``, runs the lockstep bench on the copy against
``HEAD`` with one seed and 4 million random cycles, and fails unless every
fault is reported. A fault whose line is no longer found counts as missed.

.. list-table::
   :header-rows: 1

   * - Fault
     - Unit
     - Change
   * - ``abort_late``
     - scheduler
     - ``pool_job_abort`` one pool cycle late
   * - ``context_select``
     - scheduler
     - context write select inverted (write-back against predict)
   * - ``epoch_select``
     - scheduler
     - track register read returns the other word
   * - ``new_port``
     - scheduler
     - an added output port
   * - ``last_late``
     - loop processor
     - ``measurement_last`` one cycle late
   * - ``saturation``
     - loop processor
     - lane sum limit 131,070 in place of 131,071
   * - ``level_reset``
     - loop processor
     - ``queue_level`` no longer cleared by ``rst_ctl``

Masks
-----

An output that is undefined in some cycles can be masked in
``tb/lockstep/<unit>.masks``, one line a port::

   port | condition under which it is compared | reason

The condition is a SystemVerilog expression of the changed unit's ports. A
line without a reason stops the run. No port is masked at present.

Limits
------

- ``tb_sched`` reads ``dut.ctl_track_job_valid``, ``dut.room_at_pool`` and
  ``dut.ctl_reset_at_pool``. A changed scheduler that renames them fails the
  build of the unit bench, and only the random runs then compare it.
- Outputs are compared at clock edges only, so a combinational glitch
  between edges is not seen.
- Status outputs such as the loop processor's ``largest_update`` are
  compared like any other port, so a change that makes an update one cycle
  longer is reported even where every transfer still matches.
- The random benches keep their traffic legal by construction and check no
  result against the model. They show only that both units answer alike.
