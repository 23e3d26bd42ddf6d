============================================
DFB Doppler Filter-Bank Processor: Interface
============================================

1 Ports
=======

DFB has a sample input on its west edge, a cell output on its east edge, and
an APB3 slave, clocks, resets and scan ports on its north edge. Every port is
listed in the next table. Outputs are driven straight from flops. N is 64 in
this revision (section 2 of ``doc/specification.rst``).

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 14 54

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 75 MHz (13.333 ns).
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low. Held low for at least 240 ns with both
       clocks running (section 7.1).
   * - ``smp_valid``
     - in
     - 1
     - ``core_clk``
     - Sample valid. A pulse is an unbroken run of valid samples.
   * - ``smp_i``
     - in
     - 12
     - ``core_clk``
     - In-phase sample, signed.
   * - ``smp_q``
     - in
     - 12
     - ``core_clk``
     - Quadrature sample, signed.
   * - ``smp_beam``
     - in
     - 3
     - ``core_clk``
     - Beam number, 0 to 5. Taken from the first sample of a pulse.
   * - ``smp_orbit``
     - in
     - 5
     - ``core_clk``
     - Orbit-angle bin. Taken from the first sample of a pulse.
   * - ``smp_rxonly``
     - in
     - 1
     - ``core_clk``
     - Receive-only (noise) pulse. Taken from the first sample of a pulse.
   * - ``smp_intend``
     - in
     - 1
     - ``core_clk``
     - Integration end, high on the last sample of the last pulse.
   * - ``cel_valid``
     - out
     - 1
     - ``core_clk``
     - Cell word valid. High for 6N consecutive clocks per readout.
   * - ``cel_data``
     - out
     - 32
     - ``core_clk``
     - Cell power, signed. Defined while ``cel_valid`` is high.
   * - ``cel_beam``
     - out
     - 3
     - ``core_clk``
     - Beam of the word, 0 to 5.
   * - ``cel_bin``
     - out
     - 6
     - ``core_clk``
     - Channel number of the word. Bit 5 is 0 when N is 32.
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 25 MHz (40 ns), asynchronous to ``core_clk``.
   * - ``apb_presetn``
     - in
     - 1
     - asynchronous
     - APB reset, active low. Held low for at least 240 ns with both
       clocks running (section 7.1).
   * - ``apb_psel``
     - in
     - 1
     - ``apb_pclk``
     - APB select.
   * - ``apb_penable``
     - in
     - 1
     - ``apb_pclk``
     - APB enable, high in the access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - 1 for a write, 0 for a read.
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - Byte address. Bits [1:0] must be 0.
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - Read data. Defined when ``apb_pready`` is high in a read with
       ``apb_pslverr`` low.
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - Transfer complete. Low during wait states and in reset.
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - Error response, valid with ``apb_pready``.
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable. 0 in mission mode.
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode. Bypasses both reset synchronizers. 0 in mission mode.
   * - ``scan_in``
     - in
     - 8
     - both
     - Scan chain inputs. Chains 0 to 6 are in ``core_clk``, chain 7 in
       ``apb_pclk``.
   * - ``scan_out``
     - out
     - 8
     - both
     - Scan chain outputs, same chains as ``scan_in``.

The port timing is given in the next table. Delays are relative to the named
clock at the block boundary, with 0 ns as the minimum.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Ports
     - Mode
     - Delay
     - Note
   * - ``smp_*``
     - ``func``
     - 4.7 ns in
     - captured by port registers at the west edge
   * - ``cel_*``
     - ``func``
     - 6.7 ns out
     - launched by flops at the east edge
   * - ``apb_*``
     - ``func``
     - 18 ns in and out
     - 40 ns period
   * - ``scan_*``
     - ``func``
     - 40% of the period
     -
   * - all ports
     - ``shift``, ``capture``
     - 40% of the period
     - both clocks 50 ns

2 Sample Link
=============

