Pearlfish-ICAL interface specification
======================================

Pearlfish-ICAL (``ical_top``) corrects the offset, gain and timing-skew mismatch of a
four-way time-interleaved 12-bit ADC. Each ``adc_clk`` cycle it takes one sample from each
of the four sub-ADCs, corrects it with a coefficient set for that sub-ADC, and returns four
corrected 14-bit samples. In the background it captures snapshots of its own output,
estimates the residual mismatch, folds the estimate into a temperature-indexed table and
blends a new coefficient set from that table at every chirp start.

This document defines everything that is visible at the ports and in the registers. The
reference model in ``model/`` implements the arithmetic given here bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``adc_clk``
     - in
     -
     - sample clock, 117.5 MHz (8.5106 ns), or 125 MHz (8.0 ns) in the speed grade
       ``ical_top_125``
   * - ``adc_rst_n``
     - in
     - async
     - reset of the ``adc_clk`` domain, active low
   * - ``adc_sample[47:0]``
     - in
     - ``adc_clk``
     - sub-ADC k in bits 12k+11..12k, two's complement
   * - ``adc_chirp``
     - in
     - ``adc_clk``
     - chirp start, high in the cycle of the first samples of a chirp
   * - ``cor_sample[55:0]``
     - out
     - ``adc_clk``
     - lane k in bits 14k+13..14k, two's complement, in half input LSBs
   * - ``cor_valid``
     - out
     - ``adc_clk``
     - ``cor_sample`` holds corrected samples
   * - ``cor_chirp``
     - out
     - ``adc_clk``
     - ``cor_sample`` holds the first samples of a chirp
   * - ``seq_clk``
     - in
     -
     - sequencer clock, 80 MHz (12.5 ns), asynchronous to ``adc_clk``
   * - ``seq_rst_n``
     - in
     - async
     - reset of the ``seq_clk`` domain, active low
   * - ``seq_cmd_valid``, ``seq_cmd_data[31:0]``
     - in
     - ``seq_clk``
     - command words
   * - ``seq_cmd_ready``
     - out
     - ``seq_clk``
     - the block takes a command word
   * - ``seq_rsp_valid``, ``seq_rsp_data[31:0]``
     - out
     - ``seq_clk``
     - response words
   * - ``seq_rsp_ready``
     - in
     - ``seq_clk``
     - the sequencer takes a response word
   * - ``temp_code[11:0]``
     - in
     - ``adc_clk``
     - die temperature, linear from -40 C (0) to 150 C (4096)
   * - ``test_mode``
     - in
     - static
     - 1 in scan test; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - static in a mode
     - 1 during scan shift; disables every SRAM
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     -
     - scan chains 0 to 7 on ``adc_clk``, chain 8 on ``seq_clk``

The pins lie on the die's edges as follows, and the supply taps are given in the plan.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - west
     - Metal3
     - ``adc_clk``, ``adc_rst_n``, ``adc_sample[47:0]``, ``adc_chirp``
   * - east
     - Metal3
     - ``cor_sample[55:0]``, ``cor_valid``, ``cor_chirp``
   * - north
     - Metal2
     - ``seq_clk``, ``seq_rst_n``, ``seq_cmd_valid``, ``seq_cmd_data[31:0]``,
       ``seq_cmd_ready``, ``seq_rsp_valid``, ``seq_rsp_data[31:0]``, ``seq_rsp_ready``,
       ``temp_code[11:0]``
   * - south
     - Metal2
     - ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``

Every input except ``seq_rsp_ready`` is registered at the boundary with no logic ahead of
its flop, and every output comes from a flop. ``seq_rsp_ready`` drives the load enable of
the response output register and the read pointer of the response FIFO directly.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
   * - input sample x
     - 12
     - signed, in input LSBs
   * - corrected sample
     - 14
     - signed, in half input LSBs
   * - offset
     - 16
     - signed, in 1/16 input LSB; subtracted from the sample
   * - gain
     - 16
     - unsigned, 0x8000 = 1.0
   * - skew (mu)
     - 16
     - signed, fraction of the aggregate sample interval, 0x4000 = 0.5
   * - confidence
     - 16
     - unsigned count of folded estimates, saturating at 0xFFFF

