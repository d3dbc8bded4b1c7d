Checks that could not fail
==========================

Several checks passed whatever their input, and one model ran at its time
limit. Each check below was fixed, then shown to fail once on a bad input.
The commits are given with each. Tools were Yosys 0.69 with its built-in
``read_slang``, Verilator 5.046, Icarus Verilog 13.0 and rumur 2025.02.02.
The machine was shared, with a load average between 4 and 25 on 15 cores.

Four-state run
--------------

The four-state run checked for unknowns only and passed with no frame on
the wire. On commit ``04af515`` it requires a packet of every heartbeat frame
and the replies of its register requests, and resets the core once with
``DOMAIN_RESET``. The clean run passes with 23 of 23 frames and both replies,
and the runs with every port disabled and with a request of wrong FCS fail
on the missing frames and the missing reply. The figures are in the record
of the four-state run (Frames, replies and a core reset).

Implicit and undriven nets
--------------------------

``read_slang`` makes a name that it does not know in a port connection a
one-bit implicit net and only warns. ``make lint-yosys`` and the read step of
``flow/synth.tcl`` now give it ``-Werror=implicit-net`` and end with
``check -assert`` (commit ``7e461be``). The present RTL has neither kind of
net, as a run with ``-Weverything`` showed. ``make lint-yosys-bad``, which is
in ``make test``, gives both steps the two files of ``tests/cases/lint``::

  lint-yosys-bad: lint refused tests/cases/lint/implicit_net.sv: tests/cases/lint/implicit_net.sv:7:44: error: implicit net 'count_next' created [-Wimplicit-net]
  lint-yosys-bad: synth refused tests/cases/lint/implicit_net.sv: ...
  lint-yosys-bad: lint refused tests/cases/lint/undriven_net.sv: Warning: Wire tpc_top.\step [7] is used but has no driver.
  lint-yosys-bad: synth refused tests/cases/lint/undriven_net.sv: ...

A variable that is declared but never assigned is not caught here, because
``read_slang`` ties it to x and ``check`` sees a constant. The Verilator lint
reports it as UNDRIVEN and fails.

Dispatch trace encodings
------------------------

The trace compared the states of ``fb_write`` and ``packet_dispatch`` with
numbers typed into the testbench. It now compares them with the enum
constants of the RTL, reached by name (commit ``7487859``), so a reordered
state type is followed. ``make top-trace-bad`` renames ``D_CHECK_DOWN`` in a
copy of ``packet_dispatch.sv`` and requires the testbench build to stop::

  %Error: tb/top/tb_dispatch_trace.sv:47:79: Can't find definition of 'D_CHECK_DOWN' in dotted variable/method: 'tb_top.board.builder.dispatch.D_CHECK_DOWN'

The reset checks need no change. They count the reset seen in each domain
against the ``DOMAIN_RESET`` bits written, so a bit moved in the RTL shows a
planned reset that was not seen and one that was not planned.

PHY model gap and port load
---------------------------

The PHY model of the top-level testbench now counts the idle byte times
before every frame and fails a frame that follows fewer than 12. The
preamble and SFD were already checked on every frame that was not cut
(commit ``e7e0ab6``). Every frame, cut ones included, is counted on the wire
with its preamble and 12 gap bytes, and each case reports the load of each
port over the whole run beside the load over its data frames. On
``crc_errors``::

  case crc_errors: port load over the run (408.0 us) 21.7/19.1/20.1 %, least gap 12/12/12 byte times
  case crc_errors: data frame load 126.1/107.0/86.9 %, 3.201 Gb/s, second half 114.5/122.5/92.3 %

The data-frame load divides the bytes of the data frames' packets by the
frames' own span, while those packets leave over a longer time, so it can
exceed 100%. ``make top-wire-bad`` gives port 0 a stray byte four byte times
after its second frame, and both checks report it::

  [121467000] port 0: gap of 4 byte times before a frame, 12 required
  [121475000] port 0: bad preamble or short frame (1 bytes)

Top-level time-out
------------------

``baseline_step`` was the only short case near its 900 s time-out. It
simulated 72 data frames, against 3 to 16 for every other short case,
because a 30-count step recovers only after about 4,000 samples at
``PED_SHIFT`` 12. The short case now writes ``PED_SHIFT`` 8 and
``STUCK_LIMIT`` 256 and runs 12 frames, and the model sees every stepped pad
recover 480 samples after the step. The full-length case is unchanged
(commit ``43747ce``). Both runs below had one other simulation beside them.

==================  ==========  ==============  =========
``baseline_step``   Simulated   Packets         Wall time
==================  ==========  ==============  =========
72 frames, before   1.50 ms     130             407 s
12 frames, after    0.54 ms     29              145 s
==================  ==========  ==============  =========

``run_cases.py`` now starts the cases with the most data frames first, and
``make top-test`` runs ``CHECK_JOBS`` cases at once (3 or 6) instead of 8,
because the other checks of ``make test`` run beside it.

Dispatch cycle model
--------------------

The cycle model ran 297 s against its 300 s limit. It now runs as two
models, as ``doc/dispatch_check.rst`` (Results, Left out) describes, and a
planted fault that never retires a cancelled frame must be reported as a
deadlock::

  1830636 states, 10686616 rules fired in 165s.     (cycles)
  1614420 states, 7130012 rules fired in 110s.      (cycles_deadlock)
  murphi: cycles_cancel_stuck caught: deadlock

``make test CHECK_JOBS=3`` on ``d160134`` passed 25 of 25 checks, with all
31 short cases. ``top-test`` took 2,035 s with three cases at once beside
other work (load average 4 to 25 on 15 cores), so the whole run took about
41 min, twice the twenty minutes aimed at. The longest short cases are now
the clock-loss and count-restart cases (1.01 ms simulated, up to 297 s each),
which have only 3 data frames and so are started late by the new order. An
order by simulated time would start them first. ``make test`` with the
default six checks at once was not timed.

Not run
-------

* The full-length cases, the coverage build and the netlist smoke test were
  not run on these commits, so ``crc_errors_full`` has no load figure over
  the run yet.
* ``make cdc-check`` needs routed runs and was not run after crossing X3 was
  removed.
