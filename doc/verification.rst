Pearlfish-ICAL verification
===========================

Reference model
---------------

The reference model (``model/ical_model.py``) implements the arithmetic of the interface
specification bit for bit, in Python integers and NumPy int64 arrays with floor shifts. It
runs at cycle level where timing decides the result and at transaction level elsewhere.

At cycle level the model keeps the active coefficient set of every input cycle, so that
each window sample is corrected with the offset and gain of its own cycle and the skew of
the output's own cycle. A chirp start swaps in the shadow set, decides whether a capture
starts, is discarded or is skipped, and starts the interpolator on the table as it stands
then. The sequencer link, the table arbitration and the estimator's internal schedule are
modelled at transaction level: setup packets are applied in order before the stream, and
a fold is applied as one atomic update of the four words of its bin.

The estimator's run time is bounded by the specification but not fixed, so the model
uses these bounds, counted from the chirp start c of a capture:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - c + 513
     - last chirp start that can discard the capture
   * - c + 525
     - last capture write, the output of input cycle c + 512
   * - c + 1024
     - the snapshot memories are still held by the estimator
   * - c + 2626
     - the memories are free, since they are released at most 2,100 cycles after the last
       write and a chirp start in the cycle of the release still counts as skipped
   * - c + 4100
     - the fold is written

The specification bounds the release only from above. The model takes the memories as
held up to c + 1024 because the estimator must first read the 512 words of each memory
after the last write. A chirp start between c + 1024 and c + 2626 could find the memories
either busy or free, and with folds enabled one between c + 2626 and c + 4100 could read
the bin before or after its fold. The model raises an error on such a stream instead of
choosing, and also on a capture or estimate that runs past the end of the idle time. With
folds disabled a chirp start from c + 2626 on starts a new capture while the estimate
ends. The estimate's own length is fixed (2,221 cycles, and 2,228 with a fold on
an idle table), so ``ESTIMATOR_CYCLES`` is compared exactly in every case.

Model checks
------------

``python3 model/check_model.py`` runs the checks below, prints ``MODEL PASS`` and exits 0
only when all pass. ``--perturb window``, ``--perturb fold-floor``, ``--perturb fold-bin``
and ``--perturb release`` each break one rule of the model, and each makes the run print
``MODEL FAIL`` and exit 1. The last one moves the release to c + 4100.

.. list-table::
   :header-rows: 1

   * - Check
     - Content
     - Result
   * - window
     - B and A for ``BRANCH_TAPS`` 4 to 8, windows inside cycles n-1 to n+1, taps summing
       to zero and equal to the rounded Lagrange derivatives with at most one tap moved by 1
     - pass
   * - Farrow accuracy
     - sine at 0.01 of the aggregate rate, 1800 LSB, mu from -0.5 to 0.5 in steps of 1/8,
       at every L
     - largest error 1.6 to 2.1 half LSB, bound 3.5 to 4.0
   * - swap boundary (R1, R2)
     - 200 cycles of random full-scale input with three swaps, compared with a
       one-output-at-a-time reference at every L
     - pass
   * - fold weight floor (R20)
     - 1,000 folds at one bin, then steady differences from 1 to 20 codes
     - every fold moves each field by at least one code, never past the target
   * - temperature ends (R7)
     - fold bin and blend at codes 0, 15, 16, 4063, 4064, 4079, 4080 and 4095, and four
       folds through the block at 4063 to 4095
     - bins 0, 0, 1 and 127 for the rest, bin 0 untouched
   * - muted input (R22)
     - three constant sub-ADCs and one toggling by one LSB, calibrated bin
     - two invalid estimates, gain, skew and confidence unchanged
   * - capture release (R13)
     - folds disabled, chirps at c, c + 2626, c + 3000 and c + 5252, and at c, c + 300 and
       c + 1024; chirps at c + 1025 and c + 2625, and at c + 2626 with folds enabled
     - captured, captured, skipped, captured; captured, skipped, skipped; the last three
       raise the timing error
   * - preloaded correction (R9)
     - tone at 0.137 of the aggregate rate with injected mismatch
     - images from -36.2 to -71.5 dBc
   * - closed loop
     - both inputs of the design review's R3, 600 folds
     - see below

The Farrow bound for a sine of amplitude a (in LSB) at angular frequency w per aggregate
sample is, in half LSB,
2a (\|mu w\|^3 / 6 + \|mu\| e1 + mu^2 e2) + (1 + \|mu\| S1 + mu^2 S2) + (\|mu\| (1 + \|mu\| / 2) + 0.5) / 2 + 0.5.
The first term is the remainder of the second-order expansion, with e1 and e2 the
distance of the branch filters' responses (h1 and h2 over 4096) from jw and -w^2 / 2.
The second is the input's rounding of half an LSB passed through the filter, with S1 and
S2 the sums of the absolute taps over 4096. The last terms are the roundings of c1, c2,
the two Horner products and the output. Each term is a worst case, so the bound holds for
every sample, and at 0.01 of the rate it is dominated by rounding.

Closed loop
~~~~~~~~~~~

