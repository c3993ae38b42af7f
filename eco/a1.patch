# ------------------------------------------------------------------
# a1.patch     A1 changes to the A0 sources
# ------------------------------------------------------------------

--- a/doc/instruction_set.rst
+++ b/doc/instruction_set.rst
@@ -390,9 +390,9 @@
 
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
@@ -256,11 +256,47 @@
 6     DMA_BUSY          state   The DMA has a transfer in progress
 7     ACS_BUSY          state   The ACS has a step queued or in progress
 8     TRACEBACK_BUSY    state   A traceback is in progress
-9     SATURATION        --      Reserved, reads 0
+9     SATURATION        sticky  A MAC lane saturated a product, sum or rounding
 10    ACS_OVERRUN       sticky  A step input arrived with the ACS queue full
 11    LOOP_OVERFLOW     sticky  A fifth nested LOOP was issued
 ====  ================  ======  ==========================================
 
+Each MAC lane registers its saturation event before the flag, so SATURATION
+is set at the end of the cycle after the one in which a saturating MAC leaves
+E4. A core read of STATUS returns the status word, and a core write of STATUS
+takes effect, in the cycle in which the MOVS leaves E2. In a cycle in which a
+bank conflict stalls the execute stages, no instruction leaves a stage.
+Counted from the cycle in which the saturating MAC leaves E4 (cycle 0), with
+every core_clk cycle included, a MOVS of STATUS has the outcome given in the
+following table.
+
+==================  ==================================  ====================================
+MOVS leaves E2 in   Read of STATUS                      Write of 1 to bit 9
+==================  ==================================  ====================================
+Cycle 0 or earlier  Bit 9 without this saturation       Clears the flag, which is set again
+                                                        at the end of cycle 1
+Cycle 1             Bit 9 without this saturation       Leaves the flag set
+Cycle 2 or later    Bit 9 reads 1                       Clears the flag
+==================  ==================================  ====================================
+
+An instruction that issues d cycles after the MAC, not counting cycles
+stalled by a bank conflict, leaves E2 in cycle d - 2, and one cycle later for
+each bank conflict stall after cycle 0 and before it leaves E2. For the n-th
+instruction after the MAC, d is n plus each cycle between the two issues in
+which nothing issued and the execute stages did not stall (a scoreboard hold,
+or the four cycles of a fetch restart behind a taken branch, LOOP, LOOPR,
+LPOP or HALT). A bank conflict stalls the execute stages while the
+instruction two places older than the conflicting one is in E2.
+
+Without holds or stalls the first three instructions after the MAC leave E2
+in cycles -1 to 1, so their reads return bit 9 without this saturation and
+their clears leave the flag set. A bank conflict in the fifth instruction
+after the MAC stalls cycle 1, so the third instruction then leaves E2 in
+cycle 2, reads 1 and clears the flag. No hold or stall makes an instruction
+leave E2 sooner, so from the fourth instruction on a read returns 1 and a
+clear removes the saturation. A host write of 1 to bit 9 that reaches the
+flag in cycle 1 also leaves it set.
+
 5 Samples and events
 ====================
 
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
+# From the fourth instruction after a saturating MAC on, a core read of STATUS
+# sees SATURATION and a clear removes it, whatever the holds and stalls.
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
@@ -274,6 +286,18 @@
         elif index == 0x12:
             self.trellis.traceback(value)
 
+    # The model counts instructions, not cycles, so it refuses a STATUS access
+    # by the first three instructions after a saturation. Their outcome depends
+    # on holds and stalls, which the testbench's window program checks.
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
@@ -468,6 +492,17 @@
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
@@ -493,6 +528,8 @@
         accumulators = [(m, self.registers[m[1]]) for m in mac_inputs if m]
         for (operation, rd, a, b), accumulator in accumulators:
             self.write(rd, self.mac_result(operation, rd, a, b, accumulator))
+            if self.mac_saturates(operation, a, b, accumulator):
+                self.saturate()
 
     # One instruction
     def step(self):
