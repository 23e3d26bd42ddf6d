================================================
DFB Doppler Filter-Bank Processor: Specification
================================================

1 Design
========

DFB is the Doppler processor of the scatterometer's digital processing ASIC.
It takes dechirped complex samples from the receiver front end on its west
edge, one per core clock, and mixes each pulse down by a tracking frequency
read from a table of one entry per beam and orbit-angle bin. A four-tap
polyphase filter and a streaming FFT split the pulse into N Doppler channels,
one spectrum every N clocks. The detector squares each bin, and the
accumulator sums echo power and receive-only (noise) power per beam and bin in
ping-pong SRAM banks. At the end of an integration the readout streams one
signed cell power per beam and channel east on a 32-bit valid-only link. All
six fan beams share the one data path, one pulse at a time. Configuration is
over APB on a separate, asynchronous clock.

The data flow is shown below. Every unit is one module, and the data path runs
west to east.

.. code-block:: text

   smp_* --> dfb_in --> dfb_mix --> dfb_pfb --> dfb_fft --+
               |           |          |                   |
            dfb_seq     u_table    u_hist0..2, u_coef     |
                                                          |
         +------------------------------------------------+
         |
         +--> dfb_det --> dfb_acc --> dfb_rd --> cel_*
                             |           |
                   u_sig0, u_sig1, u_noise0, u_noise1

   apb_* <--> dfb_apb (apb_pclk) <-- req, ack --> dfb_regs (core_clk)

The channel count N is the main sizing parameter. It is planned at 64, and
every figure in this document is given for N = 64 unless N = 32 is named. The
first synthesis decides between 32 and 64, whichever comes nearer the
estimate of 37,000 cells, and its run record in ``runs/`` states the cell
counts. N is a parameter of the module ``dfb`` (64 by default) that it
passes to every unit, and PARAMS reads it back. The derivative ``dfb32`` of
section 17 sets it to 32.

The block is implemented flat, as one level named ``dfb``, in sky130 with the
sky130_fd_sc_hd cells and nine sky130 SRAM macros. About 37,000 cells and nine
macros fit one flat run, and a partition would add abstract and flat-timing
work with no gain.

2 Ports
=======

The ports are grouped by interface in the table below. Every port, its width
and its timing is listed in ``doc/interface.rst``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 44 30

   * - Interface
     - Side
     - Ports
     - Timing
   * - Samples
     - west
     - ``smp_valid``, ``smp_i[11:0]``, ``smp_q[11:0]``, ``smp_beam[2:0]``,
       ``smp_orbit[4:0]``, ``smp_rxonly``, ``smp_intend``
     - ``core_clk``, input delay 4.7 ns
   * - Cells
     - east
     - ``cel_valid``, ``cel_data[31:0]``, ``cel_beam[2:0]``, ``cel_bin[5:0]``
     - ``core_clk``, output delay 6.7 ns, from flops
   * - APB
     - north
     - ``apb_pclk``, ``apb_presetn``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
       ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - ``apb_pclk``, 18 ns in and out
   * - Core clock and reset
     - north
     - ``core_clk``, ``core_rst_n``
     - reset asynchronous, active low
   * - Test
     - north
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 40% of the clock period

A sample is taken in every cycle with ``smp_valid`` high, and a pulse is an
unbroken run of valid samples. Legal input leaves at least 2N idle cycles
between pulses, holds a whole number of N-sample frames in every pulse, uses
beams 0 to 5, and raises ``smp_intend`` on the last sample of the last pulse
of an integration. Integration-end flags are at least 8N clocks apart.
``smp_beam``, ``smp_orbit`` and ``smp_rxonly`` are taken from the first
sample of a pulse. ``cel_bin`` carries the channel number, so its top bit is 0
when N is 32.

3 Clocks, Resets and Modes
==========================

3.1 Clocks
----------

Two clocks are used, and they are asynchronous in every mode. ``core_clk``
runs at 75 MHz and ``apb_pclk`` at 25 MHz. The constraints give their periods
as exactly 13.333 ns and 40 ns, because sign-off compares periods to 1e-5 and
1000/75 would read as longer than 13.333 ns. The block is also offered as a
90 MHz grade, in which ``core_clk`` has a period of 11.111 ns. Both grades
share one layout, and section 15 gives what differs. The only paths between the
domains are the request and acknowledge handshake of section 3.4 with its held
buses, and the core reset level, which a two-flop synchronizer clocked by
``apb_pclk`` carries into the APB domain.

The core clock enters on the north edge above the middle channel and is
distributed from the spine. Its leaves are the core flops, the four groups of
clock gates of section 9 and the clock pins of the nine macros. The clock
pins of each macro and the capture flops beside its read pins are placed on
one short branch, because the half-cycle read of section 13.3 depends on the
skew between them. ``apb_pclk`` feeds only the APB slave and its
synchronizers, which sit below the north pins.

3.2 Resets
----------

Each reset port is asynchronous and active low. Its assertion reaches the
flops of its domain at once, and its release passes a two-flop reset
synchronizer (``dfb_reset_sync``) in that domain, so every flop leaves reset
at a clock edge. Configuration registers, status, counters, state machines and
every pipeline valid bit are reset. Data registers and SRAM contents are not,
and no output depends on them before they are written. The flops that drive
the write side of port 0 of ``u_table`` and ``u_coef``, with their request
and select logic, use a second output of the same synchronizer
(``srst_n``) that is asserted and released synchronously. Section 8.3 gives
the reason.

A core reset alone stops the data path and the readout. ``cel_valid`` goes low
at once, samples are ignored, and the sequencer returns to idle with signal
and noise pair 0 active and every first-touch flag clear. A readout cut by
the reset is not resumed. The APB slave sees the core reset through its own
two-flop synchronizer, with both edges synchronized. That synchronizer is
cleared to "core in reset" by the ``apb_presetn`` port itself, so it samples
``core_rst_n`` while the slave leaves its own reset. After both resets the
slave therefore never raises a request into a core released too late to see
the request low. While the reset reads as
asserted there, every transfer to a core address completes in its first
access cycle with ``apb_pslverr`` high, and a transfer that is waiting for the
core ends the same way and lowers its request. After its own reset the core
ignores the request until it has seen it low once, so no transfer is
performed twice. The read-data register ``ack_rdata`` is not reset, so a
read that the slave completes with OKAY across a core reset returns the word
that the core read. ``doc/interface.rst`` gives the outcome for a transfer in
each phase.

An APB reset alone clears the APB slave and lowers the request. The core, its
registers and any pulse or readout in flight are untouched. The slave loads
the request fields only at the edge that raises the request, so a request
that the core still acts on after the reset keeps its own address and data,
and a transfer set up during the reset is served once after it. If the core is
still waiting to perform a held TABLE or COEF access when it sees the request
fall, it cancels the access. An access that the core has already issued
completes entirely. A write aborted by either reset therefore takes effect
completely or not at all, and a memory word is old or new, never mixed.

Each reset must be held low for at least 6 ``apb_pclk`` cycles (240 ns, which
is 18 core cycles), with both clocks running at their rated frequencies. The
flops that reset synchronously take their reset values only at clock edges.
The next table lists what each reset must clear and the time that it takes,
with a reset that starts at an arbitrary phase of both clocks.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Must be cleared or seen
     - Worst case
     - Time
   * - Core flops with asynchronous reset
     - at assertion
     - 0 ns
   * - ``srst_n`` flops of the TABLE and COEF write side (two synchronizer
       stages, then the flop itself)
     - 3 core edges
     - 40 ns
   * - Core reset seen by the APB slave (first edge may be lost to
       metastability, then two stages)
     - 3 APB edges
     - 120 ns
   * - APB slave ends the waiting transfer and lowers the request
     - 1 more APB edge
     - 160 ns
   * - APB request low at the core before the core's synchronizer leaves
       reset
     - request low by 160 ns, core released after 240 ns
     - 80 ns to spare
   * - APB reset, request falls and the core sees it (two stages, first edge
       lost)
     - 3 core edges
     - 40 ns
   * - Core cancels a waiting access, or finishes an issued one, and lowers
       its acknowledge
     - 2 more core edges
     - 67 ns
   * - Acknowledge low before the APB slave's synchronizer leaves reset
     - acknowledge low by 67 ns, slave released after 240 ns
     - 173 ns to spare

