# ------------------------------------------------------------------
# a1.patch     A1 changes to the A0 sources
# ------------------------------------------------------------------

--- a/doc/instruction_set.rst
+++ b/doc/instruction_set.rst
@@ -346,9 +346,9 @@
 
 Path metrics are 16-bit and wrap. For each new state s', with lower = PM[j]
 + m(j, b) and upper = PM[j + 8] + m(j + 8, b), the compare forms
-lower + ~upper + tie_in modulo 2^16. tie_in is 0. The lower predecessor is
+lower + ~upper + tie_in modulo 2^16. tie_in is 1. The lower predecessor is
 selected when bit 15 of the result is 0, so the larger metric wins and the
-upper predecessor wins a tie. The decision bit of s' is 1 when the upper
+lower predecessor wins a tie. The decision bit of s' is 1 when the upper
 predecessor is selected. The 16 decision bits of a step form one word, written
 to survivor memory row (step mod 256), and the step count rises by one.
 
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -219,6 +219,12 @@
 
 The STATUS bits are listed in the following table. A write of 1 to a sticky
 bit clears it. A write of 1 to bit 5 also clears STRAY_RESPONSES.
+SATURATION is set one cycle after a saturating MAC leaves E4, because each
+lane registers its event first. A core read of STATUS sees it from the fourth
+instruction after the MAC on. What a read by one of the first three
+instructions sees, and whether a clear of bit 9 by one of them removes that
+saturation, depends on stalls and is not defined. A saturation in the cycle
+of a clear leaves the flag set.
 
 ====  ================  ======  ==========================================
 Bit   Name              Kind    Set when
@@ -232,7 +238,7 @@
 6     DMA_BUSY          state   The DMA has a transfer in progress
 7     ACS_BUSY          state   The ACS has a step queued or in progress
 8     TRACEBACK_BUSY    state   A traceback is in progress
-9     SATURATION        --      Reserved, reads 0
+9     SATURATION        sticky  A MAC lane saturated a product, sum or rounding
 10    ACS_OVERRUN       sticky  A step input arrived with the ACS queue full
 11    LOOP_OVERFLOW     sticky  A fifth nested LOOP was issued
 ====  ================  ======  ==========================================
--- a/model/dsp_model.py
+++ b/model/dsp_model.py
@@ -20,9 +20,15 @@
 DMA_BUSY = 1 << 6
 ACS_BUSY = 1 << 7
 TRACEBACK_BUSY = 1 << 8
+SATURATION = 1 << 9
 ACS_OVERRUN = 1 << 10
 LOOP_OVERFLOW = 1 << 11
-STICKY = SAMPLE_OVERFLOW | SAMPLE_UNDERFLOW | PACKET_ERROR | REFUSED | STRAY_RESPONSE | ACS_OVERRUN | LOOP_OVERFLOW
+STICKY = (SAMPLE_OVERFLOW | SAMPLE_UNDERFLOW | PACKET_ERROR | REFUSED | STRAY_RESPONSE | SATURATION | ACS_OVERRUN
+          | LOOP_OVERFLOW)
+
+# The lanes register their saturation events, so a core read of STATUS sees
+# SATURATION from the fourth instruction after the MAC on.
+SATURATION_DELAY = 4
 
 
 class ModelError(Exception):
@@ -165,7 +171,7 @@
 # ------------------------------------------------------------------
 
 class Core:
-    def __init__(self, butterflies=2, tie_in=0):
+    def __init__(self, butterflies=2, tie_in=1):
         self.program = [None] * WORDS
         self.wide = [None] * WORDS
         self.memory = {0: [None] * WORDS, 1: [None] * WORDS}
@@ -188,6 +194,8 @@
         self.trellis = Trellis(butterflies, tie_in)
         self.executed = 0
         self.current = 0
+        self.saturation_rise = None
+        self.saturation_last = None
 
     # Sample port
     def feed_samples(self, samples):
@@ -236,6 +244,8 @@
         if index == 0x01:
             return len(self.samples)
         if index == 0x02:
+            if self.saturation_unsettled(self.saturation_rise):
+                raise ModelError(f"pc {self.current:#05x}: STATUS read before SATURATION of a recent MAC shows")
             return self.status_value()
         if index == 0x03:
             return self.events
@@ -256,6 +266,8 @@
     def write_special(self, index, value):
         value &= MASK32
         if index == 0x02:
+            if value & SATURATION and self.saturation_unsettled(self.saturation_last):
+                raise ModelError(f"pc {self.current:#05x}: SATURATION cleared before a recent MAC sets it")
             self.status &= ~(value & STICKY)
         elif index == 0x03:
             self.events = value & 15
