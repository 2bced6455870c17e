diff --git a/designs/thp_top.json b/designs/thp_top.json
index b365d6d..e8ddf12 100644
--- a/designs/thp_top.json
+++ b/designs/thp_top.json
@@ -14,6 +14,8 @@
     "rtl/thp_input_stage.sv",
     "rtl/thp_dispatch.sv",
     "rtl/thp_collector.sv",
+    "rtl/thp_line_mask.sv",
+    "rtl/thp_line_enable.sv",
     "rtl/thp_apb_slave.sv",
     "rtl/thp_top.sv"
   ],
diff --git a/doc/interface.rst b/doc/interface.rst
index 37a35ad..f68e012 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -46,8 +46,9 @@ Ports
      - out
      - 1
      - ``clk``
-     - Registered. High when the core is out of reset and ``CTRL.ENABLE`` is
-       set. Cleared asynchronously when ``rst_n`` falls
+     - Registered. High when the core is out of reset, ``CTRL.ENABLE`` is
+       set and the core holds the value of ``LINE_ENABLE`` (see Resets).
+       Cleared asynchronously when ``rst_n`` falls
    * - ``in_tone``
      - in
      - 11
@@ -190,6 +191,21 @@ Coefficient word
 Each 24-bit coefficient holds I in ``[11:0]`` and Q in ``[23:12]``, 12-bit two's
 complement Q1.10. A width field w wraps its line to w+1 bits.
 
+Line enable
+-----------
+
+Each tone is precoded with one 4-bit line mask m, the core's copy of
+``LINE_ENABLE``. Where bit j of m is 0, the tone is computed as if its
+coefficient word held g_j = 0 and b_kj = 0 for every k > j. The output of line j
+is then exactly 0, and line j feeds nothing to the later lines. The width
+fields are not masked. Every other line is bit-exact with the reference model
+run with the same mask. With m = 0xF every tone is precoded exactly as without
+the mask.
+
+The mask is applied whole at the dispatch stage, three edges after the tone is
+accepted. A tone accepted at edge n uses the mask that the core holds just
+before edge n+3.
+
 APB registers
 -------------
 
@@ -231,6 +247,12 @@ until software first writes them.
      -
      - Write 1 to write ``COEF_WDATA`` to the tone's word, or 2 to read the
        word into ``COEF_RDATA``. Reads as 0
+   * - 0x010
+     - ``LINE_ENABLE``
+     - RW
+     - 0xF
+     - Bits 3:0, one per line in QR order. A line whose bit is 0 is not
+       precoded and feeds no other line. Bits 31:4 read 0
    * - 0x020 + 4i
      - ``COEF_WDATA`` i (i = 0..7)
      - RW
@@ -243,8 +265,8 @@ until software first writes them.
      - Word bits ``[32i+31:32i]`` of the last completed read command
 
 A register write takes effect, and read data are registered, at the ``pclk``
-edge that ends the setup phase. Accesses to every register but ``COEF_CMD``
-complete without wait states. Writes to ``STATUS`` and ``COEF_RDATA`` are
+edge that ends the setup phase. Accesses to every register but ``COEF_CMD`` and
+writes to ``LINE_ENABLE`` complete without wait states. Writes to ``STATUS`` and ``COEF_RDATA`` are
 ignored. ``apb_pready`` and ``apb_pslverr`` are high only in the last cycle of
 an access phase and low at every other time.
 
@@ -270,8 +292,51 @@ since the reset clears the acknowledge, ``STATUS.BUSY`` can then clear from
 the next ``pclk`` edge on.
 
 A change of ``CTRL.ENABLE`` reaches ``in_ready`` within three ``clk`` edges of