A sample is taken at every rising edge of ``core_clk`` with ``smp_valid``
high. Legal input obeys the following rules:

* at least 2N idle cycles separate two pulses,
* every pulse holds a whole number of N-sample frames,
* ``smp_beam`` is 0 to 5,
* ``smp_intend`` is high on the last sample of the last pulse of an
  integration, and integration-end flags are at least 8N clocks apart.

The input needs no idle cycles within a pulse and gives no back pressure. A
pulse that breaks a rule is handled as given in section 8, and the block keeps
running.

3 Cell Link
===========

At the end of each integration the block sends 6N words on consecutive clocks
with ``cel_valid`` high. Each word carries the beam and channel that it
belongs to, so the order need not be inferred. Beams 0 to 5 are each sent
once. Within a beam the channels come in FFT output order, that is channel
bitrev(j) for j = 0 to N - 1 (0, 32, 16, 48 and so on for N = 64). The beams
come in ascending order, except that the beam of a cut-through spectrum comes
first (section 7.1 of ``doc/specification.rst``). The east neighbour takes
the first word at most 96 core clocks after the edge that takes the last
sample of the flagged pulse at the west pins (section 7.2 of
``doc/specification.rst``). The word is sat32(S - ((scale x Nz) >> 8)) as
defined in section 5.6 of ``doc/specification.rst``, and a word that sat32
clamps sets STATUS.saturated. Only the negative bound can be reached.

4 APB Transfers
===============

4.1 Protocol
------------

The slave is APB3 with wait states and error responses. The setup phase is
the ``apb_pclk`` edge that samples ``apb_psel`` high. The slave starts a
transfer on ``apb_psel`` high whether or not ``apb_penable`` is already high,
so a transfer whose setup phase it missed in reset is still started. The
transfer completes at the first edge in the access phase that samples
``apb_pready`` high. ``apb_pslverr`` is valid only at that edge.

4.2 Crossing
------------

Every register and memory is in the core domain, and the slave reaches it by
a request and acknowledge handshake.

1. At the setup phase the slave raises ``req``. At the same edge it loads
   ``req_addr``, ``req_write`` and ``req_wdata``, and it holds them until it
   raises the next request.
2. The core sees ``req`` through a two-flop synchronizer, performs the access,
   loads ``ack_rdata`` for a read and raises ``ack``.
3. The slave sees ``ack`` through a two-flop synchronizer, then raises
   ``apb_pready`` with ``apb_prdata`` taken from ``ack_rdata`` and
   ``apb_pslverr`` low, and lowers ``req``.
4. The core lowers ``ack`` once it sees ``req`` low. The slave raises no new
   request while its synchronized ``ack`` is high.

The core holds ``ack_rdata`` from ``ack`` until ``req`` falls, so a later SRAM
read cannot replace the read data. ``ack_rdata`` is not reset, so a core
reset does not replace it either.

4.3 Wait States
---------------

The number of wait states depends on the phase of the two clocks. The next
table gives the bounds for a transfer that finds the previous handshake
settled.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Transfer
     - Minimum
     - Maximum
     - Note
   * - Address error
     - 0
     - 0
     - decided in the APB domain
   * - Any core address while the slave reads the core as in reset
     - 0
     - 0
     - ``apb_pslverr`` high
   * - Register, TABLE
     - 3
     - 5
     - a TABLE write held for a lookup stays within the bound
   * - COEF
     - 3
     - 5 plus the port wait
     - see section 6.2

The maximum follows from the synchronizers. The core sees ``req`` at most 3
core edges after the setup phase (40 ns, the first edge may be lost to
metastability), performs a register access at the next edge and a TABLE
access within 2 more, so ``ack`` rises at most 80 ns after the setup phase.
The slave sees it at most 3 ``apb_pclk`` edges later and drives
``apb_pready`` from a flop one edge after that, so the transfer completes at
the sixth edge after the setup phase. A transfer that starts while the
previous acknowledge is still falling waits up to 3 more cycles, for at most
8 wait states.