The core reset sets the length. The APB slave must have lowered the request
before the core's request synchronizer, which is cleared during the reset,
starts sampling again. Otherwise the core would read its cleared synchronizer
as the request having been low and perform the waiting transfer a second
time. With 6 APB cycles the request is low 2 APB cycles before the core
leaves reset. A reset of 6 APB cycles also gives 18 core edges, against the 3
that the core's own synchronous reset path needs. No pipeline needs more,
because every valid bit is reset asynchronously and no data register is read
before it is written again.

After the core reset is released, the core leaves reset at the second
``core_clk`` edge. Samples at the west pins are taken from the third edge on.
The gap counter starts at 0, so a pulse that starts less than 2N cycles after
that edge, or runs across the release, is dropped with STATUS.gap. The APB
slave still reads the core as in reset for 2 or 3 ``apb_pclk`` edges after
the release, which is longer than the core's own 2 edges, so no transfer
reaches the core while it is in reset.

3.3 Modes
---------

The timing modes are listed in the next table. The test modes drive both
clock ports from the tester at 20 MHz.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 16 16 30

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``core_clk``
     - ``apb_pclk``
     - Purpose
   * - ``func``
     - 0
     - 0
     - 13.333 ns
     - 40 ns
     - mission operation
   * - ``shift``
     - 1
     - 1
     - 50 ns
     - 50 ns
     - scan load and unload
   * - ``capture``
     - 1
     - 0
     - 50 ns
     - 50 ns
     - stuck-at capture

With ``test_mode`` high both reset synchronizers are bypassed, so each reset
port drives its flops directly and the tester controls reset. Every clock gate
takes ``scan_en`` on its test enable, so all clocks run during shift.

3.4 Configuration Crossing
--------------------------

APB registers live in the core domain and follow the request and acknowledge
handshake of the reference document "Synchronous Sequential Machines",
sections "Asynchronous Inputs" and "Asynchronous Communication
(Handshaking)". ``dfb_apb`` loads ``req_addr``, ``req_write`` and
``req_wdata`` at the edge that raises ``req`` and holds them until the next
request. ``dfb_regs`` sees ``req`` through a two-flop
synchronizer, performs the access, loads its read-data register
(``ack_rdata``, not reset) and raises ``ack``. ``dfb_apb`` sees ``ack`` through its own
synchronizer, completes the transfer and lowers ``req``, and ``dfb_regs``
lowers ``ack`` once it sees ``req`` low. The slave raises no new request
while its synchronized ``ack`` is high. The held buses are only sampled while
the synchronized level that qualifies them is high, which is at least one
full period of the receiving clock after they settle (section 13.5). Address
errors are decided in the APB domain without a crossing.

4 Units and Pipeline
====================

The units are listed in the next table with their latency budget in core
clocks. A budget is a maximum, and the RTL may use fewer stages. The pulse
sequencer follows the registered-output style of the reference document
"State Machine Design", section 10.5 (Unused States in State Machines). Every
output is a flop, and every unused state code returns to IDLE. Its states are
at least IDLE, ACCEPT and DROP.

.. list-table::
   :header-rows: 1
   :widths: 18 14 52 16

   * - Unit
     - Module
     - Function
     - Clocks
   * - Input
     - ``dfb_in``
     - west port registers, gap counter
     - 1
   * - Sequencer
     - ``dfb_seq``
     - pulse and frame framing, drop decisions, integration end, pair select
     - control
   * - Tracking mixer
     - ``dfb_mix``
     - table lookup at pulse start, 24-bit NCO, quarter-wave sine table,
       complex multiply
     - 6
   * - Polyphase filter
     - ``dfb_pfb``
     - three history banks, coefficient bank, eight 16 x 16 multipliers,
       tap sum
     - 6
   * - FFT
     - ``dfb_fft``
     - N-point radix-2 single-path delay feedback FFT, bit-reversed output
     - 24
   * - Detector
     - ``dfb_det``
     - squared magnitude, right shift by ``det_shift``
     - 3
   * - Accumulator
     - ``dfb_acc``
     - read-modify-write of the signal or noise bank, first-touch flags
     - 3
   * - Readout
     - ``dfb_rd``
     - scaled noise subtraction, saturation, east link
     - 6
   * - APB slave
     - ``dfb_apb``
     - APB3 state machine, request and acknowledge crossing
     - ``apb_pclk``
   * - Registers
     - ``dfb_regs``
     - control and status, APB access to the table and coefficient SRAMs
     - control

The FFT budget runs from the last sample of a frame at its input to the first
bin of that frame at its output. Its delay lines hold N/2 + N/4 + ... + 1,
that is N - 1 complex words (63 for N = 64), so the frame's earlier samples
are already inside it, and the 24 clocks are its pipeline registers. The sum
of the budgets from the west pins to the east pins is
1 + 6 + 6 + 24 + 3 + 3 + 6 = 49 clocks.

The block takes one sample per clock within a pulse and produces one spectrum
per N clocks. No unit stalls, and the FFT keeps running on zeros after a
pulse until its last complete frame has left. SRAMs, clock gates and
synchronizers are used only through the wrappers ``dfb_sram_256x32``,
``dfb_sram_512x32``, ``dfb_clock_gate``, ``dfb_sync2`` and
``dfb_reset_sync``. Every multiplication of 16 x 16 bits or wider is split
into two registered halves that are summed in the next stage (section 13.4).

5 Arithmetic
============

The reference model and the RTL agree on every bit. Signed values are two's
complement, ``>>>`` is an arithmetic (floor) shift, and "low k bits" is a
truncation that the stated ranges make exact.

5.1 Tracking Mixer
------------------

Sample n of a pulse (n = 0 for its first sample) uses the phase
phase_n = (n x F) mod 2^24, where F is bits [23:0] of the table word at
address {beam, orbit} of the pulse. Let a = phase_n[23:16], q = a[7:6] and
i = a[5:0]. The quarter-wave table holds Q[i] = round(32767 sin(2 pi i/256))
for i = 0 to 64, so Q[64] = 32767. The pair (cos, sin) is taken by quadrant
as given in the next table.

======  ==============  ==============
q       cos             sin
======  ==============  ==============
0       Q[64 - i]       Q[i]
1       -Q[i]           Q[64 - i]
2       -Q[64 - i]      -Q[i]
3       Q[i]            -Q[64 - i]
======  ==============  ==============

The sample (xi, xq) is 12-bit signed. The mixer multiplies by
e^(-j 2 pi a/256) and gives 16-bit signed outputs.

* yi = (xi cos + xq sin + 2048) >>> 12
* yq = (xq cos - xi sin + 2048) >>> 12

The products are 28 bits. The inputs are at most 2048 in magnitude and
abs(cos) + abs(sin) is at most 46341, so abs(y) is below
2048 x 46341 / 4096 + 1 < 23172 and the low 16 bits are exact.

5.2 Polyphase Filter
--------------------

Frame f = 0, 1, 2 and so on counts the N-sample frames of a pulse, and branch
p = 0 to N - 1 is the position in the frame. x_f[p] is the mixer output of
sample fN + p. Tap k runs from 0 (newest frame) to 3 (oldest frame), and its
coefficient in set s is

   c_k[p] = h_s[(3 - k) N + p]

where h_s is the 4N-tap prototype filter of set s, so the oldest frame meets
the start of the prototype. For I and for Q alike,

   acc = sum over k = 0 to min(3, f) of c_k[p] x_(f-k)[p]