A coefficient set holds an offset, a gain and a skew for each of the four sub-ADCs. The
default set is offset 0, gain 0x8000 and skew 0 for every sub-ADC. The fields are the lane's
operands: the corrected sample is (x - offset) x gain, evaluated at the instant shifted by
mu = skew / 32768 aggregate sample intervals.

In the formulas below, ``>>>`` is an arithmetic shift right (floor division by a power of
two), ``sat(v, n)`` clamps v to the n-bit signed range and ``clamp(v, lo, hi)`` clamps to
the given bounds.

Sample path
-----------

Timing
~~~~~~

Let E(t) be the t-th rising edge of ``adc_clk``, and call the samples and the
``adc_chirp`` value registered at E(t) input cycle t. The aggregate sample index of
sub-ADC k in cycle t is m = 4t + k, so sub-ADC 0 holds the earliest sample of a cycle.

The corrected samples of input cycle t are driven on ``cor_sample`` from E(t+12) until
E(t+13), and a downstream register takes them at E(t+13). The latency is therefore 13
cycles, and four corrected samples leave the block in every cycle. ``cor_chirp`` is driven
with the same timing as the ``adc_chirp`` value of cycle t.

``cor_valid`` is 1 for input cycle t when cycles t-1, t and t+1 were all registered after
the ``adc_clk`` domain left reset. While ``cor_valid`` is 0, ``cor_sample`` and
``cor_chirp`` are 0.

Arithmetic
~~~~~~~~~~

For sub-ADC k with active offset o, gain g and skew u, the samples pass these steps:

1. ``d = (x << 4) - o``, an 18-bit signed value in 1/16 LSB.
2. ``s = (d * g + 65536) >>> 17``, a 16-bit signed value in quarter LSBs. The result
   always fits, so no saturation is applied.
3. The window of aggregate sample m holds s[m + j] for j from -B to A, with
   B = floor((L - 1) / 2) and A = L - 1 - B, where L = ``BRANCH_TAPS`` (6 in this
   design, 4 to 8 accepted). For every L the window stays inside input cycles t-1 to t+1.
4. The branch filters form ``c1 = (sum h1[j] * s[m + j] + 2048) >>> 12`` and
   ``c2 = (sum h2[j] * s[m + j] + 2048) >>> 12``, both 18-bit signed, with the taps below.
5. Horner evaluation with mu in units of 2^-15:
   ``p = c1 + ((u * c2 + 16384) >>> 15)`` and
   ``y = s[m] + ((u * p + 16384) >>> 15)``, in quarter LSBs. p needs 19 bits and y 20 bits
   (signed) for every L from 4 to 8, and neither is clamped.
6. ``cor = sat((y + 1) >>> 1, 14)``, in half LSBs.

The branch taps are the first derivative (h1) and half the second derivative (h2) at j = 0
of the Lagrange polynomial through the window, scaled by 4096 and rounded, with one tap
adjusted so that each set sums to zero.

.. list-table::
   :header-rows: 1

   * - L
     - j
     - h1
     - h2
   * - 4
     - -1 .. 2
     - -1365, -2048, 4096, -683
     - 2048, -4096, 2048, 0
   * - 5
     - -2 .. 2
     - 341, -2731, 0, 2731, -341
     - -171, 2731, -5120, 2731, -171
   * - 6
     - -2 .. 3
     - 205, -2048, -1366, 4096, -1024, 137
     - -171, 2731, -5120, 2731, -171, 0
   * - 7
     - -3 .. 3
     - -68, 614, -3072, 0, 3072, -614, 68
     - 23, -307, 3072, -5576, 3072, -307, 23
   * - 8
     - -3 .. 4
     - -39, 410, -2458, -1024, 4096, -1229, 273, -29
     - 23, -307, 3072, -5576, 3072, -307, 23, 0

