Time of sign-off's timing audit
==============================

A clean ``make signoff`` of release 1.0, run on another machine of the same kind with the Makefile's
defaults, ended SIGNOFF FAIL: the ``sdc``, ``exceptions``, ``clocks`` and ``constrained`` checks,
which share one timing audit a mode at SS, stopped at the 60-minute time-out of the timer session.
The functional mode's audit had started 16 minutes into the run, and the shift mode's took about 66
minutes. Release 1.0's own runs here had ended those four checks at about 3,550 s, within a few
minutes of the same time-out.

What the audit does
-------------------

We read the audit's script, log and table of release 1.0's A0 run (``timing/func/SS`` and
``timing/shift/SS`` of that run's output folder). The session reads the layout, the SPEF and the
mode's SDC, writes the constraints back, then takes a census of what is timed before and after the
exceptions: for every clock pair a search over all endpoints, and for every port a
``find_timing_paths -from`` (inputs) or ``-to`` (outputs). The table of the functional mode holds
1,392 ``before-port`` rows, 723 of them inputs and 669 outputs, and as many after. The 1,001 lines of
the log are the ``STA-1010`` warning (no common period of ``core_clk`` at 1.111 ns and ``ring_clk`` at
10 ns) up to the timer's message limit.

Where the time goes
-------------------

A timer session of our own read release 1.0's A0 layout, its SS parasitics, the libraries of the
audit and the functional SDC as sign-off does, and timed ``find_timing_paths -path_delay min_max``
from or to every 25th port (33 inputs and 38 outputs) with one thread. The SDC was then varied in a
scratch copy, one cause at a time; none of these copies is a candidate constraint.

.. list-table::
   :header-rows: 1

   * - SDC
     - Search from an input, mean
     - Search to an output, mean
   * - as committed (port budgets from a reference pin, 24 exceptions)
     - 840 ms
     - 4.2 ms
   * - no reference pins (``-clock`` only)
     - 1,084 ms
     - 5.5 ms
   * - no exceptions (as in the census before them)
     - 1,011 ms
     - 5.1 ms
   * - ring clock at 11.11 ns, a common period with the core clock
     - 988 ms
     - 5.7 ms

The first row ran alone and the other three two at a time, which accounts for their higher means.
An input's search costs about 0.85 s whatever it reaches: the reserved descriptor bits, which drive
nothing, take as long as the landing data. That fits a search that goes over all 92,306 endpoints
to collect the path ends from one pin, where a search to one output looks at one endpoint; this is
read from the timings, not from the timer's source. Neither
the reference pins, nor the exceptions and their cell lists, nor the clocks' missing common period
make it slower. The 723 inputs, searched before and after the exceptions, account for about 20 of the
audit's 59 minutes; the rest are the searches over all endpoints for each clock pair and for the
port registers.

Decision
--------

The constraints are not the cause, so they stay as they are, and the ``slack``, ``sdc`` and
``exceptions`` figures cannot move. Both configurations set ``patience = 4``, which gives the audit
240 minutes, over twice the longest audit seen (66 minutes), with a comment that gives the durations
and the load they were measured under. The clean ``make signoff`` of release 1.0.1 and the time each
of the four checks took against its time-out are in ``runs/signoff_whole.rst``.