with 32-bit products and a 34-bit sum. Taps with k > f read as zero, so no
sample of an earlier pulse enters. The output is
y = saturate to [-32768, 32767] of ((acc + 2^14) >>> 15).

The coefficients are 16-bit signed (Q1.15), two per COEF word. The word at
address s 2N + pair N + p, with pair = k >> 1, holds tap 2 pair in bits
[15:0] and tap 2 pair + 1 in bits [31:16]. Port 0 of ``u_coef`` reads pair 0
and port 1 reads pair 1, in the same cycle, once per sample.

The history banks ``u_hist0..2`` hold a ring of four pages of N words,
page = frame mod 4. A word holds I in bits [31:16] and Q in bits [15:0]. All
three banks are written with the same word at {f mod 4, p}, and ``u_hist(k-1)``
reads tap k at page (f - k) mod 4 for k = 1 to 3. Tap 0 comes straight from
the mixer.

5.3 FFT
-------

The FFT is a radix-2 decimation-in-frequency, single-path delay feedback
design with log2 N stages, natural-order input and bit-reversed output. It
is defined on the frame's N complex 18-bit values v, the filter outputs sign
extended to 18 bits.

.. code-block:: text

   for s in 0 .. log2(N)-1:   M = N >> s,  H = M/2
     for each block base b (a multiple of M) and n = 0 .. H-1:
       a = v[b+n],  c = v[b+n+H]
       top  = (a + c) >>> 1            per component, 19-bit sum, 18-bit result
       diff = (a - c) >>> 1
       v'[b+n]   = top
       v'[b+n+H] = diff                if n = 0
                 = rot(diff, n << s)   otherwise
     v = v'
   output index j = 0 .. N-1 carries v[j], the channel k = bitrev(j) over log2(N) bits

The rotation rot(d, e) uses wc = round(32767 cos(2 pi e/N)) and
ws = round(32767 sin(2 pi e/N)), both 16-bit signed, rounded to the nearest
integer, and gives re = (d.re wc + d.im ws + 2^14) >>> 15 and
im = (d.im wc - d.re ws + 2^14) >>> 15, kept to the low 18 bits. Magnitudes stay below 2^15 sqrt(2) + 8, so nothing
overflows. The halving in every stage scales the transform by 1/N, so no
input overflows.

5.4 Detector
------------

P = (re^2 + im^2) >> det_shift, unsigned with a 37-bit intermediate, and
then P = min(P, 2^31 - 1). det_shift is CTRL.det_shift (0 to 15) as sampled at
the start of the spectrum's pulse.

The detector clamps a bin when (re^2 + im^2) >> det_shift exceeds 2^31 - 1.
A clamp in a bin that the accumulator adds sets STATUS.saturated
(section 5.6). Legal input reaches the clamp only with det_shift 0. The FFT
output magnitude is below 2^15 sqrt(2) + 8 (section 5.3), so re^2 + im^2 is
below 2^31 + 741,520, and any det_shift of 1 or more leaves P below
2^30 + 370,760. With det_shift 0 a frame whose filter outputs are all
(-32768, -32768) has exactly that value in bin 0, and re^2 + im^2 = 2^31
clamps. The first spectrum of a pulse never clamps, because only tap 0
contributes to it and each component is then at most 23,172 in magnitude
(section 5.1), which gives P of at most 1,073,883,168. A detector clamp
therefore lands on a bin that already holds a sum from the same pulse, and
it comes with an accumulator clamp unless that sum is exactly 0.

5.5 Accumulator
---------------

Each bank is addressed by {beam[2:0], bin[LOG2N - 1:0]}, where bin is the
channel k, so the address has 9 bits at N = 64 and 8 bits at N = 32. Pair 0 is ``u_sig0`` with ``u_noise0`` and pair 1 is
``u_sig1`` with ``u_noise1``. An echo spectrum goes to the signal bank and a
receive-only spectrum to the noise bank of the pair in its tag. The new word
is P on the first spectrum of that beam in that bank in the integration, and
min(old + P, 2^31 - 1) otherwise, so bit 31 of a stored word is always 0. One
first-touch flag is kept per pair, bank type and beam (2 x 2 x 6 = 24 flags),
so no bank is ever cleared. A pulse of beam 6 or 7 never reaches the FFT.

The accumulator clamps when old + P exceeds 2^31 - 1 in a sum that it writes
to a bank, and the clamp sets STATUS.saturated (section 5.6). A sum of
exactly 2^31 - 1 is not a clamp, and a first-touch word is written without
a sum, so it never clamps. Two spectra of large power in one bin reach the
clamp with legal input. The first two frames of a pulse of constant samples
of -2048, filtered with every coefficient at 0x7FFF, give 536,805,378 and
2,147,090,450 in bin 0 at det_shift 0, for example (recipe A of
section 16.2).

5.6 Readout
-----------

Each cell word is

   word = sat32(S - ((scale x Nz) >> 8))

where S and Nz are the beam's echo and noise sums for the bin, each taken as
0 where the beam's bank was not touched in the integration. scale is
NOISE_SCALE for the beam (unsigned Q8.8) as sampled at the readout start, and
sat32 saturates to [-2^31, 2^31 - 1]. The word is never clamped at 0, since
ground processing averages negative estimates. The product is at most
2^16 x 2^31, so the shifted term is below 2^39 and the difference is computed
in 41 bits. ``cel_data`` carries the word, ``cel_beam`` the beam and
``cel_bin`` the channel.

sat32 clamps a word when the difference lies outside [-2^31, 2^31 - 1], on
either side. Legal input never reaches the positive bound. S is at most
2^31 - 1 (section 5.5), and scale and Nz are unsigned, so the subtracted term
is never negative and the difference is at most S. The negative bound is
reached when (scale x Nz) >> 8 exceeds S + 2^31. Nz is at most 2^31 - 1, so
NOISE_SCALE must be above 0x0100 (1.0). At 0x0100 the difference is at least
-(2^31 - 1), and above it a large enough noise sum clamps. At the largest
scale (0xFFFF) a noise sum of 8,388,737 is enough where S is 0.

STATUS.saturated (bit 5) records that a clamp has happened since the bit was
last cleared, so that ground processing can tell which readouts may hold a
clamped cell power. It is set in the core cycle of any of the following
events:

* the detector clamps P in a bin of a spectrum that the accumulator adds
  (section 5.4),
* the accumulator clamps a sum that it writes to a bank (section 5.5),
* sat32 clamps a word of a cell that is sent on the cell link.

The bit follows these conditions as written, the positive bound of sat32
included, although no legal input reaches it. It is RW1C like the error bits
of section 6. A write of 1 in the cycle of an event leaves it set, and the
core reset clears it. ``doc/interface.rst`` gives the register.

6 Pulses, Frames, Errors and Flags
==================================

The gap counter counts idle cycles since the last valid sample and saturates
at 2N. Its reset value is 0. At the first sample of a pulse the sequencer
drops the whole pulse if any of these conditions holds, and each condition
that holds sets its own sticky STATUS bit:

* the gap is below 2N cycles (STATUS.gap),
* the beam is 6 or 7 (STATUS.beam),
* CTRL.enable is 0 (STATUS.disabled).

Otherwise the pulse is accepted. CTRL.enable, CTRL.coef_set, CTRL.det_shift
and the active pair are sampled into the pulse's tag, so a pulse never mixes
two settings. A complete frame, whose sample p = N - 1 is accepted, becomes
one spectrum. An accepted pulse that ends with a partial frame sets
STATUS.partial, and the partial frame makes no spectrum.

Each spectrum carries a 9-bit tag with the beam in bits [8:6], rxonly in bit
5, the pair in bit 4 and det_shift in bits [3:0].