An output cycle with ``cor_valid`` = 1 in which at least one lane saturates in step 6
increments ``SATURATION_COUNT``.

Coefficient swap
~~~~~~~~~~~~~~~~

The interpolator loads a complete coefficient set into shadow registers and marks it ready.
At a chirp start (``adc_chirp`` = 1 in input cycle c), if a shadow set was ready by E(c),
that set becomes active for the samples of cycle c and every later cycle, and the shadow
set is no longer ready. All four lanes change in the same cycle, and no output cycle is
lost. If no set is ready, the current set stays active.

Every window sample keeps the offset and gain of its own input cycle, and the skew u is the
one active for the output's own sample m. Around a swap, the L - 1 outputs whose windows
reach across the chirp boundary therefore mix the two sets exactly in this way.

Table
-----

The table holds 128 temperature bins for each sub-ADC. Bin b covers ``temp_code``
32b to 32b + 31. A table word is 64 bits: confidence in bits 63..48, skew in 47..32, gain in
31..16 and offset in 15..0. After an ``adc_clk`` reset every word is set to the default
(offset 0, gain 0x8000, skew 0, confidence 0). This takes 64 cycles, during which
``STATUS.INIT_BUSY`` is 1 and no table access is served.

Blend
~~~~~

The interpolator takes a code c (12 bits), with b = c[11:5] and f = c[4:0]. For each
sub-ADC and each of the fields offset, gain and skew it forms:

* If b = 127, the value of bin 127.
* Otherwise lo = bin b and hi = bin b + 1. If exactly one of the two has confidence 0, it
  takes the other's fields. The value is ``lo + (((hi - lo) * f + 16) >>> 5)``, computed
  with signed differences (gain is unsigned, so its difference is 17 bits signed).

The result is always between lo and hi, so it needs no clamping.

The interpolator starts on these events:

* a chirp start, with the ``temp_code`` registered at the same edge as ``adc_chirp``;
* the end of table initialization after reset;
* the end of a ``TABLE_WRITE`` packet (after its last word is written).

For the last two events it uses the most recently registered ``temp_code``. The new set is
ready at most 20 cycles after the start event. A start event that arrives while the
interpolator is busy is held and served next; further events in that time are merged with
it. The held run blends at the code of the latest event merged into it, taken when that
event arrived (for a chirp start, the code registered with it). Chirp starts closer than 32 cycles apart are outside this specification.

Fold
~~~~

A fold writes an estimate into bin fb = min(b + c[4], 127), where c is the ``temp_code``
registered with the chirp start of the snapshot. For each sub-ADC, with the applied value a
of each field (the active set saved when the capture started), the residual r from the
estimator and the stored value v and confidence n of bin fb:

1. ``target = a + r``, clamped to the field's range (offset and skew -32768 to 32767, gain
   0 to 65535).
2. ``shift = min(floor(log2(n + 1)), 4)``, so the weight is 1, 1/2, 1/4, 1/8 and never less
   than 1/16.
3. ``diff = target - v``. If shift = 0, ``step = diff``. Otherwise
   ``step = (diff + 2^(shift-1)) >>> shift``, and if that is 0 while diff is not, step is
   +1 or -1 with the sign of diff. A lasting difference therefore always moves the field.
4. The new field is v + step. The new confidence is min(n + 1, 65535).

When the estimate is marked invalid (see below), only the offset is folded, and the gain,
skew and confidence of the bin stay as they are. Such a fold is still written and counts in
``FOLD_COUNT``. ``CONTROL.FOLD_ENABLE`` is read when the estimate ends, and if it is 0
then no fold is made.

Snapshot and estimator
----------------------

Capture
~~~~~~~