5 Registers
===========

5.1 Address Map
---------------

The address map is given in the next table. Offsets are bytes from the
block's base. Unused bits read 0. Writes to read-only registers and bits are
ignored and complete with OKAY. Any other address, or ``apb_paddr[1:0]`` not
0, completes with ``apb_pslverr`` high and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 20 22 12 46

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - CTRL
     - RW
     - enable, coefficient set, detector shift
   * - 0x004
     - STATUS
     - RW1C, RO
     - sticky errors, saturation, readout busy
   * - 0x008
     - INTEGRATIONS
     - RO
     - completed readouts
   * - 0x010 to 0x024
     - NOISE_SCALE0 to 5
     - RW
     - noise scale of beam b at 0x010 + 4b
   * - 0x030
     - PARAMS
     - RO
     - channel count N
   * - 0x400 to 0x7FC
     - TABLE
     - RW
     - tracking table, 256 words
   * - 0x800 to 0xBFC
     - COEF
     - RW
     - coefficient memory, 256 words

The addresses 0x00C, 0x028, 0x02C, 0x034 to 0x3FC and 0xC00 to 0xFFC are
unmapped.

5.2 CTRL
--------

CTRL is sampled at the first sample of each pulse, and its fields travel with
the pulse. Its fields are given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 10 50

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [0]
     - enable
     - RW
     - 0
     - Accept pulses. A pulse that starts while it is 0 is dropped and sets
       STATUS.disabled.
   * - [1]
     - coef_set
     - RW
     - 0
     - Coefficient set used by the pulse.
   * - [3:2]
     - reserved
     - RO
     - 0
     -
   * - [7:4]
     - det_shift
     - RW
     - 0
     - Detector right shift, 0 to 15.
   * - [31:8]
     - reserved
     - RO
     - 0
     -

5.3 STATUS
----------

Bits 0 to 5 are sticky. Each is set by its event and cleared by writing 1 to
it, and a write of 0 leaves it unchanged. Section 8 gives the outcome of a
write in the cycle of a new event. The core reset clears the sticky bits, and
the APB reset leaves them. The fields are given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 10 50

   * - Bits
     - Field
     - Access
     - Reset
     - Set when
   * - [0]
     - gap
     - RW1C
     - 0
     - a pulse starts less than 2N idle cycles after the previous one
   * - [1]
     - beam
     - RW1C
     - 0
     - a pulse has beam 6 or 7
   * - [2]
     - disabled
     - RW1C
     - 0
     - a pulse starts while CTRL.enable is 0
   * - [3]
     - partial
     - RW1C
     - 0
     - an accepted pulse ends with a partial frame
   * - [4]
     - overrun
     - RW1C
     - 0
     - a flag arrives at the end of its pulse while the readout is busy,
       and is ignored
   * - [5]
     - saturated
     - RW1C
     - 0
     - the detector clamps P in a bin that the accumulator adds, the
       accumulator clamps a sum that it writes, or sat32 clamps a word that
       is sent on the cell link (sections 5.4 to 5.6 of
       ``doc/specification.rst``)
   * - [7:6]
     - reserved
     - RO
     - 0
     -
   * - [8]
     - busy
     - RO
     - 0
     - 1 from an honoured flag until the readout's last word
   * - [31:9]
     - reserved
     - RO
     - 0
     -

5.4 INTEGRATIONS, NOISE_SCALE and PARAMS
----------------------------------------

The remaining registers are given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 14 42

   * - Register and bits
     - Access
     - Reset
     - Format
     - Description
   * - INTEGRATIONS [31:0]
     - RO
     - 0
     - unsigned
     - Readouts whose last word has been sent. Wraps to 0.
   * - NOISE_SCALEb [15:0]
     - RW
     - 0x0100
     - unsigned Q8.8
     - Noise scale of beam b, sampled when a readout starts. The reset value
       is 1.0.
   * - NOISE_SCALEb [31:16]
     - RO
     - 0
     -
     - reserved
   * - PARAMS [7:0]
     - RO
     - N (0x40)
     - unsigned
     - Channel count of this revision.
   * - PARAMS [31:8]
     - RO
     - 0
     -
     - reserved

