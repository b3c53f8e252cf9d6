Random-read rate
================

The mix runs now print ``read_units_per_us``, the 4 KiB units streamed per microsecond under the
bench's random mix. Units are counted after the first 32 units of the run, to leave out start-up,
and only while the block holds at least 64 unstreamed units, one for each die on average. The
block takes every descriptor of the run within its first 5,000 cycles (see Cause), so it is
backlogged from then on until the window closes. The specification sets no limit, so the figure is not
checked; the run fails only when fewer than 32 units fall into the window.

Results
-------

Mix runs with ``CTRL`` 7 and ``MERGE_IDLE`` 32 at 900 MHz, in our own Verilator builds of the same
RTL with ``COWBELL_DIES=4`` and ``COWBELL_DIES=8``. Every run passed.

.. list-table::
   :header-rows: 1

   * - Seed
     - Units per us, ``DIES`` = 4
     - Units per us, ``DIES`` = 8
   * - 1
     - 1.143 (95 units)
     - 0.940 (92 units)
   * - 2
     - 0.997 (91)
     - 0.957 (106)
   * - 3
     - 0.969 (97)
     - 0.955 (91)
   * - 4
     - 1.130 (87)
     - 1.197 (37)
   * - 5
     - 0.971 (74)
     - 0.968 (128)
   * - 6
     - 0.915 (69)
     - 0.996 (95)
   * - Mean
     - 1.02
     - 1.00

Sign-off's bench check, with the main bench at ``DIES`` = 4, printed 1.143 for ``test=mix,seed=1``
and 1.008 for ``test=mix,seed=2,ctrl=4,merge_idle=1``:

.. code-block:: text

   figures: ... bench_stream_cycles_per_unit=128 ... bench_read_units_per_us=1.143

The rate is about one unit per microsecond at both ends of the range, against 7.0 at the stream's
peak of 128 cycles a unit. ``DIES`` does not move it, so the trackers are not what limits it.

Cause
-----

A counting probe on the mix run (seed 1 with the earlier 40 commands, ``DIES`` = 8) showed that all
244 descriptors were taken, and 58 array reads and 50 cache reads sent, within the first 5,000
cycles. From then on the landing ports took 2,100 to 2,800 beats in every 5,000 cycles, of 40,000
possible, and the stream sent 4 to 6 units. That is one data-out of 512 beats at a time. It fits the
slot rules of the plan: slots 0 to 14, the pre-granted ones, fill with units that are not next in their command,
and only the reserved slot, granted to exactly the next unit, keeps the stream going, one unit at a
time. We did not trace the slots themselves. The striped sequential reads of the workload run,
whose units land nearly in order, stream at 128 cycles a unit while units wait.

Not done
--------

- The figure rests on the bench's flash model: 64-bit beats at one a cycle and read times of 20 to
  380 cycles. Real channel timing was not modelled.
- Single-unit random reads, which no slot waits on, were not measured.