At a chirp start in input cycle c, with ``CONTROL.SNAPSHOT_ENABLE`` set and the snapshot
memories free, a capture starts. It records the corrected output of lane k for input cycles
c + 1 to c + 512 as words 0 to 511 of that lane's memory. These are the first 512 output
cycles whose windows hold only samples of the new chirp. The capture also saves the set
that is active for cycle c and the ``temp_code`` registered with that chirp start.

Later chirp starts affect a running capture as follows:

* A chirp start in cycle c2, c < c2 <= c + 513, whose swap changes the active set discards
  the capture (``DISCARD_COUNT`` + 1) and, if ``CONTROL.SNAPSHOT_ENABLE`` is set, starts a
  new one at c2.
* Any other chirp start while the memories are busy (capturing, or held by the estimator)
  increments ``SKIP_COUNT`` and starts nothing.

``CONTROL.SNAPSHOT_ENABLE`` is read only at chirp starts, so clearing it while a capture
runs lets that capture complete.

A completed capture increments ``SNAPSHOT_COUNT`` and starts the estimator. The estimator
frees the memories at most 2,100 cycles after the capture's last write; a chirp start in
the cycle in which they are freed still counts as skipped.

Estimate
~~~~~~~~

Let x_k[i] be word i of lane k as a signed 14-bit value. The estimator reads the four
memories once and then releases them. It computes

* S_k = sum of x_k[i] for i = 0 to 511
* Q_k = sum of x_k[i]^2 for i = 0 to 511
* C_k = sum of x_k[i] * x_{k+1}[i] for i = 0 to 510 (k = 0, 1, 2) and
  C_3 = sum of x_3[i] * x_0[i+1] for i = 0 to 510
* P = floor((Q_0 + Q_1 + Q_2 + Q_3) / 4)
* D_k = C_k - C_{(k+3) mod 4}

The estimate is valid when P >= 131072 and 4 Q_k >= P for every k. A muted or very weak
input therefore leaves gain, skew and confidence alone. With rdiv(a, b) = sign(a) x
floor((\|a\| + floor(b / 2)) / b), the residuals are

* R_off_k = sat((S_k + 32) >>> 6, 16)
* R_gain_k = sat(rdiv(16384 (P - Q_k), P), 16) when valid, else 0
* R_skew_k = sat(-rdiv(8192 D_k, P), 16) when valid, else 0

The residual is measured on corrected samples, so its sign does not depend on the input's
spectrum, and the loop drives the residual to zero for every input that the correlations
see. How much of the mismatch that removes depends on how closely the branch filters follow
the true derivatives at the input's frequencies. No
limit is placed on the correlations, because a tone at a quarter of the sample rate has no
adjacent correlation but still shows skew in D_k.

From the last capture write to the fold write takes 2,228 cycles when the table is idle,
and to the end of the estimate 2,221 cycles when no fold is made. A fold that waits for
another table operation takes that much longer, and the whole never exceeds 3,499 cycles.
The count of the last estimate is kept in ``ESTIMATOR_CYCLES``. The residuals go to ``OFFSET_RESIDUAL``, ``GAIN_RESIDUAL`` and
``SKEW_RESIDUAL``, and the valid flag to ``STATUS.ESTIMATE_VALID``. These registers change
during the last 200 cycles of an estimate, so they are read once ``STATUS.ESTIMATOR_BUSY``
has fallen. ``ESTIMATOR_CYCLES`` counts from the cycle after the capture's last write to
the fold write, both included, or to the end of the estimate when no fold is made. An invalid estimate
increments ``INVALID_COUNT``.

Sequencer link
--------------

Transfers
~~~~~~~~~

A command word is transferred at a rising edge of ``seq_clk`` at which ``seq_cmd_valid``
and ``seq_cmd_ready`` are both 1, and a response word at an edge at which ``seq_rsp_valid``
and ``seq_rsp_ready`` are both 1. While ``seq_rsp_valid`` is 1 and ``seq_rsp_ready`` is 0,
``seq_rsp_data`` holds. Once ``seq_rsp_valid`` is 1 it stays 1 until its word is taken,
unless a reset clears it. The sequencer may drop ``seq_cmd_valid`` before its word is
taken. Both directions cross to ``adc_clk`` through FIFOs of eight words.
Packets are handled one at a time in arrival order, and a packet's response is complete in
the response FIFO before the next packet is handled, so a stalled response also stalls
commands.