6 Memories
==========

6.1 TABLE
---------

TABLE word w = (``apb_paddr`` - 0x400) / 4 is the entry for beam
w[7:5] = ``apb_paddr[9:7]`` and orbit bin w[4:0] = ``apb_paddr[6:2]``. Bits
[23:0] hold the NCO frequency word F, added to the phase once per sample in
units of 2^-24 cycles per sample. Bits [31:24] are stored and read back but not
used. Entries of beams 6 and 7 are never looked up. The table is not reset and
must be written before the first pulse.

6.2 COEF
--------

COEF word w = (``apb_paddr`` - 0x800) / 4 = s 2N + pair N + p holds two 16-bit
signed (Q1.15) coefficients of set s for branch p. Bits [15:0] hold tap
2 pair and bits [31:16] tap 2 pair + 1, and tap k of branch p is
h_s[(3 - k) N + p] of the 4N-tap prototype. The layout for N = 64 is given in
the next table.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Words
     - Bits [15:0]
     - Bits [31:16]
   * - 128 s + p, p = 0 to 63
     - tap 0, h_s[192 + p]
     - tap 1, h_s[128 + p]
   * - 128 s + 64 + p, p = 0 to 63
     - tap 2, h_s[64 + p]
     - tap 3, h_s[p]

With N = 32 the sets are words 64 s + p and 64 s + 32 + p, and words 128 to
255 are stored but not used. The memory is not reset and must be written
before the first pulse.

The filter owns port 0 of ``u_coef`` while it reads coefficients, which is in
every cycle of an accepted pulse and for at most 8 cycles after its last
sample. It sets up the read for a sample at the fourth ``core_clk`` edge
after the edge that takes the sample at the west pins. A dropped pulse is not
filtered and holds no filter read. The core sets up an APB access to COEF at
the fourth ``core_clk`` edge after ``req`` rises, or at the fifth if the
synchronizer loses the first, and while the filter sets up reads the access
waits with ``apb_pready`` low for the first edge without one. An access
therefore also waits for an accepted pulse whose first sample is taken at
the first ``core_clk`` edge after ``req`` rises if that edge is lost, and
never for a later pulse. With legal traffic every gap between pulses is at
least 2N cycles, so a COEF access completes within the first gap after it
starts. No APB write to COEF happens while a pulse is being filtered, so a
pulse sees each word either old or new. To change a filter without a pulse
seeing a mix of old and new words, write the inactive set and then switch
CTRL.coef_set.

7 Resets
========

7.1 Reset Lengths and Release
-----------------------------

Each reset must be held low for at least 6 ``apb_pclk`` cycles (240 ns, 18
core cycles). Both clocks must run at their rated frequencies while a reset
is held, for at least this length. Section 3.2 of ``doc/specification.rst``
derives it.
Each reset is released through a two-flop synchronizer, so its domain leaves
reset at the second edge of its clock after the port rises. With
``test_mode`` high the synchronizers are bypassed. No port accepts a transfer
while the logic behind it is in reset. The first accesses after each reset
are given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - After
     - Outcome
   * - ``core_rst_n`` rises, samples
     - Samples at the first two ``core_clk`` edges are ignored and samples
       from the third edge on are taken. The gap counter starts at 0, so a
       pulse taken less than 2N cycles after that edge is dropped with
       STATUS.gap.
   * - ``core_rst_n`` rises, APB
     - A transfer whose setup phase is at the first or second ``apb_pclk``
       edge after the rise completes with ``apb_pslverr`` high and no effect.
       From the fourth edge on it is served. At the third edge either outcome
       is allowed.
   * - ``apb_presetn`` rises
     - The slave leaves reset at the second ``apb_pclk`` edge and acts from
       the third. A transfer whose setup phase is at the second edge or
       earlier is held with ``apb_pready`` low and started at the third
       edge, with the wait states of section 4.3 counted from that edge.
       The slave's view of the core reset samples ``core_rst_n`` from the
       first edge, so at the third edge it reads the core as in reset if
       ``core_rst_n`` was low at the first. Section 7.2 gives the outcome.