The sub-ADC model samples a continuous input at the instant 4t + k + skew[k], applies its
gain and offset error, adds triangular dither of up to 1 LSB and rounds to 12 bits. The
injected mismatch is an offset of 4, -2, -5.5 and 1.5 LSB, a gain error of -2.5, 1.5, 3
and -2 %, and a skew of -0.030, 0.040, 0.015 and -0.025 aggregate intervals. The table
starts at default, chirps are 4,200 cycles apart at one temperature code, and every
snapshot is folded.

The tones are placed on whole periods of the 2,048 samples of a snapshot: 517/2048 for the
one tone and 103/2048 and 915/2048 for the two tones, with equal powers. A tone at exactly
0.25 of the rate is the same in every snapshot of a sub-ADC and cannot be told from an
offset, and tones at exactly 0.05 and 0.45 are each other's interleaving image and cannot
be told from an even and odd mismatch, so neither exact input is used.

.. list-table::
   :header-rows: 1

   * - Input
     - First snapshot, largest residual (offset, gain, skew)
     - Residuals within 4, 8 and 64 from fold
     - Images, first and last snapshot
   * - one tone at 0.2524
     - 88, 989, 1258
     - 27
     - -25.8 dBc, -67.2 dBc
   * - two tones at 0.0503 and 0.4468
     - 88, 988, 335
     - 481
     - -24.1 dBc, -24.8 dBc

Both loops converge, and the residuals stay within the stated bounds to fold 600. The
two-tone loop is slower because its skew residual is about four times smaller for the
same skew, and it settles on skews that zero the estimator's correlation difference
without lowering the images. At 0.45 of the aggregate rate the branch filters of L = 6
give an effective delay of only 0.24 mu and an amplitude change of about -0.99 mu, so the
upper tone lies outside the band that a second-order Farrow can correct.

Test cases
----------

