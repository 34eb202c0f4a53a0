Capelin-RPE interface
=====================

This document gives everything that is seen at the ports and in the
configuration ring of ``rpe``. A testbench can be written from it and the
specification alone. Bit 0 is the least significant bit of every field.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - Core clock, 1.10 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``job_valid``
     - in
     - 1
     - core
     - Job beat offered
   * - ``job_ready``
     - out
     - 1
     - core
     - Job beat accepted when high with ``job_valid``
   * - ``job_first``
     - in
     - 1
     - core
     - Marks beat 0 of a job
   * - ``job_data``
     - in
     - 128
     - core
     - Two references per beat
   * - ``req_valid``
     - out
     - 1
     - core
     - Window or original request offered
   * - ``req_ready``
     - in
     - 1
     - core
     - Request accepted when high with ``req_valid``
   * - ``req_data``
     - out
     - 40
     - core
     - Request fields
   * - ``fill_valid``
     - in
     - 1
     - core
     - One fill row on ``fill_data``; there is no back-pressure
   * - ``fill_data``
     - in
     - 384
     - core
     - 360 sample bits and a 24-bit tag
   * - ``res_valid``
     - out
     - 1
     - core
     - Result offered
   * - ``res_ready``
     - in
     - 1
     - core
     - Result taken when high with ``res_valid``
   * - ``res_data``
     - out
     - 96
     - core
     - Result fields
   * - ``ring_clk``
     - in
     - 1
     - 
     - Ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``ring_in``
     - in
     - 1
     - ring
     - Serial data into the chain
   * - ``ring_out``
     - out
     - 1
     - ring
     - Serial data out of the chain
   * - ``ring_shift``
     - in
     - 1
     - ring
     - Shift the chain by one bit per ``ring_clk`` edge
   * - ``ring_update``
     - in
     - 1
     - ring
     - Copy the chain to the shadow and send it to the core
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - 
     - Test mode; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - 
     - Scan chain inputs (chain 15 is on ``ring_clk``)
   * - ``scan_out``
     - out
     - 16
     - 
     - Scan chain outputs

Every input is sampled and every output is driven on the rising edge of its
clock. ``scan_en`` and ``scan_mode`` must be low in functional operation.

Job port
--------

A job is four beats. ``job_first`` is high on beat 0 and low on beats 1 to 3.

.. list-table::
   :header-rows: 1

   * - Beat
     - ``job_data[63:0]``
     - ``job_data[127:64]``
   * - 0
     - list 0, reference 0
     - list 0, reference 1
   * - 1
     - list 0, reference 2
     - list 0, reference 3
   * - 2
     - list 1, reference 0
     - list 1, reference 1
   * - 3
     - list 1, reference 2
     - list 1, reference 3

.. list-table:: Reference fields
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Best vector x, quarter samples, two's complement
   * - 31:16
     - Best vector y, quarter samples, two's complement
   * - 55:32
     - Unidirectional cost, unsigned
   * - 62:56
     - POC distance, two's complement (-64 to 63)
   * - 63
     - Valid

A beat that arrives with ``job_first`` high always starts a new job. If a
job was partly assembled, its beats are dropped. A beat that arrives with
``job_first`` low while the intake waits for beat 0 is dropped. Dropped beats
are still accepted (``job_ready`` behaves as for any beat). A job enters the
two-entry job queue when its beat 3 is accepted, and it takes the
configuration that was current when its beat 0 was accepted.

``job_ready`` is high when the core is out of reset, the core configuration
has been loaded since the last core reset, and the intake can take a beat.
The intake can always take beats 0 to 2; it takes beat 3 only while a queue
entry is free.

While ``job_valid`` is low, ``job_first`` and ``job_data`` can carry any
value and can change in every cycle, because mode decision is not required
to hold them. The block ignores them until ``job_valid`` is high again.

Request port
------------

