--- a/rtl/acc_drain_port.sv
+++ b/rtl/acc_drain_port.sv
@@ -139,8 +139,20 @@
     end
   end
 
+  // A BF16 zero leaves as +0, because the consumer skips only 0000 as a zero. INT8 fields never hold 8000.
+  logic [63:0] next_data;
+
+  always_comb begin
+    next_data = queue_empty ? beat_data : head_data;
+    for (int field = 0; field < 4; field++) begin
+      if (next_data[16*field +: 15] == '0) begin
+        next_data[16*field + 15] = 1'b0;
+      end
+    end
+  end
+
   always_ff @(posedge output_clk) begin
-    drain_data <= queue_empty ? beat_data : head_data;
+    drain_data <= next_data;
   end
 
   // While hold_idle is high the output stays idle and queued beats are popped and dropped.
diff -ruN -x '*.hex' a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -96,9 +96,9 @@
 -----------------------
 
 Each part of such a run starts as it would in a run of its own. Before each part the bench restores its defaults
-(drain sink, burst state, row and packet spacing), clears the range counts and reseeds the generator, and the part
-then resets the slice as its power-on would. After the first reset cycle, which stands in for cycle 1 of a run, the
-generator is put back, so the part draws the same stimulus as when it runs alone. The line that closes a part
+(drain sink, burst state, row and packet spacing), clears the range and zero counts and reseeds the generator, and
+the part then resets the slice as its power-on would. After the first reset cycle, which stands in for cycle 1 of a
+run, the generator is put back, so the part draws the same stimulus as when it runs alone. The line that closes a part
 (``part range_switch: 2542 cycles, 1 resets, ...``) matches the summary of that run, except that the reset that
 starts the part is counted. The buffers still hold the words of the part before, and the model treats them as
 unknown, as it does after power-on.
@@ -113,6 +113,70 @@
 and with ``+max_errors`` above 1 the closing ``BENCH FAIL`` line lists every part that failed. The watchdog counts
 the cycles of each part.
 
+BF16 zeros
+----------
+
+The drain sends every BF16 zero as +0 (``0000``). Without this rule a zero keeps the sign of the product, and ``8000``
+leaves for a negative product that underflows, for +0 times a negative scale (also with ReLU, which turns a negative
+word into +0 first), for -0 times a positive scale and for a non-zero word times a zero scale of the other sign. INT8
+fields are sign-extended and never hold ``8000``, so the rule needs no format bit. In ``acc_ref_pkg.sv``,
+``bf16_product`` keeps the sign of a zero and ``requant_fp`` applies the rule to its result.
+
+``+test=bf16_zero`` checks the rule with six tiles of 16 rows in about 380 cycles. Each column steps through the words
+of its tile at its own offset, so both columns of every lane see every word. The drains of tiles 1 to 5 are held back
+by ``drain_ready``, so that beats reach the output register from the drain queue as well as straight from the lanes.
+
+====  ===================  ===============================  ========================================================
+Tile  Format and ReLU      Scales                           Words
+====  ===================  ===============================  ========================================================
+0     FP32, off            +0.5                             -0, negative subnormals, negative words at the flush
+                                                            limit, NaNs, infinities, words that give -1.0 and -2.0
+1     FP32, off            -1.0                             +0, positive subnormals, a NaN, the largest normal,
+                                                            infinities, words that give -1.0 and -2.0 by rounding
+2     FP32, on             -0.25                            negative words cleared by ReLU, +0, a NaN, +inf,
+                                                            positive words that underflow or give -1.0 and -2.0
+3     FP32, off            ``0000 8000 0001 807f`` on       zeros, subnormals, normals, infinities and a NaN of
+                           each lane                        both signs
+4     FP32, off, 2 passes  +1.0                             sums of -0 and -0, sums that flush to -0, negative sums
+5     INT8 range 0, off    multiplier 2^c, shift c          -128 exactly and by saturation, and other negatives
+====  ===================  ===============================  ========================================================
+
+The bench compares every result with the model as in the other tests, and also counts the results of each case below
+in each lane. It prints the counts and fails if a lane has none of a case, for example
+
+.. code-block:: text
+
+   BENCH FAIL lane 0 saw no result of case INT8 -128 ff80 (test bf16_zero, cycle 379)
+
+==============================================  ==================  =========
+Case                                            Without the rule    Drained
+==============================================  ==================  =========
+negative underflow                              ``8000``            ``0000``
+non-zero word times zero scale                  ``8000``            ``0000``
++0 word times negative scale, ReLU off          ``8000``            ``0000``
++0 word times negative scale, ReLU on           ``8000``            ``0000``
+negative word cleared by ReLU, negative scale   ``8000``            ``0000``
+-0 word times positive scale                    ``8000``            ``0000``
+NaN                                             ``7fc0``            unchanged
+saturated                                       ``7f7f``            unchanged
+saturated                                       ``ff7f``            unchanged
+-1.0                                            ``bf80``            unchanged
+-2.0                                            ``c000``            unchanged
+other negative power of two                     ``8080``, ``bf00``  unchanged
+INT8 -128                                       ``ff80``            unchanged
+==============================================  ==================  =========
+
+A zero case is named by the input that made the product zero, and a subnormal word or scale counts as a zero of its
+sign. The -1.0, -2.0, power-of-two and -128 results have their low seven bits at zero, as a zero has, so they catch a
+rule that tests only those bits and clears the sign of a non-zero result (``bf80`` would drain as ``3f80``). On RTL
+without the rule the run stops at the first beat:
+
+.. code-block:: text
+
+   BENCH FAIL tile 0 row 0 beat 0 lane 0: expected 0000, got 8000 (test bf16_zero, cycle 49)
+
+Sign-off's ``plusargs`` list already holds the twelve entries that it accepts, so this run is not part of it.
+
 Assertions
 ----------
 
diff -ruN -x '*.hex' a/tb/acc_model.sv b/tb/acc_model.sv
--- a/tb/acc_model.sv
+++ b/tb/acc_model.sv
@@ -36,7 +36,8 @@
     logic [255:0] data;
   } row_t;
 
