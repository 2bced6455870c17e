Dauphin-THP interface
=====================

The precoder takes one tone per ``clk`` cycle on a valid/ready stream, reads the
tone's coefficient word from SRAM, runs the four-line recursion in one of six
tiles and presents the precoded points on the east edge after a fixed latency.
Software configures it and writes the coefficient words over APB on ``pclk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 100 MHz (25 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk`` (25 MHz in scan shift)
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - Tone on ``in_tone`` and ``in_point`` is valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - Registered. High when the core is out of reset, ``CTRL.ENABLE`` is
       set and the core holds the value of ``LINE_ENABLE`` (see Resets).
       Cleared asynchronously when ``rst_n`` falls
   * - ``in_tone``
     - in
     - 11
     - ``clk``
     - Tone index, 0 to 2047
   * - ``in_point``
     - in
     - 128
     - ``clk``
     - Four complex points in QR line order. Line k is ``[32k+31:32k]``, with
       I in the low half and Q in the high half, 16-bit two's complement
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - Registered. One pulse per accepted tone, no back-pressure. Cleared
       asynchronously when ``rst_n`` falls
   * - ``out_tone``
     - out
     - 11
     - ``clk``
     - Tone index of the precoded points
   * - ``out_point``
     - out
     - 128
     - ``clk``
     - Precoded points, same layout as ``in_point``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data, registered
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Registered. Low to extend the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Registered, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also opens every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - Bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 9
     - ``clk``, ``pclk``
     - Chains 0 to 7 on ``clk``, chain 8 on ``pclk``
   * - ``scan_out``
     - out
     - 9
     - ``clk``, ``pclk``
     - Chain outputs, tied low before scan insertion

The design has two modes. In functional mode ``scan_en`` and ``test_mode`` are
held at 0. In scan shift both are 1, both clocks run at 25 MHz, and ``rst_n``
and ``presetn`` are held high. Every other combination is outside this
contract.

Tone stream
-----------

A tone is accepted at a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both high. Every accepted tone appears exactly once on
``out_valid``, ``out_tone`` and ``out_point``, in acceptance order, 18 cycles
later. A tone accepted at edge n is loaded into the output register at edge
n+18, and ``out_valid`` is then high for that one cycle. ``in_ready`` does not
depend on ``in_valid``, and it never falls because of tone or coefficient
traffic, so the stream sustains one tone per cycle. The source may drop
``in_valid`` or change the tone before it is accepted.

``out_tone`` and ``out_point`` hold the last tone's values between pulses. The
core reset clears them to zero from the second ``clk`` edge after ``rst_n``
falls. A tone due at the first ``clk`` edge after ``rst_n`` falls gets no pulse
but may still load ``out_tone`` and ``out_point``.

Tone indices need not be ascending or distinct. The coefficient word of tone t
is read from bank ``t[0]`` at row ``t[10:1]``.

Coefficient word
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[23:0]``
     - b10, feedback from line 0 to line 1
   * - ``[47:24]``
     - b20
   * - ``[71:48]``
     - b21
   * - ``[95:72]``
     - b30
   * - ``[119:96]``
     - b31
   * - ``[143:120]``
     - b32
   * - ``[167:144]``
     - g0, diagonal gain of line 0
   * - ``[191:168]``
     - g1
   * - ``[215:192]``
     - g2
   * - ``[239:216]``
     - g3
   * - ``[243:240]``
     - w0, modulo width of line 0
   * - ``[247:244]``
     - w1
   * - ``[251:248]``
     - w2
   * - ``[255:252]``
     - w3

Each 24-bit coefficient holds I in ``[11:0]`` and Q in ``[23:12]``, 12-bit two's
complement Q1.10. A width field w wraps its line to w+1 bits.

Line enable
-----------

Each tone is precoded with one 4-bit line mask m, the core's copy of
``LINE_ENABLE``. Where bit j of m is 0, the tone is computed as if its
coefficient word held g_j = 0 and b_kj = 0 for every k > j. The output of line j
is then exactly 0, and line j feeds nothing to the later lines. The width
fields are not masked. Every other line is bit-exact with the reference model
run with the same mask. With m = 0xF every tone is precoded exactly as without
the mask.

The mask is applied whole at the dispatch stage, three edges after the tone is
accepted. A tone accepted at edge n uses the mask that the core holds just
before edge n+3.

APB registers
-------------

Every access is 32 bits. Addresses that are not listed read as zero, ignore
writes and complete with OKAY. Registers with no reset value read as unknown
until software first writes them.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``ENABLE``: tone input enabled. Other bits read 0
   * - 0x004
     - ``STATUS``
     - RO
     - 0x2
     - Bit 0 ``BUSY``: set at the edge that completes a command and cleared
       once the APB side sees the core acknowledge fall, two to four ``pclk``
       edges later. Bit 1 ``CORE_RESET``: the core is in reset, as seen on
       ``pclk``. Bit 2 ``ABORTED``: the last coefficient command was cut by a
       core reset
   * - 0x008
     - ``COEF_TONE``
     - RW
     - none
     - Bits 10:0, tone index of the next coefficient command. Bits 31:11
       read 0
   * - 0x00C
     - ``COEF_CMD``
     - WO
     -
     - Write 1 to write ``COEF_WDATA`` to the tone's word, or 2 to read the
       word into ``COEF_RDATA``. Reads as 0
   * - 0x010
     - ``LINE_ENABLE``
     - RW
     - 0xF
     - Bits 3:0, one per line in QR order. A line whose bit is 0 is not
       precoded and feeds no other line. Bits 31:4 read 0
   * - 0x020 + 4i
     - ``COEF_WDATA`` i (i = 0..7)
     - RW
     - none
     - Word bits ``[32i+31:32i]`` for the next write command
   * - 0x040 + 4i
     - ``COEF_RDATA`` i (i = 0..7)
     - RO
     - none
     - Word bits ``[32i+31:32i]`` of the last completed read command

A register write takes effect, and read data are registered, at the ``pclk``
edge that ends the setup phase. Every access completes without wait states
except a write of 1 or 2 to ``COEF_CMD`` and a write to ``LINE_ENABLE``.
Writes to ``STATUS`` and ``COEF_RDATA`` are ignored. ``apb_pready`` and ``apb_pslverr`` are high only in the last cycle of
an access phase and low at every other time.

With its bank free, a write command completes after four or five wait states
and a read command after five or six, depending on the phase of the two
clocks. A command written while ``STATUS.BUSY`` is set waits until it clears.

A write of 1 or 2 to ``COEF_CMD`` starts a command. The whole 32-bit value is
compared, and any other value completes at once with OKAY and changes nothing,
even while the core is in reset. A command holds ``apb_pready`` low until it has
completed in the core, and then completes with OKAY and clears
``STATUS.ABORTED``. If the core is in reset when the command starts, or enters
reset before the command completes, the access completes with ``apb_pslverr``
high and sets ``STATUS.ABORTED``. An aborted read leaves ``COEF_RDATA`` as it
was, and so does a read cut by ``presetn`` before ``apb_pready`` rises. A
read cut by ``presetn`` in the cycle in which ``apb_pready`` is high leaves
the new word in ``COEF_RDATA``, because the word is copied at the edge that
raises ``apb_pready``. After an aborted command ``STATUS.BUSY`` reads 1 only
while the APB side still sees an acknowledge that the core raised before its
reset, so it is usually clear. A core reset that falls after the core has
acknowledged a command lets the command complete without ``apb_pslverr``, and
since the reset clears the acknowledge, ``STATUS.BUSY`` can then clear from
the next ``pclk`` edge on.

A change of ``CTRL.ENABLE`` reaches ``in_ready`` within three ``clk`` edges of
the ``pclk`` edge that writes it, while the line enables are in step (see
Resets). Tones already accepted complete normally when ``ENABLE`` is cleared.

Line enable writes
------------------

A write to ``LINE_ENABLE`` is carried to the core by a request/acknowledge
handshake of its own, with the 4-bit value held stable while the request is
high. It follows the rules of the coefficient commands: the core copies the
value in the first cycle in which its synchronized request reads 1, and the APB
side raises no new request until its synchronized acknowledge reads 0. It never
waits for an SRAM bank, and it shares nothing with ``COEF_CMD``.

A write holds ``apb_pready`` low until the core has taken the value. Let P0 be
the ``pclk`` edge that ends its setup phase. The counts below are for the
nominal clock periods (20 and 10 ns). Since the clocks are asynchronous, a
``clk`` edge that falls just after a ``pclk`` edge can save one wait state when
the ratio drifts. With the handshake idle:

- At P0 the register takes the new value and the request rises.
- The core mask takes the value at the third ``clk`` edge after P0, and its
  acknowledge rises at the same edge.
- ``apb_pready`` rises at P4 and the access completes with OKAY at P5, after
  exactly four wait states.

Every tone dispatched after the access completes, and so every tone accepted at
or after the ``clk`` edge that follows P5, uses the new mask. Tones accepted
before that use the old mask or the new one, each whole.

A write that finds the handshake busy waits with ``apb_pready`` low. The
register takes the value, and the write raises its own request, at the first
``pclk`` edge at which no request is high, the synchronized acknowledge reads 0
and no resend is due. Two writes back to back therefore take six wait states
for the second. With one resend in flight (see Resets), a resend raised at P0
keeps the write waiting until its own request rises at P8, and the access
completes at P13, after twelve wait states. A write whose setup phase ends in
the window after ``presetn`` in which ``STATUS.CORE_RESET`` reads its reset
value also waits for that window to close and for the resend of 0xF, so it
takes up to 16 wait states, the worst case. A write never completes on the
acknowledge of a resend.

If the core is in reset when a write starts, or enters reset before the write
completes, the access completes at once with ``apb_pslverr`` high, as a
coefficient command does. ``LINE_ENABLE`` still takes the new value, and the
core receives it by the resend once it leaves reset. ``LINE_ENABLE`` therefore
always reads the value of the last write. ``STATUS.ABORTED`` belongs to the
coefficient commands and is not changed. A write in the window after
``presetn`` in which ``STATUS.CORE_RESET`` reads its reset value waits with
``apb_pready`` low, as a command does.

A read of ``LINE_ENABLE`` has no wait states and returns the register, which can
be ahead of the core's mask while a write is in flight.

Coefficient commands
--------------------

A command is one request/acknowledge handshake between ``pclk`` and ``clk``.
The APB side raises its request with ``COEF_TONE``, the operation and
``COEF_WDATA`` held stable. The core copies them in the first cycle in which
its synchronized request reads 1 and then waits for its bank. The command is
issued to the four SRAMs of bank ``tone[0]`` at the first ``clk`` edge at which
no accepted tone reads that bank. A tone accepted at edge n reads its bank at
edge n+1. A write is one whole 256-bit word, issued to the four SRAMs at the
same edge.

After a write is issued, or once the data of a read are held, the core raises
its acknowledge. The APB side copies the read data in the first cycle in which
its synchronized acknowledge reads 1, completes the access and drops its
request. The core drops its acknowledge once its synchronized request reads 0.
The APB side raises no new request until its synchronized acknowledge reads 0,
and a ``COEF_CMD`` access that arrives meanwhile waits with ``apb_pready`` low.

The bank is free in every cycle in which the tone stream uses the other bank or
is idle. While tone parities alternate, a command therefore waits at most two
cycles for its bank. A stream that stays on one bank, for example only even
tones, holds a command back for as long as it stays there. Between symbols the
command is issued at once.

Requests that meet
------------------

- Tone read and write of the same word. The bank does one access per edge. A
  tone that reads at an edge after the write was issued sees the new word, and
  one that reads earlier sees the old word. A tone never sees a partly written
  word.
- Tone read and coefficient read of the same word. Both return the word as it
  is at their own edge.
- Tone read and command at the same edge on one bank. The tone takes the bank,
  and the command waits.
- Back-to-back commands. They are carried out in APB order, each finished
  before the next request rises.
- A command while one is in flight. The second ``COEF_CMD`` access waits for
  the first to complete. Register accesses other than ``COEF_CMD`` cannot occur
  while a ``COEF_CMD`` access is extended, since APB has one transfer at a
  time.
- A command while the core is in reset. It completes at once with
  ``apb_pslverr`` and raises no request.
- ``LINE_ENABLE`` write and coefficient command. Each has its own handshake and
  APB carries one at a time, so they complete in APB order. The word is read at
  edge n+1 of a tone and the mask applied at edge n+3, so a tone that reads the
  bank just after a write was issued and is dispatched just before a mask change
  uses the new word with the old mask. Every tone accepted after both accesses
  have completed uses both.
- ``LINE_ENABLE`` write and tones. The core mask changes all four bits at one
  edge, and a tone is masked whole at its dispatch edge.

Resets
------

Both clocks must run while either reset is asserted. Outside resets either
clock may stop, and a transfer between the clocks then waits for it. The SRAM
contents are not cleared by either reset.

Edge counts across a clock domain or a synchronizer hold for an input that
changes clear of the first stage's setup and hold window, as in zero-delay
simulation. In silicon one more edge can be taken.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n`` alone
     - 200 ns
     - ``in_ready`` and ``out_valid`` fall at once. The rest of the core is
       reset from the second ``clk`` edge after ``rst_n`` falls, so that
       SRAM enables and addresses change only at clock edges. Tones in flight
       are lost. The core mask returns to 0xF and the line enables fall out of
       step. Once the APB side sees the core out of reset it resends
       ``LINE_ENABLE``, and ``in_ready`` rises, if ``CTRL.ENABLE`` is set, at
       the third ``clk`` edge after the ``pclk`` edge that sees the resend's
       acknowledge, which is the ninth ``pclk`` edge after ``rst_n`` rises.
       At the nominal clock periods that is no later than the 21st ``clk``
       edge after ``rst_n`` rises. A
       command issued
       to the SRAMs before the reset is written whole, and a command not yet
       issued is dropped. Its APB access completes with ``apb_pslverr``, and the
       word then holds either its old or its new value, whole. Software reads
       it back or writes it again. ``STATUS.CORE_RESET`` reads 1 in data
       registered from the third ``pclk`` edge after ``rst_n`` falls up to the
       fourth after it rises.
   * - ``presetn`` alone
     - 200 ns
     - The APB slave and its registers are reset at once (``COEF_TONE``,
       ``COEF_WDATA`` and ``COEF_RDATA`` keep their contents). ``apb_pready``
       stays low up to and including the second ``pclk`` edge after
       ``presetn`` rises. A transfer whose setup phase ends at the first or
       second ``pclk`` edge after ``presetn`` rises is taken at the third
       edge, as if its setup phase ended there, and changes no register
       before that edge. ``STATUS.CORE_RESET`` takes its reset value and reads
       1 in data registered up to the fourth ``pclk`` edge after ``presetn``
       rises, until the core state has been sampled again. A ``COEF_CMD``
       write in that time waits with ``apb_pready`` low and then proceeds as
       usual. ``CTRL.ENABLE`` clears, so ``in_ready`` falls within three
       ``clk`` edges. ``LINE_ENABLE`` returns to 0xF and the line enables fall
       out of step. The APB side resends 0xF at the fifth ``pclk`` edge after
       ``presetn`` rises and sees its acknowledge at the ninth. ``in_ready``
       rises at the third ``clk`` edge after the later of that edge and the
       edge that sets ``CTRL.ENABLE`` again, so no later than the 21st ``clk``
       edge after ``presetn`` rises if ``ENABLE`` is set by then. A
       ``LINE_ENABLE`` write that starts before the resend waits for it. Tones already accepted
       complete normally. A command in flight is either carried out whole or
       dropped, and the core discards a copied command that was not yet issued
       once its synchronized request reads 0.
   * - both
     - 200 ns
     - Both of the above. The resend starts once both resets have ended.

While the line enables are out of step, ``CTRL.ENABLE`` is held back from the
core, so after a reset no tone is accepted before the core holds the value that
``LINE_ENABLE`` held when the resend was raised. A write that then waits behind
the resend follows the rules of Line enable writes. Tones accepted before
``presetn`` complete with the mask that the core held when they were accepted.

Each minimum covers the synchronizers and handshakes that its reset must clear.
After ``rst_n`` falls, the core-in-reset flag reaches the APB logic within three
``pclk`` edges and the APB side drops a pending request one edge later, 80 ns in
all. The core's request synchronizer is held in reset until ``rst_n`` rises, so a
request dropped within those 80 ns is never seen by the core after the reset.
After ``presetn`` falls, the core sees the dropped request within two ``clk``
edges and drops its acknowledge, or discards its copied command, one edge later.
Both happen well before the APB acknowledge synchronizer leaves reset.
The line enable handshake has the same stages and the same counts, and the
enable that the core sees falls within four ``pclk`` edges of ``rst_n``
falling, so the enable synchronizer reads 0 well before the core leaves reset.