@@ -274,6 +286,17 @@
         elif index == 0x12:
             self.trellis.traceback(value)
 
+    # The model has no cycles, so it refuses a STATUS access whose outcome
+    # depends on when a recent saturation reaches the flag.
+    def saturation_unsettled(self, instruction):
+        return instruction is not None and self.executed - instruction < SATURATION_DELAY
+
+    def saturate(self):
+        if not self.status & SATURATION:
+            self.saturation_rise = self.executed
+        self.saturation_last = self.executed
+        self.status |= SATURATION
+
     # DMA, done at once: the model has no cycles
     def dma(self):
         length = (self.dma_control & 0x3FF) + 1
@@ -468,6 +491,17 @@
             return ops.L_msu(accumulator, a, b) & MASK32
         return ops.round_fx(ops.L_mac(accumulator, a, b)) & MASK32
 
+    def mac_saturates(self, operation, a, b, accumulator):
+        """A saturated product, accumulate or rounding, as the lane flags it."""
+        product_overflow = a == -0x8000 and b == -0x8000
+        if operation == 1:
+            return product_overflow
+        product = ops.L_mult(a, b)
+        total = ops.signed32(accumulator) + (-product if operation == 3 else product)
+        sum_overflow = not ops.MIN_32 <= total <= ops.MAX_32
+        round_overflow = operation == 4 and total + 0x8000 > ops.MAX_32
+        return product_overflow or sum_overflow or round_overflow
+
     def commit(self, writes):
         for kind, index, value in writes:
             if kind == "register":
@@ -493,6 +527,8 @@
         accumulators = [(m, self.registers[m[1]]) for m in mac_inputs if m]
         for (operation, rd, a, b), accumulator in accumulators:
             self.write(rd, self.mac_result(operation, rd, a, b, accumulator))
+            if self.mac_saturates(operation, a, b, accumulator):
+                self.saturate()
 
     # One instruction
     def step(self):
@@ -611,6 +647,8 @@
         self.loops = []
         self.running = True
         self.executed = 0
+        self.saturation_rise = None
+        self.saturation_last = None
         self.event_log = []
 
     def run(self, limit=1_000_000):
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -155,6 +155,9 @@
             decision = core.memory[0][base + 16 * run + state] & 1
             if decision != (state & 1) ^ flip:
                 problems.append(f"directed step {run}: state {state} kept the wrong predecessor")
+    for state in range(16):
+        if core.memory[0][base + 182 + state] & 1:
+            problems.append(f"tie step: state {state} kept the upper predecessor")
     return problems
 
 
--- a/rtl/acs_unit.v
+++ b/rtl/acs_unit.v
@@ -408,10 +408,8 @@
             assign lower_even = lower_path + lower_branch;
             assign upper_even = upper_path + upper_branch;
 