-the ``pclk`` edge that writes it. Tones already accepted complete normally when
-``ENABLE`` is cleared.
+the ``pclk`` edge that writes it, while the line enables are in step (see
+Resets). Tones already accepted complete normally when ``ENABLE`` is cleared.
+
+Line enable writes
+------------------
+
+A write to ``LINE_ENABLE`` is carried to the core by a request/acknowledge
+handshake of its own, with the 4-bit value held stable while the request is
+high. It follows the rules of the coefficient commands: the core copies the
+value in the first cycle in which its synchronized request reads 1, and the APB
+side raises no new request until its synchronized acknowledge reads 0. It never
+waits for an SRAM bank, and it shares nothing with ``COEF_CMD``.
+
+A write holds ``apb_pready`` low until the core has taken the value. Let P0 be
+the ``pclk`` edge that ends its setup phase. With the handshake idle:
+
+- At P0 the register takes the new value and the request rises.
+- The core mask takes the value at the third ``clk`` edge after P0, and its
+  acknowledge rises at the same edge.
+- ``apb_pready`` rises at P4 and the access completes with OKAY at P5, after
+  exactly four wait states.
+
+Every tone dispatched after the access completes, and so every tone accepted at
+or after the ``clk`` edge that follows P5, uses the new mask. Tones accepted
+before that use the old mask or the new one, each whole.
+
+A write that finds the handshake busy waits with ``apb_pready`` low, and raises
+its own request at the first ``pclk`` edge at which no request is high, the
+synchronized acknowledge reads 0 and no resend is due. Two writes back to back
+therefore take six wait states for the second. The worst case counts one resend
+in flight (see Resets): a resend raised at P0 keeps the write waiting until its
+own request rises at P8, and the access completes at P13, after twelve wait
+states. A write never completes on the acknowledge of a resend.
+
+If the core is in reset when a write starts, or enters reset before the write
+completes, the access completes at once with ``apb_pslverr`` high, as a
+coefficient command does. ``LINE_ENABLE`` still takes the new value, and the
+core receives it by the resend once it leaves reset. ``LINE_ENABLE`` therefore
+always reads the value of the last write. ``STATUS.ABORTED`` belongs to the
+coefficient commands and is not changed. A write in the window after
+``presetn`` in which ``STATUS.CORE_RESET`` reads its reset value waits with
+``apb_pready`` low, as a command does.
+
+A read of ``LINE_ENABLE`` has no wait states and returns the register, which can
+be ahead of the core's mask while a write is in flight.
 
 Coefficient commands
 --------------------
@@ -317,6 +382,14 @@ Requests that meet
   time.
 - A command while the core is in reset. It completes at once with
   ``apb_pslverr`` and raises no request.
+- ``LINE_ENABLE`` write and coefficient command. Each has its own handshake and
+  APB carries one at a time, so they complete in APB order. The word is read at
+  edge n+1 of a tone and the mask applied at edge n+3, so a tone that reads the
+  bank just after a write was issued and is dispatched just before a mask change
+  uses the new word with the old mask. Every tone accepted after both accesses
+  have completed uses both.
+- ``LINE_ENABLE`` write and tones. The core mask changes all four bits at one
+  edge, and a tone is masked whole at its dispatch edge.
 
 Resets
 ------
@@ -339,8 +412,13 @@ simulation. In silicon one more edge can be taken.
      - ``in_ready`` and ``out_valid`` fall at once. The rest of the core is
        reset from the second ``clk`` edge after ``rst_n`` falls, so that
        SRAM enables and addresses change only at clock edges. Tones in flight
-       are lost. ``in_ready`` rises again no later than the third ``clk``
-       edge after ``rst_n`` rises, if ``CTRL.ENABLE`` is set. A command issued
+       are lost. The core mask returns to 0xF and the line enables fall out of
+       step. Once the APB side sees the core out of reset it resends
+       ``LINE_ENABLE``, and ``in_ready`` rises, if ``CTRL.ENABLE`` is set, at
+       the third ``clk`` edge after the ``pclk`` edge that sees the resend's
+       acknowledge, which is the ninth ``pclk`` edge after ``rst_n`` rises.
+       That is no later than the 21st ``clk`` edge after ``rst_n`` rises. A
+       command issued
        to the SRAMs before the reset is written whole, and a command not yet
        issued is dropped. Its APB access completes with ``apb_pslverr``, and the
        word then holds either its old or its new value, whole. Software reads
@@ -357,13 +435,24 @@ simulation. In silicon one more edge can be taken.
        rises, until the core state has been sampled again. A ``COEF_CMD``
        write in that time waits with ``apb_pready`` low and then proceeds as
        usual. ``CTRL.ENABLE`` clears, so ``in_ready`` falls within three
-       ``clk`` edges. Tones already accepted
+       ``clk`` edges. ``LINE_ENABLE`` returns to 0xF and the line enables fall
+       out of step. The APB side resends 0xF at the fifth ``pclk`` edge after
+       ``presetn`` rises and sees its acknowledge at the ninth. ``in_ready``
+       rises at the third ``clk`` edge after the later of that edge and the
+       edge that sets ``CTRL.ENABLE`` again, so no later than the 21st ``clk``
+       edge after ``presetn`` rises if ``ENABLE`` is set by then. A
+       ``LINE_ENABLE`` write that starts before the resend waits for it. Tones already accepted
        complete normally. A command in flight is either carried out whole or
        dropped, and the core discards a copied command that was not yet issued
        once its synchronized request reads 0.
    * - both
      - 200 ns