``python3 model/gen_cases.py`` writes every case into ``tests/cases/<case>/`` and prints
its length and content. A case name limits the run to that case. The files are generated,
and each begins with a comment line that says so.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Content
   * - ``setup.hex``
     - any
     - 32-bit command words sent after reset and table initialization, before the stream
   * - ``length.hex``
     - 1
     - number N of stimulus cycles
   * - ``stimulus.hex``
     - N
     - {3'b0, ``adc_chirp``, ``temp_code``, ``adc_sample``} of input cycles 0 to N-1
   * - ``expected.hex``
     - N
     - {7'b0, ``cor_chirp``, ``cor_sample``} for the same input cycles
   * - ``registers.hex``
     - 48
     - registers 0x00 to 0x2F after the stream and 4,000 idle cycles
   * - ``mask.hex``
     - 48
     - register bits to compare
   * - ``table.hex``
     - 512
     - table word of sub-ADC k and bin b at line 128k + b after the same idle time

The testbench sends the setup words, then a ``REG_READ`` of ``ID``, waits for its
response and 40 more cycles, and then starts the stream. Before cycle 0 it drives zero
samples, no chirp and the ``temp_code`` of cycle 0, and after cycle N-1 zero samples, no
chirp and the last ``temp_code``. The set active before the first chirp of a stream is
the default set, and the first chirp takes the set blended at the end of the last
``TABLE_WRITE`` or of initialization. Every case has its first chirp within 10 cycles of
cycle 0.

The ``release`` case places the second chirp at the first cycle at which the memories must
be free, and the third inside the capture that it starts. A release moved later, to the end
of the estimate or to c + 4,100, turns these into two skips, and the fourth chirp then
finds a capture 2,252 cycles old or starts the second capture instead of the third, so
``SNAPSHOT_COUNT`` and ``SKIP_COUNT`` read 2 and 2. Both later releases were tried on a
copy of the RTL, and the case failed on each while ``skip`` still passed. The discards in
``skip`` show only that a set-changing swap restarts a capture, and R21 itself (the fold's
base value after a swap) is covered by ``refold``.

.. list-table::
   :header-rows: 1

   * - Case
     - Cycles
     - Content
     - Covers
   * - ``swap``
     - 790
     - two preloaded sets that differ in every field, 12 chirps 64 cycles apart with 9
       set changes, ``temp_code`` changes between and at chirps, snapshots disabled, a
       full-scale pattern that saturates lane 1 in 12 cycles
     - R1, R2, ``SATURATION_COUNT``
   * - ``mismatch``
     - 1,500
     - full-scale tone through the sub-ADC model with injected mismatch, corrected by a
       preloaded set, snapshots disabled
     - R9
   * - ``workload``
     - 17,510
     - full-scale two tones at full rate, chirps 4,200 cycles apart, a capture, estimate
       and fold at each of 5 chirps from a near-calibrated bin, no saturation
     - R10, peak workload
   * - ``converge``
     - 21,710
     - one tone with a large injected mismatch, table starting at default, 6 folds
     - R3
   * - ``muted``
     - 4,910
     - three constant sub-ADCs and one toggling by one LSB on a calibrated bin, 2
       estimates
     - R22, ``INVALID_COUNT``
   * - ``threshold``
     - 4,910
     - square waves of 8 LSB whose mean power is exactly at the validity limit of 131,072,
       and one below it in the first snapshot
     - R22, ``INVALID_COUNT``
   * - ``skip``
     - 10,000
     - chirps 300 to 1,000 cycles after a capture start (skipped) and over 4,100 cycles
       (captured), set-changing swaps 400 and 513 cycles into a capture (discarded and
       restarted), one 514 cycles in (skipped), folds disabled
     - R13 (skip), ``SNAPSHOT_COUNT`` 3, ``SKIP_COUNT`` 4, ``DISCARD_COUNT`` 2
   * - ``release``
     - 5,962
     - chirps at c, c + 2,626, c + 3,000 and c + 5,252, all at one code, folds disabled
     - R13 (capture release), ``SNAPSHOT_COUNT`` 3, ``SKIP_COUNT`` 1
   * - ``refold``
     - 9,100
     - a set-changing swap 700 cycles into the estimate of a capture, folds enabled
     - R21, the fold uses the set saved at the capture's start
   * - ``temperature``
     - 34,310
     - chirps at codes 0, 15, 16, 4063, 4064, 4079, 4080, 4095 and 2068, each folding and
       blending, on bins preloaded with one empty neighbour, two empty bins and full bins
     - R7

Not covered
-----------

The cases run at ``BRANCH_TAPS`` = 6 only, and the other lengths are checked in the model
alone. No case places a chirp between 1,024 and 2,626 cycles after a capture start, where
the outcome depends on the estimator's schedule, or between 2,626 and 4,100 cycles with
folds enabled. No case lets a fold meet an interpolator read, a ``TABLE_WRITE`` or
a ``TABLE_READ`` on the same word, and none writes ``CONTROL`` during the stream. Packet
errors, table readback, ``STATUS`` writes, the resets and the scan mode are outside the
generated cases. The two-tone input of R3 converges in its residuals but not in its
images, as described above.

Testbench
---------

The top-level testbench (``ical_tb`` in ``tb/ical_tb.sv``, with the arithmetic in
``tb/ical_tb_pkg.sv``) treats ``ical_top`` as a black box at its ports. It drives every
input at the falling edge of its clock and samples ``cor_*`` at the falling edge of
``adc_clk``, where the value is the one that the downstream register takes at the next
rising edge. The ``seq_cmd`` and ``seq_rsp`` handshakes are decided at the rising edge of
``seq_clk`` from the values sampled half a cycle before, and a reset pin never changes
within 0.3 ns of an edge of either clock. ``adc_clk`` runs at the period given by
``+period_ns`` and ``seq_clk`` at 12.5 ns, at a phase drawn from the seed.

Before the first reset both reset pins are held high for 60 ns, so that every internal
reset net sees a falling edge. The simulator applies an asynchronous reset only on that
edge, and flops on gated clocks otherwise keep their initial values.

The testbench keeps its own reference of everything that its tests can predict:

* the lane arithmetic of the interface specification at ``BRANCH_TAPS`` = 6, with the
  coefficient set of every input cycle, so that outputs around a swap mix the two sets as
  specified, and the saturation count;
* ``cor_valid``, which must be 1 exactly for input cycles t with t - 1 at or after the
  third ``adc_clk`` edge after ``adc_rst_n`` rises, and 0 with ``cor_sample`` and
  ``cor_chirp`` at 0 otherwise;
* a copy of the table, the blend of the interpolator and the fold of one bin;
* the value and access of every register address from 0x00 to 0xFF, including W1C of
  ``STATUS.ADC_RESET``, ignored writes and ``PACKET_ERROR_COUNT``.

The model's cases are compared bit for bit with their own files instead. A test that
cannot read a case file, finds a file shorter or longer than ``length.hex`` says, or times
out waiting for a response fails. A watchdog ends every run whose test overruns its time
budget.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Checks
   * - ``+test=workload``
     - the ``workload`` case, the sustained run that gives the activity for power
   * - ``+test=swap+mismatch+muted+threshold``
     - four cases of the model (R1, R2, R9, R22)
   * - ``+test=skip+temperature+converge+refold+release``
     - five cases of the model (R3, R7, R13, R21)
   * - ``+test=link +seed=1``
     - reset value of every address, writes of 0x0000 and 0xFFFF to every address,
       ``CONTROL`` values, every packet error, a header inside a ``TABLE_WRITE``, ignored
       header and data bits, the whole table written in packets of random length and read
       back with ``seq_rsp_ready`` always high, random and with stalls of 20 to 200
       cycles, single-word responses taken once, the response FIFO and then the command
       FIFO filled with ``seq_rsp_ready`` low and both drained (R4)
   * - ``+test=readback +seed=2``
     - back-to-back readbacks of the whole table under each ready pattern and with gaps
       between command words, and ``PACKET_ERROR_COUNT`` saturating at 0xFFFF after 65,540
       stray words
   * - ``+test=resets +seed=3`` and ``+seed=9``
     - each reset alone during a readback and the stream, each reset after every word of a
       three-bin ``TABLE_WRITE`` (whose remaining words are still sent) and of a three-bin
       ``TABLE_READ``, both resets at 200 ns together and overlapping in either order, the
       first chirp after an ``adc_clk`` reset and ``STATUS.ADC_RESET`` (R5, R12)
   * - ``+test=crossing+port +seed=4``
     - each reset alone, asserted every 3.1 ns from the transfer of a ``REG_WRITE``, a
       one-bin ``TABLE_WRITE`` and a ``REG_READ`` to 40 ns past the round trip of a
       ``REG_READ``, so that every ``adc_clk`` and ``seq_clk`` cycle of the crossing is hit
       (R5, R19); then ``adc_rst_n`` asserted 0.4 to 12.6 ns after each word of a stream of
       command packets and after each of response words 2 to 12 of a ``TABLE_READ``
       (R25), and ``seq_rst_n`` asserted 0.5 to 76 ns after the last word of a one-bin
       ``TABLE_WRITE`` with ``temp_code`` moved since the last blend
   * - ``+test=random +seed=5`` and ``+seed=6``
     - six rounds of random clock phase, input, chirps, ``CONTROL`` and link traffic, each
       ended by both resets at 200 ns in a random order and overlap
   * - ``+test=fold +seed=7``
     - one fold timed by polling ``FOLD_COUNT``, then a ``TABLE_READ`` of sub-ADC 0 and a
       ``TABLE_WRITE`` of sub-ADC 1 on the folded bin, sent in every cycle of a window
       that spans the fold (R6)
   * - ``+test=preload +seed=8``
     - three preloads of the whole table, each followed by a chirp that must take the
       preloaded set, chirps at the codes of R7, a bin with zero confidence beside a full
       one, chirps 97 cycles apart over random input and codes (R1, R2, R12), and a chirp
       swept over 8 to 48 ``adc_clk`` cycles after the last word of a two-bin
       ``TABLE_WRITE``, which must take the set completed before it or the new one, never
       the active set of the chirp before, and must reach both

Every test after a reset checks that ``seq_cmd_ready`` rises within 8 ``seq_clk`` cycles of
the later release and that the command word waiting then is taken at that edge and handled
normally. After every reset ``PACKET_ERROR_COUNT`` must read exactly its old value after
``seq_rst_n`` and 0 after ``adc_rst_n``. The reset tests send data words after the
release, the rest of the cut packet and two stray words, so that a decoder which does not
drop words until a header would count them.

The sequencer port is checked at every rising edge of ``seq_clk`` in every run, as the
section "Testbench of releases 1.3 and 1.4" gives. The port sweep offers command words
through the whole reset. Its stream repeats a ``REG_WRITE`` of 0 to ``CONTROL``, a
``REG_WRITE`` of 1 to ``STATUS`` (which would clear ``ADC_RESET``), a one-bin
``TABLE_WRITE`` of bin 5 of sub-ADC 0, a ``REG_READ`` of ``ID`` and a stray data word, so
that every word taken after the fall would show after the reset as a changed register,
table word or error count, or as a response. The first word after the release reads
``CONTROL``, and every register of 0x00 to 0x2F and the written bins are compared after
it. Response words taken after the fall must be the next words of the response in
progress.

The cut ``TABLE_WRITE`` of the port test follows a chirp at code 644, which blends bins 20
and 21, with ``temp_code`` then moved to 2900 (bins 90 and 91) and the written bin 50
outside both. The next chirp must take the set of code 644 when the bin kept its old word.
When the bin holds the new word, the set of code 2900 is also accepted. The
specification gives no blend when the write completes in the clear's own cycle, but it
places the clear only within three ``adc_clk`` edges, so the ports cannot tell that cycle
from the next. The sweep fails unless it reaches both a kept and a written bin.

Each of these checks was seen to fail, with release 1.2's testbench, on a copy of the RTL
with one fault put in: the decoder's hunting flag held at 0 (the exact
``PACKET_ERROR_COUNT`` after a reset), the ``seq_clk`` side told of an ``adc_clk`` reset
two cycles late (``seq_rsp_valid`` at edge 5), ``seq_cmd_ready`` gated by the ``adc_rst_n``
pin (a change between edges), and a ``preload_done`` raised when a clear cuts a
``TABLE_WRITE`` (a blend after a bin that was not written). After a reset cut a packet,
each bin of a ``TABLE_WRITE`` must hold its old word or, for a bin whose four data words
all crossed before the reset, its new word, and the written bins must be a leading run. No
response word may arrive after the reset ends, and the words received before it must be a
leading part of the response. The fold test accepts for the read either the word before the
fold or the folded word, and for the write either the written word or the fold applied to
it. It fails unless both orders are seen for the read and for the write, and it checks
every folded word against the fold of the interface specification, from the residual
registers and the active set.

Testbench of releases 1.3 and 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 applied its testbench change as a patch to a copy of ``tb/``, together with the
patch of the RTL. Release 1.4 carries both in its sources, so ``tb/`` is that testbench and
is held locked, and ``tests/cases/`` are unchanged. The change checks the port as the
specification's section Resets asks, in ``ical_tb.sv`` and ``ical_tb_resets.svh``, and
keeps every other check and the twelve runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
     - Releases 1.3 and 1.4
   * - handshake outputs between ``seq_clk`` edges
     - change only at once when ``seq_rst_n`` falls
     - also fall within 3 ns after ``adc_rst_n`` falls; any rise between edges fails
   * - sampling of the handshake pins
     - at the falling edge of ``seq_clk``
     - also at every change of ``seq_cmd_ready`` or ``seq_rsp_valid`` while ``seq_clk``
       is low, with ``seq_rsp_data``, so the values just before each rising edge count
   * - port while ``adc_rst_n`` is low
     - 0 from the fifth edge, words at edges 1 to 4 counted
     - 0 within 3 ns of the fall, and at edge 1 (the first rising edge 3 ns or more after
       the fall) and every later edge; ``seq_rsp_valid`` stays 0 after the release until
       ``seq_cmd_ready`` rises
   * - response words after ``adc_rst_n`` in the readback sweeps
     - up to four more words
     - none, or one when the fall comes less than 3 ns before the next edge; each the next
       word of the response
   * - ``seq_rsp_data``
     - not checked at the fall
     - not changed by the fall itself
   * - port sweep
     - falls every 3.1 ns
     - counts the falls 3 ns or more and under 3 ns before an edge, and fails unless both
       occur and a command word is taken at the racing edge with another offered at edge 1
   * - scan test mode
     - ``test_mode`` held at 0
     - the port test ends with a pass at ``test_mode`` = 1, in which ``adc_rst_n`` clears
       the handshake registers without their synchronizer; the ``adc_clk`` output checks
       rest in that pass, since that domain also leaves reset without its synchronizer

On release 1.2's RTL with its own testbench, the run of ``+test=crossing+port +seed=4``
took 89 command words and 60 response words at edges 1 to 3 and none at edge 4. On that
RTL the present testbench fails 5 of its 12 runs (``resets`` twice, ``crossing+port`` and
``random`` twice), and on release 1.3's patched RTL it passes all of them (the run record
"Release 1.3" gives the lines). The fault ``seq_cmd_ready`` gated by the ``adc_rst_n``
pin, listed above, is the wanted behaviour from release 1.3 on, and a change between edges
at any other time still fails. A mutant in the new logic that drove ``u_adc_seq_reset``'s
bypass with its pin held at 1 survived until the scan-mode pass was added.