An integration-end flag on any valid sample of a pulse, accepted or dropped,
is taken at the end of that pulse, in the first cycle after its last
sample. If the readout is busy then, the flag is ignored, STATUS.overrun is
set and the integration goes on in the same pair. Otherwise the active pair
toggles, later pulses are tagged with the other pair, the first-touch flags of
the new active pair are cleared and the readout of the finished pair starts.

7 Readout and Latency
=====================

7.1 Readout Order
-----------------

When a flag is honoured, C is the number of complete spectra of the finished
pair that have left the sequencer but whose first bin has not yet entered the
detector, where the accumulator takes them (section 7.2). All of them belong
to one pulse, because the frame ends of two accepted pulses are at least 3N
clocks apart (a gap of 2N and one frame), more than the 37 clocks from the
west pins to the detector.

* If C > 0, the last of these spectra is read out by cut-through. Its beam
  comes first, bin by bin in FFT output order. Each word is taken from the
  accumulator's adder as the bin is summed, and the other bank type is read
  from port 1 of its SRAM at the same address in the same cycle. The other
  five beams follow in ascending beam order, each in FFT output order, read
  from port 1 of both banks.
* If C = 0, the readout waits until no spectrum of the finished pair is in the
  accumulator, then reads beams 0 to 5 in ascending order, each in FFT output
  order, from port 1.

The normal case of legal input has C > 0. Every readout sends 6N words, one
per clock, with ``cel_valid`` high throughout, and beams 6 and 7 are never
sent. The readout is busy from the honoured flag to its last word.
INTEGRATIONS counts readouts whose last word has been sent.

7.2 Latency Bound
-----------------

The first cell word must reach the east pins at most 96 core clocks after the
last sample of the flagged pulse is at the west pins, for every honoured flag,
legal or not. For legal input that sample carries the flag. The east
neighbour slots cell data into telemetry frames at a fixed offset from the
flag, so the data path may not gain stages beyond the budgets of section 4.
Latency is counted from the ``core_clk`` edge that takes that sample at the
west pins to the edge at which the east neighbour takes the first word with
``cel_valid`` high.

Let edge 0 take the pulse's last sample at the west pins. The sequencer
honours the flag by edge 3. A complete frame whose last sample is at the
west pins at edge L has its first bin at the detector by L + 37
(1 + 6 + 6 + 24), its bin j summed by L + 43 + j, and its cut-through word j
at the east pins by L + 49 + j. The accumulator may take a spectrum at the
detector's input and read its bank while the detector squares the bin, as
the RTL does, so C counts a spectrum as arrived once its first bin has
entered the detector. A word read from port 1 reaches the pins 9 clocks after
its read is requested, 3 clocks for the address flop, the macro and the
capture flop of section 8.2 and 6 for the readout. The cases are listed in the
next table.

.. list-table::
   :header-rows: 1
   :widths: 34 40 13 13

   * - Case
     - First word
     - N = 64
     - N = 32
   * - C > 0, flagged pulse ends on a frame boundary (L = 0)
     - L + 49
     - 49
     - 49
   * - C > 0, partial last frame of r samples (L = -r)
     - 49 - r
     - below 49
     - below 49
   * - C = 0, last spectrum entered the detector by edge 3 (L + 37 <= 3)
     - last bin summed by L + N + 42, read requested then, so
       L + N + 51 <= N + 17
     - 81
     - 49
   * - C = 0, no spectrum in flight
     - 3 + 1 + 9
     - 13
     - 13
   * - Worst case
     -
     - 81
     - 49

The worst case for N = 64 is the wait after a flagged pulse whose last
complete frame ended just early enough for its first bin to enter the
detector by edge 3, either as a partial remainder or through a short-gap drop
right after an accepted pulse. The wait covers the N bins of that spectrum
and the port-1 read, and does not depend on the stages ahead of the detector.
It leaves 96 - 81 = 15 clocks of margin. For N = 32 both the cut-through and
the waiting case take at most 49 clocks, 47 clocks of margin.

The RTL uses fewer stages than the budgets, mainly in the FFT, which takes
log2 N clocks (6 for N = 64) from a frame's last sample to its first bin.
A frame's first bin enters the detector at L + 19 and its bin j is summed at
L + 24 + j, so the first word on legal input leaves 30 clocks after the flag.
The detector and the accumulator together take 5 clocks, so the waiting case
takes 3 + 5 + (N - 1) + 9 = N + 16 clocks at most. For N = 64 its boundary
lies at a remainder of 16 samples. The testbench sweeps the remainder across
it (``+test=flags``), with the results in the next table.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Remainder r
     - First word
     - Readout
   * - 15
     - 15
     - cut-through
   * - 16
     - 80
     - waiting
   * - 17
     - 79
     - waiting
   * - 18
     - 78
     - waiting
   * - 37
     - 59
     - waiting

The worst honoured flag of the RTL therefore takes 80 clocks, 16 clocks
within the bound. A random run meets the same case at a remainder of 17, a
145-sample pulse that follows an idle readout, in 79 clocks
(``+test=random +seed=3``). For N = 32 the RTL's worst case is N + 16 = 48
clocks by the same arithmetic, and the derivative's ``+test=flags`` run
gives exactly 48.

7.3 Flag Spacing
----------------

A readout is busy from the flag until its last word, at most
81 + 6N - 1 = 464 clocks for N = 64 and 49 + 6N - 1 = 240 clocks for N = 32.
Flags at least 8N clocks apart (512 and 256) therefore never meet a busy
readout. A flag whose pulse ends while the readout is busy is an overrun.
When the flagged pulse's last sample is taken at the west pins within 3
clocks of the edge at which the east neighbour takes the readout's last
word, either outcome is allowed, because the exact boundary depends on the
pipeline alignment. The RTL honours the flag if that sample is taken no
earlier than one clock before the readout's last word is taken.

8 Memories
==========

8.1 Instances
-------------

The nine macros are OpenRAM 1RW+1R parts with typical Liberty only. Port 0 is
the read-write port and port 1 the read port. Their use is given in the next
table.

.. list-table::
   :header-rows: 1
   :widths: 18 24 22 18 18

   * - Instance
     - Macro
     - Contents
     - Port 0
     - Port 1
   * - ``u_table``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - NCO word per {beam, orbit}
     - APB read and write
     - lookup at pulse start
   * - ``u_hist0..2``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - ring of four frames of mixed samples
     - write of page f mod 4
     - tap k at page (f - k) mod 4
   * - ``u_coef``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - two sets of 4N coefficients, two per word
     - taps 0 and 1, APB access in free cycles
     - taps 2 and 3
   * - ``u_sig0``, ``u_sig1``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - echo power per {beam, bin}
     - accumulator write
     - accumulator read, readout read
   * - ``u_noise0``, ``u_noise1``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - receive-only power per {beam, bin}
     - accumulator write
     - accumulator read, readout read

With N = 64 the history ring uses all 256 words of a bank (4 pages of 64),
the coefficient sets use words 0 to 127 and 128 to 255, and
each accumulator bank uses 384 of its 512 words (6 beams x 64 bins).

8.2 Access Timing and Port Use
------------------------------

Each macro registers its inputs at the rising edge and drives read data after
the falling edge of the same cycle. The wrapper captures each read port in a
flop placed beside the macro's read pins, with no logic between, at the next
rising edge. A request presented in cycle t therefore returns its word in
cycle t + 1, and a write presented in cycle t is visible to any read presented
in cycle t + 1 or later. Address and enable come straight from flops of the
using unit, through at most one simple gate. Every port carries at most one
access per cycle, and no address is read and written on the two ports in one
cycle.

* The three history banks take the same write at the page of the current
  frame, while each reads another page.
* The filter reads both ports of ``u_coef`` in every cycle while a pulse is
  in the filter, which ends at most 8 cycles after its last sample at the
  west pins. APB accesses to port 0 wait for a cycle without a filter read.
  Port 1 is then idle as well.
* An APB write to the table entry that the mixer looks up in the same cycle is
  held one cycle, so the lookup returns the old entry.