-     - Both of the above.
+     - Both of the above. The resend starts once both resets have ended.
+
+While the line enables are out of step, ``CTRL.ENABLE`` is held back from the
+core, so no tone is accepted with a mask that ``LINE_ENABLE`` does not hold.
+Tones accepted before ``presetn`` complete with the mask that the core held
+when they were accepted.
 
 Each minimum covers the synchronizers and handshakes that its reset must clear.
 After ``rst_n`` falls, the core-in-reset flag reaches the APB logic within three
@@ -373,3 +462,6 @@ request dropped within those 80 ns is never seen by the core after the reset.
 After ``presetn`` falls, the core sees the dropped request within two ``clk``
 edges and drops its acknowledge, or discards its copied command, one edge later.
 Both happen well before the APB acknowledge synchronizer leaves reset.
+The line enable handshake has the same stages and the same counts, and the
+enable that the core sees falls within four ``pclk`` edges of ``rst_n``
+falling, so the enable synchronizer reads 0 well before the core leaves reset.
diff --git a/doc/specification.rst b/doc/specification.rst
index a258569..77029d9 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -81,8 +81,8 @@ All tones take the same path and the same number of cycles.
      - ``A_DOUT`` of each SRAM captured beside its pins
      - SRAM channels
    * - 3
-     - Dispatch register: selected coefficient word, points, tone, one-hot
-       tile load
+     - Dispatch register: selected coefficient word with the line mask applied,
+       points, tone, one-hot tile load
      - Spine, centre of the tile block
    * - 4
      - Tile input register (tile cycle T0)
@@ -104,9 +104,13 @@ in each run.
 
 SRAM read data leave the macro 7.27 to 7.58 ns after its clock at the slow
 corner (slow Liberty view of the macro), so ``A_DOUT`` goes into a flop with no
-logic in front of it. The bank select is applied between edge 2 and edge 3.
-``in_ready`` is high whenever the core is out of reset and enabled by software,
-and coefficient traffic never stalls tones.
+logic in front of it. The bank select is applied between edge 2 and edge 3,
+and the line mask after it, one AND gate in front of each of the 240 masked
+``disp_coef`` flops (coefficient and gain bits ``[239:0]``, not the widths).
+The mask is the core's copy of ``LINE_ENABLE``, which changes all four bits at
+one edge, so each tone is masked whole. ``in_ready`` is high whenever the core
+is out of reset, enabled by software and in step with ``LINE_ENABLE``, and
+coefficient traffic never stalls tones.
 
 Dispatcher and collector
 ------------------------
@@ -333,8 +337,8 @@ their setup window, and a coefficient write can tear or land at the wrong
 address. The core reset is timed for recovery and removal like any other
 synchronous path.
 
-These flops have no reset: the ``CTRL.ENABLE`` synchronizer, the command payload
-and read-data holding registers on both sides, and the data registers of the
+These flops have no reset: the ``CTRL.ENABLE`` synchronizer, the command and
+line enable payloads and the read-data holding registers on both sides, and the data registers of the
 input, capture and dispatch stages. The enable synchronizer keeps tracking
 ``CTRL.ENABLE`` through a core reset, which is how ``in_ready`` can rise at the
 third edge after the release. The holding registers keep their contents so that
@@ -368,7 +372,20 @@ Crossings
      - ``clk``
      - ``pclk``
      - Held in the core, copied on the first synchronized acknowledge
-   * - ``CTRL.ENABLE``
+   * - Line enable request
+     - ``pclk``
+     - ``clk``
+     - Two-flop synchronizer, reset by the core reset
+   * - Line enable payload (4 bits)
+     - ``pclk``
+     - ``clk``
+     - Held stable while the request is high, copied on the first synchronized
+       request
+   * - Line enable acknowledge
+     - ``clk``
+     - ``pclk``
+     - Two-flop synchronizer, reset by the APB reset
+   * - Run enable (``CTRL.ENABLE`` and the in-step flag)
      - ``pclk``
      - ``clk``
      - Two-flop synchronizer, no reset
@@ -413,6 +430,42 @@ sit behind them:
   then holds its old or its new value, whole, as the interface states, and no
   read data are copied.
 