Sign-off's function checks (lock, design, bench, coverage and mutants) were run on release
1.4's ``rtl/`` and ``tb/``. The bench passed 16 of 16 items, and the section "Coverage and
mutants" gives the other figures. Because the testbench is locked, a mutant that survives
is listed there with its reason and is not met by a new test.

The testbench has known gaps. In zero-delay simulation the clear acts at once, so the
racing edge never takes a word after the fall, only before it, and the sequencer's setup
time is taken as 0. The release of the port's synchronizer cannot be seen at the pins,
since ``seq_cmd_ready`` also waits for the link, so a mutant that only releases it earlier
would survive. Reset changes stay 0.3 ns or more from clock edges, as before. The 3 ns
itself rests on the closing check's timing of the clear arcs on each final layout (section
"Closing" below). No simulation with delays was run for it.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured at the ports
     - Value
   * - ``samples_per_cycle``
     - four times the valid output cycles over the input cycles of the ``workload`` case
     - 4.000
   * - ``latency_cycles``
     - a single sample of 500 on sub-ADC 0 with the default set, from the edge that
       registers it to the edge after the one that drives 1000 on lane 0
     - 13
   * - ``estimator_cycles``
     - ``ESTIMATOR_CYCLES``, which the fold test also bounds from the output of the last
       captured cycle to the change of ``FOLD_COUNT`` seen by polling
     - 2,228 (polled between 2,214 and 2,244)