* The accumulator reads port 1 and writes port 0 of the pair in the
  spectrum's tag. Bins of
  one spectrum differ in address, and two spectra of one bank are at least N
  clocks apart, longer than the 3-clock read-modify-write.
* Port 1 of the finished pair belongs to the readout, except for the bank
  that the cut-through spectrum is summed into, which the accumulator reads
  for the N cycles of that spectrum. The readout's reads of the other five
  beams follow in the next cycle, so the two never share a port cycle.

8.3 Resets at the SRAM Pins
---------------------------

The contents of ``u_hist0..2`` and the accumulator banks need no protection
against a reset, because taps before the first frame read as zero and
untouched banks read as zero. ``u_table`` and ``u_coef`` hold configuration
that survives a core reset. An asynchronous reset of the flops driving their
port 0 could change ``csb0`` or ``web0`` just before a rising edge, inside the
macro's setup window, and write a corrupted word. Those flops and their
request logic are therefore reset synchronously by ``srst_n``, so their pins
change only at clock edges, with timing checked like any other path.

9 Clock Gating
==============

Clock gates are sky130_fd_sc_hd__sdlclkp cells behind ``dfb_clock_gate``,
with ``scan_en`` on the test enable. The gated groups are listed in the next
table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Registers
     - Clock enabled while
   * - Mixer and filter
     - a pulse or its last frame is in ``dfb_mix`` or ``dfb_pfb``
   * - FFT
     - the FFT's own valid pipeline holds any valid sample, so the last frame
       drains after the pulse has ended
   * - Readout
     - a readout is busy
   * - Configuration register banks
     - the bank is written

The gate latches its enable while the clock is low, so the enable path has a
full cycle less the clock latency from the gate to the flops that it drives.
The accumulator, sequencer, input registers, APB slave and synchronizers run
ungated.

10 Scan
=======

Every flop is a scan flop. There are eight chains, from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 6 hold the core domain, balanced within 10%, and
chain 7 holds the APB domain, so no chain crosses clocks. Before synthesis the
core holds about 6,000 flops for N = 64, most of them in the FFT delay lines
(63 words of 36 bits) and the multiplier pipelines, which gives about 860
flops per core chain and 43 us per load at 20 MHz. The synthesized count
replaces this estimate. Flops are swapped to scan flops after the floorplan
and stitched by location after a first global placement, so ``scan_out`` is
tied low in the RTL. No chain ends on the first stage of a synchronizer.
Each core chain takes the flops of one vertical strip of the core. It runs
south through the west half of the strip and back north through the east
half, so that it starts and ends at the north edge, and its ``scan_in`` and
``scan_out`` pins are moved there, above its first and last flop. A
scan shift simulation through every chain and a short four-state simulation,
in which no control output is unknown after reset, are the project's own
checks.

11 Floorplan
============

11.1 Outline
------------

The outline is derived from the area of its contents at 46% utilization and a
west-to-east length of 1.6 times the height. Utilization is cells, taps and
macros over the core area, as the placer counts it. The areas are given in
the next table.

.. list-table::
   :header-rows: 1
   :widths: 52 28 20

   * - Content
     - Arithmetic
     - Area
   * - Five 256x32 macros, 479.78 x 397.5 um each
     - 5 x 0.19071 mm2
     - 0.954 mm2
   * - Four 512x32 macros, 683.1 x 416.54 um each
     - 4 x 0.28454 mm2
     - 1.138 mm2
   * - Standard cells after scan, clock tree and repair (estimate)
     - about 37,000 cells
     - 0.45 mm2
   * - Tap cells, 1.25 um2 every 28 um of row
     - 1.64% of 3.56 mm2 of rows
     - 0.06 mm2
   * - Total
     -
     - 2.60 mm2

The core is 2.60 / 0.46 = 5.66 mm2. At an aspect of 1.6 its width would be
sqrt(5.66 x 1.6) = 3.008 mm and its height 3.008 / 1.6 = 1.880 mm. The die
adds a margin of 20 um west and east, for the routes to the macros that stand
flush with the core there, and 10 um north and south, and the aspect of 1.6
applies to the die. The core is then about 3,004 x 1,883 um in a die of about
3,044 x 1,903 um. The tap
figure follows from the sky130 hd tap cell (0.46 x 2.72 um) placed every 14 um
in a checkerboard, one per 28 um of each 2.72 um row, so taps take
1.25 / (28 x 2.72) = 1.64% of the row area outside the macros
(5.66 - 2.09 = 3.56 mm2). Without taps the core would have been
2.54 / 0.46 = 5.53 mm2, on which the real content gives 2.60 / 5.53 = 47.1%.
The outline was fixed from the synthesized area at RTL freeze (a core of
5,633,639 um2 in a die of 3,042.05 x 1,901.28 um), and the first floorplan
run record gives the measured utilization. The 90 MHz grade keeps this
outline. Its netlist is about 3% larger in cell area, so utilization rises
a little above 46%, and the floorplan reports the figure it expects.

11.2 Macro Rows
---------------

The data path runs west to east along a central spine of standard cells. Two
macro rows flank the spine, the north row and the south row. Each row holds
two 256x32 filter macros in the west and two 512x32 accumulator banks in the
east. The tracking table is read once per pulse, so it stands outside the
rows, stacked outboard of the north-west filter macro with a 60 um channel
between them, and its word reaches the mixer through a pipeline register. The
placement is given in the next table, west to east.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Row
     - Orientation
     - Macros
   * - North outboard
     - R0
     - ``u_table``, north of ``u_hist0``
   * - North
     - R0
     - ``u_hist0``, ``u_coef``, ``u_sig0``, ``u_noise0``
   * - South
     - MX
     - ``u_hist1``, ``u_hist2``, ``u_sig1``, ``u_noise1``

A row with 60 um channels at both ends and between neighbours is
2 x 479.78 + 2 x 683.1 + 5 x 60 = 2,626 um long, which fits the core width of
3,004 um. The rows stand flush with the core's west and east edges instead,
because only the control pins of one port face those edges and the die margin
carries their routes. A 60 um channel separates the two filter macros and the
two accumulator banks, and the rest of the width,
3,004 - 2 x 479.78 - 2 x 683.1 - 2 x 60 = 558 um, is the middle channel
between the filter macros and the accumulator banks. The FFT sits there in
the spine, and the north pins and the APB slave sit above it, so the
configuration nets reach the spine without crossing a macro. Each bank pair
sits in one row, so a cut-through reads the other bank type of its pair
nearby.

Every macro has pins on all four edges, and both ports of every macro are in
use. The LEF places port 1 read data on the north edge (met4), port 0 data on
the south edge (met4), port 0 control on the west edge (met3) and port 1
control on the east edge (met3). The north row is placed unrotated (R0) and
the south row mirrored about the x axis (MX), so port 0, which carries the
history and accumulator writes and the coefficient taps 0 and 1, faces the
spine in both rows. Port 1 faces a 60 um channel of rows along the north or
south core edge, where its read capture flops stand, and each captured word
then has a full cycle to reach the spine. No macro is rotated, because a
rotation would turn its met4 supply ring segments parallel to the met5 straps.
The capture flops are placed at the read pins also because the Liberty allows
only 27.6 fF on each read-data pin. Soft blockages keep placement out of the
channels between macros, so their mouths stay free for routes.

The vertical stack is given in the next table and sums to the core height of
about 1,883 um. Macro edges are snapped to a 6.9 um grid, which moves these
figures by a few um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - West (filter) part
     - East (accumulator) part
   * - North edge channel
     - 60 um
     - 60 um
   * - ``u_table`` and channel below it
     - 397.5 + 60 um
     -
   * - North row macro
     - 397.5 um
     - 416.54 um
   * - Spine
     - 510 um
     - 930 um
   * - South row macro
     - 397.5 um
     - 416.54 um
   * - South edge channel
     - 60 um
     - 60 um