+Line enable and resets
+~~~~~~~~~~~~~~~~~~~~~~
+
+``LINE_ENABLE`` reaches the core through a handshake of its own, under the rules
+of the coefficient commands. A shared handshake would let a line enable write
+wait for an SRAM bank and let one kind of access complete on the other's
+acknowledge. The core's mask register resets to 0xF with the core reset and the
+APB register to 0xF with the APB reset, so either reset alone leaves the two
+apart. These decisions close that gap:
+
+- The APB side keeps a "resend due" flag, set by the APB reset and whenever it
+  sees the core in reset. Once the flag pipe holds the real core state and the
+  core is out of reset, the handshake is idle and a resend is due, it raises a
+  request that carries the register's value, marked as a resend.
+- A write raises its own request only when the handshake is idle and no resend
+  is due. It completes only on the acknowledge of a request that is not a
+  resend, so an access that finds a resend in flight waits for the resend's
+  acknowledge to fall and then raises its own request.
+- An "in step" flag on the APB side is cleared by the APB reset and whenever the
+  APB side sees the core in reset, and set at the edge that sees the resend's
+  acknowledge. The core's enable is ``CTRL.ENABLE`` AND this flag. It is a
+  register of its own on ``pclk`` (run enable), loaded at the edges that change
+  either term, so that one flop feeds the existing enable synchronizer and
+  ``CTRL.ENABLE`` keeps its three-edge path to ``in_ready``.
+- A write that meets a core reset still loads the register and completes with
+  ``apb_pslverr``. The resend then delivers it, so the register always holds the
+  value that the core will use once in step.
+
+In zero-delay terms the resend rises at the fifth ``pclk`` edge after the later
+of the two resets ends, the core takes it at the third ``clk`` edge after that,
+and the APB side sees the acknowledge four ``pclk`` edges after the request
+rose. ``in_ready`` follows three ``clk`` edges later. That is at most
+9 x 20 + 3 x 10 = 210 ns, or 21 ``clk`` edges, against three without the line
+enable. One more edge at each of the four synchronizers in that path (the flag,
+request, acknowledge and enable synchronizers) gives at most 270 ns in silicon.
+
 Minimum reset lengths
 ~~~~~~~~~~~~~~~~~~~~~
 
@@ -432,8 +485,17 @@ at the next edge (40 ns). The APB acknowledge synchronizer is held in reset
 until two ``pclk`` edges after ``presetn`` rises, so it cannot see a stale
 acknowledge once ``presetn`` has been low for 40 ns.
 
-The interface asks for 200 ns for each reset, alone or together, which is 2.5
-times the longer of these chains.
+The line enable handshake has the same stages, so the same counts hold for its
+request and acknowledge. The enable that the core sees must also be low before
+the core leaves reset. After ``rst_n`` falls, the APB side sees the flag within
+three ``pclk`` edges and clears the in-step flag and the run enable at the next
+edge (80 ns), and the enable synchronizer reads 0 two ``clk`` edges later
+(100 ns). The ready reset is released no earlier than ``rst_n`` rises, so this
+holds for any ``rst_n`` of at least 100 ns. For ``presetn`` the run enable is
+cleared at once.
+
+The interface asks for 200 ns for each reset, alone or together, which is twice
+the longest of these chains.
 
 Scan and test
 -------------
diff --git a/model/test_thp_model.py b/model/test_thp_model.py
index 0eda325..9f83f46 100644
--- a/model/test_thp_model.py
+++ b/model/test_thp_model.py
@@ -141,5 +141,46 @@ class Packing(unittest.TestCase):
         self.assertEqual(m.unpack_points(word), [(1, 0), (0, -1), (0, 0), (-32768, 0)])
 
 