7.2 Resets against Transfers
----------------------------

The outcome of a reset that meets an APB transfer is given in the next table.
In every case no transfer is performed twice, a register write takes effect
completely or not at all, and a TABLE or COEF word holds its old or its new
value, never a mix.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Reset
     - Transfer at the reset
     - Outcome
   * - Core alone
     - setup phase while the slave reads the core as in reset
     - completes in its first access cycle with ``apb_pslverr`` high, no
       effect
   * - Core alone
     - waiting for ``ack``
     - completes with ``apb_pslverr`` high within 4 ``apb_pclk`` cycles of
       the reset, or 5 if the slave's core reset synchronizer loses its
       first edge (specification, section 3.2). A register write has no
       lasting effect, because the register returns to its reset value.
   * - Core alone
     - TABLE or COEF write waiting or issued
     - the word is old if the write was not issued before the write side
       entered reset (at most 3 core edges after the reset), and new if it
       was
   * - Core alone
     - ``ack`` seen by the slave before the reset
     - completes with OKAY, and a read returns the word that the core read.
       If ``ack`` and the reset reach the slave in the
       same cycle, the transfer completes with ``apb_pslverr`` high.
   * - APB alone
     - any
     - the transfer is abandoned without a response. The core, its
       registers and any pulse or readout are untouched. A request that the
       core acts on after the reset is performed with its own fields, and a
       transfer set up during the reset is served once after it. A held TABLE or COEF
       access that the core has not issued when it sees ``req`` fall is
       cancelled, and one already issued completes entirely.
   * - Both
     - any
     - no response. Registers return to their reset values, and a TABLE or
       COEF word is old or new. The release order is free. A transfer held
       across both resets, or set up at the third ``apb_pclk`` edge after
       ``apb_presetn`` rises, always completes. It is served if
       ``core_rst_n`` was high at the first edge after ``apb_presetn``
       rose, and completes with ``apb_pslverr`` high if it was low. Either
       outcome is allowed if ``core_rst_n`` rises at that edge.

A core reset also stops a readout. ``cel_valid`` goes low at once, the
readout is not resumed, and INTEGRATIONS returns to 0. An APB reset does not
affect the data path.

8 Shared Resources and Order
============================