The twelve runs take about 12 s of processor time together, and none more than 2.2 s
(``+test=resets +seed=9``). The sign-off bench check takes about 25 s with the build.

Not covered by the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Apart from the port test's pass at ``test_mode`` = 1, the scan mode (``test_mode`` and
``scan_en``) is held at 0, and ``scan_out`` is not checked. A run that raised ``scan_en``
over a ``TABLE_WRITE`` or a capture could not pass on the netlists, where every flop then
shifts, and an ``adc_clk`` reset afterwards would initialize the table that it reads back.
The scan flush simulation of the routed netlist shows instead that no SRAM is enabled
during shift. A ``REG_WRITE`` of ``CONTROL`` or of ``STATUS`` at a chirp start or in the
cycle of an ``adc_clk`` reset is not aimed at. Bits 15 to 2 of ``CONTROL`` are compared
only after a write that leaves them at 0.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage over all bench runs and draws
mutants from the RTL. Release 1.0's figures come from the release run of commit ef89dd8
(the run record "Release 1.0"), with the bench of that release and signoff 1.6d. Its
coverage figures equal those of the commit that fixed the estimate's length, before the
``release`` case and the port test were added, and a mutants run on commit 7a377b1, before
these bench changes, gave the same figures and survivors. The present figures come from
sign-off's function checks (lock, design, bench, coverage, mutants) on the ``rtl/`` and the
locked ``tb/`` of commit 33141a0, whose RTL change redrew some mutants.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Commit 33141a0
     - Bar
   * - lines
     - 98.5% (996 of 1011)
     - 98.335% (1,004 of 1,021)
     - 90%
   * - branches
     - 97.2% (422 of 434)
     - 97.065% (430 of 443)
     - 90%
   * - mutants, all modules
     - 28 of 30 caught
     - 28 of 30 caught, 1 other proved equivalent, 2 set aside
     - 26
   * - mutants, control logic
     - 19 of 20 caught
     - 18 of 20 caught, 1 set aside
     - 14