-            (* keep *)
-            tie_low tie_low_even (
-                .low (tie_in_even)
-            );
+            // equal metrics keep the lower predecessor
+            assign tie_in_even = 1'b1;
 
             compare_select select_even (
                 .lower    (lower_even),
@@ -425,10 +423,7 @@
             assign lower_odd = lower_path - lower_branch;
             assign upper_odd = upper_path - upper_branch;
 
-            (* keep *)
-            tie_low tie_low_odd (
-                .low (tie_in_odd)
-            );
+            assign tie_in_odd = 1'b1;
 
             compare_select select_odd (
                 .lower    (lower_odd),
--- a/rtl/downham_dsp.v
+++ b/rtl/downham_dsp.v
@@ -225,8 +225,7 @@
     wire [15:0] mac0_accumulator_select;
     wire [15:0] mac1_accumulator_select;
 
-    // The respin builds the sticky saturation flag from spares on these
-    // nets, so they are kept although A0 reads neither.
+    // saturation events of the MAC lanes
     (* keep *)
     wire        mac0_saturated;
     (* keep *)
@@ -234,17 +233,22 @@
 
     wire [3:0]  events;
 
-    // Reserved STATUS bit 9 reads 0 from a kept tie cell. The respin moves
-    // this net to the spare flop that holds the saturation flag.
-    wire        saturation_flag;
+    // sticky saturation flag, STATUS bit 9
+    reg         saturation_flag;
 
-    // Clear of the reserved flag, decoded now for the respin's flop
     (* keep *)
     wire        saturation_clear;
 
-    tie_low saturation_flag_tie (
-        .low (saturation_flag)
-    );
+    // Set wins over a clear in the same cycle, so no saturation goes unseen.
+    always @(posedge core_clk or negedge core_reset_n) begin
+        if (!core_reset_n) begin
+            saturation_flag <= 1'b0;
+        end else if (mac0_saturated | mac1_saturated) begin
+            saturation_flag <= 1'b1;
+        end else if (saturation_clear) begin
+            saturation_flag <= 1'b0;
+        end
+    end
 
     // address units
     wire        unit0_access_valid;
--- a/rtl/tie_low.v
+++ /dev/null
@@ -1,19 +0,0 @@
-// ------------------------------------------------------------------
-// tie_low.v     kept kit tie-low cell
-// ------------------------------------------------------------------
-
-module tie_low (
-    output wire low
-);
-
-    (* keep *)
-    wire tied_low;
-
-    (* keep *)
-    sg13g2_tielo tie_cell (
-        .L_LO (tied_low)
-    );
-
-    assign low = tied_low;
-
-endmodule
--- a/tb/downham_dsp_tb.sv
+++ b/tb/downham_dsp_tb.sv
@@ -495,6 +495,7 @@
     localparam int STATUS_REFUSED          = 4;
     localparam int STATUS_STRAY_RESPONSE   = 5;
     localparam int STATUS_DMA_BUSY         = 6;
+    localparam int STATUS_SATURATION       = 9;
 
     function automatic logic [31:0] header(input logic [3:0] command, input logic [3:0] space,
                                            input logic [15:0] address);
@@ -907,6 +908,9 @@
         events.clear();
         run_case("workload", 100000, cycles);
 
+        // The saturating filter chain sets the sticky flag, and the host clears it.
+        expect_error_flag(STATUS_SATURATION, "saturating filter chain");
+
         // filter
         check_pulse_widths(0);
         check_pulse_widths(1);
--- a/tests/cases/acs_saturation.asm
+++ b/tests/cases/acs_saturation.asm
@@ -35,6 +35,10 @@
 ; 8 steps from states 0, 5, 10 and 15 change when any one of the fifteen
 ; states starts at 0 in place of -8,192, and when all of them do. TB_WORD1
 ; reads 0 after each traceback.
+;
+; Ties. The directed step runs once more with a step word of 0, so all five
+; steps compare equal metrics. Bit 0 of each stored traceback word is then the
+; decision of a tie, which is 0 because the lower predecessor wins it.
 
         .equ    random_words, 0x000
         .equ    results, 0x200
@@ -200,6 +204,14 @@
         BRL     start_decode
         LDI     R8, 6
         BRL     start_decode
+
+; ------------------------------------------------------------------
+; Ties
+; ------------------------------------------------------------------
+
+        LDI     R8, 0
+        LDI     R9, 0
+        BRL     directed_step
         HALT
 
 ; ------------------------------------------------------------------
@@ -297,6 +309,6 @@
         ?F1 BR  acs_wait
         JR      R15
 
-        .check  X, results, 44 + 128 + 10
+        .check  X, results, 44 + 128 + 10 + 16
         .check  R, 0, 1
         .check  R, 8, 1
--- a/tests/cases/samples_events.asm
+++ b/tests/cases/samples_events.asm
@@ -5,8 +5,11 @@
 ; reads SAMPLE_COUNT between samples, pops all 16, and then reads the empty
 ; FIFO once, which returns 0 and sets SAMPLE_UNDERFLOW. STATUS is read before
 ; and after that bit is cleared with a write of 1 (RUNNING reads 1 from the
-; core). The events are set, cleared and pulsed with EVT and written through
-; EVENTS, and each EVENTS value is stored. At the end evt_out holds 0b1010.
+; core). A multiply of -1 by -1 then saturates and sets SATURATION, which is
+; read in the same way before and after its clear. The first read is the fourth
+; instruction after the multiply, the earliest that is certain to see the flag.
+; The events are set, cleared and pulsed with EVT and written through EVENTS,
+; and each EVENTS value is stored. At the end evt_out holds 0b1010.
 ;
 ; Pulses seen on evt_out: bit 2 once while bits 1:0 are set, then bit 3 once
 ; while only bit 1 is set.
@@ -47,6 +50,22 @@
         ST      R1, X:P0+
 
 ; ------------------------------------------------------------------
+; Saturation flag
+; ------------------------------------------------------------------
+
+        LI      R3, 0x80008000
+        MPY     R4, R3.l, R3.h
+        NOP
+        NOP
+        NOP
+        MOVS    R1, STATUS
+        ST      R1, X:P0+
+        LDI     R2, 0x200
+        MOVS    STATUS, R2
+        MOVS    R1, STATUS
+        ST      R1, X:P0+
+
+; ------------------------------------------------------------------
 ; Events
 ; ------------------------------------------------------------------
 
@@ -76,7 +95,7 @@
         ST      R1, X:P0+
         HALT
 
-        .check  X, results, 44
+        .check  X, results, 46
         .check  R, 0, 1
         .check  R, 3, 1
         .check  R, 7, 1