-  // sensitive marks the INT8 results that the other range value would change
+  // sensitive marks the INT8 results that the other range value would change. The inputs of each lane's
+  // result (word, scale, fp32, relu) let a test sort the results it checks.
   typedef struct packed {
     logic [63:0] data;
     logic [3:0]  known;
@@ -44,6 +45,10 @@
     logic        range;
     logic [31:0] tile;
     logic [31:0] index;
+    logic        fp32;
+    logic        relu;
+    logic [LANES-1:0][31:0] word;
+    logic [LANES-1:0][15:0] scale;
   } beat_t;
 
   function automatic slice_config_t reset_config();
@@ -214,9 +219,13 @@
           beat.range     = settings.range;
           beat.tile      = open_tile;
           beat.index     = 2 * r + half;
+          beat.fp32      = settings.fp32;
+          beat.relu      = settings.relu;
           for (int k = 0; k < LANES; k++) begin
             column = 2 * k + half;
             value = word[b][r][column];
+            beat.word[k]  = value;
+            beat.scale[k] = settings.scale[column];
             if (settings.fp32) begin
               result = requant_fp(value, settings.scale[column], settings.relu);
             end else begin
diff -ruN -x '*.hex' a/tb/acc_ref_pkg.sv b/tb/acc_ref_pkg.sv
--- a/tb/acc_ref_pkg.sv
+++ b/tb/acc_ref_pkg.sv
@@ -111,8 +111,8 @@
     return {{8{q[7]}}, q[7:0]};
   endfunction
 
-  // FP32 -> BF16
-  function automatic logic [15:0] requant_fp(input logic [31:0] x, input logic [15:0] scale, input logic relu);
+  // FP32 -> BF16 with zeros that keep the sign of the product
+  function automatic logic [15:0] bf16_product(input logic [31:0] x, input logic [15:0] scale, input logic relu);
     logic sign_x, sign_s, sign_p;
     logic [7:0] exp_x, exp_s;
     logic [22:0] frac_x;
@@ -170,4 +170,11 @@
     return {sign_p, exponent[7:0], kept[6:0]};
   endfunction
 