In release 1.0 the lines not reached were the saturation of the gain, skew and offset
residuals, a gain fold target above 65535, the decoder's wait for an issued table access
when a ``seq_clk`` reset arrives, and the reset synchronizers' test-mode bypass.

The ``~scan_en`` mutants of the SRAM wrappers (``u_snapshot.u_sram_2`` and
``u_table.u_slice_2.u_even``) and a stuck ``write`` in a 64x64 wrapper's enable were set
aside in release 1.0 by the sign-off command as scan-mode or idle-pin changes and redrawn.
The property that the first two would break, that no SRAM is enabled during shift, is held
by the scan flush simulation of the routed netlist.

Four mutants survive on the present RTL: the three that survived on releases 1.3 to 1.5,
and mutant 110, which the RTL change of commit 33141a0 brought into the draw:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Location
     - Change
   * - 28
     - ``rtl/ical_estimator.sv:159``
     - ``u_estimator.operand_first`` never reset
   * - 30
     - ``rtl/ical_packet.sv:110``
     - ``u_link.u_seq_running_sync.stage2_q`` stuck at 1 in ``if (link_clear)``, in the
       logic of ``u_packet.preload_done``
   * - 93 (control)
     - ``rtl/ical_table.sv:80``
     - ``state == FOLD_STORE`` stuck at 0, in the logic of ``u_table.free``
   * - 110 (control)
     - ``rtl/ical_estimator.sv:464``
     - ``u_estimator.lane_write`` stuck at 1 in ``lane_write & (lane == 2'd3)``, in the
       logic of ``u_estimator.u_lane_gate_3.enable``

* Mutant 28. The flop is clocked only in the estimator's loop, and the next loop
  overwrites it before the first word while every accumulator that it could clear is
  still at its reset value of 0, so no port shows the lost reset.
* Mutant 30 holds ``link_clear`` inactive where it suppresses ``preload_done``. It differs
  only when the clear takes effect in the cycle in which the last bin's write completes,
  where it blends and the RTL does not. The specification gives no blend there, but it
  places the clear only within three ``adc_clk`` edges, so the port test's sweep of
  ``seq_rst_n`` over a one-bin ``TABLE_WRITE`` cannot tell that cycle from the next. It
  accepts both outcomes for a written bin and checks only that a bin left unwritten
  starts no blend. This mutant stays a listed miss.
* Mutant 93. A request that waits for a fold is granted one cycle later, and no response
  latency or blend time is specified closely enough for a port to show it.
* Mutant 110. Lane 3's result registers load in every cycle in which lane 3 is worked,
  not only at the end of its second field, and the last load is the right one. The
  intermediate values show only while lane 3 is worked, in the last 200 cycles of an
  estimate, when the specification lets these registers change and has them read after
  ``STATUS.ESTIMATOR_BUSY`` falls. This is found by reading the RTL, not by a run; the
  mutant stays a listed miss, since the testbench is locked.

Sign-off side checks
--------------------

The sign-off run does not trace scan chains, simulate resets, judge current density or time
clear arcs, and it reports the clock tree and the reset distribution only as a few
figures. Seven short checks cover these targets on the final layout. Each one exits non-zero on a miss and also when an
input, a report line or a tool run is missing or cannot be read. Runs go to
``build/checks/``.

.. list-table::
   :header-rows: 1

   * - Check
     - Measures
     - Fails when
   * - ``scripts/check_clock_tree.sh``
     - insertion delay, skew and slew of each clock, at the slow (1.08 V, 125 C, max RC)
       and fast (1.32 V, -40 C, min RC) corners, in the functional and shift modes
     - insertion above 3.0 ns, skew above 0.6 ns, a slew above its limit, a parasitic node
       not read or a clock pin not fully annotated
   * - ``scripts/check_grid_current.py``
     - current density of every wire and via of ``VDD`` and ``VSS`` at 1.25 times the
       peak-workload power, and the current through each TopMetal1 tap
     - a conductor above 70% of the technology LEF's DC limit, a segment that is not in the
       DEF, or a rail without five taps
   * - ``scripts/check_scan_flush.sh``
     - the length of each of the nine chains, from a 25 MHz shift with ``test_mode`` and
       ``scan_en`` at 1
     - a chain that does not return its pattern, or chain lengths that do not add up to the
       scan flops of the netlist
   * - ``tools/reset_sim.sh``
     - the outputs after both resets are asserted from power-up for 16 ``seq_clk`` periods
       with both clocks running, and then released
     - ``cor_valid``, ``cor_chirp``, ``seq_cmd_ready``, ``seq_rsp_valid``, ``cor_sample``
       or ``seq_rsp_data`` is X or Z at any clock edge in the 400 ``adc_clk`` cycles after
       release
   * - ``scripts/check_closing.tcl``
     - the fall of ``adc_rst_n`` to ``seq_cmd_ready`` and ``seq_rsp_valid`` at their output
       pins, through the clear arcs, at the slow corner (and, for the view check, at the
       fast corner)
     - at the slow corner an arrival over 2.7 ns in ``make signoff`` (3 ns when run alone), a
       path that does not pass ``u_adc_seq_reset``, or a missing input or path
   * - ``scripts/reset_tree.tcl``
     - the ``adc_clk`` reset distribution from the synchronizer's output, at the slow corner
       on sign-off's parasitics and Liberty views
     - a clear pin later than 3.0 ns after the synchronizer's output, an ``sg13g2_buf_1`` or
       ``buf_2`` before a region's stage, a clear pin reached without a stage, a clear pin
       of an ``adc_clk`` register that is neither behind the distribution, a synchronizer's
       nor tied off, or no scan bypass on the synchronizer's output
   * - ``scripts/slow_stages.tcl``
     - pins over 1 ns of slew on setup paths within 1 ns of the worst, on the sign-off run's
       layout and parasitics with each mode's hand-off constraints
     - any such pin, in either mode, or no worst slack

Clock tree
~~~~~~~~~~

The static timer reads the final netlist, the kit's Liberty for the corner (the memories'
-55 C view stands in at the fast corner, since they have no -40 C view), the extracted
parasitics and the mode's constraints, with the clocks propagated. The parasitics are the
sign-off run's, one file for each corner, as the hand-off views hold them, and the check
fails without them. Each tree is walked from its port through buffers, inverters, clock gates and
muxes to the register and memory clock pins. Insertion delay is the latest rising arrival
at a sink. Skew is the spread of the late arrivals over all sinks, so the 5% derates of
the constraints scale it but do not add to it. The spread from the earliest early arrival
to the latest late one is printed beside it and not judged. Slew is read at every pin of
the tree against the timer's limit, which is the constraints' ``set_max_transition`` on
clock paths where one is given and Liberty's otherwise. The pin table of each run is kept
in ``build/checks/clock_tree/MODE_CORNER.pins``.