+class LineMask(unittest.TestCase):
+
+    def full_coef(self, seed):
+        import random
+        rng = random.Random(seed)
+        pick = lambda: (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
+        return {"b": {key: pick() for key in m.FEEDBACK_ORDER},
+                "g": [pick() for _ in range(4)], "w": [rng.randint(0, 15) for _ in range(4)]}
+
+    def test_all_enabled_is_unmasked(self):
+        coef = self.full_coef(1)
+        points = [(1234, -4321), (-32768, 32767), (77, -7), (30000, -30000)]
+        self.assertEqual(m.precode(points, coef, 0xF), m.precode(points, coef))
+
+    def test_disabled_line_is_zero_and_silent(self):
+        for seed in range(20):
+            coef = self.full_coef(seed)
+            points = [(seed * 911 - 9000, 5000 - seed * 37), (-32768, 32767), (77, -7), (30000, -30000)]
+            for mask in range(16):
+                y = m.precode(points, coef, mask)
+                for j in range(4):
+                    if not (mask >> j) & 1:
+                        self.assertEqual(y[j], (0, 0))
+                # A disabled line feeds nothing: zeroing its input changes no other line
+                for j in range(4):
+                    if not (mask >> j) & 1:
+                        quiet = list(points)
+                        quiet[j] = (0, 0)
+                        self.assertEqual(m.precode(quiet, coef, mask), y)
+
+    def test_mask_word_fields(self):
+        word = (1 << 256) - 1
+        self.assertEqual(m.mask_word(word, 0xF), word)
+        masked = m.mask_word(word, 0xE)
+        # b10, b20, b30 and g0 cleared
+        for low, high in [(0, 24), (24, 48), (72, 96), (144, 168)]:
+            self.assertEqual((masked >> low) & ((1 << (high - low)) - 1), 0)
+        self.assertEqual(masked >> 240, 0xFFFF)
+        self.assertEqual(bin(m.mask_word(word, 0x0) & ((1 << 240) - 1)).count("1"), 0)
+
+
 if __name__ == "__main__":
     unittest.main()
diff --git a/model/thp_model.py b/model/thp_model.py
index ceb2bb1..f9340f1 100644
--- a/model/thp_model.py
+++ b/model/thp_model.py
@@ -6,6 +6,7 @@ FRACTION_BITS = 10
 WIDTH_BITS = 4
 WORD_BITS = 256
 POINT_WORD_BITS = 128
+ALL_LINES = (1 << LINES) - 1
 
 # Feedback coefficients in word order, as (line, source line)
 FEEDBACK_ORDER = [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2)]
@@ -63,13 +64,25 @@ def scale(gain, u):
     return (saturate(round_shift(p_i)), saturate(round_shift(p_q)))
 
 
-def precode(points, coef):
+def mask_coef(coef, mask):
+    """Return the coefficients as line enable mask bit j = 0 leaves them: g_j = 0 and
+    b_kj = 0 for every k > j. The widths are not masked."""
+    b = {}
+    for (k, j), pair in coef["b"].items():
+        b[(k, j)] = pair if (mask >> j) & 1 else (0, 0)
+    g = [pair if (mask >> k) & 1 else (0, 0) for k, pair in enumerate(coef["g"])]
+    return {"b": b, "g": g, "w": list(coef["w"])}
+
+
+def precode(points, coef, mask=ALL_LINES):
     """Precode one tone.
 
     points: four (I, Q) pairs in QR line order.
     coef: dict with "b" {(k, j): (I, Q)}, "g" [4 x (I, Q)], "w" [4 ints].
+    mask: LINE_ENABLE bits, one per line in QR order.
     Returns four (I, Q) pairs.
     """
+    coef = mask_coef(coef, mask)
     u = []
     y = []
     for k in range(LINES):
@@ -130,6 +143,11 @@ def unpack_points(word):
             for k in range(LINES)]
 
 
-def precode_word(point_word, coef_word):
+def mask_word(coef_word, mask):
+    """Apply a line enable mask to a packed coefficient word, as the dispatch stage does."""
+    return pack_coef(mask_coef(unpack_coef(coef_word), mask))
+
+
+def precode_word(point_word, coef_word, mask=ALL_LINES):
     """Precode packed 128-bit points with a packed 256-bit coefficient word."""
-    return pack_points(precode(unpack_points(point_word), unpack_coef(coef_word)))
+    return pack_points(precode(unpack_points(point_word), unpack_coef(coef_word), mask))
diff --git a/rtl/thp_apb_slave.sv b/rtl/thp_apb_slave.sv
index 4d8f25e..0093057 100644
--- a/rtl/thp_apb_slave.sv
+++ b/rtl/thp_apb_slave.sv
@@ -17,12 +17,18 @@ module thp_apb_slave (
 
   // To the core
   output logic              enable,
+  output logic              run_enable,     // CTRL.ENABLE AND the line enables in step
   output logic              request,
   output logic [10:0]       request_tone,
   output logic              request_write,
   output logic [255:0]      request_data,
   input  logic              acknowledge,
-  input  logic [255:0]      read_data
+  input  logic [255:0]      read_data,
+
+  // Line enable handshake
+  output logic              line_request,
+  output logic [3:0]        line_payload,
+  input  logic              line_acknowledge
 );
 
   // REGISTER MAP