Packets
~~~~~~~

A packet is a header word followed by its data words. A header has bit 31 set and every
data word has it clear.

.. list-table:: Header fields
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 1
   * - 30..28
     - operation: 1 ``REG_WRITE``, 2 ``REG_READ``, 3 ``TABLE_WRITE``, 4 ``TABLE_READ``
   * - 27..26
     - sub-ADC k (table operations)
   * - 23..16
     - register address (register operations), or first bin in bits 22..16 (table
       operations)
   * - 15..0
     - write data (``REG_WRITE``), or bin count minus 1 in bits 6..0 (table operations)

Bits 25..24, bit 23 of a table header, bits 15..7 of a table header, bits 27..24 of a
register header and bits 15..0 of a ``REG_READ`` header are ignored.

.. list-table:: Operations
   :header-rows: 1

   * - Operation
     - Data words
     - Response words
   * - ``REG_WRITE``
     - none
     - none
   * - ``REG_READ``
     - none
     - one, the register value
   * - ``TABLE_WRITE``
     - four per bin: offset, gain, skew, confidence in bits 15..0
     - none
   * - ``TABLE_READ``
     - none
     - four per bin, in the same order

Table operations cover bins first to first + count - 1 of sub-ADC k, in ascending order.
Each bin of a ``TABLE_WRITE`` is written as one whole word once its fourth data word has
arrived. Bits 30..16 of a data word are ignored.

.. list-table:: Response word
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 1 on the first word of a response, else 0
   * - 30..28
     - operation of the request (2 or 4)
   * - 27..16
     - index of the word in the response, from 0
   * - 15..0
     - data

Errors
~~~~~~

Each of these increments ``PACKET_ERROR_COUNT`` once and is otherwise dropped:

* a header with operation 0, 5, 6 or 7;
* a table header whose last bin would lie beyond 127 (its data words then count as stray);
* a data word that arrives while no packet is open (a stray word), except while the
  decoder drops words after a reset;
* a header that arrives before the open ``TABLE_WRITE`` has all its data words. The bins
  already completed stay written, the incomplete bin is dropped, no interpolation follows,
  and the new header is then handled normally.

Registers
---------

Registers are 16 bits wide and live in the ``adc_clk`` domain. Writes to read-only
registers and to unused addresses are ignored, and unused addresses read 0. Bits that a
register's row does not name read 0. Counters
saturate at 0xFFFF and are cleared only by an ``adc_clk`` reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x1CA1
     - block identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0003
     - bit 0 ``SNAPSHOT_ENABLE``, bit 1 ``FOLD_ENABLE``
   * - 0x02
     - ``STATUS``
     - RO, W1C
     - 0x0003
     - bit 0 ``ADC_RESET`` (set by an ``adc_clk`` reset, cleared by writing 1), bit 1
       ``INIT_BUSY``, bit 2 ``SHADOW_READY``, bit 3 ``CAPTURE_BUSY``, bit 4
       ``ESTIMATOR_BUSY``, bit 5 ``ESTIMATE_VALID``
   * - 0x03
     - ``TEMP_CODE``
     - RO
     - 0
     - last registered ``temp_code``
   * - 0x04
     - ``SNAPSHOT_COUNT``
     - RO
     - 0
     - completed captures
   * - 0x05
     - ``SKIP_COUNT``
     - RO
     - 0
     - chirp starts that found the memories busy
   * - 0x06
     - ``DISCARD_COUNT``
     - RO
     - 0
     - captures discarded by a swap that changed the set
   * - 0x07
     - ``FOLD_COUNT``
     - RO
     - 0
     - folds written
   * - 0x08
     - ``INVALID_COUNT``
     - RO
     - 0
     - estimates marked invalid
   * - 0x09
     - ``PACKET_ERROR_COUNT``
     - RO
     - 0
     - packet errors
   * - 0x0A
     - ``SATURATION_COUNT``
     - RO
     - 0
     - output cycles with a saturated lane
   * - 0x0B
     - ``ESTIMATOR_CYCLES``
     - RO
     - 0
     - cycles of the last estimate, from the last capture write to its fold write, or to
       the end of the estimate when no fold is made
   * - 0x10 + k
     - ``OFFSET_RESIDUAL[k]``
     - RO
     - 0
     - R_off_k of the last estimate
   * - 0x14 + k
     - ``GAIN_RESIDUAL[k]``
     - RO
     - 0
     - R_gain_k of the last estimate
   * - 0x18 + k
     - ``SKEW_RESIDUAL[k]``
     - RO
     - 0
     - R_skew_k of the last estimate
   * - 0x20 + k
     - ``ACTIVE_OFFSET[k]``
     - RO
     - 0
     - active offset of sub-ADC k
   * - 0x24 + k
     - ``ACTIVE_GAIN[k]``
     - RO
     - 0x8000
     - active gain of sub-ADC k
   * - 0x28 + k
     - ``ACTIVE_SKEW[k]``
     - RO
     - 0
     - active skew of sub-ADC k