Note that the timer drops parasitic nodes of a net that has the name of an instance, which
the trunk and region buffers' nets once had. The check counts such nodes and fails on any,
because the trunk's delay would then be underestimated.

Supply current
~~~~~~~~~~~~~~

The check reads the sign-off run's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``
(amperes for each resistor of the grid model), which ``make signoff`` keeps in
``build/ical_top/grid/``, and the DEF that the run analysed. A wire
segment takes the width of the supply wire that contains it. Pieces that touch end to end
on one centre line count as one wire of the narrower width, a segment across a wide shape
takes the shape's narrower side, and a segment from one shape into a joining one takes the
narrower of the two. A via takes the number of cuts of the via array at either of its
nodes, since the grid model may put the lower node on the pin under the array. Segments
whose ends both lie in placed instances are the cells' and macros' own pins: they are
counted and printed, and not judged, because the check holds the block's straps, rails
and vias. Any other segment that finds no supply shape fails the check. The currents are
scaled by 1.25 and compared with 70% of the layer's ``DCCURRENTDENSITY``. The tap
currents, the sum of the segments that cross each tap's edge, are written to
``build/checks/ir/taps.rst`` unscaled, and to the hand-off's ``ical_top_taps.csv``
unscaled and at 1.25 times. Alternating current is not
judged.

Scan flush
~~~~~~~~~~

The stitched netlist runs in Verilator with cell models built from the kit's typical
Liberty and, in ``tests/scan/cells.v``, the latch clock gate and the scan flop. The flop
model's output changes 0.1 ns after the clock edge, because the netlist has no cell delays
and a flop behind a deeper branch of the tree would otherwise capture the new value. The
memories are monitors (``tests/scan/memories.v``) that count their clock edges and the
edges at which the memory enable or the BIST enable is not 0. A random pattern is shifted
into every chain for 3,000 cycles, and a chain's length is the delay after which
``scan_out[i]`` repeats ``scan_in[i]``. The check fails unless every memory of the netlist
reports, and fails on any edge at which a memory is enabled. On the routed block each of
the 12 SRAMs sees 3,000 clock edges during shift and is never enabled. Capture is not
checked.

Reset
~~~~~