@@ -611,6 +648,8 @@
         self.loops = []
         self.running = True
         self.executed = 0
+        self.saturation_rise = None
+        self.saturation_last = None
         self.event_log = []
 
     def run(self, limit=1_000_000):
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -155,10 +155,29 @@
             decision = core.memory[0][base + 16 * run + state] & 1
             if decision != (state & 1) ^ flip:
                 problems.append(f"directed step {run}: state {state} kept the wrong predecessor")
+    for run in range(3):
+        for state in range(16):
+            if core.memory[0][base + 182 + 16 * run + state] & 1:
+                problems.append(f"tie step {run}: state {state} kept the upper predecessor")
     return problems
 
 
-CHECKS = {"workload": check_workload, "equalizer": check_equalizer, "acs_saturation": check_acs_saturation}
+# SATURATION as each STATUS read of the case should find it
+SATURATION_READS = [0, 0, 1, 1, 0, 1, 1, 1, 1, 1, 1, 1, 1, 0, 1, 1, 0, 1]
+
+
+def check_saturation_flag(core, image):
+    base = image.symbols["results"]
+    problems = []
+    for index, expected in enumerate(SATURATION_READS):
+        seen = (core.memory[0][base + index] >> 9) & 1
+        if seen != expected:
+            problems.append(f"STATUS read {index}: SATURATION is {seen}, expected {expected}")
+    return problems
+
+
+CHECKS = {"workload": check_workload, "equalizer": check_equalizer, "acs_saturation": check_acs_saturation,
+          "saturation_flag": check_saturation_flag}
 
 
 # ------------------------------------------------------------------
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
@@ -226,8 +226,7 @@
     wire [63:0] mac0_accumulator_select;
     wire [63:0] mac1_accumulator_select;
 
-    // The respin builds the sticky saturation flag from spares on these
-    // nets, so they are kept although A0 reads neither.
+    // saturation events of the MAC lanes
     (* keep *)
     wire        mac0_saturated;
     (* keep *)
@@ -235,17 +234,22 @@
 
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
@@ -916,6 +917,9 @@
         events.clear();
         run_case("workload", 100000, cycles);
 
+        // The saturating filter chain sets the sticky flag, and the host clears it.
+        expect_error_flag(STATUS_SATURATION, "saturating filter chain");
+
         // filter
         check_pulse_widths(0);
         check_pulse_widths(1);
@@ -1184,6 +1188,251 @@
     endtask
 
     // ------------------------------------------------------------------