+  // FP32 -> BF16 as drained. Every zero leaves as +0.
+  function automatic logic [15:0] requant_fp(input logic [31:0] x, input logic [15:0] scale, input logic relu);
+    logic [15:0] result;
+    result = bf16_product(x, scale, relu);
+    return (result == 16'h8000) ? 16'h0000 : result;
+  endfunction
+
 endpackage
diff -ruN -x '*.hex' a/tb/acc_slice_tb.sv b/tb/acc_slice_tb.sv
--- a/tb/acc_slice_tb.sv
+++ b/tb/acc_slice_tb.sv
@@ -139,6 +139,32 @@
   // INT8 results that the range bit decides, by lane and by the value the word carried
   int           range_decided [LANES][2];
 
+  // Results around the BF16 zero rule, by lane. The first six would be -0 (8000) if zeros kept the sign of
+  // the product, the others must drain unchanged.
+  localparam int ZERO_UNDERFLOW      = 0;
+  localparam int ZERO_SCALE          = 1;
+  localparam int ZERO_WORD           = 2;
+  localparam int ZERO_WORD_RELU      = 3;
+  localparam int ZERO_BY_RELU        = 4;
+  localparam int ZERO_NEGATIVE_WORD  = 5;
+  localparam int KEEP_NAN            = 6;
+  localparam int KEEP_POSITIVE_MAX   = 7;
+  localparam int KEEP_NEGATIVE_MAX   = 8;
+  localparam int KEEP_MINUS_ONE      = 9;
+  localparam int KEEP_MINUS_TWO      = 10;
+  localparam int KEEP_NEGATIVE_POWER = 11;
+  localparam int KEEP_INT8_LOWEST    = 12;
+  localparam int RESULT_CASES        = 13;
+
+  string result_case_name [RESULT_CASES] = '{
+    "negative underflow", "non-zero word times zero scale", "+0 word times negative scale, ReLU off",
+    "+0 word times negative scale, ReLU on", "negative word cleared by ReLU, negative scale",
+    "-0 word times positive scale", "NaN 7fc0", "saturated 7f7f", "saturated ff7f", "-1.0 bf80", "-2.0 c000",
+    "other negative power of two", "INT8 -128 ff80"
+  };
+
+  int           result_cases [LANES][RESULT_CASES];
+
   initial begin
     for (int r = 0; r < ROWS; r++) begin
       row_agent_last[r] = -1000;