The netlist runs in four states with the kit's cell and memory models and without
specify blocks, so every register starts at X and no timing is checked. The inputs other
than the clocks are held at 0 and ``test_mode`` and ``scan_en`` are low. Every chain ends
on a flop with a reset, so ``scan_out`` is judged with the other outputs.

Closing
~~~~~~~

The timer reads the routed DEF, the slow-corner parasitics that sign-off extracted (kept as
a hand-off view), the slow libraries and the functional constraints with the clocks
propagated, and its clear arcs are turned on. It times the fall of ``adc_rst_n`` to each of
the two output pins and prints the path. Only the two arrivals are judged, never a slack,
because with clear arcs on every reset path reads as violated. ``make signoff`` runs the
check on each final layout against the layout's 2.7 ns, the specification's 3 ns less
0.3 ns. From release 1.5 on, the hand-off timing models carry the two arcs, and the view
check runs this check at each corner with that corner's parasitics (the fast corner only
measured) and requires each model arc, timed through the model with the constraints' drive
and load, to lie within 2% or 10 ps of it. A missing arc, an arc outside that and a figure
that the check cannot measure fail the view check.

.. list-table::
   :header-rows: 1

   * - Layout
     - Release 1.3, its ECO stage's extraction
     - Release 1.3, sign-off's parasitics
     - Release 1.4
     - Release 1.5
     - Release 1.6
     - Release 1.7
   * - block
     - 2.430 ns
     - 2.569 ns
     - 2.579 ns
     - 2.556 ns
     - 2.288 ns
     - 2.288 ns
   * - derivative
     - 2.888 ns
     - 3.041 ns, over the 3 ns
     - 2.082 ns
     - 2.278 ns
     - 2.481 ns
     - 2.481 ns
   * - grade (8.0 ns)
     - not built
     - not built
     - not built
     - not built
     - 2.277 ns
     - 2.277 ns

Reset distribution
~~~~~~~~~~~~~~~~~~

The timer reads the final netlist, the slow-corner parasitics that sign-off extracted and
the layout's functional constraints, with the Liberty views that sign-off reads. From the
scan bypass on the synchronizer's output it follows the net through buffers: a cell named
``reset_region_N`` is a region's stage, and every other load must be a clear pin. Each clear
pin's latest rising arrival less the synchronizer's output arrival is its delay. Then every
clear pin of a register clocked by ``adc_clk`` is either one of those, a synchronizer's, or
driven through buffers and inverters from a tie cell. Recovery and removal themselves are
sign-off's timing checks. On release 1.5's block the check fails: no stage, 1,156
``buf_1`` and ``buf_2`` in the tree, and the latest clear pin 6.196 ns after the
synchronizer's output.

Failing inputs
~~~~~~~~~~~~~~

Each check, the view check included, has a ``[[fault]]`` entry in the sign-off
configuration, which the release run plants in a copy of the project and its build: the six
trunk buffers downsized to ``sg13g2_buf_1`` in the netlist, the VSS strap nearest the die's
middle cut from the DEF, the scan input of ``u_lane_1.sample_q[5]`` tied low, the enable of
one table SRAM tied active, the reset of ``u_lane_0.active_offset[8]`` tied high,
``adc_chirp`` moved to Metal2 in the abstract, the slow model's clock-to-output of
``cor_valid`` made 10% longer, the wire into the clear pin of
``u_adc_seq_reset.stage2_q`` made twenty times as resistive and three times as loaded in a
copy of the slow parasitics, and the slow model's arcs from ``adc_rst_n`` to
``seq_rsp_valid`` removed, and the repeaters of the reset trunk downsized to
``sg13g2_buf_1``. The scripts are in ``tests/faults``. Each check was also seen
to fail on a bad input made by a flag:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
   * - clock tree
     - ``--tighten 2.0 0.3`` lowers the insertion and skew limits
   * - supply current
     - ``--share 0.1`` lowers the allowed share of the LEF's limit
   * - scan flush
     - ``--cut-link`` ties the scan input of the first flop low in a copy of the netlist
   * - reset
     - ``--tie-reset '\u_lane_0.fill_count[0]$_DFFE_PP0P_'`` holds that flop's reset pin
       high in a copy of the netlist
   * - reset distribution
     - nine clear pins moved onto a data net in a copy of the netlist, and release 1.5's
       netlist, whose tree the repairs built
   * - slow stages
     - ``SLOW_STAGES_SLEW=0.3`` lowers the slew limit (48 pins within 1 ns of the worst,
       exit 1)

Placement gate
~~~~~~~~~~~~~~

The flow's global placement stage stops when the timer's setup check reports an
unconstrained endpoint or a register or latch pin without a clock, in either of the
timer's wordings. ``make check_gate``, part of ``make ci``, runs the same gate on a small case in
``tests/cases/gate``: two registers in series to an output and a register on a second
clock whose input is held at 1, all timed. Two fault entries damage its constraints: one
drops the output delay, which leaves a single unconstrained endpoint, and one drops the
second clock, which leaves one unclocked register pin and no unconstrained endpoint. Each
makes the gate stop; both passed the gate before it matched the singular and the
unclocked pin, and the clean case passes.