For every survivor the block requests two windows, one per list, and for
every job one original. Requests go out in this order: the original, then
for slots 0, 1 and 2 in turn the list-0 window and the list-1 window.
``req_valid`` stays high, with ``req_data`` constant, until the request is
accepted.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Vector x of the reference, as received (zero for an original)
   * - 31:16
     - Vector y of the reference, as received (zero for an original)
   * - 32
     - List (zero for an original)
   * - 34:33
     - Reference index within the list (zero for an original)
   * - 36:35
     - Survivor slot, 0 to 2 (zero for an original)
   * - 37
     - Buffer half
   * - 38
     - Original: 1 for the original of the job, 0 for a window
   * - 39
     - Zero

Jobs use the buffer halves alternately, starting with half 0 after every
core reset. Every job that enters the queue takes the next half, also one
with no valid pair. A window of a reference with vector (x, y) is 36 rows of
36 samples. Sample c of row r is the reference picture's interpolated sample
at the quarter-sample position (x + 4(c - 2), y + 4(r - 2)) relative to the
block's top-left sample, so the window covers every integer displacement of
up to 2 samples from the vector, at the vector's fractional phase. The
original is the 32 rows of 32 samples of the current block.

Fill bus
--------

The interpolator sends each row once, with ``fill_valid`` high for one
cycle. The rows of a request can come in any order, and rows of different
requests can interleave. The interpolator's maximum latency, from the
acceptance of a request to its last row, is 512 ``core_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 359:0
     - Samples, sample c in bits 10c + 9 to 10c; an original row uses
       samples 0 to 31 and leaves bits 359:320 zero
   * - 365:360
     - Row, 0 to 35 (0 to 31 for an original)
   * - 366
     - Original
   * - 367
     - List
   * - 369:368
     - Survivor slot
   * - 370
     - Buffer half
   * - 383:371
     - Zero

A row is written only when its tag matches a request that is outstanding,
that is, accepted on the request port and not yet complete. Other rows are
dropped, so rows that were in flight across a core reset never reach the
buffers.

While ``fill_valid`` is low, ``fill_data`` can carry any value and can
change in every cycle, because the interpolator is not required to hold it.
The block ignores it in those cycles.

Result port
-----------

One result is returned for every job that enters the queue, in the order of
the jobs. ``res_valid`` stays high, with ``res_data`` constant, until the
result is taken.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - List-0 vector x, quarter samples
   * - 31:16
     - List-0 vector y
   * - 47:32
     - List-1 vector x
   * - 63:48
     - List-1 vector y
   * - 84:64
     - Cost, unsigned
   * - 88:85
     - Pair index (list-0 reference x 4 + list-1 reference)
   * - 89
     - No pair: the job had no valid pair
   * - 95:90
     - Zero

A job with no valid pair makes no requests and returns a result with bit 89
set, every vector and the pair index zero, and the cost at its maximum
(all ones).

Configuration ring
------------------

The chain is 191 bits. While ``ring_shift`` is high, every ``ring_clk``
edge shifts the chain one place toward bit 0: bit 190 takes ``ring_in`` and
``ring_out`` shows bit 0. A host therefore sends bit 0 first, and reads the
chain out in the same order while writing it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset value
   * - 15:0
     - Lambda
     - 0
   * - 55:16
     - Weight table, entry k in bits 16 + 5k + 4 to 16 + 5k
     - 16 for every entry
   * - 183:56
     - MVD bits table, entry k in bits 56 + 8k + 7 to 56 + 8k
     - 0 for every entry
   * - 185:184
     - Survivor count
     - 3
   * - 188:186
     - Step limit
     - 4
   * - 189
     - Early-exit enable
     - 1
   * - 190
     - Sticky status: an update was ignored
     - 0