Standard cells and taps fill 0.51 mm2 of 3.56 mm2 of rows, 14% on average,
and the spine near the FFT carries most of it.

11.3 Pins
---------

The 180 signal pins are placed by side. The 35 sample pins are on the west
edge within the spine's 510 um, and the 42 cell pins on the east edge within
its 930 um. The sample input registers (every flop of ``dfb_in``) and the
cell output registers are held in strips 40 um wide along the core edge,
reaching 20 um beyond their pins north and south, so that port timing does
not depend on the inner placement and the long nets start behind the
registers. The 87 APB, clock, reset and test-control pins are over the
middle channel, 20 um in from the macros on either side. The 16 scan pins
stand on the north edge above the ends of their chains (section 10). Pins on
the north edge use met2 and pins on the west and east edges met3.

11.4 Review Arithmetic
----------------------

The plan first placed three 256x32 and two 512x32 macros in each row. That
row is 3 x 479.78 + 2 x 683.1 + 6 x 60 = 3,166 um, wider than the 2,973 um
core that the tapless area gave, so the table moved outboard and each row now
holds four macros (2,626 um with five channels, in a 3,004 um core). The first area figure also left out
the taps and gave 47.1% instead of 46%, so the core is sized with them. These
are review cases R3 and R10 in ``doc/design_review.rst``.

11.5 Spare Cells
----------------

The engineering revision carries spare cells, so that a functional fix after
tape-out can be made in metal and vias alone. A fix of that kind, such as
STATUS.saturated (section 16), changes a few
control or status registers with their reset, their next-state logic, a bit
of a read multiplexer and a wire across the spine. The mix follows the
netlist, in which the registers with a reset (``sdfrtp``) hold the control
state, NAND2, NOR2 and the AOI21 and OAI21 gates are the most used logic
cells, and the read path is built of 2:1 multiplexers. One set of spares is
given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 14 32 8 46

   * - Kind
     - Cell
     - Count
     - Use
   * - dff
     - sky130_fd_sc_hd__sdfrtp_1
     - 2
     - register with asynchronous reset, scan type of the design
   * - nand2
     - sky130_fd_sc_hd__nand2_1
     - 2
     - next-state and decode logic
   * - nor2
     - sky130_fd_sc_hd__nor2_1
     - 2
     - next-state and decode logic
   * - inv
     - sky130_fd_sc_hd__inv_2
     - 2
     - polarity, small drive
   * - aoi21
     - sky130_fd_sc_hd__a21oi_1
     - 1
     - AND-OR term
   * - oai21
     - sky130_fd_sc_hd__o21ai_1
     - 1
     - OR-AND term
   * - mux2
     - sky130_fd_sc_hd__mux2_1
     - 1
     - one bit of a read multiplexer
   * - buf
     - sky130_fd_sc_hd__buf_8
     - 1
     - a wire of a millimetre

A routed millimetre of met2 or met3 loads its driver with about 0.33 pF (an
SRAM address net of 517 um carried 0.172 pF), on which buf_8 gives a
transition of about 0.8 ns at ss, inside the 1.2 ns aim of the transition
repair.

Clusters are sited from the placed registers. A greedy cover takes sites at
registers until every register lies within 150 um of one, and sites closer
than 50 um are merged, so that no register is farther than 200 um from a
cluster once legalization has spread the cells. Every standard cell counts
for its nearest cluster, and a cluster gets one set for each 900 such
cells, at least one. The dense logic of the middle band so gets up to three
sets a cluster, and the spares come to about 1.5% of the standard cells.

Each set has a tie cell (``conb_1``) whose low output holds every input of
the set, clock and reset pins included, so the spare flops stay in reset and
off the clock trees. Outputs are left open. The spares are named
``spare_c<cluster>_<kind>_<index>`` and their ties ``spare_c<cluster>_tie_<index>``
on nets ``spare_c<cluster>_lo_<index>``. The gates are kept from repair; the
flops are not, since the tree builder refuses a kept flop, and timing repair
leaves them alone because they have no timed path. The floorplan check
requires each spare flop to be off the chains with its clock on a tie net,
the hold-share check leaves the spares out of the design's cell area, and
the flow's endpoint check allows the spare flops as the only unclocked
registers besides the reset synchronizers' first stages.

12 Power
========

Signal routing uses met1 to met5. The grid is made of met1 rails along the
cell rows, met4 vertical straps and met5 horizontal straps. met5 runs across
the whole die, crosses the macros and joins their met4 supply rings, and met4
straps stop at a 2 um halo around the macros. The block is fed only at its
west and east edges, where the chip's grid meets the met5 strap ends. The
straps are 1.6 um wide, one VDD and one VSS strap every 27.2 um on met5 and
every 27.14 um on met4.

Static IR drop must stay within 3% per rail with 5 mW per SRAM at full
activity, which is 48 mV at the 1.60 V slow corner. The 90 MHz grade scales
the SRAM power with the clock to 6 mW, and the standard cells' power scales
likewise. The estimate below
assumes 9 x 5 = 45 mW for the macros and about 20 mW for the standard cells
(an estimate until the workload run gives the activity), 65 mW in all, or
41 mA per rail at 1.60 V.

* About 1,883 / 27.2 = 69 met5 straps of each net share the current,
  0.59 mA each.
* A strap is 3,044 um long. At 0.0285 ohm per square (typical) and 1.6 um it
  is 54 ohm end to end.
* Fed from both ends with the load spread evenly, its midpoint drops
  0.59 mA x 54 ohm / 8 = 4 mV. With the whole load at its midpoint, the bound
  for a strap over a macro, it drops 0.59 mA x 54 ohm / 4 = 8 mV.
* met4 straps, met1 rails and vias add about 2 mV, because each spans only
  half of a 27 um pitch at low current.

The estimate is 6 to 10 mV against 48 mV. The static IR analysis on the
routed design replaces it, and its run names the figure. The SRAM power is a
stated assumption, so the result is an estimate in that respect.

13 Timing
=========

13.1 Corners and Margins
------------------------

Setup is checked at ss_100C_1v60 with maximum RC and hold also at
ff_n40C_1v95 with minimum RC, with 5% OCV. Setup uncertainty is 0.4 ns and
hold uncertainty 40 ps in the engineering revision. The SRAMs have typical
Liberty only and are derated by 10%, so every SRAM figure is an estimate. The
maximum transition on core nets is 1.5 ns. The flow repairs transitions to
1.2 ns, 20% inside the limit, which leaves room for the difference between
its extraction and sign-off's and for crosstalk, which no check measures.
Port buffers are sized for their nets by that repair alone. Timing repair
may not resize them, and a hold cell on a port net is placed at the register
that it feeds, so that the long net keeps its driver.

Every SRAM input pin is limited to 0.5 ns of transition at ss_100C_1v60, in
both revisions. The macro's Liberty characterizes the address and mask pins
only up to 0.04 ns, which no cell of the library drives, and gives its other
inputs a default limit of 0.5 ns. Setup and hold at these pins are read from
the edge of the macro's tables, so a slower edge would make them
extrapolations. The layout meets the limit with a buffered net for each
macro input, so that no net reaches two macros. The history write address,
which the three history banks share, therefore has a driver for each bank.
The limit cannot be named in the constraints, so ``make check-sram-slew``
reads it on the final layout at each corner and mode.

13.2 Port Budgets
-----------------

The port budgets are derived in the next table with the slow-corner scan flop
(clock to Q and setup about 0.65 ns each).

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Ports
     - Arithmetic
     - Left for the path
   * - ``smp_*`` in, 4.7 ns
     - 13.333 - 4.7 - 0.4 = 8.23 ns
     - 7.6 ns to the input register after setup
   * - ``cel_*`` out, 6.7 ns
     - 13.333 - 6.7 - 0.4 = 6.23 ns
     - 5.6 ns after clock to Q for clock latency and the route to the pin
   * - ``apb_*`` in and out, 18 ns
     - 40 - 18 - 0.4 = 21.6 ns
     - about 21 ns, ample for the address decode
   * - ``scan_*`` in ``func``, and all ports in test modes
     - 40% of the period
     - 5.3 ns (``func``) and 20 ns (test modes)