``STATUS`` reads 0x0003 just after reset because ``ADC_RESET`` is set and initialization
is running.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - fold, interpolator read, ``TABLE_WRITE`` and ``TABLE_READ`` on one table word
     - Each is atomic: a fold holds the four memories of its parity from its read to its
       write. Operations are served one at a time; the order is free, and the result is
       that of one serial order. A read served after a fold returns the folded word; a
       write served after a fold replaces it.
   * - table access during initialization
     - waits until initialization ends
   * - ``REG_WRITE`` to ``CONTROL`` at a chirp start
     - the order is free; ``CONTROL`` never changes the coefficients
   * - ``REG_WRITE`` of 1 to ``STATUS.ADC_RESET`` in the cycle of an ``adc_clk`` reset
     - the reset wins and the bit is 1
   * - chirp start while the estimator holds the memories
     - ``SKIP_COUNT`` + 1, no capture; the interpolator runs as usual
   * - chirp start while a capture runs
     - see Capture
   * - chirp start or ``TABLE_WRITE`` end while the interpolator is busy
     - held and served next; the set taken at a chirp start is the last one completed
       before it
   * - ``temp_code`` change
     - takes effect at the next interpolator start

Resets
------

Each domain has its own active-low reset. A reset is asserted asynchronously and released
through a two-stage synchronizer in its own domain, so the ``adc_clk`` domain registers its
first input cycle at the third ``adc_clk`` edge after ``adc_rst_n`` rises. The minimum
reset length is 16 ``seq_clk`` periods (200 ns) with both clocks running, which covers both
domains' synchronizers. Either reset may be asserted alone, and both may be asserted in any
order or overlap.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``adc_rst_n`` falls
     - At once: ``cor_valid``, ``cor_chirp`` and ``cor_sample`` go to 0, and every
       register, counter, coefficient, capture and estimate of the ``adc_clk`` domain
       returns to its reset value. Within 3 ns ``seq_cmd_ready`` and ``seq_rsp_valid``
       go to 0 (see below). Command words in the FIFO, command words taken before the
       port closes and any open packet are lost.
   * - ``adc_rst_n`` rises
     - The table is initialized (64 cycles), then the interpolator runs once, so the first
       chirp start takes a set blended from the table. ``STATUS.ADC_RESET`` reads 1.
   * - ``seq_rst_n`` falls
     - At once: ``seq_cmd_ready``, ``seq_rsp_valid`` and ``seq_rsp_data`` go to 0. Within
       three ``adc_clk`` edges the ``adc_clk`` side of the link (FIFO pointers, packet
       decoder, response path) is cleared synchronously. A table access already issued
       completes, an incomplete ``TABLE_WRITE`` bin is dropped and a response in progress
       is cancelled. The registers, table, lanes, snapshot and estimator are not affected.
   * - both resets released
     - ``seq_cmd_ready`` rises within 8 ``seq_clk`` cycles after the later release, and a
       command word taken at the first edge that it is 1 is handled normally.