A rising edge of ``ring_update`` (high at a ``ring_clk`` edge after a low
one) copies the chain into the shadow register and starts a transfer to the
core. If a transfer is still in progress, the update is ignored and bit 190
of the chain is set. It stays set until it is shifted out. The bit is set
at the edge that samples the ignored update. ``ring_shift`` and
``ring_update`` must not be high in the same cycle.

The core takes a transfer into its current configuration as soon as it
arrives, and applies these limits on the way:

- a survivor count of 0 is taken as 1,
- a step limit above 4 is taken as 4.

A transfer that starts at an update reaches the core's current
configuration within 3 ``ring_clk`` periods. The transfer is a four-phase
handshake through two-stage synchronizers, so an update that follows the
previous one by less than 6 ``ring_clk`` periods can find it still in
progress and be ignored. Updates at least 6 ``ring_clk`` periods apart are
accepted. After a core release the core's fetch takes the ring like an
update made when ``job_ready`` rises, and an update while a transfer waits
for a core in reset is ignored.

Jobs already in the queue keep their own configuration. A job takes the
current configuration at the moment its beat 0 is accepted, so an update
and a job in flight can't mix.

Resets
------

Each reset is asserted and released through a two-stage synchronizer on its
own clock, so both clocks must run while a reset is asserted, and a reset
must be held for at least 8 cycles of its clock. A domain's reset is
asserted at the second clock edge after its pin falls, and from that edge
``job_ready``, ``req_valid`` and ``res_valid`` are low. Inputs sampled at
that edge still act. The logic takes its reset values at the next edge, the
last at which ``req_data``, ``res_data`` and ``ring_out`` change
(``ring_out`` then shows 0). From then until the logic leaves reset, fill
rows are dropped and the ring ignores ``ring_shift`` and ``ring_update``.
The reset is released at the second edge after the pin rises, and inputs
act from the edge after it.

A core reset alone:

- clears the job queue, the search, the result register and every
  outstanding request, so jobs and results in flight are lost;
- clears the core configuration;
- on release, makes the core ask the ring for its shadow. The ring answers
  every such request with the shadow and its valid flag. If the flag is set,
  the core loads the shadow (with the limits above); if not, it loads the
  reset values of the table above. A transfer that is already waiting at the
  release is acknowledged and not taken, and the fetch brings the shadow
  again. ``job_ready`` rises once this has landed, within 8 ``ring_clk``
  periods of the core's release, or of the ring's release if that is later;
- makes the intake drop beats until one with ``job_first`` high;
- holds back every request until ``fill_valid`` has been low for 512
  consecutive cycles after the release, which is the interpolator's maximum
  latency, so that no row of a lost request can meet a new one.

A ring reset alone:

- sets the chain to its reset values and clears the shadow-valid flag and any
  transfer in progress, but leaves the shadow register as it is;
- leaves the core, its configuration and every job untouched.

A configuration transfer interrupted by a ring reset either lands whole or
not at all. The core takes the shadow and its valid flag only on a request
that rises while the core is out of reset, and the ring changes neither of
them around such a capture.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Fill write and search read on one macro in one cycle
     - The fill write wins. The whole search read pipeline stalls for that
       cycle, so the result is the same as without the fill row.
   * - Ring update while jobs are queued or running
     - Each job keeps the configuration current at its beat 0. The update
       takes effect for the next job whose beat 0 is accepted after the
       transfer lands.
   * - Ring update while a transfer is in progress
     - Ignored; bit 190 of the chain is set.
   * - Result held by back-pressure while the next job finishes its search
     - The next job's result waits inside the block; results leave in job
       order and none is lost.
   * - Fill rows in flight across a core reset
     - Dropped; no request is issued until the fill bus has been quiet for
       512 cycles.
   * - Beat with ``job_first`` high in the middle of a job
     - The partly assembled job is dropped and a new job starts.
   * - Core reset while a ring transfer is in progress
     - The core reloads the shadow by its own request after release.
   * - Equal final cost between survivors
     - The lower pair index wins, whatever the rank or completion order.