Input and output registers are placed next to their pins. The minimum input
delay is 0 ns, so an input path must be longer than the clock latency to its
register at the fast corner, and hold repair adds that delay near the pins.

13.3 SRAM Read Path
-------------------

SRAM read data must reach its capture flop within half a cycle. The 256x32
macro drives ``dout`` at most 0.484 ns after the falling edge (typical
Liberty), 0.53 ns with the 10% derate, and the 512x32 macro 0.529 ns, 0.58 ns
derated. The half cycle leaves 6.667 - 0.53 - 0.4 - 0.65 = 5.08 ns (5.03 ns
for the 512x32) for the wire from pin to flop and for skew between the
macro's clock pin and the flop. SRAM inputs come from flops and have a full
cycle less about 1.2 ns.

13.4 Pipeline Stages
--------------------

A stage has 13.333 - 0.4 - 0.65 - 0.65 = 11.6 ns for logic and wire. A sky130
full adder takes about 1.2 ns at the slow corner. A stage therefore holds at
most one of these: a 16 x 8 partial multiply, a 24-bit add, or a 2:1 mux tree
of depth 4 with a 16-bit add. Every 16 x 16 or wider multiplication is split
into two registered halves summed in the next stage, and SRAM read data passes
the wrapper's capture flop before any logic.

13.5 Crossing Paths
-------------------

Every path between the two clocks keeps a maximum delay of 11.1 ns, one
core period of the 90 MHz grade, without clock latency and without a hold
check. The same bound serves the 75 MHz grade. The request and
acknowledge levels end at synchronizers. The held buses of the crossing
(``req_addr``, ``req_write``, ``req_wdata`` and ``ack_rdata``) are launched
with or before the level that qualifies them, and that level takes at least
one full period of the receiving clock through its synchronizer, so a bus
that meets 11.1 ns is stable when it is sampled. The reset ports keep the same
bound and no hold check, because they are asserted asynchronously and
released through the synchronizer of each domain. The one exception is the
slave's synchronizer of the core reset, which ``apb_presetn`` clears
directly. Its release only lets that synchronizer sample ``core_rst_n``,
whose level it synchronizes like any other.

13.6 Hold Margin
----------------

The FFT delay lines are flop-to-flop shift paths with no logic. At
ff_n40C_1v95 a scan flop without reset has a clock to Q of at least 0.167 ns
and a hold requirement of at most -0.03 ns (typical slews), so a direct
connection has 0.167 + 0.03 - 0.04 = 0.16 ns of margin before skew and OCV,
and 0.14 ns at the flight revision's 60 ps. The delay line flops are placed in compact groups
on short clock branches, so their skew stays well below this and the room for
hold buffers stays near zero and free.

14 Flight Revision
==================

The engineering revision signs off on the base limits. The flight revision is
an ECO on its signed-off routed database, revision B0 from release 1.5, with
60 ps hold uncertainty and a 1.0 ns maximum transition. It changes no logic,
clock tree, macro, flop or pin, adds or resizes at most 1,500 cells and moves
at most 500, keeps setup WNS at zero or better at the slow corner, and keeps
hold buffers under 8% of cell area. It is proved equivalent to the RTL of
that revision and has its own sign-off configuration with its own locked
limits (the base limits with the flight figures), its own constraints for the
tighter figures, a frozen table against the base database and its own targets. The
long channel routes are where the tighter transition limit applies, and the
FFT delay lines are where the raised hold margin applies (section 13.6).

15 90 MHz Grade
===============

The 90 MHz grade is the layout of the engineering revision, one database and
one GDS, signed off at a core clock of 11.111 ns as level ``dfb-90``. Every
other limit is that of the engineering revision: ``apb_pclk`` at 25 MHz, scan
at 20 MHz, 40 ps hold uncertainty at ff_n40C_1v95, 1.5 ns maximum transition,
0.5 ns at every SRAM input, the port budgets of section 13.2 and the outline
of section 11.1. The latency bound of section 7.2 is counted in clocks and
does not change. The spectrum rate stays at one spectrum every 64 clocks.

The layout is built for the faster grade, so synthesis, placement and repair
all time ``core_clk`` at 11.111 ns. The 75 MHz revisions then meet their own
clock with the difference of 2.22 ns to spare. The budgets at 11.111 ns are
derived in the next table, with the same flop figures as section 13.2.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Path
     - Arithmetic
     - Left
   * - Register to register
     - 11.111 - 0.4 - 0.65 - 0.65
     - 9.41 ns for logic and wire
   * - SRAM read, half cycle
     - 5.556 - 0.53 - 0.4 - 0.65
     - 3.98 ns for wire and skew
   * - ``smp_*`` in, 4.7 ns
     - 11.111 - 4.7 - 0.4
     - 6.01 ns to the input register
   * - ``cel_*`` out, 6.7 ns
     - 11.111 - 6.7 - 0.4
     - 4.01 ns from the register's clock pin

A stage of section 13.4 holds no more logic at 90 MHz, but its adders must be
faster than ripple-carry chains. Synthesized for 13.333 ns, the 19-bit sums
of the FFT rotations and the mixer's product sums were ripple-carry chains
of full adders (about 0.75 ns a bit at the slow corner), and that netlist
misses 11.111 ns by 0.925 ns. Synthesized for 11.111 ns, the same sums get
carry networks where the timing needs them, for about 3% more cell area.
The RTL is the same for both grades.

The reset lengths of section 3.2 are given in nanoseconds and hold at the
faster clock, because each of the core's synchronizer stages then takes
less time. The crossing bound of section 13.5 is one period of this grade.
The SRAM power for the IR drop limit is scaled with the clock to 6 mW per
macro.

16 Change Record
================

16.1 Release 1.3
----------------

Release 1.3 of the engineering revision adds STATUS.saturated (bit 5) and
changes the RTL of the detector, the accumulator, the readout and the
registers to set it. The flight revision and the 90 MHz grade carry the bit
as well. Every other register, field, port, timing figure and latency is
unchanged, and STATUS bits [7:6] stay reserved. The RTL change is written so
that each of its terms is a net that the netlist of release 1.2 already
computes or a spare cell of one of the kinds of section 11.5, so that it can
also be made in metal only on that layout.

The change is made because a clamp left no trace before it. The detector
clamps P at 2^31 - 1 (section 5.4), the accumulator clamps its sum at
2^31 - 1 (section 5.5) and sat32 clamps each cell word (section 5.6), and
ground processing could not tell a clamped cell power from a true one. The
reachable clamps are summarized in the next table.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Clamp
     - Reached by legal input
     - Reason
   * - Detector
     - with det_shift 0 only, never in the first spectrum of a pulse
     - FFT magnitude bound of section 5.3
   * - Accumulator
     - yes
     - two large powers in one bin
   * - Readout, positive bound
     - never
     - S is at most 2^31 - 1 and the noise term is not negative
   * - Readout, negative bound
     - with NOISE_SCALE above 0x0100 only
     - Nz is at most 2^31 - 1

16.2 Input Recipes
------------------

The recipes in the next table reach each clamp within one short pulse
(N = 64). Each uses beam 2, orbit bin 0 and TABLE word 64 = 0 (tracking
frequency 0), COEF set 0, CTRL = 0x01 (enable, det_shift 0) unless named,
and one flagged pulse after at least 2N idle cycles. I and Q are equal in
every sample, and each event falls in channel 0 of beam 2. The reference
model's self-tests run every recipe.