+    // Saturation flag: the read window, clears, resets
+    // ------------------------------------------------------------------
+
+    // LDI R3, 0x8000, then LOOP 8 over LOOP 1000 over MPY R4, R3.l, R3.l,
+    // NOP and HALT: about 8,000 cycles of saturation in lane 0
+    logic [31:0] saturating_loop [6] = '{32'h0430_8000, 32'h0040_2004, 32'h004F_A003, 32'h0600_50C6,
+                                          32'h0000_0000, 32'h0010_0000};
+
+    // Words of the window program. MPY is MPY R4, R3.l, R3.l, and wide
+    // entry 0 holds the same in lane 1. READ is MOVS Rn, STATUS with n in
+    // bits 15:12, STORE is ST Rn, X:P0+ with n in bits 5:2, and CLEAR is
+    // MOVS STATUS, R2. CONFLICT is wide entry 1, { LD R8, X:P1 | LD.1 R9,
+    // X:P1 } with both pointers on one bank, BRANCH is BR to the next word,
+    // COMPARE is CMPNE F1, R0, R0, and PREDICATED makes a word ?!F1.
+    localparam logic [31:0] WORD_NOP       = 32'h0000_0000;
+    localparam logic [31:0] WORD_HALT      = 32'h0010_0000;
+    localparam logic [31:0] WORD_BRANCH    = 32'h0020_0000;
+    localparam logic [31:0] WORD_MPY       = 32'h0600_50C6;
+    localparam logic [31:0] WORD_WIDE_MPY  = 32'h0100_0000;
+    localparam logic [31:0] WORD_CONFLICT  = 32'h0100_0001;
+    localparam logic [31:0] WORD_READ      = 32'h0902_0000;
+    localparam logic [31:0] WORD_STORE     = 32'h0700_2040;
+    localparam logic [31:0] WORD_CLEAR     = 32'h0982_2000;
+    localparam logic [31:0] WORD_COMPARE   = 32'h0201_9100;
+    localparam logic [31:0] PREDICATED     = 32'h9000_0000;
+    localparam int          WINDOW_RESULTS = 16'h380;
+
+    logic [31:0] window_entries [8] = '{32'h0000_0000, 32'h0000_0000, 32'h8000_0000, 32'h0000_1431,
+                                        32'h0000_0000, 32'h0112_0449, 32'h0000_0000, 32'h0000_0000};
+
+    // AREG L0, 0; AREG P0, 0x380; AREG P1, 0x3C0; AREG.1 P1, 0x3C0;
+    // LDI R2, 0x200; LDI R3, 0x8000; MOVS STATUS, R2
+    logic [31:0] window_setup [7] = '{32'h0840_0000, 32'h0800_0380, 32'h0804_03C0, 32'h0884_03C0,
+                                      32'h0420_0200, 32'h0430_8000, 32'h0982_2000};
+
+    logic [3:0] window_registers [4] = '{4'd1, 4'd5, 4'd6, 4'd7};
+
+    // Each sequence follows a MPY of -1 by -1 in one lane. Its steps are
+    // R (read STATUS), C (clear bit 9), N (NOP), X (bank conflict), B (taken
+    // branch), F (compare) and P or Q (read or clear predicated on that
+    // compare). The expected bits are SATURATION in each read, then
+    // in a read after the window when the sequence clears. Cycle 0 is the
+    // cycle in which the MPY leaves E4, and the flag is set from cycle 2 on.
+    typedef struct {
+        string steps;
+        string expected;
+    } window_sequence;
+
+    localparam int WINDOW_SEQUENCES = 14;
+
+    window_sequence window_sequences [WINDOW_SEQUENCES] = '{
+        // no stall: instruction n leaves E2 in cycle n - 2
+        '{"RRRR",   "0001"},
+        '{"C",      "1"},
+        '{"NC",     "1"},
+        '{"NNC",    "1"},
+        '{"NNNC",   "0"},
+
+        // stall in cycle 1, while the third is in E2
+        '{"RRRRX",  "0011"},
+        '{"NCNNX",  "1"},
+        '{"NNCNX",  "0"},
+
+        // stalls outside cycles 1 to 3 move nothing in the window
+        '{"NNRX",   "0"},
+        '{"NNRNNX", "0"},
+
+        // four empty cycles after a taken branch
+        '{"BR",     "1"},
+        '{"BC",     "0"},
+
+        // the scoreboard holds the second until six cycles after the compare
+        '{"FP",     "1"},
+        '{"FQ",     "0"}
+    };
+
+    task automatic window_program(output logic [31:0] words [$], output string expected);
+        words.delete();
+        expected = "";
+        foreach (window_setup[index])
+            words.push_back(window_setup[index]);
+        for (int lane = 0; lane < 2; lane++) begin
+            foreach (window_sequences[sequence_index]) begin
+                string steps;
+                int    reads = 0;
+                bit    clears = 0;
+                steps = window_sequences[sequence_index].steps;
+                words.push_back(lane ? WORD_WIDE_MPY : WORD_MPY);
+                for (int position = 0; position < steps.len(); position++) begin
+                    case (steps[position])
+                        "R", "P": begin
+                            words.push_back((steps[position] == "P" ? PREDICATED : 32'd0) | WORD_READ
+                                            | (32'(window_registers[reads]) << 12));
+                            reads++;
+                        end
+                        "C", "Q": begin
+                            words.push_back((steps[position] == "Q" ? PREDICATED : 32'd0) | WORD_CLEAR);
+                            clears = 1;
+                        end
+                        "X": words.push_back(WORD_CONFLICT);
+                        "B": words.push_back(WORD_BRANCH | 32'(words.size() + 1));
+                        "F": words.push_back(WORD_COMPARE);
+                        default: words.push_back(WORD_NOP);
+                    endcase
+                end
+
+                // read after the window, the fifth instruction or later
+                if (clears) begin
+                    for (int position = steps.len(); position < 4; position++)
+                        words.push_back(WORD_NOP);
+                    words.push_back(WORD_READ | (32'(window_registers[reads]) << 12));
+                    reads++;
+                end
+
+                for (int index = 0; index < reads; index++)
+                    words.push_back(WORD_STORE | (32'(window_registers[index]) << 2));
+                words.push_back(WORD_CLEAR);
+                expected = {expected, window_sequences[sequence_index].expected};
+            end
+        end
+        words.push_back(WORD_HALT);
+    endtask
+
+    // Loads a program at address 0 while halted and starts it
+    task automatic start_program(input logic [31:0] program_words [$]);
+        write_block(SPACE_PROGRAM, 16'h000, program_words);
+        host_put(header(COMMAND_START, 4'd0, 16'h000), 1'b1);
+    endtask
+
+    task automatic start_saturating_loop();
+        logic [31:0] words [$];
+        foreach (saturating_loop[index])
+            words.push_back(saturating_loop[index]);
+        start_program(words);
+    endtask
+
+    task automatic wait_saturation(input string what);
+        logic [31:0] status;
+        int          polls = 0;
+        forever begin
+            register_read(REGISTER_STATUS, status);
+            if (status[STATUS_SATURATION])
+                break;
+            polls++;
+            if (polls > 100)
+                fatal($sformatf("%s: SATURATION never set", what));
+        end
+        if (!status[STATUS_RUNNING])
+            fatal($sformatf("%s: the saturating loop ended before the flag was seen", what));
+    endtask
+
+    // Reads and clears of STATUS by the first instructions after a
+    // saturating MPY, with and without a stall between them
+    task automatic saturation_window();
+        logic [31:0] words [$];
+        logic [31:0] data [$];
+        string       expected;
+        longint      cycles;
+        int          stored = 0;
+
+        foreach (window_entries[index])
+            words.push_back(window_entries[index]);
+        host_write(SPACE_WIDE, 16'h000, words);
+        window_program(words, expected);
+        start_program(words);
+        wait_halted(20000, cycles);
+        read_block(SPACE_X, WINDOW_RESULTS, expected.len(), data);
+        for (int lane = 0; lane < 2; lane++) begin
+            foreach (window_sequences[sequence_index]) begin
+                string sequence_expected;
+                sequence_expected = window_sequences[sequence_index].expected;
+                for (int read_index = 0; read_index < sequence_expected.len(); read_index++) begin
+                    logic [31:0] value;
+                    value = (sequence_expected[read_index] == "1") ? 32'h201 : 32'h001;
+                    if (data[stored] !== value)
+                        fail($sformatf("saturation window, lane %0d, MPY then %s: read %0d of STATUS is %h, expected %h",
+                                       lane, window_sequences[sequence_index].steps, read_index, data[stored],
+                                       value));
+                    stored++;
+                end
+            end
+        end
+        expect_register(REGISTER_STATUS, 32'hFFF, 32'd0, "STATUS after the window program");
+    endtask
+
+    // The flag held while the host clears it under a stream of saturations
+    task automatic saturation_host_clear();
+        longint cycles;
+        start_saturating_loop();
+        wait_saturation("host clear");
+        register_write(REGISTER_STATUS, 32'h1 << STATUS_SATURATION);
+        wait_halted(20000, cycles);
+        expect_error_flag(STATUS_SATURATION, "saturation after a host clear");
+    endtask
+
+    task automatic test_acs_saturation();
+        longint cycles;
+        test_plain("acs_saturation", 200000);
+
+        // the case leaves the flag set, which only a write of 1 to bit 9 clears
+        run_case("saturation_flag", 20000, cycles);
+        expect_register(REGISTER_STATUS, 32'h1 << STATUS_SATURATION, 32'h1 << STATUS_SATURATION,
+                        "SATURATION read twice");
+        register_write(REGISTER_STATUS, 32'hDFE);
+        expect_register(REGISTER_STATUS, 32'hFFF, 32'h1 << STATUS_SATURATION,
+                        "SATURATION after a write of the other sticky bits");
+        expect_error_flag(STATUS_SATURATION, "saturation_flag");
+
+        saturation_window();
+        saturation_host_clear();
+    endtask
+
+    // A core reset in a saturating loop clears the flag and halts the
+    // core, and the first START after it sets the flag again.
+    task automatic saturation_core_reset();
+        logic [31:0] data [$];
+        start_saturating_loop();
+        wait_saturation("core reset");
+        core_reset_pulse(core_pulse);
+        send_read(SPACE_REGISTERS, 16'(REGISTER_STATUS), 1);
+        take_reply(SPACE_REGISTERS, 16'(REGISTER_STATUS), 1, data);
+        if (data.size() == 1 && (data[0][STATUS_SATURATION] || data[0][STATUS_RUNNING]))
+            fail($sformatf("core reset in a saturating loop: STATUS reads %h", data[0]));
+        host_put(header(COMMAND_START, 4'd0, 16'h000), 1'b1);
+        wait_saturation("START after a core reset");
+        host_put(header(COMMAND_HALT, 4'd0, 16'h000), 1'b1);
+        expect_error_flag(STATUS_SATURATION, "saturation after a core reset");
+    endtask
+
+    // A host reset leaves the core running and the flag set
+    task automatic saturation_host_reset();
+        logic [31:0] data [$];
+        longint      cycles;
+        start_saturating_loop();
+        wait_saturation("host reset");
+        host_reset_pulse(4);
+        send_read(SPACE_REGISTERS, 16'(REGISTER_STATUS), 1);
+        take_reply(SPACE_REGISTERS, 16'(REGISTER_STATUS), 1, data);
+        if (data.size() == 1 && (!data[0][STATUS_SATURATION] || !data[0][STATUS_RUNNING]))
+            fail($sformatf("host reset in a saturating loop: STATUS reads %h", data[0]));
+        wait_halted(20000, cycles);
+        expect_error_flag(STATUS_SATURATION, "saturation after a host reset");
+    endtask
+
+    // ------------------------------------------------------------------
     // Reset of one domain alone
     // ------------------------------------------------------------------
 
@@ -1407,6 +1656,7 @@
         cut_read(1'b1);
         reset_store_loop(1'b1);
         short_core_reset();
+        saturation_core_reset();
     endtask
 
     task automatic test_host_reset();
@@ -1414,6 +1664,7 @@
         cut_load(1'b0);
         cut_read(1'b0);
         reset_store_loop(1'b0);
+        saturation_host_reset();
     endtask
 
     // ------------------------------------------------------------------
@@ -2087,7 +2338,7 @@
     initial begin
         wait (started);
         if (test_name == "acs_saturation") begin
-            test_plain("acs_saturation", 200000);
+            test_acs_saturation();
             finish_run();
         end
     end
--- a/tests/cases/acs_saturation.asm
+++ b/tests/cases/acs_saturation.asm
@@ -35,6 +35,13 @@
 ; 8 steps from states 0, 5, 10 and 15 change when any one of the fifteen
 ; states starts at 0 in place of -8,192, and when all of them do. TB_WORD1
 ; reads 0 after each traceback.
+;
+; Ties. The directed step runs once more with a step word of 0, so all five
+; steps compare equal metrics. It then runs twice in equalizer mode with the
+; sample 0x1234. The first table gives both predecessors of every state the
+; same expected value, and the second puts them at -30,000 and -20,000, whose
+; differences both saturate to 2,047. Bit 0 of each stored traceback word is
+; then the decision of a tie, which is 0 because the lower predecessor wins it.
 
         .equ    random_words, 0x000
         .equ    results, 0x200
@@ -49,6 +56,7 @@
         .equ    label_tables, 0x030
         .equ    expected_tables, 0x070
         .equ    start_words, 0x140
+        .equ    tie_tables, 0x0B0
         .rand   Y, expected_random, 16, 0x1234567
 
         .y      label_tables, 0x00001, 0x10001, 0x20001, 0x30001, 0x40001, 0x50001, 0x60001, 0x70001
@@ -67,6 +75,10 @@
         .ramp   Y, expected_tables + 40, 8, 0x1A32, 0
         .ramp   Y, expected_tables + 48, 8, 0x1A32, 0
         .ramp   Y, expected_tables + 56, 8, 0x7F94, 0
+        .ramp   Y, tie_tables, 8, 0x0100, 0x0123
+        .ramp   Y, tie_tables + 8, 8, 0x0100, 0x0123
+        .ramp   Y, tie_tables + 16, 8, 0x8AD0, 0x0100
+        .ramp   Y, tie_tables + 24, 8, 0xB1E0, 0x0100
         .x      start_words, 0xF0C60A6B, 0xF4F3F57A, 0x05CC0CC8, 0x06FF0AAA
         .x      start_words + 4, 0x02F3069B, 0xFA31FCE7, 0x0816F801, 0x09D3FCDA
         .rand   X, random_words, 320, 0x2468ACE
@@ -200,6 +212,20 @@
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
+
+        AREG.1  P0, tie_tables
+        LDI     R8, 1
+        LDI     R9, 0x1234
+        BRL     expected_step
+        BRL     expected_step
         HALT
 
 ; ------------------------------------------------------------------
@@ -297,6 +323,6 @@
         ?F1 BR  acs_wait
         JR      R15
 
-        .check  X, results, 44 + 128 + 10
+        .check  X, results, 44 + 128 + 10 + 16 + 32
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
--- /dev/null
+++ b/tests/cases/saturation_flag.asm
@@ -0,0 +1,174 @@
+; ------------------------------------------------------------------
+; saturation_flag.asm     sticky saturation flag from both MAC lanes
+; ------------------------------------------------------------------
+; Every STATUS read that follows a saturating MAC is at least the fourth
+; instruction after it, and every clear of bit 9 at least the fifth, so no
+; outcome depends on holds or stalls. The flag is left set at HALT for the
+; testbench, which reads and clears it from the host.
+
+        .equ    results, 0x100
+
+        AREG    L0, 0
+        AREG    P0, results
+        LDI     R0, 0
+        LDI     R2, 0x200
+        LDI     R3, 0x8000
+        LDI     R7, 0x4000
+        LI      R10, 0x7FFFFFFF
+        LI      R11, 0x80000000
+        LI      R12, 0x7FFF8000
+        LI      R13, 0x7FFF7FFF
+        CMPNE   F1, R0, R0
+        MOVS    R1, STATUS
+        ST      R1, X:P0+
+
+; ------------------------------------------------------------------
+; Operations that saturate nothing in a MAC lane
+; ------------------------------------------------------------------
+
+        ; -1 x 0.5, a sum that lands on the limit, a rounding that fits,
+        ; and a MAC whose sum would overflow only if it were rounded
+        MPY     R4, R3.l, R7.l
+        MOV     R5, R10
+        MSU     R5, R0.l, R0.l
+        MOV     R5, R13
+        MACR    R5, R0.l, R0.l
+        MOV     R5, R12
+        MAC     R5, R0.l, R0.l
+        { MPY R4, R3.l, R7.l | MOV.1 R6, R12 }
+        { MAC.1 R6, R0.l, R0.l }
+        ADDS    R8, R10, R10
+        ?F1 MPY R4, R3.l, R3.l
+        ?F1 { MPY.1 R4, R3.l, R3.l }
+        NOP
+        NOP
+        NOP
+        MOVS    R1, STATUS
+        ST      R1, X:P0+
+
+; ------------------------------------------------------------------
+; Lane 0 alone: product, sum, difference and rounding
+; ------------------------------------------------------------------
+
+        MPY     R4, R3.l, R3.l
+        NOP
+        NOP
+        NOP
+        MOVS    R1, STATUS
+        ST      R1, X:P0+
+        MOVS    R1, STATUS
+        ST      R1, X:P0+
+        MOVS    STATUS, R2
+        MOVS    R1, STATUS
+        ST      R1, X:P0+
+
+        MOV     R5, R10
+        MAC     R5, R7.l, R7.l
+        NOP
+        NOP
+        NOP
+        MOVS    R1, STATUS
+        ST      R1, X:P0+
+        MOVS    STATUS, R2
+
+        MOV     R5, R11
+        MSU     R5, R7.l, R7.l
+        NOP
+        NOP
+        NOP
+        MOVS    R1, STATUS
+        ST      R1, X:P0+
+        MOVS    STATUS, R2
+
+        MOV     R5, R12
+        MACR    R5, R0.l, R0.l
+        NOP
+        NOP
+        NOP
+        MOVS    R1, STATUS
+        ST      R1, X:P0+
+        MOVS    STATUS, R2
+
+; ------------------------------------------------------------------
+; Lane 1 alone: product, sum, difference and rounding
+; ------------------------------------------------------------------
+
+        { MPY.1 R4, R3.l, R3.l }
+        NOP
+        NOP
+        NOP
+        MOVS    R1, STATUS
+        ST      R1, X:P0+
+        MOVS    STATUS, R2
+
+        MOV     R5, R10
+        { MAC.1 R5, R7.l, R7.l }
+        NOP
+        NOP
+        NOP
+        MOVS    R1, STATUS
+        ST      R1, X:P0+
+        MOVS    STATUS, R2
+
+        MOV     R5, R11
+        { MSU.1 R5, R7.l, R7.l }
+        NOP
+        NOP
+        NOP
+        MOVS    R1, STATUS
+        ST      R1, X:P0+
+        MOVS    STATUS, R2
+
+        MOV     R5, R12
+        { MACR.1 R5, R0.l, R0.l }
+        NOP
+        NOP
+        NOP
+        MOVS    R1, STATUS
+        ST      R1, X:P0+
+        MOVS    STATUS, R2
+
+; ------------------------------------------------------------------
+; Both lanes in one instruction
+; ------------------------------------------------------------------
+
+        { MPY R4, R3.l, R3.l | MPY.1 R9, R3.l, R3.l }
+        NOP
+        NOP
+        NOP
+        MOVS    R1, STATUS
+        ST      R1, X:P0+
+        MOVS    STATUS, R2
+        MOVS    R1, STATUS
+        ST      R1, X:P0+
+
+; ------------------------------------------------------------------
+; Held, untouched by other clears, cleared and set again
+; ------------------------------------------------------------------
+
+        MPY     R4, R3.l, R3.l
+        LOOP    100, hold_end
+hold_end:
+        NOP
+        MOVS    R1, STATUS
+        ST      R1, X:P0+
+
+        ; a write of 0 to bit 9 with every other sticky bit set
+        LI      R8, 0xDFE
+        MOVS    STATUS, R8
+        MOVS    R1, STATUS
+        ST      R1, X:P0+
+        MOVS    STATUS, R2
+        MOVS    R1, STATUS
+        ST      R1, X:P0+
+
+        { MAC R10, R7.l, R7.l | MPY.1 R9, R3.l, R7.l }
+        NOP
+        NOP
+        NOP
+        MOVS    R1, STATUS
+        ST      R1, X:P0+
+        HALT
+
+        .check  X, results, 18
+        .check  R, 0, 1