@@ -320,11 +346,41 @@
     return (int'(address) >= int'(model.tiles[previous].rows_per_pass)) || (int'(address) < done / 2);
   endfunction
 
+  // Case of one lane's expected result, or -1. A would-be -0 is sorted by the input that made it zero.
+  function automatic int result_case(beat_t head, int k);
+    logic [31:0] word;
+    logic [15:0] scale;
+    logic [15:0] result;
+    word = head.word[k];
+    scale = head.scale[k];
+    result = head.data[16*k +: 16];
+    if (!head.fp32) return (result == 16'hFF80) ? KEEP_INT8_LOWEST : -1;
+
+    if (bf16_product(word, scale, head.relu) == 16'h8000) begin
+      if (head.relu && word[31]) return ZERO_BY_RELU;
+      if (word[30:23] == 8'h00) return word[31] ? ZERO_NEGATIVE_WORD : head.relu ? ZERO_WORD_RELU : ZERO_WORD;
+      if (scale[14:7] == 8'h00) return ZERO_SCALE;
+      return ZERO_UNDERFLOW;
+    end
+
+    case (result)
+      16'h7FC0: return KEEP_NAN;
+      16'h7F7F: return KEEP_POSITIVE_MAX;
+      16'hFF7F: return KEEP_NEGATIVE_MAX;
+      16'hBF80: return KEEP_MINUS_ONE;
+      16'hC000: return KEEP_MINUS_TWO;
+      default: return (result[15] && (result[6:0] == 7'h00) && (result != 16'h8000)) ? KEEP_NEGATIVE_POWER : -1;
+    endcase
+  endfunction
+
   task automatic check_beat(int t, logic [63:0] data, beat_t head);
+    int kind;
     beats_seen++;
     for (int k = 0; k < LANES; k++) begin
       results_checked += int'(head.known[k]);
       if (head.known[k] && head.sensitive[k]) range_decided[k][head.range]++;
+      kind = result_case(head, k);
+      if (head.known[k] && (kind >= 0)) result_cases[k][kind]++;
       if (head.known[k] && (data[16*k +: 16] !== head.data[16*k +: 16]))
         fail($sformatf("tile %0d row %0d beat %0d lane %0d: expected %04h, got %04h",
                        head.tile, head.index / 2, head.index % 2, k, head.data[16*k +: 16], data[16*k +: 16]));
@@ -635,6 +691,7 @@
     burst_left = 0;
     burst_level = 1'b1;
     for (int k = 0; k < LANES; k++) range_decided[k] = '{0, 0};
+    foreach (result_cases[k, c]) result_cases[k][c] = 0;
     stimulus.reseed(seed);
     $display("part %s", name);
   endtask
@@ -1384,6 +1441,134 @@
     check_range_coverage();
   endtask
 
+  // BF16 zeros
+  // Scale +0.5, ReLU off. Halved, 80ff0000 stays below -2^-126 and 80ffffff rounds up to it.
+  logic [31:0] zero_words_half [16] = '{
+    32'h8000_0000, 32'h8000_0001, 32'h807F_FFFF, 32'h8080_0000,
+    32'h80FF_0000, 32'h80FF_FFFF, 32'h0000_0000, 32'h7FC1_2345,
+    32'hFFC0_0000, 32'h7F80_0000, 32'hFF80_0000, 32'hFF7F_FFFF,
+    32'hC000_0000, 32'hC080_0000, 32'hC07F_FFFF, 32'hBF80_0000
+  };
+
+  // Scale -1.0, ReLU off
+  logic [31:0] zero_words_minus_one [16] = '{
+    32'h0000_0000, 32'h0000_0001, 32'h8000_0000, 32'h0080_0000,
+    32'h0040_0000, 32'h007F_FFFF, 32'h3F80_0000, 32'h4000_0000,
+    32'h3FFF_FFFF, 32'h7F7F_FFFF, 32'hFF80_0000, 32'h7F80_0000,
+    32'h7FFF_FFFF, 32'h4100_0000, 32'hBF80_0000, 32'h3F7F_FFFF
+  };
+
+  // Scale -0.25, ReLU on
+  logic [31:0] zero_words_relu [16] = '{
+    32'h8000_0000, 32'hBF80_0000, 32'hFF80_0000, 32'hFF7F_FFFF,
+    32'h8000_0001, 32'h0000_0000, 32'h0000_0003, 32'hFFC0_0001,
+    32'h4080_0000, 32'h4100_0000, 32'h40FF_FFFF, 32'h7F80_0000,
+    32'h0080_0000, 32'h0100_0000, 32'h0180_0000, 32'h3FC0_0000
+  };
+
+  // Zero and subnormal scales of both signs, ReLU off
+  logic [15:0] zero_scales [COLUMNS] = '{
+    16'h0000, 16'h8000, 16'h0001, 16'h807F, 16'h8000, 16'h0000, 16'h807F, 16'h0001
+  };
+
+  logic [31:0] zero_words_zero_scale [16] = '{
+    32'h3F80_0000, 32'hBF80_0000, 32'h0000_0000, 32'h8000_0000,
+    32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000, 32'h4049_0FDB,
+    32'hC2F6_E979, 32'h0080_0000, 32'h8080_0000, 32'h7F7F_FFFF,
+    32'hFF7F_FFFF, 32'h0000_0001, 32'h8000_0001, 32'hC000_0000
+  };
+
+  // Stored word and delivered word, summed to -0 and other results before a drain with scale +1.0
+  logic [63:0] zero_sum_pairs [16] = '{
+    {32'h8000_0000, 32'h8000_0000}, {32'h80C0_0000, 32'h0080_0000}, {32'h3F80_0000, 32'hBF80_0000},
+    {32'hBF80_0000, 32'hBF80_0000}, {32'hBF00_0000, 32'hBF00_0000}, {32'hBF80_0000, 32'h8000_0000},
+    {32'h8080_0001, 32'h0080_0000}, {32'hFF7F_FFFF, 32'hFF7F_FFFF}, {32'h7F80_0000, 32'h3F80_0000},
+    {32'h7F80_0000, 32'hFF80_0000}, {32'hC040_0000, 32'h3F80_0000}, {32'h0000_0000, 32'h8000_0000},
+    {32'h8000_0001, 32'h8000_0000}, {32'hC100_0000, 32'h4080_0000}, {32'h8080_0000, 32'h8080_0000},
+    {32'h8000_0000, 32'h0000_0001}
+  };
+
+  logic [31:0] zero_words_int8 [16] = '{
+    32'hFFFF_FF80, 32'hFFFF_FF7F, 32'h8000_0000, 32'hFFFF_0000,
+    32'hFFFF_FF81, 32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_007F,
+    32'h0000_0080, 32'hFFFF_FF00, 32'h7FFF_FFFF, 32'hFFFF_FFC0,
+    32'hFFFF_FF90, 32'h0000_0040, 32'hFFFF_FE00, 32'h0000_0001
+  };
+
+  // Each column steps through the words at its own offset, so both columns of every lane see every word.
+  function automatic void zero_fp_tile(bit relu, logic [15:0] scales [COLUMNS], logic [31:0] tile_words [16]);
+    logic [31:0] words [COLUMNS];
+    stimulus.send_mode(1'b1, relu);
+    for (int c = 0; c < COLUMNS; c++) stimulus.send_scale(c, scales[c]);
+    stimulus.open_tile(16, 1);
+    for (int r = 0; r < 16; r++) begin
+      for (int c = 0; c < COLUMNS; c++) words[c] = tile_words[(r + 5 * c) % 16];
+      stimulus.push_words(r, 1'b1, words);
+    end
+    stimulus.plan_tiles++;
+  endfunction
+
+  function automatic void same_scale(output logic [15:0] scales [COLUMNS], input logic [15:0] scale);
+    for (int c = 0; c < COLUMNS; c++) scales[c] = scale;
+  endfunction
+
+  // Every lane must show every case, else the run proves nothing about that lane.
+  task automatic check_zero_coverage();
+    for (int c = 0; c < RESULT_CASES; c++)
+      $display("lanes 0 to 3: %4d %4d %4d %4d  %s", result_cases[0][c], result_cases[1][c], result_cases[2][c],
+               result_cases[3][c], result_case_name[c]);
+    for (int k = 0; k < LANES; k++)
+      for (int c = 0; c < RESULT_CASES; c++)
+        if (result_cases[k][c] == 0) fail($sformatf("lane %0d saw no result of case %s", k, result_case_name[c]));
+  endtask
+
+  task automatic test_bf16_zero();
+    logic [15:0] scales [COLUMNS];
+    logic [31:0] words [COLUMNS];
+    power_on(4);
+
+    // Single-pass FP32 tiles. The drains after the first are held back, so that beats reach the output
+    // register from the drain queue as well as straight from the lanes.
+    same_scale(scales, 16'h3F00);
+    zero_fp_tile(1'b0, scales, zero_words_half);
+    same_scale(scales, 16'hBF80);
+    zero_fp_tile(1'b0, scales, zero_words_minus_one);
+    stimulus.set_drain(1, READY_RANDOM, 40);
+    same_scale(scales, 16'hBE80);
+    zero_fp_tile(1'b1, scales, zero_words_relu);
+    stimulus.set_drain(2, READY_BURSTS, 6);
+    zero_fp_tile(1'b0, zero_scales, zero_words_zero_scale);
+    stimulus.set_drain(3, READY_LATE, 20);
+
+    // Sums that leave -0 in the buffer
+    stimulus.send_mode(1'b1, 1'b0);
+    for (int c = 0; c < COLUMNS; c++) stimulus.send_scale(c, 16'h3F80);
+    stimulus.open_tile(16, 2);
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int r = 0; r < 16; r++) begin
+        for (int c = 0; c < COLUMNS; c++)
+          words[c] = (pass == 0) ? zero_sum_pairs[(r + 5 * c) % 16][63:32] : zero_sum_pairs[(r + 5 * c) % 16][31:0];
+        stimulus.push_words(r, pass == 0, words);
+      end
+    end
+    stimulus.plan_tiles++;
+    stimulus.set_drain(4, READY_RANDOM, 60);
+
+    // INT8 with range 0, where -128 drains as ff80. Multiplier 2^c and shift c keep every word exact.
+    stimulus.send_mode(1'b0, 1'b0, 0);
+    for (int c = 0; c < COLUMNS; c++) stimulus.send_int_column(c, 1 << c, c);
+    stimulus.open_tile(16, 1);
+    for (int r = 0; r < 16; r++) begin
+      for (int c = 0; c < COLUMNS; c++) words[c] = zero_words_int8[(r + 5 * c) % 16];
+      stimulus.push_words(r, 1'b1, words);
+    end
+    stimulus.plan_tiles++;
+    stimulus.set_drain(5, READY_BURSTS, 4);
+
+    run_until_quiet();
+    check_zero_coverage();
+  endtask
+
   // Four range parts in one run, each after its own reset and with the same seed
   task automatic test_range(int seed);
     start_part("range_edges", seed);
@@ -1442,6 +1627,7 @@
       "range_waiting": test_range_waiting();
       "range_reset":   test_range_reset();
       "range":         test_range(seed);
+      "bf16_zero":     test_bf16_zero();
       default:         fail({"unknown test ", test_name});
     endcase
 
diff -ruN -x '*.hex' a/tests/README.rst b/tests/README.rst
--- a/tests/README.rst
+++ b/tests/README.rst
@@ -7,13 +7,13 @@
 once with exact integer and fraction arithmetic and once with numpy's float32 and float64, and the generator stops
 if the two disagree. The files are committed and must not be edited by hand.
 
-==================  ===================  =======  ======================================
-File                Function             Vectors  Fields
-==================  ===================  =======  ======================================
-``fp32_add.hex``    FP32 accumulate      21,587   ``a b sum``
-``requant_int.hex`` INT32 to INT8 drain  13,626   ``x multiplier shift relu range result``
-``requant_fp.hex``  FP32 to BF16 drain   5,930    ``x scale relu result``
-==================  ===================  =======  ======================================
+===================  ===================  =======  ==========================================
+File                 Function             Vectors  Fields
+===================  ===================  =======  ==========================================
+``fp32_add.hex``     FP32 accumulate      21,587   ``a b sum``
+``requant_int.hex``  INT32 to INT8 drain  13,626   ``x multiplier shift relu range result``
+``requant_fp.hex``   FP32 to BF16 drain   5,930    ``x scale relu result``
+===================  ===================  =======  ==========================================
 
 Each file starts with directed groups and ends with a group of random vectors (20,000 for the add and 5,000 for
 each conversion). Every INT8 case is written twice, with range 0 and then with range 1, so the INT8 file holds
@@ -80,7 +80,10 @@
 
 The BF16 file crosses signed zeros, subnormals, infinities and the largest and smallest normals of the word with
 the same values of the scale. It also covers NaN words and scales with payloads, ties and near ties for scales
-with several significands, and products at the overflow and flush limits.
+with several significands, and products at the overflow and flush limits. The drain sends every BF16 zero as +0,
+also where the product is negative, so no vector ends in ``8000``. For example, ``80000000 3f80 0 0000`` is -0 times
+1.0. The generator keeps the sign of a zero in ``bf16_product`` and applies the rule in ``requant_fp``, and its numpy
+path does the same.
 
 Make targets
 ------------
diff -ruN -x '*.hex' a/tests/gen_vectors.py b/tests/gen_vectors.py
--- a/tests/gen_vectors.py
+++ b/tests/gen_vectors.py
@@ -131,7 +131,8 @@
     return min(127, max(lowest, quotient)) & 0xFFFF
 
 
-def requant_fp(x, scale, relu):
+def bf16_product(x, scale, relu):
+    """FP32 word times BF16 scale, with zeros that keep the sign of the product."""
     if fp32_is_nan(x) or bf16_is_nan(scale):
         return BF16_NAN
     if relu and x & FP32_SIGN:
@@ -156,6 +157,12 @@
     return encode(sign, rounded, 7)
 
 
+def requant_fp(x, scale, relu):
+    """The drained result, in which every zero is +0."""
+    result = bf16_product(x, scale, relu)
+    return 0 if result == 0x8000 else result
+
+
 # Same rules through numpy
 
 def flush_array(bits):
@@ -209,6 +216,7 @@
         normal = (rounded.astype(np.float32).view(np.uint32) >> 16) & 0xFFFF
     result = np.where(magnitude < 2.0**-126, sign, normal)
     result = np.where(magnitude >= 2.0**128, sign | BF16_MAX, result)
+    result = np.where(result == 0x8000, 0, result)
     return np.where(x_nan | scale_nan | np.isnan(product), BF16_NAN, result).astype(np.uint32)
 
 
