// Checks the multiply, add and iterative units against vector files from the host's float unit.
module fpu_tb;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam int RECIPROCAL_CYCLES = 15;
  localparam int SQUARE_ROOT_CYCLES = 13;
  localparam int SHOW_LIMIT = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DEVICES
  logic mul_en = 1'b0;
  logic [31:0] mul_a = '0;
  logic [31:0] mul_b = '0;
  logic [31:0] mul_result;

  logic add_en = 1'b0;
  logic [31:0] add_a = '0;
  logic [31:0] add_b = '0;
  logic add_negate = 1'b0;
  logic [31:0] add_result;

  logic iter_start = 1'b0;
  logic iter_op = 1'b0;
  logic [31:0] iter_operand = '0;
  logic iter_busy;
  logic iter_valid;
  logic [31:0] iter_result;
  logic iter_ack = 1'b0;

  upb_fmul u_fmul (
    .clk    (clk),
    .en     (mul_en),
    .a      (mul_a),
    .b      (mul_b),
    .result (mul_result)
  );

  upb_fadd u_fadd (
    .clk      (clk),
    .en       (add_en),
    .a        (add_a),
    .b        (add_b),
    .negate_b (add_negate),
    .result   (add_result)
  );

  upb_fiter u_fiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (iter_start),
    .op         (iter_op),
    .operand    (iter_operand),
    .busy       (iter_busy),
    .out_valid  (iter_valid),
    .out_result (iter_result),
    .out_ack    (iter_ack)
  );

  // VECTORS
  logic [31:0] first_operand [$];
  logic [31:0] second_operand [$];
  logic flag [$];
  logic [31:0] expected [$];

  string folder;
  int passed = 0;
  int failed = 0;
  int shown = 0;

  function automatic bit same_result(input logic [31:0] got, input logic [31:0] want);
    if (want[30:23] == 8'hFF && want[22:0] != '0) begin
      return got === QUIET_NAN;
    end
    return got === want;
  endfunction

  task automatic report(input string unit, input int index, input logic [31:0] got, input logic [31:0] want);
    if (same_result(got, want)) begin
      passed++;
    end else begin
      failed++;
      if (shown < SHOW_LIMIT) begin
        shown++;
        $display("MISMATCH %s #%0d: %08h %08h %0d -> %08h, expected %08h", unit, index,
                 first_operand[index], second_operand[index], flag[index], got, want);
      end
    end
  endtask

  // Reads lines of hex words; a three-word line carries a flag (negate_b or op) in the middle or first.
  task automatic load(input string name, input int flag_position);
    int handle;
    int fields;
    logic [31:0] word0, word1, word2, word3;
    first_operand.delete();
    second_operand.delete();
    flag.delete();
    expected.delete();
    handle = $fopen({folder, "/", name}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/%s", folder, name);
    end
    while (!$feof(handle)) begin
      if (flag_position == 0) begin
        fields = $fscanf(handle, "%h %h %h\n", word0, word1, word2);
        if (fields != 3) break;
        first_operand.push_back(word0);
        second_operand.push_back(word1);
        flag.push_back(1'b0);
        expected.push_back(word2);
      end else if (flag_position == 3) begin
        fields = $fscanf(handle, "%h %h %h %h\n", word0, word1, word2, word3);
        if (fields != 4) break;
        first_operand.push_back(word0);
        second_operand.push_back(word1);
        flag.push_back(word2[0]);
        expected.push_back(word3);
      end else begin
        fields = $fscanf(handle, "%h %h %h\n", word0, word1, word2);
        if (fields != 3) break;
        flag.push_back(word0[0]);
        first_operand.push_back(word1);
        second_operand.push_back('0);
        expected.push_back(word2);
      end
    end
    $fclose(handle);
    if (expected.size() == 0) begin
      $fatal(1, "no vectors in %s/%s", folder, name);
    end
    $display("%s: %0d vectors", name, expected.size());
  endtask

  // PIPES
  // Operands change only after an enabled edge, as the operand flops share the pipes' gated clock.
  // The result of an operand shows two enabled edges later and is checked in every cycle it is held.
  task automatic run_pipe(input bit multiply);
    int current = 0;
    int stage1 = -1;
    int stage2 = -1;
    int total = expected.size();
    logic enable;
    string unit = multiply ? "fmul" : "fadd";
    int start_failed = failed;
    int start_passed = passed;
    @(negedge clk);
    mul_a = first_operand[0];
    mul_b = second_operand[0];
    add_a = first_operand[0];
    add_b = second_operand[0];
    add_negate = flag[0];
    enable = 1'b1;
    while (stage2 < total - 1) begin
      if (multiply) mul_en = enable;
      else add_en = enable;
      @(negedge clk);
      if (enable) begin
        stage2 = stage1;
        stage1 = current;
        current = (current >= 0 && current < total - 1) ? current + 1 : -1;
        if (current >= 0) begin
          mul_a = first_operand[current];
          mul_b = second_operand[current];
          add_a = first_operand[current];
          add_b = second_operand[current];
          add_negate = flag[current];
        end else begin
          mul_a = $urandom;
          mul_b = $urandom;
          add_a = $urandom;
          add_b = $urandom;
        end
      end
      if (stage2 >= 0) begin
        report(unit, stage2, multiply ? mul_result : add_result, expected[stage2]);
      end
      enable = ($urandom_range(7) != 0);
    end
    mul_en = 1'b0;
    add_en = 1'b0;
    $display("%s: %0d checks passed, %0d failed", unit, passed - start_passed, failed - start_failed);
  endtask

  // ITERATIVE UNIT
  task automatic run_iterative();
    int total = expected.size();
    int cycles;
    int wait_cycles;
    int latency_errors = 0;
    int start_failed = failed;
    int start_passed = passed;
    logic [31:0] held;
    @(negedge clk);
    for (int index = 0; index < total; index++) begin
      iter_start = 1'b1;
      iter_op = flag[index];
      iter_operand = first_operand[index];
      @(negedge clk);
      iter_start = 1'b0;
      iter_ack = 1'b0;
      iter_operand = $urandom;
      iter_op = 1'($urandom_range(1));
      cycles = 1;
      while (!iter_valid && cycles < 40) begin
        if (!iter_busy) begin
          latency_errors++;
        end
        @(negedge clk);
        cycles++;
      end
      if (cycles != (flag[index] ? SQUARE_ROOT_CYCLES : RECIPROCAL_CYCLES)) begin
        latency_errors++;
        if (shown < SHOW_LIMIT) begin
          shown++;
          $display("LATENCY fiter #%0d: op %0d took %0d cycles", index, flag[index], cycles);
        end
      end
      report("fiter", index, iter_result, expected[index]);
      held = iter_result;

      // Hold until acknowledged, then drop; sometimes the next start meets the acknowledge.
      wait_cycles = $urandom_range(3);
      repeat (wait_cycles) begin
        @(negedge clk);
        if (!iter_valid || !iter_busy || iter_result !== held) begin
          latency_errors++;
        end
      end
      iter_ack = 1'b1;
      if (index + 1 < total && $urandom_range(3) == 0) begin
        continue;
      end
      @(negedge clk);
      iter_ack = 1'b0;
      if (iter_valid || iter_busy) begin
        latency_errors++;
      end
    end
    @(negedge clk);
    iter_ack = 1'b0;
    failed += latency_errors;
    $display("fiter: %0d checks passed, %0d failed (%0d handshake or latency)", passed - start_passed,
             failed - start_failed, latency_errors);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "give +vectors=FOLDER");
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    load("fmul.vec", 0);
    run_pipe(1'b1);
    load("fadd.vec", 3);
    run_pipe(1'b0);
    load("fiter.vec", 1);
    run_iterative();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "floating-point unit test failed");
    end
    $finish;
  end

endmodule