The running domain sees only synchronous changes: the other domain's reset reaches it
through a synchronizer and acts as a synchronous clear. The two handshake outputs of the
sequencer port are the exception, since ``adc_rst_n`` clears them at once (below). While
either domain behind a port is in reset the port takes nothing: ``seq_cmd_ready``,
``seq_rsp_valid`` and ``cor_valid`` are 0.

On the sequencer port, ``adc_rst_n`` acts as promptly as ``seq_rst_n``. A reset
synchronizer of its own in the ``seq_clk`` domain takes ``adc_rst_n``. Its fall clears
``seq_cmd_ready`` and ``seq_rsp_valid`` asynchronously, and the pins are 0 within 3 ns at
the slow corner with a 10 fF load. Its release follows two ``seq_clk`` edges after
``adc_rst_n`` rises. The rest of the ``seq_clk`` domain learns of the reset through the
link's synchronizer and clears its side of the link within four ``seq_clk`` edges. Until
then ``seq_rsp_data`` can still change at ``seq_clk`` edges, and it carries nothing while
``seq_rsp_valid`` is 0.

Let edge 1 be the first rising ``seq_clk`` edge that comes at least 3 ns after
``adc_rst_n`` falls, plus the sequencer's own setup time. From edge 1 on, while
``adc_rst_n`` is low, ``seq_cmd_ready`` and ``seq_rsp_valid`` are 0, and they stay 0 until
``seq_cmd_ready`` rises after the release as the table above gives. The edge before edge 1
is the racing edge, at which the sequencer can see either value of ``seq_cmd_ready`` and
``seq_rsp_valid``. A command word taken at the racing edge is dropped: it writes no
register, starts no table access, returns no response and is not counted in
``PACKET_ERROR_COUNT``. A response word taken at the racing edge is a correct, complete
word, since ``seq_rsp_data`` changes only at ``seq_clk`` edges. The fall is asynchronous to ``seq_clk``, as it is for ``seq_rst_n``, so a sequencer
that transfers while ``adc_rst_n`` falls must allow for a metastable handshake register at
the racing edge, or hold its transfers around the fall.

The port closes this way from release 1.3 on. Releases 1.0 to 1.2 close it late. There a
transfer can still complete on either channel at the four ``seq_clk`` edges after the fall,
and a command word taken at those edges is dropped as above (integration notes, section
Resets).

After either reset the packet decoder drops words until it sees a
header, without counting them in ``PACKET_ERROR_COUNT``, so a packet cut by a reset is lost
as a whole. Packets and ``TABLE_WRITE`` bins that were complete before the clear took effect
are carried out, and no ``preload_done`` interpolation follows a cut ``TABLE_WRITE``. A
``TABLE_WRITE`` counts as cut unless the write of its last bin completed in a cycle before
the clear took effect. A last bin whose write completes in the clear's own cycle is written,
but no interpolation follows it.

Scan test
---------

With ``test_mode`` = 1 the reset synchronizers are bypassed and each reset pin drives its
domain's flops directly, and the first input cycle is registered at the first ``adc_clk``
edge after ``adc_rst_n`` rises. ``adc_rst_n`` also clears ``seq_cmd_ready`` and ``seq_rsp_valid``,
which sit on chain 8, as it does in function. With ``scan_en`` = 1 every SRAM is disabled, so shifting never
changes the memories. Chains 0 to 7 are clocked by ``adc_clk`` and chain 8 by ``seq_clk``.
Until the chains are stitched in the layout, ``scan_out`` is 0.