@@ -30,6 +36,7 @@ module thp_apb_slave (
   localparam logic [9:0] STATUS     = 10'h001;
   localparam logic [9:0] COEF_TONE  = 10'h002;
   localparam logic [9:0] COEF_CMD   = 10'h003;
+  localparam logic [9:0] LINE_ENABLE = 10'h004;
   localparam logic [9:0] COEF_WDATA = 10'h008;  // eight words
   localparam logic [9:0] COEF_RDATA = 10'h010;  // eight words
 
@@ -50,6 +57,13 @@ module thp_apb_slave (
   logic [7:0][31:0] coef_rdata;
   logic [31:0]      read_mux;
   logic             register_clock;
+  logic             enable_next;
+
+  // The ECO on the released layout joins these nets to the existing response and read data flops.
+  (* keep *) logic       line_enable_write;
+  (* keep *) logic       line_enable_ready;
+  (* keep *) logic       line_enable_error;
+  (* keep *) logic [3:0] line_enable_read;
 
   // CROSSINGS
   thp_sync #(.WIDTH(1)) u_acknowledge_sync (
@@ -118,9 +132,37 @@ module thp_apb_slave (
       end else if (raise) begin
         request <= 1'b1;
       end
+
+      if (line_enable_write) begin
+        apb_pready <= line_enable_ready;
+        apb_pslverr <= line_enable_error;
+      end
     end
   end
 
+  // LINE ENABLE
+  assign enable_next = (register_write && (word_address == CTRL)) ? apb_pwdata[0] : enable;
+
+  thp_line_enable u_line_enable (
+    .pclk          (pclk),
+    .apb_rst_n     (apb_rst_n),
+    .core_in_reset (core_in_reset),
+    .flag_valid    (flag_valid[1]),
+    .transfer      (transfer),
+    .write         (apb_pwrite),
+    .select        (word_address == LINE_ENABLE),
+    .write_data    (apb_pwdata[3:0]),
+    .enable_next   (enable_next),
+    .write_access  (line_enable_write),
+    .ready         (line_enable_ready),
+    .error         (line_enable_error),
+    .read_data     (line_enable_read),
+    .run_enable    (run_enable),
+    .request       (line_request),
+    .payload       (line_payload),
+    .acknowledge   (line_acknowledge)
+  );
+
   // READ MUX
   always_comb begin
     read_mux = '0;
@@ -160,7 +202,7 @@ module thp_apb_slave (
         enable <= apb_pwdata[0];
       end
       if (transfer && !apb_pwrite) begin
-        apb_prdata <= read_mux;
+        apb_prdata <= read_mux | {28'd0, line_enable_read};
       end
     end
   end
diff --git a/rtl/thp_dispatch.sv b/rtl/thp_dispatch.sv
index 1ed72fe..63071fc 100644
--- a/rtl/thp_dispatch.sv
+++ b/rtl/thp_dispatch.sv
@@ -8,6 +8,7 @@ module thp_dispatch (
   input  logic [10:0]       stage_tone,
   input  logic [127:0]      stage_point,
   input  logic [1:0][255:0] bank_word,
+  input  logic [3:0]        line_mask,
 
   output logic [5:0]        disp_load,
   output logic [10:0]       disp_tone,
@@ -15,8 +16,10 @@ module thp_dispatch (
   output logic [255:0]      disp_coef
 );
 
-  logic [2:0] slot;
-  logic       dispatch_clock;
+  logic [2:0]   slot;
+  logic         dispatch_clock;
+  logic [255:0] word;
+  logic [255:0] masked_word;
 
   // SLOT COUNTER
   // The counter runs whether or not tones arrive, so every tile starts tones a multiple
@@ -42,6 +45,24 @@ module thp_dispatch (
     end
   end
 
+  // LINE MASK
+  // A disabled line j gets g_j = 0 and b_kj = 0 for every later line k, so its output is 0
+  // and it feeds nothing forward. The modulo widths pass unmasked.
+  assign word = bank_word[stage_tone[0]];
+
+  always_comb begin
+    masked_word = word;
+    masked_word[23:0]    = word[23:0] & {24{line_mask[0]}};     // b10
+    masked_word[47:24]   = word[47:24] & {24{line_mask[0]}};    // b20
+    masked_word[71:48]   = word[71:48] & {24{line_mask[1]}};    // b21
+    masked_word[95:72]   = word[95:72] & {24{line_mask[0]}};    // b30
+    masked_word[119:96]  = word[119:96] & {24{line_mask[1]}};   // b31
+    masked_word[143:120] = word[143:120] & {24{line_mask[2]}};  // b32
+    for (int j = 0; j < 4; j++) begin
+      masked_word[144 + 24*j +: 24] = word[144 + 24*j +: 24] & {24{line_mask[j]}};  // g_j
+    end
+  end
+
   // DISPATCH REGISTER
   thp_clock_gate u_dispatch_gate (
     .clk         (clk),
@@ -53,7 +74,7 @@ module thp_dispatch (
   always_ff @(posedge dispatch_clock) begin
     disp_tone <= stage_tone;
     disp_point <= stage_point;
-    disp_coef <= bank_word[stage_tone[0]];
+    disp_coef <= masked_word;
   end
 
 endmodule
diff --git a/rtl/thp_line_enable.sv b/rtl/thp_line_enable.sv
new file mode 100644
index 0000000..1bcc16f
--- /dev/null
+++ b/rtl/thp_line_enable.sv
@@ -0,0 +1,117 @@
+// APB side of the LINE_ENABLE handshake, with the resend after a reset and the in-step flag.
+module thp_line_enable (
+  input  logic       pclk,
+  input  logic       apb_rst_n,
+  input  logic       core_in_reset,   // as the APB logic reads it
+  input  logic       flag_valid,      // flag pipe holds the real core state
+
+  // Decoded access
+  input  logic       transfer,
+  input  logic       write,
+  input  logic       select,          // LINE_ENABLE addressed
+  input  logic [3:0] write_data,
+  input  logic       enable_next,     // CTRL.ENABLE as the next edge leaves it
+
+  // APB response while a LINE_ENABLE write is open
+  output logic       write_access,
+  output logic       ready,
+  output logic       error,
+  output logic [3:0] read_data,
+
+  // To the core
+  output logic       run_enable,
+  output logic       request,
+  output logic [3:0] payload,
+  input  logic       acknowledge
+);
+
+  logic [3:0] line_enable;
+  logic       resend;         // the request in flight is a resend
+  logic       resend_due;
+  logic       in_step;
+  logic       in_step_next;
+  logic       acknowledge_sync;
+  logic       idle;
+  logic       start_resend;
+  logic       start_write;
+  logic       refused;
+  logic       completed;
+  logic       resend_done;
+
+  thp_sync #(.WIDTH(1)) u_acknowledge_sync (
+    .clk   (pclk),
+    .rst_n (apb_rst_n),
+    .d     (acknowledge),
+    .q     (acknowledge_sync)
+  );
+
+  // DECODE
+  // A resend goes ahead of any write, and a write raises its own request only once the
+  // handshake is idle, so no access can complete on an acknowledge that is not its own.
+  assign write_access = transfer && write && select;
+  assign idle         = !request && !acknowledge_sync && flag_valid && !core_in_reset;
+  assign start_resend = resend_due && idle;
+  assign start_write  = write_access && idle && !resend_due;
+  assign refused      = write_access && flag_valid && core_in_reset;
+  assign completed    = write_access && request && !resend && acknowledge_sync && !core_in_reset;
+  assign resend_done  = request && resend && acknowledge_sync && !core_in_reset;
+
+  assign ready     = refused || completed;
+  assign error     = refused;
+  assign read_data = (transfer && !write && select) ? line_enable : 4'd0;
+
+  // REGISTER
+  // A write refused while the core is in reset still sets the register, and the resend
+  // delivers it once the core is out of reset.
+  always_ff @(posedge pclk or negedge apb_rst_n) begin
+    if (!apb_rst_n) begin
+      line_enable <= 4'hf;
+    end else if (start_write || refused) begin
+      line_enable <= write_data;
+    end
+  end
+
+  // HANDSHAKE
+  always_ff @(posedge pclk or negedge apb_rst_n) begin
+    if (!apb_rst_n) begin
+      request <= 1'b0;
+      resend <= 1'b0;
+    end else if (request && (core_in_reset || acknowledge_sync)) begin
+      request <= 1'b0;
+    end else if (start_resend || start_write) begin
+      request <= 1'b1;
+      resend <= start_resend;
+    end
+  end
+
+  // The payload has no reset, so an APB reset never changes a value in flight.
+  always_ff @(posedge pclk) begin
+    if (start_resend) begin
+      payload <= line_enable;
+    end else if (start_write) begin
+      payload <= write_data;
+    end
+  end
+
+  // RESEND AND IN-STEP FLAG
+  // Both resets leave the core mask and the register at 0xF, but either reset alone can
+  // leave them apart, so tones wait until the resend has been acknowledged.
+  assign in_step_next = core_in_reset ? 1'b0 : (resend_done || in_step);
+
+  always_ff @(posedge pclk or negedge apb_rst_n) begin
+    if (!apb_rst_n) begin
+      resend_due <= 1'b1;
+      in_step <= 1'b0;
+      run_enable <= 1'b0;
+    end else begin
+      if (core_in_reset) begin
+        resend_due <= 1'b1;
+      end else if (start_resend) begin
+        resend_due <= 1'b0;
+      end
+      in_step <= in_step_next;
+      run_enable <= enable_next && in_step_next;
+    end
+  end
+
+endmodule
diff --git a/rtl/thp_line_mask.sv b/rtl/thp_line_mask.sv
new file mode 100644
index 0000000..a2b1b4d
--- /dev/null
+++ b/rtl/thp_line_mask.sv
@@ -0,0 +1,36 @@
+// Core side of the LINE_ENABLE handshake and the line mask that the dispatch stage applies.
+module thp_line_mask (
+  input  logic       clk,
+  input  logic       core_rst_n,
+
+  // From the APB side, held while the request is high
+  input  logic       request,
+  input  logic [3:0] payload,
+
+  output logic       acknowledge,
+  output logic [3:0] line_mask
+);
+
+  logic request_sync;
+
+  thp_sync #(.WIDTH(1)) u_request_sync (
+    .clk   (clk),
+    .rst_n (core_rst_n),
+    .d     (request),
+    .q     (request_sync)
+  );
+
+  // The mask changes whole at the edge that raises the acknowledge.
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      line_mask <= 4'hf;
+      acknowledge <= 1'b0;
+    end else if (request_sync && !acknowledge) begin
+      line_mask <= payload;
+      acknowledge <= 1'b1;
+    end else if (!request_sync) begin
+      acknowledge <= 1'b0;
+    end
+  end
+
+endmodule
diff --git a/rtl/thp_top.sv b/rtl/thp_top.sv
index f9b2c10..8e76523 100644
--- a/rtl/thp_top.sv
+++ b/rtl/thp_top.sv
@@ -43,6 +43,11 @@ module thp_top (
 
   logic                    enable;
   logic                    enable_sync;
+  logic                    run_enable;
+  logic                    line_request;
+  logic [3:0]              line_payload;
+  logic                    line_acknowledge;
+  logic [3:0]              line_mask;
   logic                    request;
   logic [10:0]             request_tone;
   logic                    request_write;
@@ -107,11 +112,11 @@ module thp_top (
   );
 
   // SOFTWARE ENABLE
-  // No reset here, so that in_ready can rise on the third edge after rst_n is released.
+  // No reset here, so that in_ready can rise on the third edge after run_enable does.
   thp_sync #(.WIDTH(1)) u_enable_sync (
     .clk   (clk),
     .rst_n (1'b1),
-    .d     (enable),
+    .d     (run_enable),
     .q     (enable_sync)
   );
 
@@ -130,12 +135,26 @@ module thp_top (
     .apb_pready    (apb_pready),
     .apb_pslverr   (apb_pslverr),
     .enable        (enable),
+    .run_enable    (run_enable),
     .request       (request),
     .request_tone  (request_tone),
     .request_write (request_write),
     .request_data  (request_data),
     .acknowledge   (acknowledge),
-    .read_data     (read_data)
+    .read_data     (read_data),
+    .line_request  (line_request),
+    .line_payload  (line_payload),
+    .line_acknowledge (line_acknowledge)
+  );
+
+  // LINE MASK
+  thp_line_mask u_line_mask (
+    .clk         (clk),
+    .core_rst_n  (core_rst_n),
+    .request     (line_request),
+    .payload     (line_payload),
+    .acknowledge (line_acknowledge),
+    .line_mask   (line_mask)
   );
 
   // INPUT STAGE
@@ -198,6 +217,7 @@ module thp_top (
     .stage_tone  (stage_tone),
     .stage_point (stage_point),
     .bank_word   (bank_word),
+    .line_mask   (line_mask),
     .disp_load   (disp_load),
     .disp_tone   (disp_tone),
     .disp_point  (disp_point),