The next table lists every case where two requests can meet on one address or
resource, with the outcome or the statement that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - TABLE write and the lookup of the same entry in the same cycle
     - The write is held one cycle, and the lookup returns the old entry.
   * - TABLE write and the lookup of another entry, or a TABLE read and any
       lookup
     - Both proceed in the same cycle.
   * - TABLE write and the pulse that uses the entry
     - The lookup is made once, at the first sample. A pulse uses the old
       or the new word for its whole length.
   * - COEF access and a filter read of port 0
     - The APB access waits for the first cycle without a filter read, at
       most 8 cycles after the last sample of the pulse being filtered.
   * - COEF read in the last cycle of a gap, then the next pulse's reads
     - The read word is held in the core's read-data register until ``req``
       falls, so the pulse's reads cannot replace it.
   * - COEF write and a pulse start
     - A pulse whose first sample is at the west pins before the setup phase
       of the write uses the old word, and one whose first sample comes after
       the transfer completes uses the new word. Which pulse in between first
       uses it is free (section 6.2 gives the RTL's edges).
   * - CTRL write and a pulse start
     - A pulse whose first sample is at the west pins before the setup phase
       of the write uses the old value, and one whose first sample comes after
       the transfer completes uses the new value. Which pulse in between first
       sees the write is free. No pulse mixes two settings.
   * - NOISE_SCALE write and a readout start
     - A readout whose flagged pulse ends at the west pins before the setup
       phase uses the old value, and one whose pulse ends after the transfer
       completes uses the new value. Between these the order is free. No
       readout mixes two scales.
   * - STATUS write of 1 and a new event for the same bit in the same cycle,
       for any of bits 0 to 5 (saturated included)
     - The bit stays set, so no event is lost.
   * - STATUS read and a clamp that sets STATUS.saturated
     - A read performed in a core cycle after the clamp returns the bit set.
       A read performed in the cycle of the clamp may return either value.
   * - INTEGRATIONS read and its increment
     - The read returns the count before or after the increment. The order
       is free.
   * - STATUS.busy read and a readout start or end
     - The read returns the state at the core cycle in which it is performed.
   * - Flag and a busy readout
     - The flag is ignored, STATUS.overrun is set, and the integration goes
       on in the same pair. Flags at least 8N clocks apart never meet a busy
       readout. When the flagged pulse's last sample is taken at the west pins
       within 3 clocks of the edge at which the east neighbour takes the
       readout's last word, either outcome is allowed.
   * - Flag on a dropped pulse
     - The flag is taken at the end of the pulse as for an accepted pulse,
       and an honoured flag starts a readout within the 96-clock bound.
   * - Accumulator and readout on the SRAM banks
     - The accumulator writes port 0 and reads port 1 of the active pair. The
       readout reads port 1 of the finished pair, after the accumulator's
       last read of a cut-through spectrum. No port carries two accesses in
       one cycle.
   * - History write and tap reads
     - The write goes to the page of the current frame, and the reads go to
       the three older pages. They never meet.

9 Errors
========

Errors never stop the block. A pulse that breaks a rule of section 2 is
handled as given in the next table, and its integration-end flag is still
taken.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Condition at the first sample
     - Action
     - STATUS
   * - Gap below 2N idle cycles
     - whole pulse dropped
     - gap
   * - Beam 6 or 7
     - whole pulse dropped
     - beam
   * - CTRL.enable 0
     - whole pulse dropped
     - disabled
   * - Length not a multiple of N (accepted pulse)
     - last partial frame dropped
     - partial
   * - Flag while the readout is busy
     - flag ignored
     - overrun

Several drop conditions can hold for one pulse, and each sets its own bit.
After a dropped or partial flagged pulse the readout waits until the
accumulator holds no spectrum of the finished pair, or cuts through the last
complete spectrum still in flight, and the 96-clock bound holds in both cases.
An APB error leaves no trace in STATUS.

10 Derivative dfb32
===================

The block ``dfb32`` has the ports, address map, registers, transfers,
resets and ordering rules of this document with N = 32. Where it differs
from ``dfb`` is listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``dfb``
     - ``dfb32``
   * - PARAMS [7:0]
     - 0x40
     - 0x20
   * - ``cel_bin``
     - 0 to 63
     - 0 to 31, bit 5 always low
   * - Words of one readout
     - 384
     - 192
   * - Idle cycles between pulses, at least
     - 128
     - 64
   * - Pulse length
     - a multiple of 64 samples
     - a multiple of 32 samples
   * - Flag spacing, at least
     - 512 clocks
     - 256 clocks
   * - COEF set 0
     - 0x800 to 0x9FC
     - 0x800 to 0x8FC
   * - COEF set 1
     - 0xA00 to 0xBFC
     - 0x900 to 0x9FC
   * - COEF words not read by the filter
     - none
     - 128 to 255 (0xA00 to 0xBFC), stored and read back

The cell order within a beam is bitrev(j) on 5 bits (0, 16, 8, 24 and so
on). The TABLE and every register field are the same as in ``dfb``.