.. list-table::
   :header-rows: 1
   :widths: 10 48 42

   * - Recipe
     - Input
     - Events
   * - D
     - COEF words 0 to 127 = 0x7FFF7FFF, an echo pulse of 3 frames of
       samples -2048
     - accumulator clamp in frame 1 (536,805,378 + 2,147,090,450), detector
       clamp (re^2 + im^2 = 2^31) and accumulator clamp in frame 2, cell
       0x7FFFFFFF
   * - A
     - as D with a pulse of 2 frames, or with 3 frames and CTRL = 0x11
       (det_shift 1)
     - accumulator clamp only, in the last frame (2,683,895,828 and
       2,415,689,738), cell 0x7FFFFFFF
   * - D0
     - COEF words p = 0x7FFF7FFF for every branch p, word 64 + p =
       0x80017FFF for p = 0 to 31 and 0x7FFF0000 for p = 32 to 63. An echo
       pulse of 4 frames whose sample 64 f + p is 2047 s[f], with
       s = (1, -1, 0, -1) for p = 0 to 31 and s = (-1, 1, -1, -1) for
       p = 32 to 63
     - bin 0 is exactly 0 in frames 0 to 2, detector clamp alone in frame 3,
       and 0 + (2^31 - 1) is no accumulator clamp, cell 0x7FFFFFFF
   * - R
     - COEF as D, a receive-only pulse of 1 frame of samples -2048,
       NOISE_SCALE2 = 0x0500 and no echo pulse of beam 2
     - readout clamp alone, Nz = 536,805,378 and a difference of
       -2,684,026,890, cell 0x80000000. With NOISE_SCALE2 = 0x0400 the
       difference is -2,147,221,512 and nothing clamps.

A STATUS write of 0x20 after the readout clears the bit, and a write of 0 or
of bits 0 to 4 alone leaves it set. Recipe R in the integration after a
cleared recipe A sets the bit again.

17 Derivative dfb32
===================

17.1 Configuration
------------------

``dfb32`` is a second block from the same RTL at N = 32, the lower end of
the accepted channel count. Its top module and GDS top cell are ``dfb32``,
so it can stand in one library beside ``dfb``. The top instantiates ``dfb``
with N = 32 as ``u_dfb``, so every instance and register name of section 4
carries the prefix ``u_dfb.`` in its netlist. Its ports, clocks, resets,
modes, port budgets, corners, margins and pin sides are those of ``dfb``,
and every rule of sections 2 to 13 holds with N = 32. ``cel_bin[5]`` is
always low and PARAMS reads 32. No flight revision and no 90 MHz grade of
the derivative are planned, so the engineering figures of section 13 apply:
hold uncertainty 40 ps, 1.5 ns maximum transition, 0.5 ns at every SRAM
input and 3% static drop at 5 mW per SRAM.

17.2 Memories
-------------

All nine macros of the derivative are 256x32 parts under the instance names
of section 8.1. Their use at N = 32 is given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Instance
     - Macro
     - Words in use at N = 32
   * - ``u_table``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 0 to 255, one per {beam, orbit}, as for N = 64
   * - ``u_hist0..2``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 0 to 127, four pages of 32
   * - ``u_coef``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - set 0 at 0 to 63, set 1 at 64 to 127
   * - ``u_sig0``, ``u_sig1``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 0 to 191, address {beam[2:0], bin[4:0]}
   * - ``u_noise0``, ``u_noise1``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 0 to 191, address {beam[2:0], bin[4:0]}

The accumulator banks are addressed by {beam[2:0], bin[LOG2N - 1:0]},
3 + LOG2N bits, which is 9 bits at N = 64 and 8 bits at N = 32. A bin
padded to 6 bits would put beams 4 and 5 on words 256 and up, which a
256-word part reads as beams 0 and 1. The bank part is chosen by N. Each
bank, its macro and its read capture register are written out in a generate
block named as the instance, so the synthesized names of the banks are those
of the releases before N became a parameter. A wrapper inside a generate
block would add a level to them.

Coefficient set s takes words s x 2N to s x 2N + 2N - 1, so set 1 of the
derivative is at APB 0x900 to 0x9FC. A COEF access at 0xA00 to 0xBFC reaches
words that the filter never reads at N = 32.

17.3 Figures
------------

The derivative's throughput and latency follow from sections 7 and 8 with
N = 32, as the next table gives.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - N = 32
     - Bound
   * - Spectrum interval
     - 32 clocks
     - one per N clocks
   * - Flag spacing
     - 256 clocks
     - 8N
   * - Readout of one integration
     - 192 words
     - 6N
   * - Flag to first cell word, budget (section 7.2)
     - 49 clocks
     - 96 clocks
   * - Flag to first cell word, RTL worst case (N + 16)
     - 48 clocks
     - 96 clocks
   * - Readout busy, worst case (49 + 6N - 1)
     - 240 clocks
     - 256 clocks

17.4 Outline
------------

The outline was fixed from the first synthesis of the derivative's RTL
(31,267 cells, run 027) at 46% utilization, counted as for ``dfb`` (cells,
taps and macros over the core area), and a west-to-east length of 1.6 times
the height. The areas are given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 52 28 20

   * - Content
     - Arithmetic
     - Area
   * - Nine 256x32 macros, 479.78 x 397.5 um each
     - 9 x 0.190713 mm2
     - 1.716 mm2
   * - Standard cells, flops counted as their scan twins
     - synthesized, 31,267 cells
     - 0.346 mm2
   * - Growth for clock tree and repair
     - 8% of the cells
     - 0.028 mm2
   * - Tap cells
     - 1.64% of the rows outside the macros
     - 0.049 mm2

With taps taking 0.46 / 28 = 1.64% of every row, the core is
(0.374 + 1.716 x (1 - 0.0164)) / (0.46 - 0.0164) = 4.6485 mm2. At an aspect of
1.6 with the margins of section 11.1, the core is 2,721.36 x 1,708.16 um
(628 rows) in a die of 2,767.87 x 1,729.92 um, 4.788 mm2. The locked goal
bars a die above 5.05 mm2, the outline that the contents of ``dfb`` would
give with these macros, and the floorplan check holds the utilization to
46% within two points.

17.5 Macro Rows
---------------

The rows follow section 11.2. Five filter macros in one row would need
5 x 479.78 + 6 x 60 = 2,759 um, more than the 2,721 um core, so each row
holds two filter macros and two accumulator banks and the table is stacked
outboard of the north-west filter macro. A row with its channels is
4 x 479.78 + 5 x 60 = 2,219 um, which leaves 2,721 - 4 x 479.78 - 2 x 60 =
682 um for the middle channel. The vertical stack of the placed design
(run 027) is given in the next table. Macro edges are snapped to the grid of
section 11.2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - West column
     - Accumulator part
   * - North edge channel
     - 62.24 um
     - 62.24 um
   * - ``u_table`` and channel below it
     - 397.5 + 64.8 um
     -
   * - North row macro
     - 397.5 um
     - 397.5 um
   * - Spine
     - 327.0 um
     - 789.3 um
   * - South row macro
     - 397.5 um
     - 397.5 um
   * - South edge channel
     - 61.62 um
     - 61.62 um

The west column keeps 327 um of spine beside the table's stack, against
510 um in ``dfb``. It holds the sample input registers in their 40 um strip
along the west edge and the first stages of the mixer, while the filter's
multipliers sit east of the column in the 789 um between the rows. The rows
of the west column outside the macros are 247,403 um2, and the placed design
puts 38,010 um2 of cells there, 15.4% (``dfb``: 12.5%), so the column holds
its logic without moving the table or growing the outline.

17.6 Clock Tree, Scan and Spares
--------------------------------

The core clock tree's sink clusters span 160 um instead of the 80 um of
``dfb``, so that a register-bank clock gate drives two leaves over about
75 um instead of a deeper branch (run 021). The eight
scan chains follow section 10, with chains 0 to 6 at 826 or 827 flops and
chain 7 at 86 APB flops. The spare cells follow section 11.5 at the
derivative's flop count: 588 spares in 33 clusters.
